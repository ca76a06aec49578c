D70 to D101: the windows of the ECOs' rewired nets, and release 1.1.1 over the die
==================================================================================

Record E2 put every DRC window that holds a cell of the register port's ECO through the
deck, on releases 1.1.1 and 1.2.1, but did not list the windows that only the ECO's
rewired nets cross. These runs list them and draw every one that R6 and D64 to D69 had
not.

Layout
------

The runs are on the working build of commit 03a2062, whose build inputs are those of
531e3b3. Its netlists, ODBs, DEFs and SPEFs have the sha256 listed in
``runs/release_digests.sha256``, and so have its GDS once the dates are zeroed (checked
before the runs). Release 1.1.1 is ``build/eco/flow/6_final.*`` and release 1.2.1
``build/fast/eco/flow/6_final.*``.

Target windows
--------------

``scripts/drc_windows.py --targets-from-eco START_DEF ECO_DEF`` compares the ECO's DEF
with the DEF that it started from, release 1.0's for 1.1.1 and T3's for 1.2.1. A net
whose wiring differs or is new, and a cell that is new or differs in master or
placement, makes every window that it reaches a target: the window of each wire segment
and via of the net, and the window of the cell's origin. The grid is sign-off's, 13 by
26 windows of 9.93 um, column and row from the south-west.

.. list-table::
   :header-rows: 1

   * - Release
     - Nets with new wiring
     - Cells new or changed
     - Cells removed
     - Target windows
   * - 1.1.1
     - 59, as sign-off's goals check counts them (56 touched by the ECO, 3 more by the
       router)
     - 67: the 30 added cells, the rest filler and decap cells placed again
     - 34, all filler or decap
     - 42
   * - 1.2.1
     - 21 (15 touched by the ECO, 6 more by the router)
     - 23: the 8 added cells and 15 filler and decap cells
     - 19, all filler or decap
     - 30

Before these runs, R6 and D67 to D69 had drawn 31 of the 42 windows of release 1.1.1,
and R6 and D64 to D66 had drawn 22 of the 30 of release 1.2.1.

Seeds
-----

As for record D33, the draw cannot be chosen. A scratch driver outside the repository
started the runs, each with ``signoff run CONFIG --only drc --seed N --out OUT_N -j 3``,
four at a time and nothing else on the machine. Once a run had written its 68 cuts, the
driver placed them on the grid with ``window_centres`` from ``scripts/drc_windows.py``
and kept the run if they held a target window that no earlier run had drawn, else
stopped it. From seed 308 on, the four strap windows of T3 that records D19 to D63 had
not drawn, (9, 24), (11, 18), (11, 24) and (11, 25), were targets for release 1.2.1
too.

.. list-table::
   :header-rows: 1

   * - Run
     - Configuration, seed
     - Target windows drawn first
     - Judged markers
     - Stock markers
   * - D70
     - ``dsplane_eco``, 409
     - (9, 8), (9, 9), (9, 10), (9, 13)
     - 0
     - 51,714 in 12 rules
   * - D71
     - ``dsplane_eco``, 410
     - (0, 1), (0, 2), (1, 2), (6, 9), (10, 8)
     - 0
     - 52,166 in 12 rules
   * - D72
     - ``dsplane_eco``, 411
     - (5, 10)
     - 0
     - 53,130 in 12 rules
   * - D73
     - ``dsplane_eco``, 412
     - (0, 0)
     - 0
     - 51,017 in 13 rules
   * - D74
     - ``dsplane_fast``, 306
     - (0, 1)
     - 0
     - 51,269 in 14 rules
   * - D75
     - ``dsplane_fast``, 307
     - (1, 6), (4, 7)
     - 0
     - 54,815 in 13 rules
   * - D76
     - ``dsplane_fast``, 308
     - (6, 9)
     - 0
     - 50,642 in 13 rules
   * - D77
     - ``dsplane_fast``, 309
     - (5, 9)
     - 0
     - 52,674 in 13 rules
   * - D78
     - ``dsplane_fast``, 310
     - (3, 6)
     - 0
     - 54,580 in 13 rules
   * - D79
     - ``dsplane_fast``, 311
     - (3, 4); strap window (11, 25)
     - 0
     - 55,495 in 12 rules
   * - D80
     - ``dsplane_fast``, 313
     - (2, 4)
     - 0
     - 52,313 in 14 rules

Seeds 312, 314 to 336 and 341 to 361 of ``dsplane_fast`` held no target window left
and were stopped at the screen. Seeds 337 to 340 were stopped before their screen.

Result
------

Every run passed, with no marker outside the rules that stock blocks break too. A run
took 1,002 to 1,170 s. The stock markers fall in the rules of D1 and D33:
``LIG.LISD.S.7``, ``LIG.S.4-5``, ``M1.S.2``, ``M4.S.3`` to ``M4.S.5``, ``M5.S.5``,
``V0.S.1``, the ``AUX.2`` rules of V2, V4, V5 and V7, ``GATE.S.1`` (D73, D74 to D78 and
D80) and ``GATE.ACTIVE.S.4`` (2 markers in each of D74 and D80). One run's report, as
an example:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1144 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x34, fakeram_256x128, fakeregfile_128x64
           note: the deck ran on 68 of the die's 338 windows; --seed draws others
           note: 51714 markers lie in 12 rules that stock blocks break too, and are not judged

Every window that a cell or a rewired net of either ECO reaches has now been through the
deck on its release layout: 42 of 42 on release 1.1.1 and 30 of 30 on release 1.2.1.

Release 1.1.1, from the command below, with R6 and D67 to D69 counted first:

.. code-block:: text

   python3 scripts/drc_windows.py --die 129.06 258.12 --windows 338 --window 10 \
       --targets-from-eco build/flow/6_final.def build/eco/flow/6_final.def \
       R6=OUT_R6_ECO D67=OUT_402 D68=OUT_404 D69=OUT_408 D70=OUT_409 D71=OUT_410 D72=OUT_411 D73=OUT_412

   run         windows      new  judged markers  stock markers   drc
   R6               68       68               0          53004  pass
   D67              68       45               0          52508  pass
   D68              68       44               0          52464  pass
   D69              68       24               0          53674  pass
   D70              68       20               0          51714  pass
   D71              68       12               0          52166  pass
   D72              68        9               0          53130  pass
   D73              68        9               0          51017  pass
   map, north at the top: # covered, . not covered, * target covered, o target not covered
   .##..........
   ###..##......
   ####........#
   ###.###..#.#.
   ###.########.
   ############.
   ############.
   ###.######...
   ###########..
   ##.######....
   #####.#####..
   ##.##.###.#..
   ######.#.*##.
   #.######**#..
   ###.####**#..
   #####*****##.
   ##*********..
   ***#####.**#.
   ***#.######..
   **..#########
   **#.#########
   **#.######.##
   **#######.###
   **..........#
   ***.#....#...
   **...........
   covered by at least one run: 231 of 338 windows (68%)

Release 1.2.1, in the same way with R6 and D64 to D66 first:

.. code-block:: text

   python3 scripts/drc_windows.py --die 129.06 258.12 --windows 338 --window 10 \
       --targets-from-eco build/fast/flow/6_final.def build/fast/eco/flow/6_final.def \
       R6=OUT_R6_FAST D64=OUT_301 D65=OUT_304 D66=OUT_305 D74=OUT_306 ... D80=OUT_313

   run         windows      new  judged markers  stock markers   drc
   R6               68       68               0          54551  pass
   D64              68       53               0          54094  pass
   D65              68       34               0          53741  pass
   D66              68       27               0          55157  pass
   D74              68       22               0          51269  pass
   D75              68       18               0          54815  pass
   D76              68       11               0          50642  pass
   D77              68       10               0          52674  pass
   D78              68        6               0          54580  pass
   D79              68        3               0          55495  pass
   D80              68        7               0          52313  pass
   map, north at the top: # covered, . not covered, * target covered, o target not covered
   ##....#.#..#.
   ###..#....#.#
   ####.....#...
   ##########.##
   #############
   #############
   ##.#########.
   ###########..
   ############.
   ###########..
   ###########..
   #####.####.#.
   ############.
   ##########...
   ###########..
   ############.
   ####***####..
   *****####.##.
   *##**#######.
   *****#######.
   *****########
   *****.#######
   *##.####.####
   *..#.#..#....
   *#......#....
   *###...#.....
   covered by at least one run: 259 of 338 windows (77%)

The grade's strap windows
-------------------------

Records D19 to D63 drew 91 of the 95 windows where T3's core M5 straps meet a macro's
pin channel or edge, on T3 itself. The ECO of release 1.2.1 changes no strap and none of
these windows, so a draw of 1.2.1 serves for them too. Of 50 seeds screened for them as
well (308 to 336 and 341 to 361), one drew a new strap window: D79, (11, 25), at split
bank 7's pin channel and the edges of banks 6 and 7. The listing is as in record D33, with
the runs of this record added to its map:

.. code-block:: text

   python3 scripts/drc_windows.py --die 129.06 258.12 --windows 338 --window 10 \
       --targets-from-def build/fast/flow/6_final.def --lef-dir $FLOW_HOME/platforms/asap7/lef \
       --strap-offset 0.42 --earlier D19-D63=runs/d33_fast_drc_targets.rst D74=OUT_306 ... D80=OUT_313

   covered by at least one run: 321 of 338 windows (95%)
   target windows: 95, covered 92
        9   24   89.35-99.28    238.26-248.19   -            u_split_stage.u_bank_5 pin channel (straps VDD 90.60)
       11   18  109.20-119.13   178.70-188.63   -            u_meta_ctrl.u_stencil_table.u_ram edge; u_meta_ctrl.u_stencil_table.u_ram pin channel (straps VSS 109.50)
       11   24  109.20-119.13   238.26-248.19   -            u_split_stage.u_bank_6 edge; u_split_stage.u_bank_7 edge; u_split_stage.u_bank_7 pin channel (straps VDD 117.60, VSS 114.90)
       11   25  109.20-119.13   248.19-258.12   D79          u_split_stage.u_bank_6 edge; u_split_stage.u_bank_7 edge; u_split_stage.u_bank_7 pin channel (straps VDD 117.60, VSS 114.90)

Three strap windows, (9, 24), (11, 18) and (11, 24), have still not been through the
deck.

Release 1.1.1 over the die
--------------------------

Outside the 42 windows of its ECO, release 1.1.1's layout is release 1.0's, so the draws
of record D1 (R1 and D1 to D8, on release 1.0) count there. With them, R6 and D67 to
D73, 265 of the 338 windows had been through the deck. D81 to D101 are draws of
``dsplane_eco`` from seed 501 on, screened in the same way for the 73 windows left and
kept when they held one. Most held one, but each added only one to three windows, since
the windows left lie where there are few signal wires to draw them: the macro rows at
the north and south ends and the east edge.

.. list-table::
   :header-rows: 1

   * - Runs
     - Seeds
     - New windows
     - Judged markers
   * - D81 to D101
     - 501 to 504, 506 to 508, 510 to 512, 516, 517, 519, 522 to 525, 528 to 530 and 532,
       in that order
     - 1 to 3 each, 31 in all
     - 0 in each

Every run passed. A run took 842 to 1,134 s, and its stock markers (49,124 to 54,282)
fall in the rules above, ``GATE.S.1`` in 9 of the 21. The map counts record D1's map
(``--earlier``), R6, D67 to D73 and D81 to D101:

.. code-block:: text

   python3 scripts/drc_windows.py --die 129.06 258.12 --windows 338 --window 10 \
       --earlier R1-D8=runs/d1_drc_windows.rst R6=OUT_R6_ECO D67=OUT_402 ... D73=OUT_412 \
       D81=OUT_501 ... D101=OUT_532

   map, north at the top: # covered, . not covered
   ####.....#..#
   #######......
   ###########.#
   #############
   #############
   #############
   #############
   ###########..
   ###########..
   #############
   ###########..
   ###########..
   ############.
   ###########..
   #############
   #############
   ############.
   ############.
   ###########.#
   #############
   #############
   #############
   #############
   ###.###.#..##
   ######..##.#.
   ###.#....##.#
   covered by at least one run: 296 of 338 windows (88%)

Now 296 of the 338 windows (88%) have been through the deck on release 1.1.1's layout,
or on release 1.0's where the two are the same. The 42 left are those marked ``.``.

At 23:21 the disk filled, because the driver had left the folders of stopped runs
(about 830 MB each) behind. The kept run of seed 519 and every run then starting
failed. Their folders were deleted, seed 519 was drawn again (D93), and the driver now
deletes the folder of a run that it stops. Seeds 505, 509, 513 to 515, 518, 520, 521,
526, 527, 531 and 533 held no window left and were stopped.

What failed or went unchecked
-----------------------------

- A target window is a whole grid window. Whether the deck's cut of a drawn window
  reaches every wire of the window was not checked here; it is how records D1 to D69
  count windows too.
- The listing takes each wire as its centre line and a cell as its origin, so a wire's
  width or a cell's outline that crosses into the next window does not make that window
  a target.
- The stock markers inside the target windows were not compared with those of the same
  windows on the start layouts.
- 42 windows of release 1.1.1's die and 3 of the grade's strap windows have still not
  been through the deck.
