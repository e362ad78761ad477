Protocol models
===============

The link-level retry protocol and the buffer pipeline are checked in Murphi
before their RTL is written. ``formal/retry.m`` models the messages of one
link direction, and ``formal/buffer.m`` models one group of the buffer cycle
by cycle. Both are explored exhaustively by rumur at the smallest size at
which requests collide, and each finishes in under five minutes. The rules
that the models needed are listed under Decisions below and belong in the
specification. Every counterexample found is a directed case in
``tests/cases/``.

Running the models
------------------

You run both models with ``make model``, which calls ``make -C formal``. To
run one, use ``make -C formal retry`` or ``make -C formal buffer``. The
generated C, the checkers and their logs go to ``/var/cache/jesi-rxb/formal``
(set ``BUILD`` to move them), never into the repository. The target installs
the Debian package ``rumur`` when it is missing.

Each checker is generated with ``--threads 4 --pack-state off`` and compiled
with ``cc -O3 -mcx16``. The buffer checker is also generated with
``--scalarset-schedules off``, because tracking the permutation of 12 cell
numbers for readable traces costs more than the search itself. With ``-O2``
the buffer model takes 5 min 27 s, so ``-O3`` is used. A run prints the
number of states and ``passed`` or ``FAILED``. After a failure the log holds
the trace.

Retry messages model
--------------------

The model follows one link direction, from the partner's replay buffer to the
engine's ACK and NACK and back.

.. list-table::
   :header-rows: 1

   * - Part
     - State in the model
   * - Partner
     - Replay buffer of up to 3 frames, and the number of them sent since
       the last replay
   * - Forward link
     - FIFO of 2 frames. A frame can be lost when sent, and its sequence
       check field can fail on arrival.
   * - Partition sequence check
     - ``synced``, its own expected number, a FIFO of 2 frame results
       toward the engine, and a pending rewind
   * - Engine
     - ``synced``, expected number E, ``waiting`` and the NACKed number N
   * - Reverse link
     - FIFO of 2 ACK or NACK messages. A message can be lost when sent.

Sequence numbers run modulo 8, the 16-bit field scaled down. With
d = (s - E) mod 8, d = 0 is in order, d = 1 to 3 is a gap and d = 4 to 7 is a
duplicate. The numbers are stored relative to the partner's oldest frame,
which removes the eight rotations of every state.

The engine ends each frame with one of five outcomes, chosen freely: good,
illegal length with a good CRC, CRC error, refused cell or rx abort. The
outcome is chosen for each copy of a frame, which includes a frame whose
length is illegal on every copy.

The partner sends a new frame while it holds fewer than 3, replays from its
oldest frame on a timeout, and on a NACK of n releases every frame before n
and replays from n. An ACK of s releases s and every frame before it. A
message that the partner cannot act on is an error rule: an ACK of a frame it
never sent, or a NACK of a frame it does not hold. The engine has two error
rules, for a gap or duplicate result before it has synced and for a rewind
that reaches a partition that has not synced.

A core reset alone can happen in any state. It clears the partition's and the
engine's retry state and the results between them, and it drops what both
links carry, which stands for the hold-off of rule R5.

.. list-table::
   :header-rows: 1

   * - Property
     - How it is checked
   * - No frame delivered twice
     - Assertion at every accepted frame, where accepted means delivered good
       or delivered errored with an ACK for an illegal length
   * - Accepted frames in order
     - Each accepted number is the previous one plus 1 modulo 8. The check
       restarts at a core reset.
   * - No frame lost
     - The partner releases a frame only after it was accepted. Frames older
       than the one the receiver syncs on after a reset are exempt.
   * - No deadlock
     - Liveness: from every reachable state, once losses stop, a state with
       an empty replay buffer can be reached

Losses stop through one rule that can fire in any state. From then on no
frame or message is lost, every check field passes, the engine's outcome is
good or illegal length, and no core reset happens. The partner's timeout
stays free.

The model leaves out time, apart from the rewind bound below, and every
other port. It does not model the buffer, whose refusals appear only as the
refused outcome, or MAC control frames, flow control and frame contents. The
hold-off after a core reset is modelled by its effect, the dropping of both
links' contents at the reset.

Buffer pipeline model
---------------------

The model is one group of the buffer, cycle by cycle, at the smallest size at
which requests collide.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - Writer ports, with one reader each
     - 2
   * - Priorities, so queues
     - 2, so 4 queues
   * - Cells
     - 12
   * - Held cells per writer
     - 2
   * - Cell stage per port
     - 2 entries
   * - LIMIT = cells - tails - held - one closing reserve per port
     - 12 - 4 - 4 - 2 = 2

Twelve cells is the smallest count at which two data cells can be admitted.
With 11 cells (LIMIT 1) a reader never has two non-empty queues to choose
from, and two ports never both hold admitted data.

One rule is one core cycle. In it every unit reads the registers as they
stood at the start of the cycle, and all updates take effect at its end. The
inputs are chosen freely each cycle. Each port offers nothing, a cell (a
first cell chooses its priority, and any cell can be the last), a cell
refused by the retry state, or an abort. At a reader's slot start the fabric
is either not ready or ready, and a final cell's last word lies in pair 0 or
in pair 3. These two positions are enough for both readers to free a cell in
the same cycle.

.. list-table::
   :header-rows: 1

   * - Agent
     - Unit
     - Slot starts at t mod 4
     - Owns the link RAM at t mod 4
   * - 0
     - Writer, port 0
     - 0
     - 3
   * - 1
     - Writer, port 1
     - 3
     - 2
   * - 2
     - Reader, port 0
     - 2
     - 1
   * - 3
     - Reader, port 1
     - 1
     - 0

The model holds the free-cell bitmap, the link entries (written flag, next
cell, end of frame, end type), the queue heads and tails, the held cells, the
cell stages, the occupancy counts per queue, per port and per group, and the
state of both writers and readers. Cell numbers form a scalarset, so rumur
stores each state once for all permutations of the cell numbers. The
allocator takes any free cell, which includes the choice that the RTL makes.

.. list-table::
   :header-rows: 1

   * - Property
     - How it is checked
   * - Ownership, no cell lost or duplicated
     - Invariant: every allocated cell is exactly one of held by a writer, a
       queue's tail, in a queue with data (or being written), or being read,
       and a free cell is none of them. Every queue reaches its tail.
   * - Counts and bitmap
     - Invariants: each queue's count equals its cells plus its admitted
       cells not yet written plus its cell being read. The port totals and
       the group total add up. The group total equals the allocated cells
       minus tails minus held cells plus the admitted cells not yet written.
   * - Every closing end finds a cell
     - Assertions: a writer has a held cell at every slot start, and the
       allocator always finds a free cell for a writer short of held cells.
       Invariant: the group total never exceeds LIMIT + 2.
   * - Data order
     - Each cell carries its position in its queue, and a reader must find
       position 0 at every cell it starts
   * - Frames whole and in order
     - A reader must find a first cell when it starts a frame and no first
       cell inside one
   * - No deadlock
     - Liveness: from every reachable state a state with a group total of 0
       can be reached

The model leaves out the data words and byte counts (a cell holds only its
queue, a first-cell flag and its position), parity, and the second group. An
ordinary last cell is written with a good end, because the buffer passes the
end type through, so errored ends come only from closes and aborts. It leaves
out ``fab<q>_pri_en``, the per-port and per-priority thresholds and XOFF, and
core reset. The fabric's ready is taken once per cell, at the reader's slot
start. Cells may arrive every cycle, faster than line rate.

Results
-------

Both models pass. The figures were measured with ``make model`` on the
15-core development machine, 4 threads each. After the search, rumur proves
the liveness property in a second pass on one thread, which takes most of
the time.

.. list-table::
   :header-rows: 1

   * - Model
     - State size
     - States
     - Rules fired
     - Search
     - Total
     - Memory
   * - ``retry.m``
     - 94 bits
     - 5,717,554
     - 33,299,707
     - 13 s
     - 96 s
     - 350 MB
   * - ``buffer.m``
     - 501 bits
     - 320,448
     - 6,881,412
     - 51 s
     - 195 s
     - 37 MB

Counterexamples
---------------

Four counterexamples were found. Each is a directed case, and each led to a
rule under Decisions.

.. list-table::
   :header-rows: 1

   * - Case
     - Model
     - What failed
     - Rule
   * - ``model_rewind_after_in_order.txt``
     - retry
     - A NACK for a frame with a failed check set the partition back to N
       after frame N had already passed as in order. The partner's replay of
       N then passed as in order too, and because the first copy had cleared
       ``waiting``, N was delivered good twice.
     - R1
   * - ``model_core_reset_stale_frame.txt``
     - retry
     - After a core reset, the receiver synced on a stale copy of a frame
       that the partner had already released. It then NACKed a number the
       partner no longer held and stalled, or delivered the frame twice.
     - R5
   * - ``model_rewind_latency.txt``
     - retry, rewind delay unbounded
     - A rewind that arrived after the engine had accepted later frames left
       the partition's expected number ahead of the engine's. The partition
       dropped every frame as a duplicate and the engine only repeated its
       ACK, a livelock.
     - R2
   * - ``model_same_cycle_admission.txt``
     - buffer
     - Both ports were admitted in one cycle against the same group total of
       LIMIT - 1. Both frames were then closed past the limit, which needed
       one cell more than the group has, and the allocator could not refill
       a writer.
     - B1

Decisions
---------

The specification adopts these rules. R1 to R8 concern the retry protocol and
B1 to B9 the buffer pipeline.

R1. The engine accepts a frame that the partition passed as in order only
when its number equals the engine's own expected number E. It ends any other
such frame errored and sends neither ACK nor NACK for it. While the engine
waits, E equals N, so this rule contains the rule for frames that passed
before the rewind. It also covers the frame left over after a rewind for a
gap or a failed check.

R2. The rewind reaches the partition's sequence check before the engine takes
the next frame result of the same port.

R3. Every NACK rewinds the partition to N, whether it follows an in-order
failure, a gap or a failed check. A NACK may reach the tx pins before the
rewind reaches the partition, and the partner may act on it at once. The
model passes without ordering the two.

R4. After a reset, a frame whose check field fails is dropped with no reply.
The first data frame with a valid check loads the partition's expected
number and is then classified as in order, and the engine takes E from that
frame's result. Frames that the partner sent before that frame and that were
lost are not recovered, and their release by a later ACK is not a fault.

R5. After a core reset alone, the receive side drops every data frame and the
engine sends no ACK or NACK for a hold-off longer than the link's round trip
(both link delays and the partner's reply time). Only then does R4 apply. The
specification fixes the hold-off at 1,024 core cycles. A core reset still
loses the frames that the buffer held, and a frame that was delivered but
whose ACK was lost is delivered again after the reset.

R6. The rules for results stand as first written. An in-order frame with a
good CRC, fully admitted and not aborted, is delivered and ACKed, and E
advances. An in-order frame with a good CRC and an illegal length is ACKed
and E advances, but it is delivered errored. An in-order frame with a CRC
error, a refused cell or an rx abort draws NACK E and sets ``waiting``. A gap
or a failed check draws NACK E only when the engine is not waiting. A
duplicate with a good CRC draws ACK E - 1, and one with a CRC error draws
nothing.

R7. An ACK of s releases s and every older frame at the partner, and a NACK
of n releases every frame before n. The repeated ACK of E - 1 for a duplicate
often reaches the partner after it has released E - 1. In the model that is
the only stale number that ever arrives, and the partner must ignore it.

R8. A NACK of the number just past the partner's newest frame is valid. It
follows a failed check after every held frame has been accepted, and it
releases all of them.

B1. When both ports of a group ask admission in one cycle, port 2g is decided
first. Port 2g+1 is admitted only if the group total plus port 2g's grant in
that cycle is below LIMIT. Closing ends do not take part in this comparison.

B2. A cell is counted in its queue, its port and its group from its admission
until its free. So the group total equals the allocated cells minus tails
minus held cells plus the admitted cells that have not yet started their
slot. The testbench compares the counts with the bitmap by that relation.

B3. A mid-frame refusal puts a closing end into the cell stage in place of the
refused cell. It is counted at the refusal, past the limit, and is written in
the writer's next slot into the queue's tail cell, with one held cell taken
as the new tail. The rest of the frame asks no admission. A frame refused at
its first cell is dropped whole and is not counted. One closing reserve per
port is needed, not one per group.

B4. An abort marks the newest cell of its frame that is still in the cell
stage as the frame's last cell with an errored end. Only when no such cell
waits is the frame closed by a closing end.

B5. A writer takes the queue's tail cell and moves the tail to its first held
cell at its slot start (pair 0). It writes the link entry in its link RAM
cycle, the last cycle of the slot (pair 3), after the cell's last word. A
cell is visible from the cycle after that.

B6. A queue is non-empty when its head differs from its tail. At its link RAM
cycle, a reader without a frame selects the highest non-empty priority and
reads that queue's head entry. It keeps that queue until the frame ends. When
the entry is not yet written, the reader stalls and reads it again at its
next link RAM cycle, one slot later, by which time the writer's slot has
ended. Only a reader that waits at the tail for its frame's next cell stalls
longer.

B7. A reader starts a cell at its slot start only when the cell's entry is
visible and the fabric is ready. It moves the queue head to the cell's next
pointer in that cycle, and it reads the entry of the cell it will read next
in its link RAM cycle of the same slot. It frees the cell in the cycle of its
last word's read, at pair 0 to 3 of the slot.

B8. The allocator gives each writer that holds fewer than two cells one cell
a cycle, from the bitmap as it stood at the start of the cycle. Two writers
refilled in one cycle get different cells. A cell freed in a cycle can be
allocated from the next cycle on.

B9. The occupancy engine updates each queue count and each port total with up
to one allocation and one free a cycle, and each group total with up to two
of each. An allocation is an admission or a closing end.

Checks of the rules
-------------------

Each rule was removed or changed in turn to make sure the checker notices. The
runs below are not part of ``make model``.

.. list-table::
   :header-rows: 1

   * - Change
     - Result
   * - Duplicate with a good CRC dropped without an ACK
     - Liveness fails. The partner replays an acknowledged frame forever
       (3,735,298 states, 114 s).
   * - In-order frames accepted without the check of R1
     - The partner releases a frame that was never accepted (994 states).
   * - While waiting, in-order frames checked against N only
     - A frame is accepted twice (151,850 states). This is the first case in
       the table above.
   * - No rewind
     - Liveness fails (3,050,642 states, 129 s).
   * - Rewind delay unbounded
     - Liveness fails (22,754,958 states, 11 min).
   * - Core reset without dropping what the links carry
     - The partner releases a frame whose only delivery was emptied by the
       reset (459 states). With that check relaxed, the partner gets a NACK
       of a frame it does not hold (7,126 states).
   * - Both admissions of a cycle compared with the same group total
     - The group total exceeds LIMIT + 2 (2,052 states).
   * - One closing reserve per group
     - The allocator finds no free cell for a writer (46,643 states).
