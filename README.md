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

![Placed partition rxb_port](runs/images/rxb_port_placed.png)

**Status: not signed off.** The design has been placed at both levels; clock
trees, routing, GDS and the full sign-off run are still open (see
`signoff/pending` and the table below).

## Targets and results

RUNS_TABLE

## Using the repository

| Command | What it does |
| --- | --- |
| `make ci` | The landing checks (the test command): model tests, reset simulation, `signoff run --only lock,design,bench,mutants` at both levels, the partition through global placement with its floorplan and scan checks, `signoff run --early` at both levels, and the scan shift simulation |
| `make bench` | The testbench on the RTL at both levels through `signoff` |
| `make place-port`, `make place-top` | The flow through placement (doc/flow.rst) |
| `make model` | The Murphi protocol models (needs the Debian package `rumur`; outside CI) |
| `make test-model` | The Python reference model's tests |
| `make reset-sim`, `make scan-sim` | The four-state reset simulation and the scan shift simulation |
| `make unit` | The unit benches of the RTL units |

Tools: the machine's `signoff` command is the project's sign-off and is
required. The flow needs OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, OpenROAD,
Verilator 5 and Icarus Verilog 13, and the ASAP7 platform; the Python tests
need pytest, which `.ci/run` installs.

## Documents

| Document | Contents |
| --- | --- |
| doc/interface.rst | Ports, registers, ring, frame classes, retry, resets and partition pins |
| doc/spec.rst | Levels, units, buffer, clocking, floorplan and budgets |
| doc/design_review.rst | The review of the plan and the test or run that covers each case |
| doc/testbench.rst | The test plan |
| doc/models.rst | The protocol models |
| doc/flow.rst | The physical flow |
| doc/power.rst | The idle and full-load power estimate |
| runs/ | The table of runs and a record of each run that decided something |
