Backend-9
=========

Run backend-9 is the ECO stage with rerouting, the final stage and the whole sign-off, run by ``make signoff
THREADS=12 SIGNOFF_OPTIONS="-j 12 --record"`` at f97702b on backend-8's routed database. make compared the content
of every stage's inputs up to the route stage with those of backend-8 (a clean checkout of 1a47870) and found them
equal, so it kept synthesis, floorplan, placement, clock tree and routing, and redid the ECO stage and everything
after it. Sign-off gave **SIGNOFF PASS**, 28 checks passed and none open, and the project's own checks in ``make
signoff`` passed.

Cause and fix
-------------

Backend-8 was finished with ``ECO_REROUTE=0``, so its three slow gated write-queue clock leaves stayed unsplit and
``clocks`` stayed open at 83.1 ps at TT. Every router session started on the routed database had flagged about 1,100
to 1,600 markers in its first pass, about 1,080 of them M1 and M2 spacing between a clock net and a rail, a cell or
another net, even in a session that changed nothing. The clock nets carry the tree's non-default rule of double
spacing, to which the router held the wires that the route stage had already made, while the route stage had ended
with none and sign-off holds such nets to the LEF's spacing. Since 2119fd1 the ECO's routing session takes the rule
off the 560 nets that it does not route while the router runs, and gives it back before the database is written.

ECO stage
---------

The stage found, on the routed database extracted in a session of its own::

    eco: before, setup 1.9 ps (tns 0.0 ps) at ss, hold 6.8 ps at ff, 21.4 ps at ss
    5_route: clock pin slew at tt (extracted (5_eco_before.spef)), worst 83.1 ps at
             u_wcache.g_queue[1].u_queue.entry1_q[2]_reg/CLK, 40 of 15326 pins over 54 ps, 39 over 60 ps
    5_route: shift mode: hold -0.1 ps at ff, 21.4 ps at ss; 3 endpoints under 2 ps, 4 cells with a slower twin

It swapped the same 4 cells to slower twins for the shift mode as in backend-8, split the 3 clock leaves in two
(one buffer each) and the 6 data nets between 288 and 320 ps behind 2 buffers each, and legalized them: 18 cells
new, resized or moved, 27 nets to route again, all with guides from the incremental global route. The detailed
router, at 12 threads, then ran::

    pin access                    1.9 minutes
    iteration 0   482 markers     5.3 minutes   (backend-8's ECO: 1,566, 314 M1 and 776 M2 spacing)
    iteration 1     5             5.4
    iteration 2     1
    iteration 3     0
    eco route: detailed route: 0 violations, 13.0 min

The first pass's 482 markers lay on M2 to M7 (36 shorts on M2, 45 end-of-line keep-out on M2 and 45 on M6, 16 M2
spacing), none on M1, and so belong to the new wires. The session's peak was 27.4 GB. The whole ECO stage, with its
four timing sessions, took 21 minutes, and the final stage and GDS 5 minutes more. After the ECO::

    5_eco: setup 1.5 ps (tns 0.0 ps) at ss, hold 6.5 ps at ff, 21.2 ps at ss
    5_eco: 0 slew, 0 capacitance and 0 fanout violations at ss and ff on the extracted wires
    5_eco: clock pin slew at tt (extracted (5_eco_after.spef)), worst 53.0 ps at
           u_wcache.g_queue[2].u_queue.entry1_q[4]_reg/CLK, 0 of 15326 pins over 54 ps, 0 over 60 ps
    5_eco: shift mode: hold 6.1 ps at ff, 21.2 ps at ss; 0 endpoints under 2 ps, 0 cells with a slower twin

.. image:: images/backend9_final.png

The picture is the final database (``make image``), registers and clock gates coloured by unit, other cells in
grey. The ECO's 18 cells do not show at this scale.

Sign-off
--------

The sign-off run read the final database, its GDS and netlist::

    PASS  slack        42 of 42 items passed, 239 s
    PASS  electrical   13 of 13 items passed, 235 s
    PASS  clocks       16 of 16 items passed, 582 s
    PASS  routing      6 of 6 items passed, 541 s
    PASS  drc          3 of 3 items passed, 569 s
    PASS  ir           2 of 2 items passed, 578 s
    SIGNOFF PASS tnr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run took about 11 minutes at 12 jobs. Before and after the ECO with rerouting:

.. list-table::
   :header-rows: 1

   * - figure
     - backend-8 (``ECO_REROUTE=0``)
     - backend-9
   * - setup at SS, functional
     - +1.87 ps
     - +1.53 ps (``u_sched.issue_tx_q[0]`` to ``u_tags.slot_idle_q[11]``)
   * - hold at FF, functional
     - +6.8 ps
     - +6.5 ps (``u_fetch.port_data_q[240]`` to the scan input of ``axi_araddr[15]_reg``)
   * - hold at FF, shift
     - +6.7 ps
     - +6.1 ps (``u_cfg_port.addr_hold_q[0]`` to the enable of ``u_regs.g_weight[1].u_gate.u_icg``)
   * - clock-pin slew at TT
     - 83.1 ps (flow), open
     - 53.0 ps, 0 of 14,934 pins over 60 ps
   * - worst data slew
     - under 0.32 ns
     - 0.300 ns at SS (``hold6855/Y``)
   * - port registers of ``core_clk`` from their mean at SS
     - 45.3 ps
     - 45.3 ps (limit 50 ps)
   * - IR drop, VDD and VSS
     - 1.52%, 1.45%
     - 1.52%, 1.45%
   * - DRC markers of stock rules
     - 32,754
     - 32,759, no other marker
   * - power at TT on the workload
     - 65.43 mW
     - 65.44 mW
   * - cell area
     - 11,370 um2
     - 11,372 um2
   * - wire length
     - 546,825 um
     - 546,858 um

The release bars were then run on the same database and checkout, ``signoff run signoff/tnr.toml --release -j 12
--out build/signoff_release`` (11 min 32 s), with the figures that the first run had written to
``runs/signoff.csv`` in the working tree (committed with this record)::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tnr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make signoff``'s own checks on the final database::

    SCAN-SIM PASS shift: 997 cycles of random bits, 1028 scan_out bits compared on 16 chains (82.4 s)
    CLOCK-REPORT DONE: 2 corners, 479 port registers, 90.5% of 14933 flops behind a clock gate
    SLVT share: 290 of 73995 standard cells, 0.39%, limit 32%: PASS
    u_dec0   ss     setup      166.1     17    0/19   0%  pointer_q[0]   pointer_q[3]
    u_dec1   ss     setup      199.1     18    0/20   0%  pointer_q[1]   pointer_q[7]
    u_dec0   ff     hold        39.4      2     0/4   0%  pointer_q[7]   pointer_q[7]
    u_dec1   ff     hold        39.1      3     0/5   0%  pointer_q[7]   pointer_q[7]
    POINTER-LOOP DONE: 2 decoders at ss and ff, one cycle each, 16 pointer flops
    RESET-X PASS: 66 samples from 16.0 ns, 11 control outputs known and idle, 1780 reset flop bits known, 82 gated clocks never unknown

The ECO touched no decoder net, so the pointer loops read as in backend-8.

What was not run
----------------

The stages up to routing were not rebuilt for this run, since their inputs' content was unchanged; they are those
of backend-8, whose synthesis to clock tree equalled backend-7's. The router's behaviour with the rule taken off was
seen on this one ECO of 27 nets. Setup at SS keeps 1.5 ps of margin.
