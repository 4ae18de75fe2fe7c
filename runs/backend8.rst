Backend-8
=========

Run backend-8 built the block from a clean checkout of 1a47870, with an empty build folder, by
``make route THREADS=12``, and finished it in the same build folder with the later scripts, by
``make signoff ECO_REROUTE=0 THREADS=14 SIGNOFF_OPTIONS="-j 14 --record"`` at de92216. Between those commits only
the ECO and final stages, the make rules of the ECO stage, the documents and the pending list changed, so make redid
the ECO stage and everything after it and nothing before. Synthesis, floorplan, placement and the clock tree came
out the same as backend-7's (same netlist, same stage summaries and the same clock leaves in the same places).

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
134.9 ps; backend-7 read +26.6 ps after its routing, and the difference lies in the routed wires. Hold is met.

Three gated clock leaves of the window cache's write queues are over the 60 ps that sign-off allows at TT:

    net clknet_2_0_0_u_wcache.g_queue[0].u_queue.entry0_clk 63.6
    net clknet_2_0_0_u_wcache.g_queue[1].u_queue.entry1_clk 83.1
    net clknet_2_0_0_u_wcache.g_queue[2].u_queue.entry0_clk 78.8

They have the same driver (one BUFx12f each), loads (13 to 16 registers) and places as in backend-7, which read
48.3 ps worst after its routing. Their routed wires carry more capacitance: 15.4 fF and 13.3 fF on the two worst,
against 11.1 fF and 10.0 fF in backend-7. The driver's own output slew is 11 to 17 ps, so the wires make the rest,
and an SLVT driver and parent buffer, tried in a scratch session, gained 1 ps.

The first try of the stage stopped at the first of these nets: the TT report gives the timer's names, without the
escapes that the database keeps (``invalid command name "NULL"``); fixed in 2d1b827. The second try split the 3
leaves and 6 nets of 288 to 320 ps (18 cells placed or moved, 27 nets to route again). Its detailed routing, on a
routed database without a marker, flagged 1,566 markers in its first pass::

    Viol/Layer          M1     M2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      6      0     16      0     12      0     18      0
    EOL                  0     13      1      0      3      0      1      0     15      0      2
    Metal Spacing      314    776     12      0     29      0     24      0     38      0      7
    Short                0     36     16      1     27      2     24      0     29      0      0
    eolKeepOut           0     45     12      0     15      0      3      0     45      0      6

(17 minutes at 14 threads). Backend-7's ECO, with 68 cells and 107 nets, flagged 2,122 with 318 M1 spacing
markers; 314 here, with far fewer changes, so these markers do not come from the changed cells. The router's
incremental mode runs its first three passes over every tile and does not rip up a net that has wires, and in
this session only the touched nets have guides. The second pass was stopped, since it could not end in time for a
sign-off run, and the stage was run again with ``ECO_REROUTE=0``, which keeps every wire: no cell changed.
