Staffa-TNR design review
========================

The plan was reviewed against the requirements before design work, by working concrete cases through it. Each
finding below has its failing case, the fix now in the specification, and the test or run that covers it. The
README gives the commit at which those tests last passed.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - With every manager input registered, ``out_tready`` low in cycle 5 only is seen in cycle 6, so beat 5 is
       dropped and beat 6 sent twice. On AR, a lost request hangs the pass and a repeated one puts eight beats into
       a four-beat slot.
     - high
     - ``out_tready`` and ``axi_arready`` drive the hold multiplexer of their own output register in the same
       cycle. Receiving ports keep a registered ready and a two-entry skid buffer.
     - bench run ``test=reorder``: random backpressure on ``out_tready`` and ``axi_arready`` every cycle, every
       beat checked against the model
   * - 2
     - A pan with vertical vector 0 needs eight tiles a block. Writing 32 beats back to back holds the staging port,
       so no decoder reads for 32 cycles and a block takes 87 to 88 cycles (2.85 to 2.94 samples a cycle). With
       three blocks in flight, 80 cycles of read latency leave 7 of 243 cycles spare.
     - high
     - Decoder reads win the staging port and ``axi_rready`` falls a cycle ahead through the R skid buffer. Four
       blocks are in flight (a 324-cycle loop). The specification derives the read latency tolerated at full rate,
       110 cycles with 16 staging slots.
     - bench runs ``test=workload`` (80 cycles of read latency, goal 3.0 samples a cycle) and ``test=latency``
       (110 cycles)
   * - 3
     - During reset the tag sets' enables are low, so their gated clocks stop and valid and pin bits stay unknown
       at power-up, or keep stale values after a core reset in mid-pass.
     - high
     - Every clock gate is forced open while its domain's synchronized reset is asserted.
     - four-state reset simulation in Icarus (``make check-reset-x``, on Yosys's reading of the RTL, since Icarus
       cannot elaborate the RTL itself), seen to fail on a clock gate that ignores reset
       (``make check-reset-x-bad``); bench run ``test=reset_core``, which resets the core in mid-pass and then runs
       a pass over different reference data
   * - 4
     - ``cur_tlast`` on beat 80 makes beat 0 of the next block the last of this one, every later block is shifted
       and the last never completes, so busy stays set and every write is dropped.
     - high
     - ``cur_tlast`` is checked at beat 81. An early one pads the block, a missing one discards beats up to the
       next, and both set a sticky status bit. Abort, status clear and interrupt enable may be written while busy.
     - bench run ``test=framing``: early, late and missing ``cur_tlast`` followed by correct blocks, and an abort
       in mid-pass
   * - 5
     - The latency table read staging words in cycles 2 and 3, while beats 1 and 2 were still being written, so a
       legal gap on ``rvalid`` or an interleaved ID decodes the previous tile's bits. Waiting for the whole tile
       instead gives 26 cycles, and any extra register 27.
     - medium
     - A written bit for each beat of each slot. Beat 0 passes from the port register into an idle decoder. The
       pointer loop stalls on the registered written bit of the next word. The table ends at cycle 21.
     - unit test of fetch, decoder and window cache measuring the latency without contention (limit 26), and bench
       run ``test=reorder`` with ``rvalid`` gaps and reordered, interleaved responses
   * - 6
     - The core raises ack with read data held, and ``core_rst_n`` then clears that data before the ``cfg_clk``
       side loads it, so the read returns zero or a mix. In the mirror case ``cfg_rst_n`` clears the address and
       write data as the core samples them.
     - medium
     - Address, write data and read data held under the handshake have no reset.
     - bench runs ``test=reset_core`` and ``test=reset_cfg``: each domain reset alone during a register read and a
       write, then an access in the first cycle after the reset ends
   * - 7
     - ``scan_mode`` forced the synchronized resets inactive, so no capture pattern can assert reset and about
       10,000 reset inputs go untested.
     - medium
     - In ``scan_mode`` each synchronized reset is taken from its pin through a multiplexer.
     - bench run ``test=scan_reset``, which holds ``scan_mode`` high in functional operation, pulses each reset at
       its pin in mid-traffic and checks reset values and a following pass; ``make scan-sim`` (in CI, on the placed
       netlist) loads every chain, pulses both resets at their pins in one capture cycle and checks the reset value
       of each of the 1,735 scanned flops that have one
   * - 8
     - SDFHx1 at SS costs 100 to 115 ps, not 60 ps with skew, so a path with 850 ps of logic fails by about 55 ps.
     - medium
     - About 790 ps of logic for general paths and 820 ps for the pointer loop.
     - placed timing at SS with scan flops, clock gates, OCV and uncertainty on the first trial netlist (runs/)
   * - 9
     - A lane step stays in one 16-sample row, so a block takes 64 steps at 4 or 5 lanes and 48 at 6 or 7. A fifth
       lane adds cells and no rate.
     - medium
     - ``LANES`` is 4 or 8, and at 8 the output FIFO holds 32 beats.
     - cell count at first synthesis, recorded with the choice of ``LANES`` in the specification

Second reading of the plan
--------------------------

A second reading of the plan, after the RTL was written, found five more cases that held for the plan. Three had
already been fixed in the specification before the RTL, and the bench now has a directed test for each.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 10
     - Tags hold only tile coordinates and were cleared only by a core reset. A Cb pass after a small luma pass
       hits tile (0,0) from the luma plane, sends no read and blends Cb samples with luma reference. The same
       happens when ``REF_BASE`` moves to the next frame or the buffer is rewritten.
     - high
     - Every tag is invalidated by ``pass_start``, so a pass starts with no cached tile (already in the
       specification before the RTL).
     - bench run ``test=chroma``, after its own case: luma, Cb, Cr and the next frame's luma over the same tiles
       without a reset, tile (0,0) still cached at each start; seen to fail on RTL without the clear
   * - 11
     - A tile whose groups all have width 0 ends in beat 0. If its slot and ARID were freed when the decoder
       finished, a new miss could reissue the ARID while beats 1 to 3 of the old burst are still on their way,
       and they would be written into the new tile.
     - high
     - A slot is released only when its decoder is done and all four beats are written (already a rule of the
       fill protocol), and a pass ends only after every read burst has ended.
     - bench run ``test=slow``: beats 1 to 3 of flat tiles held back 100 cycles while a miss finds no free slot,
       checked against a second AR on an open ARID; seen to fail on RTL that frees the slot at decoder end. Its
       last pass, of the case ``churn``, holds them back 3,000 cycles past the last output beat; seen to fail
       ("pass ended with 9 reads outstanding") on RTL that ended a normal pass with bursts open
   * - 12
     - Abort was defined only as far as reads and the held output beat. With six reads outstanding, 40 beats of a
       block taken and a beat held on ``out_``, a pass started at once would take old read data and the rest of
       the old block.
     - high
     - Abort keeps ``BUSY`` until every burst is received and the held beat accepted. Untaken vectors and beats
       stay with their sources, which software brings to a block boundary before the next start.
     - bench run ``test=framing``, after its own case: 16 reads outstanding, block 10 cut after 40 beats, output
       held; held beat unchanged, no AR, vector or beat after the abort, then a clean pass on the same ARIDs
   * - 13
     - Clock gates forced open in reset would reload the register port's held read data during a core reset
       that starts after the acknowledge, so the ``cfg_clk`` side reads a changed value. The mirror case holds
       for address and write data in a ``cfg_clk`` reset.
     - medium
     - The gates of the held address, write data and read data stay closed in their own domain's reset
       (already in the specification before the RTL).
     - bench runs ``test=reset_core`` and ``test=reset_cfg``: a reset timed between acknowledge and capture must
       return exactly the original data; seen to fail with the gates forced open
   * - 14
     - A lost ``cur_tlast`` discarded beats up to the next one, so the next good block was lost, every later
       block took its predecessor's vector and the pass never ended.
     - high
     - Out of step, beats are still taken in blocks of 81, and only a ``cur_tlast`` before beat 81 drops that
       partial block, which starts again.
     - bench run ``test=framing``: the framing case, then a 30-block stripe with block 5 lacking ``cur_tlast`` and
       every later block checked; the current input's unit bench, which fails 15 checks on the old RTL

Findings from the runs
----------------------

The runs up to backend-8 found eleven more cases, each of which changed the RTL, the flow or the specification.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 15
     - Timing-driven placement put one BUFx10 before all 97 loads of decoder 1's ``pointer_q[0]``. The routed wire
       tree gave 0.376 ns of slew at SS and 0.402 ns at FF against the 0.32 ns limit (backend-6), and 60 nets had
       more than 64 loads.
     - medium
     - Every repair of the flow keeps fanout at 48 or less, and the route stage's repair also judges the
       ``scan_en`` and ``scan_mode`` trees, which are constant in the functional constraints. The ECO stage reads
       slew from the routed extraction at SS and FF, with capacitance and fanout, and splits a net over 288 ps
       behind buffers of at most 24 loads.
     - the ECO stage's report of the extracted routed database. In backend-7 no net had more than 48 loads, but
       521 pins on 35 nets, most of them behind the fanout repair's BUFx2 buffers, were over the limit, as sign-off
       ``electrical`` also found on that database (open until backend-8)
   * - 16
     - ``u_wcache.row_q[179]`` hung on a third-level trunk of ``core_clk`` (a BUFx12f driving 18 leaf buffers and
       one register), whose leaf-buffer inputs reached 149 ps at TT, so its clock pin had 70.1 ps against 60 ps.
       Gated leaves of 15 tag registers on one BUFx8, 45 to 60 um across, reached 60.4 ps. The flow timed only SS
       and FF.
     - medium
     - The tree stage moves every register off a trunk onto the nearest register leaf, splits leaves longer than
       60 um, and gives a gated leaf of more than 8 registers two buffers. The clock-pin slew at TT is reported
       after the tree, before the ECO and after it, against a target of 54 ps.
     - the TT reports of the tree stage and the ECO stage: in backend-7, 61.0 ps on 4 gated queue-entry clocks
       after the tree (placement estimate) and 48.3 ps worst after routing, none over 54 ps; sign-off ``clocks``
       passed every item on backend-7's routed database (48.3 ps at TT)
   * - 17
     - The ECO stage's rerouting, after two changed nets, routed the whole die in its first detailed pass, because
       the detailed router routes every net that holds guides and the routed database keeps them all.
     - medium
     - Only the nets that the ECO touched keep guides and lose their wires. The first pass still visits every tile
       of the die (about 40 minutes at 8 threads on backend-6), so rerouting costs close to an hour.
     - the ECO stage on backend-7's routed database: 102 nets rerouted globally and 107 kept guides, but each
       detailed pass still took about 28 minutes, left over 1,000 markers and stopped in the third on a pin of an
       untouched net without access point (DRT-1231). The routing now runs in sessions of its own, and a stop on
       such a pin starts it again with that pin's net unwired too (finding 22)
   * - 18
     - About 2,200 flops with an enable were not behind a clock gate, against the requirement of clock gating
       throughout.
     - medium
     - After RTL freeze, 51 groups of four bits or more that share an enable were gated through the clock-gate
       wrapper (44 new gates, 372 in all). The clock report gives the gated share by unit, lists every ungated
       group with its width and reason, and fails on one of four bits or more.
     - ``make clock-report`` (seen to fail on its bad inputs); bench, coverage, mutants, equivalence and the reset
       X check on the changed RTL
   * - 19
     - The floorplan table put the tags and scheduler in the north centre. The placer took the tag array east, at
       mid height over the mouth of the bank 6 and 7 channel, pulled by its connections (130 to the scheduler, 22
       to fetch, 17 to the window cache), and a region holding it north cost 271 ps of setup.
     - low
     - The specification places them where the block has them, with those connections.
     - layout pictures of the runs (tag registers coloured by unit)
   * - 20
     - Detailed routing of backend-6 took 4 h 32 min at 12 threads. Of the 2,762 markers after its second pass,
       750 were end-of-line keep-out on M2 and 365 spacing on M3, and about 29% of those on M2 to M4 lay in the
       columns of the M2 to M5 via stacks under the M5 straps, every 5.4 um.
     - medium
     - M5 straps every 10.8 um, which halves those stacks, with the static drop estimated at about 1.9% against 3%.
     - backend-7: detailed routing in 2 h 24 min at 12 threads, the first pass in 30 minutes against 50, with
       about as many markers as before; sign-off ``ir`` has not yet judged the new grid
   * - 21
     - With the scan trees repaired at the route stage, legalization and the incremental global route after the
       repair took hold at FF from the repaired +15.0 ps to -7.1 ps, on a QN-to-SI hop between two write-queue
       registers whose clocks arrive 52 ps apart (backend-7's clock-tree database, routed globally only).
     - medium
     - The route stage repairs hold again on the legal placement, up to two more rounds, while it reads under
       5 ps at FF or SS.
     - the same database: one more round (170 hold buffers) gave +16.5 ps setup at SS and +14.6 ps hold at FF
       after legalization and global routing; backend-8 runs it through detailed routing
   * - 22
     - The ECO stage's detailed routing stopped in its third pass on a pin of an untouched net without an access
       point (DRT-1231), and the error ends the session. Keeping every net's guides instead, so that such a net
       could be routed again, made the track assignment take all 627,500 wires of the block again.
     - medium
     - The ECO's routing runs in sessions of its own. Only the nets to route keep their guides there; the database
       before routing keeps all of them, so that the make rule can start routing again, three times at most,
       with the nets of the pins named by DRT-1231 unwired and guided too.
     - backend-7's ECO database: a first session gave 4,875 guides to the 107 nets to route; a second, given the
       pin of backend-7's stop, found its net and had guides for all 108 (both were stopped in detailed routing,
       to leave the cores to backend-8); a pin name that matches nothing stops it
   * - 23
     - Sign-off read hold -7.9 ps at FF on ``scan_in[4]`` to a tag register's ``SI`` on backend-7's routed
       database, where the flow read +5.6 ps. The input delays count from the mean clock arrival, whose reference
       pin the constraints choose when they are read; the flow read them before the SPEF, so the reference stayed
       the estimate's (209.8 ps at FF against sign-off's 196.3 ps), and every input's hold at FF read 13.5 ps
       optimistic.
     - medium
     - The ECO stage, its extraction and the final stage read the constraints again after the SPEF.
     - the same database read that way: -7.6 ps on that path; register-to-register paths read -3.0 ps in the flow
       and in sign-off alike
   * - 24
     - Sign-off read hold -0.093 ps at FF in the shift mode on backend-8, from ``u_cfg_port.addr_hold_q[0]`` to
       the enable of ``u_regs.g_weight[1].u_gate.u_icg``, a cfg_clk-to-core_clk path that only the shift mode
       times. The flow times the functional mode alone, and a flow session of the shift mode read +12.0 ps,
       since OpenSTA passes no rising edge through a clock gate whose SE is held at 1, which leaves every gated
       register of that mode untimed.
     - medium
     - The ECO stage times the shift mode in a session of its own, with ``scan_en`` held on the scan flops' SE
       pins only, and swaps the data cells of hold paths under 2 ps to slower twins where the functional setup
       slack at their outputs is 40 ps or more.
     - backend-8: that session read -0.1 ps before and +6.7 ps after 4 swaps, functional setup unchanged; the
       final sign-off run (2ab6ffb)
   * - 25
     - Three gated write-queue clock leaves read 63.6 to 83.1 ps at TT after backend-8's routing, with the tree
       and placement of backend-7, where they read under 48.3 ps; their routed wires carry a third more
       capacitance. The ECO stage's detailed routing of the split leaves, started on the routed database, flagged
       about 1,500 markers in its first pass, with or without the untouched nets' guides; a session on the
       unchanged routed database flagged 1,082, every one between a clock net with the tree's non-default rule and
       a rail, a cell or another net.
     - medium
     - The ECO's routing session takes the rule off the nets that it does not route while the router runs, and
       gives it back after; the same no-change session with the rule taken off those 563 nets had flagged none.
       The stage then splits the slow leaves and routes the touched nets again, which is its default.
     - backend-9 (f97702b): 482 markers after the first pass, none on M1, and none after the fourth, in 13.0
       minutes; clock slew at TT 53.0 ps; sign-off ``clocks`` passed, SIGNOFF PASS
   * - 26
     - The first ECO of backend-10 listed three cells of shift-mode hold paths for slower twins, timed the three
       swaps together, read functional setup at SS below zero and undid all three, so the cfg_clk-to-clock-gate
       path of finding 24 kept -1.0 ps at FF and sign-off failed on it.
     - medium
     - The ECO stage times each shift-mode swap on its own and undoes only one that leaves functional setup
       negative and worse. The same three swaps, timed one at a time, kept setup at +40.8 ps; why the first reading
       differed was not found.
     - backend-10 at c3fc8a2: shift-mode hold +2.9 ps at FF, SIGNOFF PASS
   * - 27
     - The monitor keep-out could not be reached. Release 1.0 blocked M1 to M4 all round it, the block's wires
       on M5 to M7 passed over it and M8 and M9 carry the supply, so the abstract left the SoC no path to bring
       the monitor a supply or a signal.
     - high
     - A corridor of 3.78 um on M5 to M7 runs from the keep-out to the north edge, and the same layers are kept
       clear over the keep-out. Both are routing blockages written at floorplan from the keep-out found by query,
       and both are open in the abstract.
     - release11-4: ``make views-check`` passed with its bad copies rejected (corridor blocked, corridor
       narrowed, M4 open over the corridor), and ``make views-budgets`` found no block shape on M5 to M7 in the
       keep-out or the corridor of the final GDS
   * - 28
     - The block had no spare cells, so a functional change after the SoC freezes its base layers would need
       every layer of the block again.
     - medium
     - 75 groups of 13 spare cells (975 cells, 114.8 um2) on a 20 um grid and beside the macros, placed after the
       first global placement and fixed before the tree; inputs and clocks on a tie-low cell of their group,
       outputs open, names ``spare_*``.
     - release11-4: SIGNOFF PASS with the spares in its cell count (74,785 cells); ``make clock-report`` lists
       them by cell with area and leakage, ``make scan-sim`` finds none on a chain, and ``make views-check`` finds
       the same 975 cells in the database, ``tnr.v`` and ``tnr.pg.v``
   * - 29
     - Hold at FF had +2.9 ps of margin in both modes in release 1.0, into an SRAM's write data whose timing is
       an estimate, while flat timing of a block inside a top reads hold 4 to 6 ps worse on this kit. The
       ``core_clk`` port registers sat 49.0 ps from the mean arrival against sign-off's 50 ps.
     - medium
     - The ECO stage holds hold at 5 ps or more at both corners and in the shift mode. The tree stage moves the
       port registers of a leaf that arrives more than 20 ps from the mean at SS, only into that window and only
       where their setup stays at zero or above, and can move a late leaf's clock gate up the tree. Hold repair in
       the tree and route stages gives the SRAM clock pins 18 ps of hold uncertainty. A hold repair margin of
       20 ps in the tree stage was tried and dropped (8,983 hold buffers against 3,978, setup -86.7 ps after
       repair), and so was a window of 8 ps (setup -87.6 ps after the tree) and one of 12 ps (-87.4 ps).
     - release11-4: hold at FF +6.4 ps in both modes on the routed database (the ECO stage's extraction) and in
       sign-off; ``core_clk`` port registers 35.0 ps from the mean at SS in sign-off
   * - 30
     - Release 1.0 came from two ``make signoff`` runs, the second after a fix to the ECO stage, and the cause of
       two differing readings of the same three swaps and of backend-8's differing clock-tree database was not
       found.
     - medium
     - The ECO stage reads slack after a full timing update, since the incremental update is the suspect. No
       cause of the clock-tree difference was found. In the second clean run of release 1.1 the placement was the
       same byte for byte at 8 and 12 threads, and a second tree stage at 12 threads wrote the same database.
     - release11-4, one ``make signoff`` from a clean checkout, SIGNOFF PASS. A session that compared incremental
       and full timing updates after the ECO's swaps read the same slack in every case, and the ECO's first reading
       repeated at 8 and 12 threads, so the first cause is not found either (run record "Release 1.1", section
       Repeatability)
   * - 31
     - The route stage's hold repair put an HB4 delay cell (104 ps at SS) on the net of ``axi_arready``'s input
       buffer, which feeds both short paths to ``axi_arvalid_reg`` and long paths to ``u_fetch``'s queue
       registers. Setup at global routing fell from +14.9 ps after the tree to -72.9 ps, and the second clean run
       of release 1.1 was stopped.
     - high
     - Nets with less than 110 ps of setup slack at SS, the delay of the slowest hold cell, are ``dont_touch``
       while the route stage repairs hold, so hold buffers go only where setup can take them.
     - release11-4: setup +5.6 ps and hold +5.5 ps at FF at global routing, -11.7 ps and +6.4 ps routed, +41.2 ps
       and +6.4 ps at sign-off
   * - 32
     - The Liberty models were optimistic for hold at the SoC. ``write_timing_model`` writes one clock-to-output
       table an arc, from the latest arrival, so every output's hold-side clock-to-output was 3.5 to 40.4 ps later
       than in flat timing. The models were also written with the constraints' 5 fF output load still applied
       under the SPEF, which on a clock-tree database made the setup-side clock-to-output up to 15.2 ps late at
       SS. Release 1.0's views were written the same way and were not checked for it.
     - medium
     - The views are written from constraints without ``set_load``, and each corner has a min view whose
       clock-to-output tables carry the earliest arrival. ``make views-flat`` holds every port arc of both views
       against flat timing of ``tnr.v`` with the corner's SPEF, within 2 ps.
     - release11-4: ``make views-flat`` on the final database's views, every arc within 0.95 ps; the views of
       release 1.0 were not rebuilt
   * - 33
     - The interface specification promised that a read the core had already answered returns its data, without
       saying when a read is answered. The core performs a read of ``MODE`` (0x31) and ``core_rst_n`` falls within
       about one ``core_clk`` period of the access edge, before the port's first ``cfg_clk`` edge has captured the
       core's low idle level. The reset sets the idle level high, the core performs the read again after the
       reset, and the port returns 0. A ``CTRL`` write with ``START`` in the same window is performed twice, and
       the second ``START`` runs an empty pass on the reset values that sets ``DONE``. A ``core_rst_n`` pulse
       shorter than 7 ns at 1.0 GHz repeats even an answered access, and a repeat within 1 ns of the ``cfg_ack``
       edge changes the read data while the port loads it.
     - medium
     - Open for a later release, since the RTL of release 1.1 is released. The interface specification, section
       Resets, now gives the exact rule by ``core_clk`` and ``cfg_clk`` edges, requires ``core_rst_n`` low for at
       least 12 ns, and tells software to clear ``STATUS``, write the configuration again and repeat a read after
       a core reset. The RTL fix keeps the core side's handshake state through a core reset: ``u_sync_req`` and
       ``core_idle_q`` lose the core reset and the access is held off while the core is in reset. It adds no flop
       and removes one gate in a synthesis of the port alone. A copy of the port with it, run on the same sweep,
       performed every access reset after its access edge once and returned 0x31. It needs ``cfg_rst_n`` low for
       one ``cfg_clk`` edge and three ``core_clk`` edges before the core reset releases at power-up, and the reset
       X check and scan simulation again.
     - unit bench ``cfg_port`` (``make unit``): 14,490 points at ``core_clk`` 1.0 ns (four phases) and 0.909 ns,
       each checked against the rule, seen to fail on a port whose acknowledge comes from the first idle
       synchronizer stage (``make unit-cfg-port-bad``). The outcome of a point whose edges lie within 1 ns of each
       other is not determined in silicon, and the bench does not simulate the empty pass that a repeated
       ``START`` runs
   * - 34
     - At 909 ps with the absolute port delays of ``tnr``, ``axi_arready`` needs about 381 ps inside the block
       against 329 ps, and ``out_tready`` 555 ps against 529 ps, since each ready selects the hold multiplexers of
       many registers of its unit. Release 1.1's tree-stage database timed at 909 ps reads -58.8 ps and -14.9 ps.
     - high
     - A two-entry stage at the AR channel and at the output stream, at the pins (Staffa-TNR specification,
       section Port stages), so that each ready loads only its stage. ``out_tready`` is closed by it. ``axi_arready``
       is not yet, because the tree stage's hold repair still puts a delay cell on its input net.
     - open. Run record "Release 1.2, first attempt at 909 ps": ``out_tready`` +93.0 ps and ``axi_arready``
       -47.8 ps at the tree stage with the stages; the bench passes unchanged with the same stripe cycles
   * - 35
     - Two layouts, one a grade, need 63 GB side by side for detailed routing or about 7.5 hours one after the
       other, and every RTL change rebuilds both.
     - high
     - One layout at 909 ps, signed off as ``tnr_1100`` and as ``tnr``. Both configurations read the same final
       database and share ``signoff/tnr_shared.toml``. The functional constraints of both grades come from one
       body with the period as its parameter.
     - open until one ``make signoff`` gives SIGNOFF PASS for both levels. CI runs the early sign-off of both
       levels on the placed database (``make check-early``, ``make check-early-1100``)
   * - 36
     - The bench measures the stripe at 80 and 110 cycles of read latency. The NoC's latency is fixed in ns, so 110
       cycles is 100 ns at 1.1 GHz against 110 ns at 1.0 GHz.
     - medium
     - The tolerated read latency is stated per grade in ns, and ``tnr_1100``'s goals hold the 110-cycle run to 3.0
       samples a cycle and 3,300 Msamples/s.
     - open. The bench gives 9,895 cycles at 110 cycles of latency on the RTL with the port stages (3.105 samples
       a cycle, 3,415 Msamples/s at 1.1 GHz, CI's function sign-off). The goals are judged only by a whole
       sign-off of ``tnr_1100``, which has not run
   * - 37
     - The floorplan sized the core from the synthesized area, so new cells or a synthesis mapped for 909 ps
       would move the outline, the macros, the keep-out, the corridor and the grid of both grades.
     - high
     - Release 1.1's die and core are coordinates in the floorplan settings. New cells raise utilization.
     - ``make check-floorplan`` holds die, core and every macro's place and orientation to release 1.1's
       floorplan database, and fails on bank 3 moved by one site (``make check-floorplan-bad``). With release 1.1's
       RTL the floorplan database at 909 ps equals release 1.1's byte for byte
   * - 38
     - A normal pass ended on its last output beat while read bursts of tiles that end early were still open. The
       next pass start cleared the per-ARID beat counts and freed every slot, so the next pass issued those ARIDs
       again and took their late beats as beats 0 to 2 of new tiles. Sign-off's structure check accepted
       ``axi_rlast`` unread on the reason that beats are counted per ARID, which this made untrue.
     - high
     - A normal pass ends, as an abort already did, only once ``fetch_idle`` and ``out_idle`` are high, so no beat
       count is cleared while its burst is open and the reason for the unread ``axi_rlast`` says why.
     - bench run ``test=slow``, case ``churn`` (see finding 11); seen to fail before the change
