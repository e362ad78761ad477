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

![Routed top jesi_rxb before its ECO (run T23): memory row above, four partitions below](runs/T23/jesi_rxb_routed.png)

**Status: not signed off.** The reader changed at 22952ed to d5c7738 (see
below), and the top was built again from it as T23, this time on the
routed partition views. The partition `rxb_port` (P14 with its two ECO
rounds E24 and E25) is signed off on the mended reader: its full `signoff
run` gives SIGNOFF PASS with 26 checks (S35, setup +31.2 ps, hold
+10.0 ps), every gate-level run of the bench passing on the routed
netlist. Its idle power (23.5% of full load, W22) stays open in
`signoff/pending`, since the command does not judge it.

The top `jesi_rxb` was routed as T23 to 3 router violations, and its
trunk report (K23) meets every skew target for the first time since T21:
every region within 51.3 ps (limit 80), the core domain 320.6 to 398.8 ps
(skew 78.1 ps, limit 100), the taps within 7.5 ps. On T23 before its ECO
(S36a), LVS, parasitics, clocks, crossings, IR and 17 checks pass; setup
misses by 108.0 ps on 40 endpoints (bank-pair select into reader 0's
FIFO), hold by 7.8 ps in func and 139.3 ps in shift, removal by 57.7 ps,
scan output hold by 47.8 ps, 475 pins miss the slew limit at SS, and the
router's 3 spacing markers stand. The RTL comparison (S36d, 7 of 7) and
the gate-level simulation (S36e, 24 of 24) pass on it, and drc finds 4
markers in the windows that it runs (S36e). The ECO that
repairs the misses (`make eco-top`) did not finish in this session (see
Open items). The RTL-level checks at ad0d0af pass (S36c: bench 20 of 20, coverage,
mutants). The DR-9 window of 250 to 350 ps stays missed.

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
| Line rate, 64-byte frames on all four ports | 99.5% | 100.00% on the mended reader (S35, S36c: bench_line_rate_pct 100) | S35, S36c (`workload`) |
| ACK or NACK after the last PCS block | 24 core cycles | 20 in the workload (S35, S36c), at most 23 over every bench run with seeds 1 to 3 at d5c7738 | S35, S36c, bench at d5c7738 |
| XOFF after the allocation that crosses the threshold | 6 core cycles | at most 6 (a bound from the ACK of the frame before; the RTL takes 4), `make latency` passes | B2 |
| Line and branch coverage | 90% each | top 98.9% / 98.8%, partition 99.2% / 99.2% (`make coverage` on the hold-off RTL); the sign-off's own coverage check passes | C4, S2 |
| Setup and hold, routed partition, every mode and corner | 0 | setup +31.2 ps, hold +10.0 ps; sign-off's slack and electrical pass (S35 on P14/E25) | S35 |
| Setup, routed top, every mode and corner | 0 | T23 before its ECO: -108.0 ps at SS on 40 endpoints, bank-pair select in g_group[0] into reader 0's FIFO, and -4.2 ps at the output fab0_err (S36a); its ECO did not finish. E26, T22 after its ECO: -25.6 ps (S31a). E22, T21 after its ECO: -11.3 ps (S26a) | S36a, S31a, S26a |
| Hold and removal, routed top | 0 | T23 before its ECO: func -7.8 ps at FF (10 endpoints, fab3_pri_en into the reader's register), shift -139.3 ps at SS (u_ring/req into u_regs's synchroniser), removal -57.7 ps in shift, scan output hold -47.8 ps (S36a). E26 after its ECO: -6.0 ps (S31a). E22: func -2.4 ps, shift -7.4 ps (S26a) | S36a, S31a, S26a |
| Global-route overflow / detailed-route violations | 0 / 0 | partition: none (P14, E25). T23: no overflow (18 min 26 s on 11 threads), 3 violations after the router's 20 iterations (1 h 20 min on 13 threads), M3 and M4 spacing against VDD in g_group[0]; sign-off's routing finds the same 3 (S36a). E26: 2 M6 spacing markers (S31a) | T23, S36a, S31a |
| Insertion delay, top flops and SRAMs / partition flops / rx_clk | 350 / 590 / 350 ps | T23 routed and extracted: top 320.6 to 394.4 ps (over 350), partitions 342.1 to 398.8 ps (met), rx_clk 165.1 to 189.7 ps (met) (K23). E26: top up to 463.0 ps (K22). T21: top up to 439.1 ps (K19) | K23, K22, K19 (`make trunk-report`) |
| Skew per region / across the core domain / tap spread | 80 / 100 / 40 ps | T23 routed and extracted: columns 42.4 to 51.3 ps, pair gates up to 27.6 ps, partition gates 49.1 ps; domain 78.1 ps; taps 156.7 to 164.2 ps, spread 7.5 ps; all met (K23). E26: column 1 95.4 ps, domain 124.4 ps (K22). T21: domain 87.0 ps (K19) | K23, K22, K19 |
| Idle standard-cell power | 20% of full load | 23.5% on the routed partition (W22 on E25; 23.1% on E21, W16; 31.3% with the earlier tree, W10) and 34.8% for the block (W23 on E26 with E25 partitions; W21 on T21 the same; not measured on T23), led by the clock trees. Tree trials: no tree setting meets 20% within the skew targets (W12 to W20) | W22, W23, W16, W21, W10, W17 to W20 |
| Partition utilisation | 56% | 52.60% (5,301.2 um2 of cells in a 129.6 x 77.76 um core, E25); E21 52.46% (M13) | M15, M13 (`make measure`) |
| Channels between partitions | at most 12 um | 8.64 um (met) | M15 (`make measure`) |
| SLVT share of cells | 35% | 25.51% routed partition (E25), 17.57% top (E26, not measured on T23) (M15); 25.40% and 17.73% on E21 and T21 (M13) | M15, M13 (`make measure`) |
| Static IR drop | 3% per rail (2% top, 1% partition) | T23: sign-off's ir passes (S36a); partition within its 1% (S35) | S36a, S35 |
| Cells | plan 24,000 and 19,000 | 32,114 routed partition (E25, M15); top 41,831 after synthesis on the mended reader (S36a), 49,112 standard cells on E26 (M15) | M15, S36a |
| Mutants caught | 85% of 30, 70% of 20 | top: both bars pass with survivors 90 and 100 alone (S36c, on the mended reader); partition 29/30 and 20/20 (S35) | S36c, S35 |
| No control output unknown after reset | 0 | 29 passed, 0 failed | R16 (`make reset-sim`) |
| Gate-level simulation, routed top | every bench run | T23 before its ECO: 24 of 24, synthesised and routed (S36e). Partition on E25: 24 of 24 (S35). Top on E26: 24 of 24 (S31b) | S36e, S35, S31b |
| RTL comparison, top | every register, output and macro input | T23 before its ECO: 7 of 7 (S36d). E26: 7 of 7 (S31b) | S36d, S31b |
| Scan shift through every chain | every chain | partition 8 of 8 on E25 (X23); top 48 of 48 on E26 (X24), not run on T23; a planted break is caught at each level | X23, X24 (`make scan-sim`) |
| Protocol models | no error | retry 5.7 million states, buffer 320,448 states, both pass | `make model` |

## Using the repository

The test command is `make ci`.

| Command | What it does |
| --- | --- |
| `make ci` | The landing checks: model tests, reset simulation, unit benches of the rx path and the partition, `signoff run --only lock,design,bench,mutants` at both levels, coverage, the partition through global placement with its floorplan and scan checks, `signoff run --early` at both levels, and the scan shift simulation of the placed partition. About 30 minutes on 15 cores |
| `make signoff` | Both levels to GDS (`make gds`: the partition's tree and early views, then its route, ECO and routed views beside the top's flow on the early views, then the top's GDS and ECO), `signoff run` of each level, and the project's measures below. Thread counts: `PORT_CORES`, `TOP_CORES`, and `SIGNOFF_CORES` for the sign-off runs, which write `runs/signoff.csv` |
| `make final-port`, `make eco-port`, `make abstract-port` | The partition to GDS, its timing ECO in two rounds (variants `eco1` and `eco`), and its LEF, Liberty (one session a corner) and GDS for the top |
| `make abstract-port-early` | The partition's views from its tree stage, for the top's flow |
| `make cts-top`, `make route-top`, `make final-top`, `make eco-top`, `make eco2-top` | The top's clock trees and route on the early views (on the routed views with `TOP_PLACE_VIEWS=build/rxb_port/views`, as for T23), its fill, final report and GDS on the routed views, its timing ECO, and a second ECO round on the first one's routed result (variant `eco2`; sign-off with `-D variant=eco2`) |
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

- T23, the top on the mended reader, misses setup, hold, removal, scan
  output hold and slew before its ECO (S36a). Its ECO (`make eco-top`),
  which routes every signal net again and so takes about as long as the
  detailed route (1 h 20 min on 13 threads), was stopped after its
  functional session, since it could not finish in the session. A faster
  round that routes only the changed nets (`make eco-top
  RXB_ECO_REROUTE_ALL=0 RXB_ECO_FULL_GRT=0`, E27) did not finish either.
  Both sessions read +37.2 ps of setup and -1.0 ps of hold on their
  estimates with the margins raised from E26's errors (doc/flow.rst).
- T23's detailed route left 3 spacing markers against VDD at about
  (134.66, 134.2 to 134.7) um in `g_group[0]`, and sign-off finds the same
  3. The repair stage `make eco-open-top` (variant `fix`) was written for
  E22's open tap net and runs at f465d75 on E22's database; T23 does not
  need it, and it is not part of `make gds` or CI. The same holds for
  `make eco2-top`, a second round written for E26, which runs at 9ff52ec
  on E26's database and was never run.
- The tree stage of T23 needed 4,267 hold buffers (T22: 2,256 on the
  early views), mostly on the partitions' `pcs_data` pins: the partition's
  view asks for hold after its `rx_clk` pin there, and at the top no
  register is on `rx_clk0` to `rx_clk3`, so the PCS inputs count from the
  clock port's edge while the partition counts them from its registers.
  The two levels' budgets for those inputs do not match (runs/README.rst,
  T21).
- The core_clk window of 250 to 350 ps (DR-9) is missed by 24,549 of
  T23's 26,164 sinks (K23), although every skew target is met.
- Idle power is 23.5% of full load in the partition (W22 on E25) and
  34.8% for the block (W23 on E26), against 20%. Tree trials (W12 to W20) find
  no tree setting that meets 20% within the skew targets (doc/power.rst).
- Flat timing was not run on T23. On E26 with E25 (F8) it missed setup by
  25.6 ps at SS and hold by 19.7 ps at FF in func.
- Mutants: at the top 90 ('!inject' stuck at 1 in port 1's cell stage
  flush) and 100 (98 before the reader changed), and in the partition 25,
  survive the sign-off's draw, and the bars pass (S36c, S35). The testbench
  document gives the reason each escapes: each is argued there to change
  no output under the inputs that the specification allows. That is
  reasoning, not a proof.
- When the reader drops a stale choice, it reads the dropped cells' link
  entries again, so a parity error in one of them is reported twice.
- The top's drc checks a sample of windows drawn by its seed; the rest of
  the die is not checked.
- `make signoff` ran as one command from an empty build folder at 1d594ca
  (P8, T16) and stopped with an error at the top's ECO (E16). Since then
  the same steps have run as separate make targets and ORFS steps, as
  runs/README.rst records for each run. T23's tree and global route ran on
  11 threads and its detailed route as ORFS steps from the global-route
  database on 13; E25 ran on 5 threads. The partition's results predate
  af2fa3c, which changed the ECO scripts for the top's settings alone, so
  `make` now runs the partition's ECO again before the top's final steps.
- The top's scan shift, flat timing, measures and power were not run on
  T23.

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
