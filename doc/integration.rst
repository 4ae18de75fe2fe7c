Staffa-TNR integration notes
============================

``tnr`` is integrated into the SoC as one hard ASAP7 block with ten SRAM macros inside, closed at 1.0 GHz at SS
(0.63 V, 100 C). These notes describe release 1.1.1. The figures below come from run release111-1 (run record
"Release 1.1.1"), from its sign-off run and from the views built on its final database, unless another run is
named. That run gave SIGNOFF PASS, and so did ``signoff run --release`` on the same database. What sign-off does
not cover is listed under Open items. Releases 1.0 (run backend-10) and 1.1 (run release11-4) are described in
their own release notes; where their figures are given here for comparison, they are named as such.

Release 1.1.1 has release 1.1's outline, macros, power grid, keep-out, corridor and spare cells, and its pins on
the same edges and layers, but the placer has moved pins of ``axi_``, ``cur_`` and ``mv_`` along their edges (see
the table below), so the SoC must place and route the block from release 1.1.1's abstract.

Outline and pins
----------------

The outline is 220.32 x 157.41 um (34,680.6 um2) with its origin at the lower left corner, and the abstract is
of class ``BLOCK``. Every signal pin is one shape of 0.024 x 0.084 um on the outline. The table is measured on
``tnr.lef`` of release111-1 by ``make views-check``, which prints it. Positions run from west to east on the north and
south edges and from south to north on the others.

.. list-table::
   :header-rows: 1

   * - ports
     - pins
     - edge
     - layer
     - span along the edge (um)
   * - ``axi_``
     - 324
     - north
     - M5
     - 22.044 to 88.092 (release 1.1: 39.324 to 88.092)
   * - ``cur_``
     - 67
     - west
     - M4
     - 79.740 to 99.420 (release 1.1: 87.228 to 99.228)
   * - ``mv_``
     - 16
     - west
     - M4
     - 81.084 to 96.348 (release 1.1: 90.204 to 99.420)
   * - ``out_``
     - 67
     - east
     - M4
     - 47.292 to 110.172
   * - ``cfg_``
     - 78
     - south
     - M5
     - 44.988 to 58.044
   * - ``core_clk``, ``core_rst_n``
     - 2
     - south
     - M5
     - 103.548 and 116.700
   * - ``scan_``
     - 34
     - south
     - M5
     - 162.204 to 165.372
   * - ``VDD``, ``VSS``
     - 10 straps each
     - south to north
     - M9
     - see Supply

Port directions, clocks and meanings are given in the Staffa-TNR interface specification, section Ports. The
block's constraints drive every input with a ``BUFx2_ASAP7_75t_R`` and load every output with 5 fF, and the SoC
must not be weaker at the pins.

Signals of the block are routed on M1 to M7, so the abstract blocks these layers over the whole outline, except the
monitor keep-out on M1 to M7 and its corridor on M5 to M7 (see Keep-out). On M8 only the block's own supply straps are blocked, and M9 holds
nothing but the supply pins. The SoC may route over the block on M8 and M9 between these shapes. The kit has no
antenna rules, and the abstract carries no antenna figures.

Supply
------

``VDD`` and ``VSS`` are pins on M9, each a set of ten straps 1.6 um wide from south to north at a pitch of
21.6 um. The ``VSS`` straps have their west edges at x = 4.712 + 21.6 n um and run from y = 1.071 to 157.08 um,
and the ``VDD`` straps at x = 7.912 + 21.6 n um from y = 1.071 to 156.339 um, for n = 0 to 9. Inside the block,
horizontal M8 straps of the same width and pitch take the supply down through M7, M6 and M5 straps to the M1 and
M2 rails, and the SRAMs' M4 supply pins are joined by M5 straps over each macro.

The SoC's grid must join every strap of each net along its length, either from the Pad layer above through V9
or by M9 straps of its own laid on the same tracks. The drop figures under Power assume every strap held at the
supply over its whole length, so the SoC's own drop down to the straps adds to them.

Keep-out
--------

The Staffa-TNR specification, section Floorplan, reserves a monitor keep-out of 20 x 20 um for the SoC's process and
thermal monitor, at x = 89.144 to 109.144 um and y = 84.446 to 104.446 um from the die's south-west corner. It holds
no cell and no row, and the block has no shape on M1 to M7 inside it. The monitor is reached through a corridor from
the keep-out's north edge to the block's north edge, at x = 97.254 to 101.034 um and y = 104.446 to 157.410 um,
on M5, M6 and M7. The block has no shape on M5 to M7 in the corridor, and its abstract leaves M1 to M7 open over the
keep-out and M5 to M7 open over the corridor. Everything else on M1 to M7 is blocked, and M8 and M9 are blocked only
on the block's supply straps; M8 straps pass over both boxes, M9 straps over the keep-out only.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - tracks across the corridor
     - use
   * - M5
     - vertical
     - 78 at 0.048 um
     - signals along the corridor
   * - M6
     - horizontal
     - none along it
     - jogs and via landings
   * - M7
     - vertical
     - 59 at 0.064 um
     - signals and the supply pair along the corridor

The corridor is sized for 16 signal wires and a supply pair of 0.544 um wires with 0.544 um spacing on M7. The SoC
enters the corridor at the north edge on M5 or M7, runs south to the keep-out and drops its vias to the monitor's
pins on M1 to M4 over the keep-out. No signal pin of the block lies in the corridor's span of the north edge; the
nearest ``axi_`` pin is about 9 um to the west. The block's M1 and M2 rails stop at the keep-out's edges and run
under the corridor, and the block's M8 straps cross the corridor, so the SoC's vias from M8 down must land between
them. The monitor's supply comes from the SoC, not from the block's grid.

The corridor and the cleared layers are new in release 1.1; release 1.0's views block M5 to M7 over the keep-out.
The tracks above, and the absence of any block shape on M5 to M7 in both boxes of ``tnr.gds``, were measured by
``make views-budgets`` on the views of release111-1. In release 1.0's GDS (backend-10) the block's shapes covered
24.3, 77.8 and 43.7 um2 of the keep-out on M5, M6 and M7. The GDS of release111-1 has 30.2 um2 of M8 strap in the
corridor and 64.0 um2 each of M8 and M9 over the keep-out, all supply.

Spare cells
-----------

The block holds 75 groups of 13 spare cells (975 cells, 150 of them flops, 114.8 um2), on a 20 um grid and beside
the macros and the keep-out, so that every standard-cell row has a group within 20 um. Each group is
``spare_NN_*`` with two ``DFFHQNx1`` flops, one each of ``NAND2x1``, ``NOR2x1``, ``XOR2x2``, ``AND2x2``,
``AO21x1``, ``AOI21x1`` and ``OAI21x1``, two ``INVx1`` and one ``BUFx2`` (all LVT), and a ``TIELOx1`` cell whose
net ``spare_NN_low`` holds every input and clock pin of the group. The outputs are open. The spares are fixed, in
no scan chain and on no clock tree, and they are in ``tnr.v`` and ``tnr.pg.v``. A metal-only change reconnects
them on the routing layers and keeps the base layers. Their leakage is 9.84 uW at SS and 0.61 uW at FF (``make clock-report`` on the
final database of release111-1, which also lists them by cell). ``make scan-sim`` counts them by name and finds
none on a chain, and ``make views-check`` finds the same 975 cells in 75 groups in the database, ``tnr.v`` and
``tnr.pg.v``, each with its inputs on its group's tie cell and its outputs open.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - ``func`` period
     - ``shift`` period
     - uncertainty, setup and hold
     - registers' mean arrival at SS, TT, FF
     - port registers from the mean at SS, TT, FF (specification's limit)
   * - ``core_clk``
     - 1.0 ns
     - 5.0 ns
     - 30 ps, 8 ps
     - 375.2, 272.1, 215.8 ps
     - 47.2, 30.6, 21.5 ps (50 ps)
   * - ``cfg_clk``
     - 4.0 ns
     - 5.0 ns
     - 120 ps, 8 ps
     - 128.8, 92.8, 73.0 ps
     - 5.7, 3.0, 1.6 ps (200 ps)

The arrivals and the port-register spread are the sign-off run's for the ``func`` mode, with the pin driven by
``BUFx2_ASAP7_75t_R``. The spread is the largest distance of a register at a port from the mean arrival of all
registers of its clock; for ``core_clk`` it lies at ``u_tags.g_set[19].g_way[0].tag_q[1]`` (late) at SS, TT and
FF. Release 1.1 had 35.0 ps and release 1.0 49.0 ps at SS. The project's own clock report (``make clock-report``)
on the same database, with the final stage's extraction, measures the port registers against their own mean: 20.6
ps at SS and 14.8 ps at FF for ``core_clk`` (``u_fetch.port_data_q[173]``, early), 8.9 ps and 2.7 ps for
``cfg_clk`` (``cfg_irq``). The timing models give the clock tree path from the pin to the registers as 250.3 to
374.7 ps at SS and 161.6 to 232.5 ps at FF for ``core_clk``, and 93.0 to 109.0 ps and 57.5 to 63.0 ps for
``cfg_clk``.

The two clocks are asynchronous in the ``func`` mode, and every crossing between them is synchronized inside the
block. In the ``shift`` mode both come from the tester in phase. ``core_clk`` also clocks the ten SRAM macros,
which hang on the register tree.

Resets
------

``core_rst_n`` and ``cfg_rst_n`` are active low. Each is asserted asynchronously and released through a two-flop
synchronizer of its own clock domain, so the SoC needs no release timing against either clock. A pin must reach
its synchronizer within one period of its clock (1.0 ns for ``core_rst_n``, 4.0 ns for ``cfg_rst_n`` in the
``func`` mode, 5.0 ns for both in ``shift``), and there is no removal check. While the logic behind a port is in
reset, the port's ready and valid outputs are low.

.. list-table::
   :header-rows: 1

   * - reset alone
     - outcome
   * - ``core_rst_n``
     - A pass in progress ends without ``DONE`` or ``ABORTED``, tags are invalidated and core registers return to
       their reset values. ``axi_arvalid``, ``axi_rready``, ``mv_ready``, ``cur_tready`` and ``out_tvalid`` are
       low. The AXI and stream partners must be reset with it, since a response from before the reset must not
       arrive after it. ``core_rst_n`` must be held low for at least 12 ns. A register access in progress then
       completes as the Staffa-TNR interface specification, section Resets, gives. One that the core had not
       answered is performed after the reset on the reset values, and a ``START`` among them gives ``DONE``
       without a pass.
   * - ``cfg_rst_n``
     - ``cfg_ack`` and ``cfg_irq`` are low, and an access in progress ends without effect for the requester.
       Core registers keep their values, and a write that the core had taken completes. The port takes a new
       request once the core has seen the old one end.

The Staffa-TNR interface specification, section Resets, gives the full rules. In ``scan_mode`` each synchronized
reset is taken from its pin, so the tester holds both inactive while shifting and may pulse them in capture.

Port budgets
------------

Each budget is the input or output delay that the block's constraints allow the SoC, given against the clock
arrival at one register of the block near the mean arrival of its clock (``-reference_pin``), not against the
clock pin. The SoC's registers on these paths must therefore be clocked about as late as the block's, at the
arrivals given under Clocks. The minimum delay is 0 everywhere.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - ``func``, input and output delay
     - ``shift``, input and output delay
   * - ``axi_``
     - ``core_clk``
     - 550 ps of 1.0 ns
     - 2,000 ps of 5.0 ns
   * - ``mv_``, ``cur_``
     - ``core_clk``
     - 400 ps
     - 2,000 ps
   * - ``out_``
     - ``core_clk``
     - 350 ps
     - 2,000 ps
   * - ``scan_in``, ``scan_out``
     - ``core_clk``
     - 400 ps, idle in this mode
     - 2,000 ps
   * - ``core_rst_n``
     - ``core_clk``
     - 400 ps of the 1.0 ns bound to its synchronizer
     - 2,000 ps of the 5.0 ns bound
   * - ``cfg_``
     - ``cfg_clk``
     - 1,600 ps of 4.0 ns, and for ``cfg_rst_n`` of the 4.0 ns bound to its synchronizer
     - 2,000 ps of 5.0 ns, and for ``cfg_rst_n`` of the 5.0 ns bound

``scan_mode`` and ``scan_en`` are held at 0 in the ``func`` mode and at 1 in ``shift``.

The timing models of release111-1 give what the block needs at its pins in the ``func`` mode, measured from the
clock edge at the pin, so hold and clock to output include the clock tree's insertion delay. The worst figures of
each group, with clock to output into 5.76 fF, are in the table, as ``make views-budgets`` prints them with the
port where each lies; the clock to output is the max view's, and the min views give the earliest (see Min views
and flat timing). Outputs that no register drives (the constant ``axi_araddr[6:0]``, ``axi_arburst``,
``axi_arlen`` and ``axi_arsize``, and the top six bits of each 16-bit sample of ``out_tdata``) have no arc.

.. list-table::
   :header-rows: 1

   * - ports
     - setup at SS
     - hold at SS
     - hold at FF
     - clock to output at SS
     - clock to output at FF
   * - ``axi_``
     - -69.3 ps (``axi_arready``)
     - 214.0 ps
     - 142.7 ps
     - 443.9 to 493.2 ps
     - 262.7 to 285.7 ps
   * - ``mv_``
     - -117.3 ps
     - 234.5 ps
     - 144.7 ps
     - 613.0 to 614.5 ps
     - 354.9 to 359.8 ps
   * - ``cur_``
     - 73.3 ps (``cur_tlast``)
     - 214.0 ps
     - 147.1 ps
     - 561.3 to 566.3 ps
     - 323.7 to 327.6 ps
   * - ``out_``
     - 29.9 ps (``out_tready``)
     - 213.0 ps
     - 134.4 ps
     - 470.8 to 545.5 ps
     - 278.3 to 312.3 ps
   * - ``cfg_``
     - 57.7 ps
     - 24.2 ps
     - 20.1 ps
     - 203.9 to 242.2 ps
     - 115.2 to 132.4 ps
   * - ``scan_``
     - 23.8 ps
     - 253.3 ps
     - 152.3 ps
     - 450.5 to 719.4 ps
     - 270.5 to 431.3 ps

With the port stages, ``axi_arready`` and ``out_tready`` load only the stage at their pins, and their setup at SS
is 81.6 ps and 155.9 ps less than in release 1.1 (12.3 ps and 185.8 ps there).

Scan
----

Scan is full, in 16 chains of ASAP7 ``SDFH`` flops, from ``scan_in[n]`` to ``scan_out[n]``. The table is the
project's chain trace of the final netlist of release111-1, on which ``make scan-sim`` (in ``make signoff``) passed
shift and capture; it also passed on ``tnr.v`` of the views (``make scan-sim NETLIST=build/views/tnr.v``).

.. list-table::
   :header-rows: 1

   * - chains
     - flops each
     - between ``scan_in`` and ``scan_out``
     - notes
   * - 0
     - 938
     - not inverted
     - the ``cfg_clk`` flops, then the lockup latch ``scan_lockup_0`` (``DLLx1_ASAP7_75t_L``, open while
       ``cfg_clk`` is low), then ``core_clk`` flops
   * - 1 to 12
     - 938
     - not inverted
     - ``core_clk`` flops
   * - 13 to 15
     - 937
     - inverted
     - ``core_clk`` flops

The ``SDFH`` output is inverted, so a chain with an odd number of flops inverts. ``scan_en`` selects the scan
input of every flop and opens every clock gate. ``scan_mode`` takes the synchronized resets from their pins, and
only the synchronizer flops are not on a chain. Both clocks shift at 5.0 ns (200 MHz), in phase, with the tester's
ports at 2,000 ps of the period.

Timing and pointer loops
------------------------

The sign-off run of release111-1 met setup in both modes with +29.1 ps at SS (functional mode) and hold with +5.6
ps at FF in both modes, on its own extraction with 5% OCV derates, the clock uncertainty above and a 10% derate on
the SRAM macros. Release 1.1 had +41.2 ps and +6.4 ps, release 1.0 +43.7 ps and +2.9 ps. Flat timing of a block
inside a top has read hold 4 to 6 ps worse than the block alone on this kit, and the 5.6 ps are kept for that. Its reports are handed over with the
views.

Pointer loops
~~~~~~~~~~~~~

The tile decoders' pointer loops, at SS for setup and at FF for hold, on the final database of release111-1 with
the final stage's extraction (``make pointer-loop``): ``u_dec0`` +129.0 ps and +50.2 ps, ``u_dec1`` +158.3 ps and
+42.3 ps, with no SLVT cell. Each loop closes in one cycle, in 16 and 17 levels.

Power and IR drop
-----------------

Power is the sign-off run's on the bench's workload run (``test=workload``, a 1,920 x 16 luma stripe at 80 cycles
of read latency, 11,884.5 ns), in the ``func`` mode at TT, with activity from a simulation without cell delays.

.. list-table::
   :header-rows: 1

   * - part
     - power (mW)
   * - SRAM macros
     - 45.52
   * - sequential cells
     - 7.00
   * - combinational cells
     - 6.57
   * - clock tree
     - 6.53
   * - total, of which leakage 1.40
     - 65.62

The workload took 779.9 nJ (release 1.1: 65.47 mW, release 1.0: 65.44 mW). Glitch power is left out, and the SRAM power is what the macros' Liberty and the
specification's 1.5 mW for each window cache bank and 2.5 mW for each 64x256 buffer give, so it is an estimate.

The static drop at TT (0.7 V) with this power is 9.9 mV (1.42%) on ``VDD`` and 12.1 mV (1.73%) on ``VSS``, against
the specification's limit of 3%, with each net fed ideally over its ten M9 straps and M5 straps every 10.8 um.
The worst points are at ``clkbuf_sram_1`` (x 36.234, y 156.33 um) for ``VDD`` and at
``u_dec1.residual_row_q[0]_reg`` (x 100.845, y 104.76 um) for ``VSS``. The ``VSS`` point lies in the rows under the
monitor corridor, which have no M5 to M7 straps above them; release 1.1 read 1.68% and release 1.0 1.46% on
``VSS``.

Views
-----

``make views`` writes the views from the final database into ``build/views``, and ``make views-check`` reads
them back. Neither is committed. Each text view begins with a comment line that names the database and the script
that wrote it.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - written by
   * - ``tnr.gds``
     - layout, with the SRAM macros as empty cells
     - copy of the flow's GDS
   * - ``tnr.lef``
     - abstract with outline, pins and blockages
     - ``write_abstract_lef -bloat_occupied_layers``, with the M8 and M9 blockages narrowed to the straps, M1
       to M7 opened over the monitor keep-out and M5 to M7 over its corridor
   * - ``tnr.v``
     - netlist without taps, fillers and supply ports
     - ``write_verilog -remove_cells``
   * - ``tnr.pg.v``
     - netlist with every cell and the ``VDD`` and ``VSS`` ports and connections
     - ``write_verilog -include_pwr_gnd``
   * - ``tnr_ss.spef``, ``tnr_ff.spef``
     - parasitics at SS and at FF
     - copies of the flow's extraction
   * - ``tnr_ss.lib``, ``tnr_ff.lib``
     - timing models of the ``func`` mode at SS (0.63 V, 100 C) and FF (0.77 V, 0 C), with pg_pins
     - ``write_timing_model``, one corner to a session
   * - ``tnr_ss_min.lib``, ``tnr_ff_min.lib``
     - min views of the timing models for hold, with the earliest clock to output
     - the max view with each clock-to-output table lowered, in the same session
   * - ``tnr_func.sdc``, ``tnr_shift.sdc``
     - the block's constraints of each mode
     - ``write_sdc`` after the constraints are read on the final database
   * - ``reports/``
     - setup, hold and electrical reports of both modes at SS, TT and FF, the IR drop reports and the verdict
       (``report.json``)
     - copies from the sign-off run

The kit has one extraction rules file, so both SPEF files hold the same extraction. On backend-6 it equals the
sign-off run's parasitics at SS, TT and FF apart from the date line.

Each timing model is written in an OpenROAD session that loads only its corner's libraries. With both corners
loaded, the fast model would be given the slow clock to output, which hides hold misses at the top level. The
block's constraints drive every input, the clock pins included, and a model counts such a driver into every arc
from its port and the clock pin's driver into every arc of the block, while the SoC's timing adds its own driver
again. The models are therefore written from copies of the constraints without ``set_driving_cell``, and every
arc starts from an ideal edge at the pin. With the drivers kept, a scratch model of backend-6 had 67 to 69 ps
more on the ``core_clk`` clock tree path and up to 72.5 ps more clock to output at SS (up to 24.5 ps at FF).

The models carry no OCV derate and no clock uncertainty, so the SoC's constraints must apply their own. Setup and
hold are single values and clock to output is a table against the load. The area of the cell is the outline,
``VDD`` and ``VSS`` are pg_pins at the corner's voltage, and every signal pin names them as its related supplies.
The constraint files are written by ``write_sdc`` and hold the resolved commands, with each reference pin named,
so they read against ``tnr.v`` alone.

``make views`` runs the four OpenROAD sessions three at a time, one thread each (126 s on release111-1).
It fails when the database is missing, when the SPEF or GDS is older than the database, when a view is not
written, or when the sign-off folder lacks its timing or IR reports or read another database or GDS. Another
database is given as ``VIEWS_DB``, and it gets the flow's SPEF, GDS and sign-off reports only when they are named.

Read back
~~~~~~~~~

``make views-check`` first lists the block's ports, supplies, outline and cells from the database, and takes the
clocks from the design description. Each view is then read in a fresh session and checked against that list:

* ``tnr.lef`` in OpenROAD: size equal to the outline, every port with its direction, every signal pin one shape
  on an edge, supply pins only on M9, and M8 and M9 not blocked whole. On M1 to M7 no blockage may overlap the
  keep-out, and on M5 to M7 none may overlap the corridor, whose boxes come from the database; M4 must stay
  blocked over the corridor, and on each of M1 to M7 the blockages must cover the rest of the outline exactly
  once;
* each model in OpenROAD: every port with its direction, the clock mark on both clock pins and on no other, pg_pins
  equal to the supply ports with their types, related supplies on every pin, area equal to the outline, the
  estimate note, and arcs on inputs and outputs;
* each min view in OpenROAD as its model, and line for line the same as its max view apart from the
  clock-to-output tables, none of which may be later;
* ``tnr.v`` in OpenROAD against the kit's SS libraries: ports, cell count without taps and fillers, and both
  constraint files read without a warning, with clocks on ``core_clk`` and ``cfg_clk``;
* ``tnr.pg.v`` in OpenROAD: ports with the supplies, cell count with taps and fillers, and every cell tied to
  ``VDD`` and ``VSS``;
* the spare cells in the database, ``tnr.v`` and ``tnr.pg.v``: the same cells by name (975 in 75 groups, 150 of
  them flops), every input held by its group's tie cell and every output open;
* each SPEF: design name and ports against the list, then read on ``tnr.v``, where every net with a load must be
  annotated;
* ``tnr.gds`` in KLayout: one top cell of the abstract's name, and a bounding box equal to the abstract's size;
* the reports: setup and hold of both modes at three corners, and the drop of both nets.

It then makes bad copies in ``build/views/bad`` and requires each to fail with its own message: an abstract
without ``scan_out[3]``, a model without ``cfg_irq``, a model without the clock mark of ``core_clk``, an abstract
1 um wider than the block, a model cut in half, a model without the ``VSS`` pg_pin, an abstract that blocks M4 over
the keep-out as ``write_abstract_lef`` writes it, one without the M2 blockage north of the keep-out, one with an M3
blockage written twice, one with an M1 blockage 1 um beyond the outline, one with M6 blocked over half the
corridor's width, one with M5 blocked over the corridor, one with M4 opened over the corridor, an abstract 1 um
taller than the GDS, a netlist without ``cfg_irq``, a netlist without the spare cell ``spare_00_buf0``, a netlist
whose spare inverter ``spare_00_inv0`` drives its group's tie net, a supply netlist without ``VDD``, a GDS 1 um
wider than the abstract, a GDS whose top cell is misnamed, a min view with a clock-to-output table later than its
max view's, a sign-off folder without timing reports, a SPEF without one loaded net and a SPEF without the
``cfg_irq`` port. On release111-1 every check passed and all 24 bad copies were rejected. ``make views-check``
ends with ``make views-budgets``, which prints the port budgets of the models and the shapes at the keep-out and
in the corridor given above; it rejects a bad copy of the GDS with an M6 shape in the corridor. The spare-cell
bad copies name two cells of the first group only.

Not checked here: the models' figures against flat timing, which ``make views-flat`` compares (see below), the GDS
against the abstract beyond outline and top cell (pins, blockages), and ``tnr.pg.v`` against the layout, since
sign-off's LVS reads its own netlist of the same database. The SRAMs' Liberty has no supply pins, so OpenROAD drops
their supply connections when it reads ``tnr.pg.v``, and those ten are counted in the text only. The shift mode has
no model.

Min views and flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~

``write_timing_model`` writes one table for each clock-to-output arc, from the latest arrival at the port. The SoC
would take that table for hold as well, which is optimistic. Each corner therefore has a min view besides the max
view, ``tnr_ss_min.lib`` and ``tnr_ff_min.lib``. A min view is its max view with every clock-to-output table
lowered by the spread from the earliest to the latest arrival at that port, as the same session times it. Its
setup, hold and clock tree arcs are those of the max view, and only the library name differs (``tnr_ss_min``,
``tnr_ff_min``, each with the cell ``tnr``). ``make views-check`` requires each min view to match its max view line
for line apart from these tables, none of them later. The SoC reads both views of a corner, the max view for setup
and the min view for hold:

.. code-block:: tcl

   read_liberty -corner ss -max tnr_ss.lib
   read_liberty -corner ss -min tnr_ss_min.lib
   read_liberty -corner ff -max tnr_ff.lib
   read_liberty -corner ff -min tnr_ff_min.lib

The SoC must time the block with propagated clocks. With ideal clocks, OpenSTA takes the model's clock tree path
(``max_clock_tree_path`` for setup, ``min_clock_tree_path`` for hold) off every clock to output, which made
``axi_arid[2]`` 384.0 ps earlier for setup at SS on release 1.1's final database (release11-4).

The models are written without the block's 5 fF output load. ``write_timing_model`` times each clock-to-output arc
with the load on the port and then adds the SoC's load from the table. OpenSTA keeps a SPEF net's load once the net
is timed, and the constraints time the design while they are read, so a load set to 0 afterwards is ignored. The
views' sessions therefore read copies of the constraints without ``set_load``.

``make views-flat`` holds every port arc of the models against flat timing of ``tnr.v`` with the corner's SPEF, at
SS and at FF. The flat side and the model side are OpenROAD sessions of their own, one corner each. The model side
is a top level with ``tnr`` as one cell, read with the two views as above. Both sides read the constraints without
``set_driving_cell`` and without derates, put 5 fF on every output and time each input from an ideal edge at its
pin. The arcs are the setup and hold of every input against ``core_clk`` and ``cfg_clk``, the clock to output from
the max view against the latest flat arrival, and the clock to output from the min view against the earliest. The
check fails on an arc that differs by more than 2 ps, on an arc, corner or section that is missing, on a line of
figures that cannot be read, and on a session that fails or runs over an hour. The tolerance is 2 ps because both
sides read the same netlist, parasitics and libraries, so only the model's linear load table and its rounding can
part them, while each fault that the models have had put some arc 7 ps or more off. It ends with
``make views-flat-bad``, which raises the first clock-to-output table of ``tnr_ss.lib`` by 10 ps and requires the
check to fail on that arc. The four sessions run three at a time, one thread each.

On the final database of release111-1, with the final stage's extraction as ``tnr_ss.spef`` and ``tnr_ff.spef``,
the largest difference was 1.01 ps, on the clock to output of ``mv_ready`` at SS, where the model is the earlier.
The table gives each difference as the model's figure less the flat one. ``make views-flat`` took 234 s there.

.. list-table::
   :header-rows: 1

   * - arcs
     - count at each corner
     - largest difference at SS
     - largest difference at FF
   * - input setup
     - 758
     - below 0.0001 ps
     - below 0.0001 ps
   * - input hold
     - 756
     - below 0.0001 ps
     - below 0.0001 ps
   * - clock to output, max view against the latest arrival
     - 266
     - -1.01 ps
     - -0.96 ps
   * - clock to output, min view against the earliest arrival
     - 266
     - -1.00 ps
     - -0.96 ps
   * - clock to output, max view against the earliest arrival (not checked)
     - 266
     - +31.3 ps
     - +16.0 ps

The last row is what the SoC's hold timing would have been given without the min views, up to 31.3 ps late at SS
and 16.0 ps at FF, worst at ``scan_out[9]``. On a clock-tree database built from a0598f7, models written with the
output load in their constraints gave the clock to output from the max view up to 15.2 ps late at SS and 7.0 ps
at FF (``scan_out[11]``), since they carried the load twice.

Estimates
~~~~~~~~~

The SRAM macros have one typical Liberty view, which is read at SS and at FF, and an abstract without layout.
Every arc through a macro and the clock tree's load at the macros are therefore estimates in both models, and
each model says so in its header comment and its ``comment`` attribute. The block was closed with a 10% derate on
the macros for this reason, and that derate is not in the models. The SRAM power is an estimate as well.

Open items
----------

The sign-off run of release111-1 left nothing open for ``tnr``. What sign-off did not judge, or judged on
estimates:

* Hold at FF keeps +5.6 ps of margin in both modes, and the ``core_clk`` port registers lie 47.2 ps from the mean
  arrival at SS against sign-off's 50 ps; release 1.1 had set itself 5 ps and 45 ps, and the second is missed
  (pending list, ``port-skew``). Flat timing of the block inside the SoC was not run; on this kit it has read hold 4
  to 6 ps worse than the block alone.
* The DRC deck ran on 74 of the die's 368 windows in the release run, as the sign-off check draws them, and on 265
  windows over 15 runs of the same GDS (that draw and seeds 2 to 15), with no marker of a judged rule in any run (run record
  "DRC over every window"). The other 103 windows were never drawn. 69 of them hold no standard cell or are at
  least half covered by an SRAM, and 34 hold logic. The deck took the SRAMs, which have no layout, as their LEF pins, and set aside
  33,310 markers in the release run in rules that stock blocks break as well.
* The ECO's routing left two markers of the clock tree's double-spacing rule on M2, between
  ``clknet_0_u_wcache.g_queue[1].u_queue.entry1_clk`` and ``u_wcache.g_bank[1].u_bank.write_data[11]``; both
  wires meet the LEF's spacing, which sign-off holds them to.
* The SRAM timing and power are estimates (see Estimates).
* The block's M8 straps cross the corridor (30.2 um2 of M8 inside it), so the SoC's vias from M8 down into the
  corridor must land between them. The monitor's supply comes from the SoC.
* The spare cells were placed for a metal-only change, but no such change has been made on this database yet.
* Release 1.0's views (backend-10) block the keep-out above M4, have no min views, were written with the output
  load in their constraints and were not compared with flat timing; they are superseded by these.
