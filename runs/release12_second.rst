Release 1.2, second attempt at 909 ps
=====================================

The second attempt keeps nets with under 110 ps of setup slack at SS out of the tree stage's hold repair, as the
route stage has done since design review 31. It started from the placement of the first attempt (same RTL and
placement, 4 threads) and was judged at global routing (``make cts``, then ``ROUTE_STOP=global make route``).

At the tree stage the delay cell on ``axi_arready``'s input net is gone, and the ready reaches its stage with
+10.4 ps (probe ``runs/probes/place_ready_paths.tcl``, placement estimate). Hold at FF was left at -18.9 ps on
three scan paths whose driver net is setup-critical, and the route stage's repair, with the same rule, brought it
to -4.5 ps. Global routing has no overflow, and its wire length equals release 1.1's to within 0.2%::

    hold repair: 12156 nets with setup slack under 110 ps held
    global route: hold -25.1 ps at ff, -8.1 ps at ss, repair round 1
    global route: hold -4.5 ps at ff, -8.1 ps at ss, repair round 2
    global route: setup -11.8 ps (tns -11.8 ps) at ss, hold -4.5 ps at ff
    [INFO GRT-0018] Total wirelength: 679433 um
    Total          3739856        945247           25.27%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - figure, SS setup and FF hold
     - first attempt, tree stage
     - second attempt, tree stage
     - second attempt, global routing
   * - setup worst slack (stage report)
     - -20.0
     - -13.3
     - -11.8
   * - ``axi_arready``, worst (probe)
     - -47.8
     - +10.4
     - +0.3
   * - hold worst slack
     - +8.1
     - -18.9
     - -4.5
   * - hold buffers
     - 4,023
     - 4,019
     - 4,019 and 1,050 in the route stage

The failing endpoints at global routing (global-route estimate, read by a short session on ``5_global.odb``):

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - path
     - cause
   * - -35.4 setup
     - ``scan_in[0]`` to the scan input of ``u_cfg_port.wdata_hold_q[30]``
     - a scan input timed in the functional mode with the 400 ps input delay of release 1.1
   * - -4.3 setup
     - ``cur_tlast`` to ``cur_tready_reg``
     - the current stream's 400 ps input delay
   * - -3.3 setup
     - ``core_rst_n`` to its synchronizer's reset pins
     - the reset's bound of one core period
   * - -4.5 hold at FF, -8.1 at SS
     - ``u_dec0.pointer_copy_q[7]`` to the scan input of ``u_dec0.group_q[2]``
     - a scan path on a net kept from hold repair

The stage report reads -11.8 ps and the session -35.4 ps for the same scan path. The two disagree in the same
direction as at the tree stage of the first attempt, and the cause was not found.

.. image:: images/release12_second_global.png
   :alt: global-routing database of the second attempt at 909 ps, registers and clock gates coloured by unit

Every path that fails starts or ends at a port or on a scan input. No register-to-register path fails. The next
attempt needs the scan and reset inputs' budgets at 909 ps, with written reasons, and hold repair that can buffer
the scan-input branch of a kept net. Detailed routing was not started, since setup and hold did not meet at
global routing.
