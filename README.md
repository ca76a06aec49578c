# dsplane

`dsplane` is the depth-stencil plane split/merge unit of a desktop GPU's memory
partition, one instance in each of the 16 partitions. A split takes a packed D24S8 or
S8D24 tile of 8 by 8 pixels from the L2 slice and writes a 24-bit depth plane and a
recompressed stencil plane (clear value, 64-bit exception mask and compacted exception
bytes, or raw stencil beyond 55 exceptions). A merge reads the planes back and returns
the packed tile. A 256-tile metadata cache in two SRAM tables, a one-cycle hazard check
over 16 tiles in flight and 16 staging register files carry the traffic at one tile
every 4 cycles in each direction. The block is built flat on ASAP7 with a yield-approved
restricted cell list, at 1.40 GHz.

<img src="runs/layout.png" alt="routed dsplane, split banks along the north edge, merge banks along the south edge, tables on the east edge" width="160">

The routed block (run F1): split staging banks along the north edge, merge banks along
the south edge, the two metadata tables at mid-height on the east edge, and the
2,508 west pins of the L2 slice interface on the long west edge.

**The block is not signed off.** The open items stand in `signoff/pending` with their
figures and are summarized below.

## Targets and results

Figures come from run F1 (the CI flow on commit 90bf808: synthesis, layout through
GDS and the flow's own timing), from S2 (the sign-off command's routing, slack and
electrical checks on the same netlist laid out at commit 2de3f2f) and from S1 (the
first whole sign-off run, on an earlier synthesis before the output FIFO and reset
bypass changes). Figures that
rest on the SRAM macros use their typical-only views and are estimates.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C | 714 ps, WNS at least 0 | +19.6 ps (sign-off, extracted) | S2 |
| hold at SS and FF, 8 ps uncertainty | at least 0 | +1.9 ps at FF, +22.5 ps at SS (sign-off) | S2 |
| scan shift, 100 MHz | at least 0 | setup +452 ps, hold +1.9 ps, removal +41 ps (sign-off) | S2 |
| register clock | 250 MHz | met in both modes | S2 |
| split tile rate, every tile missing | at most 64/LANES = 4 cycles | 4.0 cycles | bench, S1 |
| merge tile rate | at most 4 cycles | 4.0 cycles | bench, S1 |
| mixed rate, slower direction | at most 128/LANES = 8 cycles | 7.23 cycles | bench, S1 |
| split latency on a hit | at most 10 cycles | 8 (10 in the worst case the interface allows) | bench, S1 |
| LANES | 8 to 16 | 16 (8 also passes the workload: 8.0, 8.0, 8.0 cycles, latency 9) | bench |
| placed instances, without tap, filler, decap | about 78,000 | 75,575 at placement, 90,465 after hold repair and routing | F1 |
| synthesized cells | at most 1.5 x 156,000 (locked) | 66,946 | F1 |
| instances outside the approved list, every stage | 0 | 0 (synthesis, tree, hold, route, fill, final) | F1 |
| SLVT share | at most 32% | 4.8% | F1 |
| outline | 2:1, long edge west, 58% | 128.79 x 257.58 um, 57.6% at floorplan | F1 |
| static IR drop per rail | at most 3% | VDD 0.81%, VSS 1.18% (estimate) | S1 |
| router violations, opens, shorts | 0 | 0, 0, 0 | F1, S2 |
| slew, capacitance, fanout, port buffers | Liberty and SDC limits | all met, both modes, every corner | S2 |
| DRC (kit deck) | no class beyond a stock block's | 343 markers on the power grid (M6 width, V7 enclosure) | S1 |
| LVS | clean | clean | S1 |
| power, workload at TT | none | 205 mW, 167 mW of it in the macro views (estimate) | S1 |

## Building and testing

The test command, which CI runs on every landing, is

    make test

It runs the project's own script tests, the sign-off command's lock, design, bench and
mutant checks on the RTL, the flow at full size through detailed routing with each
stage's figures held to `signoff/pending`, the cell list at every stage, the floorplan
and scan targets, the early sign-off run on the placed block and the equivalence proof
of the synthesized netlist. Other targets:

| target | what it does |
|---|---|
| `make synth` | synthesis at 714 ps with the approved cell list |
| `make place` | floorplan, pins, macros, grid, scan swap and stitching, placement |
| `make final` | clock tree, hold repair, routing, fill, final database |
| `make gds` | the merged GDS and the layout pictures |
| `make views` | hand-off views: GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC |
| `make signoff` | the whole block from a clean checkout, then the sign-off command |
| `make model` | the Murphi model checks of the metadata protocol (outside CI) |
| `make unit`, `make unit-leaf` | unit testbenches of the datapath and the leaf modules |
| `make sim` | the top-level testbench runs in the simulator |

Needed tools: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS
signs the block off), the synthesis, place-and-route, simulation and equivalence tools
that `tools/README.rst` names with their versions, OpenROAD and KLayout for pictures and
the GDS merge, Verilator, Python 3, and `rumur` (Debian package) for `make model`.
Everything that names those four tools stays in `tools/`.

## Where things are

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file (`rtl/files.f`) |
| `models/` | the project's own models of the three SRAM macros and of kit cells used in the RTL |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model and the Murphi models |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | one Tcl script per layout stage |
| `scripts/` | pin order, cell list, SLVT share, floorplan check, flow gates |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | the specification, interface, units, review table, model checks, integration notes |
| `runs/` | the runs table, a record of each run that decided something, pictures |
| `tools/` | tool-specific scripts and settings |

## Open items

The block is not signed off. What stands between it and SIGNOFF PASS:

- **No whole sign-off run on the current netlist yet.** S2 ran the routing, slack and
  electrical checks on it, and they pass. S1, on an earlier synthesis, also failed DRC
  with markers on the power grid (280 of M6.W.2 and 63 of V7.M7.EN.1), which the grid
  script has not been changed for, and had no `runs/signoff.csv` for the record check.
  Its removal miss in `shift`, the scan-enable slew and the two missing port buffers are
  fixed (S2). Its bench, coverage, mutant and gate-level failures came from one bench
  check and are gone on the current RTL.
- **Own scripts not written yet:** the scan-shift simulation through every chain and
  the short four-state simulation after reset that checks every control output. The
  four-state simulator runs every bench run (`make sim-poppy`) and all pass, which is
  not the same check.
- **One mutant survivor** (the bars pass; 206 s on the current bench): the core reset
  of the compactor's `sum_valid`. A test in `reset_core` resets the core in every cycle
  of a split's compaction, and the mutant still passes it, because every consumer of
  that bit is held in reset for the same cycles at the minimum reset length. It stays
  listed as a survivor.
- **8 lanes:** the split latency reaches 11 cycles in the interface's worst case
  (`signoff/pending`, `lanes8_split_latency`). The built size is 16 lanes.
- **Locked limits:** `cells = 156000` is twice the planned size, and the goals'
  comment speaks of a metadata hit where the requirements ask for the rate on misses.
  Both stand in `signoff/pending` under the project's own keys.
- The hold repair grows the block from 75,575 placed instances to 90,465 after routing.
- The RTL is not frozen, so the outline still follows the synthesized area.
