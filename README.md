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

![Routed top jesi_rxb after its ECO (runs T23 and E29): memory row above, four partitions below](runs/T23/jesi_rxb_routed_E29.png)

**Status: not signed off.** The reader changed at 22952ed to d5c7738 (see
below), and the top was built again from it as T23, on the routed
partition views, then repaired by its ECO (E29) and a Vt swap (V13), the
layout of record. The partition `rxb_port` (P14 with its two ECO rounds
E24 and E25) is signed off on the mended reader: its full `signoff run`
gives SIGNOFF PASS with 26 checks (S37 at a11706c's files, setup +31.2 ps,
hold +10.0 ps), every gate-level run of the bench passing on the routed
netlist. Its idle power (23.5% of full load, W22) stays open in
`signoff/pending`, since the command does not judge it.

On the top `jesi_rxb` after its ECO, the full `signoff run` gives SIGNOFF
OPEN with 27 checks passed (S40): slack at every mode and corner (setup
+6.5 ps, hold +2.0 ps, with removal and scan outputs), routing, LVS,
parasitics, clocks, crossings, IR, the RTL comparison, the gate-level
simulation, bench, coverage and mutants. Open, in `signoff/pending`: 97
pins over the slew limit at SS (worst 534.4 ps against 320), and the 2
M6.W.3 markers that drc finds in the windows that it runs. The trunk
report (K24) meets every skew target (regions within 51.4 ps, the core
domain 323.1 to 400.3 ps, skew 77.2 ps, taps within 8.5 ps); the DR-9
window of 250 to 350 ps and the top's insertion delay of 350 ps stay
missed. Flat timing across the hierarchy passes at every
corner (F9), and every scan chain shifts (X25). The block idles at 41.4%
of full load (W24), against 20%.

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
| Line rate, 64-byte frames on all four ports | 99.5% | 100.00% on the mended reader (S37, S39: bench_line_rate_pct 100) | S37, S39 (`workload`) |
| ACK or NACK after the last PCS block | 24 core cycles | 20 in the workload (S37, S39), at most 23 over every bench run with seeds 1 to 3 at d5c7738 | S37, S39, bench at d5c7738 |
| XOFF after the allocation that crosses the threshold | 6 core cycles | at most 6 (a bound from the ACK of the frame before; the RTL takes 4), `make latency` passes | B2 |
| Line and branch coverage | 90% each | top 98.9% / 98.8%, partition 99.2% / 99.2% (`make coverage` on the hold-off RTL); the sign-off's own coverage check passes | C4, S2 |
| Setup and hold, routed partition, every mode and corner | 0 | setup +31.2 ps, hold +10.0 ps; sign-off's slack and electrical pass (S37 on P14/E25) | S37 |
| Setup, routed top, every mode and corner | 0 | met at every mode and corner after the ECO and the Vt swap (S39, S40 on V13); flat across the hierarchy +6.5 ps at SS (F9). E29 before the swap: -17.1 ps on 3 endpoints, u_occupancy/expected into u_regs/rdata (S38a). T23 before its ECO: -108.0 ps (S36a). E26: -25.6 ps (S31a). E22: -11.3 ps (S26a) | S39, F9, S38a |
| Hold and removal, routed top | 0 | met in func and shift at every corner, with removal and scan output hold, after the ECO (worst hold +2.0 ps, S38a on E29 and S39 on V13); flat: 0.0 ps at FF func, 10.1 ps across the partition pins (F9). T23 before its ECO: func -7.8 ps, shift -139.3 ps (S36a). E26: -6.0 ps (S31a). E22: func -2.4 ps (S26a) | S39, S38a, F9 |
| Global-route overflow / detailed-route violations | 0 / 0 | partition: none (P14, E25). T23: no overflow, 3 violations after its 20 iterations. E29, its ECO: no overflow, none after 7 iterations (26 min 51 s on 13 threads); sign-off's routing finds none (S38a, S39) | T23, E29, S39 |
| Insertion delay, top flops and SRAMs / partition flops / rx_clk | 350 / 590 / 350 ps | V13 routed and extracted: top columns and pair gates 323.1 to 396.6 ps (over 350), partitions 342.8 to 400.3 ps (met), rx_clk 165.1 to 189.7 ps (met) (K24). T23 before its ECO: top up to 394.4 ps (K23). E26: top up to 463.0 ps (K22). T21: top up to 439.1 ps (K19) | K24, K23, K22, K19 (`make trunk-report`) |
| Skew per region / across the core domain / tap spread | 80 / 100 / 40 ps | V13 routed and extracted: columns 42.2 to 51.4 ps, pair gates up to 26.3 ps, partition gates 49.1 ps; domain 77.2 ps; taps 157.3 to 165.7 ps, spread 8.5 ps; all met (K24). T23 before its ECO: the same within 1.0 ps (K23). E26: column 1 95.4 ps, domain 124.4 ps (K22). T21: domain 87.0 ps (K19) | K24, K23, K22, K19 |
| Idle standard-cell power | 20% of full load | 23.5% on the routed partition (W22 on E25; 23.1% on E21, W16; 31.3% with the earlier tree, W10) and 41.4% for the block on V13 (W24: 43.376 mW idle, 104.852 mW at full load; 34.8% on E26, W23, whose full load drew 115.748 mW), led by the clock trees. Tree trials: no tree setting meets 20% within the skew targets (W12 to W20) | W24, W22, W23, W16, W10, W17 to W20 |
| Partition utilisation | 56% | 52.60% (5,301.2 um2 of cells in a 129.6 x 77.76 um core, E25); E21 52.46% (M13) | M16, M15, M13 (`make measure`) |
| Channels between partitions | at most 12 um | 8.64 um (met) | M16 (`make measure`) |
| SLVT share of cells | 35% | 25.51% routed partition (E25), 16.30% top (V13) (M16); 17.57% top on E26 (M15) | M16, M15 (`make measure`) |
| Static IR drop | 3% per rail (2% top, 1% partition) | V13: sign-off's ir passes (S39); partition within its 1% (S37) | S39, S37 |
| Cells | plan 24,000 and 19,000 | 32,114 routed partition (E25, M16); top 41,831 after synthesis on the mended reader, 50,560 standard cells routed on V13 (M16) | M16, S39 |
| Mutants caught | 85% of 30, 70% of 20 | top: both bars pass with survivors 90 and 100 alone (S39, on the mended reader); partition 29/30 and 20/20 (S37) | S39, S37 |
| No control output unknown after reset | 0 | 29 passed, 0 failed | R16 (`make reset-sim`) |
| Gate-level simulation, routed top | every bench run | V13: 24 of 24, synthesised and routed (S39). T23 before its ECO: 24 of 24 (S36e). Partition on E25: 24 of 24 (S37) | S39, S36e, S37 |
| RTL comparison, top | every register, output and macro input | V13: 7 of 7 (S39). T23 before its ECO: 7 of 7 (S36d) | S39, S36d |
| Scan shift through every chain | every chain | partition 8 of 8 on E25 (X23); top 48 of 48 on V13 (X25); a planted break is caught at each level | X23, X25 (`make scan-sim`) |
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

- Slew: after the ECO, 97 pins at SS, 44 at TT and 42 at FF are over the
  limit of 320 ps (S39; worst 534.4 ps at `u_regs/_1771_/B`; T23 before
  its ECO had 475, E22 had 11). The five of their nets that were read
  carry 42 to 63 fF of routed wire each; they include the scan-enable
  feeds of clock-gate copies (`_2418__clone*/SE`, `_2419__clone*/SE`)
  and long-wire repeaters. Of
  the 287 violations that the ECO's session found, its own report after
  the repair still listed 39 (up to 480 ps); why the repair stopped there
  was not traced. E28, which routed every net again and repaired by the
  global routes, cleared them on its estimates, but its detailed route
  did not converge with the hold buffers of that round (runs/README.rst,
  E28).
- drc finds 2 M6.W.3 markers (a vertical M6 width that is an even
  multiple of the minimum) at (349.42, 85.33) and (350.01, 85.33) um on
  V13, as on T23 before its ECO, in the 157 of 784 windows that it runs.
  The top's drc checks a sample of windows drawn by its seed; the rest of
  the die is not checked.
- The core_clk window of 250 to 350 ps (DR-9) is missed by 24,960 of
  26,164 sinks (323.1 to 400.3 ps, K24), although every skew target is
  met. T21 read 352.1 to 439.1 ps (K19).
- Idle power is 23.5% of full load in the partition (W22 on E25) and
  41.4% for the block on V13 (W24), against 20%: its idle rose from
  40.309 mW (W23 on E26) to 43.376 mW, with 2.1 mW more in the top's clock
  network, and its full load fell from 115.748 to 104.852 mW, with 8.4 mW
  less in the memories. Tree trials (W12 to W20) find no tree setting that
  meets 20% within the skew targets (doc/power.rst).
- The tree stage of T23 needed 4,267 hold buffers (T22: 2,256 on the
  early views), mostly on the partitions' `pcs_data` pins: the partition's
  view asks for hold after its `rx_clk` pin there, and at the top no
  register is on `rx_clk0` to `rx_clk3`, so the PCS inputs count from the
  clock port's edge while the partition counts them from its registers.
  The two levels' budgets for those inputs do not match (runs/README.rst,
  T21).
- Stages that the layout of record does not need stay in the tree,
  outside `make gds` and CI: `make eco-open-top` (variant `fix`), written
  for E22's open tap net, runs at f465d75 on E22's database; `make
  eco2-top`, a second round written for E26, runs at 9ff52ec on E26's
  database and was never run. `RXB_ECO_REROUTE_ALL` and
  `RXB_ECO_FULL_GRT`, with which E26 was made, are set in the top's config
  up to a11706c and off since c2d9878.
- Mutants: at the top 90 ('!inject' stuck at 1 in port 1's cell stage
  flush) and 100, and in the partition 25, survive the sign-off's draw,
  and the bars pass (S39, S37). The testbench document gives the reason
  each escapes: each is argued there to change no output under the inputs
  that the specification allows. That is reasoning, not a proof.
- When the reader drops a stale choice, it reads the dropped cells' link
  entries again, so a parity error in one of them is reported twice.
- `make signoff` ran as one command from an empty build folder at 1d594ca
  (P8, T16) and stopped with an error at the top's ECO (E16). Since then
  the same steps have run as separate make targets and ORFS steps, as
  runs/README.rst records for each run. T23's tree and global route ran on
  11 threads and its detailed route as ORFS steps from the global-route
  database on 13; E29 ran the ECO recipe's steps on 13 threads, from
  E28's shift-session database; E25 ran on 5 threads. The partition's
  results predate af2fa3c, which changed the ECO scripts for the top's
  settings alone, so `make` now runs the partition's ECO again before the
  top's final steps.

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
