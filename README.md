# Staffa-TNR

Staffa-TNR is the temporal noise reduction engine of a camera SoC. It filters 10-bit 4:2:0 video one plane per pass
in 16x16 blocks, blending each current sample toward a motion-aligned, 1-2-1 smoothed reference sample by a weight
that the local 3x3 SAD selects. Reference tiles are fetched compressed over a 256-bit AXI4 read port, decoded by two
tile decoders and held in an eight-bank window cache. The block is one flat ASAP7 level, `tnr`, with ten SRAM
macros, closed at 1.0 GHz at SS (0.63 V, 100 C).

![final block (run release111-1), registers and clock gates coloured by unit, spare cells in black, the monitor keep-out and its corridor outlined](runs/images/release111_final.png)

Release 1.1.1 (tag `v1.1.1`) is **signed off**, and the figures of this page are its own unless marked otherwise.
It is release 1.1's block with one fault mended: a normal pass now ends only once every read burst has ended, so
that the next pass start never clears the state of a burst that is still open (Staffa-TNR specification, sections
Pass end, abort and status and RTL freeze; design review 38). Its RTL also has the two-entry stages at the AR
channel and the output stream that were made for the 1.1 GHz grade (section Port stages); the ports' cycle timing
with the ready high, and the stripe's 9,865 and 9,895 cycles, are unchanged. Die, macros, corridor, grid and spare
cells are release 1.1's.

Run release111-1 (run record "Release 1.1.1") built the layout with `make gds THREADS=12` into an empty build
folder (2 h 52 min), and `make signoff THREADS=12 SIGNOFF_OPTIONS="-j 12 --record"` then found every stage up to
date: **SIGNOFF PASS** for `tnr` with 28 checks passed, and the project's own checks passed on the final database
(scan simulation, clock report, pointer loops, reset X check). `signoff run signoff/tnr.toml --release -j 10` on
the same database passed with 29 checks, the recorded figures compared too. The views built from it passed `make
views-check`, `make views-budgets` and `make views-flat`.
The flow's inputs equal those of 3e68e40, and the release commit changes none of them, so a clean `make signoff`
of the release commit builds from the same inputs; unlike release 1.1, the release was not built by one such run. The release is described in the Staffa-TNR release 1.1.1 notes, and the hand-off views in the Staffa-TNR
integration notes.

Closed in release 1.1.1: the pass-end fault (the bench's run `slow`, case `churn`, fails before the repair and
passes after it) and the reason for the unread `axi_rlast` in the sign-off configuration.

Open or missed, outside what sign-off judges:
- Two project targets of release 1.1 are missed. Routed hold at FF is -24.9 ps against +5 ps: two scan hops whose
  driver nets are setup-critical are kept out of the flow's hold repair whole, and the ECO stage's repair mended
  them, so the final database has +5.6 ps in both modes. The `core_clk` port registers lie 47.2 ps from the mean
  arrival at SS, within sign-off's 50 ps but over the 45 ps that release 1.1 set. Both stand in the pending list
  (`hold-margin`, `port-skew`).
- The placer moved pins of `axi_`, `cur_` and `mv_` along their edges, on the same edges and layers as in release
  1.1 (Staffa-TNR integration notes, section Outline and pins), so the SoC must take release 1.1.1's abstract.
- The ECO's routing left two markers of the clock tree's double-spacing rule on M2, between a clock net that it
  split and a write-data net. They meet the LEF's spacing, which is what sign-off and the DRC deck hold them to.
- The SRAMs' timing and power rest on a typical-only Liberty view. The DRC deck has checked 265 of the 368 windows of this GDS in
  15 runs (the release run's draw and seeds 2 to 15) with no marker of a judged rule; 103 were never drawn, 34 of
  them with logic (see below, What DRC and LVS check). Flat timing inside the SoC was not run. The block's M8 straps cross the corridor.
- Mutants: survivors 4, 99 and 111 are argued, not proven, and 90 is a miss that only a unit bench catches (run
  record "Mutants of the RTL"). The 64-cycle bound on `BUSY` after an abort rests on reading the RTL and on three
  aborts of the bench.
- A core reset that meets a register access can repeat it (design review 33); the interface specification, section
  Resets, gives the rule and a minimum `core_rst_n` pulse of 12 ns, and the RTL fix is left for a later release.
- The cause of backend-8's differing clock-tree database was not found (run record "Release 1.1", section
  Repeatability).

## Work toward release 1.2

Release 1.2, the 1.1 GHz grade, is to be one layout built at 909 ps and signed off twice, as `tnr_1100`
(`signoff/tnr_1100.toml`) and as `tnr`. Its work waited for release 1.1.1 and has not resumed. None of the figures
on this page come from it unless marked.

- The two-entry stages at the AR channel and at the output stream (Staffa-TNR specification, section Port stages)
  were made for it and are in release 1.1.1.
- The attempts below built the layout at the functional constraints of `tnr_1100` (`constraints/tnr_1100_func.sdc`,
  909 ps), which `make place DESIGN_JSON=designs/tnr_1100.json` and the later stages do; by default the flow builds
  at 1.0 GHz again, for release 1.1.1. Both grades' functional constraints come from `constraints/tnr_func_body.sdc` with the period as its
  parameter, and both configurations share `signoff/tnr_shared.toml`.
- The die and core are release 1.1's, written as coordinates in `flow/floorplan.json`, and `make check-floorplan`
  holds die, core and macros to release 1.1's floorplan database.
- The first attempt reached the tree stage: `out_tready` is closed by its stage (+93.0 ps), while `axi_arready`
  failed by 47.8 ps behind a hold delay cell that the tree stage's repair put on its input net (run record "Release
  1.2, first attempt at 909 ps"). The second attempt keeps setup-critical nets out of that repair. At global
  routing it reads setup -11.8 ps at SS and hold -4.5 ps at FF with no overflow, and every failing path starts or
  ends at a port or a scan input (run record "Release 1.2, second attempt at 909 ps").
- No routed database exists at 909 ps, so `tnr_1100` has not been signed off and `make signoff` still judges only
  `tnr`. Open for release 1.2: the scan and reset port budgets at 909 ps, SLVT in the flow's repair, a clean run,
  both sign-offs with `--release`, the DRC windows and views of its GDS, the read latency of each grade in ns in
  the specification, and survivors 31 and 90 of the default mutant draw.

The pending list, `signoff/pending`, lists four open items: `tnr_1100` (release 1.2 not built), `drc-windows` (the
DRC windows that no run drew, a `tool:` item), and `hold-margin` and `port-skew` (the two release 1.1 targets that
release 1.1.1 misses).

## Releases

| release | tag, commit | run | how it is rebuilt |
|---|---|---|---|
| 1.0 | `v1.0`, fae8ff8 | backend-10 | check out the tag, add `signoff/tnr_1100.limits.toml` from the head of main, then `make signoff THREADS=12` into an empty build folder |
| 1.1 | `v1.1`, 30bad4c | release11-4 | as 1.0 |
| 1.1.1 | `v1.1.1` | release111-1 | check out the tag, then `make signoff THREADS=12` into an empty build folder |

The locked limits of the 1.1 GHz grade (`signoff/tnr_1100.limits.toml`) were added after the tags of 1.0 and 1.1, and sign-off's
lock check compares every locked file. A checkout of `v1.0` or `v1.1` therefore fails that check, and only that
check, for want of the file (`signoff lock` run on a checkout of each tag). The file changes nothing that the older
releases build or judge, so the rebuild copies it in with `git show main:signoff/tnr_1100.limits.toml >
signoff/tnr_1100.limits.toml` and leaves it uncommitted.

## Targets and results

Figures come from run release111-1 unless another run is named; its flow inputs are those of 3e68e40. Routed
timing is extracted, with 5% OCV derates.

| target | required | measured | run, commit |
|---|---|---|---|
| stripe rate, 1,920 x 16 luma, 80 cycles of read latency | >= 3.0 samples a cycle (<= 10,240 cycles) | 3.114 (9,865 cycles) | bench `test=workload`, sign-off of release111-1 |
| stripe at the tolerated read latency (110 cycles) | >= 3.0 samples a cycle | 3.105 (9,895 cycles) | bench `test=latency`, sign-off of release111-1 |
| decoder latency, first read beat to last row written | <= 26 cycles | 21 | `make unit-fill`, c2e7cdb |
| decoder rate | one group a cycle, 16 cycles a tile | 16 cycles a tile back to back | `make unit-decoder`, 2c0e42e |
| core clock at SS, setup | >= 0 ps | +29.1 ps (`u_sched.issue_tx_q[1]` to `u_tags.slot_idle_q[3]`); +13.2 ps on the routed database, no Vt swap needed; shift mode +2,095.3 ps | release111-1 (sign-off) |
| pointer loop | one cycle | setup at SS +129.0 ps (`u_dec0`, 16 levels) and +158.3 ps (`u_dec1`, 17 levels), no SLVT cell; hold at FF +50.2 ps and +42.3 ps | `make pointer-loop` on the final database of release111-1, with the final stage's extraction |
| hold at FF, with 5 ps kept for flat timing at the top (Release 1.1) | >= +5 ps on the routed and final databases, both modes | **missed on the routed database**: -24.9 ps in both modes, on two scan hops kept out of the flow's hold repair; final +5.6 ps in both modes after the ECO stage's 7 hold buffers, +12.0 ps at TT | release111-1 (ECO stage's extraction and sign-off) |
| setup and hold after the clock tree, with scan | >= 0 ps | +7.8 ps at SS; hold -20.3 ps at FF (the same scan hops) | release111-1 |
| after global routing, with scan | no overflow, timing met | overflow 0, setup +15.3 ps at SS, hold -27.8 ps at FF | release111-1 |
| port registers | within 5% of the period or 30 ps of their mean; 45 ps for `core_clk` (Release 1.1) | sign-off: `core_clk` 47.2 ps from the mean of all its registers at SS (**over 45 ps**, within sign-off's 50 ps), 30.6 ps at TT, 21.5 ps at FF; `make clock-report`: 20.6 ps at SS from the port registers' own mean, 14.8 ps at FF; `cfg_clk` 5.7 ps at SS | release111-1 final |
| scan | 16 chains within one flop, lockup latch at the clock change | 16 chains of 937 or 938 flops, one lockup latch, no spare cell on a chain; shift and reset capture pass on the final netlist and on the views' netlist | release111-1, `make scan-sim` in `make signoff` and on `tnr.v` |
| detailed routing | clean, within 2 h at 12 threads | 1 h 26 min 22 s, no marker after 8 passes; the ECO's routing of 30 nets left 2 markers of the clock tree's double-spacing rule, which meet the LEF's spacing (sign-off's routing check: 0 violations) | release111-1 |
| cells | about 67,000 synthesized, the specification's corrected size (limit 100,000) | 66,653 synthesized (sign-off counts 66,643); 74,829 standard cells in the final block, taps and fill aside, of which 975 spare cells | release111-1 |
| spare cells (Release 1.1) | groups within about 20 um of any logic, about 1% of the cells | 75 groups of 13 (975 cells), 114.8 um2, placed as in release 1.1 | release111-1, `make clock-report` |
| monitor corridor (Release 1.1) | no block shape on the reserved layers, open in the abstract | no shape on M5 to M7 in the keep-out or the corridor; 78 free M5 tracks and 59 M7 tracks along the corridor; abstract open there (`make views-check`, 24 bad copies rejected) | release111-1, `make views-budgets`, `make views-check` |
| Liberty models against flat timing (Release 1.1) | each port arc within a stated tolerance (2 ps) | largest difference 1.01 ps (`mv_ready`, clock to output at SS) | release111-1, `make views-flat` |
| outline, fixed at RTL freeze | 1.4:1, 53% at floorplan | 220.32 x 157.41 um die, 60.6% after routing; missed once: the die moved after the freeze, from backend-6's 220.644 um width to 220.32 um at backend-8, because the floorplan still sized it from the synthesized area after the clock-gating change, and has not moved since | release111-1 sign-off |
| SLVT share | <= 32% | 0.42% (316 of 75,222 cells) | release111-1 final, `make clock-report` |
| clock gating | throughout; no ungated enable group of four bits or more | 90.6% of 15,014 flops in the final block behind a clock gate, spare flops apart | `make clock-report`, release111-1 final |
| bench, coverage | every run passes, 90% lines and branches | 12 of 12 runs; 100% of lines (1,328) and branches (495) | sign-off of release111-1 |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 (seed 1); survivors 4, 99 and 111 argued equivalent, 90 a miss for the check (mutant record) | sign-off of release111-1 |
| IR drop, DRC, LVS | 3% drop, clean | 1.42% on `VDD`, 1.73% on `VSS`; DRC clean on the 74 of 368 windows that the release run drew, and on 265 over 15 runs, that draw and seeds 2 to 15 (run record "DRC over every window"); LVS clean | sign-off, release111-1 |
| slew | <= 0.32 ns, clocks <= 60 ps | data: worst 0.283 ns at SS; clocks: 51.5 ps at TT after the ECO split four clock nets (89.3 ps on the routed database) | sign-off, release111-1 |

### What DRC and LVS check

Sign-off streams nothing itself. It reads the GDS that `make gds` streams from the final database and first holds
it to that database whole: the same cells in the same places, and every wire and via. The DRC deck is the flow's
KLayout deck for ASAP7, since the kit has no sign-off deck. It runs on 74 of the die's 368 windows of 10 um (a
fifth of them, drawn by a seed; `--seed` draws others). On release 1.1.1's final GDS, 15 runs (the release run's
draw and seeds 2 to 15) drew 265 windows between them and found no marker of a judged rule; on release 1.1's, 20
runs drew 277 (run record "DRC over every window"). The draw is not uniform and the check does not say which
windows it took, so `scripts/drc_windows.py` names them from the clipped GDS that each run leaves. The 103 windows
of release 1.1.1 never drawn are a `tool:` item of the pending list. 58 of them hold no standard cell, and 34 hold
standard cells and are less than half covered by SRAMs. Of
its rules, those that stock ASAP7 blocks also break are counted and not judged (17 rules with 33,310 markers in
release111-1, 31,459 in release11-4, 32,690 in backend-10); every other rule must have no marker. The SRAMs have no layout and are black
boxes: their pins, and spacing and shorts to their metal, are checked, not their insides. LVS extracts no device.
It holds each cell's layout to its library's, traces the metal and vias of the GDS to every pin, supplies included,
and requires every n-well to reach a tap.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, fill protocol, design review, integration notes, release notes |
| `designs/` | the design file of `tnr_1100`, written from `design.json` by `make designs` |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | Python reference model, case generator, Murphi models of the tile fill protocol |
| `tb/`, `tests/` | top-level testbench (locked), SRAM models, unit benches, generated test cases, and in `tests/fixtures/` release 1.1's floorplan reference |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | Yosys synthesis script and the OpenROAD Tcl flow |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | table of runs and a record of each run that decided something; `runs/probes/` holds probe scripts that a record cites |

## Tools

The project needs, on the PATH: `signoff` (the sign-off command, which judges the design; only `SIGNOFF PASS` is
signed off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and GNU
make. `make model` also needs Debian's `rumur` and a C compiler. The ASAP7 platform files are read in place from
`$FLOW_HOME/platforms/asap7`, and none are copied into the repository.

## Test command

    make ci

This is what `.ci/run` calls. It regenerates the test cases and compares them with the committed ones, runs the
model tests and the unit benches, runs `signoff run signoff/tnr.toml --only lock,design,bench,coverage,mutants` (the goals need a layout, so only
the whole run judges them; the bench fails a stripe over 10,240 cycles itself),
runs the flow through global placement at the 1.0 GHz constraints with the scan chains stitched (failing on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), runs
`signoff run --early` of `tnr` and then of `tnr_1100` on the placed database (`make check-early-1100` first
requires `designs/tnr_1100.json` to be `design.json` with `core_clk` at 0.909 ns and runs the design check of
`tnr_1100`), holds the placed design to the floorplan and scan targets, with the die, core and macro places equal
to release 1.1's to the database unit, and shifts patterns through every scan chain of the placed netlist, with a
capture cycle that pulses both resets from their pins. Each of the project's own checks also runs on broken inputs, which it must reject. The bench also runs on copies of the RTL with one rule changed
(`make check-survivors`, `make check-pair-bad`, `make check-pin-bound`), and each such run must fail.

The targets run side by side, each in a make of its own, and a table of their wall and processor times ends the
run. At 62a2fc9, `make ci` took 10 min 10 s on the 15-core machine from a clean clone with an empty HOME, of which
7 min 17 s were the flow to global placement and 2 min 52 s the scan simulation and early sign-off of its database
that follow it; the function sign-off run (3 min 12 s), the unit benches (3 min 6 s) and the three bench checks on
changed RTL ran beside the flow, with the route stage of a 12-thread flow run on the machine. At 2cbdc0d, with
nothing else running, it took 8 min 42 s. At ee0ccad it took 15 min 24 s, and 41 to 46 minutes before the targets ran side by side. At 7726506, with the flow at 909 ps and the
early sign-off of `tnr_1100` added, `.ci/run` took 13 min 5 s with nothing else running (`make ci` 13 min 3 s). At
98cab08, with the flow at 1.0 GHz again, it took 18 min 7 s with four DRC runs of sign-off beside it, and at 93b562b
14 min 36 s with nothing else running (`make ci` 14 min 34 s).

## Other targets

| target | what it does |
|---|---|
| `make signoff` | the flow to GDS, then `signoff run signoff/tnr.toml` in full and the project's own checks on the final database |
| `make place`, `make cts`, `make route`, `make eco`, `make final`, `make gds` | the flow up to that stage; a stage reruns only when its inputs' content changes. The flow builds the layout from `design.json` (`DESIGN_JSON`), at the functional constraints of the 1.0 GHz grade; `DESIGN_JSON=designs/tnr_1100.json` builds it at those of the 1.1 GHz grade, `constraints/tnr_1100_func.sdc` with `core_clk` at 0.909 ns, for release 1.2, in which `tnr` and `tnr_1100` are to sign off the same database. The floorplan stage takes release 1.1's die and core from `flow/floorplan.json`. The flow runs at `THREADS=12` unless told otherwise, and repeats exactly only at a fixed count. `make cts` and `make eco` also report the clock pin slew at TT, which the stages do not time. `make eco` extracts the routed design in a session of its own, swaps Vt on failing setup and hold paths of the functional mode and on hold paths of the shift mode, which a session of its own times (no wire moves), then splits every net over 288 ps of slew and every clock leaf with a pin over 54 ps at TT, moves registers off clock trunks, legalizes the new cells and routes again only the nets it touched and the nets at detailed routing's last markers, in sessions of its own (a stop on a pin without access point, DRT-1231, starts the routing again with that pin's net too, three times at most); `ECO_REROUTE=0` keeps every wire and only reports what would need one; `ROUTE_ITERATIONS=1 make route` stops detailed routing after its first pass, and `ROUTE_STOP=global make route` stops after global routing and its repair, with the database in `5_global.odb` |
| `make synth-units` | cells by unit, from a synthesis that keeps the units apart |
| `make views`, `make views-check` | hand-off views for integration: abstract LEF (open over the monitor keep-out on every layer that the block closes there, M1 to M7, and over the monitor corridor on M5 to M7), Liberty at SS and FF, each with a min view for hold, netlists with and without supplies, SPEF by corner, SDC by mode, GDS and the sign-off run's reports; `make views-check` reads each back against the database, counts the spare cells of both netlists by group, requires 24 bad copies to be rejected, and ends with `make views-budgets`, which prints the models' port budgets by group, the block's shapes at the monitor keep-out and corridor and the corridor's free signal tracks, and fails on a shape of a reserved layer there |
| `make views-flat`, `make views-flat-bad` | every port arc of the timing models (input setup and hold, clock to output from the max view and from the min view) against flat timing of `tnr.v` with the corner's SPEF, at SS and FF; fails on a difference over 2 ps, a missing arc, corner or section, or a session that fails. it ends with `make views-flat-bad`, which feeds it a model with one table 10 ps late and requires it to fail |
| `make scan-sim NETLIST=...` | scan shift and capture simulation of a netlist; it counts the spare cells by name and the chains that reach them |
| `make clock-report DB=...` | clock arrivals, port-register spread, SLVT share, the share of flops behind a clock gate by unit with every ungated enable group, and the spare cells by cell with their area and leakage; fails on an ungated group of four bits or more |
| `make pointer-loop DB=... SPEF_SS=... SPEF_FF=...` | worst setup and hold path of each decoder's pointer loop at SS and at FF, with levels and SLVT share; fails when the loop takes more than one cycle |
| `make unit-back`, `make unit-cfg-port-bad` | unit benches of the lanes, register file, current input and register port (`BACK_TESTS=cfg_port` runs one alone); the register port bench sweeps a core reset across a read and a write of the port alone and checks each point against the rule of the Staffa-TNR interface specification, section Resets. `make unit-cfg-port-bad` runs it on a copy whose acknowledge is taken from the first stage of the idle synchronizer and requires it to fail |
| `make image DB=... PNG=...` | layout picture of a database, with a legend of the units' colours |
| `make designs` | writes `designs/tnr_1100.json`, the design file of `tnr_1100`, from `design.json` with `core_clk` at 0.909 ns and the 1.1 GHz functional constraints |
| `make floorplan-reference REFERENCE_DB=...` | writes `tests/fixtures/floorplan_release11.json`, the die, core and macro places that `make check-floorplan` holds every floorplan to, from release 1.1's floorplan database |
| `make cases`, `make model`, `make bench TEST=workload` | test cases, Murphi models (outside CI), one bench run |
