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

![Routed top jesi_rxb after its ECO (run E26): memory row above, four partitions below](runs/T22/jesi_rxb_routed_E26.png)

**Status: not signed off.** The RTL changed at bb12344 (see below), and
both levels were built again from it on a new machine. The partition
`rxb_port` (P14 with its two ECO rounds E24 and E25) is signed off: its
full `signoff run` gives SIGNOFF PASS with 26 checks (S30, setup +31.2 ps,
hold +10.0 ps), every gate-level run of the bench passing on the routed
netlist. Its idle power (23.5% of full load, W22) stays open in
`signoff/pending`, since the command does not judge it.

The top `jesi_rxb` was routed as T22 on E25's views to fill and GDS with
no router violation (detailed route 1 h 24 min on 10 threads), and its ECO
E26 routed to 0 router violations. On E26 (S31a), LVS and parasitics are
clean and 15 checks pass, clocks among them; setup misses by 25.6 ps on 3
endpoints (the ring node's address into the register block), hold by
6.0 ps on 8 endpoints in func and 9 in shift (partition `cell_data` into
the top's pin registers), 22 pins miss the slew limit at SS, and sign-off
finds 2 M6 spacing markers on the trunk's tap net `core_clk_tap3`, which
the router did not report. The RTL-level and gate-level checks on E26
(S31b): design, bench (20 of 20), coverage, gatesim (24 of 24), mutants
and the RTL comparison pass; drc finds 2 M6.W.3 markers on the same jog
of `core_clk_tap3`. The trunk report on E26 (K22) meets the tap spread but not the domain skew (124.4 ps) nor column 1's
region skew (95.4 ps), and leaves the window of 250 to 350 ps (DR-9)
missed by 24,919 of 25,532 sinks. Each miss is a row in
`signoff/pending`.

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
| Line rate, 64-byte frames on all four ports | 99.5% | 100.00% on the mended reader (S30, S31b: bench_line_rate_pct 100); 100.00% at b14bfee | S30, S31b, bench at b14bfee (`workload`) |
| ACK or NACK after the last PCS block | 24 core cycles | 20 in the workload (S30 on the mended RTL), 23 over all runs at aedbb99 | bench at b14bfee, `make latency` at aedbb99 |
| XOFF after the allocation that crosses the threshold | 6 core cycles | at most 6 (a bound from the ACK of the frame before; the RTL takes 4), `make latency` passes | B2 |
| Line and branch coverage | 90% each | top 98.9% / 98.8%, partition 99.2% / 99.2% (`make coverage` on the hold-off RTL); the sign-off's own coverage check passes | C4, S2 |
| Setup and hold, routed partition, every mode and corner | 0 | setup +31.2 ps, hold +10.0 ps; sign-off's slack and electrical pass (S30 on P14/E25; S24 on P13/E21: +36.8 ps, +3.4 ps) | S30, S24 |
| Setup, routed top, every mode and corner | 0 | E26, T22 after its ECO: -25.6 ps at SS on 3 endpoints, u_ring/addr into u_regs (S31a). T22 before its ECO: -2.5 ps at SS on 10 endpoints (S29). E22, T21 after its ECO: -11.3 ps (S26a). T20 before its ECO: met, +19.6 ps (S23) | S31a, S29, S26a, S23 |
| Hold and removal, routed top | 0 | E26 after its ECO: -6.0 ps at FF on 8 endpoints in func and 9 in shift (partition cell_data into the top's pin_cell_data registers); removal and scan output hold met (S31a). T22 before its ECO: func -37.7 ps at FF (235 endpoints), shift -148.0 ps at SS, removal -32.1 ps, scan output hold -74.4 ps (S29). E22: func -2.4 ps, shift -7.4 ps (S26a) | S31a, S29, S26a |
| Global-route overflow / detailed-route violations | 0 / 0 | partition: none (P14, E25). T22: no overflow (21 min 35 s on 5 threads), 0 violations (1 h 24 min on 10 threads), sign-off's routing clean (S29). E26, its ECO: router 0 violations, but sign-off finds 2 M6 spacing markers on the tap net core_clk_tap3 (S31a). E22 left the same net open (S26a) | T22, S29, E26, S31a, S26a |
| Insertion delay, top flops and SRAMs / partition flops / rx_clk | 350 / 590 / 350 ps | E26 routed and extracted: top 348.7 to 463.0 ps (over 350), partitions 338.6 to 391.1 ps (met), rx_clk 165.1 to 189.7 ps (met) (K22). T21: top 357.2 to 439.1 ps, partitions 352.1 to 398.6 ps (K19) | K22, K21, K19 (`make trunk-report`) |
| Skew per region / across the core domain / tap spread | 80 / 100 / 40 ps | E26 routed and extracted: column 1 95.4 ps (over 80), the other columns 47.4 to 64.9 ps, pair gates up to 49.1 ps, partition gates 49.1 ps; domain 124.4 ps (over 100); taps 151.4 to 154.3 ps, spread 2.9 ps (met) (K22). T22 before its ECO: column 1 109.2 ps, domain 132.1 ps (K21). T21: every region and the domain met (87.0 ps) (K19) | K22, K21, K19 |
| Idle standard-cell power | 20% of full load | 23.5% on the routed partition (W22 on E25; 23.1% on E21, W16; 31.3% with the earlier tree, W10) and 34.8% for the block (W23 on E26 with E25 partitions; W21 on T21 the same), led by the clock trees. Tree trials: no tree setting meets 20% within the skew targets (W12 to W20) | W22, W23, W16, W21, W10, W17 to W20 |
| Partition utilisation | 56% | 52.60% (5,301.2 um2 of cells in a 129.6 x 77.76 um core, E25); E21 52.46% (M13) | M15, M13 (`make measure`) |
| Channels between partitions | at most 12 um | 8.64 um (met) | M15 (`make measure`) |
| SLVT share of cells | 35% | 25.51% routed partition (E25), 17.57% top (E26) (M15); 25.40% and 17.73% on E21 and T21 (M13) | M15, M13 (`make measure`) |
| Static IR drop | 3% per rail (2% top, 1% partition) | E26 and T22: sign-off's ir passes (S31a, S29); T21 1.67% (S25); partition within its 1% (S24, S30) | S31a, S29, S25, S30 |
| Cells | plan 24,000 and 19,000 | 32,114 routed partition (E25, M15); top 49,112 standard cells on E26 (M15), 39,227 after synthesis (S29) | M15, S29 |
| Mutants caught | 85% of 30, 70% of 20 | top 30/30 and 18/20 (S31b on the mended RTL), partition 29/30 and 20/20 (S30), with the mirrored-port checks, the hold-off rounds and the cut frames of the bench | S31b, S30, B4 |
| No control output unknown after reset | 0 | 29 passed, 0 failed | R16 (`make reset-sim`) |
| Gate-level simulation, routed top | every bench run | Top on E26: passes 24 of 24, synthesised and routed (S31b); partition on E25: 24 of 24 (S30). Earlier: top on T20 and T19 24 of 24 (S23b, GS3) | S31b, S30, S23b, GS3 |
| RTL comparison, top | every register, output and macro input | E26: passes 7 of 7 (S31b). T16: 7 of 7; T13: every item | S31b, S17, S13 |
| Scan shift through every chain | every chain | partition 8 of 8 on E25 (X23) and top 48 of 48 on E26 (X24); a planted break is caught at each level | X23, X24 (`make scan-sim`) |
| Protocol models | no error | retry 5.7 million states, buffer 320,448 states, both pass | `make model` |

## Using the repository

The test command is `make ci`.

| Command | What it does |
| --- | --- |
| `make ci` | The landing checks: model tests, reset simulation, unit benches of the rx path and the partition, `signoff run --only lock,design,bench,mutants` at both levels, coverage, the partition through global placement with its floorplan and scan checks, `signoff run --early` at both levels, and the scan shift simulation of the placed partition. About 30 minutes on 15 cores |
| `make signoff` | Both levels to GDS (`make gds`: the partition's tree and early views, then its route, ECO and routed views beside the top's flow on the early views, then the top's GDS and ECO), `signoff run` of each level, and the project's measures below. Thread counts: `PORT_CORES`, `TOP_CORES`, and `SIGNOFF_CORES` for the sign-off runs, which write `runs/signoff.csv` |
| `make final-port`, `make eco-port`, `make abstract-port` | The partition to GDS, its timing ECO in two rounds (variants `eco1` and `eco`), and its LEF, Liberty (one session a corner) and GDS for the top |
| `make abstract-port-early` | The partition's views from its tree stage, for the top's flow |
| `make cts-top`, `make route-top`, `make final-top`, `make eco-top`, `make eco2-top` | The top's clock trees and route on the early views, its fill, final report and GDS on the routed views, its timing ECO, and a second ECO round on the first one's routed result (variant `eco2`; sign-off with `-D variant=eco2`) |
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

- E26, the top after its ECO, misses setup by 25.6 ps (3 endpoints), hold
  by 6.0 ps (8 in func, 9 in shift) and the slew limit on 22 pins at SS
  (S31a). A second ECO round (`make eco2-top`) was not run for lack of
  time: the first round takes about 1 h 30 min on 10 threads.
- Sign-off finds 2 M6 spacing markers on `core_clk_tap3` in E26 (S31a),
  where the ECO's router reported none. E22's ECO left the same net open.
  The repair stage `make eco-open-top` (variant `fix`) was written for
  E22 and runs at f465d75 on E22's database; it never finished (E23), and
  it is not part of `make gds` or CI.
- The tree stage of T22 needed 2,256 hold buffers (T21: 4,627), mostly on
  the partitions' `pcs_data` pins: the partition's view asks for hold
  after its `rx_clk` pin there, and at the top no register is on
  `rx_clk0` to `rx_clk3`, so the PCS inputs count from the clock port's
  edge while the partition counts them from its registers. The two
  levels' budgets for those inputs do not match (runs/README.rst, T21).
- The core_clk window of 250 to 350 ps (DR-9) is missed by 24,919 of
  E26's 25,532 sinks (K22), and the domain skew (124.4 ps) and column 1's
  region skew (95.4 ps) are over their limits; T21 met both skews. Why
  column 1's registers reach 463.0 ps was not traced.
- Idle power is 23.5% of full load in the partition (W22 on E25) and
  34.8% for the block (W23 on E26), against 20%. Tree trials (W12 to W20) find
  no tree setting that meets 20% within the skew targets (doc/power.rst).
- Flat timing of E26 with E25 (F8) misses setup by 25.6 ps at SS (as
  sign-off) and hold by 19.7 ps at FF in func (a scan input into reader
  0's FIFO) and 10.4 ps across the partition pins; shift passes at every
  corner.
- Mutants: at the top 90 ('!inject' stuck at 1 in port 1's cell stage
  flush) and 98, and in the partition 25, survive the sign-off's draw, and
  the bars pass (S30, B4). The testbench document gives the reason each
  escapes: each is argued there to change no output under the inputs that
  the specification allows. That is reasoning, not a proof.
- When the reader drops a stale choice, it reads the dropped cells' link
  entries again, so a parity error in one of them is reported twice.
- The top's drc checks a sample of windows drawn by its seed; the rest of
  the die is not checked.
- `make signoff` ran as one command from an empty build folder at 1d594ca
  (P8, T16) and stopped with an error at the top's ECO (E16). Since then
  the same steps have run as separate make targets and ORFS steps, as
  runs/README.rst records for each run. T22's global route ran on 5
  threads and its detailed route as ORFS steps from the global-route
  database on 10; E25 ran on 5 threads and E26 on 10. E26 was not given
  the Vt swap (`make vt-top`), so its sign-off runs name `-D variant=eco`.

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
