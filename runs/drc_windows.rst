DRC over every window
=====================

The sign-off's DRC check runs the flow's KLayout deck for ASAP7 on a fifth of the die's windows of 10 um, 74 of
368 on this die (23 columns of 9.579 um by 16 rows of 9.838 um), drawn by a seed. These runs judged release 1.1's
final GDS on as many windows as the draw would reach, to find any marker of a judged rule outside the 74 windows of
the release run.

Release 1.1 rebuilt
-------------------

Release 1.1's build folder was gone, so the release was built again: a checkout of ``v1.1`` with
``signoff/tnr_1100.limits.toml`` copied in from main (the lock check fails without it, see the README, section
Releases), and ``make signoff THREADS=12 SIGNOFF_OPTIONS="-j 12 --record"`` into an empty build folder. It took 3 h
2 min 15 s and gave SIGNOFF PASS with 28 checks, and the project's own checks passed. No checksum of release11-4's
final database was recorded, so the two databases could not be compared byte for byte. Every figure that
``--record`` writes came out the same, since ``runs/signoff.csv`` had no change afterwards, and so did the figures
that the flow prints::

    eco: 5_route: setup -11.7 ps (tns -139.1 ps) at ss, hold 6.4 ps at ff, 11.9 ps at ss
    [INFO DRT-0199]   Number of violations = 21793.
    note: 31459 markers lie in 17 rules that stock blocks break too, and are not judged

The checksums of this build's databases are recorded here so that a later build can be compared:

.. list-table::
   :header-rows: 1

   * - file
     - sha256, first 16 digits
   * - ``3_place.odb``
     - f322b9c75c0a50b7
   * - ``4_cts.odb``
     - 7b85ad0e223b0bc9
   * - ``5_global.odb``
     - 71ec22bc41e69488
   * - ``5_route.odb``
     - d24d8f21c54857c7
   * - ``5_eco.odb``
     - a258909c4a615ca8
   * - ``6_final.odb``
     - 387b829ace7a5aaa
   * - ``6_final.gds``
     - 9823e0b7457861ab

Runs
----

Each run was ``signoff run signoff/tnr.toml --only drc --seed N -j 4 --out build/signoff/drc_seed_N`` on the
rebuilt database, three at a time (seed 2 with ``-j 2`` beside the rebuild's own sign-off). The release run's draw
is that of ``make signoff`` without a seed. Every run passed, with no marker in a judged rule. Its report and log
give the number of windows and not which ones, so ``scripts/drc_windows.py`` reads each window's clipped GDS, which
the run leaves beside its log, and names the window from the extent of the routing layers in it. Every marker of
every run lies in the windows so named. ``runs/drc_windows.csv`` lists the windows of each run and is written by
``python3 scripts/drc_windows.py build/signoff/tnr build/signoff/drc_seed_* --table runs/drc_windows.csv`` (with
``$PYTHON_EXE``, which has the KLayout module). The script was seen to fail on a run with one window file removed
and on a marker line with four fields.

.. list-table::
   :header-rows: 1

   * - run
     - windows
     - new
     - union
     - time (s)
     - judged markers
     - stock markers
   * - release run (default draw)
     - 74
     - 74
     - 74
     - 633
     - 0
     - 31,459
   * - seed 2
     - 74
     - 50
     - 124
     - 1,142
     - 0
     - 34,771
   * - seed 3
     - 74
     - 35
     - 159
     - 673
     - 0
     - 31,094
   * - seed 4
     - 74
     - 29
     - 188
     - 672
     - 0
     - 34,302
   * - seed 5
     - 74
     - 19
     - 207
     - 686
     - 0
     - 32,786
   * - seed 6
     - 74
     - 15
     - 222
     - 706
     - 0
     - 32,903
   * - seed 7
     - 74
     - 9
     - 231
     - 705
     - 0
     - 31,547
   * - seed 8
     - 74
     - 7
     - 238
     - 682
     - 0
     - 33,971
   * - seed 9
     - 74
     - 3
     - 241
     - 678
     - 0
     - 31,796
   * - seed 10
     - 74
     - 7
     - 248
     - 665
     - 0
     - 34,080
   * - seed 11
     - 74
     - 3
     - 251
     - 689
     - 0
     - 34,188
   * - seed 12
     - 74
     - 7
     - 258
     - 876
     - 0
     - 32,178
   * - seed 13
     - 74
     - 1
     - 259
     - 880
     - 0
     - 33,134
   * - seed 14
     - 74
     - 2
     - 261
     - 857
     - 0
     - 33,017
   * - seed 15
     - 74
     - 5
     - 266
     - 771
     - 0
     - 32,966
   * - seed 16
     - 74
     - 1
     - 267
     - 800
     - 0
     - 32,272
   * - seed 17
     - 74
     - 0
     - 267
     - 822
     - 0
     - 31,913
   * - seed 18
     - 74
     - 3
     - 270
     - 740
     - 0
     - 32,626
   * - seed 19
     - 74
     - 5
     - 275
     - 712
     - 0
     - 31,252
   * - seed 20
     - 74
     - 2
     - 277
     - 725
     - 0
     - 32,826

Markers by rule, all in rules that stock blocks break as well and that sign-off counts apart (no run had a marker
in any other rule)::

    release run (default draw): GATE.S.1 22, LIG.LISD.S.7 152, LIG.S.4-5 4658, LIG.SDT.S.8 2, M1.S.2 4869, M1.S.6
        198, M4.S.3 22, M4.S.4 20, M4.S.5 1468, M5.S.5 97, V0.S.1 141, V1.S.4 981, V2.M3.AUX.2 2443, V4.M5.AUX.2
        5106, V5.M6.AUX.2 2887, V6.M7.AUX.2 1336, V7.M8.AUX.2 7057
    seed 2: GATE.S.1 22, LIG.LISD.S.7 536, LIG.S.4-5 4636, M1.S.2 4786, M1.S.6 153, M4.S.3 15, M4.S.4 11, M4.S.5
        1600, M5.S.5 107, V0.S.1 269, V1.S.4 1028, V2.M3.AUX.2 2194, V4.M5.AUX.2 5195, V5.M6.AUX.2 3685, V6.M7.AUX.2
        1339, V7.M8.AUX.2 9195
    seed 3: GATE.S.1 11, LIG.LISD.S.7 112, LIG.S.4-5 4625, LIG.SDT.S.8 2, M1.S.2 4741, M1.S.6 148, M4.S.3 16, M4.S.4
        14, M4.S.5 1452, M5.S.5 99, V0.S.1 137, V1.S.4 1061, V2.M3.AUX.2 2240, V4.M5.AUX.2 5001, V5.M6.AUX.2 2918,
        V6.M7.AUX.2 1338, V7.M8.AUX.2 7179
    seed 4: LIG.LISD.S.7 88, LIG.S.4-5 4352, M1.S.2 4515, M1.S.6 197, M4.S.3 15, M4.S.4 9, M4.S.5 1457, M5.S.5 127,
        V0.S.1 202, V1.S.4 951, V2.M3.AUX.2 2173, V4.M5.AUX.2 5205, V5.M6.AUX.2 3432, V6.M7.AUX.2 1458, V7.M8.AUX.2
        10121
    seed 5: GATE.S.1 11, LIG.LISD.S.7 80, LIG.S.4-5 5133, LIG.SDT.S.8 2, M1.S.2 5265, M1.S.6 180, M4.S.3 18, M4.S.4
        14, M4.S.5 1374, M5.S.5 77, V0.S.1 130, V1.S.4 1103, V2.M3.AUX.2 2099, V4.M5.AUX.2 4928, V5.M6.AUX.2 2720,
        V6.M7.AUX.2 1402, V7.M8.AUX.2 8250
    seed 6: LIG.LISD.S.7 88, LIG.S.4-5 4914, LIG.SDT.S.8 2, M1.S.2 5036, M1.S.6 219, M4.S.3 15, M4.S.4 13, M4.S.5
        1497, M5.S.5 109, V0.S.1 174, V1.S.4 1053, V2.M3.AUX.2 2331, V4.M5.AUX.2 5041, V5.M6.AUX.2 2906, V6.M7.AUX.2
        1383, V7.M8.AUX.2 8122
    seed 7: LIG.LISD.S.7 96, LIG.S.4-5 4912, LIG.SDT.S.8 2, M1.S.2 5006, M1.S.6 125, M4.S.3 15, M4.S.4 11, M4.S.5
        1469, M5.S.5 112, V0.S.1 179, V1.S.4 1060, V2.M3.AUX.2 2276, V4.M5.AUX.2 4987, V5.M6.AUX.2 3277, V6.M7.AUX.2
        1380, V7.M8.AUX.2 6640
    seed 8: GATE.S.1 11, LIG.LISD.S.7 88, LIG.S.4-5 4882, M1.S.2 5043, M1.S.6 168, M4.S.3 9, M4.S.4 7, M4.S.5 1619,
        M5.S.5 105, V0.S.1 171, V1.S.4 1083, V2.M3.AUX.2 2175, V4.M5.AUX.2 4996, V5.M6.AUX.2 3427, V6.M7.AUX.2 1414,
        V7.M8.AUX.2 8773
    seed 9: LIG.LISD.S.7 68, LIG.S.4-5 4583, LIG.SDT.S.8 2, M1.S.2 4725, M1.S.6 260, M4.S.3 16, M4.S.4 14, M4.S.5
        1424, M5.S.5 77, V0.S.1 145, V1.S.4 995, V2.M3.AUX.2 2136, V4.M5.AUX.2 4999, V5.M6.AUX.2 2737, V6.M7.AUX.2
        1332, V7.M8.AUX.2 8283
    seed 10: GATE.S.1 11, LIG.LISD.S.7 52, LIG.S.4-5 4740, M1.S.2 4876, M1.S.6 158, M4.S.3 15, M4.S.4 15, M4.S.5
        1614, M5.S.5 112, V0.S.1 233, V1.S.4 1035, V2.M3.AUX.2 2126, V4.M5.AUX.2 5064, V5.M6.AUX.2 3640, V6.M7.AUX.2
        1498, V7.M8.AUX.2 8891
    seed 11: LIG.LISD.S.7 64, LIG.S.4-5 5078, M1.S.2 5213, M1.S.6 164, M4.S.3 9, M4.S.4 7, M4.S.5 1574, M5.S.5 77,
        V0.S.1 162, V1.S.4 1103, V2.M3.AUX.2 2361, V4.M5.AUX.2 5214, V5.M6.AUX.2 2835, V6.M7.AUX.2 1360, V7.M8.AUX.2
        8967
    seed 12: LIG.LISD.S.7 104, LIG.S.4-5 4706, LIG.SDT.S.8 2, M1.S.2 4856, M1.S.6 152, M4.S.3 17, M4.S.4 13, M4.S.5
        1326, M5.S.5 78, V0.S.1 136, V1.S.4 1045, V2.M3.AUX.2 2147, V4.M5.AUX.2 4824, V5.M6.AUX.2 2829, V6.M7.AUX.2
        1392, V7.M8.AUX.2 8551
    seed 13: GATE.S.1 11, LIG.LISD.S.7 80, LIG.S.4-5 4794, M1.S.2 4987, M1.S.6 210, M4.S.3 12, M4.S.4 10, M4.S.5
        1599, M5.S.5 107, V0.S.1 203, V1.S.4 1051, V2.M3.AUX.2 2244, V4.M5.AUX.2 4855, V5.M6.AUX.2 3352, V6.M7.AUX.2
        1430, V7.M8.AUX.2 8189
    seed 14: GATE.S.1 11, LIG.LISD.S.7 420, LIG.S.4-5 4525, M1.S.2 4692, M1.S.6 171, M4.S.3 10, M4.S.4 8, M4.S.5
        1428, M5.S.5 81, V0.S.1 251, V1.S.4 972, V2.M3.AUX.2 2213, V4.M5.AUX.2 5341, V5.M6.AUX.2 3023, V6.M7.AUX.2
        1409, V7.M8.AUX.2 8462
    seed 15: GATE.S.1 22, LIG.LISD.S.7 288, LIG.S.4-5 4816, LIG.SDT.S.8 2, M1.S.2 4973, M1.S.6 143, M4.S.3 21,
        M4.S.4 11, M4.S.5 1551, M5.S.5 103, V0.S.1 215, V1.S.4 1088, V2.M3.AUX.2 2364, V4.M5.AUX.2 5426, V5.M6.AUX.2
        3255, V6.M7.AUX.2 1334, V7.M8.AUX.2 7354
    seed 16: LIG.LISD.S.7 104, LIG.S.4-5 4594, M1.S.2 4791, M1.S.6 188, M4.S.3 17, M4.S.4 13, M4.S.5 1523, M5.S.5
        115, V0.S.1 169, V1.S.4 997, V2.M3.AUX.2 2152, V4.M5.AUX.2 4707, V5.M6.AUX.2 3023, V6.M7.AUX.2 1367,
        V7.M8.AUX.2 8512
    seed 17: GATE.S.1 11, LIG.LISD.S.7 68, LIG.S.4-5 4972, LIG.SDT.S.8 2, M1.S.2 5088, M1.S.6 234, M4.S.3 9, M4.S.4
        7, M4.S.5 1492, M5.S.5 106, V0.S.1 181, V1.S.4 1105, V2.M3.AUX.2 2182, V4.M5.AUX.2 4672, V5.M6.AUX.2 3195,
        V6.M7.AUX.2 1415, V7.M8.AUX.2 7174
    seed 18: LIG.LISD.S.7 592, LIG.S.4-5 4458, M1.S.2 4570, M1.S.6 161, M4.S.3 17, M4.S.4 11, M4.S.5 1446, M5.S.5
        103, V0.S.1 263, V1.S.4 988, V2.M3.AUX.2 2416, V4.M5.AUX.2 5392, V5.M6.AUX.2 3218, V6.M7.AUX.2 1370,
        V7.M8.AUX.2 7621
    seed 19: LIG.LISD.S.7 84, LIG.S.4-5 4324, M1.S.2 4437, M1.S.6 178, M4.S.3 13, M4.S.4 11, M4.S.5 1312, M5.S.5 79,
        V0.S.1 124, V1.S.4 943, V2.M3.AUX.2 2195, V4.M5.AUX.2 5362, V5.M6.AUX.2 2658, V6.M7.AUX.2 1277, V7.M8.AUX.2
        8255
    seed 20: GATE.S.1 22, LIG.LISD.S.7 88, LIG.S.4-5 4961, LIG.SDT.S.8 2, M1.S.2 5097, M1.S.6 152, M4.S.3 9, M4.S.4
        7, M4.S.5 1543, M5.S.5 108, V0.S.1 173, V1.S.4 1073, V2.M3.AUX.2 2226, V4.M5.AUX.2 4890, V5.M6.AUX.2 2973,
        V6.M7.AUX.2 1383, V7.M8.AUX.2 8119

Union
-----

The 20 runs drew 277 of the 368 windows. The draw is not uniform: 20 uniform draws of 74 windows would leave about
4 windows out, and after the tenth run each run added 3 windows on average. ``runs/probes/window_content.tcl``
counts the standard cells and the macro cover of every window of the final database (``runs/drc_window_content.csv``,
its output). Of the 91 windows never drawn, 52 hold no standard cell and 62 are at least half covered by SRAM
macros, which have no layout and are checked only at their pins. The other 28 hold between 1,111 and 3,268
standard cells each, 12 of them with no macro at all, and were not checked by the deck in any run::

    never drawn: (0,1) (0,2) (0,3) (0,4) (0,5) (0,6) (0,7) (0,8) (0,9) (0,12) (0,13) (0,14) (0,15) (1,0) (1,3) (1,4) (1,
    5) (1,6) (1,7) (1,8) (1,9) (1,11) (1,12) (1,13) (1,14) (1,15) (2,1) (2,3) (2,4) (2,5) (2,7) (2,8) (2,11) (2,12) (2,1
    3) (3,0) (3,2) (3,3) (3,6) (3,9) (3,11) (3,12) (3,15) (4,0) (7,0) (7,1) (7,2) (7,3) (8,0) (8,1) (8,2) (9,0) (9,2) (9
    ,3) (10,9) (13,1) (13,2) (13,3) (14,0) (14,1) (14,3) (14,4) (15,1) (15,2) (15,15) (16,0) (16,1) (16,2) (16,14) (16,1
    5) (17,15) (18,0) (18,15) (19,0) (19,1) (19,2) (19,3) (19,15) (20,1) (20,15) (21,1) (21,3) (21,4) (21,14) (21,15) (2
    2,1) (22,2) (22,3) (22,12) (22,13) (22,14)

Windows are written (column, row) from the die's lower left corner.

What is open
------------

The deck has checked 277 of the 368 windows (75%) of release 1.1's final GDS, with no marker of a judged rule.
Which windows a run draws is not given by the check and cannot be chosen, so the remaining 91 are listed as a
``tool:`` item (``drc-windows``) in the pending list. The deck was not run on them by any other means, because the
sign-off's checks are not to be wrapped or copied. No defect was found, so release 1.1 needs no metal-only change.

Release 1.1.1
-------------

The same check ran on release 1.1.1's final GDS (run release111-1): the release run's draw, then seeds 2 to 9 by
``signoff run signoff/tnr.toml --only drc --seed N -j 3 --out build/signoff/drc_seed_N``, four at a time, and seeds
10 to 15 with ``-j 2``, six at a time. Every run passed with no marker in a judged rule.
``runs/drc_windows_release111.csv`` lists the windows of each run and is written by ``python3 scripts/drc_windows.py
build/signoff/tnr build/signoff/drc_seed_2 ... build/signoff/drc_seed_15 --table runs/drc_windows_release111.csv``
(which exits with 2 while a window is undrawn)::

    tnr: pass, 74 windows (74 new, 74 of 368 so far), judged markers 0, stock markers 33310
    drc_seed_2: pass, 74 windows (52 new, 126 of 368 so far), judged markers 0, stock markers 34619
    drc_seed_3: pass, 74 windows (36 new, 162 of 368 so far), judged markers 0, stock markers 32003
    drc_seed_4: pass, 74 windows (24 new, 186 of 368 so far), judged markers 0, stock markers 33935
    drc_seed_5: pass, 74 windows (22 new, 208 of 368 so far), judged markers 0, stock markers 33019
    drc_seed_6: pass, 74 windows (11 new, 219 of 368 so far), judged markers 0, stock markers 33791
    drc_seed_7: pass, 74 windows (6 new, 225 of 368 so far), judged markers 0, stock markers 31776
    drc_seed_8: pass, 74 windows (9 new, 234 of 368 so far), judged markers 0, stock markers 33622
    drc_seed_9: pass, 74 windows (7 new, 241 of 368 so far), judged markers 0, stock markers 31529
    drc_seed_10: pass, 74 windows (5 new, 246 of 368 so far), judged markers 0, stock markers 33908
    drc_seed_11: pass, 74 windows (3 new, 249 of 368 so far), judged markers 0, stock markers 33362
    drc_seed_12: pass, 74 windows (7 new, 256 of 368 so far), judged markers 0, stock markers 31642
    drc_seed_13: pass, 74 windows (1 new, 257 of 368 so far), judged markers 0, stock markers 34104
    drc_seed_14: pass, 74 windows (3 new, 260 of 368 so far), judged markers 0, stock markers 33882
    drc_seed_15: pass, 74 windows (5 new, 265 of 368 so far), judged markers 0, stock markers 33008

The 15 runs drew 265 of the 368 windows (72%) and left 103 undrawn; seeds 16 to 20 were not run on this GDS. The
draw depends on the GDS, so the windows differ from release 1.1's. ``runs/probes/window_content.tcl`` on release
1.1.1's final database gives, of the 103 windows never drawn, 58 with no standard cell and 68 at least half covered
by SRAM macros; the other 34 hold between 1,029 and 3,290 standard cells each, 16 of them with no macro at all, and
were not checked by the deck. The checksums of release 1.1.1's databases, first 16 digits of sha256:

.. list-table::
   :header-rows: 1

   * - file
     - sha256, first 16 digits
   * - ``3_place.odb``
     - aaf1cf59f2bb9037
   * - ``4_cts.odb``
     - ff753c48fdae8ffa
   * - ``5_global.odb``
     - adbacadc4eccb26b
   * - ``5_route.odb``
     - 45c01ca198311a95
   * - ``6_final.odb``
     - 5b119957573e67cb
   * - ``6_final.gds``
     - d26159bd1d458707

::

    never drawn: (0,0) (0,1) (0,2) (0,3) (0,4) (0,5) (0,6) (0,7) (0,8) (0,9) (0,12) (0,13) (0,14) (0,15) (1,0) (1,1) (1,
    3) (1,4) (1,5) (1,6) (1,7) (1,8) (1,9) (1,11) (1,12) (1,13) (1,14) (1,15) (2,1) (2,3) (2,4) (2,5) (2,7) (2,8) (2,11)
     (2,12) (2,13) (3,0) (3,2) (3,3) (3,6) (3,9) (3,12) (3,13) (4,0) (5,4) (6,1) (7,0) (7,1) (7,2) (7,3) (8,0) (8,1) (8,
    2) (8,3) (9,0) (9,1) (9,2) (9,3) (9,15) (10,9) (13,0) (13,1) (13,2) (13,3) (14,0) (14,1) (14,3) (15,1) (15,2) (15,3)
     (15,15) (16,0) (16,1) (16,2) (16,15) (17,14) (17,15) (18,0) (18,1) (18,15) (19,0) (19,1) (19,2) (19,3) (19,15) (20,
    1) (20,4) (20,15) (21,0) (21,1) (21,3) (21,4) (21,13) (21,14) (21,15) (22,1) (22,2) (22,3) (22,12) (22,13) (22,14) (
    22,15)
