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

**Status: not signed off.** Both levels are synthesised and placed at full
size. Clock trees, routing, GDS and the full `signoff run` have not been run
yet, so every timing figure below is from placement with ideal clocks, and
the figures of the top rest on typical-only SRAM views and a partition view
from placement. The open items stand in `signoff/pending`.

## Targets and results

Run names refer to `runs/README.rst` and `runs/runs.csv`. C1 is the landing
check (`make ci`) on a clean clone of commit 59b8478, which also reproduced
P2 exactly. C2 repeated it on commit 3e935c0: 10 passed, 0 failed, in 30
minutes.

| Target | Limit | Result | Run |
| --- | --- | --- | --- |
| Line rate, 64-byte frames on all four ports | 99.5% | 100.00% | C1 (bench `workload`) |
| ACK or NACK after the last PCS block | 24 core cycles | 20 in the workload, 23 over all runs | C1 (bench) |
| XOFF after the allocation that crosses the threshold | 6 core cycles | 5 by construction (engine 2, relay 1, partition 2); not measured at the allocation. The bench checks the pin bound of 30 cycles from the PCS block | C1 (bench `refusal`) |
| Setup at SS, partition, `core_clk` / `rx_clk` | 0 | +104.1 / +542.8 ps (placed, ideal clocks) | P2, C1 |
| Setup at SS, top's own paths, `core_clk` / `ring_clk` | 0 | +25.4 / +652.8 ps (placed, ideal clocks) | T4 |
| Setup at SS, top paths into the partitions, `core_clk` / `rx_clk` | 0 | +61.0 / +446.5 ps (placed, ideal clocks, partition view from placement) | T4 |
| Hold at FF | 0 | -161 ps before the clock tree, left for repair after it | T4 |
| Uncertainty, port budgets, drivers, loads, derates | the specification's | `signoff --early` passes sdc, constrained and exceptions at both levels | C1 |
| Insertion delay, skew, tap spread | 350/590/350 ps, 80/100 ps, 40 ps | not measured: no clock tree yet | |
| Idle standard-cell power | 20% of full load | 11.3% (0.787 mW against 6.940 mW, one partition, estimate) | W2 |
| Partition utilisation | 56% | 47.6% after placement; the outline allows 15% for tree and repair | P2 |
| Channels between partitions | 12 um | 8.64 um | P2, T3 |
| SLVT share | 35% | 22.9% partition, 19.4% top (after synthesis) | C1 |
| Global-route overflow of the top (crossbar plan) | 0 | not obtained: overflow after the first pass, and the extra iterations had not ended after 45 minutes | G1 |
| Static IR drop | 3% per rail (2% top, 1% partition) | not measured | |
| Cells | plan 24,000 and 19,000 | 29,464 and 39,238 after synthesis | C1 |
| Mutants caught | 85% of 30, 70% of 20 | top 29/30 and 16/20, partition 28/30 and 20/20 | C1 |
| No control output unknown after reset | 0 | 29 passed, 0 failed | C1 (`make reset-sim`) |
| Scan shift through every chain | every chain | 8 of 8 partition chains (placed netlist) | C1 (`make scan-sim`) |
| Protocol models | no error | retry 5.7 million states, buffer 320,448 states, both pass | `make model` |

## Using the repository

The test command is `make ci`.

| Command | What it does |
| --- | --- |
| `make ci` | The landing checks: model tests, reset simulation, unit benches of the rx path and the partition, `signoff run --only lock,design,bench,mutants` at both levels, the partition through global placement with its floorplan and scan checks, `signoff run --early` at both levels, and the scan shift simulation. About 30 minutes on 15 cores |
| `make bench` | The testbench on the RTL at both levels through `signoff` |
| `make place-port`, `make place-top` | The flow through placement (doc/flow.rst) |
| `make congestion-top` | Global-route congestion of the placed top |
| `make model` | The Murphi protocol models (Debian package `rumur`, installed by the target; outside CI) |
| `make test-model` | The Python reference model's tests |
| `make reset-sim`, `make scan-sim` | The four-state reset simulation and the scan shift simulation |
| `make unit` | The unit benches of the RTL units |
| `make images` | The layout pictures in runs/images (needs KLayout) |

Tools: the machine's `signoff` command is the project's sign-off and is
required. The flow needs OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys,
OpenROAD, Verilator 5, Icarus Verilog 13, KLayout and the ASAP7 platform.
The Python tests need pytest, which `.ci/run` installs.

## Open items

- Clock trees, routing, GDS, views and the full sign-off of both levels.
- After a core reset alone, the partition can resync on a frame still in
  flight from before the reset (found by the retry model, review row
  DR-17). The fix needs a hold-off after reset.
- The bench drives the PCS lanes and `fab<q>_ready` with nonblocking writes
  at the clock edge, which Verilator lets reach the design at that same
  edge. The ring and the core reset are driven between edges.
- Coverage, gate-level simulation and equivalence have not been run.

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
