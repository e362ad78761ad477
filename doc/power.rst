Power estimate
==============

The specification limits the idle power of Jesi-RXB (every link up, no
traffic) to 20% of its full-load power. Most of the idle power comes from
registers whose clocks run free and from the clock trees that feed them, so
the ratio is estimated with real switching activity for both cases. The
estimate is made on the partition ``rxb_port``, and it can be extended to the
top ``jesi_rxb``.

Method
------

``tests/power/run_power.sh`` runs the whole estimate. By default it reads the
routed partition (``6_final.odb``, with ``6_final.spef`` and ``6_final.sdc``
beside it) and writes everything to ``build/power/rxb_port/``. It runs these
steps:

#. Writes the netlist from the database and models its cells from the
   Liberty functions, with the scan test's model generation
   (``tests/scan/run_scan.py``).
#. Simulates the RTL of the whole block with Verilator in the wrapper
   ``tests/power/power_tb.sv``. A recorder bound into the measured level
   (``u_port0`` for the partition, the top itself for the top) writes its
   input pins 100 ps after every edge of each of its clocks.
#. Replays the recorded pins into the netlist with Icarus
   (``tests/power/power_gate_tb.sv``) and dumps the nets of the window to a
   VCD. Icarus is used here because Verilator stops with an internal error
   when it traces these benches.
#. Reads the database, the SDC and the parasitics into OpenROAD, then the
   VCD with ``read_vcd -scope power_gate_tb/part``, runs ``report_power``
   and sums the instances by unit and by kind (``tests/power/power.tcl``).
#. Checks the activity and the replay, prints the figures and fails when idle
   is over 20% of full load (``tests/power/power_summary.py``).

.. list-table:: Modes
   :header-rows: 1

   * - Command
     - Database
     - Wires
     - Clocks
   * - ``run_power.sh [ODB]``
     - ``6_final.odb`` of the partition
     - extracted, from the SPEF (``POWER_SPEF``)
     - propagated through the built tree
   * - ``run_power.sh --placed [ODB]``
     - ``3_place.odb`` of the partition
     - estimated from placement (``estimate_parasitics -placement``)
     - ideal
   * - ``run_power.sh [--placed] --top [ODB]``
     - the top's database of the same stage, with the partition's
     - as above
     - as above

The top's run simulates the top's netlist with the four partitions from the
partition's own netlist and the SRAMs from ``tests/reset/sram_models.sv``,
but dumps only the top's own nets, because the partitions are macros in the
top's database. It reads the SRAMs' Liberty files and the partition's typical
view (``build/rxb_port/views/rxb_port_typical.lib``). The block's figure is
the top's own cells and memories plus four times the partition's figure from
the partition's run of the same mode (``POWER_PARTITION_BUILD``), which must
be made first. The view's own figure is left out so that nothing is counted
twice.

The summary fails when a tool, an input or a report line is missing, when
fewer than 95% of the pins are annotated from the VCD, when the replay gives
a different number of retry messages from the RTL, when the load case falls
below 99% of line rate or the idle case delivers a frame, and when idle is
over the limit. ``power_summary.py --limit 5`` on the placed run W3 was seen
to fail on the limit. You can change the warm-up and the window with
``POWER_WARMUP`` and ``POWER_WINDOW`` (core cycles) and the build folder
with ``POWER_BUILD``.

.. list-table:: Cases
   :header-rows: 1

   * - Case
     - Stimulus
   * - idle
     - Resets released, every ``pcs<p>_lock`` high and an idle control block
       (header 2'b10, type 0x1E, zero control characters) in both blocks of
       every ``rx_clk`` cycle. Registers keep their reset values and every
       ``fab<q>_ready`` is high.
   * - load
     - Back-to-back 64-byte untagged frames on all four ports at line rate
       (20 bytes of preamble and gap on average), with correct FCS and
       sequence numbers in the preamble, and every ``fab<q>_ready`` high.

Both cases warm up for 2,000 core cycles after traffic starts and measure a
window of 3,000 core cycles (2,667 ns). The clocks run at their own periods
(0.888889 ns, 1.28 ns and 4 ns). The power analysis uses the typical
libraries of the platform (``TC_NLDM_LIB_FILES``, 0.70 V) and the SDC written
with the database (``3_place.sdc`` or ``6_final.sdc``).

Results
-------

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Level and database
     - Wires and clocks
   * - W1
     - ``rxb_port``, placed on the P1 outline
     - no wire load, ideal clocks
   * - W2
     - ``rxb_port``, placed (P2)
     - no wire load, ideal clocks
   * - W3
     - ``rxb_port``, placed (P2)
     - estimated from placement, ideal clocks
   * - W4
     - ``rxb_port`` after the clock tree (``4_cts.odb`` from the clock-tree
       stage of fceb8a0)
     - estimated from placement and written to a SPEF, propagated clocks
   * - W5
     - ``jesi_rxb``, placed (T4), with four times W3
     - estimated from placement, ideal clocks
   * - W6
     - ``jesi_rxb`` after the clock tree (``4_cts.odb`` from the same stage),
       with four times W4
     - estimated from placement and written to a SPEF, propagated clocks
   * - W7
     - ``rxb_port`` routed (``6_final.odb`` of run P5)
     - extracted (``6_final.spef``), propagated clocks

W1 and W2 read no parasitics, and the ASAP7 libraries have no wire-load
model, so their figures count pin capacitance only. Every run annotated every
pin from its VCD, the load case delivered 397 frames on each fabric port in
the window (100.0% of line rate), and the replay gave the RTL's retry
messages (397 under load, none in idle).

.. list-table:: Power at the typical corner, mW
   :header-rows: 1

   * - Run
     - Idle
     - Load
     - Clock group, idle / load
     - Idle over load
   * - W1
     - 1.464
     - 7.090
     - 0.077 / 0.252
     - 20.7%
   * - W2
     - 0.787
     - 6.940
     - 0.078 / 0.358
     - 11.3%
   * - W3
     - 0.794
     - 7.795
     - 0.078 / 0.358
     - 10.2%
   * - W4
     - 3.733
     - 13.334
     - 3.027 / 5.734
     - 28.0%
   * - W5 (block)
     - 16.748
     - 81.942
     - top 0.359 / 0.874
     - 20.4%
   * - W6 (block)
     - 45.297
     - 123.674
     - top 17.180 / 19.389
     - 36.6%
   * - W7
     - 4.751
     - 15.312
     - 4.034 / 7.496
     - 31.0%
   * - W8
     - 4.751
     - 15.232
     - 4.034 / 7.434
     - 31.2%
   * - W9 (block)
     - 49.004
     - 130.923
     - top 16.729 / 18.030
     - 37.4%

W1 found 1.24 mW of its idle figure in registers that loaded every cycle
although the plan lets only the rx input registers, the FIFO pointers and
the timers run free: the CRC unit's stage-1 and word-queue registers and the
deframer's word registers. They now load only with a word, so synthesis gates
them, and W2 and W3 are on the partition placed from that RTL.

The estimated wires add 0.86 mW to the load case and almost nothing to idle
(W3 against W2). The clock tree changes the picture. In W4 the clock group
alone draws 3.03 mW in idle, more than the whole partition in W3, and idle
rises to 28.0% of full load, over the limit. The tree of the clock-tree stage
holds 99 ``BUFx24`` buffers, and the part of it above the clock gates toggles
whether or not the gates are open. The routed partition (W7), with its
extracted SPEF, confirms it: the clock group draws 4.03 mW of the 4.75 mW
idle, its tree holds 100 ``BUFx24_ASAP7_75t_SL`` buffers, and idle is 31.0%
of full load (31.2% with the current bench, W8). At the top after global
route (W9), the trunk, the column trees and the balance buffers draw
16.729 mW of the top's own 29.999 mW idle, and the whole block idles at
37.4% of full load.

.. list-table:: Idle power of the partition by kind of cell, mW
   :header-rows: 1

   * - Kind
     - Cells
     - W3 idle
     - W3 load
     - W4 idle
     - W4 load
   * - logic, with the clock tree's buffers in W4
     - 21,147 (W4: 24,347)
     - 0.091
     - 3.778
     - 3.045
     - 9.574
   * - registers on a free-running clock
     - 498
     - 0.566
     - 0.841
     - 0.556
     - 0.830
   * - clock gates
     - 171
     - 0.078
     - 0.358
     - 0.074
     - 0.125
   * - registers on a gated clock
     - 6,868
     - 0.059
     - 2.818
     - 0.058
     - 2.806

In W3 the free-running registers take 0.566 mW of idle, of which the rx
input registers of ``u_rx_path/u_pcs_decode`` (275 registers) take
0.275 mW. The clock pin power of the registers is reported under their own
internal power.

The top adds its own standard cells and memories to four times the
partition's figure:

.. list-table:: The block in mW, idle / load
   :header-rows: 1

   * - Part
     - W5 (placed)
     - W6 (after the clock trees)
   * - Top standard cells
     - 5.198 / 16.668
     - 21.991 / 36.244
   * - Memories (16 ``fakeram_256x64``, 2 ``fakeram7_256x32``)
     - 8.373 / 34.094
     - 8.373 / 34.094
   * - Four partitions
     - 3.177 / 31.180 (W3)
     - 14.933 / 53.336 (W4)
   * - Block
     - 16.748 / 81.942
     - 45.297 / 123.674

Idle is 20.4% of full load for the placed block (W5), just over the limit,
and 36.6% once both levels have their clock trees (W6). With four times the
routed partition (W7) in place of W4, W6's top gives 49.369 mW against
131.586 mW, 37.5%. In W6 the top's clock
group draws 17.18 mW in idle against 19.39 mW under load. The top's tree
holds 1,780 ``BUFx4_ASAP7_75t_SL`` balance buffers and 359
``BUFx24_ASAP7_75t_SL``, and nearly all of it toggles in idle as it does
under load. Besides the trees, two items make up most of the
top's idle figure:

* The two link RAMs draw 3.16 mW each in idle as under load, because their
  clock runs in every cycle. The platform's ``fakeram7_256x32`` model
  charges its clock power whether or not ``ce_in`` is high, so a real memory
  may draw less, but the specification gates only the bank pairs' clocks.
* 1,975 registers of the top run on a free clock and take 2.84 mW in idle:
  ``u_alloc`` (558 registers, 0.795 mW), ``u_queue`` (544, 0.783 mW),
  ``u_occupancy`` (476, 0.682 mW) and the top's own pin registers (397,
  0.577 mW). The specification lets only the rx input registers, the FIFO
  pointers and the timers run free.

Reducing the ratio
------------------

The clock trees are now the largest idle items at both levels (W4, W6).
The partition's regional gate at the top closes only after a port stop
(``rxb_port_ctrl``), as the specification's clocking section plans, so with
every link up and no traffic the partition's tree, from its clock pin to its
register-level gates, toggles in every cycle; this was read from the RTL,
not measured apart. The ratio has to be met with the gate open.

The partition's tree above its gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A walk of the routed partition (E19) from each clock port down to the first
clock gate or register finds 120 ``BUFx24_ASAP7_75t_SL`` above the 142
gates and 138 registers of ``core_clk``, and 47 above the 30 gates and 369
registers of ``rx_clk``. The tree builder takes the clock gates for macros:
it clusters them four at a time within 50 um, builds them a tree of their
own, and balances the registers' tree against it with chains of delay
buffers, all of the largest cell in the list (``CTS_BUF_LIST``). Every one
of them toggles in idle.

``make tree-trial`` builds the tree alone on P11's placed database with the
arguments in ``TRIAL_ARGS`` (``trials.mk``, ``flow/scripts/tree_trial.tcl``),
and runs this estimate on the result with placement-estimated parasitics.
The stock trial equals the routed figure (31.4% against W10's 31.3%), so
the trials can be compared with each other; none of them is routed, and the
arrivals and slack below are before any timing repair.

.. list-table:: Tree trials on the partition (runs/W12/tree_trials.txt, runs/W17/tree_trials.txt)
   :header-rows: 1

   * - Run
     - Tree builder arguments besides the flow's
     - Cells above the gates, core_clk / rx_clk
     - core_clk registers at SS, ps
     - Setup at SS before repair, ps
     - Idle / load, mW
     - Idle over load
   * - W12
     - the flow's list, ``BUFx24``, ``BUFx16f``, ``BUFx12f``
     - 136 / 63
     - 212.5 to 249.1 (36.6)
     - -23.5
     - 4.680 / 14.902
     - 31.4%
   * - W13
     - list ``BUFx12f``, ``BUFx8``, ``BUFx6f``, ``BUFx4f``
     - 153 / 68
     - 190.5 to 233.5 (42.9)
     - -8.8
     - 3.158 / 11.855
     - 26.6%
   * - W14
     - W13's list, gates clustered ten at a time within 60 um
       (``-macro_clustering_size 10 -macro_clustering_max_diameter 60``)
     - 110 / 63
     - 188.9 to 236.0 (47.1)
     - -5.8
     - 2.712 / 11.409
     - 23.8%
   * - W15
     - list ``BUFx8``, ``BUFx6f``, ``BUFx4f``, gates as W14
     - 96 / 93
     - 203.5 to 270.0 (66.5)
     - -36.9
     - 2.344 / 10.763
     - 21.8%
   * - W17
     - W14 with ``-delay_buffer_derate 0.5``
     - 110 / 63
     - 188.9 to 236.0 (47.1)
     - -5.8
     - 2.712 / 11.409
     - 23.8% (the option changed nothing)
   * - W18
     - W13's list, gates clustered twenty at a time within 80 um
     - 92 / 63
     - 187.0 to 245.2 (58.1)
     - -23.4
     - 2.553 / 11.250
     - 22.7%
   * - W19
     - W14 with ``-no_insertion_delay``
     - 62 / 43
     - 117.7 to 238.3 (120.6)
     - none
     - 2.195 / 10.892
     - 20.2%
   * - W20
     - W15's list with W18's clusters
     - 78 / 92
     - 205.6 to 278.5 (72.8)
     - -37.0
     - 2.238 / 10.657
     - 21.0%

W14 takes the partition's idle figure from 4.680 to 2.712 mW and its tree
from 602.6 to 361.5 um2 of cells, arrives about 20 ps earlier (which the
top's core_clk window needs), and starts repair from better setup slack,
at 10 ps more register spread. W15 goes further on power, but its
registers spread by 66.5 ps and setup starts 37 ps short. No trial meets
20%: in W14 the clock group still draws 1.996 mW of idle (1.447 mW in the
cells at the partition's own level, mostly the tree's upper buffers), and
the free-running registers 0.558 mW, which the plan lets run.

The partition is now built with W14's settings (``RXB_PORT_TREE``'s
default, ``clustered``). Routed and extracted (E21), it idles at 2.669 mW
against 11.571 mW at full load, 23.1% (W16, ``runs/W16/power_E21.txt``):
the cells at the partition's own level draw 1.409 mW of the idle figure
and the registers on a free clock 0.557 mW, 0.270 mW of that in the 275
registers of ``rxb_pcs_decode``. It still misses 20% by 0.355 mW. The top's
timing on E21's views is in the run record (T21). Built again on the
current RTL (E25), the partition idles at 2.721 mW against 11.601 mW,
23.5% (W22, ``runs/W22/power_E25.txt``). The block on the mended reader
idled at 43.376 mW against 104.852 mW on V13, 41.4% (W24,
``runs/T23/power_W24.txt``). The layout of record, V17, with P16 in each
partition (whose figures equal W22's, W27), idles at 43.285 mW against
104.807 mW, 41.3% (W28, ``runs/E34/power_W28.txt``); of the idle figure
the top's clock network draws 18.214 mW. Before the reader was mended, T21
read 34.8% (W21, before its ECO); since then each reader holds 205
registers on a free clock (23 before), and the memories draw 25.670 mW at
full load against 34.094 mW.

Trials W17 to W20 (``runs/W17/tree_trials.txt``, on P13's placement, which
equals P11's) looked for the rest in the tree. Halving the delay buffers
that balance the gates (``-delay_buffer_derate 0.5``) changed nothing.
Wider clusters of gates give 22.7% (W18), and with the smallest buffers
21.0% (W20), at 58.1 and 72.8 ps of register spread. Only a tree with no
delay buffers at all (W19) reaches 20.2%, because its ungated registers
then arrive at 117.7 ps and the gated ones at up to 238.3 ps: a spread of
120.6 ps, over the 80 ps that a region of the core domain may spread
(DR-9), and still over 20%. No tree setting alone meets the limit within
the skew targets; the rest of the idle figure is the free-running
registers and the tree above the gates, which need the gates placed
higher in the tree or fewer free-running registers.

At the top, loading the allocator, queue and occupancy
registers only with a valid signal lets synthesis gate them, as it did for the
partition's CRC and deframer registers after W1, and gating the link RAMs'
clock with their accesses would remove about 6 mW of idle if the memories
draw clock power as the model does. The 275 registers of ``rxb_pcs_decode``
are the rx input registers and must stay free.

What is left out
----------------

* W4's and W6's parasitics are estimated from placement. Only the partition
  has been measured from a routed database and its SPEF (W7), and W7 reports
  457 drivers without parasitics in the SPEF.
* W5 has no clock tree at either level, and the partitions in it are W3's.
* Activity comes from a zero-delay simulation, so glitches are not counted.
* Leakage is at the typical corner's 0 °C and would be higher when hot.
* Ports 1 to 3 are taken to draw the same as port 0.
* The memories' figures come from the platform's fake Liberty models. Under
  load in W5 they give 1.74 mW for each ``fakeram_256x64`` and 3.16 mW for
  each link RAM, against the 4 mW and 2 mW of the IR-drop budget.
