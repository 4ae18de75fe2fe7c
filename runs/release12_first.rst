Release 1.2, first attempt at 909 ps
====================================

The first attempt at the 1.1 GHz grade ran the flow at the functional constraints of ``tnr_1100`` (``core_clk``
909 ps, 30 ps setup uncertainty, the absolute port delays of ``tnr``) in the fixed outline of release 1.1. It was
judged at placement and at the tree stage, and it decided the port stages of the AR channel and the output stream.
Every run used 4 threads, with DRC runs of release 1.1 beside it, so its figures repeat only at that count.

Ready paths of release 1.1's RTL
--------------------------------

``make place THREADS=4`` with release 1.1's RTL and the flow, constraints and floorplan of 6759217 (909 ps, the
fixed outline) wrote a floorplan database equal byte for byte to release 1.1's, and a placement whose worst path starts at
``axi_arready``. The probe ``runs/probes/place_ready_paths.tcl`` reads::

    probe: setup worst slack ss -7.6 ps, total negative slack ss -8.1 ps
    probe: endpoint     -7.6 ps  u_fetch.queue_read_q[3]_reg/D <- axi_arready
    probe: axi_arready reaches 63 endpoints, 1 below zero, worst -7.6 ps
    probe: out_tready reaches 55 endpoints, 0 below zero, worst 62.3 ps

Placement times the ports with ideal clocks, so the same probe was also run on release 1.1's own tree-stage
database (run release11-4's build of ``v1.1``) with the constraints of both grades:

.. list-table::
   :header-rows: 1

   * - database, constraints
     - ``axi_arready``
     - ``out_tready``
     - worst slack, TNS
   * - release 1.1 placement, 909 ps
     - -22.0
     - +11.0
     - -39.2, -734.4
   * - release 1.1 tree stage, 1,000 ps
     - +32.2
     - +76.1
     - +17.2, 0
   * - release 1.1 tree stage, 909 ps
     - -58.8
     - -14.9
     - -73.8, -6,161.4 (260 endpoints)

With propagated clocks both readies fail at 909 ps, by about the 52 ps and 26 ps that the Staffa-TNR
architecture expects. Each ready reaches its unit's hold multiplexers through one buffer and a wide fanout
(``axi_arready`` 63 endpoints, ``out_tready`` 55), so the planned RTL change was made: a two-entry stage at each
port (Staffa-TNR specification, section Port stages).

Port stages
-----------

With the stages (RTL of 353636c, flow inputs as at bf66815), ``axi_arready`` reaches 39 endpoints and
``out_tready`` 44, and neither reaches the AR queue or the output FIFO. ``make cts THREADS=4``:

.. list-table::
   :header-rows: 1

   * - figure
     - placement
     - tree stage
   * - setup worst slack at SS (stage report)
     - -0.9 (``u_tags.slot_idle_q`` from ``u_sched.issue_tx_q[1]``)
     - -20.0
   * - setup worst slack at SS (probe)
     - -0.9, TNS -6.1
     - -47.8, TNS -148.6, 6 endpoints
   * - ``axi_arready``, worst
     - +83.4
     - -47.8 (``axi_arvalid_reg``)
   * - ``out_tready``, worst
     - +184.2
     - +93.0
   * - hold worst slack at FF
     - -7.5 before repair
     - +8.1
   * - cells
     - 66,142
     - 73,393 (1,795 tree buffers, 4,023 hold buffers)
   * - utilization
     - 57%
     - 60%

The output stream is closed by the stage: ``out_tready`` has +93.0 ps at the tree stage against -14.9 ps. The AR
channel is not. The tree stage's hold repair put an HB4 delay cell (110.5 ps at SS) on the net of
``axi_arready``'s input buffer, which now feeds only the stage, so the path to ``axi_arvalid_reg`` reads::

    550.0 1005.6 v input external delay
     36.9 1045.1 v input4839/Y (BUFx2_ASAP7_75t_L)
    110.5 1159.5 v hold9135/Y (HB4xp67_ASAP7_75t_L)

This is the fault of design review 31, there closed for the route stage's repair only. The tree stage still
repairs hold on every net. The other failing endpoints are ``scan_in[0]`` to ``u_cfg_port.wdata_hold_q[30]``
(-41.0 ps, a scan input timed in the functional mode) and ``core_rst_n`` to its synchronizer (-11.5 ps), both
port paths with no logic between pin and flop.

The stage report and the probe read different worst slack on the same tree-stage database (-20.0 ps and -47.8 ps).
On release 1.1's tree stage at 1,000 ps they read +14.9 ps and +17.2 ps. The cause was not found.

.. image:: images/release12_first_cts.png
   :alt: tree-stage database of the first attempt at 909 ps, registers and clock gates coloured by unit

Next attempt
------------

- Keep nets with under 110 ps of setup slack out of the tree stage's hold repair, as the route stage does.
- Give the ports of the scan and reset inputs the budget that their paths need, or a reason in the constraints.
- Spend SLVT from placement, with the pointer loops first (at placement the loops keep +126.7 ps and +124.8 ps).

Not run in this attempt: global and detailed routing, the pointer-loop check on an extracted database, SLVT
in the flow's repair, and any sign-off of ``tnr_1100`` beyond ``make check-early-1100`` on the placed database of
release 1.1's RTL (lock, placement, sdc, constrained and exceptions passed).
