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

![Routed top jesi_rxb (run T12): memory row above, four partitions below](runs/images/jesi_rxb_routed.png)

**Status: not signed off.** The RTL is frozen at commit 65e92cb (see
below). The steps of `make gds` were run one by one from this checkout on a
new machine. The
partition `rxb_port` (P6, with its ECO E6) passes its full `signoff run`:
SIGNOFF PASS, 26 checks, DRC, LVS, IR drop, gate-level simulation, the RTL
comparison and mutants among them (S6). Its idle power (31.3% of full
load, W10) stays open in `signoff/pending`, since the command does not
judge it. The top `jesi_rxb` was built on the partition's tree-stage views
while the partition routed, and is routed to GDS with no router violation
(T12); on that layout gate-level simulation passes and the RTL comparison
fails (GS1). Its ECO now runs to GDS (E9, 45 minutes): the router reports
no violation, but sign-off of the result (S9, every check but bench,
coverage, mutants, gatesim, rtl and drc) fails routing, LVS and parasitics
on one open clock trunk net that the ECO did not touch, and leaves slack
(setup -447.2 ps), electrical, clocks and IR drop open. The top's DRC has
never finished (D1).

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
| Setup and hold, routed partition, every mode and corner | 0 | setup +33.3 ps, hold +3.5 ps; sign-off's slack and electrical pass | S6 |
| Setup, routed top, every mode and corner | 0 | -146.7 ps at SS before the ECO (148 endpoints, led by a slew-bound path into an occupancy clock gate); -447.2 ps after it (1,566 endpoints), since the ECO repaired against stale parasitics; flat timing gives the same figures | S7, F2, S9, F3 |
| Hold and removal, routed top | 0 | before the ECO: -7.3 ps (func, FF, 6 endpoints); in shift mode -204.9 ps from the ring's request into the register block's synchroniser and -71.0 ps on scan outputs; removal -33.9 ps on the core reset synchroniser. After it: -22.5 ps (func, FF), -211.6 ps on the same shift path, output hold down to -34.2 ps on 15 scan outputs at FF, removal met | S7, S9 |
| Global-route overflow / detailed-route violations | 0 / 0 | top: no overflow after 21 extra iterations; no router violation at either level (partition 53 min, top 1 h 58 min on 12 threads); the top's ECO routes to no router violation in 22 min, but leaves one trunk net open, which sign-off's trace finds | P6, T12, E9, S9 |
| Insertion delay, top flops and SRAMs / partition flops / rx_clk | 350 / 590 / 350 ps | top registers 390.4 to 571.5 ps and bank-pair gates 400.5 to 541.0 ps at SS (over 350); partition registers 542.1 to 587.3 ps (met); rx_clk 192.9 to 223.4 ps (met) | T12 trunk report, routed and extracted |
| Skew per region / across the core domain / tap spread | 80 / 100 / 40 ps | columns 108.7 to 181.1 ps; domain 196.9 ps; taps 152.2 to 158.8 ps, spread 6.6 ps (met). After the ECO: columns 109.7 to 198.3 ps, domain 211.4 ps, tap spread 27.9 ps (met) | T12, K9 (`make trunk-report`) |
| Idle standard-cell power | 20% of full load | 31.3% on the routed partition and 36.8% for the routed block, led by the clock trees | W10, W11 |
| Partition utilisation | 56% | 55.08% (5,550.5 um2 of cells in a 129.6 x 77.76 um core) | S6, `make measure` |
| Channels between partitions | at most 12 um | 8.64 um (met) | T12 (`make measure`) |
| SLVT share of cells | 35% | 25.27% routed partition, 14.91% routed top, 14.82% after the top's ECO | E6, T12, M9 (`make measure`) |
| Static IR drop | 3% per rail (2% top, 1% partition) | partition within its 1% (sign-off `ir` passes); top VSS 4.66% and VDD 3.13% against 2%, VSS 5.68% after the ECO | S6, S7, S9 |
| Cells | plan 24,000 and 19,000 | 32,235 routed partition; 50,784 routed top (39,238 after synthesis) | S6, T12 |
| Mutants caught | 85% of 30, 70% of 20 | top 29/30 and 16/20, partition 28/30 and 20/20, on the hold-off RTL and its bench | C3 (`make ci`) |
| No control output unknown after reset | 0 | 29 passed, 0 failed | `make reset-sim` |
| Gate-level simulation, routed top | every bench run | passes on the synthesised and the routed T12 netlists, three random starts and all ones (24 of 24) | GS1 |
| Scan shift through every chain | every chain | partition 8 of 8 on the routed E6 netlist; top 48 of 48 on the routed T12 netlists and on the ECO's E9 netlists; a planted break is caught at each level | X6, X12, X13 (`make scan-sim`) |
| Protocol models | no error | retry 5.7 million states, buffer 320,448 states, both pass | `make model` |

## Using the repository

The test command is `make ci`.

| Command | What it does |
| --- | --- |
| `make ci` | The landing checks: model tests, reset simulation, unit benches of the rx path and the partition, `signoff run --only lock,design,bench,mutants` at both levels, coverage, the partition through global placement with its floorplan and scan checks, `signoff run --early` at both levels, and the scan shift simulation of the placed partition. About 30 minutes on 15 cores |
| `make signoff` | Both levels to GDS (`make gds`: the partition's tree and early views, then its route, ECO and routed views beside the top's flow on the early views, then the top's GDS and ECO), `signoff run` of each level, and the project's measures below. Thread counts: `PORT_CORES`, `TOP_CORES` |
| `make final-port`, `make eco-port`, `make abstract-port` | The partition to GDS, its timing ECO, and its LEF, Liberty (one session a corner) and GDS for the top |
| `make abstract-port-early` | The partition's views from its tree stage, for the top's flow |
| `make cts-top`, `make route-top`, `make final-top`, `make eco-top` | The top's clock trees and route on the early views, its fill, final report and GDS on the routed views, and its timing ECO |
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
| `make images` | The layout pictures in runs/images (needs KLayout) |

Tools: the machine's `signoff` command is the project's sign-off and is
required. The flow needs OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys,
OpenROAD, Verilator 5, Icarus Verilog 13, KLayout and the ASAP7 platform.
The Python tests need pytest, which `.ci/run` installs.

## Open items

The rows of `signoff/pending` give the figures. In short:

- The top's ECO (E9) routes to GDS, but its sign-off (S9) finds the trunk
  net `core_clk_l1_1` open, which the router did not report, and setup
  -447.2 ps, 502 slew pins and hold -211.6 ps in shift mode: the ECO's
  resizer times the nets it changes through the routed top's stale
  extracted parasitics. The gate copies that the ECO can make for the
  readers' far-spread clock gates (E8) cut the clock pins over 60 ps from
  325 to 82 but overloaded the gates' enable and clock leaf nets, so they
  are off. No full sign-off run of the top was made after its ECO, and its
  DRC has never finished (D1 had run for two hours when this pass ended).
- The top's tree misses the clock targets: its registers arrive 390.4 to
  571.5 ps after the clock pin at SS against the window of 250 to 350 ps,
  the column regions spread by up to 181.1 ps and the domain by 196.9 ps,
  because the trunk takes about 155 ps to the taps and the partition's own
  tree about 170 to 225 ps in its routed view (the plan allows about 150 ps).
- The top's static IR drop is 4.66% on VSS and 3.13% on VDD against 2%.
  The worst rail is the boundary strip's top row, which lies in the SRAM
  grid's halo, so the top's M5 straps stop short of it; a new grid and
  layout of the top are needed.
- Before its ECO the routed top misses setup by 146.7 ps and shift-mode
  hold by up to 204.9 ps (S7, F2); its clock slew reaches 201.5 ps at TT on
  the reader FIFOs' clock pins against 60 ps (200.5 ps after the ECO).
- The top's RTL comparison fails because synthesis widens register arrays
  and names registers by their place in the mapped register (T7c, T10s,
  GS1: 2,069 registers differ). A trial synthesis of one reader showed
  `memory -nomap -nowiden` keeping its FIFO's rows as in the RTL; the top
  was not synthesised again. The partition's comparison passes (S6).
- Idle power is 31.3% of full load in the partition (W10) and 36.8% for the
  routed block (W11), against 20%, led by the clock trees
  above the gates.
- `make signoff` has not been run as one command from a clean checkout;
  its steps were run one by one on this checkout (P6 to S9).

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
