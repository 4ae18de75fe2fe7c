Release 1.1, first clean run to the clock tree
==============================================

``make signoff THREADS=12`` from a clean checkout of aafe076 (monitor corridor, spare cells, port-register moves in
the tree stage, the ECO's hold floor) reached the clock-tree database. The run was still routing when this record
was written, so it has no routed or final figures.

.. image:: images/release11_cts.png

Placement put 975 spare cells in 75 groups (59 on the 20 um grid, 16 beside the macros and the keep-out), 114.8 um2.
The power grid has no shape on M5 to M7 over the keep-out or the corridor.

The tree stage's port-register step moved 8 of 38 ``core_clk`` port leaves. The four ``axi`` leaves that arrived 26
to 38 ps late at SS took a buffer fed two levels up and landed 16 to 24 ps early::

    20 on clknet_leaf_4_core_clk_regs from 37.8 to -16.0 ps off the mean of core_clk at ss, on clkbuf_port_5 ...
    16 on clknet_2_2__leaf_u_cur_in.port_clk stay 57.9 ps from the mean of core_clk at ss

After repair the tree stage read setup -87.6 ps at SS (tns -2,031 ps), from ``axi_arready`` to
``u_fetch.queue_read_q[2]``, the path that limits setup in backend-10 as well (+43.7 ps there). The late clock of
those registers had been giving that input path its margin, so moving them to the mean took it away. The ``u_cur_in``
port registers behind their clock gate stay 52 to 58 ps late, and no move from the gate's output reduced that.

.. list-table::
   :header-rows: 1

   * - after the tree, with repair
     - backend-10 (release 1.0)
     - aafe076
   * - setup at SS
     - +14.6 ps
     - -87.6 ps
   * - hold at FF
     - +5.4 ps
     - +8.1 ps
   * - cells, hold buffers
     - 72,359, 3,978
     - 73,262, 3,999

Two earlier tries are recorded here. A hold repair margin of 20 ps in the tree stage (placement of 2c50fed) inserted
8,983 hold buffers against 3,978 and left setup at -86.7 ps, since scan_en is free during hold repair and every shift
hop took the margin, so the margin was set back to 10 ps. The first clean run at 89ab5b4 stopped in the tree stage's
repair with EST-0104 (inconsistent parasitics state) after the step's tried and removed buffers; aafe076 estimates
parasitics again after the step.

The next change is to move a late port leaf only as far as needed to come inside the bar with margin (about 20 ps
of estimate, since the routed spread has been about twice the estimate's), never to the mean, and to leave a leaf
whose input paths have little setup slack in place; the ``u_cur_in`` gated port clock needs its gate hung higher on
the tree. Not run: routing, ECO, sign-off, views on a final database, the Liberty models against flat timing.
