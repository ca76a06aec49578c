D19 to D32: the DRC deck at the grade's moved M5 straps
========================================================

The 1.60 GHz grade places the core's M5 straps 0.42 um from the core's west edge,
where releases 1.0 and 1.1 use 1.35 um (record T2). Each net has a strap every 5.4 um,
VSS at x = 1.50 + 5.4k um and VDD 2.7 um east of it. The straps now stand in new
places against the macros, and the grade's release run checked only 68 of the die's
338 DRC windows. We ran the sign-off command's DRC check on further draws of the
grade's layout, taking first the windows where the moved straps meet a macro.

Target windows
--------------

A target window is a grid window in which a core M5 strap crosses a macro's pin
channel, or passes within 2.0 um of a macro's outline. The pin channel is the 5.0 um
strip beside the macro's pin edge, over the macro's full height (``pin_channel`` in
``flow/settings.tcl``). Every bank and both tables have their pins on their west edge.
Near an outline the straps stop at the banks' north and south edges, 0.08 to 1.48 um
short of them, and a few run beside a bank's east side. The macros' own M5 straps
(1.08 um pitch over each macro) did not move and are not counted.

``scripts/drc_windows.py`` lists these windows from the DEF, with the macros'
outlines and pin sides taken from their LEFs. It tells the core straps from the
macros' own by their place on the 2.7 um step from the core's west edge, and it stops
when it finds no strap there:

.. code-block:: text

   python3 scripts/drc_windows.py --die 129.06 258.12 --windows 338 --window 10 \
       --targets-from-def build/fast/flow/6_final.def --lef-dir $FLOW_HOME/platforms/asap7/lef \
       --strap-offset 0.42 D19=OUT_101 D20=OUT_102 ...

It finds 53 strap segments on the core grid and 95 target windows:

.. list-table::
   :header-rows: 1

   * - Where
     - Windows
   * - channels and north edges of the merge banks (rows 0 to 3)
     - 35
   * - channels and south edges of the split banks (rows 22 to 25)
     - 35
   * - channel and edges of the depth table (columns 11 and 12, rows 6 to 10)
     - 6
   * - channel and edges of the stencil table (columns 10 to 12, rows 10 to 19)
     - 20, with window (11, 10) shared with the depth table

Seeds
-----

The draw cannot be chosen, so we started seeds 101 upwards and placed each run's cuts
(``drc/window*.gds``, all written within about three minutes) on the grid with
``window_centres``, as for D17. Each run was compared with the runs kept so far. We
kept a run whose draw held at least three target windows that no kept run had drawn,
and also seeds 113 and 114, which brought the coverage past release 1.0's 237 windows.
All other runs were stopped at the screen. At most three runs went at once, each with
3 threads (``signoff run signoff/dsplane_fast.toml --only drc --seed N --out OUT_N -j 3``).
Seeds 124 and 125 held two new targets each and were kept, since no further run could
be started after them.

.. list-table::
   :header-rows: 1

   * - Seeds
     - Outcome
   * - 101, 102, 103, 104, 107, 108, 110, 113, 114, 115, 118, 121, 124, 125
     - kept and finished, runs D19 to D32 in that order
   * - 105, 106, 109, 111, 112, 116, 117, 119, 120, 122, 123
     - stopped at the screen, after their cuts were written

Result
------

Every one of the 14 runs passed. The deck found no marker outside the rules that stock
blocks break too in any of its windows. A run took 1,000 to 1,280 s, with other jobs on
the machine. Each ``report.json`` names the same DEF and GDS, those of the grade's release layout,
T3: the DEF's sha256 (``6c25a837...``) is the one in ``release_digests.sha256``, which
release run R4 rebuilt from a clean clone.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1235 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x34, fakeram_256x128, fakeregfile_128x64
           note: the deck ran on 68 of the die's 338 windows; --seed draws others
           note: 52273 markers lie in 13 rules that stock blocks break too, and are not judged

.. code-block:: text

   die 129.06 x 258.12 um, windows of 9.93 x 9.93 um, grid 13 x 26
   run         windows      new  judged markers  stock markers   drc
   D19              68       68               0          52273  pass
   D20              68       53               0          52904  pass
   D21              68       32               0          53781  pass
   D22              68       29               0          52385  pass
   D23              68       20               0          52831  pass
   D24              68       20               0          53615  pass
   D25              68        7               0          53470  pass
   D26              68        7               0          54068  pass
   D27              68        7               0          53688  pass
   D28              68        8               0          54118  pass
   D29              68        7               0          52631  pass
   D30              68        5               0          52919  pass
   D31              68        3               0          52310  pass
   D32              68        5               0          51017  pass
   map, north at the top: # covered, . not covered, * target covered, o target not covered
   ##**.ooo.o*o.
   ##**.o*o#o*o#
   ##*o.***#*oo.
   ##******o****
   #############
   #############
   #.########**o
   #.########*o.
   #########.oo.
   ##########**.
   ##########*o#
   ##########*o.
   ##########*o.
   ##########*o.
   ####.#####*o.
   ###########*#
   ###########*.
   ###########*.
   ###########*#
   ###########*o
   #############
   #############
   ##o*********o
   ##**#oo*.ooo.
   ##oo.ooo.**o.
   ##*o.*o*.o*o.
   covered by at least one run: 271 of 338 windows (80%)

Together the 14 draws covered 271 of the 338 windows (80%), against 237 for release
1.0's nine draws, and 55 of the 95 target windows. The stock markers of a run fall in 12 to 14 rules,
those of D1 to D8 and ``GATE.ACTIVE.S.4`` (2 markers in each of D19, D21, D24, D29
and D30).

Over all 25 draws, the kept and the stopped, a target window was drawn 1.9 times on
average and any other window 6.3 times. The draw is weighted towards windows with
more signal wires, and most of a target window is macro, pin channel or bank edge,
which carry few. Seven of the 40 target windows left were drawn by a stopped run
(``(2, 1)`` by 105, ``(2, 3)`` by 123, ``(7, 25)`` and ``(11, 12)`` by 122,
``(8, 22)`` by 120, ``(10, 17)`` by 106 and 116, ``(11, 17)`` by 116), and the other
33 by no draw at all. They lie at the merge banks (rows 0 to 3), at the split banks
(rows 22 to 25), in the stencil table's channel (columns 10 and 11), and at the east
ends of the macros (``(12, 3)``, ``(12, 6)``, ``(12, 19)``).

Target windows and the runs that drew them
------------------------------------------

The runs are named as in the table above.

.. code-block:: text

   target windows: 95, covered 55
   column  row          x (um)          y (um)  drawn by     meets
        2    0   19.86-29.78      0.00-9.93     D28          u_merge_stage.u_bank_0 pin channel (straps VSS 23.10)
        2    1   19.86-29.78      9.93-19.86    -            u_merge_stage.u_bank_0 pin channel (straps VSS 23.10)
        2    2   19.86-29.78     19.86-29.78    D32          u_merge_stage.u_bank_0 pin channel (straps VSS 23.10)
        2    3   19.86-29.78     29.78-39.71    -            u_merge_stage.u_bank_0 edge; u_merge_stage.u_bank_0 pin channel (straps VDD 25.80, VSS 23.10, VSS 28.50)
        2   22   19.86-29.78    218.41-228.34   D20,D25,D26,D27 u_split_stage.u_bank_0 edge; u_split_stage.u_bank_0 pin channel (straps VDD 25.80, VSS 23.10, VSS 28.50)
        2   23   19.86-29.78    228.34-238.26   D23          u_split_stage.u_bank_0 pin channel (straps VSS 23.10)
        2   24   19.86-29.78    238.26-248.19   D22          u_split_stage.u_bank_0 pin channel (straps VSS 23.10)
        2   25   19.86-29.78    248.19-258.12   D28          u_split_stage.u_bank_0 pin channel (straps VSS 23.10)
        3    0   29.78-39.71      0.00-9.93     -            u_merge_stage.u_bank_1 pin channel (straps VDD 36.60)
        3    1   29.78-39.71      9.93-19.86    -            u_merge_stage.u_bank_1 pin channel (straps VDD 36.60)
        3    2   29.78-39.71     19.86-29.78    D29,D32      u_merge_stage.u_bank_1 pin channel (straps VDD 36.60)
        3    3   29.78-39.71     29.78-39.71    D21,D23,D26,D31 u_merge_stage.u_bank_0 edge; u_merge_stage.u_bank_1 edge; u_merge_stage.u_bank_1 pin channel (straps VDD 31.20, VDD 36.60, VSS 33.90, VSS 39.30)
        3   22   29.78-39.71    218.41-228.34   D28          u_split_stage.u_bank_0 edge; u_split_stage.u_bank_1 edge; u_split_stage.u_bank_1 pin channel (straps VDD 31.20, VDD 36.60, VSS 33.90, VSS 39.30)
        3   23   29.78-39.71    228.34-238.26   -            u_split_stage.u_bank_1 pin channel (straps VDD 36.60)
        3   24   29.78-39.71    238.26-248.19   D32          u_split_stage.u_bank_1 pin channel (straps VDD 36.60)
        3   25   29.78-39.71    248.19-258.12   D22,D28      u_split_stage.u_bank_1 pin channel (straps VDD 36.60)
        4    3   39.71-49.64     29.78-39.71    D20,D24      u_merge_stage.u_bank_1 edge (straps VDD 42.00, VDD 47.40, VSS 44.70)
        4   22   39.71-49.64    218.41-228.34   D23,D31      u_split_stage.u_bank_1 edge (straps VDD 42.00, VDD 47.40, VSS 44.70)
        5    0   49.64-59.57      0.00-9.93     D20          u_merge_stage.u_bank_2 pin channel (straps VSS 50.10)
        5    1   49.64-59.57      9.93-19.86    -            u_merge_stage.u_bank_2 pin channel (straps VSS 50.10)
        5    2   49.64-59.57     19.86-29.78    -            u_merge_stage.u_bank_2 pin channel (straps VSS 50.10)
        5    3   49.64-59.57     29.78-39.71    D22,D23,D29  u_merge_stage.u_bank_2 edge; u_merge_stage.u_bank_2 pin channel (straps VDD 52.80, VDD 58.20, VSS 50.10, VSS 55.50)
        5   22   49.64-59.57    218.41-228.34   D22,D30      u_split_stage.u_bank_2 edge; u_split_stage.u_bank_2 pin channel (straps VDD 52.80, VDD 58.20, VSS 50.10, VSS 55.50)
        5   23   49.64-59.57    228.34-238.26   D19          u_split_stage.u_bank_2 pin channel (straps VSS 50.10)
        5   24   49.64-59.57    238.26-248.19   -            u_split_stage.u_bank_2 pin channel (straps VSS 50.10)
        5   25   49.64-59.57    248.19-258.12   -            u_split_stage.u_bank_2 pin channel (straps VSS 50.10)
        6    0   59.57-69.49      0.00-9.93     -            u_merge_stage.u_bank_3 pin channel (straps VDD 63.60)
        6    1   59.57-69.49      9.93-19.86    -            u_merge_stage.u_bank_3 pin channel (straps VDD 63.60)
        6    2   59.57-69.49     19.86-29.78    -            u_merge_stage.u_bank_3 pin channel (straps VDD 63.60)
        6    3   59.57-69.49     29.78-39.71    D20,D26,D27  u_merge_stage.u_bank_2 edge; u_merge_stage.u_bank_3 edge; u_merge_stage.u_bank_3 pin channel (straps VDD 63.60, VDD 69.00, VSS 60.90, VSS 66.30)
        6   22   59.57-69.49    218.41-228.34   D22          u_split_stage.u_bank_2 edge; u_split_stage.u_bank_3 edge; u_split_stage.u_bank_3 pin channel (straps VDD 63.60, VDD 69.00, VSS 60.90, VSS 66.30)
        6   23   59.57-69.49    228.34-238.26   D30          u_split_stage.u_bank_3 pin channel (straps VDD 63.60)
        6   24   59.57-69.49    238.26-248.19   D22          u_split_stage.u_bank_3 pin channel (straps VDD 63.60)
        6   25   59.57-69.49    248.19-258.12   -            u_split_stage.u_bank_3 pin channel (straps VDD 63.60)
        7    0   69.49-79.42      0.00-9.93     D25          u_merge_stage.u_bank_4 pin channel (straps VSS 77.10)
        7    1   69.49-79.42      9.93-19.86    -            u_merge_stage.u_bank_4 pin channel (straps VSS 77.10)
        7    2   69.49-79.42     19.86-29.78    D19          u_merge_stage.u_bank_4 pin channel (straps VSS 77.10)
        7    3   69.49-79.42     29.78-39.71    D24,D28      u_merge_stage.u_bank_3 edge; u_merge_stage.u_bank_4 pin channel (straps VDD 74.40, VSS 71.70, VSS 77.10)
        7   22   69.49-79.42    218.41-228.34   D22,D23      u_split_stage.u_bank_3 edge; u_split_stage.u_bank_4 pin channel (straps VDD 74.40, VSS 71.70, VSS 77.10)
        7   23   69.49-79.42    228.34-238.26   D29          u_split_stage.u_bank_4 pin channel (straps VSS 77.10)
        7   24   69.49-79.42    238.26-248.19   -            u_split_stage.u_bank_4 pin channel (straps VSS 77.10)
        7   25   69.49-79.42    248.19-258.12   -            u_split_stage.u_bank_4 pin channel (straps VSS 77.10)
        8    3   79.42-89.35     29.78-39.71    D23,D25      u_merge_stage.u_bank_4 edge (straps VDD 79.80, VDD 85.20, VSS 82.50, VSS 87.90)
        8   22   79.42-89.35    218.41-228.34   -            u_split_stage.u_bank_4 edge (straps VDD 79.80, VDD 85.20, VSS 82.50, VSS 87.90)
        9    0   89.35-99.28      0.00-9.93     -            u_merge_stage.u_bank_5 pin channel (straps VDD 90.60)
        9    1   89.35-99.28      9.93-19.86    D29          u_merge_stage.u_bank_5 pin channel (straps VDD 90.60)
        9    2   89.35-99.28     19.86-29.78    -            u_merge_stage.u_bank_5 pin channel (straps VDD 90.60)
        9    3   89.35-99.28     29.78-39.71    D19,D27,D29  u_merge_stage.u_bank_5 edge; u_merge_stage.u_bank_5 pin channel (straps VDD 90.60, VDD 96.00, VSS 93.30, VSS 98.70)
        9   22   89.35-99.28    218.41-228.34   D24,D26,D29  u_split_stage.u_bank_5 edge; u_split_stage.u_bank_5 pin channel (straps VDD 90.60, VDD 96.00, VSS 93.30, VSS 98.70)
        9   23   89.35-99.28    228.34-238.26   D31          u_split_stage.u_bank_5 pin channel (straps VDD 90.60)
        9   24   89.35-99.28    238.26-248.19   -            u_split_stage.u_bank_5 pin channel (straps VDD 90.60)
        9   25   89.35-99.28    248.19-258.12   -            u_split_stage.u_bank_5 pin channel (straps VDD 90.60)
       10    0   99.28-109.20     0.00-9.93     D20          u_merge_stage.u_bank_5 edge; u_merge_stage.u_bank_6 pin channel (straps VDD 101.40, VSS 104.10)
       10    1   99.28-109.20     9.93-19.86    D31          u_merge_stage.u_bank_5 edge; u_merge_stage.u_bank_6 pin channel (straps VDD 101.40, VSS 104.10)
       10    2   99.28-109.20    19.86-29.78    -            u_merge_stage.u_bank_5 edge; u_merge_stage.u_bank_6 pin channel (straps VDD 101.40, VSS 104.10)
       10    3   99.28-109.20    29.78-39.71    D28,D30      u_merge_stage.u_bank_5 edge; u_merge_stage.u_bank_6 edge; u_merge_stage.u_bank_6 pin channel (straps VDD 101.40, VDD 106.80, VSS 104.10)
       10   11   99.28-109.20   109.20-119.13   D20,D24,D30,D31,D32 u_meta_ctrl.u_stencil_table.u_ram pin channel (straps VDD 106.80)
       10   12   99.28-109.20   119.13-129.06   D19,D20,D22,D32 u_meta_ctrl.u_stencil_table.u_ram pin channel (straps VDD 106.80)
       10   13   99.28-109.20   129.06-138.99   D25,D31      u_meta_ctrl.u_stencil_table.u_ram pin channel (straps VDD 106.80)
       10   14   99.28-109.20   138.99-148.92   D22,D30      u_meta_ctrl.u_stencil_table.u_ram pin channel (straps VDD 106.80)
       10   15   99.28-109.20   148.92-158.84   D22          u_meta_ctrl.u_stencil_table.u_ram pin channel (straps VDD 106.80)
       10   16   99.28-109.20   158.84-168.77   D24,D26,D29  u_meta_ctrl.u_stencil_table.u_ram pin channel (straps VDD 106.80)
       10   17   99.28-109.20   168.77-178.70   -            u_meta_ctrl.u_stencil_table.u_ram pin channel (straps VDD 106.80)
       10   18   99.28-109.20   178.70-188.63   D20,D25,D26  u_meta_ctrl.u_stencil_table.u_ram pin channel (straps VDD 106.80)
       10   19   99.28-109.20   188.63-198.55   D21,D26,D27  u_meta_ctrl.u_stencil_table.u_ram pin channel (straps VDD 106.80)
       10   22   99.28-109.20   218.41-228.34   D30          u_split_stage.u_bank_5 edge; u_split_stage.u_bank_6 edge; u_split_stage.u_bank_6 pin channel (straps VDD 101.40, VDD 106.80, VSS 104.10)
       10   23   99.28-109.20   228.34-238.26   -            u_split_stage.u_bank_5 edge; u_split_stage.u_bank_6 pin channel (straps VDD 101.40, VSS 104.10)
       10   24   99.28-109.20   238.26-248.19   D28          u_split_stage.u_bank_5 edge; u_split_stage.u_bank_6 pin channel (straps VDD 101.40, VSS 104.10)
       10   25   99.28-109.20   248.19-258.12   D19,D29      u_split_stage.u_bank_5 edge; u_split_stage.u_bank_6 pin channel (straps VDD 101.40, VSS 104.10)
       11    0  109.20-119.13     0.00-9.93     -            u_merge_stage.u_bank_6 edge; u_merge_stage.u_bank_7 edge; u_merge_stage.u_bank_7 pin channel (straps VDD 117.60, VSS 114.90)
       11    1  109.20-119.13     9.93-19.86    -            u_merge_stage.u_bank_6 edge; u_merge_stage.u_bank_7 edge; u_merge_stage.u_bank_7 pin channel (straps VDD 117.60, VSS 114.90)
       11    2  109.20-119.13    19.86-29.78    -            u_merge_stage.u_bank_6 edge; u_merge_stage.u_bank_7 edge; u_merge_stage.u_bank_7 pin channel (straps VDD 117.60, VSS 114.90)
       11    3  109.20-119.13    29.78-39.71    D21,D22,D23  u_merge_stage.u_bank_6 edge; u_merge_stage.u_bank_7 edge; u_merge_stage.u_bank_7 pin channel (straps VDD 112.20, VDD 117.60, VSS 109.50, VSS 114.90)
       11    6  109.20-119.13    59.57-69.49    D22,D27,D32  u_meta_ctrl.u_depth_table.u_ram edge; u_meta_ctrl.u_depth_table.u_ram pin channel (straps VDD 117.60, VSS 114.90)
       11    7  109.20-119.13    69.49-79.42    D25,D30      u_meta_ctrl.u_depth_table.u_ram edge; u_meta_ctrl.u_depth_table.u_ram pin channel (straps VDD 117.60, VSS 114.90)
       11    8  109.20-119.13    79.42-89.35    D24,D26      u_meta_ctrl.u_depth_table.u_ram edge; u_meta_ctrl.u_depth_table.u_ram pin channel (straps VDD 117.60, VSS 114.90)
       11    9  109.20-119.13    89.35-99.28    D21,D30,D32  u_meta_ctrl.u_depth_table.u_ram edge; u_meta_ctrl.u_depth_table.u_ram pin channel (straps VDD 117.60, VSS 114.90)
       11   10  109.20-119.13    99.28-109.20   D20,D21,D30  u_meta_ctrl.u_depth_table.u_ram edge; u_meta_ctrl.u_depth_table.u_ram pin channel; u_meta_ctrl.u_stencil_table.u_ram edge (straps VDD 112.20, VDD 117.60, VSS 109.50, VSS 114.90)
       11   11  109.20-119.13   109.20-119.13   -            u_meta_ctrl.u_stencil_table.u_ram edge; u_meta_ctrl.u_stencil_table.u_ram pin channel (straps VSS 109.50)
       11   12  109.20-119.13   119.13-129.06   -            u_meta_ctrl.u_stencil_table.u_ram edge; u_meta_ctrl.u_stencil_table.u_ram pin channel (straps VSS 109.50)
       11   13  109.20-119.13   129.06-138.99   -            u_meta_ctrl.u_stencil_table.u_ram edge; u_meta_ctrl.u_stencil_table.u_ram pin channel (straps VSS 109.50)
       11   14  109.20-119.13   138.99-148.92   -            u_meta_ctrl.u_stencil_table.u_ram edge; u_meta_ctrl.u_stencil_table.u_ram pin channel (straps VSS 109.50)
       11   15  109.20-119.13   148.92-158.84   -            u_meta_ctrl.u_stencil_table.u_ram edge; u_meta_ctrl.u_stencil_table.u_ram pin channel (straps VSS 109.50)
       11   16  109.20-119.13   158.84-168.77   D30          u_meta_ctrl.u_stencil_table.u_ram edge; u_meta_ctrl.u_stencil_table.u_ram pin channel (straps VSS 109.50)
       11   17  109.20-119.13   168.77-178.70   -            u_meta_ctrl.u_stencil_table.u_ram edge; u_meta_ctrl.u_stencil_table.u_ram pin channel (straps VSS 109.50)
       11   18  109.20-119.13   178.70-188.63   -            u_meta_ctrl.u_stencil_table.u_ram edge; u_meta_ctrl.u_stencil_table.u_ram pin channel (straps VSS 109.50)
       11   19  109.20-119.13   188.63-198.55   D20          u_meta_ctrl.u_stencil_table.u_ram edge; u_meta_ctrl.u_stencil_table.u_ram pin channel (straps VDD 112.20, VDD 117.60, VSS 109.50, VSS 114.90)
       11   22  109.20-119.13   218.41-228.34   D22,D28,D31  u_split_stage.u_bank_6 edge; u_split_stage.u_bank_7 edge; u_split_stage.u_bank_7 pin channel (straps VDD 112.20, VDD 117.60, VSS 109.50, VSS 114.90)
       11   23  109.20-119.13   228.34-238.26   -            u_split_stage.u_bank_6 edge; u_split_stage.u_bank_7 edge; u_split_stage.u_bank_7 pin channel (straps VDD 117.60, VSS 114.90)
       11   24  109.20-119.13   238.26-248.19   -            u_split_stage.u_bank_6 edge; u_split_stage.u_bank_7 edge; u_split_stage.u_bank_7 pin channel (straps VDD 117.60, VSS 114.90)
       11   25  109.20-119.13   248.19-258.12   -            u_split_stage.u_bank_6 edge; u_split_stage.u_bank_7 edge; u_split_stage.u_bank_7 pin channel (straps VDD 117.60, VSS 114.90)
       12    3  119.13-129.06    29.78-39.71    -            u_merge_stage.u_bank_7 edge (straps VDD 123.00, VSS 120.30, VSS 125.70)
       12    6  119.13-129.06    59.57-69.49    -            u_meta_ctrl.u_depth_table.u_ram edge (straps VDD 123.00, VSS 120.30, VSS 125.70)
       12   19  119.13-129.06   188.63-198.55   -            u_meta_ctrl.u_stencil_table.u_ram edge (straps VDD 123.00, VSS 120.30, VSS 125.70)
       12   22  119.13-129.06   218.41-228.34   D19          u_split_stage.u_bank_7 edge (straps VDD 123.00, VSS 120.30, VSS 125.70)

What failed or went unchecked
-----------------------------

- 40 of the 95 target windows have not been through the deck. Further seeds would
  reach them slowly, at about one new target window a draw by the end.
- The eleven stopped runs were ended before the deck had got far, and their windows
  are not counted. The markers of ``M4.S.2`` and ``M4.S.3`` that lie on the macros' own
  pins (record D18) were not looked for in these runs' window reports.
- ``tests/test_drc_windows.py`` runs among CI's script tests. It fails when the strap
  filter or the channel's side is broken.
