Design review
=============

The plan was reviewed against the requirements before design work. Each row
gives a failing case that was shown on the plan, its severity, the fix that the
specification now carries, and the test or run that covers it. Rows DR-11 to
DR-16 came from a second reading of the plan, and DR-17 from the protocol
models. The bench runs are named as in
doc/testbench.rst.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With the FCS stored, a 65-byte frame needs two cells (8 cycles) but
       arrives every 7.65 cycles, so the backlog grows until the ACK passes 24
       cycles and the FIFO overflows. 66 to 68 bytes fail alike.
     - high
     - The FCS is checked and dropped, so L bytes take ceil((L - 4) / 64)
       cells. The tightest length, 69 bytes, takes 8 cycles per 8.01.
     - bench ``lengths`` (65, 68, 69 back to back on all ports), the model's
       rate tests
   * - DR-2
     - Store and forward needs at least 262 cells of a group's 256 for two
       ports receiving 9,216-byte frames, so cells are refused and the frame
       is replayed into the same state.
     - high
     - Frames are cut through. The end type stands in the last cell's entry,
       and an errored frame ends with ``eop`` and ``err``.
     - bench ``lengths`` (9,216 bytes on all ports), buffer model
   * - DR-3
     - Two admissions or two frees of one group in one cycle make a total that
       takes one update a cycle drift or stall.
     - medium
     - Every count takes one allocation and one free of each port a cycle, and
       a group total two of each. The lower-numbered port wins the last cell.
     - RTL assertion on the group total against the bitmap, bench ``refusal``
       (register reads of the counts)
   * - DR-4
     - A PFC frame with a standard preamble reads as sequence 0x5555, fails as
       a gap and draws a NACK, and is dropped inside a replay window.
     - medium
     - MAC control frames skip the sequence check, are never stored or
       acknowledged, and load the timers at a good end whatever the retry
       state.
     - bench ``pause``
   * - DR-5
     - Frame N's last cell is refused after N + 1 passed the sequence check,
       so N is NACKed and N + 1 ACKed, and the replay delivers N + 1 twice or
       loses N.
     - high
     - While waiting for N the engine refuses every cell of another frame and
       acknowledges nothing, and the NACK sets the partition's expected number
       back to N.
     - retry model, buffer model, bench ``refusal``
   * - DR-6
     - A reset of one side alone restarts one FIFO pointer while the other
       stands, so stale words are read and a frame with foreign words can be
       stored and ACKed.
     - high
     - The FIFO is flushed as a unit from either reset and from a stop. The
       writer restarts at a frame start, and the core side closes an open
       frame as an abort.
     - bench ``resets``, ``stop``, ``overflow``, four-state reset simulation
   * - DR-7
     - An ACK lost on the reverse link makes the partner replay N, which is
       dropped as a duplicate with no reply, forever.
     - high
     - A duplicate with a good FCS is acknowledged again with E - 1.
     - retry model, bench ``errors``
   * - DR-8
     - Over an SRAM only M6 is free for horizontal wires (656 tracks), and a
       group's buses need about 620 besides the supply straps.
     - high
     - The write crossbar runs on M6 and M7 over the boundary strip and the
       partitions' north part. Only the read side, addresses and link buses
       cross the SRAMs.
     - global-route congestion of the top floorplan
   * - DR-9
     - Partition flops at a 450 ps cap against top sinks at 350 ps spend the
       whole 100 ps domain skew before the tap spread.
     - high
     - Every core_clk sink lies between 250 and 350 ps at SS, and the
       partition's own tree is held to about 150 ps.
     - trunk report of the routed top
   * - DR-10
     - A 108 x 72 um partition holds its cells at 56.8%, and a 72 um wide
       partition leaves no room in a 475 um strip.
     - medium
     - The outline is re-derived from the first synthesis (about 488 x 122 um,
       partitions about 113 x 70 um).
     - the utilisation measure of each placed partition
   * - DR-11
     - With only 16 tails held, a full group has no cell for the errored end
       that closes a frame refused in mid-frame, so the link breaks.
     - high
     - Admission stops at 234 used cells, which keeps one closing cell for
       each port. A closing end is counted at any count, at most once a frame.
     - buffer model, bench ``refusal`` (both ports of a group full)
   * - DR-12
     - A flush that asserts asynchronously into a running domain reaches some
       flip-flops a cycle before others, so an open frame can lose its end.
     - high
     - Every flush that crosses between rx_clk and core_clk passes two flops
       of the receiving clock for assertion and release, with a handshake.
     - bench ``resets``, clock-domain crossing check
   * - DR-13
     - The sequence number in the preamble has no protection, so one flipped
       bit can deliver frame 14 as the replay of 6 and lose 6.
     - high
     - The preamble carries the number's complement. A mismatch is treated as
       a gap (NACK E, not stored).
     - bench ``errors``, model tests
   * - DR-14
     - After a core reset alone the expected number restarts at its reset
       value, so the port either hangs on NACKs or drops new frames as
       duplicates.
     - high
     - A core reset or port start clears ``synced``, and the first data frame
       loads the expected number.
     - bench ``resync`` (partner at 1,000 and at 40,000)
   * - DR-15
     - With rx_clk stopped, the rx side can never answer a stop, so the gate
       never closes and an open frame blocks its reader.
     - medium
     - The core side answers alone after 256 core cycles, closing any open
       frame as an abort, and the FIFO stays flushed until the rx side has
       seen the stop.
     - bench ``stop``
   * - DR-16
     - An in-order frame with a good FCS and an illegal length has no retry
       outcome that works, and FIFO overflow and rx reset were missing from
       the NACK causes.
     - medium
     - Such a frame is ACKed and stored with an errored end. Every other
       errored end, aborts included, draws a NACK.
     - bench ``errors``, ``overflow``, retry model
   * - DR-17
     - After a core reset alone, a frame still in flight from before the
       reset can load the expected number. The block then NACKs a number
       that the partner has already released, or stores a frame twice. The
       retry model found this case.
     - medium
     - A core reset or a port start begins a hold-off of 1,024 core cycles
       (a 10-bit counter and a flag in ``rxb_seq_check``, pins unchanged),
       longer than the link's round trip. A data frame whose first word
       reaches the check in it is dropped whole, even if it ends after it:
       nothing stored, no cell asked, no ACK or NACK, counted as dropped.
       The first data frame with a valid check after it loads E. The bench
       waits out the hold-off after every reset and start.
     - unit tests ``tb_seq_check`` and ``tb_port`` (tests/unit/port), model
       tests (test_core_reset_stale_frame and the hold-off tests), retry
       model (rule R5); bench cases run (case core_reset_stale_frame)
