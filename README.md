# Staffa-TNR

Staffa-TNR is the temporal noise reduction engine of a camera SoC. It filters 10-bit 4:2:0 video one plane per pass
in 16x16 blocks, blending each current sample toward a motion-aligned, 1-2-1 smoothed reference sample by a weight
that the local 3x3 SAD selects. Reference tiles are fetched compressed over a 256-bit AXI4 read port, decoded by two
tile decoders and held in an eight-bank window cache. The block is one flat ASAP7 level, `tnr`, with ten SRAM
macros, closed at 1.0 GHz at SS (0.63 V, 100 C).

![final block (run release11-4), registers and clock gates coloured by unit, spare cells in black, the monitor keep-out and its corridor outlined](runs/images/release11_final.png)

Release 1.1 (tag `v1.1`) is **signed off**, and the figures of this page are its own unless marked otherwise. It
has the RTL of release 1.0 (tag `v1.0`, commit fae8ff8) and new base layers: a corridor on M5 to M7 from the
monitor keep-out to the north edge, cleared on the same layers over the keep-out and open in the abstract; 75
groups of spare cells; and margin on hold at FF and on the `core_clk` port registers. It was built by one `make
signoff` from a clean checkout of dcd493e into an empty build folder, with no step by hand (run release11-4, run
record "Release 1.1"). That run gave **SIGNOFF PASS** for `tnr` with 28 checks passed, `signoff run
signoff/tnr.toml --release` on the same database passed with 29 (the recorded figures compared too), and the
project's own checks in `make signoff` passed on the final database: scan simulation, clock report, pointer loops and the reset X check. The views built from
it passed `make views-check`, `make views-budgets` and `make views-flat`. The release is described in the
Staffa-TNR release 1.1 notes, and the hand-off views in the Staffa-TNR integration notes.

RTL freeze is declared at commit 9e67bfc (specification, "RTL freeze"), with the die of 220.6 x 157.4 um, and clock
gating throughout was added after freeze at 1b4c4a4. The first SIGNOFF PASS was backend-9 (run record "Backend-9"),
and release 1.0 was backend-10 (run record "Backend-10").

Closed in release 1.1: the monitor can be reached (corridor, `make views-check` and `make views-budgets`); spare
cells are in the layout and counted by sign-off, the clock report, scan simulation and the views check; hold at FF
is +6.4 ps in both modes on the routed and final databases, from the flow's own repair; the `core_clk` port
registers lie 35.0 ps from the mean arrival at SS against 50 ps; the Liberty models agree with flat timing within
0.95 ps; release 1.1 is one clean run.

Open, outside what sign-off judges: the SRAMs' timing and power rest on a typical-only Liberty view; the DRC deck
has checked 277 of the die's 368 windows of release 1.1's GDS, and 91 were never drawn in 20 runs (see below); flat timing inside the SoC was not run; the block's M8 straps cross the
corridor; mutant survivors 98 and 111 are argued, not proven, and of the second draw (seed 2) mutant 12 is argued
and mutants 104 and 107 are misses that need a testbench timing check (run record "Mutants of the RTL"); the
cause of backend-8's differing clock-tree database was not found (run record "Release 1.1", section
Repeatability). A core reset that meets a register access can repeat it (design review 33): the interface
specification, section Resets, now gives the exact rule and a minimum `core_rst_n` pulse of 12 ns, and the RTL fix
is left for a later release.

Release 1.1 was built again from a checkout of `v1.1` into an empty build folder (`make signoff THREADS=12`, 3 h
2 min 15 s): SIGNOFF PASS with 28 checks, and `--record` rewrote `runs/signoff.csv` with the same figures (run
record "DRC over every window", section Release 1.1 rebuilt).

## Work toward release 1.2

The head of main is not a release. It carries the first steps of release 1.2, the 1.1 GHz grade: one layout built
at 909 ps and signed off twice, as `tnr_1100` (`signoff/tnr_1100.toml`) and as `tnr`. None of the figures on this
page come from it unless marked.

- The RTL has a two-entry stage at the AR channel and at the output stream (Staffa-TNR specification, section Port
  stages). The locked testbench passes unchanged with the same stripe cycles (9,865 and 9,895), and the function
  sign-off passes (29 of 30 and 17 of 20 mutants, survivors 31 and 90 open, run record "Mutants of the RTL").
- The flow implements the block at the functional constraints of `tnr_1100` (`constraints/tnr_1100_func.sdc`,
  909 ps). Both grades' functional constraints come from `constraints/tnr_func_body.sdc` with the period as its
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

The pending list, `signoff/pending`, lists both open items: `tnr_1100` (release 1.2 not built) and `drc-windows`
(the DRC windows that no run drew, a `tool:` item).

## Releases

| release | tag, commit | run | how it is rebuilt |
|---|---|---|---|
| 1.0 | `v1.0`, fae8ff8 | backend-10 | check out the tag, add `signoff/tnr_1100.limits.toml` from the head of main, then `make signoff THREADS=12` into an empty build folder |
| 1.1 | `v1.1`, 30bad4c | release11-4 | as 1.0 |

The locked limits of the 1.1 GHz grade (`signoff/tnr_1100.limits.toml`) were added after both tags, and sign-off's
lock check compares every locked file. A checkout of `v1.0` or `v1.1` therefore fails that check, and only that
check, for want of the file (`signoff lock` run on a checkout of each tag). The file changes nothing that the older
releases build or judge, so the rebuild copies it in with `git show main:signoff/tnr_1100.limits.toml >
signoff/tnr_1100.limits.toml` and leaves it uncommitted.

## Targets and results

Figures come from run release11-4 at dcd493e unless another run is named. Routed timing is extracted, with 5% OCV
derates.

| target | required | measured | run, commit |
|---|---|---|---|
| stripe rate, 1,920 x 16 luma, 80 cycles of read latency | >= 3.0 samples a cycle (<= 10,240 cycles) | 3.114 (9,865 cycles) | bench `test=workload`, sign-off of release11-4 |
| stripe at the tolerated read latency (110 cycles) | >= 3.0 samples a cycle | 3.105 (9,895 cycles) | bench `test=latency`, sign-off of release11-4 |
| decoder latency, first read beat to last row written | <= 26 cycles | 21 | `make unit-fill`, c2e7cdb |
| decoder rate | one group a cycle, 16 cycles a tile | 16 cycles a tile back to back | `make unit-decoder`, 2c0e42e |
| core clock at SS, setup | >= 0 ps | +41.2 ps (`u_dec0.residual_row_q[0]` to `u_dec0.wr_data_q[39]`) after 34 Vt swaps by the ECO stage (-11.7 ps on the routed database); shift mode +2,012.6 ps | release11-4 (sign-off) |
| pointer loop | one cycle | setup at SS +160.9 ps (`u_dec0`, 16 levels) and +198.3 ps (`u_dec1`, 17 levels), no SLVT cell; hold at FF +38.9 ps and +40.1 ps | `make pointer-loop` on the final database of release11-4, with the final stage's extraction |
| hold at FF, with 5 ps kept for flat timing at the top (Release 1.1) | >= +5 ps on the routed and final databases, both modes | routed +6.4 ps in both modes from the flow's repair; final +6.4 ps in both modes (`u_tags` scan path), +10.9 ps at TT | release11-4 (ECO stage's extraction and sign-off) |
| setup and hold after the clock tree, with scan | >= 0 ps | +14.9 ps at SS, +9.2 ps at FF | release11-4 |
| after global routing, with scan | no overflow, timing met | overflow 0, +5.6 ps at SS, +5.5 ps at FF | release11-4 |
| port registers | within 5% of the period or 30 ps of their mean; 45 ps for `core_clk` (Release 1.1) | sign-off: `core_clk` 35.0 ps from the mean of all its registers at SS, 25.7 ps at TT, 22.7 ps at FF (limit 50 ps); `make clock-report`: 19.9 ps at SS from the port registers' own mean, 15.7 ps at FF; `cfg_clk` 6.4 ps at SS | release11-4 final |
| scan | 16 chains within one flop, lockup latch at the clock change | 16 chains of 932 or 933 flops, one lockup latch, no spare cell on a chain; shift and reset capture pass on the final netlist and on the views' netlist | release11-4, `make scan-sim` in `make signoff` and on `tnr.v` |
| detailed routing | clean, within 2 h at 12 threads | 2 h 9 min 42 s with other work beside it (the same routing took 1 h 52 min 8 s in the third clean run), 3 markers left, which the ECO's routing of 28 nets cleared in 15.4 min; whole `make signoff` 3 h 37 min 28 s | release11-4 |
| cells | about 67,000 synthesized, the specification's corrected size (limit 100,000) | 66,764 synthesized (sign-off counts 66,754); 74,785 standard cells in the final block, taps and fill aside, of which 975 spare cells | release11-4 |
| spare cells (Release 1.1) | groups within about 20 um of any logic, about 1% of the cells | 75 groups of 13 (975 cells, 1.3%), 114.8 um2, every row within 20 um of a group | release11-4, `make clock-report`, `make views-check` |
| monitor corridor (Release 1.1) | no block shape on the reserved layers, open in the abstract | no shape on M5 to M7 in the keep-out or the corridor; 78 free M5 tracks and 59 M7 tracks along the corridor | release11-4, `make views-budgets`, `make views-check` |
| Liberty models against flat timing (Release 1.1) | each port arc within a stated tolerance (2 ps) | largest difference 0.95 ps | release11-4, `make views-flat` |
| outline, fixed at RTL freeze | 1.4:1, 53% at floorplan | 220.32 x 157.41 um die, 60.3% after routing | release11-4 sign-off |
| SLVT share | <= 32% | 0.41% (310 of 74,785 cells) | release11-4 final, `make clock-report` |
| clock gating | throughout; no ungated enable group of four bits or more | 90.5% of 14,933 flops in the final block behind a clock gate, spare flops apart | `make clock-report`, release11-4 final |
| bench, coverage | every run passes, 90% lines and branches | 12 of 12 runs; 100% of lines (1,322) and branches (505) | sign-off of release11-4 |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 (seed 1); survivors 98 and 111 argued equivalent under legal inputs in the mutant record | sign-off of release11-4 |
| IR drop, DRC, LVS | 3% drop, clean | 1.51% on `VDD`, 1.68% on `VSS` (worst under the corridor); DRC clean on the 74 of 368 windows that the release run drew, and on 277 over 20 runs of the rebuilt release (run record "DRC over every window"); LVS clean | sign-off, release11-4 |
| slew | <= 0.32 ns, clocks <= 60 ps | data: worst 0.283 ns at SS; clocks: 52.6 ps at TT after the ECO split three gated leaves (84.0 ps on the routed database) | sign-off, release11-4 |

The rows of the pending list for release 1.1 (`one-run`, `hold-margin`, `port-skew`, `liberty-flat`) closed with
release11-4, whose figures are in the table above.

### What DRC and LVS check

Sign-off streams nothing itself. It reads the GDS that `make gds` streams from the final database and first holds
it to that database whole: the same cells in the same places, and every wire and via. The DRC deck is the flow's
KLayout deck for ASAP7, since the kit has no sign-off deck. It runs on 74 of the die's 368 windows of 10 um (a
fifth of them, drawn by a seed; `--seed` draws others). On release 1.1's final GDS, 20 runs (the release run's
draw and seeds 2 to 20) drew 277 windows between them and found no marker of a judged rule (run record "DRC over
every window"). The draw is not uniform and the check does not say which windows it took, so
`scripts/drc_windows.py` names them from the clipped GDS that each run leaves. The 91 windows never drawn are a
`tool:` item of the pending list. 52 of them hold no standard cell, and 28 hold standard cells and are less than
half covered by SRAMs. Of
its rules, those that stock ASAP7 blocks also break are counted and not judged (17 rules with 31,459 markers in
release11-4, 32,690 in backend-10); every other rule must have no marker. The SRAMs have no layout and are black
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
runs the flow through global placement at the 1.1 GHz constraints with the scan chains stitched (failing on an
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
early sign-off of `tnr_1100` added, `.ci/run` took 13 min 5 s with nothing else running (`make ci` 13 min 3 s).

## Other targets

| target | what it does |
|---|---|
| `make signoff` | the flow to GDS, then `signoff run signoff/tnr.toml` in full and the project's own checks on the final database |
| `make place`, `make cts`, `make route`, `make eco`, `make final`, `make gds` | the flow up to that stage; a stage reruns only when its inputs' content changes. The flow builds the layout from `designs/tnr_1100.json` (`DESIGN_JSON`), so at the functional constraints of the 1.1 GHz grade, `constraints/tnr_1100_func.sdc` with `core_clk` at 0.909 ns, and `tnr` and `tnr_1100` sign off the same database. The floorplan stage takes release 1.1's die and core from `flow/floorplan.json`. The flow runs at `THREADS=12` unless told otherwise, and repeats exactly only at a fixed count. `make cts` and `make eco` also report the clock pin slew at TT, which the stages do not time. `make eco` extracts the routed design in a session of its own, swaps Vt on failing setup and hold paths of the functional mode and on hold paths of the shift mode, which a session of its own times (no wire moves), then splits every net over 288 ps of slew and every clock leaf with a pin over 54 ps at TT, moves registers off clock trunks, legalizes the new cells and routes again only the nets it touched and the nets at detailed routing's last markers, in sessions of its own (a stop on a pin without access point, DRT-1231, starts the routing again with that pin's net too, three times at most); `ECO_REROUTE=0` keeps every wire and only reports what would need one; `ROUTE_ITERATIONS=1 make route` stops detailed routing after its first pass, and `ROUTE_STOP=global make route` stops after global routing and its repair, with the database in `5_global.odb` |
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
