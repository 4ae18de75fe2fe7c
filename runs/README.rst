Runs
====

Each row is one run of the flow on the full-size design. Slack is at SS for setup and at FF for hold, in ps, with
5% OCV derates and the specification's uncertainty. Overflow is global routing overflow and DRC the detailed
router's count; a dash means the stage was not reached. Records of the runs that decided something are beside this
table.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - trial-1
     - d4dd5ab
     - detailed placement, ideal clocks
     - +51.2
     - 0
     - -17.0
     - \-
     - \-
     - 10,310
     - trial_placement.rst
   * - backend-1
     - 13eb559
     - detailed routing, stopped at 70% of the first pass
     - -1.5
     - -2.0
     - +0.2
     - 0
     - 10,293 at 60% of the first pass
     - 11,600
     - clock_tree_route.rst
   * - backend-2
     - f04bbc8
     - clock tree
     - +14.1
     - 0
     - +7.4
     - \-
     - \-
     - 11,603
     - clock_tree_route.rst
   * - backend-3
     - 5445d5c
     - detailed routing with scan, in its third pass
     - -4.8
     - -14.5
     - -2.0
     - 0
     - 3,150 after the second pass
     - 11,554
     - scan_route.rst
   * - backend-4
     - b9548dd
     - detailed routing, stopped in its fourth pass
     - -4.0
     - -16.2
     - +1.1
     - 0
     - 2,025 after the third pass
     - 11,444 after the clock tree
     - gated_leaves.rst
   * - backend-5
     - 0b4bbdd, routed with 1df55a9
     - GDS and whole sign-off run, without the ECO stage
     - -6.7
     - -60.6
     - -5.8
     - 0
     - 78 after the fourth pass
     - 11,372
     - gated_leaves.rst, first_signoff.rst
   * - backend-6
     - 4819f28, clean checkout, frozen RTL; routed at 379a870, ECO and sign-off at 2dba7ae
     - GDS and whole sign-off run (SIGNOFF FAIL: clock slew at TT; electrical open)
     - +24.5
     - 0
     - +8.8
     - 0
     - 0 after the seventh pass
     - 11,474
     - backend6.rst
   * - backend-7
     - c16cdd4, clean checkout, RTL with clock gating throughout (1b4c4a4); ECO at db7244a
     - ECO stage, stopped in its third detailed pass (DRT-1231); the routed database itself judged by sign-off
       at 87ad18d: SIGNOFF FAIL (slew, 5 route markers, hold on one scan input)
     - +26.6
     - 0
     - -3.0 (+2.3 after the ECO's Vt swaps; sign-off -7.9)
     - 0
     - 5 after the eighth pass
     - 11,322
     - backend7.rst
   * - backend-8
     - 1a47870, clean checkout, to the routed database; ECO (``ECO_REROUTE=0``), final stage and sign-off at
       2ab6ffb
     - sign-off: SIGNOFF OPEN (27 passed; clock slew at TT open)
     - +1.9
     - 0
     - +6.8 (shift mode +6.7 after 4 Vt swaps)
     - 0
     - 0 after the sixth pass
     - 11,370
     - backend8.rst
   * - backend-9
     - f97702b, on backend-8's routed database (route stage inputs unchanged); ECO with rerouting, final stage and
       sign-off
     - sign-off: SIGNOFF PASS (28 passed), and PASS with ``--release``
     - +1.5
     - 0
     - +6.5 (shift mode +6.1)
     - 0
     - 0 after the ECO's fourth pass (482 after its first)
     - 11,372
     - backend9.rst
   * - backend-10
     - f97702b, clean checkout, to the routed database and a first sign-off; ECO, final stage and sign-off again at
       c3fc8a2
     - sign-off: SIGNOFF FAIL at f97702b (shift-mode hold -1.0 ps at FF), then SIGNOFF PASS (28 passed) at c3fc8a2,
       and PASS with ``--release``; release 1.0
     - +43.7 (-14.5 before the ECO)
     - 0
     - +2.9 (shift mode +2.9)
     - 0
     - 0 after the eighth pass; ECO 0 after its fourth
     - 11,372
     - backend10.rst
   * - release11-1
     - aafe076, clean checkout, monitor corridor, spare cells, port-register step with a window of 8 ps
     - clock tree; routing not recorded
     - -87.6 after the tree
     - -2,031
     - +8.1 after the tree
     - \-
     - \-
     - 11,472 after the tree
     - release11_tree.rst
   * - release11-2
     - 8cca552, clean checkout, port-register step with a window of 20 ps and a setup guard
     - detailed routing, stopped in its third pass after global routing read setup -72.9 ps
     - -72.9 at global routing (+14.9 after the tree)
     - -2,438.9
     - +5.5 at global routing
     - 0
     - 2,819 after the second pass
     - 11,482 after the tree
     - release11_second.rst
   * - release11-3
     - 01fdf9d, clean checkout, setup-critical nets held out of the route stage's hold repair
     - ECO stage, ended with its session; the ECO and everything after it run again at 8 threads: SIGNOFF PASS
       (not the release run)
     - +41.2 at sign-off (-11.7 routed)
     - 0 (-139.1 routed)
     - +6.4, both modes
     - 0
     - 0 (3 after the eighth pass, cleared by the ECO's routing)
     - 11,474
     - release11_third.rst
   * - release11-4
     - dcd493e, clean checkout, the run of release 1.1
     - sign-off: SIGNOFF PASS, and PASS with ``--release``
     - +41.2 (-11.7 routed)
     - 0 (-139.1 routed)
     - +6.4, both modes, routed and final
     - 0
     - 0 (3 after the eighth pass, cleared by the ECO's routing)
     - 11,474
     - release11.rst
   * - release11-rebuild
     - ``v1.1`` (30bad4c), clean checkout, 12 threads
     - sign-off: SIGNOFF PASS; then DRC with seeds 2 to 20
     - +41.2 (-11.7 routed)
     - 0 (-139.1 routed)
     - +6.4, both modes
     - 0
     - 0
     - 11,474
     - drc_windows.rst
   * - release12-first
     - port stages of 353636c, flow at 909 ps (bf66815), 4 threads
     - tree stage
     - -47.8 (-20.0 in the stage report)
     - -148.6
     - +8.1
     - \-
     - \-
     - \-
     - release12_first.rst
   * - release12-second
     - as release12-first, with the tree stage's hold repair keeping setup-critical nets (0caac84), 4 threads
     - global routing
     - -11.8
     - -11.8
     - -4.5
     - 0
     - \-
     - \-
     - release12_second.rst
   * - release111-1
     - pass-end repair of 45ad1ff, flow at 1.0 GHz (flow inputs of 3e68e40), empty build folder, 12 threads
     - sign-off: SIGNOFF PASS (release 1.1.1)
     - +29.1 (+13.2 routed)
     - 0 (0 routed)
     - +5.6, both modes (-24.9 routed)
     - 0
     - 0 (2 markers of the clock tree's double-spacing rule after the ECO)
     - 11,562
     - release111.rst
