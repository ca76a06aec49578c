D1 to D8: the DRC deck over most of the die
==========================================

The sign-off command runs the kit's DRC deck on 68 of the die's 338 windows of about
10 by 10 um in each run, and draws the windows at random, weighted towards those that
hold more signal wires. R1 ran its default draw on the release layout. D1 to D8 are
``signoff run signoff/dsplane.toml --only drc --seed N -j 3`` with seeds 1 to 8, each
with its own ``--out``, on the same layout rebuilt from a clean clone of release 1.0
(S10, whose database equals R1's byte for byte). Each took 16 to 20 minutes.

``scripts/drc_windows.py`` places each drawn window on the die's grid, from the
median of the small shapes in its cut (a cut keeps every shape that touches the window
whole, so its outline is the die's), and sums the runs:

.. code-block:: text

   die 129.06 x 258.12 um, windows of 9.93 x 9.93 um, grid 13 x 26
   run         windows      new  judged markers  stock markers   drc
   R1               68       68               0          52997  pass
   D1               68       47               0          53544  pass
   D2               68       32               0          54382  pass
   D3               68       25               0          50601  pass
   D4               68       18               0          51603  pass
   D5               68       13               0          51620  pass
   D6               68       14               0          49206  pass
   D7               68       12               0          53078  pass
   D8               68        8               0          52307  pass
   map, north at the top: # covered, . not covered
   ##..........#
   ##.#.#.......
   ##.......##..
   #######.####.
   .###.#######.
   ########.####
   ##..######.#.
   .###.######..
   ###########..
   #.###.##.##..
   ###########..
   ######.##.#..
   ######.####..
   #.#########..
   ###########..
   ############.
   ####.#######.
   ############.
   ###########..
   ############.
   #############
   #############
   ####..#.####.
   ##...##.....#
   ##...#.......
   ###.........#
   covered by at least one run: 237 of 338 windows (70%)

Together the nine draws covered 237 of the 338 windows (70%). No run found a marker
outside the rules that stock blocks break too, so there is no new class of marker to
fix. The stock markers, 49,000 to 54,000 a run, lie in the same 12 rules in every run
(``LIG.LISD.S.7``, ``LIG.S.4-5``, ``M1.S.2``, ``M4.S.3`` to ``M4.S.5``, ``M5.S.5``,
``V0.S.1`` and the ``AUX.2`` rules of V2, V4, V5 and V7), with ``GATE.S.1`` as a
thirteenth in four of them.

The windows left are the rows of staging banks along the north and south edges and the
east column beside the tables. They hold the macros, which the deck sees only as their
LEF pins and which carry few signal wires, so the weighted draw seldom takes them. Each
new seed added fewer new windows (8 for D8), and the deck was not run on the last 101.
