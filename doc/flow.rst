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
inferred clock gate to the net that the RTL's ``rxb_clock_gate`` wrapper
uses (``test_mode``), so that test mode opens every gate. Registers with an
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

Views of the partition
----------------------

``make abstract-port`` writes the partition's LEF and its slow, fast and
typical Liberty from the placed database (``ABSTRACT_SOURCE = 3_place``),
one OpenROAD session a corner, and copies them to ``build/rxb_port/views/``.
Each Liberty library is renamed after its corner (``rxb_port_slow`` and so
on), because the timer keeps only the first library of a name and would
otherwise time the fast corner with the slow view. The abstract obstructs
M1 to M5 and has its supply pins on M5.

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

The M5 to M8 via stacks of the top's grid pass V6 and V7 with the default
cut arrays. Only a DRC run will show whether they need a cut pitch as well.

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
it reads ``6_final.v`` and ``6_final.spef`` of each level from
``/var/cache/jesi-rxb/build``. You can point it elsewhere with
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

All figures are from placement, with ideal clocks and estimated parasitics
(setup at the slow corner, hold at the fast corner, the functional SDC).
Those of the top rest on the placed partition's abstract and on the SRAMs'
typical-only views, so they are estimates. Nothing was run past detailed
placement: no clock tree, routing or sign-off timing.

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

