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

![Routed top jesi_rxb after its two ECO rounds, its slew ECO and its Vt step (runs T25, E32 to E34 and V17): memory row above, four partitions below](runs/E34/jesi_rxb_routed_V17.png)

**Status: not signed off.** The layout of record is the one that `make
gds` builds (runs P16, T25, E32, E33, E34 and V17 in runs/README.rst): the
partition `rxb_port` with its two ECO rounds, the top `jesi_rxb` placed
on the partition's early views, its two ECO rounds, its slew ECO and its
Vt step. `make signoff SIGNOFF_CORES=13` ran as one command on it. The
partition's `signoff run` gives SIGNOFF PASS with 26 checks (S46, setup
+31.2 ps, hold +10.0 ps), every gate-level run of the bench
passing on the routed netlist. Its idle power (23.5% of full load, W27)
stays open in `signoff/pending`, since the command does not judge it.

On the top, the `signoff run` of `make signoff` gives SIGNOFF FAIL with 27
checks passed (S47 on V17): slack at every mode and corner (setup +31.1
ps, hold +4.2 ps, with removal and scan outputs), the equivalence of the
final netlist with the synthesised one, routing, LVS, parasitics, clocks,
crossings, power, IR, the RTL comparison, the gate-level simulation,
bench, coverage and mutants. Its one failure is drc's own check of the
pending row `jesi_rxb:drc`: drc found no marker in the 157 windows that
it runs, and asks for the row to go. The row was removed, and drc run alone
again without it passes (S48). Open, in `signoff/pending`: 4 pins over the slew limit at SS (worst
610.7 ps against 320; 50 on V16). The
M6 check of the whole die (`make m6-width`, D5) finds no M6 height that
is an even multiple of the minimum. The trunk report (K27) meets every
skew target (regions within 50.9 ps, the core domain 348.0 to 413.1 ps,
skew 65.1 ps, taps within 3.1 ps); the DR-9 window of 250 to 350 ps and
the top's insertion delay of 350 ps stay missed, and every arrival is
later than on V16 (K26: 325.3 to 399.7 ps), since the trunk's M6 wires
are now drawn at the minimum width (taps 172.1 to 175.3 ps against 157.2
to 162.0). Flat timing across the hierarchy
passes at every corner (F12: setup +31.1 ps, hold +10.0 ps), and every
scan chain shifts (X28). The block idles at 41.3% of
full load (W28), against 20%.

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
| Line rate, 64-byte frames on all four ports | 99.5% | 100.00% (S46, S47: bench_line_rate_pct 100) | S46, S47 (`workload`) |
| ACK or NACK after the last PCS block | 24 core cycles | 20 in the workload (S46, S47), at most 23 over every bench run with seeds 1 to 3 at d5c7738 | S46, S47, bench at d5c7738 |
| XOFF after the allocation that crosses the threshold | 6 core cycles | at most 6 (a bound from the ACK of the frame before; the RTL takes 4), `make latency` passes | B2 |
| Line and branch coverage | 90% each | top 98.9% / 98.8%, partition 99.2% / 99.2% (`make coverage` on the hold-off RTL); the sign-off's own coverage check passes | C4, S2 |
| Setup and hold, routed partition, every mode and corner | 0 | setup +31.2 ps, hold +10.0 ps; sign-off's slack and electrical pass (S46 on P16, as S41 on P15) | S46 |
| Setup, routed top, every mode and corner | 0 | met at every mode and corner after the two ECO rounds, the slew ECO and the Vt step (S47 on V17, +31.1 ps); flat across the hierarchy +31.1 ps at SS (F12) | S47, F12 |
| Hold and removal, routed top | 0 | met in func and shift at every corner, with removal and scan output hold (worst hold +4.2 ps, S47 on V17); flat: +10.0 ps at FF func, 10.2 ps across the partition pins (F12) | S47, F12 |
| Global-route overflow / detailed-route violations | 0 / 0 | partition: none (P16). T25: no overflow, none after 8 iterations (1 h 08 min 53 s on 10 threads). E32: none at its third attempt; E33: none after 5 iterations (17 min 25 s); E34: none after 5 iterations (20 min 29 s); sign-off's routing finds none (S47) | T25, E32 to E34, S47 |
| Insertion delay, top flops and SRAMs / partition flops / rx_clk | 350 / 590 / 350 ps | V17 routed and extracted: top columns and pair gates 348.0 to 410.8 ps (over 350), partitions 358.2 to 412.4 ps (met), rx_clk 165.1 to 189.7 ps (met) (K27); V16 read 325.3 to 399.7 ps at the top (K26) | K27, K26 (`make trunk-report`) |
| Skew per region / across the core domain / tap spread | 80 / 100 / 40 ps | V17 routed and extracted: columns 39.2 to 50.9 ps, pair gates up to 27.6 ps, partition gates 49.1 ps; domain 65.1 ps; taps 172.1 to 175.3 ps, spread 3.1 ps; all met (K27) | K27 |
| Idle standard-cell power | 20% of full load | 23.5% on the routed partition (W27 on P16, as W25 on P15; 31.3% with the earlier tree, W10) and 41.3% for the block on V17 (W28: 43.285 mW idle, 104.807 mW at full load; 41.3% on V16, W26), led by the clock trees. Tree trials: no tree setting meets 20% within the skew targets (W12 to W20) | W28, W27, W26, W10, W17 to W20 |
| Partition utilisation | 56% | 52.60% (5,301.2 um2 of cells in a 129.6 x 77.76 um core, P16) | M19 (`make measure`) |
| Channels between partitions | at most 12 um | 8.64 um (met) | M19 (`make measure`) |
| SLVT share of cells | 35% | 25.51% routed partition (P16), 16.24% top (V17: 8,282 of 51,003 cells) (M19) | M19 (`make measure`) |
| Static IR drop | 3% per rail (2% top, 1% partition) | V17: sign-off's ir passes (S47); partition within its 1% (S46) | S47, S46 |
| Cells | plan 24,000 and 19,000 | 32,114 routed partition (P16, M19); top 41,831 after synthesis, 51,003 standard cells routed on V17 (M19) | M19, S47 |
| Mutants caught | 85% of 30, 70% of 20 | top: both bars pass with survivors 90 and 100 alone (S47); partition: survivor 25 alone (S46) | S47, S46 |
| No control output unknown after reset | 0 | 29 passed, 0 failed | R20 (`make reset-sim`) |
| Gate-level simulation, routed top | every bench run | V17: 24 of 24, synthesised and routed (S47). Partition on P16: 24 of 24 (S46) | S47, S46 |
| RTL comparison, top | every register, output and macro input | V17: 7 of 7 (S47); equivalence of the final netlist with the synthesised one: 6 of 6 (S47) | S47 |
| Scan shift through every chain | every chain | partition 8 of 8 on P16, top 48 of 48 on V17 (X28); a planted break is caught at each level | X28 (`make scan-sim`) |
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

- Slew: on V17, 4 pins at SS and 3 at TT and FF are over the limit of
  320 ps (S47; worst 610.7 ps at `slew_relay_xoff_30__114392/A`, then
  514.6 ps at `slew_relay_xoff_27__114375/A`), against 50 on V16. Both
  are inputs of the slew ECO's own buffers on `relay_xoff[30]` and
  `relay_xoff[27]`, which run from x = 328 um to port 3 at x = 552 um:
  the buffers stand 112 and 108 um from their drivers, and the router
  took those legs 330.7 and 292.8 um through M5 and M7 in the channel
  above the partitions. A second pass of the slew ECO on its own
  extraction would see those legs; it was not run.
- The core_clk window of 250 to 350 ps (DR-9) is missed by 26,162 of
  26,164 sinks (348.0 to 413.1 ps, K27), although every skew target is
  met. The arrivals are 13 to 23 ps later than V16's (K26: 325.3 to
  399.7 ps): with `trunk_ndr` at the minimum width on M6, the trunk's M6
  wires have twice the resistance, and the taps come at 172.1 to 175.3
  ps against 157.2 to 162.0. The deck allows a 160 nm M6 wire (five
  times the minimum, in the layer's width table), which would give the
  trunk back a wide wire without an even multiple; it has not been tried.
- Idle power is 23.5% of full load in the partition (W27 on P16) and
  41.3% for the block on V17 (W28: 43.285 mW against 104.807 mW, of
  which the top's clock network draws 18.214 mW idle), against 20%.
  The block's 34.8% of W21 was measured on T21 before its ECO and before
  the reader was mended; since then each reader holds 205 registers on a
  free clock (23 before) and the memories draw 25.670 mW at full load
  against 34.094 mW. The first layout of the mended reader read 41.4%
  (W24 on V13). Tree trials (W12 to W20) find no tree setting that meets
  20% within the skew targets (doc/power.rst).
- The tree stage of T25 needed 4,559 hold buffers for 3,462 endpoints, as T24's, mostly on the
  partitions' `pcs_data` pins: the partition's view asks for hold after
  its `rx_clk` pin there, and at the top no register is on `rx_clk0` to
  `rx_clk3`, so the PCS inputs count from the clock port's edge while
  the partition counts them from its registers. The two levels' budgets
  for those inputs do not match (runs/README.rst, T21).
- Stages that the layout of record does not need stay in the tree,
  outside `make gds` and CI: `make eco-open-top` (variant `fix`), written
  for E22's open tap net, runs at f465d75 on E22's database.
  `RXB_ECO_REROUTE_ALL` and `RXB_ECO_FULL_GRT`, with which E26 was made,
  are off in the top's config.
- Mutants: at the top 90 ('!inject' stuck at 1 in port 1's cell stage flush) and 100, and in the partition 25, survive the sign-off's draw, and the bars pass (S47, S46). The testbench document gives the reason each escapes:
  each is argued there to change no output under the inputs that the
  specification allows. That is reasoning, not a proof.
- When the reader drops a stale choice, it reads the dropped cells' link
  entries again, so a parity error in one of them is reported twice.
- The layout of record was built stage by stage in one build folder,
  from empty, with the Makefile's pinned thread counts (`PORT_CORES=5`,
  `TOP_CORES=10`): the partition, the top's route and its two ECO rounds
  on the scripts of c03d410, which no later commit changed (the first
  round's route attempts from the third ran by hand with the recipe's own
  commands, after the kernel stopped the third for memory), and its slew
  ECO and Vt step at b2b2785 (runs/README.rst, P16 to V17). `make signoff
  SIGNOFF_CORES=13` then ran as one command at b2b2785 on that folder
  (17:58 to 18:45): it found every stage of `make gds` up to date, and ran
  both sign-offs (S46, S47) and the project's checks (F12, K27, D5, M19,
  X28, R20). `make signoff` has not built the layout from an empty
  folder in one command. The detailed router's result depends on its
  thread count; other counts give another layout, whose figures have not
  been measured.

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
