T3: the grade's margin into the macros, and its placement
=========================================================

Run M1 timed the grade's release layout (T2) with SS views of the macros estimated
from the kit's flop, and found the inputs of the stencil table's RAM 5.4 ps short at SS,
while the macro outputs kept +207 ps and hold into the macros at FF kept +29.6 ps. T2
also ended its placement 4.4 ps short by ideal clocks. T3 is the grade's new layout,
laid out again from synthesis with three changes in ``mk/fast.mk``: the macro clock
offset is 20 ps instead of 40, repair times the slow corner with the estimated macro
views, and placement repair keeps 10 ps in hand. The netlist from synthesis is the same
as T2's byte for byte, and so are the floorplan, the pins and the power grid.

The macro margin
----------------

The first idea was the offset alone. Clocking the macros 40 ps early takes that time
from the paths into the macros and gives it to the paths out of them, and the outputs
have far more than they need. With 20 ps, the stencil table's address gained what we
expected, but the worst macro input did not move. Repair had left a spread of macro
inputs between +20 and +45 ps with the kit's views, all met and so never worked on, and
the new worst came from that spread (a staging bank's ``ren_in``, a depth table's
``wd_in``). Every macro input needs about 28 ps more than the kit's view asks, because
the estimated setup is 1.57 times the typical one and the estimated input transition
1.68 times. The repair must see that, so the grade's flow now reads the estimated SS
views for its slow corner. ``scripts/macro_estimate.py views --library-suffix`` writes
them with a library name of their own, since the fast corner still reads the kit's
views beside them. At FF we keep the kit's views, whose hold at the macro inputs is the
longer of the two (+17.2 ps against +29.8 ps with the estimate).

Each trial is the whole grade flow from synthesis at 6 threads, followed by
``make fast-macro-estimate``. Slacks are in ps. The kit's figures use the SDC's 10%
macro derate, the estimated ones the check's 5%.

.. list-table::
   :header-rows: 1

   * - Layout
     - Offset
     - Repair's SS macro views
     - Placement margin
     - Into the macros at SS, kit
     - Into the macros at SS, estimate
     - Out of the macros at SS, estimate
     - Hold into the macros at FF, kit
     - Hold into the macros at FF, estimate
   * - T2 (run M1)
     - 40
     - kit
     - 0
     - +23.0
     - -5.4
     - +207.1
     - +17.0
     - +29.6
   * - trial 1
     - 20
     - kit
     - 10
     - +24.5
     - -3.9
     - +189.1
     - +16.8
     - +29.4
   * - trial 2
     - 20
     - kit
     - 15
     - +20.4
     - -8.0
     - +186.9
     - +14.9
     - +27.5
   * - trial 3
     - 20
     - estimated
     - 15
     - +39.5
     - +11.1
     - +195.5
     - +17.2
     - +29.8
   * - trial 4
     - 40
     - estimated
     - 10
     - +40.0
     - +11.6
     - +217.9
     - +17.2
     - +29.8
   * - T3
     - 20
     - estimated
     - 10
     - +44.2
     - +15.8
     - +190.4
     - +17.2
     - +29.8

With the estimated views the inputs pass in every trial. At 20 ps they keep 4.2 ps more
than at 40 ps (T3 against trial 4, both from the same placement), and the outputs keep
+190 ps, so T3 keeps 20 ps. By the tree's own report, before routing, the 34 macro
clock pins arrive 16.3 to 30.4 ps before the registers' mean at SS (mean 22.0) and 0.3
to 17.2 ps before it at FF (mean 8.9). The own clock check on the routed tree gives a
mean offset of 28.4 ps at SS and 15.3 ps at FF. The
tree's window for a pin is now -45 to -5 ps at SS and -30 to +5 ps at FF, since at FF a
pin can come level with the mean and hold repair then covers it. The own clock check
holds the mean to -35 to -10 ps at SS and -20 to 0 ps at FF.

The placement
-------------

T2's placement report named ``u_meta_ctrl.dirty_count[5]`` at -4.4 ps, not a clock gate.
It is the sum of the sixteen dirty-line counts, 13 stages of full adders and majority
gates with 473 ps of logic. The repair itself ended at -2.4 ps on the enables of the
west FIFOs' clock gates (``u_line_fifo.store[*].u_gate``), which it times against the
early clock that the tree will give the gates, about 150 ps ahead of the registers at
SS in T2's tree. The timing report at placement does not see that early clock and
found those enables at +159 ps. The repair left the population counts within a few ps
of zero, and detailed placement moved them below it. The enable logic is five
stages from ``pl_out_ready`` and is not the cause. The cure is a margin for the
legalizing moves, given to placement repair alone (``PLACE_SETUP_MARGIN``, 10 ps in
the grade, and release 1.0's setup margin elsewhere).

.. list-table::
   :header-rows: 1

   * - Layout
     - Placement margin
     - Repair's SS macro views
     - WNS at placement, ideal clocks
     - TNS at placement
   * - T2
     - 0
     - kit
     - -4.4
     - -8.9
   * - trial 1
     - 10
     - kit
     - -5.1
     - -15.2
   * - trial 2
     - 15
     - kit
     - +20.2
     - 0
   * - trial 3
     - 15
     - estimated
     - -62.6
     - -858.2
   * - T3 and trial 4
     - 10
     - estimated
     - +11.0
     - 0

The repair's outcome moves a long way with its margin. With 15 ps and the estimated
views it gave up with the population counts 51 ps short, after resizing 35,591 cells,
and with 10 ps and the kit's views it ended 5 ps short. The
grade's tree and the repairs behind it recovered every trial (flow WNS at SS after
routing +6.8 to +16.2 ps), so this is a weakness of the placement figure, not of the
layout. T3 meets at placement, and the ``flow_setup_fast_place`` row is gone from
``tb/pending``. A change to the netlist or to the placement settings can bring the
miss back, and the flow gate at placement will then say so.

T3's flow figures
-----------------

``make fast-gates`` passes on T3. The flow's own timing of the routed block, with the
estimated views at SS:

.. code-block:: text

   setup_wns_ss_ps 15.8        hold_wns_ss_ps 20.7
   setup_wns_ff_ps 165.1       hold_wns_ff_ps 5.4
   latency_clk_ss_ps 280.0 293.2 302.2     skew_clk_ss_ps 22.3
   latency_clk_ff_ps 185.7 195.3 203.5     skew_clk_ff_ps 17.8

Sign-off of T3 (run F3)
-----------------------

F3 is ``signoff run signoff/dsplane_fast.toml --record`` on T3 in the working build,
which wrote the grade's rows of ``runs/signoff.csv``. It gave SIGNOFF PASS, 30 checks
passed, in about 75 minutes beside the DRC draws of record D19. By budget group
(``scripts/path_groups.py`` on its timing at SS):

.. code-block:: text

   group                        ends  slack_ps
   register to register        52416      28.1
   macro output to register     1132     308.8
   register to macro input      1424      49.1
   west input                   1354      29.3
   west output                  1324      64.7

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - T2 (run R3)
     - T3 (run F3)
   * - Setup at SS, TT, FF
     - +21.2, +111.7, +158.6
     - +28.1, +115.7, +160.0
   * - Hold at SS, TT, FF
     - +17.8, +11.2, +4.6
     - +20.4, +10.9, +6.5
   * - Into the macros at SS (kit's views)
     - +28.5
     - +49.1
   * - Static drop, VDD and VSS
     - 1.11%, 2.14%
     - 1.06%, 1.96%
   * - Power, workload at TT
     - 236.5 mW
     - 236.0 mW
   * - Cell area
     - 15,870 um2
     - 15,912 um2
   * - Wire length
     - 868 mm
     - 898 mm

Not checked
-----------

The estimated views are a scaling of the typical ones by the kit's flop, not a
characterization of the macros. The trials were not signed off, only T3 is.
