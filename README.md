# Jesi-RXB

Jesi-RXB is the receive buffer of four 100G Ethernet ports in a 51.2 Tb/s
switch, built on ASAP7 at 1.125 GHz. Each port partition decodes two 66-bit
PCS blocks a cycle, checks CRC-32 and the link-level retry sequence number,
acknowledges every frame to its partner, turns received PAUSE and PFC frames
into pause timers, and cuts frames into 64-byte cells. The top holds the
cells in 32 KB of SRAM (sixteen 256x64 banks in eight bank pairs, with a
512-entry link table in two 256x32 macros), keeps 32 linked queues, drives
per-priority XOFF from one occupancy engine, and serves four fabric read
ports at line rate. The design has two levels: the top `jesi_rxb` and one
hardened partition `rxb_port`, placed four times.

![Routed top jesi_rxb after its two ECO rounds and Vt swap (runs T24, E30, E31 and V16): memory row above, four partitions below](runs/E30/jesi_rxb_routed_V16.png)

**Status: not signed off.** The layout of record is the one that `make
gds` builds from an empty build folder (runs P15, T24, E30, E31 and V16
in runs/README.rst): the partition `rxb_port` with its two ECO rounds,
the top `jesi_rxb` placed on the partition's early views, its two ECO
rounds and its Vt swap. The partition's full `signoff run` gives SIGNOFF
PASS with 26 checks (S41, setup +31.2 ps, hold +10.0 ps), every
gate-level run of the bench passing on the routed netlist. Its idle power
(23.5% of full load, W25) stays open in `signoff/pending`, since the
command does not judge it.

On the top, the full `signoff run` gives SIGNOFF OPEN with 27 checks
passed (S45 on V16): slack at every mode and corner (setup +13.4 ps, hold
+9.9 ps, with removal and scan outputs), the equivalence of the final
netlist with the synthesised one, routing, LVS, parasitics, clocks,
crossings, power, IR, the RTL comparison, the gate-level simulation,
bench, coverage and mutants. Open, in `signoff/pending`: 50 pins over the
slew limit at SS (worst 606.9 ps against 320), and the 2 M6.W.3 markers
that drc finds in the windows that it runs. The trunk report (K26) meets
every skew target (regions within 50.6 ps, the core domain 325.3 to 399.7
ps, skew 74.4 ps, taps within 4.8 ps); the DR-9 window of 250 to 350 ps
and the top's insertion delay of 350 ps stay missed. Flat timing across
the hierarchy passes at every corner (F11: setup +13.4 ps, hold +9.9 ps),
and every scan chain shifts (X27). The block idles at 41.3% of full load
(W26), against 20%.

## RTL freeze

The RTL was frozen at commit 65e92cb, which added the 1,024-cycle hold-off
after a core reset or port start (review row DR-17). Every later change to
`rtl/` needs a reason from a report, a review or a failing test. Coverage
(`make coverage`) is part of `make ci` from the freeze.

Commit bb12344 changed the receive FIFO (`rxb_cdc_fifo`), which holds its
write pointer through an rx reset, so that the core side never reads a word
that the pointer did not publish (unit test `tb_rx_flush`, which fails at
970c5f1). The partition was built again from it (P14 in runs/README.rst).
Commits 22952ed to d5c7738 changed the reader (`rxb_reader`), which keeps
the next frame's choice open until its first beat is offered and chooses
again when the choice has gone stale, so that a fabric stall never starts a
frame on an old choice (the bench's `priority` run, whose stall cases fail
at 9ff52ec, the commit before). The three commits after 22952ed take the
fabric's ready off the new logic and give the choices' ages no clock gate,
for timing. The reader is in the top, so only the top was built again from
it (T23).

## Targets and results

Run names refer to `runs/README.rst` and `runs/runs.csv`. Slack is in ps,
setup at SS and hold at FF unless the row says otherwise.

| Target | Limit | Result | Run |
| --- | --- | --- | --- |
| Line rate, 64-byte frames on all four ports | 99.5% | 100.00% (S41, S45: bench_line_rate_pct 100) | S41, S45 (`workload`) |
| ACK or NACK after the last PCS block | 24 core cycles | 20 in the workload (S41, S45), at most 23 over every bench run with seeds 1 to 3 at d5c7738 | S41, S45, bench at d5c7738 |
| XOFF after the allocation that crosses the threshold | 6 core cycles | at most 6 (a bound from the ACK of the frame before; the RTL takes 4), `make latency` passes | B2 |
| Line and branch coverage | 90% each | top 98.9% / 98.8%, partition 99.2% / 99.2% (`make coverage` on the hold-off RTL); the sign-off's own coverage check passes | C4, S2 |
| Setup and hold, routed partition, every mode and corner | 0 | setup +31.2 ps, hold +10.0 ps; sign-off's slack and electrical pass (S41 on P15; S37 on E25 read the same) | S41 |
| Setup, routed top, every mode and corner | 0 | met at every mode and corner after the two ECO rounds and the Vt swap (S45 on V16, +13.4 ps); flat across the hierarchy +13.4 ps at SS (F11). Before the Vt step judged by the extraction: -91.3 ps on V14 (S43), -48.4 ps on V15 (S44), u_occupancy/expected[3][7] into u_regs/rdata[7]. E31 before its swap: -91.7 ps by the flow's timer | S45, F11, S43, S44 |
| Hold and removal, routed top | 0 | met in func and shift at every corner, with removal and scan output hold (worst hold +9.9 ps, S45 on V16); flat: +9.9 ps at FF func, 10.1 ps across the partition pins (F11) | S45, F11 |
| Global-route overflow / detailed-route violations | 0 / 0 | partition: none (P15). T24: no overflow, none after 8 iterations (48 min 12 s on 10 threads). E30: none at its third attempt; E31: none after 5 iterations (20 min 48 s on 10 threads); sign-off's routing finds none (S45) | T24, E30, E31, S45 |
| Insertion delay, top flops and SRAMs / partition flops / rx_clk | 350 / 590 / 350 ps | V16 routed and extracted: top columns and pair gates 325.3 to 399.7 ps (over 350), partitions 343.6 to 398.2 ps (met), rx_clk 165.1 to 189.7 ps (met) (K26). V13 read the same within 3 ps (K24) | K26, K24 (`make trunk-report`) |
| Skew per region / across the core domain / tap spread | 80 / 100 / 40 ps | V16 routed and extracted: columns 39.4 to 50.6 ps, pair gates up to 27.6 ps, partition gates 49.1 ps; domain 74.4 ps; taps 157.2 to 162.0 ps, spread 4.8 ps; all met (K26) | K26, K24 |
| Idle standard-cell power | 20% of full load | 23.5% on the routed partition (W25 on P15, as W22 on E25; 23.1% on E21, W16; 31.3% with the earlier tree, W10) and 41.3% for the block on V16 (W26: 43.254 mW idle, 104.773 mW at full load; 41.4% on V13, W24), led by the clock trees. Tree trials: no tree setting meets 20% within the skew targets (W12 to W20) | W26, W25, W22, W16, W10, W17 to W20 |
| Partition utilisation | 56% | 52.60% (5,301.2 um2 of cells in a 129.6 x 77.76 um core, P15) | M18, M17 (`make measure`) |
| Channels between partitions | at most 12 um | 8.64 um (met) | M18 (`make measure`) |
| SLVT share of cells | 35% | 25.51% routed partition (P15), 16.30% top (V16: 8,287 of 50,830 cells) (M18) | M18 (`make measure`) |
| Static IR drop | 3% per rail (2% top, 1% partition) | V16: sign-off's ir passes (S45); partition within its 1% (S41) | S45, S41 |
| Cells | plan 24,000 and 19,000 | 32,114 routed partition (P15, M18); top 41,831 after synthesis, 50,830 standard cells routed on V16 (M18) | M18, S45 |
| Mutants caught | 85% of 30, 70% of 20 | top: both bars pass with survivors 90 and 100 alone (S45); partition 29/30 and 20/20 (S41) | S45, S41 |
| No control output unknown after reset | 0 | 29 passed, 0 failed | R19 (`make reset-sim`) |
| Gate-level simulation, routed top | every bench run | V16: 24 of 24, synthesised and routed (S45); V14 too (S43). Partition on P15: 24 of 24 (S41) | S45, S43, S41 |
| RTL comparison, top | every register, output and macro input | V16: 7 of 7 (S45); equivalence of the final netlist with the synthesised one: 6 of 6 (S45, and S42 on T24) | S45, S42 |
| Scan shift through every chain | every chain | partition 8 of 8 on P15, top 48 of 48 on V16 (X27); a planted break is caught at each level | X27 (`make scan-sim`) |
| Protocol models | no error | retry 5.7 million states, buffer 320,448 states, both pass | `make model` |

## Using the repository

The test command is `make ci`.

| Command | What it does |
| --- | --- |
| `make ci` | The landing checks: model tests, reset simulation, unit benches of the rx path and the partition, `signoff run --only lock,design,bench,mutants` at both levels, coverage, the partition through global placement with its floorplan and scan checks, `signoff run --early` at both levels, and the scan shift simulation of the placed partition. About 30 minutes on 15 cores |
| `make signoff` | Both levels to GDS (`make gds`: the partition's tree and early views, then its route, ECO and routed views beside the top's flow on the early views, then the top's GDS, its two ECO rounds, its slew ECO and its Vt swap), `signoff run` of each level, and the project's checks below (flat timing, trunk report, M6 check, measures, scan and reset simulations). Thread counts: `PORT_CORES` (5) and `TOP_CORES` (10), pinned to the counts that the layout of record was built with, since the detailed router's result depends on them, and `SIGNOFF_CORES` for the sign-off runs, which write `runs/signoff.csv`. Its last steps include `make trunk-report`, which fails on the DR-9 window (a listed miss, `signoff/pending`), so the command ends with an error |
| `make final-port`, `make eco-port`, `make abstract-port` | The partition to GDS, its timing ECO in two rounds (variants `eco1` and `eco`), and its LEF, Liberty (one session a corner) and GDS for the top |
| `make abstract-port-early` | The partition's views from its tree stage, for the top's flow |
| `make cts-top`, `make route-top`, `make final-top`, `make eco-top`, `make eco2-top`, `make slew-top`, `make vt-top` | The top's clock trees and route on the early views (on the routed views with `TOP_PLACE_VIEWS=build/rxb_port/views`, as for T23), its fill, final report and GDS on the routed views, its timing ECO, a second ECO round on the first one's routed result (variant `eco2`), the slew ECO on the second round's routed and extracted result (variant `slew`), and the Vt swap on the slew ECO's result (variant `vt`, the layout of record) |
| `make m6-width` | Every M6 rectangle of the top's final database against M6.W.3 (no height of 2 to 20 times the minimum width in even steps), over the whole die; `make m6-width-test` plants bad shapes and sees the check fail |
| `make eco-open-top` | Routes again the nets named in `RXB_ECO_OPEN_NETS` on the top ECO's filled database, as the variant `fix` (sign-off with `-D variant=fix`). Written for E22's open tap net, it runs at f465d75 on E22's database and is outside `make gds` and CI |
| `make flat-timing`, `make trunk-report` | Flat timing across the hierarchy in sta, and the core_clk trunk against its targets, on the routed levels |
| `make measure`, `make latency` | Utilisation, channels and SLVT share of the final databases; ACK and XOFF latencies from a bench run |
| `make coverage` | Line and branch coverage of the bench at both levels |
| `make bench` | The testbench on the RTL at both levels through `signoff` |
| `make place-port`, `make place-top` | The flow through placement (doc/flow.rst) |
| `make congestion-top` | Global-route congestion of the placed top |
| `make model` | The Murphi protocol models (Debian package `rumur`, installed by the target; outside CI) |
| `make test-model` | The Python reference model's tests |
| `make reset-sim`, `make scan-sim` | The four-state reset simulation, and the scan shift simulation through every chain of both levels (`SCAN_STAGE`, `SCAN_LEVELS`) |
| `make unit` | The unit benches of the RTL units |
| `make tree-trial` | The tree builder alone on the partition's placed database with `TRIAL_ARGS`, then the idle and load power of the result (doc/power.rst); `RXB_PORT_TREE` chooses the partition's tree: `clustered` (the default, trial W14) or `stock` (P11's) |
| `make images` | The layout pictures in runs/images (needs KLayout) |

Tools: the machine's `signoff` command is the project's sign-off and is
required. The flow needs OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys,
OpenROAD, Verilator 5, Icarus Verilog 13, KLayout and the ASAP7 platform.
The Python tests need pytest, which `.ci/run` installs.

## Open items

The rows of `signoff/pending` give the figures. In short:

- Slew: on V16, 50 pins at SS, 49 at TT and 48 at FF are over the limit
  of 320 ps (S45; worst 606.9 ps at `pin_cell_data[220]$_DFFE_PP_/D`,
  then 537.6 ps at `u_regs/_1927_/B`). The ECO rounds plan their repairs
  on placement estimates of the nets that they change, and the router's
  detours in the crowded channel between the partitions and the memory
  row are longer: E31's session found 88 violations and added 23
  buffers on 86 nets, and V14 had 63 pins over. Which of the remaining
  nets detour was not traced net by net.
- drc: 2 M6.W.3 markers (a vertical M6 width that is an even
  multiple of the minimum) at (492.46, 88.98) and (492.96, 88.98) um on
  V16 (S45), in the 157 of 784 windows that it runs. The top's drc checks a sample of windows drawn by
  its seed; the rest of the die is not checked.
- The core_clk window of 250 to 350 ps (DR-9) is missed by 24,540 of
  26,164 sinks (325.3 to 399.7 ps, K26), although every skew target is
  met.
- Idle power is 23.5% of full load in the partition (W25 on P15) and
  41.3% for the block on V16 (W26: 43.254 mW against 104.773 mW, of
  which the top's clock network draws 18.185 mW idle), against 20%. Tree trials (W12 to W20) find
  no tree setting that meets 20% within the skew targets (doc/power.rst).
- The tree stage of T24 needed 4,559 hold buffers for 3,462 endpoints
  (T23 on the routed views: 4,267), mostly on the partitions' `pcs_data`
  pins: the partition's view asks for hold after its `rx_clk` pin there,
  and at the top no register is on `rx_clk0` to `rx_clk3`, so the PCS
  inputs count from the clock port's edge while the partition counts
  them from its registers. The two levels' budgets for those inputs do
  not match (runs/README.rst, T21).
- Stages that the layout of record does not need stay in the tree,
  outside `make gds` and CI: `make eco-open-top` (variant `fix`), written
  for E22's open tap net, runs at f465d75 on E22's database.
  `RXB_ECO_REROUTE_ALL` and `RXB_ECO_FULL_GRT`, with which E26 was made,
  are off in the top's config.
- Mutants: at the top 90 ('!inject' stuck at 1 in port 1's cell stage
  flush) and 100, and in the partition 25, survive the sign-off's draw,
  and the bars pass (S45, S41). The testbench document gives the reason
  each escapes: each is argued there to change no output under the inputs
  that the specification allows. That is reasoning, not a proof.
- When the reader drops a stale choice, it reads the dropped cells' link
  entries again, so a parity error in one of them is reported twice.
- The layout of record was built by `make gds PORT_CORES=5
  TOP_CORES=10` from an empty build folder at 4d055ea, with its steps
  rerun as make targets after each flow fix, on the same thread counts:
  the top's tree stage onwards (`make route-top`) at d013b4d, `make
  final-top` and `make eco-top` at d013b4d, `make eco2-top` with the
  same scripts, and `make vt-top` at b427d4c (runs/README.rst, P15 to
  V16). The whole
  of `make signoff` has not run as one command at b427d4c. The detailed
  router's result depends on its thread count, so the Makefile pins
  `PORT_CORES` to 5 and `TOP_CORES` to 10; other counts give another
  layout, whose figures have not been measured.

## Documents

| Document | Contents |
| --- | --- |
| doc/interface.rst | Ports, registers, ring, frame classes, retry, resets and partition pins |
| doc/spec.rst | Levels, units, buffer, clocking, floorplan, budgets and unit rules |
| doc/design_review.rst | The review of the plan and the test or run that covers each case |
| doc/testbench.rst | The test plan |
| doc/models.rst | The protocol models |
| doc/flow.rst | The physical flow |
| doc/power.rst | The idle and full-load power estimate |
| runs/ | The table of runs and a record of each run that decided something |
