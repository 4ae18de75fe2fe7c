Clock tree and a first routing attempt
======================================

Runs backend-1 (scripts at 13eb559, clock tree as committed in 869c007) and backend-2 (clock tree at f04bbc8), at
eight threads, on the placed database of trial-1. backend-1 went on through global routing into detailed routing,
which was stopped at 70% of its first pass after 39.6 minutes, before it ended. backend-2 repeated only the clock
tree after a change to its leaves. No routed database, GDS or sign-off verdict exists yet.

.. image:: images/backend2_cts.png

The picture is the clock-tree database of backend-2, coloured by unit as in the trial-1 record.

Clock tree
----------

The SRAM clock pins are taken off the net before the tree is built, and each SRAM then gets its own buffer fed from
the net of its nearest register leaf buffer, so the macros sit on the register tree rather than a tree of their
own. Clock wires are estimated on M5. The SDC is read again with ``clock_tree_built`` set, so the port budgets count
from the mean arrival, and setup repair, then hold repair with a 10 ps margin, runs at both corners.

Placement had left ``scan_en`` driving all 15,258 scan flops directly, because case analysis hides the net from
design repair. The clock-tree stage buffers ``scan_en`` and ``scan_mode`` (1,365 buffers).

In backend-1, 40 register clock pins had a slew above 60 ps (95 ps worst), because some leaf nets ran over 60 um.
backend-2 splits such leaves onto copies of their buffer, and the worst slew fell to 55 ps with timing unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - backend-1
     - backend-2
   * - setup WNS, TNS at SS
     - +14.1 ps, 0
     - +14.1 ps, 0
   * - hold WNS at FF (SS)
     - +7.4 ps (+11.6 ps)
     - +7.4 ps (+11.6 ps)
   * - cells, tree buffers, hold buffers
     - 73,714, 1,900, 4,261
     - 73,724, 1,911, 4,260
   * - cell area, utilization
     - 20,330 um2, 60%
     - 20,333 um2, 60%
   * - worst register clock slew at SS
     - 95 ps
     - 55 ps
   * - register clock arrival at SS
     -
     - 361 to 451 ps (mean 412), SRAMs 400 to 458 ps, clock gates 258 to 370 ps
   * - ``cfg_clk`` register arrival
     -
     - 136 to 144 ps

Routing (backend-1)
-------------------

Global routing on M2 to M7 had no overflow at 18.6% usage (M2 36.6%, M3 30.0%, M4 23.6%), 550,194 um of wire, in
33 s. Repair on its estimate left setup at -1.5 ps (TNS -2.0 ps) and hold at +0.2 ps. The worst path runs from
``u_dec0.pointer_copy_q[6]`` to ``u_fetch.written_q[10]``, and misses because its launch clock arrives at 423 ps and
its capture clock at 357 ps. The kit's LEF has no antenna rules, so the antenna check found nothing to repair.

Detailed routing, first pass::

    10%  2:24
    30%  7:26   5,328 violations
    60% 27:15  10,293 violations
    70% 39:37  (stopped; 23 GB of memory)

Findings and next steps
-----------------------

The first pass of detailed routing is too slow to finish inside a working session with other jobs on the machine.
Its violation count was still growing at 60%. The next run should read the congestion of M2, the most used layer,
and try wider spacing there before detailed routing, and should balance the skew between ``u_dec0`` and
``u_fetch``, which sets the worst path.

Port-register arrivals spread over 361 to 451 ps against a mean of 412 ps, so sign-off's port skew rule (5% of the
period or 30 ps on ASAP7) is likely to fail at the ports until the port registers are balanced.

The fakeram macros have no layout in the kit, so the GDS stream leaves them as empty cells.

Not run: the finish stage, GDS of a routed block, and every check of sign-off that needs them.
