Routed block and the first whole sign-off run
=============================================

Run backend-5 went on from its clock-tree database (scripts of 0b4bbdd) through global and detailed routing, the
final stage and the GDS, and the sign-off command then ran in full on the result. The RTL is that of 1df55a9, from
before the framing change of 9e67bfc, and the checkout's own bench was used, so the run judges that RTL. Every
stage ran at twelve threads.

.. image:: images/backend5_route.png

The picture is the final database of backend-5, registers coloured by unit.

Detailed routing
----------------

The clock tree and global routing gave the same figures as the first attempt at this run (setup -3.2 ps at SS,
TNS -4.3 ps, and hold -2.8 ps at FF after repair, 677,729 um of guides). Detailed routing is bounded at an end
iteration of 3, which gave four passes::

    [INFO DRT-0199]   Number of violations = 22477.
    [INFO DRT-0199]   Number of violations = 3126.
    [INFO DRT-0199]   Number of violations = 1913.
    [INFO DRT-0199]   Number of violations = 78.
    [INFO DRT-0267] cpu time = 36:15:23, elapsed time = 03:46:18, memory = 27054.71 (MB), peak = 32356.00 (MB)

The passes took 63, 81, 53 and 29 minutes. After the second pass the tag array still held the largest cluster
(203 markers at x 190, y 60 um), and the notches above the bank channels did not lower the count against
backend-4 (3,126 against 2,599). The fourth pass cleared most of them::

    78 markers in build/flow/reports/5_route_drc.rpt
          21  Lef58EolKeepOut on M2
          12  Recheck on M3
          12  Recheck on M2
          10  Metal Spacing on M3
           6  Short on M2
    densest 10 um tiles (lower left corner in um):
          22  x  190.0  y   60.0
          12  x   80.0  y   50.0
           9  x   40.0  y  110.0

The final stage read the routed database directly. The ECO stage had never run, and was left until the sign-off
run had ended. It stopped first on two faults that no earlier run had reached: the filler placer
wants SLVT fillers beside SLVT cells (DPL-0050), and ``dbWire getLength`` returns a pointer object in Tcl. Both are
fixed (c3ec183, a78b19b). The database, DEF, netlist and SPEF had been written before the second fault, and the
reports were made from them with the fixed script.

Sign-off
--------

``signoff run signoff/tnr.toml`` took 27 minutes and ended in SIGNOFF FAIL. Seventeen checks failed only because
their pending rows no longer had anything under them (gatesim, equiv, rtl, crossings, placement, macros, grid,
antenna, power, ir, corners, parasitics, clocks, sdc, constrained, exceptions, record). Those rows are removed.
What is open:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - structure
     - 44 constant outputs and 27 unread inputs not listed; they follow from the interface and are now listed with
       reasons, after which the check passes on this netlist
   * - routing
     - 45 rule violations and 7 shorts on M1 to M4, a third of them in the tag array
   * - drc
     - 2 M4.S.2 markers at (192.8, 60.1) um, in 74 of 368 sampled windows
   * - lvs
     - 6 shorts at the router's remaining markers, one of them VDD to a signal net; no open
   * - slack
     - func: setup -6.7 ps at SS (12 endpoints, TNS -60.6 ps), hold -5.8 ps at FF (21 endpoints). shift: hold
       -119.6 ps at SS on 228 endpoints, from the register port's held write data to ``u_regs``, and removal
       -51.2 ps from ``core_rst_n`` to the reset synchronizer
   * - electrical
     - slew over 0.32 ns on 55 pins at SS and 73 at FF (worst 0.382 ns); ``scan_out[0]`` has no output buffer

What passed on the routed block:

* gatesim: all 12 runs on the synthesized and the final netlist, from three random starts and from all ones;
* equiv: 161 outputs and 14,933 registers of the final netlist proved equal to the synthesized one;
* clocks: port registers within 39.6 ps of their mean at SS (limit 50 ps), clock slew 59.5 ps at TT (limit 60);
* ir: 0.94% on VDD and 1.07% on VSS (limit 3%), worst at bank 7;
* power: 66.3 mW at TT on the workload run;
* placement, macros, grid, crossings, antenna, corners, parasitics, sdc, constrained and exceptions.

The flow's own extracted timing before the ECO equals the sign-off's worst func slacks (-6.7 ps and -5.8 ps)::

    eco: before, setup -6.7 ps (tns -60.6 ps) at ss, hold -5.8 ps at ff, 4.0 ps at ss

The project's own checks on the final database all pass. ``make scan-sim`` on the routed netlist traces 16 chains
of 932 to 933 flops with one lockup latch, shifts 997 cycles through every chain and sees all 1,735 reset flops on
the chains take their reset value after a pin reset in capture. ``make clock-report`` puts the port registers
within 18.3 ps of their mean at SS and 14.2 ps at FF, with 0.41% SLVT cells. ``make pointer-loop`` gives each
decoder's pointer loop one cycle, with +126.6 ps (``u_dec0``) and +190.9 ps (``u_dec1``) of setup at SS and
+14.7 ps of hold at FF.

Causes and next steps
---------------------

The remaining markers and shorts sit where the router struggled from the first pass, so a database with more
passes, or the ECO stage's four passes, should clear most of them. The ECO stage was started on the routed database
after the sign-off run. Its extraction gave the sign-off's slacks, and repair changed 47 cells and 94 nets. Its
detailed routing, though, walked the whole die and counted 893,320 violations at 40% of the first pass, so it was
stopped after 25 minutes::

    eco: 47 new, resized or moved cells, 94 nets to route again
        Completing 30% with 893320 violations.
        Completing 40% with 893320 violations.

The cause is not known yet. The stage reloads the routed database, opens an incremental global route before
repair and reroutes in a new router session, which may not take the existing wires as they stand.

The tag array is still the router's worst place. Its registers lie at x 168 to 213 um and y 53 to 100 um (10th to
90th percentile, clock-tree database), right above the channel of banks 6 and 7, where the floorplan places tags
and scheduler in the north centre and east. A placement region for ``u_tags`` there would take its wiring off the
bank mouths. That is the next change to judge, at global routing and in the first two passes.

The shift-mode hold misses are paths from ``cfg_clk`` flops to ``core_clk`` flops, which the flow never repairs
because it times only func. They need either repair in shift or a constraint for the crossing in the test modes,
with a written reason. The removal miss is the asynchronous assertion of ``core_rst_n`` in shift mode. Slew repair
after routing and an output buffer on ``scan_out[0]`` are missing from the route stage.

Not checked: the run was not made by ``make signoff`` from a clean checkout, and it judges the RTL before the
framing change.
