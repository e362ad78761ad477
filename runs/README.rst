Runs
====

``runs.csv`` holds one row for each run that decided something, and the
sections below record why. Slack is in ps, setup at the slow corner and hold
at the fast corner. Every placement figure is taken with ideal clocks, before
the clock tree, and the SRAM views are typical only, so the top's figures are
estimates. Routing, DRC and the full sign-off have not been run yet, so the
overflow and DRC columns are empty.

P1: first synthesis and placement of the partition
--------------------------------------------------

The first full-size synthesis of ``rxb_port`` gave 29,720 cells and
4,258 um2, against a plan of about 24,000 cells (the limit of the size check
is 1.5 times 48,000). The excess over the plan is mostly registers (7,366):
the 16-entry FIFO of 154-bit words, two complete cells in the cell stage and
1,216 counter bits. The outline was derived from this figure
(doc/flow.rst). Placed on it, the partition met setup with margin:

.. code-block:: text

    clock       setup_wns  setup_tns  failing   hold_wns  failing
    core_clk        133.1        0.0        0       11.6        0
    rx_clk          451.4        0.0        0       -0.4       21
    cells 28898, cell area 4816 um2, core 9943 um2, utilisation 48.4%

Hierarchical synthesis was kept after a flat run gave +117 ps on
``core_clk``, against +133 ps.

T1: first placement of the top
------------------------------

The top synthesised to 39,800 cells (5,990 um2, 11,105 registers and 22
macros) against a plan of 19,000. The four readers' 8-beat FIFOs
(4,448 registers) are the largest item. They are the smallest depth that
keeps one cell per slot with a read latency of three cycles. Global
placement with the groups centred over their writers stalled at an overflow
of 0.25 in a 95 um centre. The groups were moved next to the west and east
reader columns, which gave the centre logic its room.

T2: placement of the top, scan ports against the wrong clock
------------------------------------------------------------

The next placement failed only on scan ports:

.. code-block:: text

    core_clk       -258.6     -610.2        7     -243.2     2151
    rx_clk0        -822.7    -3218.2        4      868.2        0
    Startpoint: scan_in[19] (input port clocked by core_clk)
    Endpoint: u_port0 (rising edge-triggered flip-flop clocked by rx_clk0)

Every scan port was budgeted against ``core_clk``, so the partitions'
``rx_clk`` chains made core-to-rx paths through the partition views. Each
scan port is now timed against its own chain's clock, at 40% of that
clock's period. The stitching orders the domains, so the chain of each
clock is known (the partition's rx chains are 0 to 3, the top's ring chain
is 15). The remaining ``core_clk`` misses (-240 ps on ``scan_in[44]``) come
from partition scan pins on the far edge of the strip. They carry no
function in this mode, but they are constrained, so the pins of each
partition's chains belong beside that partition.

B1: first bench runs
--------------------

The first sign-off run of the bench passed 11 of 12 runs. ``resets`` failed
at 11,139.7 ns: a ring header put on the wires after the second edge of the
ring reset's release was lost. The cause was the bench: Verilator lets a
nonblocking write made right after an edge reach the design at that same
edge, so the header was sampled one edge early, inside reset. Ring flits and
core reset are now driven between edges, and all 12 runs pass:
``line_rate_pct`` 100.00, largest ACK latency 20 cycles in the workload and
23 over all runs, against 24.

M1: mutants
-----------

.. list-table::
   :header-rows: 1

   * - Run
     - Top, all
     - Top, control
     - Partition, all
     - Partition, control
   * - first bench
     - 25 of 30
     - 13 of 20
     - not run
     - not run
   * - stop and restart on every port, lengths near the limits, counter carries
     - 29 of 30
     - 16 of 20
     - 25 of 30
     - 19 of 20
   * - tiny frames, failed checks in both blocks, refused last cell
     - 29 of 30
     - 16 of 20
     - 28 of 30
     - 20 of 20

The bars are 85% of 30 and 70% of 20. The survivors left change nothing
that the interface page promises at the pins. doc/testbench.rst says why for
each.

X1: four-state reset simulation
-------------------------------

The first run of ``tests/reset/run_reset.sh`` failed 12 of 29 checks:
``fab<q>_sop``, ``eop`` and ``err`` became unknown one cycle after reset
and stayed so. The reader's output register loaded its tags from FIFO
entries that had never been written. It now clears the tags when no beat
loads. After the fix: 29 passed, 0 failed.

R1: protocol models
-------------------

The retry model found that a rewind from a failed sequence check could
cross a frame already passed as in order, so that the partner's replay of
that frame was stored and acknowledged twice. The engine now takes an
in-order frame only at its own expected number. The bench's ``cases`` run
checks it, and a copy of the design with the old rule fails there. The
model's stale-frame case after a core reset alone is not fixed: it needs a
hold-off after reset that neither the interface page nor the design has.

T3 and C1: placement of both levels from one commit
---------------------------------------------------

At commit 59b8478 the top's own paths meet setup at placement:

.. code-block:: text

    clock       setup_wns  setup_tns  failing   hold_wns  failing
    core_clk         34.1        0.0        0      -13.1     1021
    ring_clk        606.8        0.0        0       15.8        0
    Paths to and from the partitions:
    core_clk       -252.1     -577.0        6     -161.4     1096
    rx_clk3         112.8        0.0        0      -55.5        4

The six failing endpoints are scan inputs of partitions 2 and 3, which ran
up to 450 um from the west edge. Hold is left for repair after the clock
tree. C1 ran ``make ci`` on a clean clone of the same commit: 10 passed, 0
failed, in 29 minutes, and it placed the partition with exactly the figures
of P2.

T4: partition scan pins beside their partitions
-----------------------------------------------

Each partition's chains now enter in the south channel west of it and
leave in the channel east of it (partition 0 enters from the west edge,
partition 3 leaves at the east edge). Every clock then meets setup at
placement, with ideal clocks:

.. code-block:: text

    clock       setup_wns  setup_tns  failing   hold_wns  failing
    core_clk         25.4        0.0        0      -13.0     1027
    ring_clk        652.8        0.0        0       15.8        0
    Paths to and from the partitions:
    core_clk         61.0        0.0        0     -161.3     1104
    rx_clk0         446.5        0.0        0      -78.4        4

.. list-table::
   :header-rows: 1

   * - Paths into the partitions
     - T3
     - T4
   * - ``core_clk`` setup WNS
     - -252.1 ps (6 endpoints)
     - +61.0 ps
   * - ``rx_clk`` setup WNS, worst port
     - +112.8 ps
     - +446.5 ps

The placement check was taught the new pin sides. The picture is
``images/jesi_rxb_placed.png``.

G1: global-route congestion of the placed top
---------------------------------------------

``make congestion-top`` routes the T4 database globally with the flow's
layer plan, before the clock tree. A first attempt set a 0.35 adjustment on
M5 over the memory row, and global route then reported GRT-0114 underflows
and gave M5 239% of its capacity, so that adjustment was dropped (the
supply straps there are blockages already). With it gone:

.. code-block:: text

    Layer     Direction    Resources     Resources    Reduction (%)
    M2         Horizontal     834730        598408          28.31%
    M5         Vertical       990325        723763          26.92%
    M6         Horizontal    1441836       1009174          30.01%
    M7         Vertical      2101182       1418315          32.50%
    [INFO GRT-0101] Running extra iterations to remove overflow.

The first pass left overflow, and the router had not finished its 30 extra
iterations after 45 minutes on 8 threads beside other runs, so no overflow
figure or congestion map was obtained. DR-8 therefore stays open: the next
run needs the overflow by layer and region, and the map over the memory row.

W1: idle power estimate
-----------------------

``tests/power/run_power.sh`` on the placed partition (P1 outline, typical
corner, ideal clocks, 100% of pins annotated) gave 1.464 mW idle against
7.090 mW at full load, 20.7%, over the 20% limit. 1.24 mW of the idle figure
came from registers that loaded every cycle: the CRC stage-1 and word-queue
registers and the deframer's word registers. They now load only with a word,
so synthesis gates them.

W2, on the partition placed from that RTL (P2): idle 0.787 mW against
6.940 mW at full load, 11.3%. The free-running registers now take 0.566 mW
of idle, most of it the rx input registers (0.275 mW), which the plan lets
run free. The clock tree is still missing from both figures.

G2 to G4: global route of the top with the power stacks cut down
----------------------------------------------------------------

Global route of the T4 database with per-layer adjustments (M2 0.30, M3 and
M4 0.25, M5 0.20, M6 and M7 0.05) and five extra iterations took 3 minutes
and left overflow on M6, the one horizontal signal layer over the SRAMs
(G2). The overflow sat over the middle pairs of each group, x 80 to 160 um
and 420 to 460 um, y 80 to 139 um, and 339 of the overflowing edges had no
capacity at all. Those are the M6 landings of the M5 to M8 supply stacks,
which filled the width of each 1.6 um M8 strap. With the stacks cut to two
cuts (``-max_rows 2``, 0.08 um cut pitch) and the grid rebuilt on the same
placement, the overflow fell to 31 (G3). The top was placed again with the
new grid (T5, same placement figures as T4) and gave 26 (G4).

.. list-table::
   :header-rows: 1

   * - Run
     - M2
     - M4
     - M6
     - Total overflow
   * - G2, full stacks
     - 71
     - 97
     - 985
     - 1,157
   * - G3, two-cut stacks
     - 0
     - 3
     - 28
     - 31
   * - G4, T5 placement
     - 5
     - 6
     - 15
     - 26

P3 and P4: the partition's clock tree and scan order
----------------------------------------------------

P3 built the partition's tree on the P2 placement and repaired after
reading the SDC again. Setup met (+4.8 ps), but 5,045 endpoints missed hold
by up to 65.5 ps, nearly all on scan inputs: neighbours in a chain hung on
different leaves, 35 ps apart at FF, against 8 ps of hold uncertainty and a
10 ps margin. Hold repair stopped at its buffer limit (RSZ-0060) after 6,354
buffers, with -9.8 ps left. The chains are now ordered again by clock leaf
after the tree (1,172 leaf groups in 8 chains), and on the same placement
872 endpoints needed 1,419 buffers, with hold met (+10.0 ps) and setup at
+1.7 ps. P4 carried that through global route (no overflow, 13 minutes, 97
more hold buffers). Its detailed route was stopped after its first
iteration (6,127 violations at 90%), once P5 had the hold-off RTL.

.. code-block:: text

    LAT core_clk slow n=3615 min=217.9 med=238.2 max=266.1   (LVT clock buffers)
    LAT core_clk slow n=3615 min=194.0 med=214.0 max=232.9   (SLVT clock buffers)
    LAT rx_clk   slow n=3751 min=197.8 med=214.5 max=222.9   (SLVT clock buffers)

T6: trials of the top's trunk
-----------------------------

Each trial built the trunk on the T5 placement, with partition views from
P4's clock-tree stage, and stopped before repair to report the registers'
insertion delay at SS.

.. list-table::
   :header-rows: 1

   * - Trial
     - Tree
     - ``core_clk`` registers at SS
   * - T6s
     - stock tree from the pin, no trunk
     - 742 to 889 ps (median 789)
   * - T6
     - trunk with 140 um spans, a tree for every gated net
     - 247 to 485 ps; a 140 um span cost 100 ps
   * - T6b
     - repeaters, column buffers, ``ICGx4`` partition gates
     - 194 to 559 ps (median 435)
   * - T6c
     - synthesis gates cloned to 24 registers and driven without trees
     - 194 to 487 ps (median 405)
   * - T6d
     - and leaf nets balanced to a fixed target
     - 392 to 487 ps (417 to 437 between the 5th and 95th percentiles)

The trunk reaches the taps in about 185 ps at SS with placement estimates,
most of it wire, so the top's registers cannot reach the 350 ps that the
specification caps them at. The balance holds them near the partitions'
registers instead, which sit about 215 ps behind the partitions' pins.

P5: the partition to GDS
------------------------

P5 ran the partition from synthesis with the hold-off RTL, SLVT clock
buffers and the scan order by clock leaf. The tree and its repair added
1,419 hold buffers, global route ended with no overflow, and detailed route
took 2 h 18 min on 8 threads (a copy of the run from its global route):

.. code-block:: text

    iteration 0: 11,788 violations (M2: 3,306 end-of-line keep-out, 2,275 recheck, 1,270 short)
    iteration 1:  1,369
    iteration 2:    792
    iteration 3:     41
    iteration 4:      5
    iteration 6:      0

Global route had packed M2 (43% used against 2% on M5) under the platform's
flat 0.25 derating, and almost every early violation was on M2, so the next
run of the partition should derate M2 and M3 more. Routed, the partition
holds 32,065 cells and 5,525.6 um2 in its 129.6 x 77.76 um core, 54.8%
against the 56% limit. The die that 56% would give is 10,315 um2. The
picture is ``images/rxb_port_routed.png``.

E1: the timing ECO on the routed partition
------------------------------------------

``eco.tcl`` on P5 timed the layout with its extracted parasitics:

.. code-block:: text

    worst slack max 32.8
    worst slack min -11.6
    [INFO RSZ-0046] Found 133 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 25 hold buffers.
    [INFO RSZ-0098] No setup violations found
    [INFO FLW-0980] ECO changed or added 124 cells.

Its detailed route then routed the whole block again (30% of the first
iteration after 9 minutes on 6 threads), so E1 was stopped and no ECO
variant was written. The sign-off reads P5's own database.

S1: first full sign-off of the partition
----------------------------------------

``signoff run`` on P5 (the base variant), with the crossings listed after
its first pass. Figures: setup +32.8 ps, the worst hold-type slack -56.4 ps
(removal in shift mode), 11.853 mW, die 10,530 um2, core 10,078 um2, cells
5,525.6 um2, wire 162,290 um.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, placement, size, structure, design, grid, lvs, parasitics, corners, equiv, routing, exceptions, constrained, clocks, sdc, coverage, power, bench, ir, drc, mutants
     - pass (drc on 36 of the die's 112 windows; mutants: survivors on the reset synchroniser's first stage and on a CRC byte mask)
   * - gatesim
     - 0 of 24: from random seed 3 and from all ones, every run stops on the top RTL's assertion in ``rxb_group`` (a writer starts a cell without a held one); seeds 1 and 2 pass
   * - rtl
     - 17 of 7,381 registers differ, all of ``u_pause_timers``' ``timer[1]`` and ``tx_pause[1]``, and 16 netlist registers (``timer[0][16]`` to ``timer[0][31]``) have no RTL partner, which looks like a naming shift of the unpacked timer array
   * - record
     - no row yet in ``runs/signoff.csv`` (S2 runs with ``--record``)
   * - crossings
     - 2,497 unlisted at first; with the five entries that it drafted, 7 of 7 pass
   * - electrical
     - slew over 320 ps on 87 pins of the CDC FIFO's read select (up to 405 ps at FF); nine scan ports meet a register with no buffer
   * - slack
     - hold -12.7 ps on ``scan_in[4]`` to ``tx_pause[0]``'s scan input; removal -56.4 ps at SS on the core reset synchroniser in shift mode

The scan ports lost their buffers when the chains were re-ordered after the
tree: the re-ordering ties the entry net and the last register's output to
the port directly. The reset synchroniser's removal check exists only in
shift mode, where the reset is an input timed against the test clock, and
the flow repairs against the functional SDC only.

T7: the top's tree and global route
-----------------------------------

T7 built the trunk, the clones and the balance on the T5 placement, with
partition views from P4's clock-tree stage. Its repair stopped at the buffer
limit after 10,029 hold buffers, with -64.4 ps left on the PCS inputs: the
top has no register of ``rx_clk<p>``, so its PCS budgets count from the
clock's edge at the pin, while the partition's registers sit about 150 ps
behind it at FF. With the HB delay cells freed and a 40% buffer limit
(T7c), hold ended at -7.8 ps. Setup ended at -98.9 ps on 63 endpoints:

.. code-block:: text

    31  enables of cloned reader clock gates
    11  enables of reader clock gates
     7  enables of occupancy clock gates
     6  partition scan inputs
     5  u_queue/filled
     3  tx pause and ack outputs

The balance delays the registers behind each gate after the gate, so the
gate's clock pin stays a balance stage or more ahead of its registers, and
the enable loses that time. Delaying ahead of the gate is the fix for the
next run. After repair and legalisation the columns' registers spread over
396 to 625 ps at SS (placement estimates), against 392 to 495 ps straight
after the balance. A failed earlier attempt (T7b) had left the scan chain
list empty, so T7c re-ordered no chain; the list is now replaced only when
the re-ordering ends.

The trunk report, run flat on T7c's tree database and the partition's
with estimated parasitics, found the taps within 4.9 ps of each other
(199.4 to 204.3 ps), but the ungated regions of columns 1 and 2 at 112 and
120 ps of skew, the whole domain at 286 ps (registers 480 to 766 ps,
partitions' included) and partition gates 0 and 3 on taps 1 and 2. The
floorplan also puts three bank pairs over column 0 and one over column 1,
where the specification plans two over each.

T7d's global route ran its 30 extra iterations in 48 minutes and stopped
with overflow on M6 (GRT-0116):

.. code-block:: text

    M6             1243657        289593           23.29%             1 /  0 /  4
    Total          5848182       1426465           24.39%             1 /  0 /  4
    [WARNING GRT-0704] Try reduce the layer adjustment from 5% to 0%

The overflow sits over the memory row, where M6 is the only horizontal
signal layer. The top was not routed in this pass.

C3: landing checks on the merged RTL and bench
----------------------------------------------

``make ci`` on a clean clone of 1b741bd passed 9 checks and failed two:
the top's early check and the scan simulation needed the partition's views
and placed database, which the views rule no longer built once it read the
routed database. The landing checks now ask for views from the placement
(d14884b). Mutants: top 29 of 30 and 16 of 20, partition 28 of 30 and 20
of 20.

S2: the recorded sign-off of the partition
------------------------------------------

S2 repeated S1 with the committed configuration (crossings listed) and
``--record``, which wrote ``signoff.csv``. 22 checks pass, crossings among
them. Slack and electrical are open under their rows in
``signoff/pending``. Gatesim and rtl fail as in S1: their rows were added
to ``signoff/pending`` after S2 had started, so S2 counts them as failed
rather than open.

.. code-block:: text

    figures: synth_cells=29750 die_area_um2=10530 core_area_um2=10078 cell_area_um2=5525.6
             wire_length_um=1.6229e+05 power_mw=11.853 setup_slack_ns=0.032794
             hold_slack_ns=-0.056399 timed_endpoints=30408
    SIGNOFF FAIL rxb_port (not signed off): 22 passed; failed: gatesim, rtl; open: slack, electrical

C4: landing checks after the pass
---------------------------------

``make ci`` on a clean clone of 0584323 (coverage in, the partition's views
from its placement for the early checks, scan simulation on the placed
partition): 11 passed, 0 failed. The later commits change records,
documents and the top's clock-tree scripts, which the landing checks do not
run.

B2: XOFF latency from the allocation
------------------------------------

``make latency`` failed on XOFF because no run printed
``xoff_latency_max_cycles``. The bench gave the rise only from the PCS block
of the cell that reaches the threshold (20 to 22 cycles, bound 30), and the
script matched that line, while the limit of 6 counts from the allocation.
The allocation is not at the pins. The ``pause`` run now bounds it from the
ACK of the frame before, which the rules on frame ends and on the engine's
registers place at least two cycles ahead of it (Jesi-RXB testbench, XOFF
latency), and fails above 6. The script reads the new lines and checks them
against the run's figure and ``report.json``.

``make bench`` on 4ed8b71 passed at both levels (lock, design and bench, 20
of 20 items at the top, 16 of 16 for the partition), with
``bench_xoff_latency_max_cycles=6`` in both reports:

.. code-block:: text

    pause: tx0_xoff[2] rose 20 core cycles after the block of the cell
    pause: tx0_xoff[2] rose at most 6 core cycles after the allocation of the cell
    pause: tx3_xoff[7] rose at most 6 core cycles after the allocation of the cell
    pause: tx1_xoff[3] rose at most 6 core cycles after the allocation of the cell
    PASS xoff_latency_max_cycles: 6 core cycles in pause (limit 6)
    5 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Check
     - Before (bench of efd40c4)
     - After (bench of 4ed8b71)
   * - ``make latency``
     - 2 passed, 1 failed: no run prints ``xoff_latency_max_cycles``
     - 5 passed, 0 failed
   * - XOFF, port 0 priority 2, port 3 priority 7, port 1 priority 3
     - not printed
     - at most 6, 6 and 6 core cycles after the allocation
   * - ACK latency, worst run
     - 23 (``lengths``)
     - 23 (``lengths``)
   * - ``make latency-fault``
     - 5 passed
     - 8 passed

The bound sits at the limit while the RTL takes 4 cycles. A copy of the
bench with a probe on the engine's ``allocate`` gave 4 in each case; it is
not kept, because the bench may not reach inside the design. The bound also
depends on the traffic before the cell: with one more 64-byte frame of
another priority ahead of it, the same RTL read 8 and the run failed. The
``pause`` run with seeds 1 to 5, 7 and 11 read 6 in every case. With random
initial values (``+verilator+rand+reset+2``), seeds 3 and 5 stopped at time
zero on the RTL assertions in ``rxb_group`` and ``rxb_alloc``, as they do on
the bench of efd40c4 (the ``rxb_port:gatesim`` row of ``signoff/pending``),
so those two were read with zero initial values. Coverage and mutants were
not run, since the RTL is unchanged, and the gate-level runs were not
repeated.

S2g: gate-level simulation with the resets asserted after time zero
-------------------------------------------------------------------

In S1 and S2 every run from seed 3 or from all ones stopped at the first
``core_clk`` edge (0.3 ns), before any reset had acted. The bench held its
resets low from time zero, so the asynchronous clears of the reset
synchronisers (``rxb_reset_sync``) never saw a falling edge, and the
synchronised core reset kept its random start value up to that edge. From
seed 3 it started high, and the top's check in ``rxb_group`` compared a
random ``pin_cell_start`` with random held-cell counts. From all ones the
check of a cell freed twice in ``rxb_alloc`` (line 187) tripped first, at the
same edge. The RTL alone, with no netlist in it, stops in the same way from
the same start, so the partition's netlist plays no part:

.. code-block:: text

    [0.000] clk->0 rst_n=1 start=01 held=00     probe on g_group[1], seed 3, RTL only
    [0.300] tb core_clk=1 core_rst_n=0 ready=1
    [0] %Error: rxb_group.sv:283: Assertion failed in jesi_rxb_tb.dut.g_group[1].u_group.unnamedblk14

In silicon a reset held low from power-up clears the synchronisers at once,
so this was a fault of the bench and not of the design or the check. The
bench now starts its resets high and asserts them at 0.05 ns, ahead of every
clock edge (a85ab31), and the synchronised core reset falls at 0.05 ns from
every start. S2g ran ``signoff run --only gatesim`` on the netlists of S2
(P5's synthesised and routed netlists) with that bench:

.. list-table::
   :header-rows: 1

   * - Run
     - Bench
     - Runs passed
     - Items passed
   * - S2
     - resets low from time zero
     - 48 of 96 (seeds 1 and 2 only)
     - 0 of 24
   * - S2g
     - resets asserted at 0.05 ns
     - 96 of 96
     - 24 of 24

S2g failed only on the pending row of gate-level simulation, under which
nothing failed any more, so the row is removed. The bench at both levels
passes with the change (``--only design,bench``, 12 runs at each level),
with the same figures as S2 (``bench_cycles`` 12,429, ACK latency at most
20 cycles). The partition's coverage check passes on it (99.2% of lines,
98.9% of branches). Mutants were not run again on the changed bench.

N1: synthesis with the pause timers mapped per word
---------------------------------------------------

The rtl check of S1 and S2 found 17 registers of ``u_pause_timers`` that
differ from the RTL, and 16 that have no partner. The timers are an
unpacked array ``timer[8]`` of 16 bits, each word loaded by its own process.
Synthesis makes a memory of it and merges the eight write ports into two
ports four words wide, and ``memory_map`` then names one register per wide
row:

.. code-block:: text

    Widening base width of memory timer in module rxb_pause_timers by factor 4.
    Mapping memory \timer in module \rxb_pause_timers:
      created 2 $dff cells and 0 static cells of width 64.

The fan-in of each register in P5's netlist shows which RTL word it holds:

.. list-table::
   :header-rows: 1

   * - Netlist register
     - Loads from
     - RTL register
   * - ``timer[0][0]`` to ``[15]``
     - ``load_time[15:0]``, ``load_mask[0]``
     - ``timer[0]``
   * - ``timer[0][16]`` to ``[31]``
     - ``load_time[31:16]``, ``load_mask[1]``
     - ``timer[1]``
   * - ``timer[1][0]`` to ``[15]``
     - ``load_time[79:64]``, ``load_mask[4]``
     - ``timer[4]``
   * - ``timer[r][b]`` in general
     - ``load_time[64r + b]``
     - ``timer[4r + b/16][b mod 16]``

The logic is right (all 271 outputs are proved equal to the RTL in S2), but
``timer[1][0]`` to ``[15]`` meet the RTL's ``timer[1]`` by name. Those 16
registers and ``tx_pause[1]``, which follows the RTL's ``timer[1]``, then
differ, and the netlist's ``timer[0][16]`` to ``[31]`` are left with no
partner. The signoff guide asks for flip-flops that keep their RTL names, so
the fault lies in the names that the flow gives them and not in the check.

N1 synthesised the partition in the build folder, from the frozen RTL, with
these lines after ``hierarchy`` in ``flow/scripts/synth.tcl``:

.. code-block:: tcl

    # Map the pause timers to registers at once, one per word
    yosys proc rxb_pause_timers*
    opt_clean rxb_pause_timers*
    memory -nowiden rxb_pause_timers*

A control synthesis with the committed script reproduced P5's
``1_2_yosys.v`` byte for byte. N1 keeps the same 7,377 flip-flops, and
only the timer registers change their names: they now read ``timer[0]`` to
``timer[7]``, 16 bits each, and every one holds the RTL word of its name.
ABC maps the counters, the sequence check and the cell stage a little
differently, so N1 holds 29,595 cells against 29,750. The rtl check on N1's
synthesised netlist (``--only rtl``, no layout) passes every item, and the
34 compare points in the CRC that the proof leaves open rest on the random
runs:

.. code-block:: text

    pass outputs: 271 of 271 outputs proved equal to the RTL
    pass registers: 7347 of 7381 registers' next states proved equal to the RTL
    pass random: 0 differences from the RTL in 64 random runs of 20000 cycles

It failed only on the pending row, which still stands for P5's layout. The
same change without the module selection (``memory -nowiden`` on the whole
design) also gave the RTL's names, but changed the CDC FIFO's logic
(7,832 cells against 7,709). Because the change needs a new synthesis and
layout of the routed partition, it is not committed. The next full run of
the partition must take it, and then remove the pending row of the rtl
check.

E2: the ECO in both modes
-------------------------

E1's route had not lost the block's wires. The router reads a net that
still has its wires as routed and leaves it alone in its first three
iterations, and E1 had stripped only the nets of its changed cells. But the
first iteration builds a worker on every region of the block and checks it,
routed or not, and only the later iterations skip the regions without
violations. On the partition that first iteration costs about as much as in
a full route: 48 min 46 s on 4 threads in E2, against 27 min 36 s on 8
threads in P5's own route, after 10 min 16 s of pin access.

E2 (the scripts of commit 8b94079) therefore runs in two sessions on P5's
database and SPEF, each with the committed SDC of its mode at both corners
(``eco_shift.tcl``, 1.5 min, then ``eco.tcl``, 5 min up to its route).
Shift mode comes first, because the resets' removal checks exist only
there:

.. code-block:: text

    worst slack min -47.1
    u_rx_path/u_rx_reset_sync/stage2$_DFF_PN0_/RESETN  263.1  215.9  -47.1 (VIOLATED)
    [INFO RSZ-0032] Inserted 9 hold buffers.
    [INFO FLW-0984] Added 3 release delay buffers ahead of u_core_reset.
    [INFO FLW-0984] Added 3 release delay buffers ahead of u_rx_path/u_rx_reset_sync.
    u_rx_path/u_rx_reset_sync/stage2$_DFF_PN0_/RESETN  180.6  218.7   38.2 (MET)

The functional session, with ``scan_en`` and ``test_mode`` free:

.. code-block:: text

    worst slack max 32.8
    worst slack min -30.8
    [INFO FLW-0982] Buffered 8 scan ports.
    [INFO RSZ-0034] Found 3 slew violations.
    [INFO RSZ-0038] Inserted 3 buffers in 3 nets.
    [INFO RSZ-0032] Inserted 62 hold buffers.
    [INFO RSZ-0098] No setup violations found
    worst slack max 32.8
    worst slack min 10.0
    [INFO FLW-0981] ECO changed, added or moved 73 cells and made 73 nets; 161 nets are left to route, ...

The ninth bare port, ``scan_in[4]``, got its buffer from the shift-mode hold
repair. The -30.8 ps is the ``scan_in[4]`` path after that session, timed
with no parasitics on its new nets. Both sessions together add 88 buffers
and leave 161 nets to route, all others keeping their wires. The six reset
buffers give the removal checks 30 ps or more in the session, because with
both corners loaded the port delays count from another reference register
than in sign-off's one-corner sessions, which read them about 10 ps worse
(S2's -56.4 ps against the session's -46.4 ps on ``u_core_reset``).

The route did not converge in the time it had:

.. code-block:: text

    [INFO DRT-0199]   Number of violations = 1062.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4
    Metal Spacing      260    511      0     13      0      6      0
    Short                0     83      1     26      0     10      0
    eolKeepOut           0     57      0     22      0      3      0

Iteration 1 stood at 997 violations after 30% (13 min), and the run was
stopped. The same steps were run again up to ``6_eco_placed.odb``, which
was then routed by hand for one iteration only (``-droute_end_iter 0``,
11 min 50 s of pin access and 47 min) and filled, which
gave the same 1,062 violations, no net without wires, and the router's
marker list. 697 of the markers touch no ECO net and lie more than 2 um
from every new or moved cell, and they are all signal wires against VDD:
458 on M2 and 239 on M1. So the route can't converge by working on the
ECO's own nets, and the first three iterations may reroute only the nets
without wires. E1 had 397 violations at 30% of its first iteration and E2
390, with other cells changed, which fits the same cause. Why the router
reads P5's own wiring against the supply rails as too close, although
sign-off's routing and DRC checks passed P5, was not found.

``signoff run --only placement,slack,electrical`` on that one-iteration
database (``eco_iter0``, with ``[files]`` pointed at it for the run only)
passed all four items, and failed only because the four pending rows then
cover nothing:

.. code-block:: text

    slew/func/FF     0 pins over; worst u_rx_path/u_cdc_fifo/_08723_/C 0.311 ns (at most 0.32)
    port_buffers     0 ports meet logic with no buffer or pad between
    hold/func/FF     0.009482 ns, llr_ack_seq[1] to tx_ack_seq[1]$_SDFF_PN0_/D
    removal/shift/FF 0.027522 ns, core_rst_n to u_core_reset/stage2$_DFF_PN0_/RESETN
    hold/shift/FF    0.004496 ns, u_rx_path/u_cdc_fifo/flush_need$_SDFFE_PN1P_/QN to .../u_flush_ack_sync/stage1[1]$_SDFF_PN0_/D

.. list-table::
   :header-rows: 1

   * - Item
     - S2 (P5)
     - E2, one-iteration route
   * - Slew over 320 ps
     - 87 pins, up to 405 ps at FF
     - none; worst 302.1 ps at SS, 311.0 ps at FF
   * - Scan ports without a buffer
     - 9
     - 0
   * - Hold, worst of both modes
     - -12.7 ps at SS
     - +4.5 ps at FF
   * - Removal, shift mode
     - -56.4 ps at SS (4 endpoints)
     - +27.5 ps at FF, +83.1 ps at SS
   * - Setup
     - +32.8 ps
     - +32.8 ps
   * - Router violations
     - 0
     - 1,062
   * - Cells, cell area
     - 32,065, 5,525.6 um2
     - 32,153, 5,532.8 um2

Unchecked: the other sign-off checks (DRC, LVS, routing, power and the
rest) were not run on the ECO, no GDS was written for it, and the pending
rows stay until a clean route of the ``eco`` variant is signed off. The
slew margin is thin (9 ps at FF). ``signoff/rxb_port.toml`` still reads
the ``base`` variant.

T9: the top with routed partition views, the balance ahead of each gate
-----------------------------------------------------------------------

T9 rebuilt the top from synthesis at a73bdeb, because the partition's views
had been written again from the routed P5 since T7c. The tree stage is
that of T8 (balance delays ahead of each clock gate) with each partition
gate on its own tap. A first attempt showed that the scan re-order had cut
four of the top's chains from their ``scan_in`` ports: it took as the entry
every SI net that no member drove directly, and placement had put buffers
into some shift paths. The re-order now traces each SI net back through
buffers, and stops (FLW-0955) when a chain does not start at its own
``scan_in``; it was seen to stop on the cut database (8db0dd7).

.. code-block:: text

    [INFO FLW-0971] Inserted 683 balance buffers; core_clk registers at SS from 353.8 to 509.3 ps.
    [INFO FLW-0951] Ordered 16 chains by clock leaf, 2179 leaf groups in all.
    [INFO RSZ-0032] Inserted 1405 hold buffers.
    worst slack max 0.9
    worst slack min 10.0

Global route after the tree, with every track of M6 and M7 given to it
(``grt_top_pre.tcl``), converged in 16 min 36 s:

.. code-block:: text

    M6             1480841        350293           23.66%             0 /  0 /  0
    Total          6322939       1238587           19.59%             0 /  0 /  0

Its repair found 25 setup endpoints (-99.4 ps, clock-gate enables again,
now on global-route parasitics) and mended them to +1.7 ps by sizing.
Hold repair found 699 endpoints and added 80 buffers in 26 minutes, but
stopped at -35.6 ps (RSZ-0064) on a few scan inputs of the reader FIFOs
(TNS -71.2 ps), left for the ECO.

.. list-table::
   :header-rows: 1

   * - Item
     - T7c / T7d
     - T9
   * - Setup after the tree
     - -98.9 ps on 63 endpoints
     - +0.9 ps
   * - Hold buffers at the tree
     - about 5,300
     - 1,405
   * - Global-route overflow
     - 4 on M6 after 30 iterations (48 min)
     - 0 (17 min)
   * - Setup / hold after global route
     - not reached
     - +1.7 ps / -35.6 ps

All 48 chains of the top's global-route netlist, with the routed partition,
shift their pattern (``run_scan.py --stage 5_1_grt --levels jesi_rxb``,
48 passed).

The trunk report on this database (global-route parasitics written by
``estimate_parasitics -global_routing -spef_file``, the routed P5 inside)
gives the taps at 153.3 to 157.2 ps and a spread of 3.9 ps, but the
registers lie between 399.7 and 598.3 ps at SS, a domain skew of 198.5 ps
(286 ps in T7c), and the ungated registers of columns 1 and 2 spread by
107.4 and 143.9 ps:

.. code-block:: text

    tap  region               sinks     min_ps     max_ps    skew_ps
    0    column 0 top           912      409.6      482.1       72.5
    1    column 1 top          4583      403.3      510.7      107.4
    2    column 2 top          4579      408.8      552.7      143.9
    3    column 3 top           934      402.5      469.2       66.7
    0    partition gate 0      3626      545.6      584.6       39.0
    core_clk domain: 25528 sinks, 399.7 to 598.3 ps, skew 198.5 ps (limit 100)

The partitions' registers sit about 390 ps behind their pin: the tap, the
gate and the partition's own tree of 194 to 233 ps. The window of 250 to
350 ps needs both a shorter trunk and a partition tree of about 150 ps.

T10s: the top's synthesis with register arrays kept word by word
----------------------------------------------------------------

The RTL comparison of the top, run on T7c's tree database
(``--only rtl,equiv,structure,gatesim``), passed structure, equiv and
gatesim and failed rtl: 2,067 of 10,512 registers and 32 outputs differ,
831 registers of the RTL and 645 of the netlist have no partner. As in the
partition (N1), synthesis widens register arrays (the readers' FIFOs, the
groups' command entries and the fabric byte counts) into fewer, wider rows
whose registers no longer carry the RTL's names. Equiv, which compares the
layout with the synthesised netlist, passes.

T10s synthesised the top alone in its own folder with the arrays mapped
word by word ahead of ``synth`` (``memory -nowiden`` on every module, a
setting ``RXB_WORD_ARRAYS`` in ``synth.tcl``; not committed) and ran the
comparison on that netlist:

.. code-block:: text

    FAIL  rtl          4 of 6 items passed, 1665 s
        fail registers: 94 of 11322 registers' next states differ from the RTL: g_group[0].u_group.command_entry[0][10], ...
        fail macros: 17 of 2038 macro inputs differ from the RTL: g_group[1].u_group.u_link.u_ram/wd_in[1], ...
        note: 9 registers of the RTL have no partner: g_group[1].u_group.command_entry[1][24], ...

The outputs now match, and the misses shrink to the groups' command
entries and link write data, with nine RTL registers unmatched. The
netlist holds 19 registers ``command_entry[0][0]`` to ``[18]`` where the
RTL has 32 bits, 13 of them constant (bit 31, bits 28 to 24 and bits 7 to
1 of each entry). Synthesis drops the constant bits from the 32-bit
register and then names the remaining bits by their place in the shorter
register, so the netlist's ``[k]`` is the k-th bit that is not constant,
not the RTL's bit k. A second trial with ``splitnets`` ahead of
``rename -wire`` gave the same 94 registers, because ``rename -wire`` leaves
registers that already carry a public name alone. The registers must be
named after the bit of the wire that they drive before the constant bits go,
or renamed from their Q nets after mapping. The cell area of the
synthesised top is within 0.3% of T9's.

F1: flat timing of T9 at global route
-------------------------------------

``make flat-timing`` read the top's T9 netlist with its global-route
parasitics (as for the trunk report) and the routed P5 with its SPEF in
each copy, at every corner in both modes (``build/flat/summary.csv``):

.. list-table::
   :header-rows: 1

   * - Corner, mode
     - Setup (ps)
     - Hold (ps)
     - Across partition pins, setup / hold (ps)
   * - slow, func
     - -63.2 (66 endpoints)
     - +3.6
     - -0.4 / +58.7
   * - fast, func
     - +141.8
     - -30.5 (89 endpoints)
     - +258.1 / -1.0
   * - typical, func
     - +75.5
     - -4.3
     - +169.3 / +23.2
   * - slow, shift
     - +5,064.0
     - -48.9
     - +5,064.0 / +165.1
   * - fast, shift
     - +5,393.1
     - -41.3
     - +5,434.8 / +114.5
   * - typical, shift
     - +5,288.9
     - -42.6
     - +5,301.0 / +131.8

The setup misses are the fabric ready inputs into the readers' cloned
clock gates: the input budget of 445 ps counts from the registers' mean
arrival of 536 ps, while the gates' clock pins arrive at 350 ps. The hold
misses are shift paths between leaves and the reader FIFOs' scan inputs
that the flow's repair left at -35.6 ps. Every figure is from global-route
estimates of the top, not from extraction.

W8 and W9: idle power on the routed partition and the top at global route
------------------------------------------------------------------------

``tests/power/run_power.sh`` ran on P5 with its SPEF and the current bench
(W8), then on T9's global-route database (``POWER_SPEF`` from
``estimate_parasitics -global_routing``) with W8's four partitions (W9):

.. code-block:: text

    power: rxb_port  idle Total 4.751 mW, load Total 15.232 mW, idle 31.2%
    power: jesi_rxb  idle  Clock 16.729 mW, Macro 8.373 mW, Total 29.999 mW
    power: idle: top standard cells 21.626 mW, memories 8.373 mW, 4 partitions 19.005 mW, block 49.004 mW
    power: load: top standard cells 35.901 mW, memories 34.094 mW, 4 partitions 60.928 mW, block 130.923 mW
    FIGURE power_idle_ratio_pct 37.4

The clock trees lead the idle figure at both levels: 4.034 mW of the
partition's 4.751 mW, and 16.729 mW of the top's own 29.999 mW, where the
trunk, the column trees and the balance buffers above the gates toggle
whatever the gates do. The memories draw 8.373 mW idle in their Liberty's
internal power. Both runs fail the 20% limit, as the measure should.

E3: the router's check of P5's clock wires
------------------------------------------

E2's unexplained markers come from the clock tree's spacing rules, not
from the supply. Every one of the 621 markers against a rail in E2's report
(Metal Spacing, 346 against VDD and 275 against VSS) lies on a clock net
that carries one of the tree's rules (``CTS_NDR_0`` to ``CTS_NDR_149``, on
311 nets of P5). Those rules keep the layer's width and double its spacing,
to 36 nm on M1 to M3. The gaps are 18 nm on M1 (212 markers) and 27 nm on
M2 (409), so each meets the layer's own 18 nm and fails only the rule.
Another 143 Metal Spacing markers pair such a clock net with another
net's wire or a cell, so 764 of the 1,062 come from the rules. P5's router
had drawn the pin end of each clock wire with the default rule
(``TAPER``):

.. code-block:: text

    - u_counters/_08157_ ( clkbuf_0_u_counters\/_08157_ A ) ( u_counters/_15097_ GCLK ) + USE CLOCK + NONDEFAULTRULE CTS_NDR_50
      NEW M1 TAPER ( 2097 64575 ) VIA12
      NEW M2 TAPER ( 2097 64575 ) VIA23
    violation type: Metal Spacing
        srcs: net:u_counters/_08157_ net:VDD
        bbox = (2.0740, 64.5390) - (2.1110, 64.5660) on Layer M2

When the router reads a routed net back from the database, it skips the
per-path rule and marks no shape as tapered (``io::Parser::updateNetRouting``
in the OpenROAD source), so its check applies the net's rule to the whole
wire, including the vias at the clock pins. The rails, straps and cells around
the first marker are the same in ``5_2_route.odb`` and ``6_eco_placed.odb``.

To show this without an ECO, the router's first iteration
(``-droute_end_iter 0``, 2 threads) was run on copies of P5's databases
cropped to x 75 to 105 um and y 60 to 75 um. Fillers and every cell
outside the window were removed, with the nets left without a pin. The 376
pins that the cropped guides no longer reach were disconnected, because the
router stops on them (DRT-0222). The cropping itself leaves nearly the
same Min Area, Short and eolKeepOut markers at the cut wire ends in every
run (about 4,000), so only Metal Spacing inside x 76 to 104 um and y 61 to
74 um is compared.
The crop script was not committed.

.. list-table::
   :header-rows: 1

   * - Database
     - Clock rules
     - Metal Spacing in the window
     - Against a rail
   * - E2, first iteration of the ECO route
     - kept
     - 126
     - 101
   * - ``6_final.odb``, no ECO
     - kept
     - 126 (the same 126 markers)
     - 101
   * - ``5_2_route.odb``, no ECO
     - kept
     - 157 (those 126, and 31 on M1 between the same clock nets and shapes without a net)
     - 101
   * - ``6_final.odb``, no ECO
     - taken off
     - 0
     - 0
   * - ``6_eco_placed.odb``, as E2 routed it
     - kept
     - 126 (E2's 126 markers)
     - 101
   * - ``6_eco_placed.odb`` with the new step of ``eco.tcl``
     - taken off the nets with wires
     - 0
     - 0

With the rules off, the windowed iteration also took 3.7 to 4.0 min
instead of 12.6 to 12.9 min (2 threads, beside other runs), with the ECO
and without it. Whether the full iteration speeds up as much was not
measured.

The markers are already there on the route stage's own output, so no later
step (fill cells, the final ``global_connect``, density fill or the ECO's
``remove_fillers``) adds them. ``eco.tcl`` now takes the rule off every
clock net that keeps its wires before ``detailed_route`` and puts it back
afterwards. Each rule has the layer's own width, so no kept wire changes
shape. None of E2's stripped nets has a rule, so on its placed database
the step takes the rules off all 311 clock nets and restores them after
the route, as a session that read that database showed:

.. code-block:: text

    [INFO FLW-0985] Took the spacing rules off 311 routed clock nets for the route.

A clock net that an ECO strips keeps its rule and is routed with it.

Unchecked: the full ECO route with this step was not run (its first
iteration alone takes about an hour on 4 threads), so convergence and
sign-off of the ``eco`` variant stay open. New ECO wires may now pass a
kept clock wire at the layer's spacing rather than twice it, and the
extracted coupling at sign-off has to cover that. The remaining markers of
E2, on the ECO's own nets and near its cells, were not examined.
