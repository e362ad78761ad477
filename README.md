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
below). The partition `rxb_port` is routed to GDS (run P5) and repaired by a
scripted ECO on its routed database (E4). Its full `signoff run` on the ECO
(S3, figures in `runs/signoff.csv`) passes 23 checks, DRC, LVS, IR drop,
gate-level simulation and mutants among them, and slack and electrical
pass once their cleared pending rows are removed (S3b). The RTL comparison
stays open in `signoff/pending`, as does the partition's idle power. The
top `jesi_rxb` is built again on the routed partition's views (T9): its tree
meets setup, its global route has no overflow, and its 48 scan chains shift,
but its detailed route from that global route stood at 38 violations after 14 iterations in 3 h 45 min on 8 threads when this pass ended, so no top GDS or top sign-off exists yet.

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
| Setup and hold, routed partition, every mode and corner | 0 | setup +32.8 ps, hold +4.5 ps (shift, FF), removal met; sign-off's slack and electrical pass after the ECO | S3, S3b |
| Setup, top after its tree and global route | 0 | +0.9 ps after the tree, +1.7 ps after global route; flat, -63.2 ps on the fabric ready inputs into the readers' clock gates | T9, F1 |
| Hold, top after global route | 0 | -35.6 ps on scan inputs of the reader FIFOs after 1,485 hold buffers; flat, -30.5 ps (func) and -48.9 ps (shift) | T9, F1 |
| Global-route overflow of the top | 0 | 0 after the tree (17 min) | T9 |
| Insertion delay, top flops and SRAMs / partition flops / rx_clk | 350 / 590 / 350 ps | top and partition registers 399.7 to 598.3 ps at SS (partitions 545.5 to 591.7 ps); rx_clk 193.6 to 221.9 ps | T9 trunk report at global route |
| Skew per region / across the core domain / tap spread | 80 / 100 / 40 ps | taps 153.3 to 157.2 ps (spread 3.9 ps); ungated regions of columns 1 and 2 have 107.4 and 143.9 ps; domain 198.5 ps. Flat trunk report with global-route parasitics, not on a routed top | T9 (`make trunk-report`) |
| Idle standard-cell power | 20% of full load | 31.2% on the routed partition, led by its clock tree; 37.4% for the block with the top at global route | W8, W9 |
| Partition utilisation | 56% | 55.3% after the ECO (5,532.8 um2 of cells in a 129.6 x 77.76 um core) | S3 |
| Channels between partitions | at most 12 um | 8.64 um (met) | T5 (`make measure`) |
| SLVT share of cells | 35% | 25.4% routed partition; 16.6% top after its tree | P5, T7c |
| Static IR drop | 3% per rail (2% top, 1% partition) | partition within its 1% (sign-off `ir` passes); top not routed | S3 |
| Cells | plan 24,000 and 19,000 | 32,153 routed partition after the ECO; 39,238 top after synthesis | S3, C1 |
| Mutants caught | 85% of 30, 70% of 20 | top 29/30 and 16/20, partition 28/30 and 20/20, on the hold-off RTL and its bench | C3 (`make ci`) |
| No control output unknown after reset | 0 | 29 passed, 0 failed | `make reset-sim` |
| Scan shift through every chain | every chain | partition 8 of 8 on the routed netlist; top 48 of 48 on the global-route netlists | P5, T9 (`make scan-sim`) |
| Protocol models | no error | retry 5.7 million states, buffer 320,448 states, both pass | `make model` |

## Using the repository

The test command is `make ci`.

| Command | What it does |
| --- | --- |
| `make ci` | The landing checks: model tests, reset simulation, unit benches of the rx path and the partition, `signoff run --only lock,design,bench,mutants` at both levels, coverage, the partition through global placement with its floorplan and scan checks, `signoff run --early` at both levels, and the scan shift simulation of the placed partition. About 30 minutes on 15 cores |
| `make signoff` | Both levels to GDS (`make gds`: partition, its ECO and views, then the top), `signoff run` of each level, and the project's measures below |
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

- The top is not routed: its detailed route from that global route stood at 38 violations after 14 iterations in 3 h 45 min on 8 threads when this pass ended. Its tree misses the clock targets: the
  registers arrive 399.7 to 598.3 ps after the clock pin at SS against the
  window of 250 to 350 ps, with 198.5 ps of domain skew, because the trunk
  takes about 155 ps to the taps and the partition's own tree 194 to
  233 ps (the plan allows about 150 ps).
- Flat timing at global route (F1) misses setup by 63.2 ps on the fabric
  ready inputs into the readers' cloned clock gates and hold by up to
  48.9 ps on shift paths.
- The RTL comparison fails at both levels because synthesis widens register
  arrays and names registers by their place in the mapped register. Mapping
  arrays word by word clears the partition (N1) and leaves 94 registers of
  the top's groups (T10s), whose constant bits shift the names of the rest.
  The synthesis change needs a new layout of both levels.
- Idle power is 31.2% of full load in the partition (W8) and 37.4% for the
  block (W9), against 20%, led by the clock trees above the gates.
- The top has had no full `signoff run`, and `make signoff` has not been
  run from a clean checkout.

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
