Trial netlist placed at 1.0 GHz
===============================

Run trial-1, at commit d4dd5ab (RTL as of c2e7cdb), with ``make place`` at eight threads. It is the first run of the
whole design through synthesis, floorplan, timing-driven global placement, design repair and detailed placement,
with every flop swapped to its SDFH scan twin and every clock gate in place. Clocks are ideal, and no setup or hold
repair has run.

.. image:: images/trial_place.png

Registers are coloured by unit: fetch yellow, decoders orange, tags dark green, scheduler light green, current input
teal, window cache blue, windows purple, lanes magenta, output pink; other cells grey, macros dark grey, and the
monitor keep-out outlined in red.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells after synthesis
     - 67,333 (17,716 um2, of which 8,730 um2 macros)
   * - cells after placement
     - 65,430
   * - die, core
     - 220.6 x 157.4 um, 217.6 x 155.3 um
   * - utilization
     - 53.0% at floorplan, 56% after placement
   * - setup WNS, TNS at SS
     - +51.2 ps, 0 ps
   * - hold WNS at FF
     - -17.0 ps (no hold repair yet)
   * - SLVT share
     - 0%
   * - decoder pointer loop, setup slack at SS
     - +170.7 ps (``u_dec0``), +142.8 ps (``u_dec1``), from ``make pointer-loop``

From the placement report (``build/flow/reports/3_place_setup.txt``)::

    Startpoint: u_sched.issue_tx_q[0]_reg
    Endpoint: u_tags.slot_idle_q[12]_reg
         2    5.7   80.3   86.5   86.5 ^ u_sched.issue_tx_q[0]_reg/QN (SDFHx1_ASAP7_75t_L)
        28   32.7   77.9   47.9  134.3 ^ place3267/Y (BUFx6f_ASAP7_75t_L)
        50   41.0  113.3   77.9  212.2 ^ place3244/Y (BUFx5_ASAP7_75t_L)
        53   46.2  124.7  103.7  315.9 ^ place3242/Y (BUFx5_ASAP7_75t_L)
        19   17.2  110.4  100.1  416.0 ^ place3241/Y (BUFx2_ASAP7_75t_L)
    ...
                                 882.8   data arrival time
                                 934.0   data required time
                                  51.2   slack (MET)

Findings
--------

The worst path starts at the scheduler's registered tile column and fans out through a four-level buffer tree
(about 330 ps) to the 32 tag sets, then takes 12 levels of logic to a free-slot flag. A registered copy of
``issue_tx_q`` for each group of sets would take most of the buffer tree off the path. Since the path meets timing
with ideal clocks by 51 ps, the change is left for the clock-tree run, where skew will decide whether it is needed.

The decoder pointer loops meet with 143 to 171 ps to spare, so the loop does not yet need SLVT cells.

The cell count, 67,333, is above the plan's estimate of about 50,000 with ``LANES`` = 4 (a lane is about 2,600
cells), so ``LANES`` stays at 4, the value nearest 50,000.

Not run: clock tree, timing repair, hold repair, routing, scan stitching, and every sign-off check that needs a
routed database. About 2,200 flops with an enable are not behind a clock gate yet.
