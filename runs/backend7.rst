Backend-7
=========

Run backend-7 built the block from a clean checkout of c16cdd4, with an empty build folder, by
``make signoff THREADS=12 SIGNOFF_OPTIONS="-j 12 --record"``: the RTL with clock gating throughout (1b4c4a4), and
the flow with the fanout bound, the clock tree changes, the ECO stage that reroutes, and M5 straps every 10.8 um.
The machine that held backend-6's databases was replaced before this run, so none of backend-6's stages could be
reused, and the ECO could not be tried on backend-6's routed database.

Changes against backend-6
-------------------------

* RTL: 51 groups of four or more registers that share an enable are gated (44 new clock gates, 372 in all).
  Synthesis gives 66,764 cells, of which 14,933 are flops.
* Every repair keeps fanout at 48 or less, for the decoder pointer bit that one BUFx10 drove to 97 loads in
  backend-6.
* Tree stage: registers move off trunk nets onto the nearest register leaf, leaves longer than 60 um are split,
  and a gated leaf of more than 8 registers gets two buffers. The clock-pin slew at TT is reported after the tree
  and around the ECO.
* Power grid: M5 straps every 10.8 um instead of 5.4 um.
* ECO stage: net slew from the routed extraction, clock leaves from the TT report, rerouting by default.

Placement, clock tree and global routing
----------------------------------------

.. image:: images/backend7_cts.png

The picture is the clock-tree database (``make image``), registers and clock gates coloured by unit, other cells in
grey. From the stage summaries (``build/flow/reports``)::

    3_place:  65,183 cells, 19,030 um2, 56% utilization; setup +75.0 ps at SS, hold -7.5 ps at FF (before the tree)
    4_cts:    72,359 cells, 1,779 tree buffers, 3,978 hold buffers, 20,086 um2, 60% utilization
              setup +14.6 ps at SS, hold +5.4 ps at FF and +15.9 ps at SS; densest 10 um tile 79.8%
    gated leaves: 204 gated nets on their own leaf buffers, 159 of them on two, 803 tree buffers removed
    trunk sinks: 1 register pins moved to leaf nets
    leaf split: 16 buffers added
    4_cts: clock pin slew at tt (placement estimate), worst 61.0 ps at
           u_wcache.g_queue[1].u_queue.entry0_q[1]_reg/CLK, 45 of 15326 pins over 54 ps, 4 over 60 ps

The four nets over 60 ps are the gated clocks of the window cache's write queue entries
(``u_wcache.g_queue[0..1].u_queue.entry0_clk`` and ``entry1_clk``), new in 1b4c4a4, which keep their own trees.
Global placement's repair found 15 nets over the fanout bound and split them; no net of the clock-tree database has
more than 48 loads. Global routing had no overflow (677,821 um). After repair on the routed estimate (53 buffers for
slew, 33 cells resized and 9 buffers for setup, 926 hold buffers) and the incremental global route::

    global route: setup 9.7 ps (tns 0.0 ps) at ss, hold 6.3 ps at ff

against 0.0 ps and +8.1 ps in backend-6.

Detailed routing
----------------

Pin access took 3.6 minutes. The passes at 12 threads, against backend-6's::

    iteration 0  21,488 markers   29.6 minutes   (backend-6: 21,564, 50)
    iteration 1   3,045           36.2           (backend-6:  2,762, 84)
    iteration 2   1,981           25.6           (backend-6:  2,027, 53)
    iteration 3     135           16.5           (backend-6:     65, 30)
    iteration 4      37           10.0           (backend-6:      9, 10, guide tiles)
    iteration 5      11           14.0   guide tiles   (backend-6: 9, 10, guide tiles)
    iteration 6       5            9.2   guide tiles   (backend-6: 0, 34, stubborn tiles)
    iteration 7       5            2.9   guide tiles
    detailed route: 5 violations

Detailed routing took 2 h 24 min at 12 threads (17 h 29 min of CPU), peak 31.1 GB, against 4 h 32 min for
backend-6, and the first pass alone took 30 minutes instead of 50. The markers did not fall: after the second pass
there were 3,045 (858 end-of-line keep-out on M2, 234 spacing on M3), against 2,762. So the halved M5 straps made
each pass faster without removing the M2 end-of-line markers, which stay the main class. Which part of the gain the
grid gives and which the changed netlist was not separated, since only one full run fitted. The router's passes
followed another schedule from iteration 4 on and it ran no stubborn-tiles pass, so 5 markers were left, all within
0.3 um at (207.1, 63.4) um on M3 and M4, between two tag-way clock nets, three signal nets and the rails::

    violation type: Short
        srcs: net:_046112_ net:VDD
        bbox = (207.1590, 63.4330) - (207.1620, 63.4670) on Layer M3
    violation type: Metal Spacing
        srcs: net:net3307 net:u_tags.g_set\[1\].g_way\[2\].tag_clk
    violation type: Metal Spacing
        srcs: net:u_tags.g_set\[5\].g_way\[2\].tag_clk net:VDD
    violation type: Metal Spacing
        srcs: net:net5203 net:VSS
    violation type: Lef58EolKeepOut
        srcs: net:net5203 net:VSS

ECO stage
---------

The routed database was extracted in a session of its own (OpenRCX, the kit's one rules file for both corners)::

    eco: 5_route: setup 26.6 ps (tns 0.0 ps) at ss, hold -3.0 ps at ff, 19.4 ps at ss
    eco: 5_route: 521 slew, 0 capacitance and 0 fanout violations at ss and ff on the extracted wires
    5_route: clock pin slew at tt (extracted (5_eco_before.spef)), worst 48.3 ps at
             u_wcache.g_queue[0].u_queue.entry0_q[0]_reg/CLK, 0 of 15326 pins over 54 ps, 0 over 60 ps

Clock-pin slew at TT is now within the 54 ps target on every pin, against 70.1 ps in backend-6's sign-off. No net
has more than 48 loads, and ``net2626``'s case (one buffer before 97 loads) is gone. But the fanout bound brought a
class of its own: the 521 pins over 0.32 ns lie on 35 nets, 33 of which are driven by the buffers that
repair_design's fanout repair added (``fanout4827`` and the like, 32 BUFx2 and one BUFx3), with 25 to 49 loads
each. Their worst pins are the ``SE`` pins of scan flops and clock gates in and around the tag array, or the next
buffer of the same chain, up to 393 ps, so they form the ``scan_en`` tree that the tree stage builds with the
case analysis lifted. The route stage's repair never judged them (see the last section). The other two are data
nets of 4 and 6 loads.

The first try of the stage stopped at its first slow net: the timer gives a bracketed name without its escapes
(``u_dec1.wr_data_q[26]``), and the database lookup by that name found nothing (``invalid command name "NULL"``).
The stage now takes each net from the timer's own object (db7244a), and also routes again the nets named in
detailed routing's last markers. The second try (db7244a, same routed database)::

    eco: hold swap round 0, 8 cells to a slower Vt, setup 26.6 ps at ss, hold 2.3 ps at ff, 19.4 ps at ss
    eco: 68 new, resized or moved cells, 107 nets to route again
    [INFO GRT-0009] rerouting 102 nets.
    eco: 107 of 107 touched nets have guides for the detailed router

The incremental global route rerouted only the changed nets, and only the 107 touched nets kept guides. The
detailed router still went over the whole die in each pass, and left markers that did not fall with the passes::

    pin access    3.5 minutes
    iteration 0   2,122 markers   27.1 minutes   (M1 spacing 318, M2 spacing 761, M2 and M3 shorts 275)
    iteration 1   1,196           29.1           (M1 spacing 318, M2 spacing 743)
    iteration 2   stopped after 5 minutes, 1,163 markers at 40%

Five minutes into the third pass, 65 minutes after the router started, the stage stopped::

    [ERROR DRT-1231] Pin u_fetch.g_request\[6\].entry_q\[23\]_reg/SI does not have access point
    Error: eco.tcl, 392 DRT-1231

The pin belongs to a net that the ECO did not touch, so it had no guides and kept its old wires. In backend-6's
first trial of rerouting, with two nets changed, the first pass had no marker at 10%. Here the M1 spacing markers,
on a layer that no net routes on, did not move between passes, which suggests the 68 placed cells against their
neighbours' pins rather than the new wires, though this was not confirmed. The marker report of this stage is written only at its end,
so their places were not read. The register of that pin lies about 5 um from the nearest placed buffer
(``eco_split_27``), not beside it, so a change that also reroutes the nets of the cells beside each placed cell
would not have reached its net: a trial of such a change, up to the routing, touched 1,750 nets but not this one,
and it was not kept. Why that pin lost its access point is not known; destroying the wires of such nets as well
and routing again is the next thing to try.

Not run
-------

The ECO stage stopped in its third detailed pass, so backend-7 has no ECO database, and the project's own checks
(scan simulation, clock report, pointer loop) did not run on a final database. The routed database itself was later
judged by sign-off (section "Sign-off of the routed database as it stands"). The clock report and the
pointer-loop report below ran on the routed database before the ECO, with the flow's extraction (one rules file,
so SS and FF share the wires).

Other figures
-------------

``make pointer-loop`` on the routed database::

    decoder  corner check   slack ps levels         SLVT  start          end
    u_dec0   ss     setup      170.3     17    0/19   0%  pointer_q[0]   pointer_q[3]
    u_dec0   ff     hold        39.3      2     0/4   0%  pointer_q[7]   pointer_q[7]
    u_dec1   ss     setup      198.4     18    0/20   0%  pointer_q[1]   pointer_q[7]
    u_dec1   ff     hold        39.0      3     0/5   0%  pointer_q[7]   pointer_q[7]
    POINTER-LOOP DONE: 2 decoders at ss and ff, one cycle each, 16 pointer flops

so both loops stay at one cycle, against +167.3 ps and +144.9 ps of setup in backend-6's sign-off parasitics.
``make clock-report`` on the same database gives 90.5% of 14,933 flops behind a clock gate (90.1% of 15,144 in the
RTL, with no ungated group of four bits or more), core_clk insertion of 350.5 to 481.8 ps at SS and 200.7 to
276.3 ps at FF, port registers within 28.9 ps of their mean at SS (the east group of ``out_tdata``) and 19.4 ps at
FF, and 260 SLVT cells of 73,665 (0.35%).

.. list-table::
   :header-rows: 1

   * - figure
     - backend-6
     - backend-7
   * - worst clock-pin slew at TT, routed
     - 70.1 ps (sign-off)
     - 48.3 ps (flow extraction)
   * - nets over 48 loads after routing
     - 208
     - 0
   * - pins over 0.32 ns after routing
     - 63 on one net (sign-off, FF)
     - 521 on 35 nets (flow extraction)
   * - detailed routing at 12 threads
     - 4 h 32 min, 0 markers
     - 2 h 24 min, 5 markers
   * - setup at SS, hold at FF after routing, flow extraction
     - +24.5 ps, +4.3 ps
     - +26.6 ps, -3.0 ps (+2.3 ps after 8 Vt swaps)
   * - pointer loop setup at SS
     - +167.3 ps, +144.9 ps
     - +170.3 ps, +198.4 ps

Sign-off of the routed database as it stands
--------------------------------------------

With no ECO database, the routed database itself was judged: in a scratch checkout of 87ad18d, ``5_route.odb``
was copied as the ECO stage's output, the final stage (fill, extraction) and ``make gds`` ran on it, and
``signoff run signoff/tnr.toml -j 3`` judged the result (56 minutes, beside backend-8's routing). The verdict::

    SIGNOFF FAIL tnr (not signed off): 23 passed; failed: routing, lvs, slack, clocks, record;
      open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults

* ``clocks`` passed every item of its own: clock-pin slew 48.3 ps at TT (backend-6: 70.1 ps), and failed only
  because the pending row ``tnr:clocks`` had nothing under it.
* ``electrical``: 521 pins over 0.32 ns in both modes at SS, worst 0.3925 ns on the tag-way clock gates' ``SE``
  pins, as the flow's extraction read (open, as pending).
* ``routing`` and ``lvs``: the 5 markers that detailed routing left at (207.1, 63.4) um, among them a short of
  ``_046112_`` to VDD on M3, which LVS also reports. The ECO stage routes those nets again.
* ``slack``: setup +26.6 ps at SS in both modes, as the flow read. Hold -7.9 ps at FF and -2.0 ps at TT, on
  ``scan_in[4]`` to ``u_tags.g_set[19].g_way[2].tag_q[9]_reg/SI`` (3 of 31,078 endpoints at FF). The flow read
  that path at +5.6 ps: it reads the constraints before the SPEF, so the input delays kept the mean-arrival
  reference pin of the estimate (209.8 ps at FF, against sign-off's 196.3 ps). Read again after the SPEF, the flow
  gives -7.6 ps. The ECO, its extraction and the final stage now read them again (d892222). The register paths
  agree: -3.0 ps at FF in both.
* ``record``: the exceptions now cover 1,038 endpoints, against 1,030 in the last recorded run (backend-6), since
  the gated RTL changed the netlist; a recorded run takes the new figure.
* ``ir`` passed with the grid of 10.8 um: 1.51% on VDD and 1.45% on VSS (backend-6, 5.4 um: 0.94% and 1.07%).
  ``drc`` passed on its 74 windows (32,758 markers in the 17 rules that stock blocks break too), and ``grid``,
  ``equiv``, ``gatesim``, ``bench``, ``coverage`` and ``mutants`` passed.

Power on the workload was 65.41 mW at TT (45.50 mW in the macros). The run was made without ``--record``, so
``runs/signoff.csv`` keeps backend-6's figures.

Misses and next steps
---------------------

* The fanout bound moved the slew misses from one net of 97 loads to 33 nets of fanout-repair buffers on
  ``scan_en``. That net is constant in the functional constraints, so the route stage's repair never saw it: on
  the clock-tree database with the global-routing estimate, 1,084 pins were over 0.32 ns before that repair (up to
  0.409 ns on the tag-way gates' ``SE`` pins) and stayed so. The route stage now lifts the case analysis of
  ``scan_en`` and ``scan_mode`` for its repair_design, as the tree stage does. Tried on this run's clock-tree
  database at 2 threads, up to global routing only: 95 slew violations fixed with 138 buffers, no pin over
  0.288 ns afterwards, and setup +8.0 ps and hold -7.1 ps at FF after legalization, so the ECO's hold swaps have
  more to do. The whole effect waits for the next full run.
* The ECO's rerouting left markers that did not fall between passes, and stopped on a pin of an untouched net
  without access point. The marker places and the cause of the stop are still to be read.
* Detailed routing is within 25 minutes of its two-hour aim, but a whole run is still over four hours.
