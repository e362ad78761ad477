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
     - the expected number E and the class of each data frame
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
reach the fabric with gaps. A cell is freed after the read of its last word,
and the reader's free reaches the engine as a count decrement.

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
some flip-flops of a running domain a cycle before others.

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
