Jesi-RXB testbench
==================

The testbench ``jesi_rxb_tb`` (tb/jesi_rxb_tb.sv) instances ``jesi_rxb`` once
as ``dut`` and works only at its pins. It plays a link partner on each of the
four PCS lanes, the packet fabric on the four read ports and the master of the
configuration ring, whose ``ring_out`` comes back to it. Every check is made
against reference models in tb/rxb_tb_pkg.sv that follow doc/interface.rst, so
the bench does not depend on how the RTL is built.

The bench drives the PCS lanes, ``fab<q>_ready`` and ``fab<q>_pri_en`` 0.1 ns
after the clock edge, as it drives the ring flits. Verilator can let a
nonblocking write made at an edge reach the design at that same edge, so
inputs are never written at the edge itself.

Each run is chosen by a plusarg, prints its progress as it goes and ends with
``BENCH PASS``, or with ``BENCH FAIL`` and the reason at the first mismatch.

Models
------

.. list-table::
   :header-rows: 1

   * - Class
     - Role
   * - ``rxb_frame``
     - frame bytes from the destination address through the FCS (CRC-32 of
       IEEE 802.3), VLAN tag or default priority, and the faults of each send
   * - ``rxb_partner``
     - one a port: numbers data frames in the preamble (number and
       complement), keeps a replay buffer, retires frames on ACK, replays from
       N on NACK N and from the oldest frame after a timeout, and encodes
       64b/66b blocks two a cycle with deficit idles (84 bytes a 64-byte frame
       on average). It can also send a run of empty frames, a start and a
       terminate block in one cycle each, all with one number. Idle blocks,
       and the bytes of a terminate block after its data, carry the control
       character 0x07 rather than zero. A send can ask for its start block
       in block 0 or block 1 of a cycle. A failed sequence check is sent as
       a flipped bit in byte 4 of the start block, so the number itself
       stays the one the port expects.
   * - ``rxb_retry_model``
     - one a port: the expected number E, ``synced``, ``waiting`` and N of the
       retry table, applied to every frame end in the order of the wire
   * - ``rxb_scoreboard``
     - one a read port: the pending frames of each priority in sequence order,
       the beats, errored ends and cell counts

The retry model predicts the message of each frame from the retry table. Where
the table leaves a choice that the pins cannot settle, it accepts each allowed
outcome and follows the one the block took: a cell that may be refused in a
full group, a frame that a reset, stop or FIFO overflow may lose whole, or a
replay that may have met the sequence check before or after a rewind. A frame
may also stay unanswered only where the table says "nothing".

Running
-------

The sign-off tool builds and runs the bench from the project root with
Verilator 5.046 (``--binary --timing``). To build it by hand:

.. code-block:: sh

   verilator --binary --timing -Wno-fatal --top-module jesi_rxb_tb \
       <files of design.json> <SRAM and clock-gate models> \
       tb/rxb_tb_pkg.sv tb/jesi_rxb_tb.sv -o tb
   obj_dir/tb +test=workload +period_ns=0.888889

.. list-table::
   :header-rows: 1

   * - Plusarg
     - Meaning
   * - ``+test=NAME``
     - the run (``corrupt`` selects the ``cases`` run)
   * - ``+period_ns=X``
     - ``core_clk`` period, 0.888889 ns
   * - ``+core_period_ns=X``
     - ``core_clk`` period that wins over ``+period_ns`` (the ``overflow`` run
       uses 2.0 ns without it)
   * - ``+seed=N``
     - seed of the random traffic
   * - ``+trace``
     - prints every frame end and retry message
   * - ``+restart_holdoff_cycles=N``
     - length of the hold-off after a core reset or a port start, 1,024 core
       cycles
   * - ``+restart_holdoff_margin_cycles=N``
     - core cycles after the hold-off before the partners send again, 128

Every reset is asserted at time zero for 60 ns, more than eight cycles of
``ring_clk``, and released at its own moment. ``rx_clk0`` to ``rx_clk3`` run at
1.28 ns with phases of 0.17, 0.53, 0.91 and 1.13 ns, ``ring_clk`` at 4.0 ns.
In the ``cases`` run ``rx_clk1`` takes the phase of ``rx_clk0`` (see `Model
counterexamples`_). In the ``resets`` and ``stop`` runs ``rx_clk2`` and
``rx_clk3`` take the phases of ``rx_clk0`` and ``rx_clk1`` (see `Mirrored
ports`_).
A watchdog ends each run at 150 us of simulated time. The twelve runs take
about 21 s together (``rtl_simulation_s`` of 21.1 s in the sign-off bench
run of the top at commit 4528d1c), of which the ``errors`` run takes about
7 s (98 us simulated) because of its flood of empty frames. The mirrored
sections add 5 us to the ``resets`` run and 22 us to the ``stop`` run, about
8% of the simulated time of all runs. The sign-off bench run of the top at
commit 67e1ce8 gave ``rtl_simulation_s`` of 8.6 s on a quieter machine. The
hold-off rounds (see `End of the hold-off`_) add 7 us to the ``resync`` run,
which takes 17 us. The sign-off bench run of the top at commit 9536104 gave
``rtl_simulation_s`` of 10.2 s with a layout run sharing the machine.

Hold-off after a core reset or a port start
-------------------------------------------

After a core reset or a port start, the block drops every data frame for a
hold-off of 1,024 core cycles, longer than the link's round trip, and sends
no ACK or NACK in that time (DR-17). After a core reset it covers the edges
e3 to e1026. You can change its length in the bench, and the margin of 128
cycles after it, with the plusargs above.

The hold-off of a core reset starts at edge e3, when the core domain leaves
reset. That of a port start is counted from the ``PORT_STATUS`` read that
shows the port up, which comes after the start itself. The power-up reset is
a core reset like any other. After each of them the partners send no data
frame until the hold-off and its margin have passed (1,152 core cycles, about
1.02 us), so every run pays this wait once at start-up and again at each
reset or start. Frames inside the hold-off are sent only by the
``model_core_reset_stale_frame`` case of the ``cases`` run, the restart sweep
of the ``stop`` run and the hold-off rounds of the ``resync`` run.

Checks in every run
-------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Rule of doc/interface.rst
   * - Each ACK or NACK is the one the retry table gives for the frame, in
       order, within 24 core cycles from the cycle of the frame's last PCS
       block (time difference over the core period, rounded up). A frame
       that needs no answer gets none.
     - Retry
   * - Every partner frame reaches the fabric once as a good frame, in order
       within its priority, with its bytes and length (L - 4 bytes). MAC
       control frames never do.
     - Frame classes, Fabric read ports
   * - Each errored frame (``eop`` with ``err``) needs an errored end that the
       retry model granted (FCS error, refused cell, abort, illegal length).
       Its bytes are a prefix of a pending frame unless an abort ended it,
       because the bytes stored for an aborted frame are not defined. No frame
       other than N stores anything while the port waits for N.
     - Retry, Fabric read ports
   * - A frame shorter than 64 bytes that is delivered errored in its turn
       comes in ceil((L - 4) / 16) beats, and in one beat when L <= 20.
     - PCS input, Fabric read ports
   * - A beat holds until it moves, ``sop`` and ``eop`` bound each frame,
       ``bytes`` is 16 except on the last beat, ``prio`` is constant.
     - Fabric read ports
   * - ``tx<p>_*`` and ``fab<q>_valid`` are idle while the core domain is in
       reset (from the second edge after assertion) and ``tx<p>_*`` while a
       port is down.
     - Resets, Port stop and start
   * - No ACK or NACK leaves inside the hold-off after a core reset or a port
       start. A data frame whose start block falls inside it is neither
       answered nor stored.
     - Retry, Resets, Port stop and start (DR-17)
   * - Counters of the ports and priorities in use match the model: good
       frames and their bytes (L, with the FCS), errored frames, and every data
       frame counted once.
     - Registers
   * - Ring answers carry bit 14, the same address and, for a write, the same
       data. Every packet has three flits.
     - Configuration ring

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Run
     - Stimulus and checks
     - Covers
   * - ``workload``
     - 1,100 back-to-back 64-byte frames on every port, fabric always ready.
       No NACK, no errored frame, no loss. Prints ``FIGURE line_rate_pct``,
       the lowest fabric rate over frames 200 to 900 of each port against
       148.81 Mframes/s, and fails below 99.5%.
     - line rate, ACK latency
   * - ``lengths``
     - Back-to-back 64, 65, 68 and 69-byte frames (150 to 200 a port), then
       16 frames of 9,216 bytes on each port p, eight at priority p and
       eight at p + 4, then a random mix, fabric ready. No NACK, no errored
       frame. Every counter of every port and priority is then read with all
       three words (the byte counters of priorities 0, p and p + 4 above
       65,535). Those of priorities 0, p and p + 4 are read again after a
       core reset, when every word must read zero.
     - Rate by frame length, Registers, DR-1, DR-2
   * - ``priority``
     - PCP-tagged and untagged frames with ``PORT_CONFIG`` defaults 3, 5, 0
       and 7, random ``fab<q>_ready`` (75%) and random ``fab<q>_pri_en``. No
       frame may start while an older stored frame of a higher enabled
       priority waits, nor at a priority that was disabled. Both rules
       count from 16 cycles before the cycle in which the frame's first beat
       is first offered. Readers are then frozen and ``GROUP_CELLS`` and
       ``QUEUE_CELLS`` compared with the model. Then the boundary after a
       stall: with A (priority 5; 64, 100 and 132 bytes) held at its first
       beat for 700 cycles, ``pri_en[2]`` cleared at cycle 100 must keep B
       (priority 2) from starting after A; and with A (priority 7) held, C
       (priority 6) stored after B (priority 2) must follow A before B. Then
       the stall inside the frame before the boundary, on all four read
       ports at once. In ``stall_after_choice``, A (priority 5, 64 to 1,000
       bytes) and B (priority 2) are stored with ``pri_en`` clear. The
       fabric then opens every priority, holds ``ready`` low for 600 cycles
       once A has 1 to 12 beats left (51 cases) and clears ``pri_en[2]`` at
       cycle 100 of the stall, so B must not start. In ``stall_late_frame``
       the stall begins after each of beats 1 to 33 of a 34-beat A
       (priority 7) with B (priority 2) stored, and C (priority 6), stored
       100 cycles into the stall, must follow A ahead of B. A last sweep
       clears the ``pri_en`` bit of the stored next frame, with a lower
       enabled priority also stored, 4 to 22 cycles before the offer timed
       by a rehearsal, with ``ready`` high and with A's last beat held
       across the boundary. From 16 cycles before the offer on, the lower
       frame must go first. With ``+priority_tally`` the run counts every
       priority miss instead of stopping at the first.
     - Fabric read ports, Frame classes, DR-3
   * - ``errors``
     - Under traffic: FCS errors (once, and twice in a row), a gap, failed
       sequence checks (once, and twice), runts of 60 and 40 bytes and a
       9,300-byte frame with a good FCS (ACKed, delivered errored), an
       ordered set, idle, bad sync header and second start inside a frame,
       loss of lock, an idle inside the first 16-byte word of a frame, an
       ordered set after byte 9,216 of a 9,300-byte frame, a lost ACK followed
       by a timeout replay (the duplicate is dropped and ACKed again), and a
       duplicate with a bad FCS (no answer). Each port then sends four frames
       cut by an idle block right after 120 or 128 bytes whose last four are
       a good FCS, starting in either block, so that the idle falls in each
       block. Each must draw a NACK and end errored, and a good frame N ends
       the wait.
       Every port also sends frames of 20, 33, 47, 49, 60, 63, 64, 65, 80, 97,
       128 and 129 bytes (the runts ACKed and delivered errored) and three
       MAC control frames of opcode 0x0002 between its data frames.
       ``RETRY_STATE`` and ``RETRY_EXPECTED`` against the model. Then each
       port takes its own default priority (7, 5, 3 and 1), sends a gap and
       65,540 empty gap frames while it waits (no answer), and frame N. The
       dropped counter must read above 65,535 with two words and match the
       model, and every word reads zero after a core reset.
     - Retry, PCS input, Registers, DR-7, DR-13, DR-16
   * - ``refusal``
     - Group 0 filled to 233 cells with both readers stopped, then a
       two-cell frame with a frame behind it: its last cell is refused (NACK,
       235 cells with the closing end), the frame behind gets no answer, and a
       new frame of port 1 is refused at its first cell. After draining, 228
       cells and a 16-cell frame on each port at once: both close, 236 cells,
       and ``QUEUE_CELLS`` of both ports sum to it. Everything is delivered
       once after the readers restart. Then in each group one port holds 180
       one-cell frames with its reader stopped while the other port's reader
       frees cells, stalls and lets its writer take 32 more. Cell counts are
       compared, and the held frames must come out intact, so that no free
       can release a cell the other port still holds. This is done both ways
       round.
     - Admission and flow control, DR-5, DR-11
   * - ``pause``
     - XOFF and XON at 48 and 32 cells, at programmed 10 and 4, and at 6 and
       10 where XOFF wins: the rise within 30 core cycles of the block carrying
       the first byte of the cell that reaches the threshold and not before
       it, and at most 6 core cycles after that cell's allocation (see `XOFF
       latency`_), the fall at XON (below XOFF in the last case) with the
       reader paced. Prints ``FIGURE xoff_latency_max_cycles``. PAUSE and PFC
       frames in traffic (timers of 90, 20 to 90
       quanta, 5.76 core cycles each), a time of zero, and a PAUSE with a bad
       FCS, a 60-byte PFC and opcode 0x0002 that must not act. PFC and PAUSE
       inside a replay window act within 24 cycles and add no NACK.
     - Pause, Admission and flow control, DR-4
   * - ``resets``
     - First the mirrored sections (see `Mirrored ports`_): 40 frames of 64 to
       600 bytes on each pair of ports, then 29 releases of every rx reset at
       once with a start block on edge e3 to e31 in turn.
       Then ``rx_rst_n<p>`` on every port inside a 1,500-byte MAC control frame,
       which must leave no message and no count. Then ``rx_rst_n<p>`` on
       every port in mid-frame (20 to 95 ns into it) with the other ports
       running, each with a start block in the first cycle after its flush
       (16 ``rx_clk`` and 16 ``core_clk`` cycles). ``core_rst_n`` in
       mid-traffic with a ring command inside it (answered with bits 14 and
       13), a ring command in the first ring cycle after it, the fabric ready
       throughout, registers back at their reset values, and the partners
       sending again after the hold-off. ``ring_rst_n`` while
       the node holds a write (no answer, write free), a header in the first
       cycle the ring domain takes (edge e3), registers kept.
     - Resets, Clocks and resets, DR-6, DR-12
   * - ``stop``
     - First the mirrored restart sweep (see `Mirrored ports`_): 48 starts of
       every port, each with one frame inside the hold-off, and the dropped
       counters of each pair compared.
       Then port 1 stopped in mid-frame through ``PORT_ENABLE``: ``PORT_STATUS``
       shows it down, its counter reads zero, its buffered frames are read,
       and after the restart ``RETRY_STATE`` is clear and the first frame
       resyncs. Port 2 stopped with ``rx_clk2`` halted: down within 256 core
       cycles plus the ring's read time, then restarted. Every port is then
       stopped twice in mid-frame (6 to 72 ns into it) while the others run.
       While it is down, ``PORT_STATUS`` must show exactly that port down,
       its counters read zero, and its partner sends for 250 ns, which must
       draw no message and store nothing. Last come four rounds in which every
       ``rx_clk`` halts in the third cell of a frame, 0 to 3 cycles later on
       each port in turn, and all ports are stopped at once. In every round
       some port, and over the four rounds every port, must close a frame
       whose stored cells have all left for the buffer. After every restart
       the partner waits out the hold-off before it sends.
     - Port stop and start, DR-6, DR-15
   * - ``ring``
     - Reset values of every register, unmapped addresses (read zero, writes
       ignored), writes to read-only registers ignored, ``ERROR_STATUS``
       written with ones, commands with a hop count above zero forwarded two
       ``ring_clk`` cycles later with the count less one, responses forwarded
       unchanged, reads and writes during traffic, cell counts with the upper
       priorities held, 48-bit counters.
     - Registers, Configuration ring, DR-3
   * - ``overflow``
     - ``core_clk`` at 2.0 ns and back-to-back frames on every port: the
       FIFOs overflow, frames are aborted and NACKed, and after replays every
       frame is delivered once. Every port must see a NACK.
     - Retry (abort), DR-6, DR-16
   * - ``resync``
     - ``core_rst_n`` in traffic with the partners near sequence 1,000, then
       again near 40,000 after renumbering in a reset: the first data frame
       after the hold-off resyncs and traffic resumes without loss. Then
       three rounds of a functional and a test-mode core reset, each with a
       flood of numbered empty frames across the end of the hold-off (see
       `End of the hold-off`_), and frame N on every port to end its wait.
     - Retry, Resets, Clocks and resets, DR-14, DR-17
   * - ``cases``
     - A failed sequence check while port 0 is unsynced (no answer, still
       unsynced), once with the start block in each block of the cycle. Then
       every row of the retry table in tests/cases/retry_table.json as a
       directed sequence on port 0, each after a setup frame in order, with
       the group filled by port 1 where a cell must be refused, plus a gap at
       d = 32,767, a duplicate at d = 32,768 and port 2 wrapping its numbers
       past 65,535. The failed sequence checks at d = 0 and while waiting are
       sent with the start block in block 0 and again in block 1. Each
       message is checked against the row and the retry registers against
       its final state. A frame behind a NACKed one must store nothing, as
       the specification now requires, where the table's rows with
       ``early_cells`` still show an errored end.

       Four rounds then fill group 0 to 91 cells and send a 9,400-byte frame
       on port 0, whose 144th and last stored cell is refused: NACK,
       ``GROUP_CELLS`` 235 and ``QUEUE_CELLS`` 144, so that the end of the
       frame after that cell draws no second closing end. Each round adds
       one cell on the port, so that over the four rounds the refused cell
       takes every position modulo four.

       Then come three counterexamples of the protocol models, described
       under `Model counterexamples`_.

       Then every port sends frames of 0 to 7 bytes, each answered before
       the next, with the start block in block 0 and then in block 1. Frames
       of 4 bytes or fewer must be NACKed as CRC errors, and frames of 5 to 7
       bytes (good FCS) ACKed. Each must reach the fabric as one errored
       beat, 16 on every port, matched by the errored counter.

       Last come the three rounds of ``model_core_reset_stale_frame``, each
       with a core reset, so that every check above is made first.
     - Retry, PCS input, Admission and flow control, Registers, DR-5,
       DR-13, DR-17

Model counterexamples
---------------------

The protocol models of doc/models.rst found four counterexamples, each kept
as a directed case in tests/cases/. All four run in the ``cases`` run, the
first three after the retry table and the over-length frames, and the stale
frame case at the end. Sequence numbers count from the number E that port 0
expects when the case starts, not from the fixed numbers of the case files.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Case
     - Stimulus and checks
     - Timing at the pins
   * - ``model_rewind_after_in_order``
     - Frame E, then a copy of it with a failed sequence check and frame
       E + 1 right behind the copy, with no idle block between. The replay
       of E + 1 starts as soon as NACK E + 1 leaves. The messages must be
       ACK E, NACK E + 1 and ACK E + 1 in that order, and frame E + 1 must
       reach the fabric once, with no errored frame. The replay must store
       nothing. It gets no message if it passed the partition's check as in
       order, and ACK E + 1 if the rewind came first and made it a
       duplicate. The case runs twice, with the copy's start block in block
       0 and then in block 1.
     - The pins do not show when frame E + 1 meets the sequence check, so
       the replay's answer tells which way it went. The bench fails if
       E + 1 passed after the rewind in both rounds, because the case then
       did not run. With the present RTL, NACK E + 1 leaves 16 to 17 core
       cycles after the first data block of E + 1, and both rounds cross.
   * - ``model_rewind_latency``
     - Frame E with an FCS error, then E + 1 to E + 3 of 64 bytes with no
       idle block between, and all four again as soon as NACK E leaves. The
       messages must be one NACK E and then ACK E to E + 3, with nothing for
       the first copies of E + 1 to E + 3. Exactly one frame reaches the
       fabric errored (the first copy of E), and each replayed frame arrives
       once, good. The case is then repeated with frame E alone, so that
       its replay starts on the first ``rx_clk`` edge after the NACK.
     - The rewind is not at the pins. A rewind that reached the check after
       the replay of E would show as ACK E - 1 for it. NACK E leaves 19 core
       cycles after the last block of E, and the bench acts on it within
       that cycle. With the present RTL the replay of E reaches the
       check 19 core cycles after the NACK behind the first copies, and 16
       cycles after it when E is alone, so a rewind up to 16 cycles late
       would pass unseen.
   * - ``model_same_cycle_admission``
     - Group 0 is filled to 233 cells with 64-byte frames at priority 7
       from ports 0 and 1, with both readers held (``ready`` low,
       ``pri_en`` clear). A 129-byte frame (two cells) then starts on each
       port, port 1 from 3 ``rx_clk`` cycles before port 0 to 3 after it,
       and three times on the same edge. The earlier port, or port 0 on the
       same edge, must get the cell. Both frames are NACKed,
       ``GROUP_CELLS`` reads 235 and ``QUEUE_CELLS`` at priority 0 reads 2
       for the winner and 0 for the other port. The winner's frame is then
       read at priority 0 as 64 bytes and an errored end (five beats), and
       the group must read 233 again. Later rounds repeat frame N of each
       port, which is NACKed again.
     - The admission request is not at the pins. Because ``rx_clk1`` runs in
       phase with ``rx_clk0`` in this run, both frames can start on the same
       edge, and two copies of the same partition that get the same blocks
       on the same edge ask in the same core cycle. One ``rx_clk`` cycle
       (1.28 ns) is longer than a core cycle, so frames one cycle apart ask
       in different cycles.
   * - ``model_core_reset_stale_frame``
     - Frame E is sent and ACKed. A core reset follows, and a copy of E, as a
       timeout replay that crossed the ACK, starts on port 0 in the first
       cycles after the flush, inside the hold-off. The copy must draw no
       message, ``RETRY_STATE`` must still read unsynced after it, and after
       the hold-off frames E + 1 and E + 2 must be ACKed and reach the fabric
       once, good, with no errored frame and no second delivery of E. Round
       0 sends the copy with an FCS error and round 1 sends it good. In round
       2 the copy with an FCS error is followed by E + 1 to E + 4, which get
       no answer. The partner then holds until the hold-off is over and
       replays from E + 1, which must load the expected number, so that E + 1
       to E + 4 are each ACKed and delivered once.
     - The copy starts 39 to 40 core cycles after edge e3 and, in round 2,
       the last frame ends about 75 cycles after it, well inside the 1,024
       cycles. Round 2 also fails if the partition's sequence check syncs on
       a frame inside the hold-off while the engine drops it. The replay of
       E + 1 is then a duplicate in the partition and meets an unsynced
       engine, and no message comes.

The case file of ``model_rewind_latency`` lets the first copies of E + 1 to
E + 3 end errored. The specification refuses every cell of a frame other
than N while the port waits, and the engine handles the end of E before the
first cell of E + 1, so the bench requires that they store nothing.

``model_core_reset_stale_frame`` passes on the present RTL, whose hold-off
lasts 1,024 core cycles, and all twelve runs pass (sign-off bench runs of
both levels at commit 9536104). Before the RTL had a hold-off, it synced on
the copy of round 0 and NACKed it, and the run ended with ``BENCH FAIL tx0:
NACK 199 62 core cycles into the hold-off after a core reset or port start,
frame seq 199 waiting`` (commit 4528d1c).

Mirrored ports
--------------

Ports 0 and 2 are writer 0 and reader 0 of their groups, and ports 1 and 3
are writer 1 and reader 1. The two groups share the rotation counter, so each
agent owns the same pair in the same cycle in both groups (Jesi-RXB
specification, Buffer). The four partitions are identical (Jesi-RXB
requirements, Function), one hardened block instanced four times (Jesi-RXB
architecture, Levels, clocks, modes and resets). Two ports in the same place
of their groups that get the same blocks on the same ``rx_clk`` edges must
therefore answer and deliver in the same cycles. The ``resets`` and ``stop``
runs run ``rx_clk2`` and ``rx_clk3`` in phase with ``rx_clk0`` and
``rx_clk1`` and send the same frames on both ports of a pair. While the
mirror is on, the bench compares in every core cycle ``tx<p>_ack_valid``,
``tx<p>_ack_nack``, ``tx<p>_xoff``, ``tx<p>_pause`` and the fabric beat
(``valid``, ``sop``, ``eop``, ``err``, ``bytes`` and ``prio``) of port p with
those of port p + 2. Sequence numbers and data differ between the ports and
are left to the other checks.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Section
     - Stimulus and checks
     - Rule
   * - Mirrored traffic (``resets``)
     - 40 frames of 64 to 600 bytes on each port, the same lengths and
       priorities on both ports of a pair, fabric ready. Every cell handover
       shows as a beat on the fabric, so a cell held back for a slot on one
       port moves its frame's beats against the mirror.
     - Jesi-RXB interface, Cell handover: an admitted complete cell leaves
       in the next slot.
   * - rx reset sweep (``resets``)
     - Every ``rx_rst_n<p>`` is asserted for 20 ns and released at once, 29
       times. After release number n (0 to 28) each partner starts one frame
       on edge e3 + n of its own clock. A frame that the flush drops is sent
       again after a 100 ns timeout, and every answer is optional. The start
       blocks thus fall on every edge of the flush, which ends at most 16
       ``rx_clk`` and 16 ``core_clk`` cycles after e3. With the present RTL
       port 0 first takes the frame whose start block is taken on e8.
     - Jesi-RXB interface, Clocks and resets: the domain leaves reset at
       edge e3. Resets: the flush bound.
   * - Restart sweep (``stop``)
     - Every port is stopped and started 48 times, in eight rounds that move
       the ``PORT_ENABLE`` write by one ``ring_clk`` cycle against the rx
       clocks, because the two come back into step every eight ``ring_clk``
       cycles. The partner of each port is released on edge 23 to 28 after
       the write begins and sends one 64-byte frame inside the hold-off,
       which is dropped if the flush has ended and ignored if not. After a
       last start the dropped counters of each pair must be equal. The run
       fails if any port drops none or all of the 48 frames, because the end
       of the flush (between releases on edges 25 and 26 with the present
       ring and stop path) has then left the window. With the present RTL
       each port drops 29 or 30.
     - Jesi-RXB interface, Stop handshake: the top opens the gate, waits two
       cycles and drops ``ctl_stop``, at every start.

These checks compare one port with another, so they catch a fault confined
to one partition or one port's control, and not one that all four share. A
fault inside the top that breaks the symmetry of the groups would fail them
as well. A fault of all four partitions in the exit from core reset shows
against test mode instead (see `End of the hold-off`_).

End of the hold-off
-------------------

After a core reset the hold-off covers the edges e3 to e1026 at the sequence
check. At the pins, a data frame whose start block comes before e1000 is
dropped and one whose start block comes at e1027 or later is checked
(Jesi-RXB interface, Resets). Between the two lies the time from the start
block to the check, which the specification gives only as about 14 core
cycles, so the pins do not fix the last edge of the hold-off exactly. The
bench therefore compares it with a reset whose exit differs by a known
amount. Test mode hands each reset straight to its pin (Jesi-RXB interface,
Clocks and resets), so a core reset released between e0 and e1 leaves reset
at e1, two core cycles before a functional one, and the hold-off ends two
core cycles earlier.

The ``resync`` run ends with three rounds. Each round releases a functional
core reset and then a test-mode core reset at the same phase against the rx
clocks. The rx clocks and ``core_clk`` come back into step every 36 core
cycles (32 ns), so the bench asserts both resets of a round at the same count
of core cycles modulo 36, another one in each round, and holds each for 60
ns. From its first rx edge 985 core cycles after the release, each partner
sends 40 empty frames, one an rx cycle, with numbers one apart. The frames
inside the hold-off are dropped with no message. The first frame checked
after it is in order with a CRC error, so it draws a NACK whose number names
it. Every later frame is a gap while the port waits and draws nothing. After
the last round each port gets frame N, which ends its wait.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - The first frame checked has a dropped frame before it. Its start
       block comes 997 core cycles or more after the edge at which the
       domain leaves reset, and that of the last frame dropped comes less
       than 1,024 cycles after it.
     - Jesi-RXB interface, Resets: e1000 and e1027 after a core reset
   * - On each port, the first frame checked after the test-mode reset
       comes one or two frames before the one after the functional reset of
       the same round. The hold-off ends 1.78 ns earlier and the frames are
       1.28 ns apart.
     - Jesi-RXB interface, Clocks and resets: the domain leaves reset at
       e3, and ``test_mode`` hands each reset straight to its pin.

With the present RTL the first frame checked has its start block 1,010.0 to
1,011.3 core cycles after the domain leaves reset, in either mode. The frame
numbers in the flood are these.

.. list-table::
   :header-rows: 1

   * - Round
     - Port 0
     - Port 1
     - Port 2
     - Port 3
   * - 0
     - 18 and 16
     - 18 and 17
     - 18 and 17
     - 18 and 17
   * - 1
     - 18 and 16
     - 18 and 17
     - 18 and 17
     - 18 and 16
   * - 2
     - 18 and 17
     - 18 and 17
     - 18 and 16
     - 18 and 16

Each cell gives the first frame checked after the functional reset and
after the test-mode reset. If the partitions' core domain left reset one
edge early, the hold-off after the functional reset would end one cycle
closer to the one in test mode. Whether that changes the frame number
depends on where the rx edges fall, which is why there are three rounds on
four ports with their own rx phases.

XOFF latency
------------

``tx<p>_xoff[i]`` must rise within 6 core cycles of the allocation that
brings the count to ``XOFF_THRESHOLD``. The allocation is made inside the
top, so the bench bounds its cycle from the pins. Each XOFF case of the
``pause`` run sends 64-byte frames of one priority, so the cell that reaches
the threshold is the first and only cell of its frame. Two rules fix the
earliest cycle of its allocation:

* The partition ends a data frame before the next frame's first admission
  request (Jesi-RXB interface, Frame ends).
* The engine takes a request or a frame end one cycle after the partition
  pins and registers its outputs (Jesi-RXB specification, Interfaces inside
  the top), so the ACK of a frame is on ``tx<p>_ack_*`` three cycles after the
  engine took the frame's end.

The allocation therefore comes at least two cycles after the ACK of the frame
before. The bench takes the cycles from that ACK to the rise, plus 2, as the
latency, prints it for each case as ``tx<p>_xoff[i] rose at most n core
cycles after the allocation of the cell``, and fails above 6. The run prints
the worst case as ``FIGURE xoff_latency_max_cycles``, which ``make latency``
reads.

This is an upper bound. It is loose by the gap between the end of the frame
before and the next first request beyond the one cycle the rule allows, about
two cycles with back-to-back 64-byte frames on the present RTL. The RTL rises
4 cycles after the allocation (the count, the compare, the top's relay and the
partition's output flop), and every case reads 6, exactly the limit (run B2).
A change in the receive path or in the traffic of these cases can raise the
bound, and fail the run, with no change to XOFF.

Decisions the specification leaves open
---------------------------------------

* A data frame is inside the hold-off when its start block is. A frame
  dropped there may count as dropped or not be counted at all.

* Outputs are judged idle from the second ``core_clk`` edge after
  ``core_rst_n`` falls, because the specification gives the exit from reset
  but not the entry.
* After a core reset the bench allows the same flush time as after an rx
  reset (16 ``rx_clk`` and 16 ``core_clk`` cycles after edge e3) before its
  first start block. Only the stale frame case sends that early, as every
  other run waits out the hold-off.
* The 24-cycle limit is not applied in the ``overflow`` run, whose core clock
  is outside the specified frequency. A frame there may also be lost whole in
  the full FIFO.
* Register bits outside the listed fields are not checked.
* With every ``rx_clk`` halted, a ``PORT_STATUS`` read that begins more than
  356 core cycles after the write to ``PORT_ENABLE`` must show the ports
  down. This is the 256-cycle timeout plus 100 cycles for the drain of the
  last message and the status path, which the specification does not give.
* A frame of fewer than 14 bytes, empty frames included, has no bytes 12
  and 13, so the bench takes its priority to be the port's default.
* The specification leaves the bytes after a terminate's data undefined
  beyond their being no frame data. The bench sends the control character
  0x07 there and in idle blocks.
* Two instances of the partition that get the same blocks on the same
  ``rx_clk`` edge, both idle before, are taken to ask admission in the same
  core cycle. The ``model_same_cycle_admission`` case depends on this, and
  the checks of `Mirrored ports`_ extend it to every output of two ports in
  the same place of their groups.
* A frame refused at its first cell counts as dropped and one closed after
  stored cells as errored, so the bench checks the errored counter exactly and
  the dropped counter through the total of every frame counted once.
* Test mode is taken to change nothing but the exit from reset and the clock
  gates, so the hold-off rounds run frames through the block in it. A start
  block's time is the moment it is driven on ``pcs<p>_data``.

Not covered
-----------

* ``ERROR_STATUS`` bit 0 cannot be set from the pins (it needs a link entry
  with bad parity), so only its reset value and a write of ones are checked.
* Scan shift is left to the scan simulation. The bench drives ``test_mode``
  high only in the hold-off rounds of the ``resync`` run.
* The fabric beat "in the first cycle after a reset" can only be checked as
  ``ready`` held high through the reset, because the buffer is empty after a
  core reset and the other resets do not touch the fabric domain.
* Counter wrap, and the upper counter words beyond the traffic of a run,
  except the dropped counter of the flooded priority of each port and the
  byte counters of the ``lengths`` run.
* A change of ``PORT_ENABLE`` while a stop or start is in progress.
* The restart handshake at the partition pins (``ctl_stop`` held for two
  cycles after the gate opens) is not seen from the top. A restart that drops
  ``ctl_stop`` one cycle early on one port shows only against its mirror in
  the restart sweep, and one on all four ports passes. The unit test of
  ``rxb_port_ctrl`` (tests/unit/ctrl) checks the two cycles at the first and
  at a second start.
* The two synchronisers of the receive FIFO resolve on the same edge in RTL
  simulation, so the bench cannot see ``flush_need`` arrive after the write
  pointer. The unit test ``tb_rx_flush`` (tests/unit/rx) forces that skew of
  one core cycle and sends 200 rx resets at phases stepped across
  ``core_clk``; no word that the pointer did not publish may be read.
* A change of ``pri_en`` or a frame stored in the 16 cycles before a
  frame's first beat is offered is not judged, since the interface
  document allows either outcome.
* The edge at which an rx domain leaves reset is hidden behind the FIFO flush
  that follows it. The rx reset sweep compares it between mirrored ports, so
  an early exit on every port at once passes.
* The edge at which a partition's core domain leaves reset shows only
  through the end of the hold-off (see `End of the hold-off`_). Every
  core-side input of the partition comes from the top's own core domain,
  which leaves reset at the same edge e3 and holds those inputs idle until
  then, and the end of the FIFO flush after a core reset is given only as a
  bound.
* The internal rules behind the model cases are seen only through their
  effect at the pins: the held cells of each writer, the relation between
  the group count and the allocated cells, and the order of a rewind and
  the engine's next frame result.
* Cell requests that a partition makes for a frame after one of its cells
  was refused cannot be seen, because the top refuses them as well. Only a
  second closing end would show, which the ``cases`` run checks.
* The handover of a cell to the buffer, and the end of a flush inside the
  partition, can move by a cycle or a slot without any change at the pins
  beyond latency, which the specification bounds only for messages, XOFF and
  pause. A handover moved by a slot on one port shows against its mirror.

Surviving mutants
-----------------

The sign-off's mutant draw leaves the survivors below. Five earlier
survivors are now caught. The checks of `Mirrored ports`_ catch three of
them: the first stage of the rx reset synchroniser of ``u_port0`` stuck at 1
(top 22) by the rx reset sweep, a restart of one port that drops
``ctl_stop`` one edge early (top 106) by the restart sweep, and a tail cell
held back for a slot on one port (top 109) by the mirrored traffic. The
hold-off rounds of `End of the hold-off`_ catch the first stage of the
partition's core reset synchroniser stuck at 1 (partition 10), which moves
the end of the hold-off by one cycle in all four partitions at once. The cut
frames of the ``errors`` run catch ``is_term0`` stuck at 1 in ``end else if
(is_term0)`` at rtl/rxb_deframe.sv line 110, in the deframer's arm for a frame
that started in block 0.

Three survivors of the sign-off's draw on the mended reader (S34b) are also
caught now. Two are in read port 2's list of open choices. With the load
of the third entry stuck at 0 (top 93), a choice made while two are open
keeps an old priority and row. With ``wait_first`` stuck at 0 (top 99), a
first beat that follows a one-beat frame loads before its choice is
checked. The ``priority`` run catches both in two cases that every port
takes after its stall cases. ``stall_three_choices`` holds a frame's last
beat with three one-cell frames chosen behind it and clears the oldest
one's ``pri_en`` bit. ``stall_one_beat_frame`` does the same with a 20-byte
runt followed by a frame whose bit is cleared. Built by hand in reader 2
alone, the first loses a frame and the second offers B with ``pri_en[5]``
low for 500 cycles. The ``pause`` run now also times a 40-quanta PAUSE on
ports 0 and 3, which catches bit 10 of the phase wrap stuck at 1 in
``u_port0`` (top 30): the timer ran 175 core cycles where 222.6 to 232.4
are allowed.

Each of the first three was also built by hand in one partition and seen to
fail its run. Partition 10 was built by hand in a copy of the RTL, with the
stage stuck in the ``u_core_reset`` of ``rxb_port`` and so in all four
partitions. The ``resync`` run fails on it in round 0, where ports 2 and 3
check frame 17 first after both resets, and the other eleven runs pass. Of
the twelve rounds and ports, four show no move (round 0 on ports 2 and 3,
round 1 on port 2, round 2 on port 1), so each round alone would catch it.
The unchanged RTL passes all twelve runs.

With that deframer mutant, a block 0 that is neither data nor a terminate
ends the frame after the held block 1 as a normal end instead of an abort.
The other aborts of the bench leave bytes with a bad FCS ahead of the cut,
and an FCS error draws the same NACK and errored end, so the mutant
survived. Only a frame whose bytes up to the cut end in a good FCS tells the
two apart: the mutant takes it as a good 120-byte frame and ACKs it. Built
by hand in a copy of the RTL, and so in all four partitions, it fails the
``errors`` run at the first cut frame of port 0 with an ACK where the NACK
was due, and passes that run without the cut frames. The same stuck-at in
the arm at line 91, for a frame that started in block 1, fails at the frame
whose idle falls in block 0.

The sign-off mutants runs (``signoff run CONFIG --only
lock,design,bench,mutants -j 3``) at commit 9536104 gave these results. Both
levels shared the machine with a 12-thread layout run.

.. list-table::
   :header-rows: 1

   * - Level
     - All modules (bar 26 of 30)
     - Control logic (bar 14 of 20)
     - Survivors
     - Time of the mutants check
   * - top
     - 30 of 30 (one more proved equivalent)
     - 18 of 20
     - 90, 98
     - 741 s
   * - partition
     - 29 of 30
     - 20 of 20 (93 by a hang of the ``pause`` run)
     - 26
     - 276 s

At commit 67e1ce8 the partition caught 28 of 30, with 10 and 26 surviving,
and the top the same as now. No pin check catches the survivors below. A
white-box assertion on the cell stage is not a way out, because the sign-off
bench must not reach inside the design (item ``bench/inside`` of the design
check) and the mutants are simulated on a flattened copy of the design.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Effect
     - Why no pin check catches it
   * - pause timers, bit 0 of the phase reset value (top 98)
     - phase starts at 1
     - Phase only adds 800 or subtracts 3,808, so it is a multiple of 32
       without the mutant and that value plus 1 with it. Because 3,807 is not
       a multiple of 32, the compare with 3,808 is true in exactly the same
       cycles. The mutant changes no output under any input.
   * - CRC-32 byte mask, condition stuck at 1 (partition 26)
     - byte 7 of a short last word is not masked
     - Byte 7 matters only in a word of seven bytes or fewer, where the PCS
       decoder always shifts in a zero. The exception is an abort word with
       no bytes, whose CRC result is forced bad. No legal input reaches it.
   * - cell stage, ``!inject`` stuck at 1 in the flush hold (top 90, port 1)
     - after a flush that cuts an open frame, the flush hold of port 1 lasts
       one cycle past the abort marker, so ``rd_ready`` and ``idle`` stay
       low for that cycle
     - For a data frame the marker itself keeps the cell stage busy in the
       extra cycle, so only a MAC control frame, which gets no marker, sees
       ``idle`` move, and its hold ends two or three cycles into the flush.
       A stop is answered only after the rx side has seen it or the
       256-cycle timeout has run, which comes later. The FIFO is still
       flushing in the extra cycle, until the rx side has answered through
       two synchronisers each way, so no word waits for ``rd_ready``
       either. The mutant changes no output under any input the
       specification allows. The sign-off's proof does not settle it in its
       time.

The mutant of top 90 was built by hand in ``u_port1`` alone. It passes all
twelve runs. A trial run, kept out of the bench, stopped ports 1 and 3
together 48 times with the mirror on, 16 times each with a MAC control frame
or a data frame in flight and with both rx clocks halted in mid-frame, and
read ``PORT_STATUS`` back to back, 112 reads in all. No read showed the two
ports apart, and the mirror saw no difference. In a copy of that RTL that
prints its flush hold, the extra cycle came in 30 of the stops, always 4 to
6 cycles before the rx side had answered (254 with the rx clocks halted) and
never with a FIFO word waiting, and ``ctl_stopped`` of ports 1 and 3 rose in
the same cycle in all 48.

Code coverage
-------------

tests/coverage/run_coverage.py measures the line and branch coverage of the
bench at both levels. You run it with ``make coverage``, which builds under
build/coverage unless you set ``COVERAGE_BUILD``. It builds the bench once
with Verilator's line points (``--coverage-line``, which also gives the
branch points, with toggles off), using the four-state SRAM models of
tests/reset and the clock-gate model of tests/unit/ctrl. It then plays every
run of design.json and designs/rxb_port.json with seed 1, two at a time,
merges the data with ``verilator_coverage --write`` and annotates the
sources into ``annotated/``. The per-module tables and the points not
reached are printed and written to ``jesi_rxb.txt`` and ``rxb_port.txt`` in
the build folder.

A branch is one arm of an ``if``, a ``?:`` or a ``case`` item. A line is a
source line inside the span of a line or branch point, and it counts as
reached only when every point whose span holds it was reached. The
instances and parameter variants of a module count as one. Each level
counts the modules of its design file, the 25 files of design.json at the
top and the 13 of designs/rxb_port.json in the partition. ``rxb_sync`` and
``rxb_reset_sync`` stand at both levels and count with all their instances.
``rxb_rx_path``, ``rxb_clock_gate``, ``rxb_bank_pair`` and ``rxb_link_ram``
hold only wiring and instances, with no line or branch point, so they are
listed but not measured.

The script fails when either level is below 90% of its lines or of its
branches. It also fails on a missing tool or source, a build error, a run
that crashes, times out or leaves no data, a data line it cannot read, an
exclusion that matches nothing, and a run that ends in ``BENCH FAIL``. The
points of a failed run up to its failure are still counted and shown. With
``--runs test=A,test=B`` it plays only those runs, and with ``--reuse`` it
measures the data of the last play again without building.

It was seen to fail on these inputs:

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - ``--reuse --runs test=workload``
     - top 85.1% of lines and 84.1% of branches, partition 82.5% and 82.3%,
       ``coverage: 0 passed, 4 failed``, exit 1
   * - an exclusion whose text is in no line
     - ``FAIL exclusions that match nothing``, exit 1
   * - a data file with a line ``C 'garbage' x`` added
     - ``FAIL .../merged.dat:2502: point without 'f'``, exit 1
   * - an empty data file
     - ``FAIL no coverage data from test=ring``, exit 1
   * - ``verilator`` not on ``PATH``
     - ``FAIL verilator is not on PATH``, exit 1

Results
~~~~~~~

The figures below come from ``make coverage`` at commit 9536104, with
Verilator 5.046. Every run passes and the script exits 0. The test-mode arm
of ``rxb_reset_sync`` counts now that the ``resync`` run reaches it.

.. list-table:: Top level ``jesi_rxb``
   :header-rows: 1

   * - Module
     - Lines
     - Branches
   * - ``rxb_alloc``
     - 71 of 74 (95.9%)
     - 19 of 20 (95.0%)
   * - ``rxb_counters``
     - 50 of 55 (90.9%)
     - 18 of 20 (90.0%)
   * - ``rxb_crc32``
     - 193 of 195 (99.0%)
     - 28 of 28 (100%)
   * - ``rxb_occupancy``
     - 190 of 191 (99.5%)
     - 33 of 34 (97.1%)
   * - ``rxb_regs``
     - 84 of 89 (94.4%)
     - 21 of 22 (95.5%)
   * - ``rxb_ring_node``
     - 73 of 76 (96.1%)
     - 27 of 28 (96.4%)
   * - the other 15 modules
     - 1,128 of 1,128 (100%)
     - 368 of 368 (100%)
   * - total
     - 1,789 of 1,808 (98.9%)
     - 514 of 520 (98.8%)

.. list-table:: Partition ``rxb_port``
   :header-rows: 1

   * - Module
     - Lines
     - Branches
   * - ``rxb_counters``
     - 50 of 55 (90.9%)
     - 18 of 20 (90.0%)
   * - ``rxb_crc32``
     - 193 of 195 (99.0%)
     - 28 of 28 (100%)
   * - the other 10 modules
     - 664 of 664 (100%)
     - 222 of 222 (100%)
   * - total
     - 907 of 914 (99.2%)
     - 268 of 270 (99.3%)

The sign-off coverage check cannot judge the bench while a run fails. At
commit 9b840df, before the stale frame case, it gave the top 98.9% of lines
and 98.3% of branches.

Exclusions
~~~~~~~~~~

tests/coverage/exclusions.txt gives each exclusion with its reason, one a
line. Each removes one point that no input can reach.

.. list-table::
   :header-rows: 1

   * - Point
     - Reason
   * - ``rxb_crc32``, ``default`` of ``state_taps`` and of ``data_taps``
     - The row is 5 bits wide and all 32 rows are listed.
   * - ``rxb_crc32``, ``default`` of ``residue``
     - The row is 16 less the byte count of a word, 0 to 16, so rows 17 to 31
       never occur.

The ``test_mode`` arm of ``rst_n_out`` in ``rxb_reset_sync`` needs no
exclusion, because the hold-off rounds of the ``resync`` run reach it.

Points not reached
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Point
     - Why it is not reached
   * - ``rxb_counters.sv`` 65 and 81, carry into the upper word of the
       good-frame and errored-frame counters
     - It needs 65,536 frames of one port and priority, about 440 us of
       traffic, which the 40 s budget of the runs does not allow (see `Not
       covered`_).
   * - ``rxb_alloc.sv`` 165, a cell delivered to a writer that gives up its
       last held cell in the same cycle
     - No run has a writer that holds one cell take it in the cycle in which
       its refill arrives.
   * - ``rxb_crc32.sv`` 334, the output queue taking a held word behind a
       waiting one
     - A word is held only after a word that is not final, and the queue has
       a waiting entry only in the cycle after a final word. It looks
       unreachable, but it is left counted.
   * - ``rxb_occupancy.sv`` 166, the end of a duplicate or gap while the
       engine is unsynced
     - The partition passes every checked frame as in order while unsynced,
       and the core reset and port start unsync both sides together. A
       hold-off that leaves the partition synced would reach it.
   * - ``rxb_regs.sv`` 160, a counter fetch that times out
     - It needs the partition's clock gate to close during a fetch. A read of
       a port that is down returns zero without a fetch.
   * - ``rxb_ring_node.sv`` 107, a packet cut short after its header
     - Only a ring reset upstream cuts a packet. The specification does not
       say what the node does with one.
   * - ``rxb_ring_node.sv`` 126, a command that arrives while the
       acknowledge of the last one is still high
     - The ring master keeps one command on the ring and the answer takes
       longer than the handshake.

