Staffa-TNR release 1.0
======================

Release 1.0 is the ``tnr`` block, the temporal noise reduction engine, as one hard ASAP7 block of 220.32 x
157.41 um with ten SRAM macros, closed at 1.0 GHz at SS (0.63 V, 100 C). The release is tagged ``v1.0``. Its
figures come from run backend-10 (run record "Backend-10"): ``make signoff`` from a clean checkout of f97702b into
an empty build folder, and again at c3fc8a2, which changed the ECO stage, so that make redid the ECO stage and
everything after it. That run gave SIGNOFF PASS for ``tnr``. Between c3fc8a2 and the tagged commit only documents,
run records and the recorded figures changed, and the recorded figures are those that backend-10 wrote and its
release run compared, so every input of the flow and of sign-off is the same as in that run.

Release 1.1, with the same RTL and new base layers, is described in the Staffa-TNR release 1.1 notes.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - run
     - command
     - verdict
   * - backend-10, c3fc8a2
     - ``make signoff THREADS=12 SIGNOFF_OPTIONS="-j 12 --record"``
     - SIGNOFF PASS, 28 checks passed, nothing pending; scan simulation, clock report, pointer loops and reset X
       check passed
   * - backend-10, c3fc8a2
     - ``signoff run signoff/tnr.toml --release -j 12``
     - SIGNOFF PASS, 29 checks passed (the recorded figures compared too)
   * - backend-9, f97702b
     - ``make signoff`` on backend-8's routed database
     - SIGNOFF PASS, and PASS with ``--release``, the first run to pass

The first ``make signoff`` of backend-10, at f97702b, failed on hold in the shift mode (-1.0 ps at FF); the ECO
stage's fix is described in the run record.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup at SS, ``func``
     - +43.7 ps
   * - hold at FF, ``func`` and ``shift``
     - +2.9 ps and +2.9 ps
   * - pointer loops at SS (setup) and FF (hold)
     - ``u_dec0`` +178.6 ps and +39.3 ps, ``u_dec1`` +198.1 ps and +39.2 ps, one cycle, no SLVT cell
   * - stripe of 1,920 x 16 luma samples at 80 cycles of read latency
     - 9,865 cycles, 3.114 samples a cycle
   * - clock-pin slew at TT
     - 48.0 ps
   * - worst data slew
     - 0.304 ns at SS
   * - ``core_clk`` port registers from the mean arrival at SS
     - 49.0 ps (limit 50 ps)
   * - power at TT on the workload
     - 65.44 mW (SRAMs 45.50 mW, an estimate)
   * - static IR drop, ``VDD`` and ``VSS``
     - 1.52% and 1.46%
   * - cells, cell area
     - 73,991 standard cells, 11,372 um2
   * - SLVT share, flops behind a clock gate
     - 0.43%, 90.5%

Views
-----

``make views`` builds the views from the final database into ``build/views``, and ``make views-check`` reads each
back in a fresh session. None is committed. On backend-10 they took 98 s, every read-back check passed and all 19
bad copies were rejected; ``make scan-sim`` passed on the views' netlist.

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - ``tnr.gds``
     - layout, with the SRAM macros as empty cells
   * - ``tnr.lef``
     - abstract, open on M1 to M4 over the monitor keep-out
   * - ``tnr.v``, ``tnr.pg.v``
     - netlist without and with taps, fillers and supplies
   * - ``tnr_ss.spef``, ``tnr_ff.spef``
     - parasitics by corner, from the one extraction rules file of the kit
   * - ``tnr_ss.lib``, ``tnr_ff.lib``
     - timing models of the ``func`` mode with pg_pins, estimates for every arc through an SRAM
   * - ``tnr_func.sdc``, ``tnr_shift.sdc``
     - constraints of each mode
   * - ``reports/``
     - timing and electrical reports of both modes at SS, TT and FF, the static IR drop reports and the verdict
       of the sign-off run

Open items
----------

Sign-off left nothing open. The following stand outside what it judged, and are described in the Staffa-TNR
integration notes, section Open items:

* hold at FF keeps only 2.9 ps of margin, on a path into an SRAM whose timing is an estimate, the ``core_clk``
  port registers lie within 1.0 ps of their limit, and flat timing inside the SoC was not run;
* the SRAM timing and power are estimates, since the macros have a typical-only Liberty view and no layout;
* the DRC deck ran on 74 of the die's 368 windows;
* the abstract gives the SoC no path into the monitor keep-out below M5;
* mutant survivors 98 and 111 of the recorded draw are argued equivalent under legal inputs, not proven.
