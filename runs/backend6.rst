Backend-6
=========

Run backend-6 is the first run of the flow from a clean checkout on the frozen RTL (9e67bfc), and the first whole
sign-off run of the frozen RTL: SIGNOFF FAIL, with 26 checks passed, clock slew at TT failed and electrical open
(both listed in ``signoff/pending``). A fresh clone of 4819f28, with an empty build folder, ran
``make route THREADS=12``: synthesis, floorplan, placement, clock tree,
global routing and detailed routing. The later stages (ECO, final, GDS) and the whole sign-off follow from the same
checkout, brought to the commit that carries this record, with ``make signoff``; the stages before the ECO are not
redone, since their inputs' content is unchanged.

Changes against backend-5
-------------------------

* Shift constraints: the resets keep the functional mode's one-period bound, without a removal check, since the
  tester holds them inactive while shifting; hold checks from one clock into the other's D inputs are dropped, since
  scan_en selects SI in every scan flop and the library's D checks carry no condition on SE. On backend-5's final
  database, ``signoff run --only slack`` then passed the shift mode at SS (hold had been -119.6 ps on 228 endpoints,
  removal -51.2 ps), and ``--only constrained,exceptions,sdc`` passed.
* Scan reorder: the tail of a chain keeps the port's buffer when the last flop also drives logic; on backend-5 that
  left ``scan_out[0]`` unbuffered.
* Route stage: repair_design with 20% slew and 10% capacitance margins; setup and hold repaired to 15 ps; detailed
  routing bounded at 10 iterations in place of 3.
* The flow's stages digest only the constraints that the flow reads (func and common), so a change to the shift
  constraints does not rerun the flow.
* ECO stage: see below.

Placement, clock tree and global routing
----------------------------------------

.. image:: images/backend6_cts.png

The picture is the clock-tree database of backend-6 (``make image``), registers coloured by unit and other cells in
grey. The tag array is the dark green block over the channel of banks 6 and 7.

From the stage summaries of this run (``build/flow/reports``)::

    3_place:  65,309 cells, 19,043 um2, 56% utilization; setup +36.6 ps at SS, hold -8.6 ps at FF (before the tree)
    4_cts:    72,928 cells, 1,620 tree buffers, 3,995 hold buffers, 20,204 um2, 60% utilization
              setup +13.3 ps at SS, hold +7.7 ps at FF and +21.8 ps at SS; densest 10 um tile 84.7%
    scan reorder: 14926 flops in 16 chains, 13667 of the links inside one leaf, 1 lockup latches

Global routing had no overflow (675,124 um of guides). Before repair the routed estimate gave setup -45.9 ps
(TNS -1,125.5 ps) and hold -17.9 ps; repair_design fixed 13 slew violations with 25 buffers, setup repair resized
105 cells (92 of them by Vt) and added 27 buffers, and hold repair added 8 buffers but stopped at +9.9 ps, under its
15 ps margin (RSZ-0064). After legalization and the incremental global route::

    global route: setup 0.0 ps (tns 0.0 ps) at ss, hold 8.1 ps at ff

Backend-5 gave -3.2 ps and -2.8 ps at this point, and lost another 3.5 ps and 3.0 ps to extraction.

ECO stage
---------

The stage that backend-5 stopped had two faults in view. It extracted the routed database in the session that then
rerouted it, while OpenRCX rewrites the wires that it extracts (the final stage already writes its database before
extraction for that reason). And in a new session the incremental global route on a routed database reported
overflow and ran its extra iterations, which can rip up nets and destroy their detailed wires.

The stage now extracts in sessions of its own (``flow/eco_extract.tcl``, before and after), and repairs setup first
by swapping LVT cells on the failing paths to their SLVT twins, which have the same outline and pins, so no wire
moves. Only with ``ECO_REROUTE=1`` does it then insert and resize cells for what is left and route again; that part
fails if the global route took the wires of any net that it was not asked to reroute. Until it has run once to
its end, the stage stops after the swaps by default, so that ``make signoff`` cannot lose hours to it.

On backend-5's routed database, with its extracted SPEF and ``ECO_REROUTE=0``, one round of swaps took setup at
SS from -6.7 ps to +24.4 ps with 32 cells, and a new extraction of the written database gave the same figures::

    eco: before, setup -6.7 ps (tns -60.6 ps) at ss, hold -5.8 ps at ff, 4.0 ps at ss
    eco: vt swap round 0, 32 cells to SLVT, setup 24.4 ps at ss, hold -5.8 ps at ff
    eco: 5_eco: setup 24.4 ps (tns 0.0 ps) at ss, hold -5.8 ps at ff, 4.0 ps at ss

Two earlier trials shaped the swap. Without a hold bound, 86 swaps gave +28.7 ps of setup but took hold at SS from
+4.0 ps to -7.0 ps, so a cell with less than 20 ps of hold slack now keeps its Vt. A trial that queried hold slack
between swaps read setup -1,245.8 ps in the session, where a new extraction gave +24.4 ps, so each round now
chooses all its cells before the first swap.

Hold is then repaired the same way round: on the paths under +2 ps of hold at FF or SS, data-path buffers and
inverters take their RVT twins and SLVT cells their LVT twins, where setup at SS keeps 40 ps; a round that makes
setup negative and worse is undone. The 21 misses at FF end at the write-data pins of the window cache's SRAMs
(``wd_in``), behind one or two ``HB4xp67`` hold buffers. The stage adds the RVT cells' LEF to the database when it
needs them, and the GDS stream reads the RVT layouts. A path's pins run from the endpoint back through the launch
clock's tree, so both swaps take only the cells strictly between startpoint and endpoint; the first trial of the hold
swap took the pins after the last register in the list, which were clock buffers, and its round was undone
(setup -28.6 ps, hold at SS -7.5 ps). On backend-5's routed database, with ``ECO_REROUTE=0``::

    eco: vt swap round 0, 32 cells to SLVT, setup 24.4 ps at ss, hold -5.8 ps at ff
    eco: hold swap round 0, 84 cells to a slower Vt, setup 24.4 ps at ss, hold 1.1 ps at ff, 4.0 ps at ss
    eco: 5_eco: setup 24.4 ps (tns 0.0 ps) at ss, hold 1.1 ps at ff, 4.0 ps at ss

The last line is the new extraction of the written database. With a target of 0 ps in place of 2, 39 swaps gave
+0.2 ps. The final stage then placed RVT fillers beside the RVT cells (without them it stopped with DPL-0050), the
GDS streamed, and ``signoff run --only slack,lvs -j 3`` on that final database and GDS gave::

    FAIL  slack        42 of 43 items passed, 728 s
            fail pending/*: nothing fails under the pending row tnr:slack: remove the row
    OPEN  lvs          6 of 7 items passed, 379 s
            fail shorts: 6 shorts: VDD to net5111, net2661 to u_dec1.window_even_q[9], ... [open: backend-5: ...]
    figures: period_ns=1 setup_slack_ns=0.026236 hold_slack_ns=0.001125

so both modes meet setup and hold at both corners in sign-off's own extraction (+26.2 ps, +1.1 ps), and the RVT
cells trace in LVS; the 6 shorts are backend-5's router markers. The slack item fails only because the pending row
for backend-5's slack had nothing left to hold on this database. This was a scratch checkout of 7689c91 with
backend-5's databases (RTL of 1df55a9), not a sign-off of the frozen RTL.

Not run: the rerouting part to its end, on any database.

Detailed routing
----------------

Bounded at 10 iterations, at 12 threads. The first four passes, against backend-5's::

    [INFO DRT-0199]   Number of violations = 21564.     (backend-5: 22,477; 56 minutes against 63)
    [INFO DRT-0199]   Number of violations = 2762.      (backend-5: 3,126; 80 minutes against 81)
    [INFO DRT-0199]   Number of violations = 2027.      (backend-5: 1,913; 49 minutes against 53)
    [INFO DRT-0199]   Number of violations = 65.        (backend-5: 78; 30 minutes against 29)
    [INFO DRT-0199]   Number of violations = 9.         (fifth pass, 16 minutes; backend-5 stopped after four)

The sixth pass (10 minutes) also left 9. Peak memory was 31.6 GB. The machine ended the job a few minutes into
the seventh pass (iteration 6, the first stubborn-tiles pass), and the route stage writes its database only at its
end, so nothing of the detailed routing was kept. The bound is now 7 iterations (379a870), which keeps that
stubborn-tiles pass and ends routing about four and a half hours after the clock tree, and the route stage was
started again from this run's clock-tree database in the same checkout, brought to 379a870, at 12 threads. Its
global routing gave the same figures as before (``global route: setup 0.0 ps (tns 0.0 ps) at ss, hold 8.1 ps at
ff``), as a fixed thread count should.

The second attempt repeated the first pass for pass, and the stubborn-tiles pass cleared the last 9 markers::

    iteration 0  21,564 markers   50 minutes
    iteration 1   2,762           84
    iteration 2   2,027           53
    iteration 3      65           30
    iteration 4       9           10   guide tiles
    iteration 5       9           10   guide tiles
    iteration 6       0           34   stubborn tiles
    detailed route: 0 violations

Detailed routing took 4 h 32 min at 12 threads (42 h 51 min of CPU), peak 31.7 GB. The routed block has
545,210 um of wire and 784,743 vias.

After the second pass the tag array still holds the densest tile (read with
``scripts/route_markers.py --tile 20``)::

    2762 markers in build/flow/reports/5_route_drc.rpt-1.rpt
         750  Lef58EolKeepOut on M2
         365  Metal Spacing on M3
    densest 20 um tiles (lower left corner in um):
         263  x  180.0  y   60.0
         143  x   60.0  y  100.0

ECO, final database and GDS
---------------------------

``make signoff`` then ran in the same checkout, brought to 2dba7ae (ECO stage with both swaps, RVT fillers in the
final stage); the stages up to routing were not redone, since their inputs' content was unchanged. The extraction
of the routed database in its own session (2.5 minutes at 12 threads) gave::

    5_route: setup 24.5 ps (tns 0.0 ps) at ss, hold 4.3 ps at ff, 17.5 ps at ss

so the ECO stage had nothing to repair (``reports/5_eco_summary.txt``: "nothing to repair") and wrote the routed
database unchanged. Backend-5 had -6.7 ps and -5.8 ps at this point; the route stage's 15 ps repair margins
(2c28f95) cover what extraction takes. The final stage placed 425,498 fillers and reported::

    setup worst slack ss: 24.5 ps
    hold worst slack ff: 4.3 ps
    hold worst slack ss: 17.5 ps
    cells: 74258 (fill and taps aside)
    Design area 20341 um^2 60% utilization.

.. image:: images/backend6_route.png

The picture is the final database (``make image``), registers coloured by unit as in the clock-tree picture.

Slew
----

A scratch script on the ECO database with the ECO stage's SPEF (``report_check_types -max_slew -max_capacitance
-max_fanout -violators``, not committed) found the only electrical misses on one net: ``net2626``, driven by the
placement buffer ``place2642`` (BUFx10) with 97 loads, mostly AO21 inputs at x 66 to 84, y 122 to 131 um. Its far
pins reach 376 ps at SS (60 pins over 320 ps) and 402 ps at FF (63 pins). Wire capacitance is 18 fF and pin
capacitance 35 to 59 fF, so the driver is not short of strength by that count; the cause is not yet found.

A placement region for the tag array, judged at placement
--------------------------------------------------------

The floorplan puts tags and scheduler north of the keep-out, where backend-5 and this run place the tag array over
the channel of banks 6 and 7, the router's worst place. Three trials on this run's floorplan database, with scratch
copies of the scripts at three threads (global placement and legal placement only, nothing committed), put the
tag array's cells, then also the scheduler's, in an inclusive region:

.. list-table::
   :header-rows: 1

   * - region (um)
     - cells in it
     - result after legal placement, before timing repair
   * - none (this run)
     - \-
     - setup +36.6 ps at SS
   * - x 95 to 215, y 106 to 154, ``u_tags``
     - 2,989
     - setup -271.7 ps at SS, TNS -6,306.7 ps
   * - the same, ``u_tags`` and ``u_sched``
     - 4,160
     - setup -271.0 ps at SS, TNS -6,140.8 ps
   * - x 112 to 170, y 108 to 154, both
     - 4,160
     - the global placer diverged (GPL-0305)
   * - x 105 to 185, y 106 to 154, both
     - 4,160
     - the global placer stopped at 141.7% utilization (GPL-0301)

The worst paths run from the scheduler's issue registers (``u_sched.issue_tx_q``), through buffer trees of fanout
37 and 29, into the tag array (``u_tags.reply_stall_q``). In a region large enough for the placer, the array spreads
over 120 um instead of about 45, and these paths lose 300 ps. A region is therefore not taken into the flow, and the
congestion over the bank channel is left to the router's later passes.

A second trial padded the tag array's 2,989 registers by one site on either side in every legalization (scratch
copies of the scripts, to global routing, three threads). It changed nothing that matters here: global routing gave
setup -0.0 ps and hold +9.7 ps (this run: 0.0 ps and +8.1 ps), and after the clock tree the cells in the 40 um box
at x 170 to 210, y 50 to 90 um filled 59.8% of it against 59.7%, with the registers at x 165 to 210 and y 52 to
103 um in both. The array itself is not dense, so the markers more likely come from the wires that leave the channel of
banks 6 and 7 at the top and cross it; that is a reading of the layout, not yet measured.

Sign-off
--------

``make signoff THREADS=12 SIGNOFF_OPTIONS="-j 12 --record"`` in that checkout at 2dba7ae, with the pending list of
86d7737 (pulled before the sign-off command started; it changes only ``signoff/pending``). It ended at 10:02 UTC
on 2026-12-21, 47 minutes after routing, with exit status 2 because sign-off failed. The verdict::

    SIGNOFF FAIL tnr (not signed off): 26 passed; failed: clocks; open: electrical; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

    FAIL  clocks       14 of 16 items passed, 1465 s
            fail slew/func/TT: 70.146 ps (at most 60), u_wcache.row_q[179]_reg/CLK; 2 of 14936 pins over
            fail slew/shift/TT: 70.146 ps (at most 60), u_wcache.row_q[179]_reg/CLK; 2 of 14936 pins over
    OPEN  electrical   7 of 13 items passed, 614 s
            fail slew/func/SS: 60 pins over; worst _068879_/A2 0.3764 ns (at most 0.32), ...
            fail slew/func/TT: 58 pins over; worst _068879_/A2 0.3796 ns (at most 0.32), ...
            fail slew/func/FF: 63 pins over; worst _068879_/A2 0.4016 ns (at most 0.32), ...
            (the same three in shift)
    PASS  lvs          7 of 7 items passed, 560 s
    PASS  slack        42 of 42 items passed, 621 s
    PASS  routing      6 of 6 items passed, 1291 s
    PASS  drc          3 of 3 items passed, 1355 s
            note: the deck ran on 74 of the die's 368 windows; --seed draws others
    figures: ... setup_slack_ns=0.024517 hold_slack_ns=0.008804 timed_endpoints=62354 exceptions=16
             excepted_endpoints=1030 ... cell_area_um2=11474 wire_length_um=5.4521e+05 power_mw=66.031

Every other check passed: lock, size, structure, design, placement, bench, crossings, grid, coverage, equiv, macros,
parasitics, corners, gatesim, power, rtl, ir, mutants, exceptions, constrained, sdc and goals. The figures are in
``runs/signoff.csv``. The mutants check passed with survivors 0, 15, 29 and 110 of this draw (``rtl/tnr_cur_in.sv``
line 131, ``rtl/tnr_sync.sv`` line 14, ``rtl/tnr_tags.sv`` lines 254 and 259); no test was added for them in this
run. The DRC check judged 74 of 368 windows, as its note says.

The project's own checks on the final database, from the same ``make signoff``::

    SCAN-SIM PASS trace: 16 chains of 932 to 933 flops, 14926 scan flops, 1 lockup latch, ...
    SCAN-SIM PASS shift: 997 cycles of random bits, 1026 scan_out bits compared on 16 chains
    SCAN-SIM PASS capture: 1735 flops show their reset value after a pin reset in capture, ...
    SLVT share: 356 of 74576 standard cells, 0.48%, limit 32%: PASS
    port registers, core_clk: 23.4 ps from the mean at SS, 14.3 ps at FF; cfg_clk: 8.3 ps, 2.6 ps
    u_dec0   setup  ss   167.3  (pointer loop)      u_dec0   hold   ff   16.3
    u_dec1   setup  ss   144.9                      u_dec1   hold   ff   14.9
    RESET-X PASS: 66 samples from 16.0 ns, 11 control outputs known and idle, 1780 reset flop bits known, ...

Insertion delay of core_clk: 345.2 to 461.6 ps at SS (mean 390.5), 198.5 to 269.2 ps at FF.

Misses and next steps:

* Electrical: one net, ``net2626`` (see "Slew"), to be split by buffers in an ECO on the routed database, which then
  needs the ECO stage's rerouting part.
* Clock slew at TT on two clock pins of ``u_wcache.row_q``: 70.1 ps against 60 ps; SS and FF pass. Not yet
  looked into.
* A whole run from the clock tree takes about 5 h 20 min (routing 4 h 32 min), so a change before routing does
  not fit, with sign-off, in one eight-hour job on this machine; the next fixes have to be ECOs on this routed
  database.
