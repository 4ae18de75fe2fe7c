Release 1.1, second clean run
=============================

``make signoff THREADS=12 SIGNOFF_OPTIONS="-j 12 --record"`` from a clean checkout of 8cca552 into an empty build
folder reached detailed routing. Global routing read setup -72.9 ps at SS, far beyond what the ECO stage's Vt swaps
recover, so the run was stopped in the second pass of detailed routing and a third clean run was started at
01fdf9d with the fix described below. This run has no routed, final or signed-off database.

.. image:: images/release11_second_cts.png

Tree stage
----------

The tree stage of 8cca552 moves a port leaf only into a window of 20 ps around the mean arrival at SS, and only if
the worst setup slack at the moved registers stays at zero or above. A late gated leaf may also move its clock
gate one or two levels up the tree. The run moved two of 38 ``core_clk`` port leaves::

    port registers: 4 on clknet_split_17 from 28.1 to -0.1 ps off the mean of core_clk at ss, gate u_cur_in.u_gate_port.u_icg fed from delaynet_79_core_clk
    port registers: 8 on clknet_2_2__leaf_u_fetch.address_clk from 25.9 to -6.1 ps off the mean of core_clk at ss, gate u_fetch.u_gate_address.u_icg fed from delaynet_52_core_clk
    port registers: 20 on clknet_leaf_4_core_clk_regs stay 28.8 ps from the mean of core_clk at ss

Before the run, three versions of the step were tried on the placement of a0598f7, which is byte for byte the
placement of this run.

.. list-table::
   :header-rows: 1

   * - port-register step, after the tree and its repair
     - leaves moved
     - setup at SS
     - hold at FF
     - hold buffers
   * - none
     - 0 of 38
     - +14.6 ps
     - +9.2 ps
     - 4,132
   * - window 20 ps, setup guard, gate moves (8cca552, this run)
     - 2 of 38
     - +14.9 ps
     - +9.2 ps
     - 4,115
   * - window 12 ps, and feeds through a delay buffer
     - 15 of 38
     - -87.4 ps
     - +9.2 ps
     - 4,258

With the narrower window, 13 axi leaves moved to buffers fed from ``clknet_2_2_0_core_clk_regs``. Each move added a
load to that net, so the leaves not yet moved drifted later (``clknet_leaf_9`` from 23.9 to 32.0 ps) and the step
chased them. Setup after repair then failed on the input paths from ``axi_arready``, as in the first clean run;
that version was not taken further.

Global routing
--------------

::

    [INFO GRT-0018] Total wirelength: 680444 um               (backend-10: 677821)
    [INFO RSZ-0038] Inserted 168 buffers in 83 nets.
    [INFO RSZ-0032] Inserted 837 hold buffers.
    global route: setup -72.9 ps (tns -2438.9 ps) at ss, hold 5.5 ps at ff    (backend-10: +16.5 ps, +14.6 ps)

Every failing path ran through one hold buffer that the route stage's hold repair had put on the net of
``axi_arready``'s input buffer::

    Startpoint: axi_arready (input port clocked by core_clk)
    Endpoint: u_fetch.queue_count_q[3]_reg
         1    0.9   12.8    3.5 1000.5 ^ axi_arready (in)
         2    4.3   27.1   25.1 1025.6 ^ input4194/Y (BUFx2_ASAP7_75t_SL)
         2    4.8   99.8  103.9 1129.5 ^ hold9905/Y (HB4xp67_ASAP7_75t_L)
         ...
                          380.9 1380.9   clock network delay (propagated)
                                 -72.9   slack (VIOLATED)

That net feeds both the short paths to ``axi_arvalid_reg`` and ``u_fetch.burst_open_q``, which had under 15 ps of
hold at FF, and the long paths to ``u_fetch``'s queue registers and the ``axi_araddr`` registers, which had +14.9 ps
of setup after the tree. The input delay counts from the mean arrival, and an input path gets no credit for a
common clock path, so the 5% derates take about 55 ps from its setup at SS (early and late arrivals of 374.7 and
431.2 ps at ``axi_arvalid_reg`` on a placement estimate) and about 30 ps from its hold at FF. In OpenROAD's hold repair, a buffer is weighed
against the best setup slack among the loads that it delays, and the check after an insertion compares only the
design's worst setup slack before and after. Why that check let this buffer stay was not traced.

Four repairs were tried at global route from this run's clock-tree database, each with ``ROUTE_STOP=global`` at 3
threads.

.. list-table::
   :header-rows: 1

   * - route-stage hold repair
     - setup at SS
     - hold at FF
     - hold buffers
   * - margin 15 ps, SRAM clock pins 18 ps (this run)
     - -72.9 ps
     - +5.5 ps
     - 837
   * - margin 15 ps, SRAM clock pins at the clock's 8 ps
     - -72.6 ps
     - +7.2 ps
     - 790
   * - margin 15 ps, ``-setup_margin 30``
     - -74.2 ps
     - +5.5 ps
     - 837
   * - margin 10 ps
     - +6.3 ps
     - +5.9 ps
     - 131
   * - margin 15 ps, nets under 110 ps of setup slack held ``dont_touch`` (01fdf9d)
     - +5.6 ps
     - +5.5 ps
     - 836

The SRAM clock pins' extra hold uncertainty and ``-setup_margin`` changed nothing. Holding the setup-critical nets
(6,974 of them in the first call) out of hold repair keeps the 15 ps margin for every other path, so 01fdf9d does
that in the route stage only. The tree stage and the ECO stage repair as before. Where the +5.5 ps of hold at FF
lies after that repair was not traced.

Detailed routing
----------------

The first pass took 19 min 44 s at 12 threads and left 21,732 markers, the second 2,819. The run was stopped in
the third pass.

Repeatability
-------------

The placement of this run (12 threads) is byte for byte that of the trial checkout at 8 threads, and a second tree
stage at 12 threads from the same placement, run beside this one at low priority, wrote a clock-tree database
byte for byte equal to this run's. The trial of the same step at 7 threads gave the same figures (setup +14.9 ps,
73,369 cells, 4,115 hold buffers). So the difference between backend-7's and backend-8's clock-tree databases did
not recur here, and its cause is still not known. The ECO stage's two readings of the same swaps in backend-10
could not be tried again, since no routed database was made.

Not run
-------

Detailed routing to the end, the ECO stage, the final stage, sign-off, the views on a final database and the
comparison of the Liberty models with flat timing on release data. These fall to the third clean run at
01fdf9d.
