# dsplane

`dsplane` is the depth-stencil plane split/merge unit of a desktop GPU's memory
partition, one instance in each of the 16 partitions. A split takes a packed D24S8 or
S8D24 tile of 8 by 8 pixels from the L2 slice and writes a 24-bit depth plane and a
recompressed stencil plane (clear value, 64-bit exception mask and compacted exception
bytes, or raw stencil beyond 55 exceptions). A merge reads the planes back and returns
the packed tile. A 256-tile metadata cache in two SRAM tables, a one-cycle hazard check
over 16 tiles in flight and 16 staging register files carry the traffic at one tile
every 4 cycles in each direction. The block is built flat on ASAP7 with a yield-approved
restricted cell list, at 1.40 GHz, and as a 1.60 GHz speed grade in the same outline
and pins (release 1.2).

<img src="runs/layout.png" alt="dsplane floorplan: split banks along the north edge, merge banks along the south edge, the two tables on the east edge, cells grey, wires left out" width="200">

The release layout (runs S8 and R1, wires left out): the eight split staging banks along the
north edge and the eight merge banks along the south edge, each with its pin channel
(black) on its west side, the stencil and depth-state tables at mid-height on the east
edge, and the standard cells (grey) filling the rest, with the port registers in the
band along the west edge, where the 2,508 pins of the L2 slice interface sit.

## Status

Releases 1.1.1 and 1.2.1 repair the register port. In releases 1.0, 1.1 and 1.2 the
register side kept its request to the core up until the master lowered `reg_req`, so a
core reset that took effect just after a write's acknowledge let the core, once out of
reset, perform the write again, with its drain and flush, and the register kept the
value written before the reset. The register side now lowers the request when it takes
the acknowledge, and keeps `reg_ack` at 1 until `reg_req` is 0 and the core's
acknowledge has been seen to fall (`eco/reg_ack.patch`). The repair is an ECO on each
routed database that carries it, by one script (`flow/eco_reg_ack.tcl`, 8 cells): in
release 1.1's ECO on release 1.0's database, which now adds 30 cells and reroutes 59
nets as sign-off counts them, and in an ECO of its own on the grade's layout T3, which adds 8 cells and touches
15 nets. T3 itself still rebuilds byte for byte underneath. The flow's setup and hold
figures of both layouts are unchanged by it. Two new bench runs fail without the repair
and pass with it (record E2). **Release 1.0 is left as it was and keeps this fault.**
With release 1.0, software writes every register again after a core reset (integration
notes). Run R6, `make signoff` with `SIGNOFF_FLAGS=--release` in a clean clone of commit
531e3b3 with an empty `build/` and HOME, beside the locked limits, gave **SIGNOFF PASS**
on release 1.0 (30 passed), release 1.1.1 (31 passed) and release 1.2.1 (31 passed),
with the own checks, the view checks and the grade's macro estimate passing on all
three, and release 1.0's and T3's files equal to those of R5 (record R6).

Release 1.2 is the 1.60 GHz speed grade: release 1.1's function synthesized and laid
out afresh at 625 ps in release 1.0's outline, pins and pin order, beside the 1.40 GHz
releases, which `make` still rebuilds byte for byte. Its release layout, T3, times the
slow corner with SS views of the macros estimated from the kit's own flop, clocks the
macros 20 ps early instead of 40, and keeps 10 ps in hand at placement (record T3). It
has +28.1 ps of setup at SS and +6.5 ps of hold at FF at sign-off, +15.8 ps into the
macros with the estimated views, and a static drop of 1.06% of VDD and 1.96% of VSS.
The testbench now places a register write by its hold edge, the sixth `clk` edge after
the request is taken, as the interface states, so the directed run passes at every
core period from 600 to 760 ps on both releases and a core that takes one more command
fails it at every one (record B2). Run R5, `make signoff` with `SIGNOFF_FLAGS=--release`
in a clean clone of commit 993e97b with an empty `build/`, beside the locked limits,
gave **SIGNOFF PASS** on release 1.0 (30 passed), release 1.1 (31 passed) and the grade
(31 passed) in one run, with the own checks, the view checks and the grade's macro
estimate passing on all three, and all fourteen files of the three releases matching
the release digests (record R5). `make signoff` now runs the three sign-off runs one
after another, since the grade's had been killed for memory beside release 1.0's in
the earlier run R4.

Release 1.1.1, release 1.1 with the register port's repair, is the current release at
1.40 GHz. Release 1.1 adds register 6, `CONTROL`, whose bit 0
(`CACHE_OFF`) makes every metadata lookup miss, so that bring-up can tell a stale
record from a datapath fault. It is made as an ECO on the routed database of release
1.0: 21 cells added at the registers that change, no placed cell moved, 42 nets
rerouted, and the timing of release 1.0 kept (record E1). `rtl/` and the flow stay as
release 1.0 has them, and `make` rebuilds both databases from this checkout. Run R2,
`make signoff` with `SIGNOFF_FLAGS=--release` in a clean clone of commit 1162168 with
an empty `build/`, beside the locked limits, gave **SIGNOFF PASS** under the release bars on both
configurations: release 1.0 against the record of run S8 (29 checks passed, 5 not
applicable) and release 1.1 against that of run E1 (30 passed, 4 not applicable). The
own checks (scan shift, reset and clock) and the view checks pass on both databases,
which R2 rebuilt equal byte for byte to R1's and E1's.

The clock skew is now held to a budget derived from the planned tree, 52.5 ps at SS and
35 ps at FF, in place of the 30 ps that the plan first allocated before any tree
existed. The release tree's 43.8 ps (setup) and 48.3 ps (hold) at SS and 27.8 and
31.3 ps at FF are within it (specification, Timing budget, and record C1 for the
trees that showed the 30 ps could not be met). The open items are listed under "Open
items" below.

The RTL is frozen at commit a18e7b5, and the outline with it: 129.06 by 258.12 um
(33,313 um2, 2:1, long edge west, 57.6% at the floorplan).

## Targets and results

Every figure is from run R1, the clean-clone release run of commit d1678aa (release
1.0.1), unless the row names another run. R1's layout is S8's byte for byte, and its
sign-off figures equal S8's record, and R6's equal them too. Release 1.1.1's database
gives the same figures within 0.3 ps unless a row gives its own (run R6, and the table
after this one). Figures that rest on the SRAM macros use their
typical-only views and are estimates.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C | 714 ps, WNS at least 0 | +39.7 ps, TNS 0 (sign-off, extracted); +139.8 ps at TT, +189.6 ps at FF | R1 |
| hold at SS, TT and FF, 8 ps uncertainty | at least 0 | +19.4 ps at SS, +11.7 ps at TT, +6.6 ps at FF, TNS 0 | R1 |
| scan shift mode, 100 MHz | at least 0 | setup +442.6 ps at SS, hold +6.6 ps at FF | R1 |
| register clock | 250 MHz | met in both modes at every corner | R1 |
| port registers against their mean clock | within 30 ps | 15.2 ps at SS (sign-off's figure) | R1 |
| clock skew with derate past the common point | derived budget 52.5 ps at SS, 35 ps at FF (first allocation 30 ps) | 43.8 ps setup, 48.3 ps hold at SS; 27.8 and 31.3 ps at FF (over the first allocation) | R1, own check |
| macro clock offset, planned | 25 to 55 ps early at SS, 10 to 35 at FF | 47.1 ps at SS, 27.0 ps at FF | R1, own check |
| `clk` insertion delay, mean | 315 ps planned at SS | 315.9 ps at SS, 209.4 ps at FF | R1, own check |
| split tile rate, every tile missing | at most 64/LANES = 4 cycles | 4.0 cycles (also 4.0 on a column walk and a two-row walk) | R1 bench |
| merge tile rate | at most 4 cycles | 4.0 cycles (4.0 on both walks) | R1 bench |
| mixed rate, slower direction | at most 128/LANES = 8 cycles | 7.23 cycles | R1 bench |
| split latency on a hit | at most 10 cycles | 8 (10 in the worst case the interface allows) | R1 bench |
| LANES | 8 to 16 | 16 (8 also passes the workload: 8.0, 8.0, 8.0 cycles, latency 9) | bench |
| logic instances as placed, without tap, filler, decap | about 78,000 | 76,857 at placement, 80,966 after hold repair, 82,000 final | R1 |
| hold buffers | none set | 2,825 (9,409 on F2), by class in record C1 | R1 |
| synthesized cells | at most 1.5 x 156,000 (locked) | 67,266 as sign-off counts them | R1 |
| instances outside the approved list, every stage | 0 | 0 (synthesis, placement, tree, hold, route, fill, final) | R1, `check_cells.py` on each stage |
| SLVT share | at most 32% | 5.3% synthesized, 7.3% final | R1 |
| outline | 2:1, long edge west, 58% | 129.06 x 258.12 um, 57.6% at floorplan (frozen) | R1 |
| static IR drop per rail | at most 3% | VDD 2.30%, VSS 1.37% (estimate) | R1 |
| router violations, opens, shorts, antennas | 0 | 0, 0, 0, 0 (the kit has no antenna rules) | R1 |
| slew, capacitance, fanout, port buffers | Liberty and SDC limits for slew, capacitance and port buffers, no fanout limit (neither Liberty nor the SDC sets one) | slew, capacitance and port buffers met in both modes at every corner. Worst fanout 64 sinks on a signal net in all three releases, and on a clock net 64 in releases 1.0 and 1.1 and 62 in 1.2 (layout T3) | R1, fanout by `make worst-fanout` on the release DEFs |
| DRC (kit deck) | no class beyond a stock block's | none beyond a stock block's, on 68 windows in R1 and 237 of 338 (70%) in nine draws | R1, D1 |
| LVS | clean | clean (metal traced to the cells' pins; the kit has no LVS deck) | R1 |
| equivalence, synthesized and final netlist | proven | equivalent (sign-off's check, and the project's own in CI) | R1, CI |
| gate-level simulation, synthesized and final netlist | passes | 16 of 16 runs | R1 |
| coverage, lines and branches | at least 90% | 99.8%, 99.5% | R1 |
| mutants, all and control | at least 85% and 70% | 96.7%, 100% | R1 |
| scan shift through every chain | passes | 16 chains, 27,508 flops | R1, own check |
| no control output unknown after reset | passes | RTL and synthesized netlist | R1, own check |
| hand-off views | each checked as the partition uses it | LEF, Liberty (0.81 ps at most), netlist and SPEF pass | R1, view checks |
| power, workload at TT | none | 207 mW, 167 mW of it in the macro views (estimate) | R1 |

Release 1.1.1, the ECO on release 1.0's routed database (`CACHE_OFF` and the register
port's repair), against its own targets. Release 1.1's own figures (run E1) are given
where they differ.

| target | limit | measured | run |
|---|---|---|---|
| cells added, moved, nets rerouted | at most 40, 0, at most 100 | 30, 0, 59 (1.1: 21, 0, 42) | R6 |
| ports, pins, pin order, outline, placement of the start | unchanged | 0 changes each | R6 |
| setup at SS, hold at FF | at least 0 | +39.7 ps (1.0: +39.7, 1.1: +39.4), +6.6 ps (1.0: +6.6) | R6 |
| equivalence of the ECO netlist with the patched RTL | proven | equivalent (sign-off against the patched RTL's own synthesis, and the project's own proof in CI, which fails on release 1.0's netlist) | R6, CI |
| tile rates with `CACHE_OFF` at 1 | 4, 4 and 8 cycles | 4.0, 4.0 and 7.18 cycles | R6 bench |
| mutants, coverage on the patched RTL | at least 1.0's | 96.7% and 100%, 99.8% and 99.5% | R6 |
| scan shift through every chain | passes | 16 chains, 27,509 flops (`CACHE_OFF`'s register in chain 7) | R6, own check |
| a core reset after a write's acknowledge | no write performed twice | `reset_core`'s new resets pass; without the repair they fail, in sign-off's fault check too | R6, E2 |
| DRC where the ECO changed the layout, and over the die | no class beyond a stock block's | none, in all 42 windows that its 30 cells and 59 rewired nets reach, and in 296 of the die's 338 windows (88%, release 1.0's draws counted outside the ECO's windows) | R6, D1, D67 to D101 |

Release 1.2.1, the 1.60 GHz grade with the register port's repair, against its own limits
(`signoff/dsplane_fast.limits.toml`):

<img src="runs/layout_fast.png" alt="the 1.60 GHz grade's floorplan, the same macros and outline as release 1.0, cells grey, wires left out" width="150">

The grade's release layout (T3, wires left out) keeps release 1.0's floorplan and
macros. Release 1.2.1 is T3 with the repair's ECO (8 cells, 15 nets), which moves no
cell of T3. Figures are sign-off's in run R6 on release 1.2.1. Rows that name T3 or R5
are release 1.2's, from T3 before the ECO.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C | 625 ps, WNS and TNS 0 | +28.1 ps, TNS 0; +115.3 ps at TT, +160.8 ps at FF (1.2: +28.1, +115.7, +160.0) | R6 |
| hold at SS, TT and FF, 8 ps uncertainty | at least 0 | +20.4 ps at SS, +10.9 ps at TT, +6.5 ps at FF, TNS 0 | R6 |
| scan shift mode, 100 MHz; register clock, 250 MHz | at least 0 | shift setup +371.7 ps at SS (the request's crossing, 1.2: +384.5), hold +6.5 ps at FF; the register port +1,325.9 ps in, +1,276.2 ps out, through the ECO's gates (1.2: +1,411.0, +1,346.9) | R6, `scripts/path_groups.py` |
| west ports, 250 ps outside (40%) | at least 0 | +30.4 ps in (`pl_out_ready`), +63.6 ps out (1.2: +29.3, +64.7) | R6, `scripts/path_groups.py` |
| crossings and asynchronous inputs | one core period, 625 ps | +371.7 ps on the crossings, from `request` to its synchronizer, which the ECO's inverter loads (1.2: +384.5); +78.9 ps on the resets (1.2: +77.8) | R6 |
| worst path by budget group | at least 0 | register to register +28.1, macro output +308.8, to macro input +49.1 ps (as 1.2) | R6, `scripts/path_groups.py` |
| macro paths with SS and FF views estimated from the kit's flop | at least 0 (own estimate check) | +15.8 ps into the macros and +190.4 ps out of them at SS; hold +29.8 and +95.4 ps at FF | R6, `make fast-macro-estimate` |
| placement, ideal clocks | WNS at least 0 | +11.0 ps, TNS 0 | T3, flow gate |
| port registers against their mean clock | within 30 ps (sign-off: 31.25) | 9.0 ps at SS | T3, own check |
| clock skew with derate past the common point | derived budget 51.5 ps at SS, 34.5 ps at FF | 46.7 and 47.2 ps at SS, 26.3 and 27.9 ps at FF | T3, own check |
| macro clock offset | 10 to 35 ps early at SS, 0 to 20 at FF | 28.4 ps at SS, 15.3 ps at FF | T3, own check |
| outline, pins, pin order | release 1.0's | equal (frozen check: ports, pin shapes, pin order, outline) | R6 |
| static IR drop per rail, macro powers scaled by 1.60/1.40 | at most 3% | VDD 1.06%, VSS 1.96% (estimate; 3.11% of VDD before the straps moved, F2) | R6 |
| instances outside the approved list, every stage | 0 | 0 (synthesis, placement, tree, hold, route, fill, final) | T3, `check_cells.py` |
| SLVT share | at most 32% | 7.8% synthesized, 9.0% final | T3 |
| threshold-voltage mix, final | plan: LVT base, SLVT where needed, RVT where slack allows | 65,728 RVT, 9,938 LVT, 7,501 SLVT of 83,167 logic instances | T3 |
| logic instances and hold buffers | about 78,000 | 76,559 at placement, 83,167 final; 3,491 hold buffers | T3 |
| LANES, tile rates, split latency | 16; 4, 4 and 8 cycles; at most 10 | 16; 4.0, 4.0 and 7.23 cycles (4.0, 4.0 and 7.18 with `CACHE_OFF`); 8 | R6 bench |
| bench, coverage, mutants, gate simulation | pass; coverage at least 90%, mutants 85% and 70% | all 12 runs pass, `reset_core` with the resets after a write's acknowledge; lines 99.8%, branches 99.5%; mutants 96.7% and 100%; every run on both netlists from four starts | R6 |
| planted faults: one more command after a register request; the register port's repair taken out | caught | the first by the directed run's register-write check, in sign-off's fault check and at all 33 periods of `make bench-sweep`; the second by `reset_core` in sign-off's fault check and by `make bench-reset-ack` | R6, B2, E2 |
| equivalence of the final netlist with the patched copy's RTL | proven | equivalent (sign-off's check, and the project's own proof) | R6, CI |
| scan shift through every chain, reset check | pass | 16 chains, 27,509 flops; RTL and netlist pass | R6, own checks |
| router violations, DRC, LVS | 0, no class beyond a stock block's, clean | 0; no class beyond a stock block's on R6's 68 windows, and in all 30 windows that the ECO's cells and 21 rewired nets reach. Release 1.2's T3 also on R5's 68 and on 319 of 338 in 45 more draws; of the 95 windows where the moved M5 straps meet a macro, 92 drawn on T3 or on 1.2.1; clean (metal traced to the cells' pins) | R6, R5, D19 to D66, D74 to D80 |
| hand-off views | each checked as the partition uses it | LEF, Liberty, netlist and SPEF pass | R6, view checks |
| power, workload at TT | none | 236.0 mW (estimate, release 1.0: 207 mW) | R6 |
| worst fanout | none set | 64 sinks on a signal net, 62 on a clock net | T3, `make worst-fanout` |

## Building and testing

The test command, which CI runs on every landing, is

    make test

It runs the project's own script tests, the sign-off command's lock, design, bench,
mutant and coverage checks on the RTL, the flow at full size through detailed routing
with each stage's figures held to `tb/pending`, the cell list at every stage and
the planned size at placement, the floorplan and scan targets, the early sign-off run
on the placed block, the scan shift, the reset check and the clock check on the routed block, the
equivalence proofs of the synthesized and the final netlist, and release 1.1.1: the
patched model's tests and bench, the ECO on the routed database with its gates and
scan shift, and its equivalence proof, after the same proof has failed on release
1.0's netlist. Beside all of that, in a make of its own on 6 threads, it runs release
1.2.1: the 1.60 GHz grade's flow through detailed routing with its gates, the register
port's ECO on it with its gates, its early sign-off run, its pin order against release
1.0's, and the proof of its final netlist against the patched copy's RTL. It took 31
minutes on a clean clone of 531e3b3 beside the grade's sign-off run of R6 and up to five
DRC runs (run CI9). Release 1.2's CI took 25 minutes on a clean clone of 3107e02 with
nothing else running (run CI8). Other targets:

| target | what it does |
|---|---|
| `make synth` | synthesis at 714 ps with the approved cell list |
| `make place` | floorplan, pins, macros, grid, scan swap and stitching, placement |
| `make final` | clock tree, hold repair, routing, fill, final database |
| `make gds` | the merged GDS and the layout pictures |
| `make views` | hand-off views of releases 1.0, 1.1.1 and 1.2.1: GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC |
| `make check-views` | the partition's checks of the views |
| `make signoff` | releases 1.0, 1.1.1 and 1.2.1 from a clean checkout, their databases held to `runs/release_digests.sha256`, then for each the sign-off command, the own checks and the view checks, one sign-off run at a time (`SIGNOFF_FLAGS=--record` or `--release` are passed on) |
| `make eco` | release 1.1.1: the patches of `eco/` on a copy, and the ECO (`CACHE_OFF` and the register port's repair) on release 1.0's routed database, to GDS in `build/eco/flow` |
| `make eco-views`, `make eco-check-views` | release 1.1.1's hand-off views in `build/eco/views`, and their checks (`make views` builds them too) |
| `make eco-equiv`, `make eco-own-checks`, `make eco-signoff` | the ECO netlist proven equal to the patched RTL; the own checks and the whole sign-off of the ECO |
| `make fast`, `make fast-picture` | release 1.2.1: release 1.1's RTL synthesized and laid out at 625 ps with the plan of `mk/fast.mk` in `build/fast/flow` (layout T3), and the register port's ECO on it, to GDS in `build/fast/eco/flow`; the picture is T3's |
| `make fast-gates`, `make fast-own-checks`, `make fast-equiv` | the grade's flow and ECO gates, cell list and floorplan targets; its own checks at its skew budget; its final netlist proven equal to the patched copy's RTL |
| `make fast-views`, `make fast-check-views`, `make fast-signoff` | the grade's hand-off views and their checks, and its whole sign-off |
| `make own-checks` | scan shift, control outputs after reset, clock skew, insertion delay and the macro clock offset |
| `make own-macro-estimate`, `make fast-macro-estimate` | the macro paths of release 1.0 and of the grade with the macro views scaled to SS and FF like the kit's flop (an estimate, outside CI; `make signoff` runs the grade's, runs M1 and T3) |
| `make worst-fanout` | the worst fanout of each release's routed DEF, signal and clock nets apart (a figure: no fanout limit is set) |
| `make floorplan-picture` | the README's picture of the final layout without wires |
| `make model` | the Murphi model checks of the metadata protocol (outside CI) |
| `make unit`, `make unit-leaf` | unit testbenches of the datapath and the leaf modules |
| `make sim` | the top-level testbench runs in the simulator, release 1.0's on `rtl/` and `tb/` and all twelve of release 1.1 on the patched copy |
| `make bench-sweep` | the directed run at every `clk` period from 600 to 760 ps on both releases, clean and with the planted fault of the register write's hold (outside CI, record B2) |
| `make bench-reset-ack` | the core resets after and around a register write's acknowledge at 600, 625 and 714 ps, on the patched copy and on one without `eco/reg_ack.patch`, which must fail them (outside CI, record E2) |

Runs repeat exactly only at the same thread count of the flow. R1 ran as
`make signoff THREADS=8 FLOW_THREADS=8 SIGNOFF_FLAGS=--release` in a fresh clone with an
empty `build/`, and S8 as `make signoff THREADS=6 FLOW_THREADS=8 SIGNOFF_FLAGS=--record`;
both built the same layout. The grade's make always runs its flow on 6 threads. In
`make signoff` the three sign-off runs go one after another, since two side by side
passed the machine's 47 GB and one was killed (record R4); each gets `THREADS` cores, at
most all but one, which its single-threaded timing audit keeps (`SIGNOFF_JOBS`). R1 to
R4 ran two side by side at 6 cores each. The flow's rules must run on the grade's folder
only through `mk/fast.mk`'s targets: a make without the grade's settings rebuilds it
at release 1.0's (record T1). The audit takes about 40 minutes a mode on this block, and the
configuration doubles the command's time-outs for it (record A1).

Needed tools: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS
signs the block off), the synthesis, place-and-route, simulation and equivalence tools
that `tools/README.rst` names with their versions, OpenROAD and KLayout for pictures and
the GDS merge, ImageMagick for the README's picture, Verilator, Python 3, and `rumur`
(Debian package) for `make model`. Everything that names those four tools stays in
`tools/`.

## Where things are

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file (`rtl/files.f`), as release 1.0 has it |
| `eco/` | release 1.1 as patches of the RTL, testbench, reference model and design description |
| `models/` | the project's own models of the three SRAM macros and of kit cells used in the RTL |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model and the Murphi models |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | one Tcl script per layout stage, the view and clock reports |
| `scripts/` | pin order, cell list, SLVT share, floorplan, clock and view checks, flow gates |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | the specification, interface, units, review table, model checks, integration notes |
| `runs/` | the runs table, a record of each run that decided something, pictures |
| `tools/` | tool-specific scripts and settings |

## Open items

With a row in `tb/pending`, the one list of open items:

- **8 lanes** (`lanes8_split_latency`): at LANES = 8 the split latency reaches 11
  cycles in the interface's worst case, one over the 10-cycle limit. The built size is
  16 lanes, which gives 10 there and 8 on the bench.

Also open, without a row:

- **Release 1.0 keeps the register port's fault.** A core reset just after a write's
  acknowledge can make its core perform the write again (Status). Its RTL and database
  stay as released, its bench has no run of the new resets, and `make bench-reset-ack`
  shows the fault on the RTL without the repair. Releases 1.1.1 and 1.2.1 carry the
  repair.
- **The bench's 625 ps is 626 ps.** The testbench rounds half the `clk` period to 1 ps,
  so the grade's runs, `make bench-sweep` and `make bench-reset-ack` run at 626 ps
  where they name 625.
- **The grade's placement figure is fragile.** Placement repair with 10 ps in hand
  ends T3's placement at +11.0 ps by ideal clocks, but the same repair with 15 ps gave
  -62.6 ps on the metadata controller's population counts (record T3). The flow gate
  at placement will show a miss if a later change brings one back.
- **The grade's macro margin rests on an estimate.** Its flow repairs to SS views of
  the macros scaled from the kit's flop, which keep +15.8 ps into the macros (T3). The
  kit has no SS view of them.
- **The grade's DRC at the moved straps:** 3 of the 95 windows where its M5 straps
  meet a macro's pin channel or edge have not been through the deck: (9, 24), (11, 18)
  and (11, 24), at split banks 5 and 7 and in the stencil table's channel. The draw
  favours windows with signal wires: from seed 200 to 259 only 2 of 60 draws held a new
  one, and from 308 to 361 one of 50 (records D19, D33 and D70).
- **Release 1.1's run list** has no run at a second `reg_clk` phase, because it holds
  the twelve runs that a bench may have. Release 1.0's list has one (record B2), and
  `make bench-sweep` runs both releases over 33 core periods.
- **DRC markers at the macros' west edges:** the deck's own reports of D17's windows
  hold 284 `M4.S.2` and `M4.S.3` markers that the sign-off check does not list. All of
  them lie between the macros' own LEF pins (signal pins end 24 nm from the edge,
  supply pins start at 48 nm), none comes from the routing, and no router setting
  removes them (run D18). Why the check leaves them out is not known.

- **One mutant survivor**, the core reset of the compactor's `sum_valid` (mutants
  96.7% of all, 100% of control, R1). It differs only in the first cycle of a reset,
  and every register that it reaches is cleared or rewritten on that edge, so no port
  can show it after a reset of legal length.
- **DRC windows:** the deck runs on the windows that the sign-off command draws, 68 of
  the die's 338 in each run. Nine draws of release 1.0 covered 237 of them (70%), with
  no marker outside the rules that stock blocks break too (record D1). With 29 more
  draws of release 1.1.1, whose layout is 1.0's outside the ECO's windows, 296 (88%)
  have been covered (record D70). The 42 left lie over the macro rows at the north and
  south ends and along the east edge, which carry few signal wires and are seldom drawn.
- **Port-input hold buffers:** hold repair adds 2,666 buffers at port inputs and other
  D pins, whose minimum input delay is 0 against the registers' mean clock (record C1).
- **IR share:** the static drop is 2.30% of VDD (1.37% of VSS) against 3% per rail
  since the tree went to SLVT, which leaves the partition 0.7 points. The grade drops
  1.06% of VDD and 1.96% of VSS and leaves 1.04 (integration notes).
- **Skew above the first allocation:** the clock skew meets the derived budget but not
  the 30 ps first allocated (43.8 and 48.3 ps at SS). Sign-off timing carries each
  path's real skew and passes.

## Releases

Each release is named by the commit of its build inputs. Later commits of a release
change only documents, run records, comments and the list of CI's tests, and the
commit of its figures holds the README and records that report them. Tags `v1.0` and
`v1.0.1` mark the figures commits where the repository carries tags, but nothing here
relies on them.

| version | build inputs | figures | runs | verdict |
|---|---|---|---|---|
| 1.0 | 4cdd1ec | fdbd1ce | S8 (`--record`), S9 (`--release`) | S8: SIGNOFF PASS. S9: SIGNOFF FAIL on `record` alone, against the record of the earlier tree (S6) |
| 1.0.1 | d1678aa | 8f6ea4e | R1 (`--release`), S10, D1 to D8 | R1: SIGNOFF PASS under the release bars, own and view checks pass |
| 1.1 | 1162168 | 0cac42a | E1 (`--record`), R2 (`--release`) | R2: SIGNOFF PASS under the release bars on both configurations, own and view checks pass on both |
| 1.2 | d493f23 | 5bff782 | T3, F3 (`--record`), R4, R4b and R5 (`--release`), D19 to D63 | R5, on 993e97b: SIGNOFF PASS on 1.0, 1.1 and 1.2 in one run, own and view checks and the macro estimate pass on all three, digests match. R4 (figures first given in 2b92ab8): the same on 1.0 and 1.1, the grade's sign-off killed for memory; R4b: SIGNOFF PASS on the grade |
| 1.1.1 and 1.2.1 | 531e3b3 | a1d321b | E2, R6 (`--release`), D64 to D101 | R6: SIGNOFF PASS on 1.0, 1.1.1 and 1.2.1 in one run, own and view checks and the macro estimate pass on all three, digests match |

Release 1.0.1 changes no RTL, constraint or layout script. It derives the skew budget
from the planned tree (own clock check), doubles the sign-off command's time-outs for
the timing audit (record A1) and keeps the audit a core, and covers more of the die
with the DRC deck (record D1). Its database is release 1.0's byte for byte: the ODB, DEF, SPEF and netlist are equal, and the GDS differs only in its time stamps (record R1).

Release 1.1 adds `CONTROL.CACHE_OFF` as an ECO on release 1.0's routed database
(`flow/eco.tcl`, `mk/eco.mk`, the patches in `eco/`), with its own sign-off
configuration, `signoff/dsplane_eco.toml`, which freezes release 1.0's ports, pins,
outline and placement (record E1).

Release 1.2 is the 1.60 GHz grade (`mk/fast.mk`, `signoff/dsplane_fast.toml`, records
T1 to T3). Its constraints are release 1.0's, with the period from `CORE_PERIOD`, and
its flow is release 1.0's scripts with the grade's settings, which leave releases 1.0
and 1.1 byte for byte as they were (`runs/release_digests.sha256`, checked by
`make signoff`). Commit d493f23 builds its layout T3 and holds the testbench of record
B2, which all three releases are signed off with. Later commits add documents,
records, the DRC window script and script tests, and run `make signoff`'s three
sign-off runs one after another (993e97b, the commit of run R5).

Releases 1.1.1 and 1.2.1 add the register port's repair, `eco/reg_ack.patch`, as an ECO
on each of the two routed databases (`flow/eco_reg_ack.tcl`, record E2). Release
1.1.1's ECO makes release 1.1's edits and then the repair on release 1.0's database.
Release 1.2.1 builds T3 as release 1.2 did, from `rtl/` with `eco/rtl.patch` alone, and
makes the repair on it in `build/fast/eco`. Release 1.0's and T3's files are unchanged,
and `runs/release_digests.sha256` adds the grade's ECO database. Release 1.0 is not
repaired.

A release contains:

- the RTL, its testbench, the reference model and the model checks
- the constraints of both modes and the layout scripts, from synthesis to GDS
- `make views`, which builds the hand-off views (GDS, LEF, Liberty at SS and FF,
  final netlist, SPEF, SDC of both modes) and `make check-views`, which checks them
- the pin-order and cell-list scripts (`scripts/pin_order.py`, `scripts/cell_list.py`)
- the specification, interface, design review and integration notes in `doc/`, and
  the run records in `runs/`
