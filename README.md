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

![Routed top jesi_rxb (run T21): memory row above, four partitions below](runs/T21/jesi_rxb_routed.png)

**Status: not signed off.** The RTL is frozen at commit 65e92cb (see
below). The partition `rxb_port` is signed off: its full `signoff run` on
the layout built with the clustered clock tree (P13 with its ECO E21,
`RXB_PORT_TREE=clustered`, now the default) gives SIGNOFF PASS with 26
checks (S24, setup +36.8 ps, hold +3.4 ps), every gate-level run of the
bench passing on the routed netlist. Its idle power (23.1% of full load,
W16; 31.3% with the earlier tree, W10) stays open in `signoff/pending`,
since the command does not judge it. The earlier partition P11/E19 passed
in the same way (S21).

The top `jesi_rxb` was last routed as T21 (the same flow as T20, on the
clustered partition E21's views), to fill and GDS with no router violation
(detailed route 1 h 07 min on 10 threads), and its ECO E22 was routed to
no router violation as well. Before the ECO, the sign-off run of the
layout and timing checks (S25) passes 17 checks, clocks among them (port
skew 36.3 ps, clock slew 47.9 ps at TT). After it (S26a), setup misses by
11.3 ps on 2 endpoints, hold by 2.4 ps in func (4 endpoints) and 7.4 ps
in shift, scan output hold by 14.7 ps, with 11 slew pins at SS; but E22's
route left the trunk's tap net `core_clk_tap3` open at one bank-pair
gate, so routing, LVS and parasitics fail. A scripted repair stage for
such nets (`make eco-open-top`, variant `fix`) is written; see Open items
for where it stands. The RTL-level and gate-level checks on E22 (S26b):
design, bench (20 of 20), coverage, gatesim (24 of 24), mutants and the
RTL comparison pass, and drc finds nothing in the windows that it runs. The trunk
report on T21 (K19) meets the tap spread, every region's skew and the
domain skew (87.0 ps), and leaves the window of 250 to 350 ps (DR-9)
missed by every sink (352.1 to 439.1 ps). Each miss is a row in
`signoff/pending`.

## RTL freeze

The RTL was frozen at commit 65e92cb, which added the 1,024-cycle hold-off
after a core reset or port start (review row DR-17). Every later change to
`rtl/` needs a reason from a report, a review or a failing test. Coverage
(`make coverage`) is part of `make ci` from the freeze.

## Targets and results

Run names refer to `runs/README.rst` and `runs/runs.csv`. Slack is in ps,
setup at SS and hold at FF unless the row says otherwise.

| Target | Limit | Result | Run |
| --- | --- | --- | --- |
| Line rate, 64-byte frames on all four ports | 99.5% | 100.00% | bench at b14bfee (`workload`) |
| ACK or NACK after the last PCS block | 24 core cycles | 20 in the workload, 23 over all runs | bench at b14bfee, `make latency` at aedbb99 |
| XOFF after the allocation that crosses the threshold | 6 core cycles | at most 6 (a bound from the ACK of the frame before; the RTL takes 4), `make latency` passes | B2 |
| Line and branch coverage | 90% each | top 98.9% / 98.8%, partition 99.2% / 99.2% (`make coverage` on the hold-off RTL); the sign-off's own coverage check passes | C4, S2 |
| Setup and hold, routed partition, every mode and corner | 0 | setup +36.8 ps, hold +3.4 ps; sign-off's slack and electrical pass (S24 on P13/E21; S21 on P11/E19: +22.8 ps, +1.1 ps) | S24, S21 |
| Setup, routed top, every mode and corner | 0 | E22, T21 after its ECO: -11.3 ps at SS on 2 endpoints (S26a). T21 before its ECO: -35.3 ps at SS on 11 endpoints (S25; flat -35.3 ps, F7). T20 before its ECO: met at every corner, +19.6 ps at SS (S23). T19 before its ECO: -393.8 ps at SS on 1,604 endpoints (S22). T13 after its ECO and Vt swap: -101.2 ps (12 endpoints) | S26a, S25, F7, S23, S22, S14 |
| Hold and removal, routed top | 0 | E22 after the ECO: func -2.4 ps at FF (4 endpoints), shift -7.4 ps (5), scan output hold -14.7 ps (12), removal met (S26a). T21 before its ECO: func -26.0 ps at FF (180 endpoints), shift hold -158.7 ps at SS (74), removal -51.3 ps on 2 reset synchroniser pins, scan output hold -88.4 ps at FF (S25); flat -32.3 ps (FF func) and -54.9 ps (SS shift) (F7). T20 before its ECO: -11.6 ps (func), -141.0 ps (shift) (S23). T13 after its ECO and Vt swap: func met, shift -6.0 ps | S26a, S25, F7, S23, S14 |
| Global-route overflow / detailed-route violations | 0 / 0 | partition: none (P11, P13). T21: no overflow (17 min 53 s), 0 violations (1 h 07 min on 10 threads), sign-off's routing passes (S25). T20: no overflow, 0 violations after the 14th iteration (3 h 01 min on 12 threads) (S23). T19: 2 spacing violations left by the router (S22) | T21, S25, T20, S23, S22 |
| Insertion delay, top flops and SRAMs / partition flops / rx_clk | 350 / 590 / 350 ps | T21 routed and extracted: top 357.2 to 439.1 ps (over 350), partitions 352.1 to 398.6 ps (met), rx_clk 167.3 to 197.1 ps (met) (K19). T20: top 337.1 to 425.1 ps, partitions 369.4 to 413.9 ps (K17). T19: partitions 536.5 to 578.8 ps (K16) | K19, K17, K16 (`make trunk-report`) |
| Skew per region / across the core domain / tap spread | 80 / 100 / 40 ps | T21 routed and extracted: columns 42.7 to 69.0 ps, pair gates up to 40.0 ps, partition gates 41.6 ps (all met); domain 87.0 ps (met); taps 159.4 to 162.9 ps, spread 3.5 ps (met) (K19). T20: column 2 83.1 ps (over 80), domain 88.0 ps (K17). T19: domain 238.6 ps (K16) | K19, K17, K16 |
| Idle standard-cell power | 20% of full load | 23.1% on the routed partition with the clustered tree (W16 on E21; 31.3% with the earlier tree, W10) and 34.8% for the block (W21, T21 with E21 partitions; 36.8% in W11), led by the clock trees. Tree trials: no tree setting meets 20% within the skew targets (W12 to W20) | W16, W21, W10, W11, W17 to W20 |
| Partition utilisation | 56% | 52.46% (5,286.9 um2 of cells in a 129.6 x 77.76 um core, E21); E19 55.04% (M12) | M13 (`make measure`) |
| Channels between partitions | at most 12 um | 8.64 um (met) | M13 (`make measure`) |
| SLVT share of cells | 35% | 25.40% routed partition (E21), 17.73% on T21 before its ECO (M13); 25.26% and 17.65% on E19 and T20 (M12) | M13, M12 (`make measure`) |
| Static IR drop | 3% per rail (2% top, 1% partition) | T21 before its ECO: 1.67% (S25, met); partition within its 1% (S6, S24); T13 with the G5 grid: VSS 1.67%, VDD 1.98% | S25, S13b, S24 |
| Cells | plan 24,000 and 19,000 | 31,895 routed partition (E21, M13; 32,235 on E6); top 47,554 standard cells on T21 before its ECO (M13), 39,378 after synthesis | M13, S6 |
| Mutants caught | 85% of 30, 70% of 20 | top 30/30 and 18/20, partition 29/30 and 20/20, with the mirrored-port checks and the hold-off rounds of the bench | B4 (`signoff run --only lock,design,bench,mutants` at 9536104), B3, S17 |
| No control output unknown after reset | 0 | 29 passed, 0 failed | R16 (`make reset-sim`) |
| Gate-level simulation, routed top | every bench run | Top on T20: passes 24 of 24, synthesised and routed (S23b); on T19 the same (S22, GS3). partition with the test-mode hold-off rounds: passes on P11/E19 (S20, S21); on P9/E17, built with the old tie, `resync` failed (S18, GS2). Top on T19 (scan_en tie): passes 24 of 24, synthesised and routed, `resync` among them (GS3). Top on T18 (old tie): `resync` fails (S19). Top, earlier benches: passes on the synthesised and routed netlists of T12, T13 and T16, three random starts and all ones (24 of 24 each; T16 with the mirrored-port bench) | GS3, GS1, S13, S17 |
| RTL comparison, top | every register, output and macro input | T16: passes 7 of 7 (8 of 36,343 points on random cycles). T13: passes every item (713 of 713 outputs, 11,200 of 11,208 registers proved, the rest on random cycles); T12 and its ECOs: 2,069 registers differ | S17, S13, GS1 |
| Scan shift through every chain | every chain | partition 8 of 8 on E21 (X20) and top 48 of 48 on T21 before its ECO (X21); on E19 and T20 the same (X19); a planted break is caught at each level | X20, X21, X19 (`make scan-sim`) |
| Protocol models | no error | retry 5.7 million states, buffer 320,448 states, both pass | `make model` |

## Using the repository

The test command is `make ci`.

| Command | What it does |
| --- | --- |
| `make ci` | The landing checks: model tests, reset simulation, unit benches of the rx path and the partition, `signoff run --only lock,design,bench,mutants` at both levels, coverage, the partition through global placement with its floorplan and scan checks, `signoff run --early` at both levels, and the scan shift simulation of the placed partition. About 30 minutes on 15 cores |
| `make signoff` | Both levels to GDS (`make gds`: the partition's tree and early views, then its route, ECO and routed views beside the top's flow on the early views, then the top's GDS and ECO), `signoff run` of each level, and the project's measures below. Thread counts: `PORT_CORES`, `TOP_CORES`, and `SIGNOFF_CORES` for the sign-off runs, which write `runs/signoff.csv` |
| `make final-port`, `make eco-port`, `make abstract-port` | The partition to GDS, its timing ECO, and its LEF, Liberty (one session a corner) and GDS for the top |
| `make abstract-port-early` | The partition's views from its tree stage, for the top's flow |
| `make cts-top`, `make route-top`, `make final-top`, `make eco-top`, `make eco2-top` | The top's clock trees and route on the early views, its fill, final report and GDS on the routed views, its timing ECO, and a second ECO round on the first one's routed result (variant `eco2`; sign-off with `-D variant=eco2`) |
| `make eco-open-top` | Routes again the nets named in `RXB_ECO_OPEN_NETS` on the top ECO's filled database, as the variant `fix` (sign-off with `-D variant=fix`) |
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

- The top's ECO E22 left `core_clk_tap3` open (S26a). `make eco-open-top`
  routes the named nets again on E22's filled database (variant `fix`);
  its runs stopped twice on a pin without access point (DRT-1231) on an
  untouched scan-enable net, and the stage now frees such nets and tries
  again; the third attempt was down from 866 to 717 router violations
  after two iterations (about 15 minutes each) when it was stopped for the
  landing time (E23), so E22 stays the top's latest layout. After the ECO, setup misses by 11.3 ps, hold by 2.4 ps (func) and
  7.4 ps (shift), scan output hold by 14.7 ps, and 11 pins miss the slew
  limit at SS (S26a).
- T21's tree stage needed 4,627 hold buffers (T20: 1,141), nearly all on
  the partitions' `pcs_data` pins: the partition's view asks for 60 to
  86 ps of hold after its `rx_clk` pin there, and at the top no register
  is on `rx_clk0` to `rx_clk3`, so the PCS inputs count from the clock
  port's edge while the partition counts them from its registers. The two
  levels' budgets for those inputs do not match (runs/README.rst, T21).
- E22's drc finds nothing in the 157 of 784 windows that it runs (S26b);
  T20's two M6.W.3 markers (S23b) were never traced, and T20 is gone with
  the earlier machine.
- The core_clk window of 250 to 350 ps (DR-9): every one of T21's 25,528
  sinks arrives later (352.1 to 439.1 ps, K19). The trunk takes about
  160 ps to the taps and the column trees and the partition's own tree
  190 to 280 ps more; the plan holds the partition's own tree to about
  150 ps, and the clustered tree takes about 190 to 240 ps (tree trial
  W14, placement estimates).
- Idle power is 23.1% of full load in the partition built with the
  clustered tree (W16 on E21; 31.3% with the earlier tree, W10) and 34.8%
  for the block (W21, T21 with E21 partitions), against 20%. Tree
  trials (W12 to W20) find no tree setting that meets 20% within the skew
  targets: the rest is the free-running registers and the tree above the
  partition's clock gates. The top's free-running allocator, queue and
  occupancy registers and its link RAMs' clocks are the block's other
  items (doc/power.rst).
- Flat timing of T21 before its ECO with E21 (F7) misses setup by 35.3 ps
  at SS and hold by up to 32.3 ps in func (FF, across the partition pins)
  and 54.9 ps in shift (SS).
- Mutants: at the top 90 ('!inject' stuck at 1 in port 1's cell stage
  flush) and 98, and in the partition 26, survive the sign-off's draw, and
  the bars pass (S22, B4). The testbench document gives the reason each
  escapes: each is argued there to change no output under the inputs that
  the specification allows. That is reasoning, not a proof; the sign-off's
  proof leaves all three undecided.
- The top's drc checks 157 of 784 windows, drawn by its seed; the rest of
  the die is not checked.
- `make signoff` ran as one command from an empty build folder at 1d594ca
  (P8, T16) and stopped with an error at the top's ECO (E16). Since then
  the same steps have run as separate make targets and ORFS steps, as
  runs/README.rst records for each run. T21's detailed route ran as ORFS
  steps from its global-route database on 10 threads (its global route
  had started on 5), and E22 was not given the Vt swap (`make vt-top`),
  so its sign-off runs name `-D variant=eco`.
- Flat timing and the trunk report of E22 were not taken: the flat run was
  stopped to free memory for the repair stage, and the trunk report on E22
  read the open tap net only partly extracted (K20, not used).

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
