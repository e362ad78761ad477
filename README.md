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
the router (run P5) and has had its full `signoff run` (S1, and S2 with its
figures recorded in `runs/signoff.csv`): 22 checks pass, DRC and LVS among
them, gate-level simulation passes since the bench's reset start was fixed
(S2g), and the misses (slack, electrical, the RTL comparison) stand in
`signoff/pending`. Its two-mode ECO (E2) clears those slack and electrical
misses on a one-iteration route, but that route does not converge. The top
`jesi_rxb` is built again on the routed partition's views (T9): its tree
meets setup, global route has no overflow, and its 48 scan chains shift,
but DRT_STATE, so no top GDS or top sign-off exists yet.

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

- The top is not routed: DRT_STATE. Its tree misses the clock targets: the
  registers arrive 399.7 to 598.3 ps after the clock pin at SS against the
  window of 250 to 350 ps, with 198.5 ps of domain skew, because the trunk
  takes about 155 ps to the taps and the partition's own tree 194 to
  233 ps (the plan allows about 150 ps).
- Flat timing at global route (F1) misses setup by 63.2 ps on the fabric
  ready inputs into the readers' cloned clock gates and hold by up to
  48.9 ps on shift paths.
- The RTL comparison fails at both levels because synthesis widens register
  arrays and names registers by bus offset. Mapping arrays word by word
  clears the partition (N1) and leaves 94 registers of the top's groups
  (T10s); the synthesis change needs a new layout of both levels.
- The partition's ECO (E2) fixes its slew, port buffers, hold and shift-mode
  removal, but its route does not converge: the router reports P5's own
  wires against VDD. The partition's idle power is 31.2% of full load
  against 20%, led by its clock tree.
- `make signoff` has not been run from a clean checkout.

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
