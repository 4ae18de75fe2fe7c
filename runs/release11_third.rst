Release 1.1, third clean run
============================

``make signoff THREADS=12 SIGNOFF_OPTIONS="-j 12 --record"`` from a clean checkout of 01fdf9d into an empty build
folder, started at 23:52. This record was written while the run was in its ECO stage, so it has no final or
signed-off figures.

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

Not yet known when this was written: the ECO's end, the final database, sign-off, the port-register spread on
extracted wires, the views and ``make views-flat`` on release data.
