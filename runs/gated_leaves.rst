Gated leaves and the first routed database
==========================================

Run backend-4 rebuilt the block from synthesis with the scripts of b9548dd, at eight threads up to the clock tree
and twelve from global routing on. Synthesis and placement gave the same figures as backend-3 (65,421 cells, +41.5 ps
of setup at SS with ideal clocks). The clock-tree stage is the one that changed.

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

Detailed routing ran at twelve threads, with up to 27 GB of memory. Its first pass took 54 minutes (85 at eight
threads in backend-3) and its second 86 minutes (130)::

    [INFO DRT-0199]   Number of violations = 21424.

The second pass left 2,599 markers, against 3,150 in backend-3. The tag array still holds the largest clusters,
though each is smaller than before::

    2599 markers in build/flow/reports/5_route_drc.rpt-1.rpt
         630  Lef58EolKeepOut on M2
         406  Recheck on M2
         346  Metal Spacing on M3
         232  Recheck on M3
    densest 10 um tiles (lower left corner in um):
         125  x  190.0  y   50.0
         124  x  190.0  y   60.0
         113  x  180.0  y   60.0
          65  x   90.0  y   50.0

After the change the densest tag tiles still hold 110 tag flops each (40 um2 of SDFH cells in 100 um2) with the
compare logic beside them, so these tiles are crowded in wiring, not only in cells.
