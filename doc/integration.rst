Staffa-TNR integration views
============================

``tnr`` is integrated into the SoC as one hard block of 220.644 x 157.41 um. Its views are written by
``make views`` from the final database of the flow into ``build/views``, and ``make views-check`` reads them back.
Every text view begins with a comment line that names the script that wrote it and the database it came from.

Views
-----

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - corner
     - written by
   * - ``tnr.lef``
     - abstract with outline, signal pins, supply pins and blockages
     -
     - ``write_abstract_lef``, with the M8 and M9 blockages narrowed (see Pins)
   * - ``tnr_ss.lib``
     - timing model of the functional mode
     - SS, 0.63 V, 100 C
     - ``write_timing_model``, in a session with only the SS libraries loaded
   * - ``tnr_ff.lib``
     - timing model of the functional mode
     - FF, 0.77 V, 0 C
     - ``write_timing_model``, in a session with only the FF libraries loaded
   * - ``tnr.v``
     - gate-level netlist without supply ports
     -
     - ``write_verilog``
   * - ``tnr.spef``
     - parasitics extracted by the flow, one extraction used at both corners
     -
     - copy of the flow's SPEF
   * - ``tnr_func.sdc``, ``tnr_shift.sdc``
     - the block's constraints of each mode
     -
     - ``write_sdc`` after the flow's constraints are read on the final database
   * - ``tnr.gds``
     - layout, with the SRAM macros as empty cells
     -
     - copy of the flow's GDS

The netlist also holds the tap and filler cells, which have no signal connections.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - period in ``func``
     - period in ``shift``
   * - ``core_clk``
     - ``core_clk``
     - 1.0 ns
     - 5.0 ns
   * - ``cfg_clk``
     - ``cfg_clk``
     - 4.0 ns
     - 5.0 ns

The two clocks are asynchronous in the functional mode and come from the tester in phase in the shift mode.
Both pins carry the clock attribute in the timing models, which also give the minimum and maximum latency of each
clock tree from its pin.

Port budgets
------------

The ports, their clocks and their edges are listed in the Staffa-TNR interface specification, section Ports. The
share of each cycle that is left to the SoC is the input or output delay of the port in ``tnr_func.sdc``. Each delay
is given against the clock arrival at one register of the block near the mean arrival of its clock
(``-reference_pin``). The budget of the SoC at a pin therefore runs from the clock arrival inside the block and
not from the clock pin.

Pins
----

.. list-table::
   :header-rows: 1

   * - ports
     - side
     - layer
   * - ``axi_``
     - north
     - M5
   * - ``mv_``, ``cur_``
     - west
     - M4
   * - ``out_``
     - east
     - M4
   * - ``cfg_``, ``scan_``, clocks and resets
     - south
     - M5
   * - ``VDD``, ``VSS``
     - straps from the south edge to the north edge
     - M9

Signals of the block are routed on M1 to M7, so the abstract blocks these layers over the whole outline. On M8 only
the block's own supply straps are blocked, and M9 carries nothing but the ``VDD`` and ``VSS`` pins. The SoC can
therefore route over the block on M8 and M9 between these shapes, and its grid connects to the supply pins on M9.

Timing models
-------------

Each model is written in an OpenROAD session that loads one corner alone. With both corners loaded, the fast model
would be given the slow corner's clock to output, which hides hold misses at the top level. The functional mode
is modelled, with ``scan_mode`` and ``scan_en`` held at 0. Delays use the flow's extracted parasitics, or
placement estimates with a printed warning when the flow has not extracted the final database.

The block's constraints give every input a driving cell, the clock pins included. A model counts such a driver
into every arc from its port, and the clock pin's driver into every arc of the block, while the timing of the SoC
adds its own driver at the pin again. The models are therefore made with no driver at any input, and
each arc starts from an ideal edge at the pin.

Setup and hold values are single numbers that do not depend on the slew at the pin, and clock to output is a table
against the load. The models carry no on-chip variation derate, which the tool sets aside while it builds them,
and no clock uncertainty, so the SoC constraints must apply their own. The area of the cell is the
outline of the block, and ``VDD`` and ``VSS`` are power pins at the corner's voltage.

Constraints
-----------

The constraints are written by ``write_sdc`` and are not copies of the source files. The source files read a Tcl
file of the sign-off installation and place the port delays against a register that is chosen on the layout. The
written files hold the resolved commands and read against ``tnr.v`` alone. The derates of the SRAM macros appear
twice, once for the library of each corner.

Estimates
---------

The SRAM macros have one typical timing view and an abstract without layout. Both models therefore use typical
figures for the macros at SS and at FF, and this covers their clock pin load on the trees and every path through a
macro. The block was closed with a 10% derate on the macros for this reason, and that derate is not in the models.
Views made without the flow's SPEF use placement estimates for all wires, and ``tnr.spef`` is then not written.

Making and checking the views
-----------------------------

``make views`` needs the final database (``make final``) and runs the four sessions (SS model, FF model, ``func``
with the abstract and netlist, ``shift``) three at a time, one thread each. Another database is given as
``VIEWS_DB``, and it gets the flow's SPEF and GDS only when they are named as ``VIEWS_SPEF`` and ``VIEWS_GDS``. The
target fails when a view is not written, when the database is missing, or when the SPEF or GDS is older than the
database.

``make views-check`` reads the netlist against the SS libraries of the kit, reads both constraint files and the SPEF
against it, and reads both models and the abstract. It fails when a port of the netlist is missing from a model
or the abstract, when a direction differs, when a clock pin is not marked as a clock or another pin is, when a
supply pin lies off M9, or when a view does not begin with its header line. It then makes bad copies in
``build/views/bad`` (a model without ``cfg_irq``, a model without the clock mark of ``core_clk``, an abstract
without ``scan_out[3]``, a model cut in half) and requires each to fail with its own message.
