Backend-8
=========

Run backend-8 built the block from a clean checkout of 1a47870, with an empty build folder, by
``make route THREADS=12``, and finished it in the same build folder with later scripts: a first sign-off by
``make signoff ECO_REROUTE=0 THREADS=14 SIGNOFF_OPTIONS="-j 14 --record"`` at de92216, and the final one by
``make signoff ECO_REROUTE=0 THREADS=10 SIGNOFF_OPTIONS="-j 12 --record"`` at 2ab6ffb. Between those commits and
1a47870 only the ECO and final stages, the make rules of the ECO stage, the documents and the pending list changed,
so make redid the ECO stage and everything after it and nothing before. Synthesis, floorplan, placement and the
clock tree came out the same as backend-7's (same netlist, same stage summaries and the same clock leaves in the
same places).

The route stage was killed once by the kernel's out-of-memory killer, 20 minutes into detailed routing, when
backend-7's sign-off run and two timing sessions ran beside it, and was started again; the times below are those
of the run that finished.

Changes against backend-7
-------------------------

* Route stage: ``scan_en`` and ``scan_mode`` are free while repair_design judges slew, capacitance and fanout,
  so the fanout repair's branches of the ``scan_en`` tree are repaired too; hold is repaired again on the legal
  placement, up to two more rounds, while it reads under 5 ps at FF or SS.
* ECO stage: the constraints are read again after the SPEF, so that the port budgets take their mean-arrival
  reference from the extracted wires; detailed routing in sessions of its own, started again after DRT-1231;
  clock nets of the TT report found with their brackets escaped; ``ECO_REROUTE=0`` keeps every wire.
* Final stage: the constraints are read again after the SPEF, as in the ECO stage.

Placement, clock tree and global routing
----------------------------------------

.. image:: images/backend8_route.png

The picture is the routed database (``make image``), registers and clock gates coloured by unit, other cells in
grey. Stage times from the build folder: synthesis 1 minute, floorplan 1, global placement 10.5 (beside other
runs), placement 2.5, clock tree 13.5; the tree stage's figures equal backend-7's (72,359 cells, +14.6 ps at SS,
+5.4 ps at FF). Global routing had no overflow (677,768 um, M2 at 53% and M3 at 46% of their resources). The
route stage's repair then found 94 slew violations with ``scan_en`` free (137 buffers, 52 cells resized), 10
buffers and 26 resized cells for setup, and 988 hold buffers; after legalization and the incremental global route
hold read -0.4 ps at FF, so one more round added 168 hold buffers::

    global route: hold -0.4 ps at ff, 22.7 ps at ss, repair round 1
    global route: setup 15.9 ps (tns 0.0 ps) at ss, hold 14.0 ps at ff

against +9.7 ps and +6.3 ps in backend-7.

Detailed routing
----------------

Pin access took 3 minutes. The passes at 12 threads, against backend-7's::

    iteration 0  21,707 markers   28.6 minutes   (backend-7: 21,488, 29.6)
    iteration 1   2,952           33.3           (backend-7:  3,045, 36.2)
    iteration 2   2,002           20.2           (backend-7:  1,981, 25.6)
    iteration 3     122           14.1           (backend-7:    135, 16.5)
    iteration 4      17            6.8           (backend-7:     37, 10.0)
    iteration 5       0            4.7   guide tiles   (backend-7: 11, 14.0, and 5 left after iteration 7)
    detailed route: 0 violations

Detailed routing took 1 h 47 min 41 s at 12 threads (15 h 1 min of CPU, peak 31.4 GB) and left no marker, within
the aim of two hours. After the second pass, 837 of the 2,952 markers were end-of-line keep-out on M2, as before.
The stages from synthesis to the GDS add up to about 2 h 46 min; with the sign-off run (below), a whole
``make signoff`` takes about 3 h 30 min.

ECO stage
---------

The routed database, extracted in a session of its own and timed with the constraints read after the SPEF::

    eco: 5_route: setup 1.9 ps (tns 0.0 ps) at ss, hold 6.8 ps at ff, 21.4 ps at ss
    eco: 5_route: 0 slew, 0 capacitance and 0 fanout violations at ss and ff on the extracted wires
    5_route: clock pin slew at tt (extracted (5_eco_before.spef)), worst 83.1 ps at
             u_wcache.g_queue[1].u_queue.entry1_q[2]_reg/CLK, 40 of 15326 pins over 54 ps, 39 over 60 ps

No pin is over 0.32 ns: the ``scan_en`` branches that reached 0.39 ns in backend-7 are repaired. Setup is +1.9 ps
at SS on ``u_sched.issue_tx_q[0]`` to ``u_tags.slot_idle_q[7]``, where a BUFx5 of the placer's buffering takes
134.9 ps; backend-7 read +26.6 ps after its routing, and the difference lies in the routed wires. Hold is met in
the functional mode.

Three gated clock leaves of the window cache's write queues are over the 60 ps that sign-off allows at TT::

    net clknet_2_0_0_u_wcache.g_queue[0].u_queue.entry0_clk 63.6
    net clknet_2_0_0_u_wcache.g_queue[1].u_queue.entry1_clk 83.1
    net clknet_2_0_0_u_wcache.g_queue[2].u_queue.entry0_clk 78.8

They have the same driver (one BUFx12f each), loads (13 to 16 registers) and places as in backend-7, which read
48.3 ps worst after its routing. Their routed wires carry more capacitance: 15.4 fF and 13.3 fF on the two worst,
against 11.1 fF and 10.0 fF in backend-7. The driver's own output slew is 11 to 17 ps, so the wires make the rest,
and an SLVT driver and parent buffer, tried in a scratch session, gained 1 ps.

The stage was run five times on this routed database:

1. It stopped at the first of these nets: the TT report gives the timer's names, without the escapes that the
   database keeps (``invalid command name "NULL"``); fixed in 2d1b827.
2. It split the 3 leaves and 6 nets of 288 to 320 ps (18 cells placed or moved, 27 nets to route again). Its
   detailed routing, on a routed database without a marker, flagged 1,566 markers in its first pass (17 minutes at
   14 threads)::

       Viol/Layer          M1     M2     M3     V3     M4     V4     M5     V5     M6     V6     M7
       CutSpcTbl            0      0      0      6      0     16      0     12      0     18      0
       EOL                  0     13      1      0      3      0      1      0     15      0      2
       Metal Spacing      314    776     12      0     29      0     24      0     38      0      7
       Short                0     36     16      1     27      2     24      0     29      0      0
       eolKeepOut           0     45     12      0     15      0      3      0     45      0      6

   Backend-7's ECO, with 68 cells and 107 nets, flagged 2,122 with 318 M1 spacing markers; 314 here, with far
   fewer changes, so most of these markers do not come from the changed cells. The second pass was stopped, since
   it could not end in time for a sign-off run.
3. With ``ECO_REROUTE=0`` (1d7e557), which keeps every wire: no cell changed. This database went to the first
   sign-off run (below).
4. In a copy of the build folder, with every net's guides kept in the routing session (an uncommitted trial of
   ``flow/eco_route.tcl``): 1,570 markers after the first pass (25.5 minutes at 8 threads), 314 M1 and 777 M2
   spacing, so the guides of the untouched nets are not the cause. The trial was stopped there.
5. At 2ab6ffb, with ``ECO_REROUTE=0`` and the hold repair of the shift mode (see the first sign-off run)::

       5_route: shift mode: hold -0.1 ps at ff, 21.4 ps at ss; 3 endpoints under 2 ps, 4 cells with a slower twin
       4 cells to a slower Vt for the shift mode: setup 1.9 ps (tns 0.0 ps) at ss, hold 6.8 ps at ff, 21.4 ps at ss
       5_eco: shift mode: hold 6.7 ps at ff, 21.4 ps at ss; 0 endpoints under 2 ps, 0 cells with a slower twin

   The four swapped cells (``place3315``, ``place3316``, ``place2517`` to ``BUFx2``/``BUFx3`` RVT, ``_097104_`` to
   ``INVx1`` RVT) keep their outlines and pins, so no wire moved. This database went to the final sign-off run.

First sign-off run (de92216)
----------------------------

``signoff run signoff/tnr.toml -j 14 --record`` on the database of the third try::

    SIGNOFF FAIL: failed slack; open clocks; every other check passed or was not applicable

* ``slack``: hold -0.093 ps at FF in the shift mode, 1 of 31,080 endpoints:
  ``u_cfg_port.addr_hold_q[0]_reg/QN`` through two BUFx2, a NOR2 and an AO21 to the enable of
  ``u_regs.g_weight[1].u_gate.u_icg``, a cfg_clk-to-core_clk path that only the shift mode times. The flow never
  timed that mode, and a session that reads its constraints reads +12.0 ps, because OpenSTA passes no rising edge
  through a clock gate whose SE is held at 1, so every gated register is untimed there. With ``scan_en`` held on
  the scan flops' SE pins only, the flow reads -0.1 ps, as sign-off does. ``flow/eco_shift.tcl`` (2ab6ffb) times the
  shift mode that way and lists the data cells of its short hold paths, and ``flow/eco.tcl`` swaps them to slower
  twins where the functional setup slack at their outputs is 40 ps or more.
* ``clocks``: 83.1 ps at TT on 39 of 14,934 clock pins in both modes, as the flow read (open, see above).
* Setup +1.87 ps at SS (+1,964.8 ps in the shift mode), hold +6.8 ps at FF and +14.5 ps at TT in the functional
  mode. ``electrical``, ``routing`` (no marker), ``drc`` (74 windows; 32,754 markers in the 17 rules that stock
  blocks break too), ``lvs``, ``ir`` (1.52%), ``grid``, ``equiv``, ``gatesim``, ``bench``, ``coverage``,
  ``mutants``, ``crossings`` and ``goals`` passed. Power on the workload 65.43 mW at TT (45.50 mW in the macros).
* The project's own checks in ``make signoff`` passed: scan simulation of the final netlist (16 chains of 932 or 933
  flops, shift and reset capture), the clock report (90.5% of 14,933 flops gated; port registers within 31.2 ps of
  their mean at SS and 21.0 ps at FF, the east group of ``out_tdata``; SLVT 290 of 73,980 cells), the pointer
  loops and the reset X check.

``make pointer-loop`` on the final database, with the final stage's extraction (one rules file serves both
corners)::

    decoder  corner check   slack ps levels         SLVT  start          end
    u_dec0   ss     setup      166.1     17    0/19   0%  pointer_q[0]   pointer_q[3]
    u_dec0   ss     hold        87.9      2     0/4   0%  pointer_q[7]   pointer_q[7]
    u_dec0   ff     setup      528.6     17    0/19   0%  pointer_q[0]   pointer_q[6]
    u_dec0   ff     hold        39.4      2     0/4   0%  pointer_q[7]   pointer_q[7]
    u_dec1   ss     setup      199.1     18    0/20   0%  pointer_q[1]   pointer_q[7]
    u_dec1   ss     hold        84.7      3     0/5   0%  pointer_q[7]   pointer_q[7]
    u_dec1   ff     setup      554.5     17    0/19   0%  pointer_q[0]   pointer_q[7]
    u_dec1   ff     hold        39.1      3     0/5   0%  pointer_q[7]   pointer_q[7]
    POINTER-LOOP DONE: 2 decoders at ss and ff, one cycle each, 16 pointer flops

Final sign-off run (2ab6ffb)
----------------------------

``make signoff ECO_REROUTE=0 THREADS=10 SIGNOFF_OPTIONS="-j 12 --record"`` redid the ECO stage (the database of
the fifth try above), the final stage and the GDS, and judged them in 12 minutes::

    SIGNOFF OPEN tnr (not signed off): 27 passed; open: clocks; not applicable: frozen, antenna, rebuilt,
      levels, faults, record

* ``slack`` passed all 42 items: setup +1.87 ps at SS in the functional mode and +1,964.8 ps in the shift mode;
  hold +6.8 ps at FF and +14.5 ps at TT in the functional mode, +6.7 ps at FF in the shift mode.
* ``clocks``: the slew at TT of the three write-queue leaves, 83.1 ps on 39 pins, open on the pending list; the
  tree and port-register items passed (port registers within 45.3 ps of the mean at SS, limit 50 ps).
* ``electrical``, ``routing`` (no marker), ``drc``, ``lvs``, ``ir`` (1.52% on VDD, 1.45% on VSS), ``power``
  (65.43 mW), ``grid``, ``equiv``, ``gatesim``, ``crossings``, ``bench``, ``coverage``, ``mutants``, ``sdc``,
  ``constrained``, ``exceptions`` and ``goals`` passed. The figures went to ``runs/signoff.csv`` (``--record``).
* ``make signoff``'s own checks on the final database: scan simulation passed (16 chains of 932 or 933
  flops, shift of 997 cycles and reset capture), the clock report (90.5% of 14,933 flops gated, no ungated group of
  four bits or more, SLVT 290 of 73,980 cells), the pointer-loop report (the table above, unchanged by the four
  swaps) and the reset X check.

.. list-table::
   :header-rows: 1

   * - figure
     - backend-6 (sign-off)
     - backend-8 (sign-off)
   * - verdict
     - FAIL: electrical, clocks
     - OPEN: clocks
   * - pins over 0.32 ns
     - 63 on one net
     - none
   * - worst clock-pin slew at TT
     - 70.1 ps on 2 pins
     - 83.1 ps on 39 pins
   * - setup at SS, hold at FF
     - +24.5 ps, +8.8 ps
     - +1.9 ps, +6.7 ps
   * - detailed routing at 12 threads
     - 4 h 32 min
     - 1 h 48 min
   * - IR drop
     - 0.94%
     - 1.52%
   * - pointer loops, setup at SS
     - +167.3 ps, +144.9 ps
     - +166.1 ps, +199.1 ps

Views
-----

``make views`` built every hand-off view from the final database in 101 s, and ``make views-check`` read each back:
abstract 220.320 x 157.410 um with 588 signal pins and the supplies on M9, both timing models, both netlists, both
SPEF copies, the GDS against the abstract's outline and the sign-off reports (func SS setup +1.9 ps, shift FF hold
+6.7 ps, drop 1.52% and 1.45%). Its first run failed two of its 19 bad cases, whose expected messages named
backend-6's outline of 220.644 um; they now take it from the abstract (200532e), and the second run rejected all
19.

Misses and next steps
---------------------

* Clock slew at TT on three gated write-queue leaves. The tree and placement are those that passed in backend-7;
  the routed wires of these leaves differ. Splitting them in the ECO stage needs detailed routing on the routed
  database, which is open (next item). Another way is to split gated leaves of more than 12 registers and 30 um in
  the tree stage, which needs a new run from the clock tree.
* The ECO stage's rerouting: a new router session on a routed database flags about 1,500 markers (314 M1 spacing)
  whatever the change and whatever the guides. A session on the unchanged routed database, with no wire destroyed
  and one pass (``-droute_end_iter 0``, 20.8 minutes at 10 threads), flagged 1,082 markers, 315 M1 and 767 M2
  spacing, and its report shows that every one lies between a clock net, which carries the tree's non-default
  rule of double spacing, and a rail, a cell or another net. The route stage ended with none, and sign-off, which
  holds such nets to the LEF's spacing, found none. The same session with the rule taken off the 563 nets that
  carry it flagged none (19 minutes at 11 threads). ``flow/eco_route.tcl`` now takes the rule off the nets that it
  does not route while the router runs and gives it back after; this was tried on that session only, not yet on an
  ECO that routes.
* Setup has +1.9 ps of margin at SS.
