Release 1.1.1
=============

Release 1.1.1 is release 1.1's block with the pass-end repair of 45ad1ff: a normal pass ends only once every read
burst has ended. Its RTL also carries the port stages of 353636c, made for the 1.1 GHz grade. Run release111-1
built its layout at the 1.0 GHz grade's constraints and signed it off as ``tnr``.

The run
-------

Run release111-1 is ``make gds THREADS=12`` in a checkout whose flow inputs equal those of 3e68e40 (the RTL of
45ad1ff, the flow at ``design.json``), into an empty build folder, from 00:35 to 03:27 (2 h 52 min), then ``make
signoff THREADS=12 SIGNOFF_OPTIONS="-j 12 --record"`` from 03:28, which found every stage up to date and took
20 min 25 s. Stage by stage::

    3_place  setup worst slack ss: 73.4 ps, hold worst slack ff: -7.4 ps; 57% utilization
    4_cts    setup worst slack ss: 7.8 ps, hold worst slack ff: -20.3 ps, ss: -13.2 ps
             cells: 73371, tree buffers 1801, hold buffers 4054 (4563 nets with setup slack under 110 ps held)
    4_cts    clock pin slew at tt (placement estimate), worst 60.8 ps, 4 of 15561 pins over 60 ps
    [INFO GRT-0018] Total wirelength: 683982 um       (no overflow)
    global route: hold -27.8 ps at ff, -24.0 ps at ss, repair rounds 1 and 2
    global route: setup 15.3 ps (tns 0.0 ps) at ss, hold -27.8 ps at ff

The hold miss at the tree stage and at global routing is two scan hops. The worst is ``u_dec1.wr_valid_q``'s QN
straight to ``u_lane[3].c_x_q[3]``'s SI, with the capturing register clocked 54 ps later at FF. Its driver net has
under 110 ps of setup slack at SS through its functional loads, so the rule of design review 31 keeps the whole
net out of the tree and route stages' hold repair, the SI branch included. The other is
``u_tags.fill_ty_q[4]`` to ``u_tags.g_set[5].valid_q[1]`` (-7.4 ps at FF). Release 1.1 had +5.5 ps at this point.

Detailed routing took 1 h 26 min 22 s at 12 threads (peak 31.7 GB), with 21,894, 2,835, 1,970, 70, 16, 10, 10
and 0 markers after its passes.

ECO stage
---------

On the routed database, extracted in a session of its own::

    eco: 5_route: setup 13.2 ps (tns 0.0 ps) at ss, hold -24.9 ps at ff, -21.4 ps at ss
    eco: 5_route: shift mode: hold -24.9 ps at ff, -21.4 ps at ss; 12 endpoints under 7 ps, 10 cells with a slower twin
    5_route: clock pin slew at tt, worst 89.3 ps, 28 of 15561 pins over 60 ps
    eco: hold swap round 0, 0 cells to a slower Vt
    10 cells to a slower Vt for the shift mode
    net net3505 split behind 2 buffers; 4 clock nets split in two, 1 buffer each
    [INFO RSZ-0046] Found 7 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 7 hold buffers.
    eco: 17 new, resized or moved cells, 29 nets to route again
    eco route: detailed route: 2 violations, 15.3 min   (markers 457, 18, 9, 7, 7, 2)
    eco: 5_eco: setup 29.1 ps (tns 0.0 ps) at ss, hold 5.6 ps at ff, 19.3 ps at ss
    eco: 5_eco: 0 slew, 0 capacitance and 0 fanout violations at ss and ff on the extracted wires
    5_eco: clock pin slew at tt, worst 51.5 ps, 0 of 15561 pins over 54 ps

The hold paths have no data cell to swap, so the Vt swaps could not mend them. The ECO's own repair, which keeps
no net out, put hold buffers on the SI branches alone. The first routing session stopped on a pin without access
point (DRT-1231 on ``u_dec1.window_odd_q[182]_reg/SE``), and the second routed with that pin's net added.

The ECO's routing ended with two M2 spacing markers between ``clknet_0_u_wcache.g_queue[1].u_queue.entry1_clk``,
one of the clock nets that it split, and ``u_wcache.g_bank[1].u_bank.write_data[11]``, at (45.60, 22.23) to
(45.82, 22.25) um. The clock net carries the tree's non-default rule of double spacing. Sign-off's routing check,
which holds such nets to the LEF's spacing, found no violation, and neither did the DRC deck on its windows. The
two markers are of the non-default rule alone, and they stay in the release.

A second ECO run was started with detailed routing allowed 20 passes in place of 5, to clear those markers. It was
stopped in its routing, before it wrote a database, once sign-off had passed on the first ECO's final database,
and the change was withdrawn. Its logs overwrote some of the first ECO's in the build folder; the figures above are
from copies kept before it started.

Sign-off
--------

``make signoff`` gave **SIGNOFF PASS** for ``tnr`` with 28 checks passed, and the project's own checks passed: scan
simulation (16 chains of 937 to 938 flops, one lockup latch), clock report, pointer loops and the reset X check.
``--record`` rewrote ``runs/signoff.csv``. ``signoff run signoff/tnr.toml --release -j 10 --out
build/signoff/tnr_release`` on the same database then gave **SIGNOFF PASS** with 29 checks passed, the recorded
figures compared too. On the views built from the final database, ``make views`` (126 s), ``make views-check``
(every check passed, 24 bad copies rejected, ``make views-budgets`` with no shape of a reserved layer in the
keep-out or corridor), ``make views-flat`` (every arc within 1.01 ps, at ``mv_ready``; the bad model rejected) and
``make scan-sim NETLIST=build/views/tnr.v`` passed::

    SIGNOFF PASS tnr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    views-flat: ss     clock to output, setup side    266  -1.0054 ps at mv_ready from core_clk, rise
    views-flat: passed, every arc within 2 ps
    views-check: passed, and 24 bad copies were rejected
    keepout-shapes: no shape on a reserved layer inside the keep-out or the corridor

The placer put the pins of ``axi_`` between 22.044 and 88.092 um of the north edge (release 1.1: 39.324 to
88.092), of ``cur_`` between 79.740 and 99.420 um of the west edge (87.228 to 99.228) and of ``mv_`` between
81.084 and 96.348 um (90.204 to 99.420); the other groups kept their spans. The floorplan check holds die, core
and macros to release 1.1's, not pins.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1.1 (release111-1)
     - release 1.1 (release11-4)
   * - setup at SS, ``func``
     - +29.1 ps, ``u_sched.issue_tx_q[1]`` to ``u_tags.slot_idle_q[3]``
     - +41.2 ps
   * - hold at FF, both modes, routed and final
     - -24.9 ps routed, +5.6 ps final
     - +6.4 ps and +6.4 ps
   * - ``core_clk`` port registers from the mean arrival, SS, TT, FF (limit 50 ps)
     - 47.2, 30.6, 21.5 ps
     - 35.0, 25.7, 22.7 ps
   * - pointer loops, setup at SS and hold at FF
     - ``u_dec0`` +129.0 ps (16 levels) and +50.2 ps, ``u_dec1`` +158.3 ps (17 levels) and +42.3 ps, no SLVT
       cell
     - ``u_dec0`` +160.9 ps and +38.9 ps, ``u_dec1`` +198.3 ps and +40.1 ps
   * - clock pin slew at TT
     - 51.5 ps
     - 52.6 ps
   * - data slew, worst at SS
     - 0.283 ns
     - 0.283 ns
   * - power on the workload at TT
     - 65.62 mW
     - 65.47 mW
   * - static IR drop, ``VDD`` and ``VSS``
     - 1.42% and 1.73%
     - 1.51% and 1.68%
   * - DRC on the 74 windows of the release draw
     - no marker of a judged rule; 33,310 stock markers in 17 rules
     - none; 31,459 stock markers
   * - synthesized cells (sign-off), standard cells in the final block (taps and fill aside), cell area
     - 66,643; 74,829; 11,562.4 um2
     - 66,754; 74,785; 11,474.3 um2
   * - wire length (sign-off)
     - 551,812 um
     - 548,669 um
   * - SLVT share
     - 0.42% (316 of 75,222 cells)
     - 0.41%
   * - die
     - 220.32 x 157.41 um, 60.6% utilization
     - the same die, 60.3%

The ``core_clk`` port registers stay within sign-off's 50 ps but miss the 45 ps that release 1.1 set itself, and
routed hold misses release 1.1's +5 ps target; both come from the scan and port paths named above.

.. image:: images/release111_final.png
