Staffa-TNR release 1.1
======================

Release 1.1 is the ``tnr`` block, the temporal noise reduction engine, as one hard ASAP7 block of 220.32 x
157.41 um with ten SRAM macros, closed at 1.0 GHz at SS (0.63 V, 100 C). It is tagged ``v1.1``. It has the RTL
of release 1.0 and new base layers, for three reasons:

* the SoC can now reach the process and thermal monitor in the keep-out, through a corridor on M5 to M7 to the
  north edge, with the same layers cleared over the keep-out and open in the abstract;
* 75 groups of spare cells lie on a 20 um grid for a later metal-only change;
* hold at FF and the ``core_clk`` port registers have margin against sign-off's bars.

Its figures come from run release11-4 (run record "Release 1.1"): one ``make signoff`` from a clean checkout of
dcd493e into an empty build folder, with no step by hand. Between that commit and the tagged one only documents,
run records, a probe script that a run record cites and the recorded figures changed, and the recorded figures
are those that release11-4 wrote.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - run
     - command
     - verdict
   * - release11-4, dcd493e
     - ``make signoff THREADS=12 SIGNOFF_OPTIONS="-j 12 --record"``
     - SIGNOFF PASS, 28 checks passed; scan simulation, clock report, pointer loops and reset X
       check passed
   * - release11-4, dcd493e
     - ``signoff run signoff/tnr.toml --release -j 12``
     - SIGNOFF PASS, 29 checks passed (the recorded figures compared too)

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.0
   * - setup at SS, ``func``, on the routed database and after the ECO stage
     - -11.7 ps and +41.2 ps
     - -14.5 ps and +43.7 ps
   * - hold at FF, ``func`` and ``shift``, on the routed and final databases
     - +6.4 ps and +6.4 ps on both
     - +1.4 ps and -1.1 ps routed, +2.9 ps and +2.9 ps final
   * - ``core_clk`` port registers from the mean arrival, SS, TT, FF (limit 50 ps)
     - 35.0, 25.7, 22.7 ps
     - 49.0, 38.7, 32.9 ps
   * - pointer loops at SS (setup) and FF (hold)
     - ``u_dec0`` +160.9 ps and +38.9 ps, ``u_dec1`` +198.3 ps and +40.1 ps, one cycle, no SLVT cell
     - ``u_dec0`` +178.6 ps and +39.3 ps, ``u_dec1`` +198.1 ps and +39.2 ps
   * - stripe of 1,920 x 16 luma samples at 80 cycles of read latency
     - 9,865 cycles, 3.114 samples a cycle
     - the same
   * - clock-pin slew at TT
     - 52.6 ps
     - 48.0 ps
   * - power at TT on the workload
     - 65.47 mW (SRAMs 45.50 mW, an estimate)
     - 65.44 mW
   * - static IR drop, ``VDD`` and ``VSS``
     - 1.51% and 1.68%
     - 1.52% and 1.46%
   * - standard cells, cell area
     - 74,785 standard cells, 11,474 um2, of which 975 spare cells and 114.8 um2
     - 73,991 standard cells, 11,372 um2
   * - SLVT share
     - 0.41%
     - 0.43%
   * - routed wire length (sign-off)
     - 548,669 um
     - 546,866 um

Views
-----

``make views`` builds the views from the final database into ``build/views``, ``make views-check`` reads each
back in a fresh session and ``make views-flat`` holds the models against flat timing. None is committed. On
release11-4 the views took 129 s, every read-back check passed, all 24 bad copies were rejected, ``make
views-budgets`` found no block shape on M5 to M7 in the keep-out or the corridor, and every port arc of the models
was within 0.95 ps of flat timing (tolerance 2 ps).

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - ``tnr.gds``
     - layout, with the SRAM macros as empty cells
   * - ``tnr.lef``
     - abstract, open on M1 to M7 over the monitor keep-out and on M5 to M7 over its corridor
   * - ``tnr.v``, ``tnr.pg.v``
     - netlist without and with taps, fillers and supplies, spare cells included
   * - ``tnr_ss.spef``, ``tnr_ff.spef``
     - parasitics by corner, from the one extraction rules file of the kit
   * - ``tnr_ss.lib``, ``tnr_ff.lib``
     - timing models of the ``func`` mode with pg_pins, for setup, estimates for every arc through an SRAM
   * - ``tnr_ss_min.lib``, ``tnr_ff_min.lib``
     - min views of the same models, for hold, with the earliest clock to output
   * - ``tnr_func.sdc``, ``tnr_shift.sdc``
     - constraints of each mode
   * - ``reports/``
     - timing and electrical reports of both modes at SS, TT and FF, the static IR drop reports and the verdict
       of the sign-off run

Changes from release 1.0
------------------------

* Floorplan: the monitor corridor and the cleared layers over the keep-out are routing blockages written from the
  keep-out found by query, and the power grid is built around them. The Staffa-TNR specification, section
  Floorplan, gives the choice of layers and edge and its cost.
* Spare cells: 75 groups of 13 cells, placed after the first global placement and fixed before the tree, counted
  by sign-off's cell count, the clock report, scan simulation and the views check.
* Tree stage: port registers whose leaf arrives more than 20 ps from the mean at SS move into that window where
  setup allows, and a late gated leaf can move its clock gate up the tree.
* Hold repair: SRAM clock pins get 18 ps of hold uncertainty while hold is repaired, and nets with under 110 ps of
  setup slack are kept free of hold buffers in the route stage. The ECO stage keeps 5 ps of hold at both corners.
* Views: min views, views written without the output load and the input drivers, and ``make views-flat``.

Open items
----------

Sign-off left nothing open, and the pending list is empty. The following stand outside what it judged, and are
described in the Staffa-TNR integration notes, section Open items:

* the SRAM timing and power are estimates, since the macros have a typical-only Liberty view and no layout;
* the DRC deck ran on 74 of the die's 368 windows in the release run; after the release, 20 runs of the deck with
  other seeds on the same GDS, rebuilt from the tag, drew 277 windows with no marker of a judged rule, and 91
  windows were never drawn (run record "DRC over every window");
* a core reset that meets a register access can repeat it, and the interface specification, section Resets,
  now gives the rule (design review 33);
* flat timing of the block inside the SoC was not run; hold at FF keeps 6.4 ps for it;
* the block's M8 straps cross the corridor;
* mutant survivors 98 and 111 of the recorded draw are argued equivalent under legal inputs, not proven;
* the causes of backend-8's differing clock-tree database and of backend-10's two ECO readings were not found;
  release 1.1's runs repeated byte for byte from placement to the ECO's database, and incremental and full
  timing updates agreed after the ECO's swaps (run record "Release 1.1", section Repeatability).
