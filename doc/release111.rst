Staffa-TNR release 1.1.1
========================

Release 1.1.1 is the ``tnr`` block, the temporal noise reduction engine, as one hard ASAP7 block of 220.32 x
157.41 um with ten SRAM macros, closed at 1.0 GHz at SS (0.63 V, 100 C). It is tagged ``v1.1.1``. It is release
1.1 with one fault mended: a normal pass ended on its last output beat while read bursts of tiles that end early
could still be open, and the next pass then issued their ARIDs again and took their late beats as beats of new
tiles. A normal pass now ends, as an abort already did, only once every read burst has ended (Staffa-TNR
specification, section Pass end, abort and status; design review 38).

What a system sees of the change:

* ``BUSY`` clears at the first rising ``core_clk`` edge after the transfer of the last output beat, as before,
  or at the third after the transfer of the last burst's ``rlast`` beat if that is later.
* An ``ABORT`` performed before that edge ends the pass with ``ABORTED``, even after the last output beat.
* Every sticky bit of a pass is set before its ``BUSY`` clears, so no error of one pass appears in the next.

The RTL also has the two-entry stages at the AR channel and the output stream that were made for the 1.1 GHz
grade (specification, section Port stages). With the ready high, the ports' cycle timing is unchanged, and the
bench's stripe takes 9,865 cycles at 80 cycles of read latency and 9,895 at 110, as in release 1.1. Die, macros,
pins, monitor corridor, power grid and spare cells are release 1.1's.

Its figures come from run release111-1 (run record "Release 1.1.1"): ``make gds THREADS=12`` into an empty build
folder, then ``make signoff``, which found every stage up to date. Unlike release 1.1, it was not built by one
``make signoff`` from a clean checkout.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - run
     - command
     - verdict
   * - release111-1
     - ``make signoff THREADS=12 SIGNOFF_OPTIONS="-j 12 --record"``
     - SIGNOFF PASS, 28 checks passed; scan simulation, clock report, pointer loops and reset X check passed
   * - release111-1
     - ``signoff run signoff/tnr.toml --release -j 10``
     - SIGNOFF PASS, 29 checks passed (the recorded figures compared too)

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1.1
     - release 1.1
   * - setup at SS, ``func``, on the routed database and after the ECO stage
     - +13.2 ps and +29.1 ps
     - -11.7 ps and +41.2 ps
   * - hold at FF, ``func`` and ``shift``, on the routed and final databases
     - -24.9 ps routed (two scan hops), +5.6 ps final, in both modes
     - +6.4 ps and +6.4 ps
   * - ``core_clk`` port registers from the mean arrival, SS, TT, FF (limit 50 ps)
     - 47.2, 30.6, 21.5 ps
     - 35.0, 25.7, 22.7 ps
   * - pointer loops at SS (setup) and FF (hold)
     - ``u_dec0`` +129.0 ps and +50.2 ps, ``u_dec1`` +158.3 ps and +42.3 ps, one cycle, no SLVT cell
     - ``u_dec0`` +160.9 ps and +38.9 ps, ``u_dec1`` +198.3 ps and +40.1 ps
   * - stripe of 1,920 x 16 luma samples at 80 cycles of read latency
     - 9,865 cycles, 3.114 samples a cycle
     - the same
   * - clock-pin slew at TT
     - 51.5 ps
     - 52.6 ps
   * - power at TT on the workload
     - 65.62 mW (SRAMs 45.52 mW, an estimate)
     - 65.47 mW
   * - static IR drop, ``VDD`` and ``VSS``
     - 1.42% and 1.73%
     - 1.51% and 1.68%
   * - standard cells, cell area
     - 74,829 standard cells, 11,562 um2, of which 975 spare cells
     - 74,785 standard cells, 11,474 um2
   * - SLVT share
     - 0.42%
     - 0.41%
   * - routed wire length (sign-off)
     - 551,812 um
     - 548,669 um

Views
-----

``make views`` builds the views from the final database into ``build/views``, ``make views-check`` reads each
back in a fresh session and ``make views-flat`` holds the models against flat timing. None is committed. On
release111-1 the views took 126 s, every read-back check passed, all 24 bad copies were rejected, ``make
views-budgets`` found no block shape on M5 to M7 in the keep-out or the corridor, every port arc of the models was
within 1.01 ps of flat timing (tolerance 2 ps), and ``make scan-sim`` passed on ``tnr.v``. The views are the same
files as release 1.1's, listed in the Staffa-TNR release 1.1 notes, section Views.

The placer moved pins of ``axi_``, ``cur_`` and ``mv_`` along their edges, on the same edges and layers, so the
SoC must take this release's abstract (Staffa-TNR integration notes, section Outline and pins). With the port
stages, the models' setup at SS of ``axi_arready`` fell from 12.3 ps to -69.3 ps and that of ``out_tready`` from
185.8 ps to 29.9 ps.

Open items
----------

Sign-off left nothing open for ``tnr``. The following stand outside what it judged:

* two project targets of release 1.1 are missed: hold at FF on the routed database (-24.9 ps against +5 ps; the
  final database has +5.6 ps) and the ``core_clk`` port registers (47.2 ps from the mean at SS against 45 ps,
  within sign-off's 50 ps). Both are in the pending list;
* the ECO's routing left two markers of the clock tree's double-spacing rule on M2; they meet the LEF's spacing;
* the SRAM timing and power are estimates, since the macros have a typical-only Liberty view and no layout;
* the DRC deck ran on the 74 windows of the release run's draw; after the release, seeds 2 to 15 on the same GDS
  brought it to 265 of the 368 windows with no marker of a judged rule, and 103 windows, 34 of them with logic,
  were never drawn (run record "DRC over every window");
* a core reset that meets a register access can repeat it (design review 33);
* flat timing of the block inside the SoC was not run; hold at FF keeps 5.6 ps for it;
* the block's M8 straps cross the corridor;
* mutant survivors 4, 99 and 111 of the default draw are argued equivalent, not proven, and survivor 90 is caught
  only by a unit bench;
* the bound of 64 cycles on ``BUSY`` after an abort rests on reading the RTL and on the bench's three aborts.
