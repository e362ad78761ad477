Physical flow
=============

Jesi-RXB is built in two levels with OpenROAD-flow-scripts (ORFS) on the
ASAP7 platform. The partition ``rxb_port`` is hardened once and placed four
times in the top ``jesi_rxb`` as a hard macro, next to sixteen
``fakeram_256x64`` banks and two ``fakeram7_256x32`` link RAMs. The stock
ORFS stages are used, with the project's own synthesis script and hooks for
the floorplan, pins, power grid and scan.

Running the flow
----------------

Run every target from the project root. Results go to ``build/rxb_port/``
and ``build/jesi_rxb/`` (ORFS puts results, logs and reports below each,
in ``results/asap7/<design>/base/`` and so on).

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make synth-port``
     - Synthesizes the partition and writes ``synth_cells.txt`` (cells, area,
       registers, clock gates, threshold-voltage mix).
   * - ``make place-port``
     - Floorplan, scan swap, pins, power grid, global placement, scan
       stitching, resizing and detailed placement of the partition, then the
       placed timing reports.
   * - ``make flow-ci``
     - The partition through global placement, then
       ``flow/scripts/check_placed.tcl``. This target fails on the faults
       listed under `Checks`_.
   * - ``make abstract-port``
     - LEF and slow, fast and typical Liberty of the placed partition in
       ``build/rxb_port/views/`` (see `Views of the partition`_).
   * - ``make synth-top``, ``make place-top``
     - The same stages for the top, after the partition's views.
       ``place-top`` ends with the placement checks on ``3_place.odb``.
   * - ``make clean-port``, ``make clean-top``
     - Remove a level's build folder.

``NUM_CORES`` is 4 unless you give another value on the command line, for
example ``make place-port NUM_CORES=8``. The detailed router's seed is
fixed (``OR_SEED``).
Each stage leaves its database (``2_floorplan.odb``, ``3_3_place_gp.odb``,
``3_place.odb`` and so on) in the results folder, where you can open it with
``openroad`` for a closer look.

The Makefile passes ``DONT_USE_CELLS`` on the ORFS command line, because the
platform sets that variable with ``=`` after the design configuration is
read.

Synthesis
---------

``flow/scripts/synth.tcl`` replaces the stock ORFS script. It differs in
these steps:

* Every register with an enable is clock gated with ``ICGx1`` of the primary
  threshold voltage (Yosys ``clockgate -pos ... ENA:CLK:GCLK -tie_lo SE``)
  ahead of register mapping. Registers whose synchronous reset takes
  priority over the enable are first rewritten by ``dfflegalize`` so that
  the enable becomes ``enable | reset``, because ``clockgate`` leaves them
  alone otherwise. Each distinct enable gets one gate.
* ``DFFHQx4`` is kept out of mapping, because it has no scan twin. The script
  stops if one is left in the netlist.
* Registers are named after the wire that they drive (``rename -wire``) and
  buses are split, so that register names match the RTL for equivalence.
* At the top, register arrays are mapped to flip-flops word by word
  (``memory_collect`` and ``memory_map``, ``RXB_MAP_ARRAYS``) before
  ``synth`` runs its memory passes. Those passes drop an array's constant
  bit lanes and merge words into wider rows, after which the registers are
  named by their place in the row and no longer after the RTL's word and
  bit, and the RTL comparison fails. The partition's comparison passes
  without it, and its signed-off netlist keeps the stock passes.

The settings follow the platform's behaviour at this size and clock: an empty
``ADDER_MAP_FILE``, ``SYNTH_ARGS = -noabc`` (ABC then maps once, with the
delay script, after register mapping), and ``ASAP7_USE_VT = LVT RVT SLVT``.
LVT is named first, so registers and clock buffers are LVT. The SLVT share
is reported after synthesis and must stay under 35% of the cells.
``SYNTH_HIERARCHICAL = 1`` with ``SYNTH_MINIMUM_KEEP_SIZE = 0`` keeps every
module boundary, which also keeps the synchroniser instances recognisable
for scan. It was chosen over flat synthesis at placement:

.. list-table:: Partition after detailed placement on the first outline (126.6 x 82.1 um), ideal clocks
   :header-rows: 1

   * - Synthesis
     - Cells after synthesis
     - Cell area after synthesis
     - core_clk setup WNS
     - rx_clk setup WNS
   * - Flat
     - 29,183
     - 4,176 um2
     - +117 ps
     - +400 ps
   * - Hierarchical
     - 29,720
     - 4,258 um2
     - +133 ps
     - +451 ps

Hierarchical synthesis costs 2% of area and gains 16 ps on ``core_clk``.

Synthesis uses the slow corner (``CORNER = WC``). Repair from the floorplan on
uses both corners (``CORNERS = slow fast``), with the WC and BC libraries and
the macros' views at each.

Scan
----

ASAP7 has no working ``scan_replace``, so the flow uses its own two scripts.

``scan_swap.tcl`` runs after the floorplan (``POST_FLOORPLAN_TCL``). It
replaces every ``DFFHQNx1`` to ``x3`` by ``SDFHx1`` to ``x3`` of the same
threshold voltage and under the same name, and ties the ``SE`` pin of every
inferred clock gate to ``scan_en``, so that shift opens every gate. The
RTL's ``rxb_clock_gate`` wrapper keeps ``test_mode``. An inferred gate
stands for one register's enable, and with its ``SE`` on ``test_mode``, as
up to T18 and P9, test mode outside shift made those registers load in
every cycle: the routed partition failed the bench's test-mode hold-off
rounds (S18, GS2 in the records). Built with the tie on ``scan_en``
(P11 with E19), the routed partition passes every gate-level run and its
full sign-off (S21). Registers with an
asynchronous reset (the first two stages of ``rxb_reset_sync``) have no scan
twin and stay out of scan.

``scan_stitch.tcl`` runs after global placement (``POST_GLOBAL_PLACE_TCL``).
It finds the chains that the RTL leaves open (``scan_in[i]`` reads nothing
and ``scan_out[i]`` is tied), so at the top only chains 15 to 0 are
stitched and the others pass through to the partitions. Then it:

#. groups the scan registers by the clock port that reaches them (through
   buffers and clock gates), so that each chain stays in one of ``rx_clk``,
   ``core_clk`` or ``ring_clk``;
#. gives each domain at least ``ceil(n / 1200)`` chains and shares the
   remaining chains out to the domains with the longest chains;
#. numbers the chains domain by domain in the order of ``SCAN_DOMAINS``
   (see the table below), and within a domain from south to north;
#. cuts each domain into horizontal bands, one a chain, and orders each band
   as a serpentine of strips about 8 um high that starts at the west edge
   and ends at the east edge, where ``scan_in`` and ``scan_out`` are;
#. connects ``SE`` to ``scan_en``, each ``SI`` to the previous register's
   ``QN`` and the last ``QN`` to ``scan_out[i]``, through the port buffer
   that was driven by the tie cell, so the port keeps its net.

.. list-table:: Chain numbering (the SDCs rely on it)
   :header-rows: 1

   * - Level
     - ``SCAN_DOMAINS``
     - Chains
   * - ``rxb_port``
     - ``rx_clk core_clk``
     - 0 to 3 on ``rx_clk``, 4 to 7 on ``core_clk``
   * - ``jesi_rxb``
     - ``core_clk ring_clk``
     - 0 to 14 on ``core_clk``, 15 on ``ring_clk``; 16 + 8p to 23 + 8p pass
       through to partition p

A synchroniser's first stage (a register named like
``SCAN_SYNC_FIRST_STAGE``, by default ``*_sync[./]stage1*`` after the
``rxb_sync`` wrapper, or one that takes ``D`` straight from a register of
another clock domain) is always
followed in its chain by its own second stage, so it drives no other
register and never ends a chain. The chain order is written to
``scan_chains.tcl`` in the results folder and summarised in
``scan_chains.txt`` in the reports folder.

.. note::

   ``SDFHx1`` has only a ``QN`` output, so every scan register inverts what
   it shifts. The register at position ``j`` of a chain (counted from 1 at
   ``scan_in``) holds the bit shifted in ``j`` cycles earlier, inverted when
   ``j`` is odd, and a chain of ``n`` registers delivers its bits at
   ``scan_out`` inverted when ``n`` is odd. Scan patterns and the shift
   simulation must apply that inversion per position.

Placement
---------

Global placement is timing driven at a target density of 0.62 on both
levels. The partition is also placed routability driven. At the top,
routability-driven placement inflated the cells in the narrow strips and
channels until the overflow stuck near 0.8, so it is off there
(``GPL_ROUTABILITY_DRIVEN = 0``). Timing-driven placement adds buffers after
the power grid is built, so ``scan_stitch.tcl`` ends with
``global_connect``.

The functional SDC holds ``scan_en`` and ``test_mode`` at 0 by case
analysis, and ``repair_design`` skips constant nets, which left
``scan_en`` driving all 7,362 scan registers of the partition unbuffered.
``resize_pre.tcl`` (``PRE_RESIZE_TCL``) releases both ports before repair,
so they get their buffer trees (349 buffers in the partition). Their timing
is judged in the shift mode.

Floorplan of the partition
--------------------------

The outline was derived from the first synthesis of the real RTL:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Cells after synthesis
     - 29,720
   * - Cell area after synthesis
     - 4,258 um2
   * - Scan swap (7,362 registers at 0.073 um2 each)
     - +537 um2
   * - Tree and repair (+15%)
     - 5,514 um2
   * - Core at 56% utilisation
     - 9,847 um2
   * - Core chosen
     - 129.6 x 77.76 um = 10,078 um2 (54.7%)
   * - Die, with a 1.08 um margin
     - 131.76 x 79.92 um

The shape is not free. Four partitions side by side set the top's width and
the strips and the memory row set the rest of its height, and the top must
stay a 4:1 strip. With 8.64 um channels and 2.16 um edges, the top is
``4 W + 30.24`` um wide and ``H + 59.4`` um high (see below), which gives
``W = H + 51.84`` for a 4:1 outline. The width is a multiple of 0.432 um (the
common pitch of the sites and the M5 tracks) and the height a multiple of
2.16 um (rows and M4 tracks), so that the partitions' tracks line up with
the top's wherever they are placed. ``floorplan_port.tcl`` repeats this
estimate on every run and warns when it passes 60%.

Pins, from ``pins_port.tcl``:

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins, west to east or south to north
   * - South (M5)
     - ``pcs_data``, ``pcs_lock`` and ``rx_rst_n`` with ``rx_clk`` in their
       middle, then ``tx_*``
   * - North (M5)
     - ``cnt_*``, ``cfg_*``, ``ctl_*`` and ``core_rst_n``; then ``cell_*``
       with ``core_clk`` in their middle; then ``adm_*``, ``llr_*`` and
       ``xoff_*``
   * - West (M4)
     - ``scan_en``, ``scan_in[*]``, ``test_mode``
   * - East (M4)
     - ``scan_out[*]``

Each group takes a share of its edge in proportion to its size, and its pins
are spread evenly on routing tracks. The pins are fixed, so the ORFS pin
placer leaves them alone.

The partition routes on M2 to M5. Its grid (``pdn_port.tcl``) is the M1 and
M2 rails and M5 straps of 0.12 um at a 4.32 um pitch, which are also its
supply pins. M6 stays free for the top's write crossbar.

Floorplan of the top
--------------------

The top is 557.28 x 139.32 um (4.0:1) with a 1.08 um core margin.
``macros_top.tcl`` places everything by query:

.. list-table::
   :header-rows: 1

   * - Row (south to north)
     - Height
     - Contents
   * - South strip
     - 4.32 um
     - Port buffers
   * - Partitions
     - 79.92 um
     - ``u_port0`` to ``u_port3``, west to east in port order (found from
       the ``rx_clk<p>`` port that each receives), 8.64 um channels
   * - Boundary strip
     - 6.48 um
     - Clock taps and gates, boundary registers
   * - Memory row
     - 42 um
     - West column (reader 0), group 0, centre logic (readers 1 and 2,
       occupancy engine, allocator, queues, registers), group 1, east
       column (reader 3)
   * - North strip
     - 6.6 um
     - The readers' output stages, below the fabric pins

Bank pairs are found as the two ``fakeram_256x64`` that share a parent
instance, in name order. Each pair is the west bank mirrored (``MY``, pins
east) and the east bank upright (``R0``, pins west), across an 8.208 um
channel that holds the pair's registers. Pairs stand back to back, where
neither bank has pins. Group 0 is pairs 0 to 3 and link RAM 0 (``MY``, at
its east end, facing the centre). Group 1 is link RAM 1 (``R0``, at its west
end, facing the centre) and pairs 4 to 7.

The west and east columns are sized from the cell area of the module that
drives ``fab0_valid`` and ``fab3_valid`` (reader 0 and reader 3), at 50%
utilisation over the height of the memory row and the north strip. The
groups stand next to them and the centre takes the rest. Centring each
group over its two writers left a 95 um centre for about 4,200 um2 of
logic, and global placement stalled at an overflow of 0.25 there.

Pins, from ``pins_top.tcl``: each south pin lies straight below the
partition pin that it feeds, on the same M5 track. ``fab0`` is spread over
the west column, ``fab1`` and ``fab2`` over the centre on both sides of
``core_clk`` and ``core_rst_n`` (mid north edge), and ``fab3`` over the east
column. Scan pins sit on the west and east edges beside the partitions, and
the ring pins beside the memory row.

Routing plan for the crossbars
------------------------------

Over an SRAM M1 to M4 are blocked and M8 and M9 carry power, so M5, M6 and
M7 are the only signal layers there. The write crossbar (two 128-bit buses a
group) therefore runs on M6 and M7 over the boundary strip and the northern
part of its two partitions, which route only up to M5, and rises into the
pair channels. Only the read crossbar, the row addresses and the link-RAM
buses cross the SRAMs. The flow supports this plan in three ways:

* Each pair's address, data and write registers (the cells that drive the
  banks' inputs) are fenced into the pair channel by a region
  (``floorplan_top.tcl``), so the buses end in the channel.
* ``fastroute_top.tcl`` takes 35% of M5 over the memory row for the SRAM
  supply straps and their vias, so that the global router moves crossing
  wires to M6 and M7 there. It runs at the floorplan and again ahead of
  global routing (``PRE_GLOBAL_ROUTE_TCL``), because global routing runs in
  a session of its own. Global routing has not been run
  yet, so this part of the plan is untested.
* The partitions' abstracts obstruct M1 to M5 only, so M6 and M7 above them
  stay free for the top.

Clock trees
-----------

Both levels build their trees in the ORFS clock-tree stage with two hooks.
``cts_pre.tcl`` estimates clock wires on M5 (19 ohm/um), where the trees
run, in place of the platform's default of 51 ohm/um. Repair is held back
(``SKIP_CTS_REPAIR_TIMING = 1``) until ``cts_post.tcl`` has read the SDC
again with ``clock_tree_built`` set, so that the port budgets count from the
registers' mean arrival. The clock buffers are SLVT (``BUFx24``,
``BUFx16f`` and ``BUFx12f``), which take about 25 ps off the partition's
insertion delay at SS.

The tree builder takes the partition's clock gates for macros, clusters
them four at a time within 50 um, and balances the registers against their
tree with delay buffers of the largest listed cell, so with the flow's list
(``BUFx24``, ``BUFx16f``, ``BUFx12f``) 120 ``BUFx24`` stood above
core_clk's 142 gates in P11 and E19, and all of them toggle in idle
(doc/power.rst). ``RXB_PORT_TREE`` in ``flow/rxb_port/config.mk`` chooses
the partition's tree. Its default, ``clustered``, gives the tree stage the
list ``BUFx12f``, ``BUFx8``, ``BUFx6f``, ``BUFx4f`` and clusters the gates
ten at a time within 60 um (``CTS_ARGS``), as tree trial W14 chose
(``make tree-trial``, trials.mk); ``stock`` gives P11's tree. P13, built
with ``clustered`` from synthesis on 10 threads, placed exactly as P11 (its
tree stage equals P12's: setup +0.2 ps, hold +10.0 ps, 1,002 hold buffers
against P11's 1,149), routed globally with no overflow and in detail to no
violation in 37 min; its ECO E21 passes the full sign-off (S24) and idles
at 23.1% of full load (W16; E19 31.3%).

The PCS inputs pay the partition's insertion delay at the top. The
partition's SDC counts ``pcs_*`` from the mean arrival of its own
registers, so its view asks for 60 to 86 ps of hold after its ``rx_clk``
pin on ``pcs_data`` (E21's routed and early views). At the top no register
is on ``rx_clk0`` to ``rx_clk3``, and the sign-off's ``at_mean_arrival``
leaves the partitions' registers out, so the top's ``pcs<p>_*`` inputs
count from the clock port's edge, and its hold repair delays every
``pcs_data`` pin: T21's tree stage inserted 4,627 hold buffers for 3,597
endpoints (T20: 1,141). In flat timing the partitions' registers are
leaf cells of the netlist, so the top's SDC counts the same inputs from
them. The sign-off does not judge
whether the levels' budgets match; making them match (the partition's
``pcs_*`` budget against its pin, or the delay placed inside the
partition) is open.

Before repair, ``scan_restitch.tcl`` orders each scan chain again by clock
leaf. It reads the placement's order from ``scan_chains_place.tcl``, which
``scan_stitch.tcl`` writes beside ``scan_chains.tcl``, and writes its own
order over ``scan_chains.tcl``, so the tree stage can run again from the
placed database. It keeps each chain's registers, its ports and its synchroniser
pairs, and lets registers on one leaf follow each other. Ordered by
location only, nearly every shift path of the partition missed hold, and
hold repair stopped at its buffer limit after 6,354 buffers (run P3). By
leaf, 872 endpoints needed 1,419 buffers on the same placement.

The script finds a chain's ends from its wiring. It traces each SI net
back through buffers: the entry is the one that no member drives, and the
end is the one member that drives no SI. It stops (FLW-0955) when the entry
does not come from the chain's own ``scan_in[i]``. Without the tracing,
buffers that placement had put into shift paths were taken for entries,
and four of the top's chains lost their ``scan_in`` (first attempt of T9).

The chain's ``scan_out[i]`` is handed to the new last register. Where the
old end reaches its port through buffers that drive nothing else, the port's
own net included, the first of them is moved; where placement repair has
buffered the old end together with functional loads, the port itself is
moved (FLW-0956), the shared buffers keep only their functional loads, and
the shared net, if it bore the port's name, is renamed
``scan_out_<i>_shared``. The shared buffer can lie on the way (the top's
chain 15 in T19) or drive the port's own net (the top's chain 7 in E30,
whose buffer drives both ``scan_out[7]`` and the way to
``fab3_data[90]``).
The script stops (FLW-0950) when no path of buffers and inverters joins the
old end to its port. Before that change, the first tree stage of T19
stopped there.

With ``RXB_SCAN_PORT_BUFFERS = 1`` (the partition) the script also puts a
buffer (``MIN_BUF_CELL_AND_PORTS``) between a port and the chain wherever
the new order would tie them directly. The RTL leaves ``scan_in`` unread
and ``scan_out`` tied, so the flow's port buffering gives those ports none,
and P5 reached sign-off with nine scan ports meeting a register directly.
The flow erases ``MIN_BUF_CELL_AND_PORTS`` outside synthesis, so the
partition names the cell again as ``RXB_SCAN_PORT_BUFFER``, and the
parasitics are estimated again after the rewiring, since ``insert_buffer``
stops on stale ones (EST-0104). P6 was the first full run with this
setting (16 port buffers). The top's scan inputs get hold buffers from
repair.

The partition uses the stock tree builder from its ``core_clk`` and
``rx_clk`` pins. At the top, ``cts_top_pre.tcl`` builds the planned trunk of
``core_clk`` by hand:

.. list-table::
   :header-rows: 1

   * - Buffer
     - Place
     - Drives
   * - ``ctrunk_root``
     - 3 um below the ``core_clk`` pin, mid north edge
     - ``ctrunk_drop``
   * - ``ctrunk_drop``
     - boundary strip, below the root
     - ``ctrunk_span_0``, ``ctrunk_span_1``
   * - ``ctrunk_span_<h>``
     - boundary strip, halfway to the level-1 buffer
     - ``ctrunk_l1_<h>``
   * - ``ctrunk_l1_<h>``
     - boundary strip, between columns 2h and 2h + 1
     - ``ctrunk_tap<2h>``, ``ctrunk_tap<2h+1>``
   * - ``ctrunk_tap<p>``
     - boundary strip, above the middle of partition p
     - partition p's gate, the gates of the bank pairs nearest to tap p,
       and ``ctrunk_col<p>``
   * - ``ctrunk_col<p>``
     - beside the tap
     - every other ``core_clk`` sink of column p

Every trunk buffer is a ``BUFx16f`` in SLVT, and the trunk nets are routed
at twice the width and spacing. No span is longer than about 70 um,
because a 140 um span cost 100 ps in a trial (T6). Each sink of ``core_clk``
goes to the column whose tap is nearest. The partition gates become
``ICGx4``, which drive the partition's pin directly, and every regional gate
is placed at its tap with its enable register and the inverter after that
register's ``QN`` beside it. Every regional gate's clock pin hangs on the
tap itself. Up to T19 the bank-pair gates hung on the column net and were
leaves of the column's tree, so their memories came after the column's
registers by the gate and the pair's own tree: 440 to 480 ps at SS by
placement estimates on the first tree stage of T20, against 354 to 418 ps
for the column registers. Routed and extracted with the gates on the taps (T20,
K17), the pair gates' sinks arrive at 337.1 to 390.6 ps and the column
registers at 342.0 to 425.1 ps.

The synthesis clock gates are cloned by location, one ``ICGx4`` for each
group of at most 24 registers, and each clone drives its group with no
tree. The gates and clones then move to the middle of their registers, so
every load of a column net is hung again on the column where its cell now
stands (FLW-0947). Before that step, a gate took its tap from where
placement had left it: on T22, 13 gates or clones of column 1 ended over
column 0, up to 155 um from tap 1, and one leaf net of 204 um behind a
170 um branch made their 36 registers arrive 40 ps after the rest of the
column (K22). The tree builder then runs with ``-clk_nets`` naming the column nets,
the bank-pair gates' outputs and ``ring_clk``, so that the trunk is not
buffered again. Last, ``clock_balance.tcl`` gives each leaf net whose
registers arrive early one buffer a round, until it is within 15 ps of a
fixed target, the 90th percentile of the top's registers at SS before any
balance. The partitions' clock pins are left out of the balance, since a
partition's registers sit its own tree's 170 to 210 ps behind the pin. Up
to T19 the balance counted each partition pin as one register and put
eight ``BUFx4`` (about 176 ps) ahead of the partition's gate, so the
partitions' registers arrived 536 to 579 ps at SS against 340 to 433 ps for
the top's (K16). Without them, the first tree stage of T20 placed the
partitions' registers at 376 to 416 ps by placement estimates, and its
hold repair needed 1,061 buffers against T19's 5,818.

Two settings of the top's config bound how far a clock driver with no
tree reaches; both are off in the committed config, since the routed
layout T13 was built without them. ``RXB_CTS_CLONE_SPREAD_UM`` also halves
a clone's group while its registers spread over more than that (width plus
height of their box), and ``RXB_CTS_BALANCE_SPREAD_UM`` does the same for
the loads that one balance buffer takes. On T13, clones whose registers
spread over about 55 um gave 200 to 230 ps of clock slew at TT against
60 ps, and the worst pin of all sat behind one ``BUFx4`` balance buffer
driving ten registers over a 92.7 x 47.0 um box (S13). Run at 40 um each on
T13's placement, up to the tree stage only (Q1, Q2), they cut the clock
pins over 60 ps at TT by placement estimates from 282 to 18 and then 7
(worst 135.5 to 97.9 ps, now at an SRAM's clock pin), for 203 more clones
and 130 more balance buffers; the tree stage's setup read -46.1 ps against
-25.2 ps. They are for the next layout of the top.

The trunk report (``make trunk-report``) measures the result on the routed
design.

Routing, antennas and fill
--------------------------

The partition routes M2 to M5 and the top M2 to M7, with clock nets on M4
and above. The top's global route derates M2 by 0.30, M3 and M4 by 0.25, M5
by 0.20 and M6 and M7 by 0.05 at the floorplan (``fastroute_top.tcl``),
because M6 is the only horizontal signal layer over the SRAMs. After the
tree, ``grt_top_pre.tcl`` gives M6 and M7 every track: with 0.05, three
gcells at the memory row's lower edge kept an overflow of 4 after 30
iterations (T7d), and without it the route converged to none in 17 minutes
(T9). The flow's own antenna repair runs after global and detailed routing,
and fill follows.

The top's clock nets are kept out of the global router's detours. In T16
the router sent six core_clk column nets far out of their way, the worst
(``clknet_2_3_0_core_clk_col2``) 497.5 um to the die's south edge and back
on M7 for pins about 80 um apart, which cost 292.8 ps on one tree stage.
Two of the detours came from the first route's overflow iterations and four
from the incremental reroute after the stage's repair (T16g), and that
repair timed the detours and asked for hold buffers on 816 endpoints. The
top's global route stage (``grt_clock_routes.tcl``, from the PRE and POST
hooks, with SKIP_INCREMENTAL_REPAIR) therefore runs in this order:

#. Route every net with unbounded capacity (``global_route -infinite_cap``,
   16 s), so that each net takes its shortest route.
#. Repair slew, then setup and hold, on those routes' parasitics, with a
   route of the same kind after each legalisation.
#. Keep the guides of every clock net from a last unbounded route.
#. Route the design with its capacities, as the stage does.
#. Give back its kept guides to each clock net whose route came out more
   than 25% and 10 um longer, and list those nets in
   ``reports/.../5_1_grt_clock_routes.rpt``.

The repair then misses the detours that the signal nets take through
congestion, which the ECO on the routed database repairs. The ECO keeps the
clock nets' wires when it routes the level again.

.. list-table::
   :header-rows: 1

   * - Global route stage
     - T16 (stage repair)
     - T17 (repair on unbounded routes)
   * - hold repair at FF (10 ps margin), worst slack before it
     - 816 endpoints, -160.8 ps
     - 140 endpoints, -3.9 ps
   * - after repair, setup / hold
     - -34.9 ps / -79.4 ps
     - -47.0 ps / +1.6 ps
   * - hold buffers
     - 1 (RSZ-0064)
     - 148
   * - overflow, stage time
     - none, 2 h 10 min
     - none, 14 min 36 s
   * - clock nets given back their shortest route
     - none
     - 27 of 2,179

T18 repeated T17's stage to the figure and was the first layout routed
after it: the detailed route ended with 0 violations (T16: 6), no routed
clock net is more than 2.5 times its pins' span and 60 um longer
(``make clock-net-report``; T16: 6), and the core_clk columns spread by 45.5
to 81.6 ps at SS (T16: up to 416.5 ps).

The trunk's non-default rule (``trunk_ndr``, twice the width and spacing on
M4 to M7 in the tree stage) keeps only its double spacing for the detailed
route: ``drt_top_pre.tcl`` (PRE_DETAIL_ROUTE_TCL) gives it each layer's own
width on M4 to M7. A double-width wire breaks two kinds of rule there. Where
the trunk nets climb from the trunk buffers through M4 and M5, the wider
wire beside each via's enclosure leaves a notch that breaks those layers'
rule that every shape is a rectangle (T9: 24 Rect Only markers that the
router kept from its fifth iteration to its last). On M6 and M7 the deck
allows no M6 height and no M7 width that is an even multiple of the
minimum (M6.W.3, M7.W.3), and 64 nm is one: T12 kept four M7.W.3 markers on
a trunk jog, and T24 six M6 wires 64 nm tall on ``core_clk_tap0``,
``core_clk_tap2``, ``core_clk_tap3`` and ``net7667``, of which drc saw the
two that fall in the windows that it samples (S45). ``make m6-width``
(``m6_width.tcl``) reads every M6 rectangle of the top's final database,
signal wires, their vias and special wires, and fails on any height of 64
to 640 nm in steps of 64; ``tests/m6_width`` plants a double-width wire and
a 64 nm special wire and sees it fail (in CI).

Timing ECO
----------

``make eco-port`` repairs the routed partition as a flow variant of its
own (``eco``), in two OpenROAD sessions on the base variant's
``6_final.odb`` and ``6_final.spef``. Both time the layout with the committed
SDC of their mode, the extracted parasitics at both corners and propagated
clocks.

1. ``eco_shift.tcl`` times shift mode, where the resets are inputs against
   the test clock and the reset synchronisers have removal checks. It
   repairs hold and removal, and then adds buffers ahead of each
   synchroniser's ``RESETN`` pins until their removal slack is at least
   30 ps. With both corners loaded, the port delays count from another
   reference register than in sign-off's sessions, which read these checks
   about 10 ps worse. It writes ``6_eco_shift.odb``.
2. ``eco.tcl`` times the functional SDC with ``scan_en`` and ``test_mode``
   free. It buffers every scan port that meets logic directly
   (``insert_buffer``, because ``buffer_ports`` skips inputs under case
   analysis), repairs slew with a margin (``RXB_ECO_SLEW_MARGIN``, 40% by
   default), repairs hold and then setup, and routes. Without estimates
   the resizer sees the nets that it makes with no wire, so a 20% margin
   left a 75-load net of P6 at 328 ps against 320 ps at FF (S5); with 40%
   the same net reads 214 ps at SS (E6). The top, whose ECO estimates the
   nets that it changes, uses 20%: at 40% its session found 1,366 slew
   violations where sign-off had 198 pins over (E10), and the 777 buffers
   and 773 resized cells of that repair moved 4,249 nets into the ECO's
   route, while 10% left 22 pins over at SS on E26 (S31a). The top's
   functional session repairs setup with 30 ps of margin
   (``RXB_ECO_SETUP_MARGIN``) and hold with 10 ps (``RXB_ECO_HOLD_MARGIN``),
   as does its shift session. E26's last estimate read +2.6 ps of setup
   and +10.0 ps of hold where sign-off read -25.6 and -6.0 ps; the hold
   error lay on paths from the partitions' outputs, and on T23 on paths
   from the inputs (+9.3 against -7.8 ps, S36a). The registers that those
   paths reach with less than the whole margin get 15 ps more
   (``RXB_ECO_BOUNDARY_HOLD_MARGIN``), as clock uncertainty at their clock
   pins for the session's repair alone (``eco_boundary_hold_margin``).
   25 ps on every endpoint (E28) gave 10,871 endpoints to repair and about
   11,000 hold buffers.

A port delay with a reference pin can't be replaced within a session, so
each mode needs its own. In each session only new, resized and moved cells
are legalised (every other cell is locked meanwhile), the nets whose pins
changed or moved lose their wires, and ``global_route -end_incremental``
gives them guides. The resizer already removes the wires of every net that
it reconnects. ``detailed_route`` then routes the nets without wires and
keeps the others, but its first iteration takes every region of the block
in turn, routed or not, and checks it, so even a small ECO costs most of an
iteration over the whole block. The router reads the kept wires back
without their tapers, so the clock tree's spacing rule (twice the layer's
spacing) would apply to every via at a clock pin, and P5's own clock wires
would fail it against the rails and the cells' pins (about 700 violations
in E2). The route therefore takes the rule off each clock net that keeps
its wires and puts it back afterwards (E3). Only rules that change spacing
alone are lifted, so no kept wire changes shape. The top's trunk rule
widens wires and stays on: with it lifted, E9's router drew the trunk net
``core_clk_l1_1`` again at the default width and left it open without
reporting a violation (S9). The trunk rule keeps the default width on M7,
where the deck allows no vertical wire whose width is an even multiple of
the minimum (M7.W.3, four markers on T12's trunk jogs in D1). The flow's final report and
stream-out follow (``do-6_report do-gds``).

The partition's ECO takes two rounds: the first writes the ``eco1``
variant, and the second runs the same sessions on its routed and extracted
result as the ``eco`` variant, with ``RXB_ECO_ICG_ARCS`` set for its shift
session (below). Since the receive FIFO's write pointer sits behind a clock
gate, a single round left its shift-mode hold into the synchroniser
untimed, and sign-off read -7.0 ps there (S27).

For the partition, ``make gds``, ``make abstract-port`` and the sign-off
configuration take the ``eco`` variant, whose route converged to no
violation once the clock spacing rules were lifted for it (E4); for the
top they take the ``vt`` variant (below). ``make eco-top`` runs the same
sessions on the routed top; each level's configuration names its shift SDC
and its reset synchronisers (``RXB_SHIFT_SDC``, ``RXB_RESET_SYNCS``).

At the top, ``RXB_ECO_CLOCK_FIXES`` adds two clock repairs to the shift
session, ahead of any timing repair, since they move clock arrivals. The
top's register-level clock gates (the synthesis gates and their clones,
see Clock trees) drive their registers with no tree. On the routed T12,
every gate whose registers lay within 50 um (width plus height of their
box) gave at most 51 ps of clock slew at TT, while those spread over 60 um
gave up to 201 ps against the limit of 60 ps. ``eco_split_gated_nets``
halves each gate's registers along the longer side until each group lies
within 40 um, and gives each group but the one nearest the gate a copy of
the gate at the group's middle, on the gate's own clock, enable and test
enable nets, so the logic is unchanged. ``eco_repeat_clock_nets`` gives
each buffer-driven clock net whose loads exceed 256 ps of slew (80% of the
limit of 320 ps) a repeater of the driver's size half way to each far
group of loads; on T12 a BUFx16f drove six leaf buffers over 115 um
(446 ps at SS). The partition's gates have their own trees, and its ECO
leaves both repairs off.

Both sessions set the global router's layers as the level's route stage
had them: the stage sources its ``PRE_GLOBAL_ROUTE_TCL`` after
``FASTROUTE_TCL``, which at the top gives M6 and M7 every track. E7 ran
without it, so the routes of T12 that it loaded had less room on M6 and M7
than they were routed in, and its incremental route of 3,690 nets had not
ended after 45 minutes. With M6 and M7 set right (E8a), the incremental
route of 5,018 nets was still in the global router's maze routing after 42
minutes, while the shift session's 643 nets had taken about 5 minutes and
left an overflow of 88. ``global_route -end_incremental`` runs with
``-allow_congestion``, so overflow that remains goes to the detailed
router, which reports what it can't mend, and with at most
``RXB_ECO_GRT_ITERATIONS`` (5) overflow iterations against the command's
50. In E8 the bound changed neither the shift session's result (overflow
88, 54,466 um) nor its time, so it is not what makes this step slow; the
cause was not found in this pass. E8's functional session was stopped in
the same step after 33 minutes (E8b). With ``RXB_ECO_FULL_GRT`` the functional session takes no incremental route: it writes the
repaired, legalised database (``6_eco_repaired.odb``) and runs the plain
``global_route``, which routes only the nets that have no wires, around
the wires of the others. In E8 that was 6,353 nets in 8.5 minutes, with
22 of its extra iterations and an overflow of 25 left (3 on M7, 12 on M6,
10 on M4), which goes to the detailed router.

The detailed route, the antenna check and fill run in a third session,
``eco_route.tcl``, on the functional session's ``6_eco_placed.odb``. On a
routed database the router can stop with DRT-1231, a pin without an access
point, on a net that the ECO did not touch but whose wires it rips up near
a change: E8's first route stopped so on the scan enable pin of a reader
FIFO register whose clock had moved to a new gate copy, and its second, on
the scan input of another, in the router's second iteration. A second
``detailed_route`` in the same session starts from the failed one's partial
result (E8c: 9,877 violations at once, 44,700 after its first iteration),
so each attempt is a session of its own. Before routing, an attempt takes
the wires off the nets of the pins that earlier attempts named
(``6_eco_route_free.txt``) and off the scan nets (SE, SI) of every register
whose clock net is new (1,745 nets in E8); those nets keep their guides.
The recipe repeats the session, up to six attempts, while an attempt names
new pins; any other failure stops it.

Two settings of the top's config make the ECO time what sign-off times.
With ``RXB_ECO_ESTIMATE_CHANGED`` the functional session estimates every net
by placement, reads the extracted SPEF over the estimates and keeps the
placement source, so that each net the resizer changes gets a Steiner
estimate while the others keep their extracted values. Without it the
session has no parasitics source after ``read_spef`` (EST-0027), every
changed net is timed with no wire, and E9 signed off at -447.2 ps where its
resizer read +8.3 ps. ``repair_timing`` switches a design that it finds
routed to the detailed-routing source, which re-estimates changed nets from
global routes that this session does not have, so the session answers that
check with no. With ``RXB_ECO_ICG_ARCS`` each session reads run-time copies
of the kit's sequential libraries without the ICG clock arc's condition
``(ENA) + (!ENA * SE)``, as sign-off's Liberty has them. OpenSTA passes no
rising edge through a gate whose SE is held at 1, so in shift mode the
registers behind every clock gate were untimed in the ECO (hold read as
-64.1 ps where sign-off read -204.9 ps).

A placement estimate does not see the detours that the ECO's global route
takes around the routed wires: in E10 a 25 um net of a moved and resized
gate came back at 38.9 fF, and setup stayed at -382.7 ps. ``make eco2-top``
therefore runs the same three sessions a second time, on the first round's
routed and extracted result (the ``eco2`` variant), where those nets are
timed as routed. ``make gds`` runs it after ``make eco-top``, and the slew
stage reads its result. It does not mend every such net: a net that the
second round's resizer swaps or resizes again gets a placement estimate
in that session too. On E30 the path from ``u_occupancy/expected[3][7]``
to ``u_regs/rdata[7]`` ran through a buffer whose load lies 78 um away in
the same row but which the router reached through 44.2 fF of wire; both
rounds' sessions read it as repaired once they had swapped a cell on it,
and E31's routed result read -91.7 ps.

At the top the global route of the changed nets alone was the weak step:
it routes them around the wires of every other net, and the detours that
it takes are what sign-off then reads (E10; E12 read setup at -101.2 ps on
its own extraction where its session had -4.1 ps, and 801.6 ps of slew
behind one new buffer). With ``RXB_ECO_REROUTE_ALL`` the
functional session therefore takes the wires off every signal net after
its repairs, runs pin access and the global route as the route stage does,
and repairs slew, setup and hold again by those global routes, with an
incremental global route and legalisation after each repair, as the
stage does (``eco_reroute_all``). The route session then routes the whole
top, which costs a full detailed route (about an hour on 10 to 12
threads) in place of about 20 minutes, but its result is timed as it was
routed: the route stage's own repair came within 10 ps of sign-off on T13.
It served E26 on T22. On T23, with the hold buffers of a 25 ps margin
(62,866 cells against T23's 49,400, and up to 84 um2 of cells in a
10 x 10 um bin), its detailed route still had 21,094 violations after
four iterations and 1 h 25 min on 13 threads (E28), and was stopped. The
top's config therefore leaves both settings off, and its ECO routes the
changed nets alone (E29): that route took 27 minutes to no violation, and
sign-off read setup 54 ps worse than the session's estimate (-17.1 against
+37.1 ps, S38a), which the Vt swap closed (V13, +6.5 ps in S39). Slew
was not closed: the session's repair found 287 violations and its own
report after the repair still listed 39 (up to 480 ps), for a reason not
traced, and sign-off reads 97 pins over at SS; the five of their
nets that were read carry 42 to 63 fF of routed wire each.

``make slew-top`` (``eco_slew.tcl``, the ``slew`` variant) closes slew on
the second round's routed and extracted result. The rounds' resizer finds
the pins over the limit on the extraction but plans its buffers along each
net's Steiner tree with estimated wires, so on a net whose routed wire is
much longer than that tree, or runs on the thin lower layers, it finds
nothing to mend (V16 kept 50 pins over at SS, S45). The stage lists every
pin over the limit less ``RXB_SLEW_ECO_MARGIN`` (15%) at any corner, and
for each such net it reads the routed wire as a graph, with each segment
split where another ends on it and the access points of a pin tied
together, walks it from the driver to the worst pin, and puts a buffer
(``BUFx4f``, LVT) at the point that halves the routed length, driving the
pins over the target; it puts two or three where the slew over the target
asks for them, since a wire's own slew grows about with the square of its
length. A driver whose own output is over gets the next drive of its cell.
``6_slew_nets.txt`` lists each net, its routed length and what was done.
Hold is then repaired to 5 ps on the new paths, the changed cells are
legalised, and ``eco_route.tcl`` routes the changed nets, as in the ECO
rounds. On E33 it found 182 pins over 272 ps on 68 nets, routed 50 to
366 um each, and put one buffer on each (E34); sign-off then read 4 pins
over the limit at SS against 50 on V16 (S47), all four at the inputs of
two of its own buffers on ``relay_xoff[30]`` and ``relay_xoff[27]``,
whose legs from the driver, 112 and 108 um long in a straight line, the
router took 330.7 and 292.8 um through M5 and M7 in the channel above the
partitions. The stage runs once; a second pass on its own extraction
would see those legs.

The top's last stage, ``make vt-top`` (``eco_vt.tcl``, the ``vt`` variant),
repairs setup on the slew stage's routed and extracted result
without touching a wire. The kit's L, R and SL flavours of a cell share one layout but for the
implant, so ``repair_timing -sequence vt_swap``, with pin swaps, sizing,
buffering, cloning and the last-gasp moves all skipped, changes masters only.
Every swapped cell is checked against its old master (outline and every pin
shape); a change that fails that check is put back and counted, and a swap
that adds or removes a cell stops the stage. The SPEF of the source stays
valid, the final report extracts the result again, and the GDS is streamed
anew. Hold is reported, not repaired, since a swap only speeds a cell up.
The resizer gives every net of a cell that it swaps a placement estimate
in place of its extracted wire, so its own slack after the swaps is not
the layout's (V14: +7.9 ps, where sign-off read -91.3 ps). The stage
therefore reads the SPEF again after the resizer, and then searches by
the extracted parasitics alone: it takes the worst endpoint below
``RXB_VT_SETUP_MARGIN`` (5 ps by default), that endpoint's worst path
across every path group, and tries each cell of the path in its SL
flavour by an odb swap, which keeps every net's extracted parasitics. A
swap stays only where the endpoint's slack gains and the worst hold slack
stays at or above the lesser of its value before the search and the hold
margin; the search moves on once the endpoint meets the margin or no cell
of its path gains. On E31 the resizer's one swap read -64.0 ps on the
extraction and the search kept 5 swaps to +13.4 ps (V16).
A first try on T13 before its ECO swapped 99 cells and took setup from
-69.0 to -49.2 ps (the rest is an occupancy clock gate's enable, whose
repair needed pin swaps). The report ``6_vt_swaps.txt`` lists the swaps by
flavour. Sign-off, the flat timing, the trunk report and the measures read
this variant.

Views of the partition
----------------------

``make abstract-port`` writes the partition's LEF and its slow, fast and
typical Liberty with ``write_views.tcl`` from the ECO's final database
(``VIEW_VARIANT=eco``, the default), one OpenROAD session a corner, and
copies them with the GDS to
``build/rxb_port/views/``. With several corners loaded, every view gets the
slow clock-to-output. Each session reads the committed SDC with
``RXB_NO_DRIVERS`` set, which leaves out the driving cells, because
``write_timing_model`` would count the clock port's driver into every arc
and give the top false hold margin. Each library is named after its corner
(``rxb_port_slow`` and so on), because the timer keeps only the first
library of a name. The abstract obstructs M1 to M5 and has its supply
pins on M5.

``make abstract-port-early`` writes the same views from the partition's
clock-tree stage (``4_cts``, with placement parasitics) to
``build/rxb_port/views_early/``. The top is synthesized, placed, given its
trees and routed on these, while the partition routes, so ``make gds`` runs
the two side by side. Once the partition is routed, ``TOP_PLACE_VIEWS`` set
to ``build/rxb_port/views`` gives the top's synthesis, placement, trees and
route the routed views instead (T23), so that the top's tree is balanced to
the latency that sign-off reads. The top's fill, final report, GDS, ECO and sign-off
then read the routed views. The pins and the abstract are the same in both,
but the early views' clock latency and arcs come from estimates, so the
top's ECO repairs what the routed views show across the partition pins.
Each level keeps its own thread count (``PORT_CORES``, ``TOP_CORES``),
because the detailed router's result depends on it.

The top is synthesized against a port-only module written from the slow
view (``build/jesi_rxb/rxb_port_blackbox.v``) in place of
``rtl/rxb_port.sv``. With the RTL, the slang front end passes the
partition's local parameters to the black box and stops.

Power grid of the top
---------------------

``pdn_top.tcl`` builds M1 and M2 rails, M5 straps at an 8.64 um pitch down to
the rails, and a mesh of 1.6 um straps on M8 (12.96 um pitch) and M9
(21.6 um pitch) with the supply pins on M9. The SRAMs get M5 straps at a
2.88 um pitch across their M4 rails, joined to M8. The partitions' M5 pins
join M8 directly. The M8 to M9 cuts use a 0.114 um cut pitch. The platform
gives M8 and M9 no resistance, so ``layer_rc.tcl`` sets it before the final
report.

Taps and end caps come from the platform's ``tapcell`` with a 1.08 um row
halo around the macros. On ASAP7 the end cap is the tap cell itself, so
every row, however short, has a tap at each end, and the 6 um rows in the
pair channels and between the partitions need no extra taps.
``signoff run --early`` judges the tap rule on both levels and passes.

The M5 to M8 stacks are two cuts tall (``-max_rows 2``) with a 0.08 um cut
pitch. Full stacks filled M6 under the whole width of each M8 strap, and M6
is the only horizontal signal layer over the SRAMs: with them, global route
of the placed top left an overflow of 985 on M6 after five extra
iterations (run G2), and with short stacks 31 (G3).

Checks
------

``check_placed.tcl`` loads the globally placed database (or the stage named
by ``CHECK_STAGE``) and fails on:

* an SDC command that names an object that does not exist (the SDC is read
  again and its warnings are collected);
* any finding of ``check_setup``: unconstrained endpoints, unclocked
  registers, combinational loops or bad generated clocks;
* a macro that is not fixed, lies outside the core, is off the
  manufacturing grid, overlaps another or is not upright (``R0`` or ``MY``);
* a fenced cell outside its region (the pair channels);
* a supply pin of any instance that is not on ``VDD`` or ``VSS``, or a
  supply net without a block pin;
* a utilisation over 60% (``CHECK_MAX_UTILISATION``);
* a pin away from its planned edge, or on a layer above the level's top
  routing layer;
* a scan chain longer than 1,200 registers, crossing clock domains, ending
  on a synchroniser's first stage or not ending on its own ``scan_out``,
  and scan registers on no chain.

Reports
-------

After detailed placement, ``place_report.tcl`` writes
``3_place_timing.rpt`` (the worst setup paths at the slow corner, the worst
hold paths at the fast corner, total and worst negative slack, area) and
``3_place_summary.txt`` (setup WNS and TNS and hold WNS for each clock,
cells and utilisation) to the level's reports folder. Clocks are still
ideal at this stage.

Flat timing
-----------

``signoff`` times each level on its own, with the partition as a Liberty
view inside the top. ``flow/scripts/flat_timing.tcl`` times the top with
the four copies of ``rxb_port`` flattened into it, so that paths across a
partition boundary are timed cell by cell on both sides. It runs in
OpenSTA (``sta``) from the project root.

The script reads the routed netlists of both levels, with ``rxb_port``
defined by its own netlist so that ``u_port0`` to ``u_port3`` link to that
module, and links ``jesi_rxb``. It then reads the top's SPEF, and the
partition's SPEF once for each copy with ``read_spef -path u_portN``. Each
corner and mode runs in a session of its own:

.. list-table::
   :header-rows: 1

   * - Corner
     - Liberty
   * - ``slow``
     - The flow's WC list (``WC_NLDM_LIB_FILES``) and both SRAM views
   * - ``fast``
     - The BC list and both SRAM views
   * - ``typical``
     - The TC list and both SRAM views

.. list-table::
   :header-rows: 1

   * - Mode
     - Constraints
   * - ``func``
     - ``flow/constraints/jesi_rxb.sdc``
   * - ``shift``
     - ``flow/constraints/jesi_rxb_shift.sdc``

The SDC is sourced as it is, after ``set clock_tree_built 1``, so that
``at_mean_arrival`` refers the port budgets to the registers, and every
clock is then propagated. In the functional mode the script adds the
partition SDC's bounds on its ``rx_clk`` to ``core_clk`` crossings
(``set_max_delay`` of one core cycle without clock latency, and no hold
check) for each copy's ``rx_clk<p>``, because the top SDC sees the
partition only as a Liberty view and carries no such exceptions. The
script stops if ``flow/constraints/rxb_port.sdc`` no longer contains those
four lines. The partition SDC's bounds on its reset pins are not added,
because in the flat view those pins are driven from the top, whose SDC
constrains them.

Each session writes ``build/flat/<corner>_<mode>.rpt`` with the worst setup
and hold slack and the count of failing endpoints of every path group, the
five worst setup and hold paths of each group, and the worst paths through
any pin of ``u_port0`` to ``u_port3``. Its log is
``build/flat/<corner>_<mode>.log``. When all sessions have ended, the
script prints one line for each corner and mode, for example
``flat: slow func setup=12.3 hold=4.1``, and writes
``build/flat/summary.csv``.

The run fails, and exits non-zero, on any of the following:

* negative setup or hold slack in any group, or no timed path at all;
* a missing netlist, SPEF, SDC or Liberty file;
* a partition instance that is missing or that is not linked to the
  ``rxb_port`` module, or any leaf instance without a Liberty cell
  (``FLAT_MAX_UNLINKED``, 0);
* more than 10 drivers whose nets are unannotated or partly annotated
  (``FLAT_MAX_UNANNOTATED``), from ``report_parasitic_annotation``;
* any warning about a SPEF line (``FLAT_MAX_SPEF_WARNINGS``, 0), or any
  warning raised by the SDC or the script;
* an error in any session, or a session that ends without its result.

The counts are in ``summary.csv``, and the unannotated drivers are listed
in ``build/flat/<corner>_<mode>_annotation.txt``. A driver without a load,
such as the dummy loads that clock tree synthesis adds, has no net in the
SPEF. Such drivers are counted apart (``unannotated_unloaded``) and do not
fail the run.

Run it with ``make flat-timing`` once both levels are routed. By default
it reads ``6_final.v`` and ``6_final.spef`` of each level under
``build/``. You can point it elsewhere with
``FLAT_RESULTS``, or at single files with ``FLAT_TOP_NETLIST``,
``FLAT_PORT_NETLIST``, ``FLAT_TOP_SPEF`` and ``FLAT_PORT_SPEF``.
``FLAT_SDC_FUNC`` and ``FLAT_SDC_SHIFT`` replace a mode's SDC.
``FLAT_JOBS`` sessions run at a time (``NUM_CORES`` by default), and
``FLAT_CORNERS`` and ``FLAT_MODES`` narrow the run while you work on it.
``sta`` passes no arguments to its script, so switches go in
``FLAT_ARGS``.
Most of a session's time goes into the SDC, whose ``at_mean_arrival``
times the design once for every budget after the tree is built.

Before routing there is no SPEF. ``make flat-dev-netlists`` writes the
placed netlists of both levels to ``build/flat/dev/``, and

.. code-block:: sh

   make flat-timing FLAT_ARGS=--no-spef \
     FLAT_TOP_NETLIST=build/flat/dev/jesi_rxb_3_place.v \
     FLAT_PORT_NETLIST=build/flat/dev/rxb_port_3_place.v

times them without parasitics. Such a run prints that it did NOT read
parasitics and always fails, whatever its slack.

The script was seen to fail on these inputs, with the placed netlists and
SPEF estimated from placement:

* a partition SPEF path that does not exist, which stops the run before any
  session starts;
* a top netlist without ``u_port3``, which stops each session after the
  link;
* the top netlist given as the partition's, so that ``u_port0`` became a
  black box;
* a top SPEF cut off halfway, which leaves thousands of drivers
  unannotated;
* an SDC with a ``set_load`` on a port that does not exist;
* a slow Liberty list without the SRAM views, which leaves the 18
  memories unlinked and their SPEF pins unknown;
* the placed netlists with ``--no-spef``, which fail on slack as well,
  because placed clocks have no tree.

Clock trunk report
------------------

``flow/scripts/trunk_report.tcl`` measures the ``core_clk`` tree of the
routed top against the specification, section Clocking. It loads the design
as the flat timing does (slow corner, functional mode, propagated clocks,
partitions flattened) and then sets the on-chip-variation derates to 1, so
the figures are the nominal latencies that the tree was built to. Setup and
hold with the derates are the flat timing's task.

The script expects the trunk under these names, which are set at its top:

.. list-table::
   :header-rows: 1

   * - Part
     - Instance
     - Output net
   * - Root buffer, near the ``core_clk`` pin
     - ``ctrunk_root``
     -
   * - Level-1 buffers
     - ``ctrunk_l1_0``, ``ctrunk_l1_1``
     -
   * - Taps, one above each partition column
     - ``ctrunk_tap0`` to ``ctrunk_tap3``
     - ``core_clk_tap0`` to ``core_clk_tap3``
   * - Partition gates
     - the ICG of ``g_port[p].u_gate``
     -
   * - Bank-pair gates
     - the ICG of ``g_pair[k].u_gate``
     -

The region of every sink is found by walking the clock network from the
``core_clk`` port through wires, buffers, inverters and clock gates, and
not from sink names. A sink takes the last tap and the last partition or
bank-pair gate above it, so the partition's own gates and the top's
register-level gates stay inside their region. A sink under a tap but under
no regional gate belongs to its column's ungated top region. Sinks are the
clock pins with a timing check (flip-flops, SRAM clock pins and partition
flip-flops). Other clock loads are listed apart.

.. list-table:: Limits, at the slow corner
   :header-rows: 1

   * - Quantity
     - Limit
   * - Spread of the latencies at the four tap outputs
     - 40 ps
   * - Skew within a region (a gate's fanout, or a column's ungated sinks)
     - 80 ps
   * - Skew across the ``core_clk`` domain, partition flip-flops included
     - 100 ps
   * - ``core_clk`` sinks outside 250 to 350 ps
     - 0
   * - ``rx_clk<p>`` insertion delay
     - 350 ps

The report also gives the insertion delay and skew of ``ring_clk`` and each
``rx_clk<p>``, and checks that each tap hangs below ``ctrunk_root`` and one
level-1 buffer, that each tap drives its own net, that partition gate p is
under tap p, that every partition and bank-pair gate in the netlist clocks
something under a tap, and that every ``core_clk`` register found by
``all_registers`` was reached by the walk. It does not check where the
buffers are placed. Which bank-pair gates hang under which tap is reported
but not checked, because the pairs do not stand two above each column.

Run it with ``make trunk-report``, which takes the same variables as
``make flat-timing``. It writes ``build/flat/trunk_report.txt`` and the
session's log ``build/flat/trunk_report.log``, prints each miss as
``trunk: MISS:`` and exits non-zero on any miss, on a missing tap, when no
sink is found, or on the same warnings and errors in its log that fail the
flat timing. ``FLAT_ARGS=--no-spef`` works here too, and the run then fails
as well.

The report was seen to fail on the placed netlists (no trunk, with the
message ``the trunk is missing: no instance ctrunk_tap0`` and one for each
other tap) and on small hand-made netlists that carry the trunk's names:
one with six extra buffers ahead of ``ctrunk_tap3`` (tap spread over
40 ps) and one with a late branch inside a bank-pair region (region skew
over 80 ps). The same netlist without these faults met every limit except
the parasitics, and failed again when its SDC named a port that does not
exist.

Results
-------

The partition was rebuilt from the checkout (P6), repaired by the ECO (E6)
and signed off with SIGNOFF PASS (S6). The top was built on the
partition's early views while the partition routed, and routed to GDS with
no router violation (T12). Its ECO runs to GDS and, with estimated
parasitics for the nets it changes and the clock gates' arcs timed as
sign-off times them (E10), passes routing, LVS and parasitics, but setup
and slew stay worse than before it, since the ECO's global route detours
around the routed wires; a second round (E11) gains 80 ps. The top built
from the current flow (T13: arrays mapped word by word, the G5 grid) passes
the RTL comparison and IR drop before any ECO. The records are in runs/.

.. list-table:: After the clock trees and routing
   :header-rows: 1

   * - Level and run
     - Result
   * - ``rxb_port``, P6 routed, E6 ECO and S6 sign-off
     - no router violation; setup +33.3 ps, hold +3.5 ps; 32,235 cells,
       5,550.5 um2, 55.08% of the core; SIGNOFF PASS
   * - ``jesi_rxb``, T12 after the tree
     - setup -40.5 ps, hold +10.0 ps (placement estimates); 634 balance
       buffers and 5,687 hold buffers
   * - ``jesi_rxb``, T12 global and detailed route
     - no overflow after 21 extra iterations; no router violation after
       13 iterations (1 h 58 min on 12 threads)
   * - ``jesi_rxb``, T12 extracted (S7, F2)
     - setup -146.7 ps (slow, func), hold -13.2 ps (fast, func) and
       -49.4 ps (slow, shift); IR drop 4.66% (VSS) and 3.13% (VDD)
   * - ``jesi_rxb``, E9 ECO and S9 sign-off (every check but bench,
       coverage, mutants, gatesim, rtl and drc)
     - no router violation in 22 min; trunk net ``core_clk_l1_1`` open
       (routing, lvs, parasitics fail); setup -447.2 ps (slow, func), hold
       -22.5 ps (fast, func) and -211.6 ps (slow, shift); 502 slew pins; IR
       drop 5.68% (VSS)
   * - ``jesi_rxb``, E10 ECO and S10 sign-off (the same subset)
     - no router violation after three route attempts; routing, lvs and
       parasitics pass; setup -382.7 ps (slow, func), hold -9.2 ps (fast,
       func) and -9.4 ps (fast, shift); 361 slew pins; drc passes on its
       157 sampled windows (D2)
   * - ``jesi_rxb``, E11 second ECO round and S11 sign-off
     - setup -302.8 ps, hold -4.0 ps; 281 slew pins; one M6 spacing marker
       beside the trunk net ``core_clk_l1_0``
   * - ``jesi_rxb``, T13 routed and S13 sign-off (before any ECO)
     - no overflow in 16 min 41 s, no router violation in 1 h 04 min on 12
       threads; rtl, ir (VSS 1.67%, VDD 1.98%), gatesim, routing and lvs
       pass; setup -69.0 ps, hold -51.2 ps (func) and -199.4 ps (shift);
       174 slew pins; clock slew 232.0 ps at TT
   * - ``rxb_port``, P5 routed, timed by E1 with extracted parasitics
     - setup +32.8 ps, hold -11.6 ps; 0 router violations; 32,065 cells,
       5,525.6 um2, 54.8% of the core
   * - ``rxb_port``, S1 sign-off
     - slack, electrical and crossings fail (the last passes with the
       entries it drafted); the rest that has finished passes
   * - ``rxb_port``, E4 ECO and S3 sign-off
     - 0 router violations after the ECO's route; setup +32.8 ps, hold
       +4.5 ps; 32,153 cells, 5,532.8 um2, 55.3% of the core; 23 checks
       pass and the RTL comparison stays open
   * - ``jesi_rxb``, T7c after the tree
     - setup -98.9 ps on 63 endpoints, hold -7.8 ps; registers 396 to
       625 ps at SS (placement estimates)
   * - ``jesi_rxb``, T7d global route
     - 4 overflow on M6 after 30 iterations in 48 minutes
   * - ``jesi_rxb``, T9 after the tree
     - setup +0.9 ps, hold +10.0 ps (placement estimates); 683 balance
       buffers and 1,405 hold buffers
   * - ``jesi_rxb``, T9 global route
     - no overflow in 17 minutes; setup +1.7 ps, hold -35.6 ps on a few
       scan inputs of the reader FIFOs
   * - Both levels, F1 flat timing at global route
     - setup -63.2 ps (slow, func) on the fabric ready inputs into the
       readers' clock gates; hold -30.5 ps (fast, func) and -48.9 ps
       (slow, shift)

The tables below are from placement, with ideal clocks and estimated
parasitics (setup at the slow corner, hold at the fast corner, the
functional SDC). Those of the top rest on the placed partition's abstract
and on the SRAMs' typical-only views, so they are estimates.

.. list-table:: After synthesis
   :header-rows: 1

   * - Level
     - Cells
     - Cell area
     - Registers
     - Clock gates
     - LVT / RVT / SLVT
   * - ``rxb_port``
     - 29,464
     - 4,235 um2
     - 7,366
     - 171
     - 29.7% / 47.4% / 22.9%
   * - ``jesi_rxb``
     - 39,238 and 22 macros
     - 5,907 um2
     - 11,105
     - 239
     - 32.3% / 48.3% / 19.4%

.. list-table:: ``rxb_port`` after detailed placement
   :header-rows: 1

   * - Clock
     - Setup WNS
     - Setup TNS
     - Hold WNS (ideal clocks)
   * - ``core_clk``
     - +104.1 ps
     - 0
     - -9.6 ps (3 endpoints)
   * - ``rx_clk``
     - +542.8 ps
     - 0
     - -5.8 ps (51 endpoints)

The partition holds 28,684 cells (4,798 um2, 47.6% of the core) after
placement. Its 7,362 scan registers form 8 chains of 901 to 942 registers,
four on ``rx_clk`` and four on ``core_clk``. On 4 threads, synthesis takes
about 2 minutes, the floorplan 2.3, global placement 3.8 and resizing and
detailed placement 3.8. ``make flow-ci`` from a clean build takes about 12
minutes and passes, and so do the placement checks on ``3_place.odb`` and
``signoff run --early`` on the globally placed database (lock, taps,
exceptions, constrained, sdc).

.. list-table:: ``jesi_rxb`` after detailed placement (estimate)
   :header-rows: 1

   * - Clock
     - Paths
     - Setup WNS
     - Setup TNS
     - Hold WNS (ideal clocks)
   * - ``core_clk``
     - within the top
     - +34.1 ps
     - 0
     - -13.1 ps (1,021 endpoints)
   * - ``ring_clk``
     - within the top
     - +606.8 ps
     - 0
     - +15.8 ps
   * - ``core_clk``
     - to and from the partitions
     - -252.1 ps
     - -577 ps (6 endpoints)
     - -161.4 ps (1,096 endpoints)
   * - ``rx_clk0`` to ``rx_clk3``
     - into the partitions
     - +112.8 to +453.7 ps
     - 0
     - -55.5 to +125.7 ps

The top holds 40,853 cells (7,013 um2, 31.8% of the core outside the
macros) after placement, with the west and east columns 27.6 and 28.1 um
wide and a 147 um centre. Its 11,097 scan registers form 15 chains of 733
to 735 on ``core_clk`` and one of 93 on ``ring_clk``. The six failing setup
paths to the partitions are partition scan inputs (``scan_in[28]`` to
``scan_in[46]``), which run from the west edge to partitions up to 450 um
away within 40% of the clock period. The partition views from placement
carry an unbuffered clock net (about 850 ps of clock latency inside the
view), so paths to and from the partitions say little until the views come
from a database with a clock tree. On 4 threads the top takes about 3
minutes to synthesize, 3 for the floorplan, 6 for global placement and 7
for resizing and detailed placement. ``signoff run --early`` passes on its
globally placed database, and so do the placement checks on
``3_place.odb``.


Project measures
----------------

``signoff run`` judges timing, layout, power and the bench. A few limits of
the specification lie outside it, and the project measures them with its
own scripts. The layout, scan and power scripts read the final databases
(``build/<level>/results/asap7/<level>/base/6_final.odb`` and its SPEF and
SDC) unless you name others. Every script fails when a database, tool,
report or figure is missing, and ends with a line ``N passed, M failed``.

.. list-table::
   :header-rows: 1

   * - Command
     - What it measures
     - Limit
   * - ``make measure``
     - Partition utilisation, channels between partitions, SLVT share of
       both levels
     - 56%, 12 um, 35%
   * - ``make scan-sim``
     - Shift through every scan chain of both levels
     - every chain returns its pattern
   * - ``make latency``
     - ACK and XOFF latency in the logs of a bench run
     - 24 and 6 core cycles
   * - ``tests/power/run_power.sh``
     - Idle and full-load power of the partition or the top
       (doc/power.rst)
     - idle at most 20% of full load

The ``measure`` and ``latency`` targets are in ``measure.mk``. To measure the
placed databases instead, give ``MEASURE_STAGE=3_place`` or
``SCAN_STAGE=3_place``, or run ``tests/power/run_power.sh --placed``.

Layout measures
~~~~~~~~~~~~~~~

``tests/measure/measure.tcl`` reads one database in OpenROAD, and
``tests/measure/run_measure.sh`` runs it on the partition and on the top,
each in its own session. A standard cell is every instance that is not a
macro and whose LEF class is neither ``CORE SPACER`` (the fill and
``DECAP`` cells of ASAP7) nor ``CORE WELLTAP`` (the tap cells, which are
also the end caps). Tie cells, clock gates, clock-tree buffers and every
buffer that repair added are therefore counted.

.. list-table::
   :header-rows: 1

   * - Measure
     - How it is taken
     - Level
     - Limit
   * - Utilisation
     - Standard-cell area over the core area outside the macros (the whole
       core in the partition)
     - ``rxb_port``
     - 56%
   * - Channel
     - Gap between the facing edges of two neighbouring ``rxb_port``
       instances, whose boxes include the partition's 1.08 um margin
     - ``jesi_rxb``
     - 12 um
   * - SLVT share
     - SLVT cells (``*_ASAP7_75t_SL``) over all standard cells of the level,
       by count as in `Synthesis`_. The area share is printed beside it
     - each level
     - 35%

The partition's report also gives its cell area, its placed outline, and the
die that its cells would fill at exactly 56% with the same core shape and
margins. The top counts only its own cells, because the partitions' cells
are counted at their own level, and its utilisation is printed without a
limit. The limits can be lowered for a test with ``MEASURE_MAX_UTILISATION``,
``MEASURE_MAX_CHANNEL`` and ``MEASURE_MAX_SLVT``.

``make measure-fault`` runs the measures on five bad inputs and passes only
when each of them fails: the utilisation limit lowered to 40%, the SLVT limit
lowered to 10%, the channel limit lowered to 8 um, the partition's database
measured as the top (no partitions), and a missing database. A database that
OpenROAD cannot read ends the session without its result line, and is
counted as a failure.

Scan shift
~~~~~~~~~~

``tests/scan/run_scan.py`` writes each level's netlist from its database,
models the cells from their Liberty functions, shifts a pattern through
every chain with Verilator, and compares each ``scan_out`` with its
``scan_in``, inverted once for each register (see the note under `Scan`_).
The top is simulated from its own netlist, with the four partitions from the
partition's netlist and the SRAMs from ``tests/reset/sram_models.sv``.

The top's chains 0 to 15 are read from its ``scan_chains.tcl``. Chains 16
to 47 are found by tracing each partition's ``scan_in`` and ``scan_out`` pins
back through the top's buffers to the top's ports. A partition is numbered by
the ``rx_clk`` port that reaches it, and its chain ``i`` must be reached from
``scan_in[16 + 8p + i]`` and drive ``scan_out[16 + 8p + i]``. A chain fails
when its wiring breaks that rule, when it holds a register that is not a
scan register, has more than 1,200 registers or mixes clock domains, or when
its pattern does not come back after as many cycles as it has registers.

The clock-tree stage orders the chains again and rewrites
``scan_chains.tcl`` but not ``scan_chains.txt``, so only the length and the
clock domain of each summary line are compared with the chain list.

``make scan-sim`` runs both levels and then ``fault_broken_chain.sh``. You
can narrow it with ``SCAN_LEVELS=rxb_port`` or move it to the placed
databases with ``SCAN_STAGE=3_place``. The fault script plants faults with
``tests/scan/break_netlist.py`` and passes only when exactly the broken
chains fail:

* in the partition, register 300 of chain 2 is bypassed (chain 2 fails);
* at the top, register 300 of chain 3 is bypassed, and ``u_port1``'s
  ``scan_in[2]`` and ``scan_in[3]`` are crossed (chains 3, 26 and 27 fail,
  and the wiring trace names the crossed pins).

Verilator needs about 8 minutes to build the top, so ``make scan-sim`` takes
about 20 minutes on 4 threads.

Latency
~~~~~~~

``tests/measure/bench_latency.py`` reads the run logs that ``signoff run``
leaves in ``<out>/bench/run.test=<name>.log``, by default those of
``make bench`` (``build/signoff-bench-top``, or ``LATENCY_BENCH``). Every
run prints ``FIGURE ack_latency_max_cycles``, the most core cycles from the
last PCS block of a frame to its ACK or NACK on ``tx<p>_ack_*``. The script
takes the worst run, fails over 24 or when a run lacks the figure, and checks
it against ``bench_max_ack_latency_max_cycles`` in ``report.json``.

For XOFF the script expects ``FIGURE xoff_latency_max_cycles`` in at least
one run, with a limit of 6. The ``pause`` run prints it as the most core
cycles from the allocation that reaches a threshold to the rise of
``tx<p>_xoff``.
The allocation is not at the pins, so the figure is the bench's upper bound
(Jesi-RXB testbench, XOFF latency). The script also reads each line
``tx<p>_xoff[i] rose at most n core cycles after the allocation of the
cell``, fails when one is over 6 or when the worst of a run differs from
its figure, and checks the worst figure against
``bench_max_xoff_latency_max_cycles`` in ``report.json``. The rise that the
bench also prints from the PCS block of the cell is not read.

``make latency-fault`` runs the script on edited copies of a bench run and
passes when it gives the expected verdict on each: the run as it is passes,
and these fail: an ACK latency of 25, a missing ACK figure, an XOFF rise and
figure of 7, a missing XOFF figure, one XOFF rise of 7 under a figure of 6,
a run with its XOFF figure but no rise, and a folder without logs.

Results of the measures
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Measure
     - Result
     - Limit
     - Run
   * - Partition utilisation, placed
     - 47.61% (4,798.2 um2 of cells in a 10,077.7 um2 core, 28,684 cells)
     - 56%
     - P2
   * - Partition utilisation after the clock tree and hold repair
     - 54.76% (5,519.0 um2, 31,884 cells)
     - 56%
     - ``4_cts.odb`` from the clock-tree stage of fceb8a0, as in W4
   * - Partition utilisation, routed
     - 54.83% (5,525.6 um2 of cells, 32,065 cells, besides 38,612 fill and
       decap and 1,301 tap cells)
     - 56%
     - ``6_final.odb`` of run P5
   * - Die at 56%, routed
     - 10,315.1 um2 (130.40 x 79.10 um), against 131.76 x 79.92 um
     -
     - ``6_final.odb`` of run P5
   * - Die at 56%, placed
     - 8,985.8 um2 (121.66 x 73.86 um), against 131.76 x 79.92 um placed
     -
     - P2
   * - Channels between partitions
     - 8.640 um, all three
     - 12 um
     - T4
   * - SLVT share, placed
     - 18.92% partition, 14.25% top (area 12.77% and 9.39%)
     - 35%
     - P2, T4
   * - SLVT share, routed partition
     - 25.39% (8,141 of 32,065 cells, area 23.88%)
     - 35%
     - ``6_final.odb`` of run P5
   * - SLVT share after the clock tree
     - 17.44% partition, 16.62% top (the top's tree is built of SLVT
       buffers)
     - 35%
     - ``4_cts.odb`` from the clock-tree stage of fceb8a0
   * - Scan shift, placed netlists
     - 8 of 8 partition chains, 48 of 48 top chains (16 own, 32 in the
       partitions)
     - every chain
     - P2, T4
   * - Scan shift, partition after the clock tree
     - 8 of 8 chains, ordered again by clock leaf
     - every chain
     - ``4_cts.odb`` from the clock-tree stage of fceb8a0
   * - Scan shift, routed partition
     - 8 of 8 chains (7,373 registers), and the fault case fails chain 2
       alone
     - every chain
     - ``6_final.odb`` of run P5
   * - Scan shift, top after the clock tree
     - not run: its ``scan_chains.tcl`` is empty, and the clock-tree stage
       reported 0 chains ordered (``FLW-0951``)
     - every chain
     - ``4_cts.odb`` from the clock-tree stage of fceb8a0
   * - ACK latency
     - 23 core cycles (``lengths``), 20 in ``workload``
     - 24
     - B2
   * - XOFF latency from the allocation
     - at most 6 core cycles in each of the three cases (``pause``)
     - 6
     - B2

``make measure-fault`` (5 passed), ``make latency-fault`` (8 passed in B2) and
both fault cases of the scan shift passed on the placed inputs. The top has
no routed database yet, so its routed figures are still to be measured.
