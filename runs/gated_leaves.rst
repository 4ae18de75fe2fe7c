Gated clock leaves and channel mouths
=====================================

Run backend-4 rebuilt the block from synthesis with the scripts of b9548dd, at eight threads up to the clock tree
and twelve from global routing on. Synthesis and placement gave the same figures as backend-3 (65,421 cells, +41.5 ps
of setup at SS with ideal clocks). The clock-tree stage is the one that changed.

.. image:: images/backend4_cts.png

The picture is the clock-tree database of backend-4, coloured by unit.

Clock tree
----------

In backend-3 the detailed router left 860 of its 3,150 markers after the second pass in five 10 um tiles of the tag
array, where the cell density had reached 89%. Every tag-way clock gate drives 15 registers, and the tree builder
gave each of the 128 gated nets a root and two branch buffers (BUFx12f) at the centre of its registers. Those
centres lie close together, so the buffers piled up there.

The clock-tree stage now takes every gated net of at most 20 registers within 80 um (width plus height of their box)
off its own tree and drives the registers through one buffer at their centre. A first attempt counted the tree
builder's dummy loads (inverters with an open output) as sinks, which kept 24 of the tag ways out of the change.
With them removed as well, 169 gated nets lost 671 tree buffers, and 86 long leaves were split as before::

    gated leaves: 169 gated nets on one leaf buffer each, 671 tree buffers removed
    leaf split: 86 buffers added

.. list-table::
   :header-rows: 1

   * - figure after the clock tree
     - backend-3
     - backend-4
   * - densest 10 um tile in the tag array
     - 89% (x 190, y 60 um)
     - 71.8% (x 200, y 60 um)
   * - densest 10 um tile anywhere
     - 89%
     - 81.7% (x 40, y 130 um, hold buffers at the staging buffer)
   * - setup WNS, TNS at SS
     - +8.9 ps, 0
     - +12.7 ps, 0
   * - hold WNS at FF
     - +7.7 ps
     - +7.7 ps
   * - cells, tree buffers, hold buffers
     - 73,244, 1,896, 3,780
     - 72,782, 1,630, 3,748

The densest tile is now the one in front of the staging buffer's pins. It holds 98 ``u_fetch`` flops and 21 um2 of
hold delay cells for the buffer's write data and address, which need about 50 ps of hold at FF. The staging
buffer's address inputs have only 24 ps of setup slack at SS, so its clock cannot be moved earlier to save those
cells. The tile was not among the router's marker clusters in backend-3.

Global routing
--------------

Global routing on M2 to M7 had no overflow, with 668,617 um of wire and 52% of M2, 45% of M3 and 36% of M4 in use.
Before repair the estimate gave -54.2 ps of setup at SS (TNS -1,787 ps) and -18.0 ps of hold. Repair inserted 27
buffers for slew, 10 for setup and one for hold, and resized 56 cells::

    global route: setup -4.0 ps (tns -16.2 ps) at ss, hold 1.1 ps at ff

Detailed routing
----------------

Detailed routing ran at twelve threads, with up to 30 GB of memory. Its passes took 54, 86 and 44 minutes (the first
two took 85 and 130 minutes at eight threads in backend-3)::

    [INFO DRT-0199]   Number of violations = 21424.

The second pass left 2,599 markers (3,150 in backend-3) and the third 2,025. The run was stopped in its fourth
pass, because at that rate it could not end in time for a sign-off run, so backend-4 has no routed database either.
The marker report of the third pass still puts the largest clusters in the tag array::

    2025 markers in build/flow/reports/5_route_drc.rpt-2.rpt
         501  Lef58EolKeepOut on M2
         318  Recheck on M2
         234  Metal Spacing on M3
         201  Recheck on M3
    densest 10 um tiles (lower left corner in um):
         137  x  180.0  y   60.0
          94  x  190.0  y   60.0
          67  x  190.0  y   50.0
          64  x   40.0  y   70.0
          54  x   90.0  y   50.0

Channel mouths
--------------

These tiles are not crowded in cells any more (at most 72%), nor in pins: none is among the 15 tiles with the most
signal pins. They are crowded in wires. The global route guides of the clock-tree database (same settings as the
route stage, counted in 10 um tiles with a short script) give the tiles at x 180 to 200 um, y 50 to 60 um about twice
the mean wire length on M3 and four to five times the mean on M5:

.. list-table::
   :header-rows: 1

   * - layer
     - mean per tile
     - tag tiles at the mouth
   * - M3
     - 549 um
     - 958 to 1,082 um
   * - M4
     - 527 um
     - 1,052 to 1,222 um
   * - M5
     - 227 um
     - 812 to 1,187 um

The tiles lie straight above the channel between banks 6 and 7 (x 194.4 to 202.4 um, top at y 43.1 um). Both banks
face that channel with their pins, so their wires turn up out of it right there, and the tag array (its registers
span x 168 to 213 um and y 49 to 96 um) sits on top of the mouth. The cluster at x 90, y 50 lies above the channel of
banks 2 and 3 in the same way.

The floorplan now leaves a region 10 um high above each channel mouth, 4 um wider than the channel on each side, to
the router: the global placer treats it like the channels, as a soft blockage.

Run backend-5
-------------

Run backend-5 (scripts of 0b4bbdd) repeated the flow from the floorplan with those regions, and at twelve threads
from the floorplan on, where backend-4 had eight up to the clock tree. Both changed at once, so the table does not
separate their effects. The floorplan check passes on the new global placement (3,019 checks).

.. image:: images/backend5_cts.png

The picture is the clock-tree database of backend-5, coloured by unit. The notches above the four bank channels
are the new regions.

.. list-table::
   :header-rows: 1

   * - figure
     - backend-4
     - backend-5
   * - setup WNS at SS after placement, ideal clocks
     - +41.5 ps
     - +65.1 ps
   * - after the clock tree: setup at SS, hold at FF
     - +12.7 ps, +7.7 ps
     - +16.1 ps, +5.2 ps
   * - cells, tree buffers, hold buffers
     - 72,782, 1,630, 3,748
     - 73,325, 1,669, 4,217
   * - densest 10 um tile after the clock tree
     - 81.7%
     - 80.8%, both at the staging buffer's pins
   * - global routing: setup before repair (TNS)
     - -54.2 ps (-1,787 ps)
     - -27.9 ps (-62.0 ps)
   * - global routing after repair: setup (TNS), hold at FF
     - -4.0 ps (-16.2 ps), +1.1 ps
     - -3.2 ps (-4.3 ps), -2.8 ps
   * - wire after global routing
     - 668,617 um
     - 677,729 um

The guides show what the regions did to the wiring. In the nine 10 um tiles at x 180 to 210 um and y 40 to 70 um,
M3 carries 6,150 um against 7,290 um before (-16%) and M5 5,240 um against 6,372 um (-18%). The heaviest tiles,
though, moved 20 um west, to x 170 um, y 60 um, with about the same load (1,075 um on M3, 1,096 um on M5). The tag
array's own vertical wiring is therefore still there, and the regions alone are not expected to clear the router's
clusters.

Of the guide rectangles on M4 and M5 in the four heaviest tiles (x 170 to 190 um, y 50 to 60 um), clock nets hold
30% on M4 (826 of 2,715) and 34% on M5 (534 of 1,550). The clock routes on M4 and above, so each of the 2,784
tag-array registers takes a via stack from its clock pin to M4, and the 128 tag-way leaves overlap, because the
placer spreads each way's 15 registers bit by bit among the other ways' registers. A global routing trial on the
backend-5 clock-tree database with the clock allowed on M2 and M3 (not committed) changed little: M3 in the nine
tiles at the mouth fell from 6,150 to 5,773 um, but M5 rose from 5,240 to 5,783 um, with 1,239 um in the tile at
x 190, y 60 um. The next attempt is therefore aimed at keeping each way's registers together, and can be judged by
the same guide count before detailed routing.

Detailed routing of backend-5 started at 14:29 and could not end before this record was written, so backend-5 has
no routed database either.

Unchecked
---------

Sign-off has not run on backend-4 or backend-5. The ECO stage (``make eco``) is written but has never run. The
scan shift simulation has not run on either run's netlists. Port-register spread and the pointer loops were read
on the backend-4 clock-tree database, with placement estimates, and not on backend-5.
