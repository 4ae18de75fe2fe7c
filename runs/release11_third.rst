Release 1.1, third clean run
============================

``make signoff THREADS=12 SIGNOFF_OPTIONS="-j 12 --record"`` from a clean checkout of 01fdf9d into an empty build
folder, started at 23:52.

Synthesis, floorplan, placement and the tree stage wrote the same databases as the second clean run (8cca552),
byte for byte, and global routing wrote the same ``5_global.odb`` as the trial of the same route stage at 3 threads::

    hold repair: 6974 nets with setup slack under 110 ps held
    [INFO RSZ-0032] Inserted 836 hold buffers.
    global route: setup 5.6 ps (tns 0.0 ps) at ss, hold 5.5 ps at ff

Detailed routing took about 1 h 38 min at 12 threads and left 21,793, 3,201, 2,124, 250, 79 and then 3 markers,
which go to the ECO stage. The routed database, extracted in a session of its own::

    eco: 5_route: setup -11.7 ps (tns -139.1 ps) at ss, hold 6.4 ps at ff, 11.9 ps at ss
    eco: 5_route: 0 slew, 0 capacitance and 0 fanout violations at ss and ff on the extracted wires
    5_route: clock pin slew at tt, worst 84.0 ps at u_wcache.g_queue[2].u_queue.entry0_q[4]_reg/CLK, 48 over 60 ps
    5_route: shift mode: hold 6.4 ps at ff, 23.7 ps at ss; 3 endpoints under 7 ps, 2 cells with a slower twin
    eco: vt swap round 0, 34 cells to SLVT, setup 40.1 ps at ss, hold 6.4 ps at ff

So the routed database holds +6.4 ps of hold at FF in both modes from the flow's own repair, against +1.4 ps in
backend-10, and setup before the ECO reads -11.7 ps against -14.5 ps. The ECO's first Vt round took setup to
+40.1 ps. The clock leaves over 60 ps at TT are split by the ECO stage, as in backend-10.

The run ended in the ECO's detailed routing when the working session that had started it ended, so it wrote no
exit status, no final database and no verdict. It is therefore not the run of release 1.1.

Resumed ECO and sign-off
------------------------

The next session ran ``make signoff THREADS=8 SIGNOFF_OPTIONS="-j 8"`` in the same build folder, on the same
checkout. Make redid the ECO stage, whose outputs were incomplete, and everything after it; the stages up to the
routed database were not run again. At 8 threads the ECO read the routed database exactly as the stopped ECO at 12
threads had, and chose the same cells::

    eco: before, setup -11.7 ps (tns -139.1 ps) at ss, hold 6.4 ps at ff, 11.9 ps at ss
    eco: vt swap round 0, 34 cells to SLVT, setup 40.1 ps at ss, hold 6.4 ps at ff
    eco: 18 new, resized or moved cells, 28 nets to route again
    [INFO DRT-0199]   Number of violations = 336.   (then 41, 16, 0)
    eco route: detailed route: 0 violations, 19.5 min
    eco: 5_eco: setup 40.7 ps (tns 0.0 ps) at ss, hold 6.4 ps at ff, 12.0 ps at ss
    5_eco: clock pin slew at tt, worst 52.6 ps at u_dec1.residual_half_q_reg/CLK, 0 of 15476 pins over 60 ps
    5_eco: shift mode: hold 6.4 ps at ff, 24.1 ps at ss; 2 endpoints under 7 ps, 0 cells with a slower twin

The sign-off run in it (without ``--record``, so the recorded figures compared were release 1.0's) gave::

    SIGNOFF PASS tnr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with setup +41.2 ps at SS, hold +6.4 ps at FF in both modes, and the ``core_clk`` port registers 35.0 ps from the
mean arrival at SS (22.7 ps at FF), against 50 ps. Scan simulation, the clock report, the pointer loops and the
reset X check passed. This served as a preview of the release run: it shows that the ECO and sign-off close on
this routing, and it repeats the ECO's first reading at another thread count, but it is two ``make`` invocations
with a hand restart between them, so release 1.1 is built by a fourth clean run (run record "Release 1.1").
