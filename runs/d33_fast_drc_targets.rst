D33 to D63: the rest of the grade's strap windows
=================================================

Records D19 to D32 put the grade's release layout T3 through the DRC deck on 271 of
the die's 338 windows. They covered 55 of the 95 target windows, where a core M5
strap at the grade's 0.42 um offset crosses a macro's pin channel or passes within
2.0 um of a macro's outline (target windows and their listing as in record D19). These
runs draw further windows, taking the 40 target windows left first.

Layout
------

The runs are on a rebuild of T3, made with ``make fast THREADS=8 FLOW_THREADS=8`` from
commit 09766f9, whose build inputs are those of d493f23. The rebuild's DEF
(``6c25a837...``) and ODB have the sha256 listed in ``runs/release_digests.sha256``,
and so does its GDS once the dates are zeroed. Every run's ``report.json`` names that
DEF.

Seeds
-----

As for D19, the draw cannot be chosen. A scratch driver outside the repository started
the runs, each with ``signoff run signoff/dsplane_fast.toml --only drc --seed N --out
OUT_N -j 3``, four or five at a time and nothing else on the machine. As soon as a run
had written its 68 cuts (``drc/window*.gds``), the driver placed them on the grid with
``window_centres`` from ``scripts/drc_windows.py``. It kept a run whose cuts held a
target window that neither D19 to D32 nor a run kept before it had drawn, and stopped
every other run before its deck got far.

Fifteen seeds had been screened earlier against D19 to D32 and were known to hold new
target windows: the five that D19 names as stopped (105, 116, 120, 122 and 123) and
126, 127, 128, 129, 131, 135, 137, 142, 143 and 145. Those outputs were lost before
they were recorded, so these fifteen were run again here and kept. On the same layout
a seed draws the same windows, and each again held the target windows it had held
before. Seeds 147 to 259 were then screened in order until no further run could be
started in time.

.. list-table::
   :header-rows: 1

   * - Seeds
     - Outcome
   * - 105, 116, 120, 122, 123, 126, 127, 128, 129, 131, 135, 137, 142, 143, 145, 147,
       148, 152, 162, 176, 178, 179, 181, 184, 186, 189, 196, 197, 199, 206, 247
     - kept and finished, runs D33 to D63 in that order
   * - the other 97 of 147 to 259
     - stopped at the screen, after their cuts were written

Of the 113 seeds screened from 147 upwards, 16 held a new target window: 14 of the 53
up to 199, and 2 of the 60 from 200 to 259.

Result
------

Every one of the 31 runs passed. In none of its windows did the deck find a marker
outside the rules that stock blocks break too. A run took 921 to 1,149 s, with four or
five runs on the machine at once. Each report's stock markers, 49,705 to 55,289, fall
in 12 to 14 rules. These are the rules of D1 to D8 (``LIG.LISD.S.7``, ``LIG.S.4-5``,
``M1.S.2``, ``M4.S.3`` to ``M4.S.5``, ``M5.S.5``, ``V0.S.1``, the ``AUX.2`` rules of V2,
V4, V5 and V7, and ``GATE.S.1`` in 14 runs), and ``GATE.ACTIVE.S.4``, with 2 markers
in each of D34, D35, D40, D42, D45, D46, D48, D50, D53, D56 and D62, as in D19 to
D32. One run's report, as an example:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1130 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x34, fakeram_256x128, fakeregfile_128x64
           note: the deck ran on 68 of the die's 338 windows; --seed draws others
           note: 54228 markers lie in 12 rules that stock blocks break too, and are not judged

The table and map come from the command below. It counts D19 to D32 from the map in
record D19 (``--earlier``) and adds each run's cuts. The ``new`` column counts the
windows that a run drew first, in the order given.

.. code-block:: text

   python3 scripts/drc_windows.py --die 129.06 258.12 --windows 338 --window 10 \
       --targets-from-def build/fast/flow/6_final.def --lef-dir $FLOW_HOME/platforms/asap7/lef \
       --strap-offset 0.42 --earlier D19-D32=runs/d19_fast_drc_windows.rst \
       D33=OUT_105 D34=OUT_116 ... D63=OUT_247

.. code-block:: text

   die 129.06 x 258.12 um, windows of 9.93 x 9.93 um, grid 13 x 26
   run         windows      new  judged markers  stock markers   drc
   D19-D32         271                                                (earlier map)
   D33              68        1               0          54228  pass
   D34              68        2               0          54371  pass
   D35              68        1               0          55289  pass
   D36              68        3               0          53368  pass
   D37              68        2               0          52682  pass
   D38              68        1               0          53135  pass
   D39              68        4               0          51092  pass
   D40              68        1               0          54210  pass
   D41              68        2               0          49705  pass
   D42              68        3               0          53206  pass
   D43              68        1               0          54650  pass
   D44              68        1               0          53587  pass
   D45              68        1               0          54359  pass
   D46              68        1               0          52992  pass
   D47              68        1               0          54119  pass
   D48              68        1               0          54068  pass
   D49              68        2               0          52833  pass
   D50              68        1               0          54925  pass
   D51              68        2               0          53277  pass
   D52              68        1               0          51911  pass
   D53              68        1               0          52690  pass
   D54              68        1               0          52707  pass
   D55              68        2               0          52577  pass
   D56              68        2               0          52052  pass
   D57              68        1               0          53473  pass
   D58              68        2               0          53996  pass
   D59              68        1               0          54190  pass
   D60              68        2               0          53558  pass
   D61              68        1               0          51511  pass
   D62              68        1               0          52243  pass
   D63              68        2               0          51187  pass
   map, north at the top: # covered, . not covered, * target covered, o target not covered
   ##**#***.**o.
   ##**.***#o*o#
   ##**#***#***#
   ##***********
   #############
   #############
   ##########***
   ##########*o.
   ##########**#
   ##########**.
   ##########**#
   ##########**.
   ##########**.
   ##########**#
   ##########**.
   ###########*#
   ###########*.
   ###########*#
   ###########*#
   ###########**
   #############
   #############
   ##***********
   ##**#***#***.
   ##**.***.***.
   ##**.***.***#
   covered by at least one run: 319 of 338 windows (94%)

With D19 to D32, the grade's layout has now been through the deck on 319 of the 338
windows (94%). Release 1.0 reached 237. Of the 95 target windows, 91 are covered: 36 by
these runs and 55 before. Four were not drawn by any run:

- ``(9, 24)``, the pin channel of ``u_split_stage.u_bank_5`` under its VDD strap at
  90.60 um
- ``(11, 18)``, the stencil table's pin channel and edge under the VSS strap at
  109.50 um
- ``(11, 24)`` and ``(11, 25)``, the pin channel and edges of ``u_split_stage.u_bank_7``
  beside ``u_bank_6``

Each of the four has the same straps over the same macro edges as a drawn window next
to it in its column, and none of those drawn windows has a judged marker:

- ``(9, 23)`` and ``(9, 25)`` for ``(9, 24)``
- ``(11, 17)`` and ``(11, 19)`` for ``(11, 18)``
- ``(11, 22)`` and ``(11, 23)`` for ``(11, 24)`` and ``(11, 25)``

That is a likeness, not a check. The four windows themselves have not been through the
deck.

Target windows and the runs that drew them
------------------------------------------

The runs are named as in the table above, and D19 to D32 as one, from record D19's
map.

.. code-block:: text

   target windows: 95, covered 91
   column  row          x (um)          y (um)  drawn by     meets
        2    0   19.86-29.78      0.00-9.93     D19-D32,D43,D54 u_merge_stage.u_bank_0 pin channel (straps VSS 23.10)
        2    1   19.86-29.78      9.93-19.86    D33,D58      u_merge_stage.u_bank_0 pin channel (straps VSS 23.10)
        2    2   19.86-29.78     19.86-29.78    D19-D32      u_merge_stage.u_bank_0 pin channel (straps VSS 23.10)
        2    3   19.86-29.78     29.78-39.71    D37,D49,D51  u_merge_stage.u_bank_0 edge; u_merge_stage.u_bank_0 pin channel (straps VDD 25.80, VSS 23.10, VSS 28.50)
        2   22   19.86-29.78    218.41-228.34   D19-D32,D35,D48,D62,D63 u_split_stage.u_bank_0 edge; u_split_stage.u_bank_0 pin channel (straps VDD 25.80, VSS 23.10, VSS 28.50)
        2   23   19.86-29.78    228.34-238.26   D19-D32,D37,D43,D46,D47,D49 u_split_stage.u_bank_0 pin channel (straps VSS 23.10)
        2   24   19.86-29.78    238.26-248.19   D19-D32,D33,D41,D42,D45,D49,D51,D52,D57,D58 u_split_stage.u_bank_0 pin channel (straps VSS 23.10)
        2   25   19.86-29.78    248.19-258.12   D19-D32,D40,D59 u_split_stage.u_bank_0 pin channel (straps VSS 23.10)
        3    0   29.78-39.71      0.00-9.93     D49          u_merge_stage.u_bank_1 pin channel (straps VDD 36.60)
        3    1   29.78-39.71      9.93-19.86    D41          u_merge_stage.u_bank_1 pin channel (straps VDD 36.60)
        3    2   29.78-39.71     19.86-29.78    D19-D32      u_merge_stage.u_bank_1 pin channel (straps VDD 36.60)
        3    3   29.78-39.71     29.78-39.71    D19-D32,D35,D36,D38,D40,D41,D47,D50,D55 u_merge_stage.u_bank_0 edge; u_merge_stage.u_bank_1 edge; u_merge_stage.u_bank_1 pin channel (straps VDD 31.20, VDD 36.60, VSS 33.90, VSS 39.30)
        3   22   29.78-39.71    218.41-228.34   D19-D32,D39,D50,D58 u_split_stage.u_bank_0 edge; u_split_stage.u_bank_1 edge; u_split_stage.u_bank_1 pin channel (straps VDD 31.20, VDD 36.60, VSS 33.90, VSS 39.30)
        3   23   29.78-39.71    228.34-238.26   D43,D44,D47,D56 u_split_stage.u_bank_1 pin channel (straps VDD 36.60)
        3   24   29.78-39.71    238.26-248.19   D19-D32      u_split_stage.u_bank_1 pin channel (straps VDD 36.60)
        3   25   29.78-39.71    248.19-258.12   D19-D32      u_split_stage.u_bank_1 pin channel (straps VDD 36.60)
        4    3   39.71-49.64     29.78-39.71    D19-D32,D33,D49,D50,D57,D59,D63 u_merge_stage.u_bank_1 edge (straps VDD 42.00, VDD 47.40, VSS 44.70)
        4   22   39.71-49.64    218.41-228.34   D19-D32,D48,D63 u_split_stage.u_bank_1 edge (straps VDD 42.00, VDD 47.40, VSS 44.70)
        5    0   49.64-59.57      0.00-9.93     D19-D32      u_merge_stage.u_bank_2 pin channel (straps VSS 50.10)
        5    1   49.64-59.57      9.93-19.86    D54          u_merge_stage.u_bank_2 pin channel (straps VSS 50.10)
        5    2   49.64-59.57     19.86-29.78    D58          u_merge_stage.u_bank_2 pin channel (straps VSS 50.10)
        5    3   49.64-59.57     29.78-39.71    D19-D32,D33,D40,D56 u_merge_stage.u_bank_2 edge; u_merge_stage.u_bank_2 pin channel (straps VDD 52.80, VDD 58.20, VSS 50.10, VSS 55.50)
        5   22   49.64-59.57    218.41-228.34   D19-D32,D37,D43,D48,D58,D62 u_split_stage.u_bank_2 edge; u_split_stage.u_bank_2 pin channel (straps VDD 52.80, VDD 58.20, VSS 50.10, VSS 55.50)
        5   23   49.64-59.57    228.34-238.26   D19-D32,D44,D45 u_split_stage.u_bank_2 pin channel (straps VSS 50.10)
        5   24   49.64-59.57    238.26-248.19   D40          u_split_stage.u_bank_2 pin channel (straps VSS 50.10)
        5   25   49.64-59.57    248.19-258.12   D63          u_split_stage.u_bank_2 pin channel (straps VSS 50.10)
        6    0   59.57-69.49      0.00-9.93     D44          u_merge_stage.u_bank_3 pin channel (straps VDD 63.60)
        6    1   59.57-69.49      9.93-19.86    D39          u_merge_stage.u_bank_3 pin channel (straps VDD 63.60)
        6    2   59.57-69.49     19.86-29.78    D57          u_merge_stage.u_bank_3 pin channel (straps VDD 63.60)
        6    3   59.57-69.49     29.78-39.71    D19-D32,D40,D41,D43,D47,D49 u_merge_stage.u_bank_2 edge; u_merge_stage.u_bank_3 edge; u_merge_stage.u_bank_3 pin channel (straps VDD 63.60, VDD 69.00, VSS 60.90, VSS 66.30)
        6   22   59.57-69.49    218.41-228.34   D19-D32,D48,D50,D60,D61 u_split_stage.u_bank_2 edge; u_split_stage.u_bank_3 edge; u_split_stage.u_bank_3 pin channel (straps VDD 63.60, VDD 69.00, VSS 60.90, VSS 66.30)
        6   23   59.57-69.49    228.34-238.26   D19-D32,D35,D41,D44 u_split_stage.u_bank_3 pin channel (straps VDD 63.60)
        6   24   59.57-69.49    238.26-248.19   D19-D32      u_split_stage.u_bank_3 pin channel (straps VDD 63.60)
        6   25   59.57-69.49    248.19-258.12   D60          u_split_stage.u_bank_3 pin channel (straps VDD 63.60)
        7    0   69.49-79.42      0.00-9.93     D19-D32,D50  u_merge_stage.u_bank_4 pin channel (straps VSS 77.10)
        7    1   69.49-79.42      9.93-19.86    D53          u_merge_stage.u_bank_4 pin channel (straps VSS 77.10)
        7    2   69.49-79.42     19.86-29.78    D19-D32      u_merge_stage.u_bank_4 pin channel (straps VSS 77.10)
        7    3   69.49-79.42     29.78-39.71    D19-D32,D51,D57,D60 u_merge_stage.u_bank_3 edge; u_merge_stage.u_bank_4 pin channel (straps VDD 74.40, VSS 71.70, VSS 77.10)
        7   22   69.49-79.42    218.41-228.34   D19-D32,D40,D56,D61 u_split_stage.u_bank_3 edge; u_split_stage.u_bank_4 pin channel (straps VDD 74.40, VSS 71.70, VSS 77.10)
        7   23   69.49-79.42    228.34-238.26   D19-D32      u_split_stage.u_bank_4 pin channel (straps VSS 77.10)
        7   24   69.49-79.42    238.26-248.19   D38,D46      u_split_stage.u_bank_4 pin channel (straps VSS 77.10)
        7   25   69.49-79.42    248.19-258.12   D36          u_split_stage.u_bank_4 pin channel (straps VSS 77.10)
        8    3   79.42-89.35     29.78-39.71    D19-D32,D53,D56,D59,D60,D63 u_merge_stage.u_bank_4 edge (straps VDD 79.80, VDD 85.20, VSS 82.50, VSS 87.90)
        8   22   79.42-89.35    218.41-228.34   D35,D53,D57,D59,D60 u_split_stage.u_bank_4 edge (straps VDD 79.80, VDD 85.20, VSS 82.50, VSS 87.90)
        9    0   89.35-99.28      0.00-9.93     D48          u_merge_stage.u_bank_5 pin channel (straps VDD 90.60)
        9    1   89.35-99.28      9.93-19.86    D19-D32      u_merge_stage.u_bank_5 pin channel (straps VDD 90.60)
        9    2   89.35-99.28     19.86-29.78    D52          u_merge_stage.u_bank_5 pin channel (straps VDD 90.60)
        9    3   89.35-99.28     29.78-39.71    D19-D32,D34,D37,D60 u_merge_stage.u_bank_5 edge; u_merge_stage.u_bank_5 pin channel (straps VDD 90.60, VDD 96.00, VSS 93.30, VSS 98.70)
        9   22   89.35-99.28    218.41-228.34   D19-D32,D38,D54 u_split_stage.u_bank_5 edge; u_split_stage.u_bank_5 pin channel (straps VDD 90.60, VDD 96.00, VSS 93.30, VSS 98.70)
        9   23   89.35-99.28    228.34-238.26   D19-D32,D56  u_split_stage.u_bank_5 pin channel (straps VDD 90.60)
        9   24   89.35-99.28    238.26-248.19   -            u_split_stage.u_bank_5 pin channel (straps VDD 90.60)
        9   25   89.35-99.28    248.19-258.12   D51          u_split_stage.u_bank_5 pin channel (straps VDD 90.60)
       10    0   99.28-109.20     0.00-9.93     D19-D32,D36  u_merge_stage.u_bank_5 edge; u_merge_stage.u_bank_6 pin channel (straps VDD 101.40, VSS 104.10)
       10    1   99.28-109.20     9.93-19.86    D19-D32      u_merge_stage.u_bank_5 edge; u_merge_stage.u_bank_6 pin channel (straps VDD 101.40, VSS 104.10)
       10    2   99.28-109.20    19.86-29.78    D41,D55      u_merge_stage.u_bank_5 edge; u_merge_stage.u_bank_6 pin channel (straps VDD 101.40, VSS 104.10)
       10    3   99.28-109.20    29.78-39.71    D19-D32,D36,D46,D50,D57 u_merge_stage.u_bank_5 edge; u_merge_stage.u_bank_6 edge; u_merge_stage.u_bank_6 pin channel (straps VDD 101.40, VDD 106.80, VSS 104.10)
       10   11   99.28-109.20   109.20-119.13   D19-D32,D37,D39,D47,D53,D56,D59,D60,D63 u_meta_ctrl.u_stencil_table.u_ram pin channel (straps VDD 106.80)
       10   12   99.28-109.20   119.13-129.06   D19-D32,D33,D48,D63 u_meta_ctrl.u_stencil_table.u_ram pin channel (straps VDD 106.80)
       10   13   99.28-109.20   129.06-138.99   D19-D32,D36,D39,D42,D45,D61,D62 u_meta_ctrl.u_stencil_table.u_ram pin channel (straps VDD 106.80)
       10   14   99.28-109.20   138.99-148.92   D19-D32,D37,D39,D49,D50,D55,D62 u_meta_ctrl.u_stencil_table.u_ram pin channel (straps VDD 106.80)
       10   15   99.28-109.20   148.92-158.84   D19-D32,D34,D38,D41,D53,D55,D58,D60,D63 u_meta_ctrl.u_stencil_table.u_ram pin channel (straps VDD 106.80)
       10   16   99.28-109.20   158.84-168.77   D19-D32,D34,D35,D36,D37,D38,D46,D52,D54,D57,D61 u_meta_ctrl.u_stencil_table.u_ram pin channel (straps VDD 106.80)
       10   17   99.28-109.20   168.77-178.70   D34,D39,D44,D46 u_meta_ctrl.u_stencil_table.u_ram pin channel (straps VDD 106.80)
       10   18   99.28-109.20   178.70-188.63   D19-D32,D33,D36,D38,D39,D51,D54 u_meta_ctrl.u_stencil_table.u_ram pin channel (straps VDD 106.80)
       10   19   99.28-109.20   188.63-198.55   D19-D32,D41,D44,D45,D56,D62 u_meta_ctrl.u_stencil_table.u_ram pin channel (straps VDD 106.80)
       10   22   99.28-109.20   218.41-228.34   D19-D32,D39,D53,D54,D55,D57 u_split_stage.u_bank_5 edge; u_split_stage.u_bank_6 edge; u_split_stage.u_bank_6 pin channel (straps VDD 101.40, VDD 106.80, VSS 104.10)
       10   23   99.28-109.20   228.34-238.26   D47          u_split_stage.u_bank_5 edge; u_split_stage.u_bank_6 pin channel (straps VDD 101.40, VSS 104.10)
       10   24   99.28-109.20   238.26-248.19   D19-D32      u_split_stage.u_bank_5 edge; u_split_stage.u_bank_6 pin channel (straps VDD 101.40, VSS 104.10)
       10   25   99.28-109.20   248.19-258.12   D19-D32      u_split_stage.u_bank_5 edge; u_split_stage.u_bank_6 pin channel (straps VDD 101.40, VSS 104.10)
       11    0  109.20-119.13     0.00-9.93     D50          u_merge_stage.u_bank_6 edge; u_merge_stage.u_bank_7 edge; u_merge_stage.u_bank_7 pin channel (straps VDD 117.60, VSS 114.90)
       11    1  109.20-119.13     9.93-19.86    D46          u_merge_stage.u_bank_6 edge; u_merge_stage.u_bank_7 edge; u_merge_stage.u_bank_7 pin channel (straps VDD 117.60, VSS 114.90)
       11    2  109.20-119.13    19.86-29.78    D59          u_merge_stage.u_bank_6 edge; u_merge_stage.u_bank_7 edge; u_merge_stage.u_bank_7 pin channel (straps VDD 117.60, VSS 114.90)
       11    3  109.20-119.13    29.78-39.71    D19-D32,D42,D46,D47,D52,D54,D62 u_merge_stage.u_bank_6 edge; u_merge_stage.u_bank_7 edge; u_merge_stage.u_bank_7 pin channel (straps VDD 112.20, VDD 117.60, VSS 109.50, VSS 114.90)
       11    6  109.20-119.13    59.57-69.49    D19-D32,D49,D61,D63 u_meta_ctrl.u_depth_table.u_ram edge; u_meta_ctrl.u_depth_table.u_ram pin channel (straps VDD 117.60, VSS 114.90)
       11    7  109.20-119.13    69.49-79.42    D19-D32,D42,D49,D61 u_meta_ctrl.u_depth_table.u_ram edge; u_meta_ctrl.u_depth_table.u_ram pin channel (straps VDD 117.60, VSS 114.90)
       11    8  109.20-119.13    79.42-89.35    D19-D32,D63  u_meta_ctrl.u_depth_table.u_ram edge; u_meta_ctrl.u_depth_table.u_ram pin channel (straps VDD 117.60, VSS 114.90)
       11    9  109.20-119.13    89.35-99.28    D19-D32,D34,D39,D41,D46,D52,D60 u_meta_ctrl.u_depth_table.u_ram edge; u_meta_ctrl.u_depth_table.u_ram pin channel (straps VDD 117.60, VSS 114.90)
       11   10  109.20-119.13    99.28-109.20   D19-D32,D33,D49,D57 u_meta_ctrl.u_depth_table.u_ram edge; u_meta_ctrl.u_depth_table.u_ram pin channel; u_meta_ctrl.u_stencil_table.u_ram edge (straps VDD 112.20, VDD 117.60, VSS 109.50, VSS 114.90)
       11   11  109.20-119.13   109.20-119.13   D62          u_meta_ctrl.u_stencil_table.u_ram edge; u_meta_ctrl.u_stencil_table.u_ram pin channel (straps VSS 109.50)
       11   12  109.20-119.13   119.13-129.06   D36          u_meta_ctrl.u_stencil_table.u_ram edge; u_meta_ctrl.u_stencil_table.u_ram pin channel (straps VSS 109.50)
       11   13  109.20-119.13   129.06-138.99   D55          u_meta_ctrl.u_stencil_table.u_ram edge; u_meta_ctrl.u_stencil_table.u_ram pin channel (straps VSS 109.50)
       11   14  109.20-119.13   138.99-148.92   D61          u_meta_ctrl.u_stencil_table.u_ram edge; u_meta_ctrl.u_stencil_table.u_ram pin channel (straps VSS 109.50)
       11   15  109.20-119.13   148.92-158.84   D45          u_meta_ctrl.u_stencil_table.u_ram edge; u_meta_ctrl.u_stencil_table.u_ram pin channel (straps VSS 109.50)
       11   16  109.20-119.13   158.84-168.77   D19-D32      u_meta_ctrl.u_stencil_table.u_ram edge; u_meta_ctrl.u_stencil_table.u_ram pin channel (straps VSS 109.50)
       11   17  109.20-119.13   168.77-178.70   D34,D59      u_meta_ctrl.u_stencil_table.u_ram edge; u_meta_ctrl.u_stencil_table.u_ram pin channel (straps VSS 109.50)
       11   18  109.20-119.13   178.70-188.63   -            u_meta_ctrl.u_stencil_table.u_ram edge; u_meta_ctrl.u_stencil_table.u_ram pin channel (straps VSS 109.50)
       11   19  109.20-119.13   188.63-198.55   D19-D32,D34,D51 u_meta_ctrl.u_stencil_table.u_ram edge; u_meta_ctrl.u_stencil_table.u_ram pin channel (straps VDD 112.20, VDD 117.60, VSS 109.50, VSS 114.90)
       11   22  109.20-119.13   218.41-228.34   D19-D32,D33,D36,D39,D51,D53,D56 u_split_stage.u_bank_6 edge; u_split_stage.u_bank_7 edge; u_split_stage.u_bank_7 pin channel (straps VDD 112.20, VDD 117.60, VSS 109.50, VSS 114.90)
       11   23  109.20-119.13   228.34-238.26   D56,D62      u_split_stage.u_bank_6 edge; u_split_stage.u_bank_7 edge; u_split_stage.u_bank_7 pin channel (straps VDD 117.60, VSS 114.90)
       11   24  109.20-119.13   238.26-248.19   -            u_split_stage.u_bank_6 edge; u_split_stage.u_bank_7 edge; u_split_stage.u_bank_7 pin channel (straps VDD 117.60, VSS 114.90)
       11   25  109.20-119.13   248.19-258.12   -            u_split_stage.u_bank_6 edge; u_split_stage.u_bank_7 edge; u_split_stage.u_bank_7 pin channel (straps VDD 117.60, VSS 114.90)
       12    3  119.13-129.06    29.78-39.71    D42,D43,D61  u_merge_stage.u_bank_7 edge (straps VDD 123.00, VSS 120.30, VSS 125.70)
       12    6  119.13-129.06    59.57-69.49    D39,D41,D44,D51 u_meta_ctrl.u_depth_table.u_ram edge (straps VDD 123.00, VSS 120.30, VSS 125.70)
       12   19  119.13-129.06   188.63-198.55   D49,D56      u_meta_ctrl.u_stencil_table.u_ram edge (straps VDD 123.00, VSS 120.30, VSS 125.70)
       12   22  119.13-129.06   218.41-228.34   D19-D32,D47,D61 u_split_stage.u_bank_7 edge (straps VDD 123.00, VSS 120.30, VSS 125.70)

What failed or went unchecked
-----------------------------

- Four of the 95 target windows have not been through the deck (above). From seed 200
  to 259, 2 of 60 draws held a new one.
- The 97 stopped runs were ended before their deck got far, and their windows are not
  counted.
- As in D19 to D32, these runs' window reports were not searched for the ``M4.S.2`` and
  ``M4.S.3`` markers that lie on the macros' own pins (record D18).
- The driver that screened and started the runs is a scratch script and is not in the
  repository. The screen is reproducible from the cuts, through ``window_centres``.
