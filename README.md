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

![Routed top jesi_rxb (run T13): memory row above, four partitions below](runs/T13/jesi_rxb_routed.png)

**Status: not signed off.** The RTL is frozen at commit 65e92cb (see
below). The partition `rxb_port` (P6, with its ECO E6) passes its full
`signoff run`: SIGNOFF PASS, 26 checks, DRC, LVS, IR drop, gate-level
simulation, the RTL comparison and mutants among them (S6). Its idle power
(31.3% of full load, W10) stays open in `signoff/pending`, since the
command does not judge it.

The top `jesi_rxb` from the current flow (T13: register arrays mapped word
by word, the G5 grid) runs through its ECO (E12) and a threshold-voltage
swap stage (V12) to GDS. Its full `signoff run` (S14) passes 24 checks,
among them bench, coverage, mutants, gate-level simulation, LVS, routing,
DRC on the windows it draws, equivalence and crossings, and it fails
slack (setup -101.2 ps at SS), electrical (132 slew pins) and clocks
(clock slew at TT, port skew). Each miss is a row in `signoff/pending`.
The committed config bounds the reach of the tree stage's clock drivers
(Q2). A new layout with it (T15) has reached the tree stage, with 7 clock
pins over 60 ps at TT against T13's 282, and is not yet routed.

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
| Setup, routed top, every mode and corner | 0 | T13 before its ECO: -69.0 ps (39 endpoints); after its ECO and Vt swap: -101.2 ps (12 endpoints, nets whose ECO routes detour). T12: -382.7 ps after its ECO | S13, S14, S10 |
| Hold and removal, routed top | 0 | T13 after its ECO and Vt swap: func met, shift -6.0 ps on 2 registers and -2.8 ps on an output. Before its ECO: -51.2 ps (func), -199.4 ps (shift), removal -32.0 ps | S14, S13 |
| Global-route overflow / detailed-route violations | 0 / 0 | no router violation at either level; T13: no overflow in 16 min 41 s, detailed route 1 h 04 min on 12 threads (T12: 1 h 58 min). Sign-off finds one M6 spacing marker beside a trunk wire in the second ECO round E11 that the router did not report; E10 and T13 pass routing | P6, T13, E10, S11 |
| Insertion delay, top flops and SRAMs / partition flops / rx_clk | 350 / 590 / 350 ps | T13: top registers 394.2 to 483.1 ps at SS (over 350, column 1 to 578.2 ps); partition registers 541.3 to 589.1 ps (met); rx_clk 192.9 to 223.3 ps (met) | K13 (`make trunk-report`), routed and extracted |
| Skew per region / across the core domain / tap spread | 80 / 100 / 40 ps | T13: columns 55.8 to 179.4 ps, partition gates 38.4 ps; domain 195.0 ps; taps 151.9 to 161.0 ps, spread 9.2 ps (met) | K13 |
| Idle standard-cell power | 20% of full load | 31.3% on the routed partition and 36.8% for the routed block, led by the clock trees | W10, W11 |
| Partition utilisation | 56% | 55.08% (5,550.5 um2 of cells in a 129.6 x 77.76 um core) | S6, `make measure` |
| Channels between partitions | at most 12 um | 8.64 um (met) | T12 (`make measure`) |
| SLVT share of cells | 35% | 25.27% routed partition, 14.91% routed top, 14.82% after the top's ECO | E6, T12, M9 (`make measure`) |
| Static IR drop | 3% per rail (2% top, 1% partition) | partition within its 1% (S6); T13 with the G5 grid: VSS 1.67%, VDD 1.98% (met, each partition at its own run's power); T12's grid: VSS 5.75%, VDD 3.13% after its ECO | S6, S13b, S10 |
| Cells | plan 24,000 and 19,000 | 32,235 routed partition; 49,448 routed top T13 (39,378 after synthesis) | S6, S13 |
| Mutants caught | 85% of 30, 70% of 20 | top 30/30 and 18/20, partition 28/30 and 20/20, on the hold-off RTL with the mirrored-port checks of the bench | `signoff run --only mutants` at 67e1ce8 |
| No control output unknown after reset | 0 | 29 passed, 0 failed | `make reset-sim` |
| Gate-level simulation, routed top | every bench run | passes on the synthesised and routed netlists of T12 and of T13, three random starts and all ones (24 of 24 each) | GS1, S13 |
| RTL comparison, top | every register, output and macro input | T13: passes every item (713 of 713 outputs, 11,200 of 11,208 registers proved, the rest on random cycles); T12 and its ECOs: 2,069 registers differ | S13, GS1 |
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
| `make cts-top`, `make route-top`, `make final-top`, `make eco-top`, `make eco2-top` | The top's clock trees and route on the early views, its fill, final report and GDS on the routed views, its timing ECO, and a second ECO round on the first one's routed result (variant `eco2`; sign-off with `-D variant=eco2`) |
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

- Setup and slew at the top after its ECO (S14: -101.2 ps, 132 slew pins).
  The ECO routes the nets it changes around the routed wires of all the
  others, and those detours are longer than the estimates that its repairs
  saw. The ECO now routes every signal net again and repairs by those
  global routes (E13, which read -33.5 ps by them), but no such ECO has
  finished its detailed route yet.
- Hold in shift mode at the top: -6.0 ps on two registers and -2.8 ps on
  an output (S14).
- Clock slew at TT reaches 223 ps against 60 ps (S14) on the registers of
  clock gate clones and balance buffers that spread over more than about
  55 um. The committed config bounds both at 40 um (Q2, 7 pins over 60 ps
  at the tree stage), and the layout with it (T15) is not yet signed off.
  Port skew reaches 93.9 ps against 44.4 ps on one register.
- The top's tree misses the DR-9 clock targets: its registers arrive 394 to
  589 ps after the clock pin at SS against 250 to 350 ps, the column
  regions spread by up to 179 ps and the domain by 195 ps (K13), because the
  trunk takes about 155 ps to the taps and the partition's own tree about
  170 to 225 ps (the plan allows about 150 ps).
- The top's drc checks 157 of 784 windows, drawn by its seed (D2, D3, S14);
  the rest of the die is not checked.
- Four mutants survive the sign-off's draw, and the testbench document gives
  the reason each escapes the pin checks. Two change no output (bit 0 of the
  pause timers' phase reset value, and a CRC byte mask that no legal input
  reaches). The other two move a partition's timing by one cycle where the
  pins cannot tell: the partition's core reset synchroniser in all four
  partitions, and '!inject' stuck at 1 in port 1's cell stage flush. The
  bars pass.
- Idle power is 31.3% of full load in the partition (W10) and 36.8% for the
  routed block (W11), against 20%, led by the clock trees above the gates.
- `make signoff` has not been run as one command from a clean checkout;
  its steps were run one by one (P6 to S15). Run from an empty build, its
parallel step stopped on a race in the flow's make, which `-j1` now avoids
(P7).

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
