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

![Placed top jesi_rxb (run T4): memory row above, four partitions below](runs/images/jesi_rxb_placed.png)

**Status: not signed off.** The RTL is frozen at commit 65e92cb (see
below). The partition `rxb_port` is routed to GDS with no DRC violation from
the router (run P5) and has had its first full `signoff run` (S1, and S2
with its figures recorded in `runs/signoff.csv`): 22 checks pass, DRC and
LVS among them, and the misses (slack, electrical, gate-level simulation,
the RTL comparison) stand in `signoff/pending`. The top `jesi_rxb` has its clock trunk and
trees (T7c), but its global route left an overflow of 4 on M6 after 30
iterations (T7d), so it is not routed, and no top GDS, top sign-off, flat
timing or trunk report exists yet.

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
| XOFF after the allocation that crosses the threshold | 6 core cycles | 5 by construction; not printed by the bench, so `make latency` fails on it | |
| Line and branch coverage | 90% each | top 98.9% / 98.8%, partition 99.2% / 99.2% (`make coverage` on the hold-off RTL); the sign-off's own coverage check passes | C4, S2 |
| Setup and hold, routed partition, every mode and corner | 0 | setup +32.8 ps; hold -12.7 ps on one scan input; removal -56.4 ps on the core reset synchroniser in shift mode | S1, S2 |
| Setup, top after its tree | 0 | -98.9 ps on 63 endpoints, most of them enables of cloned clock gates | T7c |
| Hold, top after its tree | 0 | -7.8 ps after about 5,300 hold buffers | T7c |
| Global-route overflow of the top | 0 | 4 on M6 after 30 iterations | T7d |
| Insertion delay, top flops and SRAMs / partition flops / rx_clk | 350 / 590 / 350 ps | top registers 396 to 625 ps at SS (T7c, placement estimates); partition: core 194 to 233 ps and rx 198 to 223 ps after its own pin | T7c, P5 |
| Skew per region / across the core domain / tap spread | 80 / 100 / 40 ps | taps within 4.9 ps; ungated regions up to 120 ps; domain 286 ps (registers 480 to 766 ps, partitions' included). Flat trunk report on the tree databases with estimated parasitics, not on a routed top | T7c (`make trunk-report`) |
| Idle standard-cell power | 20% of full load | 31.0% on the routed partition (4.751 mW against 15.312 mW), led by its clock tree | W7 |
| Partition utilisation | 56% | 54.8% routed (5,525.6 um2 of cells in a 129.6 x 77.76 um core) | P5 (`make measure`) |
| Channels between partitions | 12 um | 8.64 um | T5 (`make measure`) |
| SLVT share of cells | 35% | 25.4% routed partition; 16.6% top after its tree | P5, T7c |
| Static IR drop | 3% per rail (2% top, 1% partition) | partition within its 1% (sign-off `ir` passes); top not routed | S2 |
| Cells | plan 24,000 and 19,000 | 32,065 routed partition; 39,238 top after synthesis | P5, C1 |
| Mutants caught | 85% of 30, 70% of 20 | top 29/30 and 16/20, partition 28/30 and 20/20, on the hold-off RTL and its bench | C3 (`make ci`) |
| No control output unknown after reset | 0 | 29 passed, 0 failed | `make reset-sim` |
| Scan shift through every chain | every chain | partition 8 of 8 on the routed netlist; top 48 of 48 on the placed netlists | P5, T4 (`make scan-sim`) |
| Protocol models | no error | retry 5.7 million states, buffer 320,448 states, both pass | `make model` |

## Using the repository

The test command is `make ci`.

| Command | What it does |
| --- | --- |
| `make ci` | The landing checks: model tests, reset simulation, unit benches of the rx path and the partition, `signoff run --only lock,design,bench,mutants` at both levels, coverage, the partition through global placement with its floorplan and scan checks, `signoff run --early` at both levels, and the scan shift simulation of the placed partition. About 30 minutes on 15 cores |
| `make signoff` | Both levels to GDS (`make gds`: partition and its views, then the top), `signoff run` of each level, and the project's measures below |
| `make final-port`, `make eco-port`, `make abstract-port` | The partition to GDS, its timing ECO, and its LEF, Liberty (one session a corner) and GDS for the top |
| `make cts-top`, `make final-top`, `make eco-top` | The top's clock trees, the top to GDS, and its timing ECO |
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

- The top is not routed. Its global route left 4 overflow on M6 over the
  memory row (T7d), which the router suggests clearing with no derating
  of M6. Its clock-gate enables miss setup by up to 98.9 ps (T7c) because
  the balance delays the registers behind each cloned gate after the gate,
  not ahead of it. Its registers arrive 396 to 625 ps after the clock pin at
  SS, over the 350 ps cap, because the trunk alone takes about 185 ps to
  the taps on ASAP7's wires. No top GDS, views, sign-off, flat timing or
  trunk report exists.
- The routed partition misses idle power (31.0% of full load against 20%),
  with its clock tree as the largest idle item, and the sign-off's slew
  limit on the CDC FIFO's read select (87 pins, up to 405 ps against
  320 ps), the port buffers of nine scan ports, and removal on the core
  reset synchroniser in shift mode.
- The partition's detailed route took 2 h 18 min to converge: global route
  packs M2 (43% against 2% on M5), which a stronger M2 derating should
  relieve.
- The bench does not print the XOFF latency from the allocation, so
  `make latency` fails on it.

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
