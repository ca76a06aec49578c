B1, T1 and F1: the 1.60 GHz grade's budget and first layout
===========================================================

B1 is the sign-off command's timing alone (``signoff run signoff/dsplane.toml --only
slack``) on release 1.0's database, rebuilt from the landed commit on a new machine.
Its slack table, sorted into the budget's path
groups by ``scripts/path_groups.py``, gave the worst path of each group for the
restated budget (specification, "Timing budget at 1.60 GHz"). T1 is the grade's first
layout, ``make fast`` at 6 threads with the plan of ``mk/fast.mk`` (625 ps, synthesis
without RVT, macro offset 40 ps, margins as release 1.0). F1 was the first sign-off run
of T1 with ``--record``.

Release 1.0's groups (B1)
-------------------------

.. code-block:: text

   group                        ends  slack_ps  worst path
   register to register        52345      41.9  u_meta_ctrl.act_victim[2]$_DFF_P_/QN -> u_meta_ctrl.u_wb_queue.out_data[159]$_DFF_P_/D
   macro output to register     1132     413.0  u_meta_ctrl.u_stencil_table.u_ram/rd_out[39] -> u_meta_ctrl.u_stencil_table.rdata[39]$_DFF_P_/D
   register to macro input      1424      50.7  u_split_ctrl.fill_pointer[1]$_SDFF_PP0_/QN -> u_split_stage.u_bank_1/raddr_in[2]
   west input                   1354      39.7  pl_out_ready -> u_line_fifo.out_mask[23]$_SDFFE_PP0P_/D
   west output                  1324      84.7  u_beat_fifo.out_data[355]$_DFF_P_/QN -> pk_out_data[355]

The figures equal those of the release layout (run S10). At 625 ps the first, third
and fourth groups would miss by 47.1, 38.3 and 14.3 ps, and the count of valid cache
entries (+45.3 ps) by 43.7 ps.

The grade's layout (T1)
-----------------------

Synthesis at 625 ps without RVT gave 67,604 cells, 91.9% LVT and 7.8% SLVT, and
reported the clock met by its layout estimate. Repair at placement then traded
threshold voltage against slack (36,642 instances changed flavour), which took most
cells back to RVT, and the tree and hold stages took SLVT where paths needed it.

.. list-table::
   :header-rows: 1

   * - Stage (setup and hold at SS, hold at FF, ps)
     - Release 1.0 (R1's flow)
     - The grade (T1)
   * - placement, ideal clocks
     - met
     - -6.0 setup (TNS -23.4)
   * - clock tree
     - +12.9, hold -44.7, -39.9 before repair
     - +8.0, hold -42.1, -38.6 before repair
   * - hold repair
     - +12.9, +21.2, +7.3
     - +7.2, +19.3, +6.3
   * - global route, after its repair
     - +29.4, +19.9, +7.1
     - +12.2, +22.8, +7.3
   * - final (flow's own timing)
     - +35.2, +19.3, +6.6
     - +8.8, +22.8, +6.6
   * - insertion delay at SS, min/mean/max
     - 300.4/315.9/325.8
     - 289.1/304.2/315.0
   * - router violations, overflow
     - 0, 0
     - 0, 0

.. list-table::
   :header-rows: 1

   * - Instances (without tap, filler, decap)
     - Release 1.0
     - The grade
   * - synthesized
     - 67,266 (88.2% RVT, 5.3% SLVT)
     - 67,586 (0.3% RVT, 91.9% LVT, 7.8% SLVT)
   * - placed
     - 76,857
     - 76,467
   * - final
     - 82,000: 70,082 RVT, 5,950 LVT, 5,968 SLVT (7.3%)
     - 83,149: 65,692 RVT, 8,920 LVT, 8,537 SLVT (10.3%)
   * - scan flops, final
     - 26,589 RVT, 696 LVT, 223 SLVT
     - 24,660 RVT, 2,257 LVT, 592 SLVT
   * - hold buffers
     - 2,825
     - 3,551

Hold buffers by the class of the endpoints that they feed (``5_hold_buffers.rpt``):

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.0, buffers (endpoints)
     - The grade, buffers (endpoints)
   * - register inputs behind short paths and port inputs
     - 2,666 (933)
     - 3,277 (1,286)
   * - macro inputs
     - 95 (94)
     - 168 (225)
   * - scan inputs, within one clock gate's run
     - 47 (46)
     - 89 (67)
   * - scan inputs, between runs and from scan ports
     - 13 (6)
     - 12 (7)
   * - synchronizers
     - 4 (2)
     - 6 (3)

The faster launch flops account for the rise: 23% more buffers at register inputs and
port inputs, and 77% more at the macro inputs, as the review of the budget expected
(design review row 42). The paths that the budget named met at sign-off as given in
the specification, and the own checks passed on T1: the scan shift through all 16
chains (27,509 flops), the reset check on the patched RTL and the grade's netlist, and
the clock check at the grade's budget (skew 43.8 and 44.3 ps at SS against 51.5, 30.0
and 29.9 ps at FF against 34.5, port registers within 15.1 ps, macro offset -44.9 ps
at SS and -27.5 ps at FF). The view checks, the equivalence of the final netlist with
release 1.1's RTL (23 s) and the early sign-off run on the placed block passed too.

The placement stage ends 6 ps short by ideal clocks, at the line FIFO's clock gate
enables, and the repair behind the tree recovers it. It stands in ``tb/pending``
as ``flow_setup_fast_place``.

What went wrong (F1)
--------------------

F1 ran for 27 minutes. Its timing, equivalence, frozen, LVS and routing checks passed,
with the slacks that the specification gives. Its bench then failed on the directed run
(see record F2, which explains it). While it ran, the README's picture was drawn with
the flow's own make target on the grade's folder, without the grade's settings. The
flow's stamps saw the settings change and rebuilt the whole folder with release 1.0's
constraints, under the running check. F1 was stopped, since its later checks could have
read either layout. ``make fast-picture`` now draws the grade through the grade's own
make. ``make fast`` then rebuilt T1: its figures came out the same to the last digit
and the GDS stage saw the same DEF content, so T1 stands, and F2 is its sign-off run.
