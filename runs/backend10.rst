Backend-10
==========

Run backend-10 is ``make signoff THREADS=12 SIGNOFF_OPTIONS="-j 12 --record"`` from a clean checkout of f97702b
into an empty build folder. Its first ECO left hold in the shift mode at -1.0 ps at FF, and sign-off failed on
that alone. The ECO stage was fixed at c3fc8a2 and ``make signoff`` was run again in the same build folder, which
redid the ECO stage and everything after it. That run gave **SIGNOFF PASS**; it is the run of release 1.0.

Between f97702b and c3fc8a2 the flow changed only in the ECO stage's script (``flow/eco.tcl``); the rest were
documents, run records and the scripts that measure the views. The checkout was brought to a0068d7 (documents and
view scripts only) while the route stage ran.

Synthesis to routing
--------------------

Synthesis, floorplan, global placement and placement wrote the same files as backend-7's and backend-8's, byte for
byte. The clock-tree database equals backend-7's but not backend-8's, whose detailed placement after the tree
ended at 470,811.6 um of HPWL against 470,811.8 um, at the same thread count; the cause was not found. From there
the runs part, so backend-10 is routed afresh and not a repeat of backend-8::

    [INFO GRT-0018] Total wirelength: 677821 um                (backend-8: 677768)
    [INFO RSZ-0038] Inserted 138 buffers in 71 nets.            (137 in 69)
    [INFO RSZ-0032] Inserted 977 hold buffers.                  (988)
    global route: hold -7.1 ps at ff, 19.1 ps at ss, repair round 1
    [INFO RSZ-0032] Inserted 170 hold buffers.                  (168)
    global route: setup 16.5 ps (tns 0.0 ps) at ss, hold 14.6 ps at ff    (+15.9 ps, +14.0 ps)

Detailed routing took 1 h 41 min 12 s at 12 threads (peak 31.0 GB), with 22,007, 2,988, 2,010, 137, 24, 2, 2 and
0 markers after its passes. The stages from the clean checkout to the routed database took 2 h 9 min, with a CI
run of 8 threads beside the route stage for its first 10 minutes.

ECO stage
---------

On the routed database, extracted in a session of its own::

    eco: 5_route: setup -14.5 ps (tns -159.9 ps) at ss, hold 1.4 ps at ff, 17.6 ps at ss
    eco: 5_route: 4 slew, 0 capacitance and 0 fanout violations at ss and ff on the extracted wires
    5_route: clock pin slew at tt (extracted (5_eco_before.spef)), worst 80.5 ps at
             u_wcache.g_queue[1].u_queue.entry1_q[12]_reg/CLK, 44 of 15326 pins over 54 ps, 42 over 60 ps
    5_route: shift mode: hold -1.1 ps at ff, 19.7 ps at ss; 3 endpoints under 2 ps, 3 cells with a slower twin

So this routing missed setup where backend-8's had +1.9 ps, and it has three slow gated write-queue leaves
(80.5 ps) like backend-8's. The stage swapped 34 cells to SLVT (setup +40.8 ps), split the three clock leaves and 7
data nets between 288 and 320 ps, and legalized them.

The shift-mode hold path is the one of backend-8, from ``u_cfg_port.addr_hold_q[0]`` through the buffers
``place3316`` and ``place3315`` to the enable of ``u_regs.g_weight[1].u_gate.u_icg``. In the first ECO the three
listed swaps (those two buffers to RVT, and the hold delay cell ``hold7083`` to its RVT twin) were timed together,
read functional setup below zero and were undone together, so the path kept -1.0 ps::

    eco: 5_eco: shift mode: hold -1.0 ps at ff, 19.8 ps at ss; 2 endpoints under 2 ps, 2 cells with a slower twin
    FAIL  slack        41 of 42 items passed, 258 s
            fail hold/shift/FF: -0.00101 ns (at least 0), u_cfg_port.addr_hold_q[0]_reg/QN to
            u_regs.g_weight[1].u_gate.u_icg/ENA; 1 of 31080 endpoints miss, by 0.00101 ns in all
    SIGNOFF FAIL tnr (not signed off): 27 passed; failed: slack

Since c3fc8a2 each swap is timed on its own and only one that leaves functional setup negative is undone. In the
second ECO the same three swaps, timed one at a time, kept setup at +40.8 ps and were all kept::

    3 cells to a slower Vt for the shift mode: setup 40.8 ps (tns 0.0 ps) at ss, hold 2.9 ps at ff, 17.6 ps at ss

So the first ECO's reading of functional setup after the three swaps together was not repeated; which of the two
readings was wrong was not found. The comment at that step of ``flow/eco.tcl`` at c3fc8a2 and in release 1.0
blames the delay cell's twin, which the second ECO does not bear out; it was corrected after the tag, which changes
the ECO stage's inputs, so a rebuild after that commit redoes the ECO stage. Both ECOs then routed their nets in two sessions. The first stopped at pin
access on a pin of an untouched net (``[ERROR DRT-1231] Pin u_out.g_entry\[20\].value_q\[20\]_reg/SE does not have
access point``), and the make rule started routing again with that net (``net5412``) unwired too::

    eco route: 30 nets without wires from the ECO, 1 more after pins without access points: net5412
    eco route: 560 nets not routed again lose their non-default rule while the router runs
    [INFO DRT-0199]   Number of violations = 364.          (first pass)
    eco route: detailed route: 0 violations, 11.6 min

The second ECO stage took 22 minutes. After it::

    eco: 5_eco: setup 44.1 ps (tns 0.0 ps) at ss, hold 2.9 ps at ff, 21.1 ps at ss
    eco: 5_eco: 0 slew, 0 capacitance and 0 fanout violations at ss and ff on the extracted wires
    5_eco: clock pin slew at tt (extracted (5_eco_after.spef)), worst 48.0 ps at
           u_wcache.g_queue[1].u_queue.entry0_q[9]_reg/CLK, 0 of 15326 pins over 54 ps, 0 over 60 ps
    5_eco: shift mode: hold 2.9 ps at ff, 19.8 ps at ss; 0 endpoints under 2 ps, 0 cells with a slower twin

.. image:: images/backend10_final.png

The picture is the final database (``make image``), registers and clock gates coloured by unit, other cells in
grey.

Sign-off
--------

The sign-off run of the second ``make signoff``, at c3fc8a2::

    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  electrical   13 of 13 items passed
    SIGNOFF PASS tnr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and the release bars on the same database, ``signoff run signoff/tnr.toml --release -j 12 --out
build/signoff_release``, with the figures that the first run had written to ``runs/signoff.csv`` (committed with
this record)::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tnr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It took 10 min 59 s.

Against backend-9, which has the same RTL, synthesis and placement and its own routing:

.. list-table::
   :header-rows: 1

   * - figure
     - backend-9
     - backend-10
   * - setup at SS, functional
     - +1.5 ps
     - +43.7 ps (``axi_arready`` to ``u_fetch.queue_read_q[3]``, an input path)
   * - hold at FF, functional and shift
     - +6.5 ps, +6.1 ps
     - +2.9 ps, +2.9 ps (``u_wcache.g_queue[1].u_queue.entry0_q[2]`` to the write data of bank 1's SRAM)
   * - hold at SS, functional
     - +21.2 ps
     - +21.0 ps (``mv_y[4]`` to ``u_sched.port_y_q[4]``)
   * - clock-pin slew at TT
     - 53.0 ps
     - 48.0 ps
   * - worst data slew at SS
     - 0.300 ns
     - 0.304 ns
   * - ``core_clk`` registers at ports from the mean arrival, SS
     - 45.3 ps
     - 49.0 ps (limit 50 ps)
   * - IR drop, VDD and VSS
     - 1.52%, 1.45%
     - 1.52%, 1.46%
   * - DRC markers of stock rules
     - 32,759
     - 32,690, no other marker
   * - power at TT on the workload
     - 65.44 mW
     - 65.44 mW
   * - standard cells, cell area
     - 73,995, 11,372 um2
     - 73,991, 11,372 um2
   * - SLVT share
     - 0.39%
     - 0.43% (315 cells, with the ECO's 34 setup swaps)

``make signoff``'s own checks on the final database::

    SCAN-SIM PASS shift: 997 cycles of random bits, 1028 scan_out bits compared on 16 chains (77.0 s)
    CLOCK-REPORT DONE: 2 corners, 479 port registers, 90.5% of 14933 flops behind a clock gate
    SLVT share: 315 of 73991 standard cells, 0.43%, limit 32%: PASS
    u_dec0   ss     setup      178.6     17    0/19   0%  pointer_q[0]   pointer_q[3]
    u_dec1   ss     setup      198.1     18    0/20   0%  pointer_q[1]   pointer_q[7]
    u_dec0   ff     hold        39.3      2     0/4   0%  pointer_q[7]   pointer_q[7]
    u_dec1   ff     hold        39.2      3     0/5   0%  pointer_q[7]   pointer_q[7]
    POINTER-LOOP DONE: 2 decoders at ss and ff, one cycle each, 16 pointer flops
    RESET-X PASS: 66 samples from 16.0 ns, 11 control outputs known and idle, 1780 reset flop bits known, 82 gated clocks never unknown

The views, built from this database by ``make views`` (98 s), passed ``make views-check`` with all 19 bad copies
rejected, and ``make scan-sim NETLIST=build/views/tnr.v`` passed on the views' netlist.

Timeline: the clean checkout reached the routed database in 2 h 9 min, and the second ECO, final stage, GDS,
sign-off and the project's checks took 40 minutes, so a whole ``make signoff`` from a clean checkout takes about
2 h 50 min at 12 threads when the ECO routes in its first or second session.

What was not run
----------------

Backend-8's clock-tree stage gave a slightly different database from the same inputs, so a rebuild need not repeat
a run exactly even at a fixed thread count. Hold at FF keeps 2.9 ps of margin in both modes and the ``core_clk``
port registers 1.0 ps against their limit; both are sign-off's figures on this database, and a rebuild may read
them differently.
