# Staffa-TNR

Staffa-TNR is the temporal noise reduction engine of a camera SoC. It filters 10-bit 4:2:0 video one plane per pass
in 16x16 blocks, blending each current sample toward a motion-aligned, 1-2-1 smoothed reference sample by a weight
that the local 3x3 SAD selects. Reference tiles are fetched compressed over a 256-bit AXI4 read port, decoded by two
tile decoders and held in an eight-bank window cache. The block is one flat ASAP7 level, `tnr`, with ten SRAM
macros, closed at 1.0 GHz at SS (0.63 V, 100 C).

![final block (run backend-10), registers and clock gates coloured by unit](runs/images/backend10_final.png)

Release 1.0 (tag `v1.0`, commit fae8ff8) is **signed off**, and the figures of this page are its own unless
marked otherwise. Main holds the work towards release 1.1, which is not yet built or signed off: a corridor on M5 to
M7 from the monitor keep-out to the north edge, cleared on the same layers over the keep-out and open in the
abstract; 75 groups of spare cells; a tree stage that moves port registers and clock gates towards the mean clock
arrival only where setup allows; hold repair that keeps setup-critical nets free of hold buffers in the route stage;
an ECO stage that keeps 5 ps of hold; and min timing views with a check of every port arc against flat timing.
The first clean run (aafe076) failed setup after the tree, and the second (8cca552) was stopped in detailed routing
after global routing read -72.9 ps (run records "Release 1.1, first clean run to the clock tree" and "Release 1.1,
second clean run"). A third clean `make signoff`, at 01fdf9d, was in its ECO stage when this page was written (routed: setup -11.7 ps at SS, hold +6.4 ps at FF in both modes; run record "Release 1.1, third clean run"), so
`signoff/pending` lists release 1.1's open items (one clean run, hold margin, port-register spread, Liberty models
against flat timing).

The design of release 1.0 is as follows. `make signoff` from a clean checkout (run backend-10, run
record "Backend-10") gave **SIGNOFF PASS** for `tnr`, with 28 checks passed and nothing on the pending list, and
`signoff run signoff/tnr.toml --release` on the same database passed as well (29 checks). The project's own checks
in `make signoff` passed on the final database: scan simulation, clock report, pointer loops and the reset X check.
Backend-10 built f97702b from an empty build folder; its first ECO left shift-mode hold at -1.0 ps, the ECO stage
was fixed at c3fc8a2, and `make signoff` at c3fc8a2 redid the ECO stage and everything after it. Every figure
below is that run's unless another run is named. The release is described in the Staffa-TNR release 1.0 notes, and
the hand-off views in the Staffa-TNR integration notes.

RTL freeze is declared at commit 9e67bfc (specification, "RTL freeze"), with the die of 220.6 x 157.4 um, and clock
gating throughout was added after freeze at 1b4c4a4. The first SIGNOFF PASS was backend-9 (run record "Backend-9"),
the ECO stage with rerouting on backend-8's routed database, which split the three gated write-queue clock leaves
that read 83.1 ps at TT in backend-8.

Weak points that sign-off passes: hold at FF has +2.9 ps of margin in both modes, on a path into an SRAM's write
data whose timing is an estimate; the `core_clk` port registers sit 49.0 ps from the mean arrival against 50 ps;
the SRAMs' timing and power rest on a typical-only Liberty view; the DRC deck runs on 74 of the die's 368 windows
(see below); the abstract gives the SoC no path into the monitor keep-out below M5.

## Targets and results

Figures come from the runs named, at the commit given. Routed timing is extracted, with 5% OCV derates.

| target | required | measured | run, commit |
|---|---|---|---|
| stripe rate, 1,920 x 16 luma, 80 cycles of read latency | >= 3.0 samples a cycle (<= 10,240 cycles) | 3.114 (9,865 cycles) | bench `test=workload`, sign-off of backend-10 at c3fc8a2 |
| stripe at the tolerated read latency (110 cycles) | >= 3.0 samples a cycle | 3.105 (9,895 cycles) | bench `test=latency`, sign-off of backend-10 at c3fc8a2 |
| decoder latency, first read beat to last row written | <= 26 cycles | 21 | `make unit-fill`, c2e7cdb |
| decoder rate | one group a cycle, 16 cycles a tile | 16 cycles a tile back to back | `make unit-decoder`, 2c0e42e |
| core clock at SS, setup | >= 0 ps | +43.7 ps (`axi_arready` to `u_fetch.queue_read_q[3]`) after 34 Vt swaps by the ECO stage (-14.5 ps on the routed database); shift mode +1,951.1 ps | backend-10, c3fc8a2 (sign-off) |
| pointer loop | one cycle | setup at SS +178.6 ps (`u_dec0`, 17 levels) and +198.1 ps (`u_dec1`, 18 levels), no SLVT cell; hold at FF +39.3 ps and +39.2 ps | `make pointer-loop` on the final database of backend-10, with the final stage's extraction |
| hold at FF | >= 0 ps | functional +2.9 ps at FF (into an SRAM's write data), +15.0 ps at TT; shift +2.9 ps at FF after 3 Vt swaps by the ECO stage | backend-10, c3fc8a2 (sign-off) |
| setup and hold after the clock tree, with scan | >= 0 ps | +14.6 ps at SS, +5.4 ps at FF | backend-7, c16cdd4, and the same database in backend-10 |
| after global routing, with scan | no overflow, timing met | overflow 0, +16.5 ps at SS, +14.6 ps at FF after a second hold round | backend-10, f97702b |
| port registers | within 5% of the period or 30 ps of their mean | sign-off: core_clk 49.0 ps from the mean of all its registers at SS (limit 50 ps); `make clock-report`: 28.3 ps at SS from the port registers' own mean (east group), 18.9 ps at FF; cfg_clk 4.4 ps, 3.5 ps | backend-10 final |
| scan | 16 chains within one flop, lockup latch at the clock change | 16 chains of 932 or 933 flops, one lockup latch; shift and reset capture pass on the final netlist and on the views' netlist | backend-10, `make scan-sim` in `make signoff` and on `tnr.v` |
| detailed routing | clean, within 2 h at 12 threads | 1 h 41 min 12 s, no marker; the ECO's routing of 31 nets 11.6 min, no marker; clean checkout to routed database 2 h 9 min, whole `make signoff` about 2 h 50 min | backend-10, f97702b and c3fc8a2 |
| cells | about 67,000 synthesized, the specification's corrected size (limit 100,000) | 66,764 synthesized (sign-off counts 66,754); 72,359 after the clock tree; 73,991 standard cells in the final block, taps and fill aside | backend-10 |
| outline, fixed at RTL freeze | 1.4:1, 53% at floorplan | 220.6 x 157.4 um die, 53.0% at floorplan; placed with scan 56% (19,043 um2), 60% after the clock tree | trial-1, d4dd5ab; backend-6, 4819f28 |
| SLVT share | <= 32% | 0.43% (315 of 73,991 cells) | backend-10 final, `make clock-report` |
| clock gating | throughout; no ungated enable group of four bits or more | 90.1% of 15,144 flops in the RTL and 90.5% of 14,933 in the final block behind a clock gate; 180 ungated groups, all under four bits (210 flops) | `make clock-report`, backend-10 final |
| bench, coverage | every run passes, 90% lines and branches | 12 of 12 runs; 100% of lines (1,322) and branches (505) | sign-off of backend-10, c3fc8a2 |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 (seed 1); survivors 98 and 111 argued equivalent under legal inputs in the mutant record | sign-off of backend-10, c3fc8a2 |
| IR drop, DRC, LVS | 3% drop, clean | 1.52% with M5 straps every 10.8 um (backend-6, 5.4 um: 0.94%); DRC clean on the 74 of 368 windows that the deck ran on; LVS clean | sign-off, backend-10, c3fc8a2 |
| slew | <= 0.32 ns, clocks <= 60 ps | data: worst 0.304 ns at SS, no pin over 0.32 ns; clocks: 48.0 ps at TT after the ECO split three gated leaves (80.5 ps on the routed database) | sign-off, backend-10, c3fc8a2 |

The pending list, `signoff/pending`, was empty at release 1.0. It now holds the open items of release 1.1:
`one-run`, `hold-margin`, `port-skew` and `liberty-flat`, each with its last figure and reason.

### What DRC and LVS check

Sign-off streams nothing itself. It reads the GDS that `make gds` streams from the final database and first holds
it to that database whole: the same cells in the same places, and every wire and via. The DRC deck is the flow's
KLayout deck for ASAP7, since the kit has no sign-off deck. It runs on 74 of the die's 368 windows of 10 um (a
fifth of them, drawn by a seed; `--seed` draws others), so 294 windows were not checked by the deck in any run. Of
its rules, those that stock ASAP7 blocks also break are counted and not judged (17 rules with 32,690 markers in
backend-10, 40,099 in backend-6); every other rule must have no marker. The SRAMs have no layout and are black
boxes: their pins, and spacing and shorts to their metal, are checked, not their insides. LVS extracts no device.
It holds each cell's layout to its library's, traces the metal and vias of the GDS to every pin, supplies included,
and requires every n-well to reach a tap.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, fill protocol, design review, integration notes, release notes |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | Python reference model, case generator, Murphi models of the tile fill protocol |
| `tb/`, `tests/` | top-level testbench, SRAM models, unit benches, generated test cases |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | Yosys synthesis script and the OpenROAD Tcl flow |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | table of runs and a record of each run that decided something |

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
runs the flow through global placement with the scan chains stitched (failing on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected supply), runs `signoff run --early` on the
placed database, holds the placed design to the floorplan and scan targets, and shifts patterns through every scan
chain of the placed netlist, with a capture cycle that pulses both resets from their pins. Each of the project's
own checks also runs on broken inputs, which it must reject. The bench also runs on copies of the RTL with one rule changed
(`make check-survivors`, `make check-pair-bad`, `make check-pin-bound`), and each such run must fail.

The targets run side by side, each in a make of its own, and a table of their wall and processor times ends the
run. At 62a2fc9, `make ci` took 10 min 10 s on the 15-core machine from a clean clone with an empty HOME, of which
7 min 17 s were the flow to global placement and 2 min 52 s the scan simulation and early sign-off of its database
that follow it; the function sign-off run (3 min 12 s), the unit benches (3 min 6 s) and the three bench checks on
changed RTL ran beside the flow, with the route stage of a 12-thread flow run on the machine. At 2cbdc0d, with
nothing else running, it took 8 min 42 s. At ee0ccad it took 15 min 24 s, and 41 to 46 minutes before the targets ran side by side.

## Other targets

| target | what it does |
|---|---|
| `make signoff` | the flow to GDS, then `signoff run signoff/tnr.toml` in full and the project's own checks on the final database |
| `make place`, `make cts`, `make route`, `make eco`, `make final`, `make gds` | the flow up to that stage; a stage reruns only when its inputs' content changes. The flow runs at `THREADS=12` unless told otherwise, and repeats exactly only at a fixed count. `make cts` and `make eco` also report the clock pin slew at TT, which the stages do not time. `make eco` extracts the routed design in a session of its own, swaps Vt on failing setup and hold paths of the functional mode and on hold paths of the shift mode, which a session of its own times (no wire moves), then splits every net over 288 ps of slew and every clock leaf with a pin over 54 ps at TT, moves registers off clock trunks, legalizes the new cells and routes again only the nets it touched and the nets at detailed routing's last markers, in sessions of its own (a stop on a pin without access point, DRT-1231, starts the routing again with that pin's net too, three times at most); `ECO_REROUTE=0` keeps every wire and only reports what would need one; `ROUTE_ITERATIONS=1 make route` stops detailed routing after its first pass, and `ROUTE_STOP=global make route` stops after global routing and its repair, with the database in `5_global.odb` |
| `make synth-units` | cells by unit, from a synthesis that keeps the units apart |
| `make views`, `make views-check` | hand-off views for integration: abstract LEF (open over the monitor keep-out on every layer that the block closes there, M1 to M7, and over the monitor corridor on M5 to M7), Liberty at SS and FF, each with a min view for hold, netlists with and without supplies, SPEF by corner, SDC by mode, GDS and the sign-off run's reports; `make views-check` reads each back against the database, counts the spare cells of both netlists by group, requires 24 bad copies to be rejected, and ends with `make views-budgets`, which prints the models' port budgets by group, the block's shapes at the monitor keep-out and corridor and the corridor's free signal tracks, and fails on a shape of a reserved layer there |
| `make views-flat`, `make views-flat-bad` | every port arc of the timing models (input setup and hold, clock to output from the max view and from the min view) against flat timing of `tnr.v` with the corner's SPEF, at SS and FF; fails on a difference over 2 ps, a missing arc, corner or section, or a session that fails. it ends with `make views-flat-bad`, which feeds it a model with one table 10 ps late and requires it to fail |
| `make scan-sim NETLIST=...` | scan shift and capture simulation of a netlist; it counts the spare cells by name and the chains that reach them |
| `make clock-report DB=...` | clock arrivals, port-register spread, SLVT share, the share of flops behind a clock gate by unit with every ungated enable group, and the spare cells by cell with their area and leakage; fails on an ungated group of four bits or more |
| `make pointer-loop DB=... SPEF_SS=... SPEF_FF=...` | worst setup and hold path of each decoder's pointer loop at SS and at FF, with levels and SLVT share; fails when the loop takes more than one cycle |
| `make image DB=... PNG=...` | layout picture of a database, with a legend of the units' colours |
| `make cases`, `make model`, `make bench TEST=workload` | test cases, Murphi models (outside CI), one bench run |
