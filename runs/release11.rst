Release 1.1
===========

Run release11-4 is ``make signoff THREADS=12 SIGNOFF_OPTIONS="-j 12 --record"`` from a clean checkout of dcd493e
into an empty build folder, started at 02:56 and ended at 06:33 (3 h 37 min 28 s), with no step by hand. It is the
run of release 1.1. Between 01fdf9d and dcd493e only documents and run records changed, so it built the same
inputs as the third clean run (run record "Release 1.1, third clean run").

Synthesis to routing
--------------------

Synthesis, floorplan, placement, the tree stage and global routing wrote the same files as the third clean run,
byte for byte (``3_place.odb``, ``4_cts.odb`` and ``5_global.odb`` compared by checksum)::

    setup worst slack ss: 14.9 ps                                         (tree stage)
    hold worst slack ff: 9.2 ps
    cells: 73369, tree buffers 1780, hold buffers 4115
    4_cts: clock pin slew at tt (placement estimate), worst 61.1 ps, 5 of 15476 pins over 60 ps
    [INFO GRT-0018] Total wirelength: 680444 um
    hold repair: 6974 nets with setup slack under 110 ps held
    [INFO RSZ-0032] Inserted 836 hold buffers.
    global route: setup 5.6 ps (tns 0.0 ps) at ss, hold 5.5 ps at ff

Detailed routing took 2 h 9 min 42 s at 12 threads (peak 31.6 GB), with 21,793, 3,201, 2,124, 250, 79, 14, 3
and 3 markers after its passes; the last three go to the ECO stage. For part of that time a CI run of 8 threads
(14 minutes), six probe sessions of 2 threads and the third clean run's sign-off, views and checks ran beside it;
the third clean run's detailed routing took 1 h 52 min 8 s. The routed database (``5_route.odb``) is the same
byte for byte as the third clean run's, so its figures are the same::

    eco: 5_route: setup -11.7 ps (tns -139.1 ps) at ss, hold 6.4 ps at ff, 11.9 ps at ss
    eco: 5_route: 0 slew, 0 capacitance and 0 fanout violations at ss and ff on the extracted wires
    5_route: clock pin slew at tt, worst 84.0 ps at u_wcache.g_queue[2].u_queue.entry0_q[4]_reg/CLK, 48 over 60 ps
    5_route: shift mode: hold 6.4 ps at ff, 23.7 ps at ss; 3 endpoints under 7 ps, 2 cells with a slower twin

So the routed database holds +6.4 ps of hold at FF in both modes from the flow's own repair, against +1.4 ps
(functional) and -1.1 ps (shift) in backend-10, and setup before the ECO reads -11.7 ps against -14.5 ps.

ECO stage
---------

The ECO stage, on the routed database extracted in a session of its own::

    eco: before, setup -11.7 ps (tns -139.1 ps) at ss, hold 6.4 ps at ff, 11.9 ps at ss
    eco: vt swap round 0, 34 cells to SLVT, setup 40.1 ps at ss, hold 6.4 ps at ff
    2 cells to a slower Vt for the shift mode: setup 40.1 ps (tns 0.0 ps) at ss, hold 6.4 ps at ff, 11.9 ps at ss
    6 nets over 288 ps of slew at ss or ff, each split behind 2 buffers
    3 clock nets with pins over the target at tt, each split in two
    eco: 18 new, resized or moved cells, 28 nets to route again
    [INFO DRT-0199]   Number of violations = 336.   (then 41, 16, 0)
    eco route: detailed route: 0 violations, 15.4 min
    eco: 5_eco: setup 40.7 ps (tns 0.0 ps) at ss, hold 6.4 ps at ff, 12.0 ps at ss
    eco: 5_eco: 0 slew, 0 capacitance and 0 fanout violations at ss and ff on the extracted wires
    5_eco: clock pin slew at tt, worst 52.6 ps at u_dec1.residual_half_q_reg/CLK, 0 of 15476 pins over 60 ps

The ECO routed in its first session, with no pin-access stop. Setup at SS went from -11.7 ps before the ECO to
+40.7 ps after it on the ECO stage's extraction, and hold stayed at +6.4 ps at FF in both modes, so the hold
margin comes from the flow's repair in the tree and route stages and not from the ECO. The ECO's database
(``5_eco.odb``) is the same byte for byte as the resumed ECO of the third clean run, which routed at 8 threads.

.. image:: images/release11_final.png

The picture is the final database (``make image``): registers and clock gates coloured by unit, spare cells in
black, the monitor keep-out and its corridor outlined, other cells in grey.

Sign-off
--------

The sign-off run of ``make signoff``, which wrote the recorded figures to ``runs/signoff.csv`` (committed with
this record)::

    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  electrical   13 of 13 items passed
    SIGNOFF PASS tnr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    setup/func/SS 0.041217 ns (at least 0), u_dec0.residual_row_q[0]_reg/QN to u_dec0.wr_data_q[39]_reg/D
    hold/func/FF 0.006379 ns (at least 0), u_tags.g_set[15].g_way[0].tag_q[9]_reg/QN to
                 u_tags.g_set[6].g_way[2].tag_q[8]_reg/SI                     (shift mode: the same path)
    port_skew/func/SS/core_clk 0.035022 ns (at most 0.05), u_window.ref_line_q[0][226]_reg/CLK at 0.334, mean 0.369
    port_skew/func/FF/core_clk 0.022699 ns (at most 0.05), u_fetch.port_data_q[104]_reg/CLK at 0.235, mean 0.2123
    slew/func/TT 52.557 ps (at most 60), u_dec1.residual_half_q_reg/CLK
    ir drop/VSS 1.678 % (at most 3), 11.7 mV at clkbuf_leaf_3_core_clk (99.738, 104.76)

Every figure of its report equals the preview sign-off of the third clean run, whose final database came from
the same ``5_eco.odb``, apart from the RTL simulation time.

The release bars on the same database, ``signoff run signoff/tnr.toml --release -j 12 --out
build/signoff_release``, run in the checkout after ``make signoff`` ended, with the figures that it had written
to ``runs/signoff.csv``::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tnr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It took 13 min 8 s.

``make signoff``'s own checks on the final database::

    spare cells (names starting spare): 975, 150 of them flops, 0 on a chain
    SCAN-SIM PASS shift: 997 cycles of random bits, 1028 scan_out bits compared on 16 chains (102.4 s)
    SCAN-SIM PASS capture: 1733 flops show their reset value after a pin reset in capture, with all ones and all
             zeros loaded, 13191 flops without reset not judged
    all                         975, 114.8 um2, leakage 9.840 uW at ss, 0.605 uW at ff      (spare cells)
    SLVT share: 310 of 74785 standard cells, 0.41%, limit 32%: PASS
    CLOCK-REPORT DONE: 2 corners, 479 port registers, 90.5% of 14933 flops behind a clock gate, 975 spare cells apart
    u_dec0   ss     setup      160.9     16    0/18   0%  pointer_q[0]   pointer_q[3]
    u_dec1   ss     setup      198.3     17    0/19   0%  pointer_q[0]   pointer_q[7]
    u_dec0   ff     hold        38.9      2     0/4   0%  pointer_q[7]   pointer_q[7]
    u_dec1   ff     hold        40.1      3     0/5   0%  pointer_q[7]   pointer_q[7]
    POINTER-LOOP DONE: 2 decoders at ss and ff, one cycle each, 16 pointer flops
    RESET-X PASS: 66 samples from 16.0 ns, 11 control outputs known and idle, 1780 reset flop bits known, 82 gated clocks never unknown

The views, built from the final database afterwards in the same checkout (``make views``, 129 s), passed ``make
views-check`` with all 24 bad copies rejected, and ``make scan-sim NETLIST=build/views/tnr.v`` passed on the views'
netlist. ``make views-budgets``::

    keepout-shapes: corridor M5: 3.780 um / 0.048 um pitch = 78 free signal tracks, vertical, along the corridor
    keepout-shapes: corridor M7: 3.780 um / 0.064 um pitch = 59 free signal tracks, vertical, along the corridor
    keepout-shapes: M5: none inside the keep-out, the nearest shape 0.056 um from its edges; none inside the corridor
    keepout-shapes: M6: none inside the keep-out, the nearest shape 0.062 um from its edges; none inside the corridor
    keepout-shapes: M7: none inside the keep-out, the nearest shape 0.104 um from its edges; none inside the corridor
    keepout-shapes: M8: 64.0 um2 inside the keep-out; 30.2 um2 inside the corridor
    keepout-shapes: no shape on a reserved layer inside the keep-out or the corridor

``make views-flat`` (257 s), every port arc of the models against flat timing of ``tnr.v`` with the corner's
SPEF::

    views-flat: ss     clock to output, setup side    266  -0.9450 ps at mv_ready from core_clk, rise
    views-flat: ss     clock to output, hold side     266  -0.9360 ps at mv_ready from core_clk, rise
    views-flat: ff     clock to output, setup side    266  -0.9537 ps at mv_ready from core_clk, rise
    views-flat: ff     clock to output, hold side     266  -0.9493 ps at mv_ready from core_clk, rise
    views-flat: passed, every arc within 2 ps
    views-flat-bad: the shifted model failed as expected

Input setup and hold agreed within 0.0001 ps at both corners (758 and 756 arcs). The views equal those built
from the third clean run's final database, byte for byte for ``tnr.lef`` and ``tnr_ss.lib``, which were
compared.

Timeline: synthesis to the tree stage 30 minutes (02:56 to 03:26), the route stage 2 h 19 min (to 05:45), the ECO
stage 22 minutes, the final stage and GDS 8 minutes, sign-off 14 minutes and the project's checks 5 minutes, so the whole ``make signoff``
took 3 h 37 min 28 s at 12 threads, with other work beside it for part of the route stage.

Release 1.0 against release 1.1
-------------------------------

Release 1.0 is run backend-10 (run record "Backend-10"); its figures are from that record and its recorded
figures. A dash means that release 1.0 did not record the figure.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (backend-10)
     - release 1.1 (release11-4)
   * - standard cells in the final block, taps and fill aside
     - 73,991
     - 74,785, of which 975 spare cells
   * - spare cells
     - none
     - 75 groups of 13, 975 cells, 114.8 um2, leakage 9.84 uW at SS and 0.61 uW at FF
   * - cell area, utilisation
     - 11,372 um2
     - 11,474 um2, 60.3% of the core
   * - SLVT share
     - 0.43% (315 cells)
     - 0.41% (310 cells)
   * - power at TT on the workload, of which leakage
     - 65.44 mW, 1.39 mW
     - 65.47 mW, 1.40 mW
   * - wire length at global routing, routed (sign-off)
     - 677,821 um, 546,866 um
     - 680,444 um, 548,669 um
   * - setup at SS, routed and final
     - -14.5 ps, +43.7 ps
     - -11.7 ps, +41.2 ps
   * - setup at TT and FF, final
     - \-
     - +128.1 ps, +169.4 ps
   * - hold at FF, routed (functional, shift) and final
     - +1.4 ps, -1.1 ps; +2.9 ps, +2.9 ps
     - +6.4 ps, +6.4 ps; +6.4 ps, +6.4 ps
   * - hold at TT and SS, final
     - +15.0 ps, +21.0 ps
     - +10.9 ps, +13.7 ps
   * - ``core_clk`` port registers from the mean, SS, TT, FF
     - 49.0, 38.7, 32.9 ps
     - 35.0, 25.7, 22.7 ps
   * - clock-pin slew at TT, routed and final
     - 80.5 ps, 48.0 ps
     - 84.0 ps, 52.6 ps
   * - static IR drop, ``VDD`` and ``VSS``
     - 1.52%, 1.46%
     - 1.51%, 1.68%
   * - DRC markers of stock rules, other markers
     - 32,690, none
     - 31,459, none
   * - detailed routing at 12 threads
     - 1 h 41 min 12 s
     - 2 h 9 min 42 s with other work beside it (the same routing: 1 h 52 min 8 s in the third clean run)
   * - ECO routing
     - 31 nets, 11.6 min, in a second session after a pin-access stop
     - 28 nets, 15.4 min, in its first session
   * - block shapes over the keep-out on M5, M6, M7 (GDS)
     - 24.3, 77.8, 43.7 um2
     - none
   * - block shapes in the corridor on M5, M6, M7 (GDS)
     - no corridor; not measured
     - none; 78 free M5 and 59 free M7 signal tracks along it

Repeatability
-------------

Release 1.0 left two differences unexplained: the first ECO of backend-10 read functional setup below zero after
three shift-mode swaps timed together, and the second read +40.8 ps for the same three, timed one at a time; and
backend-8's clock-tree database differed from backend-7's at the same thread count. What was tried in release 1.1:

* Since 06b2ac8 the ECO stage reads every slack after a full timing update (``sta::find_timing -full_update``),
  since the incremental update was the suspect.
* On the routed database of the third clean run, with the ECO stage's extraction, a probe
  (``runs/probes/eco_update.tcl``, two sessions of 2 threads) read setup WNS and TNS at SS and hold at SS and FF
  after each step first as OpenSTA's incremental update gives them and then after a full update. ``PROBE=setup``
  made the 34 setup swaps of the ECO's first round together, undid them, made them one at a time with a reading
  after every eighth, and undid them again. ``PROBE=hold`` read the RVT layouts in mid-session, as the ECO stage
  does before its hold swaps, swapped the 238 buffers, inverters and delay cells of the 200 worst hold paths at FF
  to their RVT twins together, undid them, made them again and undid three. Every one of the 15 pairs of readings
  agreed to 0.001 ps (setup +40.137 ps after the setup swaps; hold at SS +23.256 ps with the hold swaps, while the
  worst hold path at FF, which has no such cell, stayed at +6.376 ps). So the incremental update was not shown to
  be wrong on this database, and the ECO's full update stays as a safeguard whose need is not proven. A first,
  scratch version of the probe crashed in ``odb::dbInst::swapMaster`` while undoing swaps; the committed probe,
  run afterwards, did not.
* The ECO's first reading was repeated from the same routed database: the third clean run's ECO at 12 threads,
  stopped by the end of its session, and its resumed ECO at 8 threads both chose the same 34 cells and read +40.1
  ps, and this run's ECO at 12 threads did the same; this run's ``5_eco.odb`` equals the resumed ECO's byte for
  byte.
* The clock-tree database (``4_cts.odb``) was the same byte for byte in the second and third clean runs and this
  one at 12 threads, and in a tree stage run beside another run; placement was the same at 8 and 12 threads, and
  ``5_global.odb`` at 3 and 12 threads. Backend-8's difference was not met again, and its cause was not found.
  Detailed routing at 12 threads wrote the same routed database in the third clean run and in this one, though
  other work ran beside it in both.
