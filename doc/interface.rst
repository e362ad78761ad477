Jesi-RXB interface
==================

Jesi-RXB receives four 100G Ethernet ports from their PCS, checks each frame,
acknowledges it for link-level retry and stores it as 64-byte cells in a shared
SRAM buffer. The packet fabric reads the stored frames on four read ports, one
for each receive port. This page specifies what you see at the block's ports and
registers, and at the pins of the port partition ``rxb_port``. It is complete
enough to verify the block from. The plan (doc/spec.rst) gives the structure
behind it.

Byte order is the same everywhere: the first byte received is in bits 7:0 of a
word, the second in bits 15:8, and so on.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Frequency
     - Domain
   * - ``core_clk``
     - 1.125 GHz (0.888889 ns)
     - buffer, engine, fabric ports, registers, retry and pause outputs
   * - ``rx_clk0`` to ``rx_clk3``
     - 781.25 MHz (1.28 ns), each from its own SerDes
     - PCS input of port p
   * - ``ring_clk``
     - 250 MHz (4.0 ns)
     - configuration ring

All clocks are asynchronous to each other. In scan shift every clock port
carries the 100 MHz test clock.

Resets are active low and asserted asynchronously: ``core_rst_n``,
``rx_rst_n0`` to ``rx_rst_n3`` and ``ring_rst_n``. Each is synchronised in its
own domain by two flip-flops. When a reset pin rises between rising edges e0
and e1 of its clock, the domain leaves reset at edge e3, so inputs sampled at
e3 and later are taken. A reset must stay asserted for at least four cycles of
every clock of the block. ``test_mode`` hands each reset straight to its pin and
opens every clock gate. The outcome of each reset alone is given under
`Resets`_.

Top-level ports
---------------

Port p (0 to 3) has its PCS input, its retry and pause outputs and its own
fabric read port q = p.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Meaning
   * - ``pcs<p>_data[131:0]``
     - in
     - ``rx_clk<p>``
     - two 66-bit blocks a cycle, bits 65:0 first in time
   * - ``pcs<p>_lock``
     - in
     - ``rx_clk<p>``
     - block lock; blocks are ignored while it is low
   * - ``tx<p>_ack_valid``
     - out
     - ``core_clk``
     - one retry message this cycle
   * - ``tx<p>_ack_nack``
     - out
     - ``core_clk``
     - the message is a NACK (else an ACK)
   * - ``tx<p>_ack_seq[15:0]``
     - out
     - ``core_clk``
     - sequence number of the message
   * - ``tx<p>_xoff[7:0]``
     - out
     - ``core_clk``
     - per-priority XOFF from the buffer occupancy, for the local transmitter
   * - ``tx<p>_pause[7:0]``
     - out
     - ``core_clk``
     - per-priority pause from received PAUSE and PFC frames
   * - ``fab<q>_valid``
     - out
     - ``core_clk``
     - a beat is offered
   * - ``fab<q>_ready``
     - in
     - ``core_clk``
     - the fabric takes the beat
   * - ``fab<q>_data[127:0]``
     - out
     - ``core_clk``
     - 16 bytes of frame data
   * - ``fab<q>_sop``, ``fab<q>_eop``
     - out
     - ``core_clk``
     - first and last beat of a frame
   * - ``fab<q>_err``
     - out
     - ``core_clk``
     - with ``eop``: the frame is errored and must be dropped
   * - ``fab<q>_bytes[4:0]``
     - out
     - ``core_clk``
     - valid bytes in the beat, 1 to 16 (16 on every beat but the last)
   * - ``fab<q>_prio[2:0]``
     - out
     - ``core_clk``
     - priority of the frame
   * - ``fab<q>_pri_en[7:0]``
     - in
     - ``core_clk``
     - priorities that the fabric will take
   * - ``ring_in_valid``, ``ring_in_data[15:0]``
     - in
     - ``ring_clk``
     - configuration ring from the previous node
   * - ``ring_out_valid``, ``ring_out_data[15:0]``
     - out
     - ``ring_clk``
     - configuration ring to the next node
   * - ``scan_en``, ``test_mode``
     - in
     - test clock
     - scan shift enable and test mode
   * - ``scan_in[47:0]``, ``scan_out[47:0]``
     - in, out
     - test clock
     - chains 15:0 are the top's own, chains 16 + 8p to 23 + 8p pass to
       partition p one to one

PCS input
---------

Each 66-bit block has its sync header in bits 1:0 and its payload in bits
65:2, byte k in bits 9 + 8k to 2 + 8k. A header of 2'b01 marks a data block and
2'b10 a control block, whose byte 0 is the block type. Any other header is a
block error.

.. list-table::
   :header-rows: 1

   * - Block
     - Type
     - Effect
   * - data
     - (header 01)
     - eight frame bytes inside a frame, ignored outside one
   * - start
     - 0x78
     - bytes 1 to 7 are the preamble (see below); frame data starts with the
       next block
   * - terminate
     - 0x87, 0x99, 0xAA, 0xB4, 0xCC, 0xD2, 0xE1, 0xFF
     - ends the frame after 0 to 7 data bytes in bytes 1 to 7
   * - idle
     - 0x1E
     - idle outside a frame; inside a frame it ends the frame as errored
   * - ordered set
     - 0x4B
     - ignored outside a frame; inside a frame it ends the frame as errored
   * - other types, bad header
     - 
     - ends a frame in progress as errored, ignored otherwise

A start block may be either block of a cycle. A start inside a frame ends the
open frame as errored and begins a new one. While ``pcs<p>_lock`` is low every
block is ignored, and a frame in progress ends as errored.

The preamble carries the frame's 16-bit retry sequence number and its
complement, because the Ethernet FCS does not cover the preamble.

.. list-table::
   :header-rows: 1

   * - Byte of the start block
     - 1
     - 2
     - 3
     - 4
     - 5, 6
     - 7
   * - Content
     - seq[15:8]
     - seq[7:0]
     - ~seq[15:8]
     - ~seq[7:0]
     - 0x55
     - SFD 0xD5

The sequence check passes when bytes 3 and 4 are the complement of bytes 1
and 2. Bytes 5 to 7 are not checked.

The frame length L counts the bytes from the destination address through the
FCS. A legal frame has 64 <= L <= 9,216. The FCS is CRC-32 (IEEE 802.3) and is
checked and then dropped, so a frame stores L - 4 bytes in ceil((L - 4) / 64)
cells and reaches the fabric in ceil((L - 4) / 16) beats. Bytes after the
9,216th are not stored, but the FCS is still checked over the whole frame. A
frame over 9,220 bytes reaches the fabric as its first 576 beats, and its
errored end is on the last of them or on one extra beat. A
frame with L <= 4 stores one beat of one byte (content undefined) and counts as
a CRC error.

Frame classes
-------------

Each frame is classified at its first 16-byte word.

* A MAC control frame has EtherType 0x8808 in bytes 12 and 13. It carries no
  sequence number, skips the sequence check, is never stored, acknowledged or
  counted, and never changes the retry state. A PAUSE (opcode 0x0001 in bytes
  14 and 15) or a PFC frame (opcode 0x0101) with a good FCS and a legal length
  loads the pause timers at its end (see `Pause`_). Other opcodes have no
  effect.
* Every other frame is a data frame. Its priority is the PCP (bits 7:5 of byte
  14) when bytes 12 and 13 hold the VLAN TPID 0x8100, and otherwise the port's
  default priority from ``PORT_CONFIG``.

Retry
-----

The block keeps, for each port, the expected sequence number E, a ``synced``
flag and a ``waiting`` flag with the NACKed number N. A core reset or a port
start clears ``synced`` and ``waiting`` and starts the port's hold-off of
1,024 core cycles (see `Resets`_ and `Port stop and start`_). Every data frame
whose first word reaches the sequence check in the hold-off is dropped whole,
even if it ends after the hold-off: nothing of it is stored, it asks for no
cell, it draws neither ACK nor NACK, it leaves ``synced`` clear and it counts
as dropped. MAC control frames act as usual in the hold-off. Once the hold-off
has passed and while ``synced`` is clear, the first data frame whose sequence
check passes loads E from its number and counts as in order.

The hold-off is longer than the link's round trip, so every frame that the
partner sent before it had seen the last message of the old retry state
reaches the check in the hold-off and is dropped. Such a frame may be a copy
of a frame that the partner has already released, and it must not load E.
Frames that the partner sends in the hold-off are lost unless it sends them
again after it.

A data frame with number s is compared with E at its first word, with
d = (s - E) mod 65,536:

* d = 0: in order, and E advances to s + 1.
* 1 <= d < 32,768: gap.
* 32,768 <= d: duplicate.
* a failed sequence check: treated like a gap, whatever d is.

Gaps and duplicates are dropped whole and never stored. An in-order frame is
stored cut-through, cell by cell, while the buffer admits its cells. Each frame
produces at most one retry message when its end is reached:

.. list-table::
   :header-rows: 1

   * - Frame
     - Not waiting
     - Waiting for N
     - Stored end
   * - in order, good FCS, legal length, every cell admitted
     - ACK s
     - ACK s if s = N and leave waiting, else nothing
     - good
   * - in order, good FCS, illegal length, every cell admitted
     - ACK s
     - as above
     - errored
   * - in order, FCS error, a refused cell, or an abort
     - NACK s, wait for N = s
     - NACK N again if s = N, else nothing
     - errored, or nothing if the first cell was refused
   * - duplicate, good FCS
     - ACK E - 1
     - ACK E - 1
     - not stored
   * - duplicate, FCS error
     - nothing
     - nothing
     - not stored
   * - gap, or failed sequence check
     - NACK E, wait for N = E
     - nothing
     - not stored

Only frame N can be stored while waiting, because the block handles each
frame's end before the next frame's first cell, so the first row's waiting
column stores a good end for N alone.

An abort is an end that the PCS did not give: a start, idle, ordered set, block
error or loss of lock inside a frame, a word that found the rx-to-core FIFO
full, an rx reset, or a port stop that had to cut the frame. Illegal length
means L < 64 or L > 9,216, with every other check good. The number of bytes and beats
stored for an aborted frame is not defined: only its order, its priority and
its errored end are. A frame cut before its first data byte is ignored:
nothing is stored or counted and no message is sent. A failed sequence check while ``synced`` is clear drops
the frame with no message and leaves the port unsynced. ``E`` in the table is
its value when the frame's end is handled, after any rewind that has already
taken effect.

The engine takes an in-order frame only at its own expected number, so a
frame that the partition passed as in order with another number (one that
crossed a rewind) is refused at its first cell and gets no message. While
waiting for N, every cell of a frame other than N is refused. This covers
a frame that passed the sequence check as in order before the NACK set the
expected number back (E := N). A frame that has already stored cells when it
is refused is closed at once by an errored end, and the cells already stored
reach the fabric ending with ``eop`` and ``err``. An ACK means that the frame
is in the buffer, not that it was read.

A frame's message leaves on ``tx<p>_ack_*`` within 24 core cycles of the
cycle in which its last PCS block is on ``pcs<p>_data``.

Admission and flow control
--------------------------

Ports 0 and 1 share group 0 of the buffer and ports 2 and 3 share group 1.
Each group has 256 cells, of which 16 always stand as the empty tails of its 16
queues (one for each port and priority) and 4 are held by its two writers.
A cell is admitted while the group's used count is below 234. The two cells
above that limit are kept for closing ends, one for each port. A closing end
takes a cell and is counted like an admitted cell, at any count. Each frame
has at most one closing end, and a new frame is admitted only below the limit.

The used count of a group, and the cell count of each port and priority,
takes one allocation and one free of each port in the same cycle, so two
ports' admissions and two readers' frees in one cycle are all counted. An
allocation and a free of the same count in one cycle leave it unchanged.

Admission compares the used count at the start of the cycle. When both ports
of a group ask in one cycle and only one cell is left below the limit, the
lower-numbered port gets it and the other is refused. Frees of a cycle count
for admission from the next cycle on.

XOFF of port p and priority i is set in each cycle in which the cell count of
port p and priority i is at or above ``XOFF_THRESHOLD``, and cleared when it
is at or below ``XON_THRESHOLD`` and below ``XOFF_THRESHOLD``, with the
thresholds as they stand, so a threshold write acts at once and a threshold
of 0 holds XOFF high. ``tx<p>_xoff[i]`` rises within 6 core cycles of the
allocation that reaches the threshold.

Pause
-----

Eight timers for each port count in pause quanta of 512 bit times (5.12 ns).
``tx<p>_pause[i]`` is high while timer i is not zero. A good PAUSE frame loads
every timer with its pause time (bytes 16 and 17, most significant first). A
good PFC frame loads timer i with time i (bytes 18 + 2i and 19 + 2i) for each
bit i set in its class-enable vector (byte 17), and leaves the others. A time
of zero releases the priority at once. The load takes effect within 24 core
cycles of the frame's last PCS block. Every timer that is not zero decrements
once a quantum, measured by a phase accumulator that adds 800 each core cycle
modulo 4,608.

Fabric read ports
-----------------

Read port q serves the 8 queues of receive port q. A beat moves in a cycle in
which ``fab<q>_valid`` and ``fab<q>_ready`` are both high. Once ``valid`` is
high, the beat and ``valid`` hold until it moves. ``valid`` may fall between
beats of a frame, because frames are cut through.

At each frame boundary the reader starts the highest priority i (7 is highest)
whose queue holds a stored cell and whose ``fab<q>_pri_en[i]`` is set. It then
finishes that frame whatever ``pri_en`` does. The choice follows ``pri_en``
and the stored cells as they stood in one of the 16 cycles before the frame's
first beat is offered (``valid`` first high with ``sop``), whatever ``ready``
did before. A change in those 16 cycles can come too late for the frame, and
an earlier change never does. Frames of one priority leave in
the order in which their first cells were admitted. An errored frame ends with
a beat that has ``eop`` and ``err`` both set. On that beat ``data`` and
``bytes`` carry no meaning. A frame that was closed by a closing end has one
extra beat of this kind. Every beat of a frame carries the frame's priority on
``fab<q>_prio``.

With ``fab<q>_ready`` held high, a read port delivers back-to-back 64-byte
frames at line rate (148.81 million frames a second).

Configuration ring
------------------

The ring carries packets of three 16-bit flits on consecutive cycles with
``valid`` high: a header, an address and data.

.. list-table::
   :header-rows: 1

   * - Header bit
     - Meaning
   * - 15
     - write (else read)
   * - 14
     - response: the packet has been served
   * - 13
     - error: the addressed node could not reach its registers
   * - 12:8
     - zero
   * - 7:0
     - hop count

A node forwards a response unchanged, and a command with a hop count above
zero with the count decremented, two ``ring_clk`` cycles after it arrives: a
flit on ``ring_in`` in cycle c leaves on ``ring_out`` in cycle c + 2.
A command with a hop count of zero is for this node. The node holds it, makes
the register access in ``core_clk``, and then sends it on with bit 14 set and,
for a read, the data flit replaced by the register's value. A write's data
flit is sent back unchanged. The ring master keeps at most one command on the
ring. A packet that reaches the node while it holds a command is dropped.

A command that reaches the node while ``core_clk``'s domain is in reset, or
that is held when that domain enters reset, is sent on with bits 14 and 13
set and no access made. The node judges this when it has taken the command's
last flit, through a two-flop synchroniser on ``ring_clk``, so a command whose
last flit comes within 3 ``ring_clk`` cycles of e3 may be served or refused.

Registers
---------

Registers are 16 bits wide. Reads of unlisted addresses return zero, and
writes to them are ignored. Writes to read-only registers are ignored. Bits
that the Fields column does not list read as zero, and writes to them are
ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x5258
     - block identifier
   * - 0x0001
     - ``PORT_ENABLE``
     - RW
     - 0x000F
     - bit p: port p enabled
   * - 0x0002
     - ``PORT_STATUS``
     - RO
     - 0x000F
     - bit p: port p up; bit 4 + p: port p down
   * - 0x0003
     - ``ERROR_STATUS``
     - W1C
     - 0x0000
     - bit 0: a link entry failed its parity check
   * - 0x0004
     - ``XOFF_THRESHOLD``
     - RW
     - 0x0030
     - bits 8:0: XOFF at this cell count (48)
   * - 0x0005
     - ``XON_THRESHOLD``
     - RW
     - 0x0020
     - bits 8:0: XON at this count or below (32)
   * - 0x0008 + p
     - ``PORT_CONFIG``
     - RW
     - 0x0000
     - bits 2:0: default priority of untagged frames
   * - 0x0010 + 8p + i
     - ``QUEUE_CELLS``
     - RO
     - 0
     - bits 8:0: cells counted for port p, priority i
   * - 0x0030 + 2p
     - ``RETRY_STATE``
     - RO
     - 0
     - bit 0: synced, bit 1: waiting
   * - 0x0031 + 2p
     - ``RETRY_EXPECTED``
     - RO
     - 0
     - expected sequence number E of port p
   * - 0x0040 + g
     - ``GROUP_CELLS``
     - RO
     - 0
     - bits 8:0: used count of group g
   * - 0x1000 + 0x100p + 0x10i + 4k + w
     - ``COUNTER``
     - RO
     - 0
     - word w (0 to 2) of counter k of port p, priority i

The counters of each port and priority are: k = 0, frames stored with a good
end (40 bits); k = 1, bytes of those frames, counted as L with the FCS (48 bits); k = 2, data frames stored
with an errored end (32 bits); k = 3, data frames dropped whole (32 bits:
duplicates, gaps, failed sequence checks, frames refused at their first cell,
frames refused while waiting and frames dropped in the hold-off). Every data frame is counted once, at its
end. Counters wrap and are cleared only by a core reset. A read of word 0
fetches the whole counter from the partition into a snapshot, and words 1 and
2 return bits 31:16 and 47:32 of the last snapshot. A counter read of a port
that is down returns zero, and ``PORT_STATUS`` then shows the port down.

``ERROR_STATUS`` bit 0 is set when a reader finds a link entry with odd parity.
Writing 1 clears it. A write in the same cycle as a new error leaves it set.

Port stop and start
-------------------

Clearing bit p of ``PORT_ENABLE`` stops port p. The partition finishes the
frame it is receiving, or cuts it as an abort, empties its FIFO, idles its
``tx<p>_*`` outputs and answers. The block then closes the port's clock gate,
and ``PORT_STATUS`` shows the port down. If the rx side does not answer
within 256 core cycles (its clock may have stopped), the core side closes any
open frame as errored and answers alone, and the FIFO stays flushed until the
rx side has seen the stop. While a port is down, its PCS input is ignored and
its frames already in the buffer can still be read. Setting the bit again
opens the gate and restarts the port at the next start block, with ``synced``
clear. The start begins the port's hold-off of 1,024 core cycles (see
`Retry`_) a few cycles before ``PORT_STATUS`` shows the port up, so a data
frame whose start block reaches ``pcs<p>_data`` 1,024 core cycles or more
after the port shows up is past it. A stop clears the port's pause timers. A
change of the bit during a stop or start takes effect when that completes:
the port then stops or starts if the bit no longer matches its state.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Outcome
   * - ``rx_rst_n<p>``
     - The rx side of port p and the FIFO are flushed. A frame open at the
       core side ends as an abort. PCS input is ignored until the reset ends
       and the flush completes, which takes at most 16 ``rx_clk`` cycles plus
       16 ``core_clk`` cycles after the domain leaves reset. Reception then
       starts at the next start block. The retry state is kept.
   * - ``core_rst_n``
     - The buffer, queues, counts, counters, registers and retry state return
       to reset, and every clock gate opens. The fabric ports drop ``valid``,
       so a frame being read ends without ``eop``. Each FIFO is flushed and
       the frame in flight on each rx side is lost. The flush ends at most 16
       ``rx_clk`` cycles plus 16 ``core_clk`` cycles after e3, as after an rx
       reset. Reception starts at the next start block after the flush, and
       every data frame is dropped for the hold-off of each port (below).
   * - ``ring_rst_n``
     - The ring node drops the command it holds. A register write already
       passed to ``core_clk`` either takes effect or not (the outcome is free).
       Registers keep their values.

While a domain is in reset, every port behind it ignores its inputs and holds
its outputs idle: ``valid`` and ``ack_valid`` low, ``xoff`` and ``pause`` low.
Outputs go idle, and inputs are ignored, from the first rising edge of the
domain's clock after its reset pin falls.

First cycles after a core reset: the ``core_clk`` domain leaves reset at edge
e3 (see `Clocks and resets`_). Every port then runs its hold-off of 1,024 core
cycles, the edges e3 to e1026. A data frame whose first word reaches the
sequence check at one of these edges is dropped as described under `Retry`_,
and from e1027 on the first data frame with a valid check loads E. The first
word reaches the check about 14 core cycles after the frame's start block is
on ``pcs<p>_data`` when the FIFO is empty, so a data frame whose start block
comes before e1000 is dropped, and one whose start block comes at e1027 or
later is checked as usual. An rx reset alone starts no hold-off. A port start
starts the same hold-off for its port alone (see `Port stop and start`_).

The hold-off covers the link's round trip: the last message of the old state
leaves ``tx<p>_ack_*`` at the latest when the reset is asserted, and the
partner's frames sent before it acted on that message must reach the check
within the hold-off. The block's own share is the 24-cycle message limit and
about 14 cycles from the start block to the check, which leaves about 980
core cycles (870 ns) for both link directions and the partner's reply. The
block assumes that these stay within that time, which covers a 100GBASE-R
link with FEC at each end and a partner that acts on a message within a few
hundred nanoseconds. The hold-off is fixed (``HOLD_OFF_CYCLES`` in
``rxb_seq_check``), not a register.

Partition pins
--------------

The partition ``rxb_port`` is one hardened block, instanced as ``u_port0`` to
``u_port3``. Its ``core_clk`` comes from the port's clock gate at the top.
Every pin is registered inside the partition. The top registers every input
from a partition next to the pin. Cycle numbers below count ``core_clk``
cycles on the partition pins.

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Clock
     - Meaning
   * - ``core_clk``, ``core_rst_n``
     - in
     - 
     - gated core clock, core reset (synchronised inside)
   * - ``rx_clk``, ``rx_rst_n``
     - in
     - 
     - port clock and reset (synchronised inside)
   * - ``pcs_data[131:0]``, ``pcs_lock``
     - in
     - ``rx_clk``
     - as the top ports
   * - ``tx_ack_valid``, ``tx_ack_nack``, ``tx_ack_seq[15:0]``
     - out
     - ``core_clk``
     - as the top ports
   * - ``tx_xoff[7:0]``, ``tx_pause[7:0]``
     - out
     - ``core_clk``
     - as the top ports
   * - ``cell_slot``
     - in
     - ``core_clk``
     - the port's writer slot starts; high one cycle in four
   * - ``cell_valid``, ``cell_data[127:0]``
     - out
     - ``core_clk``
     - one word of a cell
   * - ``cell_start``, ``cell_prio[2:0]``, ``cell_last``, ``cell_err``,
       ``cell_close``, ``cell_bytes[6:0]``
     - out
     - ``core_clk``
     - with word 0: a cell begins, its priority, the frame ends in it, the
       end is errored, it is a closing end with no data, bytes in it (1 to 64)
   * - ``adm_req``, ``adm_first``, ``adm_close``, ``adm_prio[2:0]``,
       ``adm_seq[15:0]``
     - out
     - ``core_clk``
     - admission request for a cell, first cell of a frame, closing end,
       priority, the frame's sequence number
   * - ``adm_answer``, ``adm_grant``
     - in
     - ``core_clk``
     - the answer to the oldest request, and whether the cell is admitted
   * - ``llr_end_valid``, ``llr_end_seq[15:0]``, ``llr_end_class[1:0]``,
       ``llr_end_crc_ok``, ``llr_end_len_ok``, ``llr_end_abort``
     - out
     - ``core_clk``
     - a data frame ended: its number, class (0 in order, 1 duplicate, 2 gap,
       3 failed sequence check), FCS good, length legal, aborted
   * - ``llr_ack_valid``, ``llr_ack_nack``, ``llr_ack_seq[15:0]``
     - in
     - ``core_clk``
     - the retry message to send; a NACK also sets E to its number
   * - ``xoff_state[7:0]``
     - in
     - ``core_clk``
     - XOFF per priority, passed to ``tx_xoff``
   * - ``cfg_default_prio[2:0]``
     - in
     - ``core_clk``
     - default priority of untagged frames
   * - ``cnt_req``, ``cnt_sel[4:0]``
     - in
     - ``core_clk``
     - counter read: priority in bits 4:2, counter k in bits 1:0
   * - ``cnt_valid``, ``cnt_data[47:0]``
     - out
     - ``core_clk``
     - the counter, two cycles after the request
   * - ``ctl_stop``
     - in
     - ``core_clk``
     - stop request, a level
   * - ``ctl_stopped``
     - out
     - ``core_clk``
     - the partition has stopped, a level
   * - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - test clock
     - scan

Cell handover
~~~~~~~~~~~~~

``cell_slot`` is high in cycle k, and again in k + 4, k + 8 and so on. When
the partition has a cell ready (an admitted complete cell or a closing end),
it drives word w of that cell on ``cell_data`` with ``cell_valid`` high in
cycle k + 2 + w. Word 0 also carries ``cell_start`` and the cell's fields. A
last cell with fewer than four words leaves ``cell_valid`` low for the missing
ones, and a closing end has word 0 alone. Cells of a port leave in the order
of their data, and a closing end follows the cells of its frame. Without a
cell ready, ``cell_valid`` and ``cell_start`` stay low for the slot.

Admission
~~~~~~~~~

The partition raises ``adm_req`` for one cycle when the first word of a cell
of an in-order data frame is ready, with ``adm_first`` on the frame's first
cell, and ``adm_seq`` holding the frame's number. It requests a closing end
(``adm_close``) when it must end a frame that has stored cells and has no data
left to carry the errored end. The top answers each request with
``adm_answer`` high three cycles after it (request in cycle n, answer in
n + 3). A closing end is always granted. After a refusal the partition asks
for no more cells of that frame, and sends a closing end only if cells of the
frame were admitted before. The top counts that closing end at the refusal, so
it is not requested again.

Frame ends
~~~~~~~~~~

``llr_end_valid`` is high for one cycle at the end of each data frame, in the
cycle of the frame's last admission request or later, and always before the
next frame's first request. The top processes requests and ends of one cycle
in that order, so an end in the same cycle as a first request belongs to that
request's frame. A NACK on ``llr_ack_*`` sets the partition's expected number
in the next cycle. The top's message for the frame
reaches ``llr_ack_*`` and, one cycle later, ``tx_ack_*``.

Counter reads
~~~~~~~~~~~~~

``cnt_valid`` is high with the counter in cycle n + 2 for a request in cycle
n.

Stop handshake
~~~~~~~~~~~~~~

The top raises ``ctl_stop`` and keeps it high until it restarts the port. The
partition raises ``ctl_stopped`` when it has stopped as described under
`Port stop and start`_, with ``cell_valid``, ``adm_req``, ``llr_end_valid``,
``cnt_valid`` and its ``tx_*`` outputs low. The top closes the gate only
after that. To restart, the top opens the gate, waits two cycles and drops
``ctl_stop``. The partition drops ``ctl_stopped`` when it runs again.

Link entries
------------

Each cell has a 32-bit link entry in the group's link RAM. The layout follows
the packet descriptor format of the MCT-01 system-on-chip paper ("Analog-digital
system on chip of the MCT-01 peripheral controller based on the MULTICORE
platform IP libraries", section 4, packet descriptor format): bit 31 marks a
written entry, bits 30:29 give the end type, and bits 28:25 are reserved zero.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31
     - written, set by every entry write
   * - 30:29
     - end type: 00 the frame goes on, 01 good end (EOP), 10 errored end (EEP)
   * - 28:25
     - reserved, 0000
   * - 24:16
     - next cell (bit 8 group, bits 7:0 row)
   * - 15
     - end of frame
   * - 14:8
     - bytes in the final cell, 1 to 64 (0 when the frame goes on and for a
       closing end)
   * - 7:1
     - reserved, zero
   * - 0
     - even parity: the 32 bits hold an even number of ones
