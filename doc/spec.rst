Jesi-RXB specification
======================

Jesi-RXB is the receive buffer of four 100G Ethernet ports in a 51.2 Tb/s
switch. It sits in a strip between the SerDes and PCS column and the packet
fabric. What you see at its ports and registers is in doc/interface.rst. This
page gives the structure: levels, units, memories, clocks, floorplan, budgets
and the interfaces between units.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned cells
   * - top
     - ``jesi_rxb``
     - one
     - about 19,000, with 18 SRAMs
   * - port partition
     - ``rxb_port``
     - ``u_port0`` to ``u_port3``, one hardened block
     - about 24,000 each

Units
-----

Partition, ``rx_clk`` side:

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``rxb_pcs_decode``
     - registers two 66-bit blocks a cycle, checks sync headers and decodes
       block types
   * - ``rxb_deframe``
     - finds start and terminate, takes the sequence number from the
       preamble, aligns the frame to 16-byte words and checks its length
   * - ``rxb_crc32``
     - CRC-32 over 128 bits a cycle in two stages, drops the FCS by holding one
       word back, and marks the last stored word with its byte count and
       result
   * - ``rxb_cdc_fifo``
     - 16-entry asynchronous FIFO into ``core_clk`` with Gray pointers, the
       flush handshake and the rx side of the stop handshake

Partition, ``core_clk`` side:

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``rxb_classify``
     - MAC control frames and the priority, at the first word
   * - ``rxb_seq_check``
     - the expected number E, the class of each data frame and the hold-off
       after a core reset or a port start
   * - ``rxb_pause_timers``
     - eight pause timers and the quantum accumulator
   * - ``rxb_counters``
     - frame, byte, errored and dropped counters for each priority
   * - ``rxb_cell_stage``
     - cuts frames into cells, asks admission, holds two complete cells and
       hands them over in the port's slots; reports frame ends

Top:

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``rxb_occupancy``
     - the occupancy engine: counts, admission, XOFF and XON, retry state and
       messages of every port
   * - ``rxb_alloc``
     - the free-cell bitmap of each group, with two cells held for each
       writer
   * - ``rxb_queue``
     - heads and tails of the 32 queues
   * - ``rxb_group``
     - the slot rotation of a group, its write and read crossbars, its link
       RAM port and the bank-pair gate enables
   * - ``rxb_reader``
     - one per fabric read port: strict-priority frame choice, cell reads and
       the beat output
   * - ``rxb_port_ctrl``
     - one per port: up, stopping, down and starting, and the partition gate
   * - ``rxb_ring_node``
     - the ring node on ``ring_clk`` and its handshake into ``core_clk``
   * - ``rxb_regs``
     - the register file

Wrappers: ``rxb_bank_pair`` (two ``fakeram_256x64``), ``rxb_link_ram`` (one
``fakeram7_256x32``), ``rxb_clock_gate`` (``ICGx1_ASAP7_75t_R``), ``rxb_sync``
(two flip-flops) and ``rxb_reset_sync``.

Buffer
------

Sixteen 256x64 banks form eight bank pairs of 256 words of 128 bits, in two
groups of four pairs. Group 0 (pairs 0 to 3, link RAM 0) serves ports 0 and 1,
and group 1 (pairs 4 to 7, link RAM 1) serves ports 2 and 3. A cell number is
9 bits: bit 8 is the group and bits 7:0 the row. Word w of a cell lies in pair
4g + w at that row. ``BANK_PAIRS`` sizes the buffer. The rotation needs four
pairs a group, so 8 is its only legal value.

Each group has four agents: writer 0 (port 2g), writer 1 (port 2g + 1),
reader 0 (read port 2g) and reader 1 (read port 2g + 1), numbered a = 0 to 3
in that order. A free-running counter t (mod 4) is common to both groups.
Agent a owns pair (a + t) mod 4 in cycle t, so its cell slot starts when it
owns pair 0 and it then moves words 0 to 3 in four cycles. Each agent owns the
link RAM in one fixed cycle of its slot. No arbiter is needed, and every agent
has one slot every four cycles, 144 Gb/s against 100 Gb/s of line rate.

Each queue is a singly linked list that ends in one empty tail cell, so every
next pointer is known when its entry is written. A writer holds two free cells
from the bitmap. Writing a cell c (the queue's tail) takes a held cell n as
the new tail, writes the data words in the slot and the entry {next = n} in
the slot's link cycle, and moves the tail to n. A closing end writes only the
entry of c. A cell is visible to its reader once its slot and entry write are
complete. The reader follows a frame up to the queue tail, so a frame may
reach the fabric with gaps. A cell is freed once the beat that ends it is
loaded into the reader's output register, and the reader's free reaches the
engine as a count decrement.

Rate by frame length
~~~~~~~~~~~~~~~~~~~~

A frame of L bytes takes ceil((L - 4) / 64) cells and arrives every
(L + 20) / 11.11 core cycles at line rate. Frames of 64 to 68 bytes take one
slot (4 cycles) per 7.56 to 7.92 cycles. The tightest length is 69 bytes,
which takes two slots (8 cycles) per 8.01 cycles. That margin of 0.1% exceeds
the 200 ppm by which the two ends' clocks can differ. Every longer frame has
more margin.

Admission reserve
~~~~~~~~~~~~~~~~~

A group's 256 cells are split as 16 queue tails, 4 held cells (two for each
writer), 234 cells for admitted data and 2 for closing ends. A cell is
admitted only while the used count is below 234, and each frame can add at
most one closing end, at any count. A port adds a closing end only to a frame
that started below the limit, so the used count never exceeds 236 and both
writers can always refill their two held cells.

Interfaces inside the partition
-------------------------------

``rxb_cdc_fifo`` carries one word a cycle at most. Each word has these fields,
written on ``rx_clk`` and read on ``core_clk``:

.. list-table::
   :header-rows: 1

   * - Field
     - Meaning
   * - ``data[127:0]``
     - frame bytes
   * - ``first``
     - first word of a frame
   * - ``last``
     - last word of a frame
   * - ``bytes[4:0]``
     - valid bytes: 16 on every word but the last, 1 to 16 on the last, and 0
       on an end marker that carries no data
   * - ``seq[15:0]``, ``seq_ok``
     - sequence number and its check, valid with ``first``
   * - ``crc_ok``, ``len_ok``, ``abort``
     - result, valid with ``last``

An end marker (``last`` with ``bytes`` = 0) closes a frame whose stored data
ended earlier: an over-length frame at its terminate, or a frame cut by an
abort. The FIFO's write side takes a word with no ready. A word that finds the
FIFO full is dropped, the frame is marked aborted, the rest of it is
discarded, and an end marker is written once there is room.

Core side of the FIFO:

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - ``rd_valid``, ``rd_ready``
     - out, in
     - a word is offered, and taken when both are high
   * - ``rd_data`` .. ``rd_abort``
     - out
     - the fields above, with the prefix ``rd_``
   * - ``stop_req``
     - in
     - level: the port is asked to stop
   * - ``stopped``
     - out
     - level: the rx side has seen the stop, ended at a frame boundary, and
       the FIFO is empty
   * - ``flush_abort``
     - out
     - one-cycle pulse: the FIFO was flushed, so a frame open at the core side
       must end as an abort

Every flush request that crosses between ``rx_clk`` and ``core_clk`` passes
through two flip-flops of the receiving clock for both assertion and release,
and each side stays in flush until it sees the other side's acknowledgement.
Both pointers then restart at zero together. This avoids a flush that reaches
some flip-flops of a running domain a cycle before others. The write pointer
moves by one Gray step at a time, and returns to zero only while the rx side
sees the core side's flush request, when the core side reads nothing. An rx
reset holds it, because the core side reads on until ``flush_need`` reaches
it, and that synchroniser can resolve a cycle after the pointer's.

Interfaces inside the top
-------------------------

The top registers every partition output next to the pin and every partition
input in the boundary strip. The occupancy engine works on the registered
inputs and registers its outputs, so a request on the partition pins in cycle
n is answered on them in cycle n + 3. Its ports, for each port p:

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - ``adm_req``, ``adm_first``, ``adm_close``, ``adm_prio``, ``adm_seq``
     - in
     - as the partition pins, one cycle later
   * - ``end_valid``, ``end_seq``, ``end_class``, ``end_crc_ok``,
       ``end_len_ok``, ``end_abort``
     - in
     - the frame end, as ``llr_end_*``
   * - ``free_valid``, ``free_prio[2:0]``
     - in
     - reader p freed one cell of priority ``free_prio``
   * - ``port_start``
     - in
     - one-cycle pulse from ``rxb_port_ctrl``: clear ``synced`` and
       ``waiting``
   * - ``adm_answer``, ``adm_grant``
     - out
     - registered answer
   * - ``ack_valid``, ``ack_nack``, ``ack_seq``
     - out
     - registered retry message
   * - ``xoff[7:0]``
     - out
     - registered XOFF state
   * - ``queue_cells``, ``group_cells``, ``retry_synced``, ``retry_waiting``,
       ``retry_expected``
     - out
     - status for the registers

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Latency
     - Budget (core cycles)
     - Limit
   * - last PCS block to ACK or NACK on ``tx<p>_ack_*``
     - 6 rx cycles (8.6), FIFO synchroniser 3, partition 3, top 3, partition
       output 2, about 20
     - 24
   * - allocation that reaches a threshold to XOFF on ``tx<p>_xoff``
     - count 1, compare 1, top pipeline 1, partition input 1, output 1, so 5
     - 6

Clocking
--------

``core_clk`` enters at the middle of the north edge and runs as a balanced
two-level trunk along the strip to four taps, one at the north edge of each
partition column. Each tap drives its column's regional gates: the partition
gate, the gates of the two bank pairs above the column, and one ungated top
region. The taps arrive within 40 ps of each other.

Every ``core_clk`` sink (top flip-flops, SRAM clock pins and partition
flip-flops) is placed between 250 and 350 ps at the slow corner, so the whole
domain stays within the 100 ps skew limit. The tap spread takes 40 ps of that
and each column the other 60 ps. Ahead of a partition's pin sit the root, two
trunk levels of up to 183 um, the gate and the drop to the pin, about 150 to
200 ps, so the partition's own tree is held to about 150 ps.

The gates sit at the taps, but their enables launch from flip-flops at full
insertion delay, so an enable path loses most of the trunk latency from its
cycle. Every gate enable is therefore a register placed next to its gate and
computed a cycle ahead. A partition gate closes only after the stop handshake,
and a core reset forces every gate open. A bank pair's gate opens one cycle
ahead of each access and stays shut otherwise.

``rx_clk<p>`` goes straight from its south pin to partition p, whose tree
gives 350 ps or less. The ring clock tree stays within the top. There is no
clock mux in the block. In scan shift the test clock drives every clock port,
``test_mode`` opens the gates of the clock plan and ``scan_en`` the inferred
ones.

Synthesis gates every register that has an enable (Yosys ``clockgate`` with
``ICGx1``), so that idle power stays within 20% of full load. Only the rx input
registers, the FIFO pointers and the timers run free. These inferred gates
take ``scan_en`` as their test enable, so that they open in shift and keep
their registers' enables in every other cycle, test mode included.

Floorplan
---------

The block is a 4:1 strip between the PCS column and the fabric.

.. code-block:: text

    north: fab0 | fab1 | core_clk | fab2 | fab3 (each above its reader's column)
    +------+---------------------+-----------------+---------------------+------+
    | west | group 0: pairs 0..3 | centre logic    | group 1: pairs 4..7 | east |
    | col  | + link RAM 0        | engine, alloc,  | + link RAM 1        | col  |
    | rdr0 |                     | queues, regs    |                     | rdr3 |
    +------+---------------------+-----------------+---------------------+------+
    | boundary strip: taps and gates, boundary registers                        |
    +----------------+--+----------------+--+----------------+--+----------------+
    |    u_port0     |ch|    u_port1     |ch|    u_port2     |ch|    u_port3     |
    +----------------+--+----------------+--+----------------+--+----------------+
    south: pcs0/tx0/rx_clk0 ... pcs3/tx3/rx_clk3, west to east
    west edge: ring_in, ring_clk, ring_rst_n, scan; east edge: ring_out, scan

Each bank pair stands as two upright 256x64 macros (16.72 x 42 um) facing
each other (MY and R0) across a channel of about 8 um that holds the pair's
address and data registers. Over an SRAM, M1 to M4 are blocked and M8 and M9
carry power, so M6 is the only horizontal signal layer there, with 656 tracks.
A group needs about 620 horizontal wires, so its write crossbar (two 128-bit
buses) runs on M6 and M7 over the boundary strip and the northern part of its
two partitions and rises into the pair channels. Only the read crossbar, the
row addresses and the link-RAM buses cross the SRAMs, about 370 tracks. No data
bus crosses the middle of the strip.

Partitions route M1 to M5 and keep M6 free under the write crossbar, and their
supply pins are at most on M6. The top routes signals on M1 to M7 and carries
power on an M8 and M9 mesh. Channels between partitions are 12 um at most.
The outline and partition sizes come from the first synthesis, as derived in
doc/flow.rst.

Static IR drop is split 2% to the top and 1% to each partition, with 4 mW for
each 256x64 and 2 mW for each 256x32 macro.

Unit rules
----------

These rules were settled while the units were written. The interface page
holds everything that is visible at the pins.

Receive side:

* A frame cut before its first data byte writes nothing to the FIFO, so the
  retry logic sees the next frame as a gap.
* An abort ends the frame with its held word marked last, or with an end
  marker when no word is held. Aborted ends carry ``crc_ok`` and ``len_ok``
  low.
* A frame over 9,216 bytes stores its first 576 words and then an end marker
  that carries the CRC result with ``len_ok`` low.
* A frame whose first word finds the FIFO full is dropped whole, because the
  core side never saw it.
* A stop cuts the open frame. The core side leads the flush with a level
  request, the rx side answers, and the core side leaves the flush only after
  it has seen the answer rise and fall, so the FIFO stays flushed while
  ``rx_clk`` is stopped.

Partition core side:

* A NACK in the same cycle as a first word sets E back first, so the frame is
  compared with N.
* The hold-off is a flag and a 10-bit counter in ``rxb_seq_check``
  (``HOLD_OFF_CYCLES`` = 1,024). A core reset or a port start (``restart``)
  sets the flag and clears the counter, and the flag falls after 1,024
  cycles. While the flag is set, and in the cycle of ``restart``, a first
  word is classed as a failed check with no report and does not load E, so
  the cell stage drops the frame whole, counts it as dropped and reports no
  end. The class is taken at the first word, so a frame that began in the
  hold-off is dropped even if it ends after it. Nothing of this reaches the
  top, whose engine stays unsynced until the first end after the hold-off.
* A closing end is requested only when the frame's last cell has already
  started its handover. Otherwise the held cell carries the errored end.
* The partition discards every cell of a frame after its first refusal, and
  the top refuses every later request of that frame until the next first
  cell.
* Each frame is counted once, when its deciding entry leaves the cell stage.
* After the partition is idle it waits eight cycles before raising
  ``ctl_stopped``, so the last message leaves ``tx_ack`` first.

Top:

* ``cell_slot`` of port 2g is high when t = 3 (mod 4) and of port 2g + 1 when
  t = 2. Word w reaches pair 4g + w five cycles after the slot pulse, plus w,
  through the pin register, a group register and the pair-channel register.
* Each agent owns the link RAM in the cycle in which it owns pair 0.
* A reader reads the entry one slot ahead of the data, and starts a data read
  only when every beat in flight has a place in its 8-beat FIFO. Only the
  output and skid registers see ``fab<q>_ready``.
* The reader chooses the next frame in the slot that reads the current
  frame's last entry, and keeps the choice open until the frame's first beat
  is loaded into the output register. From the 15th cycle after the
  choice, the open choice is checked every cycle against ``pri_en`` and the
  queues, where a cell taken by a later open choice counts
  as stored. If another priority must now go first, the reader drops every
  beat from that first beat on, gives each open choice's queue its first row
  back, newest first and one a cycle, and chooses again. At most 4 choices
  are open.
* A closing end gives one beat with ``eop`` and ``err``, 16 bytes and zero
  data.
* A cell is freed two cycles after the beat that ends it is loaded into the
  reader's output register, and reaches the bitmap one cycle later. The allocator searches once every other
  cycle a group and refills the writer that holds fewer cells.
* Each group and reader keeps its own copy of the rotation counter, all reset
  in the same cycle, so that no counter is wired across the strip.
* The engine treats a frame as good for retry when ``crc_ok`` is set and
  ``abort`` is clear. While a port is unsynced, gap, duplicate and failed-check
  ends send nothing.
