Power estimate
==============

The specification limits the idle power of Jesi-RXB (every link up, no
traffic) to 20% of its full-load power. Most of the idle power comes from
registers whose clocks run free, so the ratio is estimated from the placed
partition ``rxb_port`` with real switching activity for both cases. Every
figure on this page is an estimate from placement with ideal clocks.

Method
------

``tests/power/run_power.sh`` runs the whole estimate from the placed
database ``build/rxb_port/results/asap7/rxb_port/base/3_place.odb`` and
writes everything to ``/var/cache/jesi-rxb/power/``. It takes about 8
minutes. It runs these steps:

#. Writes the netlist from the database and models its cells from the
   Liberty functions, with the scan test's model generation
   (``tests/scan/run_scan.py``).
#. Simulates the RTL of the whole block with Verilator in the wrapper
   ``tests/power/power_tb.sv``. A recorder bound into ``rxb_port`` writes
   the input pins of ``u_port0`` 100 ps after every edge of ``core_clk`` and
   ``rx_clk``.
#. Replays the recorded pins into the placed netlist with Icarus
   (``tests/power/power_gate_tb.sv``) and dumps every net of the window to
   a VCD. Icarus is used here because Verilator stops with an internal
   error when it traces these benches.
#. Reads the VCD into OpenROAD with ``read_vcd -scope power_gate_tb/part``,
   runs ``report_power`` and sums the instances by unit and by kind
   (``tests/power/power.tcl``).
#. Checks that at least 95% of the pins are annotated, that the replay
   gives the same number of retry messages as the RTL, and that the load
   case runs at line rate, then prints the figures
   (``tests/power/power_summary.py``).

The script fails if a tool, an input or a step is missing. You can change
the warm-up and the window with ``POWER_WARMUP`` and ``POWER_WINDOW`` (core
cycles) and the build folder with ``POWER_BUILD``.

.. list-table:: Cases
   :header-rows: 1

   * - Case
     - Stimulus
   * - idle
     - Resets released, every ``pcs<p>_lock`` high and an idle control block
       (header 2'b10, type 0x1E, zero control characters) in both blocks of
       every ``rx_clk`` cycle. Registers keep their reset values and every
       ``fab<q>_ready`` is high.
   * - load
     - Back-to-back 64-byte untagged frames on all four ports at line rate
       (20 bytes of preamble and gap on average), with correct FCS and
       sequence numbers in the preamble, and every ``fab<q>_ready`` high.

Both cases warm up for 2,000 core cycles after traffic starts and measure a
window of 3,000 core cycles (2,667 ns). The clocks run at their own periods
(0.888889 ns, 1.28 ns and 4 ns). The power analysis uses the typical
libraries of the platform (``TC_NLDM_LIB_FILES``, 0.70 V) and the partition's
placed SDC.

Results
-------

Two runs were made. The first (W1 in runs/) found idle at 20.7% of full
load. 1.24 mW of its 1.46 mW idle came from registers that loaded every
cycle although the plan lets only the rx input registers, the FIFO pointers
and the timers run free: the CRC unit's stage-1 and word-queue registers
and the deframer's word registers. They now load only with a word, so
synthesis gates them. The second run (W2) is on the partition placed from
that RTL, 29,985 instances. Every pin (108,743) was annotated from the VCD
in both cases. The load case delivered 397 frames on each fabric port in
the window (100.0% of line rate), and the replay gave the RTL's 397 retry
messages.

.. list-table:: ``rxb_port`` standard cells, mW (estimate from placement, ideal clocks, typical corner)
   :header-rows: 1

   * - Run
     - Case
     - Internal
     - Switching
     - Leakage
     - Total
     - of which the clock group
   * - W1
     - idle
     - 1.348
     - 0.023
     - 0.094
     - 1.464
     - 0.077
   * - W1
     - load
     - 5.217
     - 1.795
     - 0.078
     - 7.090
     - 0.252
   * - W2
     - idle
     - 0.680
     - 0.023
     - 0.085
     - 0.787
     - 0.078
   * - W2
     - load
     - 5.014
     - 1.847
     - 0.079
     - 6.940
     - 0.358

Idle is 11.3% of full load in W2, within the 20% limit, against 20.7% in W1.
The clock group holds only the clock gates, because there is no clock tree
yet, and the tree that feeds the free-running registers will add to idle.
The clock pin power of the registers is reported under their own internal
power. The tables below are from W1.

.. list-table:: Idle power by kind of cell, mW
   :header-rows: 1

   * - Kind
     - Cells
     - Idle
     - Load
   * - registers on a free-running clock
     - 1,186
     - 1.239
     - 1.788
   * - logic
     - 21,382
     - 0.091
     - 3.187
   * - clock gates
     - 167
     - 0.077
     - 0.252
   * - registers on a gated clock
     - 6,180
     - 0.057
     - 1.862

.. list-table:: Free-running registers in idle, by unit
   :header-rows: 1

   * - Unit
     - Registers
     - Idle (mW)
   * - ``u_rx_path/u_crc32``
     - 534
     - 0.522
   * - ``u_rx_path/u_pcs_decode``
     - 275
     - 0.275
   * - ``u_rx_path/u_deframe``
     - 227
     - 0.223
   * - ``rxb_port`` pin registers and stop control
     - 56
     - 0.081
   * - ``u_counters``
     - 39
     - 0.053
   * - ``u_pause_timers``
     - 8
     - 0.023

Leakage is 0.09 mW, so the idle power is almost all clock pin power of
registers whose clocks never stop.

Reducing the ratio
------------------

The specification lets only the rx input registers, the FIFO pointers and
the timers run free, but ``rxb_crc32`` and ``rxb_deframe`` hold about 760
free-running registers. Most of them load every cycle without an enable: the first
CRC stage (``s1_data``, ``s1_term``, ``s1_residue``, ``s1_bytes`` and the
other ``s1_*`` fields), the output word ``head``, and ``held_lane`` and the
``word_*`` fields of the deframer. If each is loaded only with its valid
signal (``word_valid``, ``emit_valid``, a push), synthesis gates them and
about 0.7 mW leaves the idle figure. That would bring idle to about 0.75 mW,
near 11% of full load. The 275 registers of ``rxb_pcs_decode`` are the rx
input registers and must stay free.

What is left out
----------------

* The clock trees do not exist yet, so their power is missing from both
  cases. The trees of free-running registers toggle in idle too, so the
  ratio will rise when they are added.
* Activity comes from a zero-delay simulation, so glitches are not counted.
* Wires are the placement estimate, without extracted parasitics.
* Leakage is at the typical corner's 0 °C and would be higher when hot.
* Ports 1 to 3 are taken to draw the same as port 0.
* The top ``jesi_rxb`` is not estimated, because its placed database did not
  exist. For the top, add its own standard cells, four partitions and the
  SRAMs at full load (4 mW for each ``fakeram_256x64`` and 2 mW for each
  ``fakeram7_256x32``, 68 mW in all), which are gated off in idle.
