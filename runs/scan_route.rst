Scan insertion, chain order and the first full route
====================================================

Run backend-3, at eight threads, from the floorplan through detailed routing with the scripts of 5445d5c. It is the
first run with stitched scan chains. A pass that was started on the same placement with the chains in placement
order only (04:34) was stopped after global routing, and its clock-tree figures are kept here as the reason for the
change that followed.

Scan chains
-----------

Every plain flop becomes an SDFH flop after the floorplan, except the synchronizer flops. The chains are stitched
after the first global placement, in a serpentine through 5.4 um bands of the core, and cut into 16 chains of 932 or
933 flops. The 75 ``cfg_clk`` flops come first, so chain 0 alone crosses to ``core_clk``, through one lockup latch.
Hold repair runs with ``scan_en`` free, so the shift links get their hold delay in the flow.

With the chains in placement order, hold repair after the clock tree added 10,292 delay cells, against 4,260 on the
same design without scan (backend-2). The shift links had 15 to 20 ps of hold slack with ideal clocks, so any
skew between the leaves of two neighbouring flops, plus the 10 ps repair margin, asked for a delay cell. The clock
tree stage now reorders the chains by clock leaf: the leaves are visited in a serpentine of their centres and each
leaf's flops in a row. The chains keep their lengths, and 13,558 of the 14,908 links join two flops of one leaf.

.. list-table::
   :header-rows: 1

   * - figure after the clock tree
     - placement order (04:34)
     - leaf order (backend-3)
   * - hold buffers
     - 10,292
     - 3,780
   * - cells, utilization
     - 79,772, 62%
     - 73,244, 60%
   * - setup WNS, TNS at SS
     - -9.4 ps, -27.1 ps
     - +8.9 ps, 0
   * - hold WNS at FF
     - +7.5 ps
     - +7.7 ps

Placement gave +41.5 ps of setup slack at SS with ideal clocks and the chains stitched (+51.2 ps without scan,
trial-1).

Local density after the clock tree
----------------------------------

Placement leaves no 10 x 10 um tile above 62.5% of cell area. After the clock tree and its repair, the densest
tiles reach 89% (x 190 um, y 60 um), where 72 tree buffers of the gated ``u_tags`` clocks land among the tag flops,
and 82% at x 40 um, y 130 um, where 206 hold buffers for the staging buffer inputs fill the band beside its pin edge
and spill past it. These tiles were read from the database with a short script, not from the router.

Each tag way has its own clock gate with 15 registers, and those registers spread over about 40 x 25 um, so the tree
builder gives each gated net a root and two branch buffers at the centre of its registers. The centres of the
ways of all tag sets fall close together, and their buffers pile up there. Moving each clock gate over its
registers before the tree (a trial on a copy of the backend-3 placement, not committed) left that tile at 89% and
improved setup after the tree from +8.9 to +14.5 ps, so the gate positions are not the cause.

Global routing
--------------

Global routing leaves M2 and M3 more room than the layers above (adjustments 0.65, 0.5 and 0.15), because a flat
0.25 in backend-1 crowded both and left M7 unused. Usage after repair is 52% on M2, 45% on M3 and 36% on M4, with
no overflow and 665,893 um of wire. Repair on the global estimate left setup at -4.8 ps (TNS -14.5 ps) and hold at
-2.0 ps at FF. The worst path runs from ``u_fetch.g_handoff[0].read_q[1]`` to ``u_dec0.current_set_q[0]``.

Detailed routing
----------------

Detailed routing runs on M2 to M7 at eight threads and writes its database whatever the outcome, so that sign-off
judges a route that is not clean. Its first two passes took 85 and 130 minutes, with up to 30 GB of memory::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 30% with 5301 violations.     elapsed time = 00:08:28
        Completing 90% with 12328 violations.    elapsed time = 01:05:02
    [INFO DRT-0199]   Number of violations = 22249.
    [INFO DRT-0195] Start 1st optimization iteration.
        Completing 60% with 11367 violations.    elapsed time = 01:15:23
    [INFO DRT-0199]   Number of violations = 3150.
    [INFO DRT-0195] Start 2nd optimization iteration.

The router was in its third pass when this record was written, so there is no routed database, GDS or sign-off
run from backend-3. The marker report of the second pass (``scripts/route_markers.py``, 10 um tiles) puts 860 of
the 3,150 markers into the five tiles at x 180 to 210 um and y 50 to 70 um, the tiles where the tag-way tree
buffers pile up::

    3150 markers in build/flow/reports/5_route_drc.rpt-1.rpt
         699  Lef58EolKeepOut on M2
         468  Metal Spacing on M3
         439  Recheck on M2
         209  Lef58EolKeepOut on M4
    densest 10 um tiles (lower left corner in um):
         214  x  180.0  y   50.0
         189  x  190.0  y   60.0
         176  x  190.0  y   50.0
         168  x  180.0  y   60.0
         113  x  200.0  y   60.0
          59  x   90.0  y   50.0

No other tile holds more than 59. The router wrote no marker report after its first pass. The keep-out is not a
cause: no global route guide on M1 to M4 crosses it.

The next run has to keep the tree buffers of the small gated nets in the tag array from landing on one spot, for
example by giving each tag-way net a single leaf buffer, and should then be judged by the density of those tiles
after the clock tree before it is routed.

Unchecked
---------

Sign-off has not run on backend-3. The scan shift simulation passed on the placed and clock-tree netlists of this
run, not on a routed one. Port-register spread and the pointer loops were read on the clock-tree database with
placement estimates.
