D18: the M4 spacing markers at the macros' west edges
=====================================================

Every staging bank and both tables have their signal pins on their west edge, on
M4. In the macros' LEF each signal pin is a 24 by 24 nm square at the edge, and the
VDD and VSS pins are M4 bars 96 nm high that start 48 nm inside it. The router
reaches each signal pin along its M4 track from the west and ends the wire on the
pin's east end. The kit has no layout of these macros, so their cells stay empty in
our GDS, and the sign-off check draws their LEF pins into the window cuts in their
place (``report.json`` notes "black boxes with no layout, taken as their LEF pins").

Record D17 left open the ``M4.S.2`` and ``M4.S.3`` markers that the deck reported in
``window62``, ``window64``, ``window66`` and ``window67`` and that ``violations.txt``
does not list. We read those four ``window*.lyrdb`` files and their cuts, the run's
DEF (1000 units a micron), the LEFs of the three macros, and the streamed GDS of
release 1.1, whose digest is the one in ``report.json``. The deck and the sign-off
command were not run. ``scripts/drc_marker_sources.py`` reads them (7 s):

.. code-block:: text

   $PYTHON_EXE scripts/drc_marker_sources.py build/signoff/drc_eco_seed_13 \
       --gds build/eco/flow/6_final.gds --lef-dir $FLOW_HOME/platforms/asap7/lef

It stops when the GDS is not the one that the run's ``report.json`` names, and on any
line or marker that it cannot parse or place. The lyrdb coordinates are in microns on the die, not relative
to the cut. For example, ``u_merge_stage.u_bank_1`` is placed at (39.258, 1.080) um
with orientation FS, so its pin ``rdata_out[37]`` (LEF rect 0, 5.376, 0.024, 5.400)
lands at x 39.258 to 39.282 and y 29.280 to 29.304 um. ``window64`` holds exactly
that square, and the pin's net ``_028284_`` has the DEF segment
``M4 ( 39036 29292 ) ( 39270 * )``, which ends at 39.282 um. Every marker edge lies
on an edge of its cut's M4.

Result
------

The four files hold 284 markers of the two rules. The deck writes each marker as a
single edge, so a spacing fault shows as two items. 250 markers lie inside their
window's square, which is D17's count, and 34 cross its edge. None is listed in
``violations.txt``. They lie at four macros:

.. list-table::
   :header-rows: 1

   * - Window (column, row)
     - Macro
     - West edge (um)
     - ``M4.S.2``
     - ``M4.S.3``
     - Crossing the square
   * - ``window62`` (11, 9)
     - ``u_meta_ctrl.u_depth_table.u_ram`` (FS)
     - 119.016
     - 10
     - 16
     - 3
   * - ``window64`` (3, 3)
     - ``u_merge_stage.u_bank_1`` (FS)
     - 39.258
     - 18
     - 30
     - 7
   * - ``window66`` (2, 24)
     - ``u_split_stage.u_bank_0`` (N)
     - 25.866
     - 28
     - 57
     - 13
   * - ``window67`` (3, 23)
     - ``u_split_stage.u_bank_1`` (N)
     - 39.258
     - 34
     - 57
     - 11

Note that merge bank 0 is not among them. D17 names banks 0 and 1 of both stages,
but ``window64`` reaches only the west edge of merge bank 1.

Every marker is a vertical edge 24 or 48 nm inside a west edge. The 103 edges at
24 nm are the east ends of 103 signal pins (``rdata_out``, ``wdata_in``,
``wmask_in``, ``raddr_in`` and ``waddr_in`` of the banks, ``rd_out`` and ``wd_in`` of
the depth table), and every one of those pins also ends a routed wire. The 181
edges at 48 nm are the west ends of the macros' own VDD and VSS pins. An ``M4.S.2``
pair is a signal pin facing a supply pin on the same track, 24 nm apart where the
rule asks for 40 nm. An ``M4.S.3`` pair is the same gap between a signal pin and a
supply pin one track above or below. In the banks the edges lie west of the M4
obstruction, which starts 100 nm inside the edge. In the depth table they lie
inside it.

Cause
-----

All 284 markers come from the macros' LEF abstract, and none from the routing. For
each pair, both edges lie on the outline of the macro's placed LEF pins alone, so the
pair is there with no wire at all. The router's wire ends exactly on the pin's east
end and adds no edge of its own. The block's M4 has no shape at any of the 181
supply-side edges, so the routing alone makes no pair. Inside the four outlines the
cuts' M4 holds nothing beyond the LEF pins and the block's own M4.

.. list-table::
   :header-rows: 1

   * - Macro type
     - Rule
     - Inside the square
     - Crossing it
     - From the abstract
     - From the routing
   * - ``fakeram7_256x34``
     - ``M4.S.2``
     - 10
     - 2
     - 12
     - 0
   * - ``fakeram7_256x34``
     - ``M4.S.3``
     - 16
     - 1
     - 17
     - 0
   * - ``fakeregfile_128x64``
     - ``M4.S.2``
     - 80
     - 12
     - 92
     - 0
   * - ``fakeregfile_128x64``
     - ``M4.S.3``
     - 144
     - 19
     - 163
     - 0
   * - all
     -
     - 250
     - 34
     - 284
     - 0

The gap belongs to the kit's placeholder abstracts, in which every signal pin ends
24 nm from the west edge and every supply pin starts at 48 nm. By the LEFs alone,
113 of the 210 signal pins of a ``fakeregfile_128x64`` lie within 40 nm of a supply
pin (52 on the same track, 61 one track off), as do 40 of the 79 of
``fakeram7_256x34`` and 147 of the 267 of ``fakeram_256x128``.

Since the routing causes none of them, no router setting, pin access direction or
keep-out would remove them. A wire that stopped short of the pin would still leave
the pin's own edge in place. They would go only with the memories' real layouts, or
with abstracts whose supply pins start at least 40 nm past the signal pins' ends.
We change no flow file for them.

Two of the markers, from ``window64.lyrdb`` (``rdata_out[32]`` of merge bank 1
against its VSS pin), and the wire that ends on that pin (net ``_028279_``):

.. code-block:: text

   <category>'M4.S.2'</category>  <value>edge: (39.282,30.024;39.282,30)</value>
   <category>'M4.S.2'</category>  <value>edge: (39.306,30;39.306,30.024)</value>

   NEW M4 ( 38508 30012 ) ( 39270 * )

An ``M4.S.3`` pair from ``window67.lyrdb`` (``rdata_out[34]`` of split bank 1, and
its VDD pin one track up):

.. code-block:: text

   <category>'M4.S.3'</category>  <value>edge: (39.282,228.408;39.282,228.384)</value>
   <category>'M4.S.3'</category>  <value>edge: (39.306,228.432;39.306,228.456)</value>

Why the check leaves them out
-----------------------------

``report.json`` does not say. Its deck item says only that 258 rules ran, and its
notes name the black boxes and the 13 stock rules. The sign-off command's own
documentation of its decks says that spacing to the metal of the kit's black boxes
is checked. A macro's outline
alone does not drop a marker. Across D17's 68 windows, 1,273 markers that lie
inside both a window's square and a macro's outline are listed (808
``V4.M5.AUX.2``, 343 ``V5.M6.AUX.2``, 120 ``V7.M8.AUX.2`` and 2 ``M5.S.5``, none of
them an M4 rule). These 250 are the only markers inside both that are left out, and both edges
of each pair lie on the black box's own pins. That fits a check that takes spacing
between a black box's own pins as the macro's and drops it, but we have not
confirmed it. Were they judged, ``M4.S.2`` (90 markers inside the squares) would
fail the check, because stock blocks do not break it. ``M4.S.3`` is a stock rule.

What went unchecked
-------------------

- The deck was not run on a macro alone. The test that a pair exists in the
  abstract alone is geometric: each marker edge is compared with the outline of the
  placed LEF pins and with that of the streamed GDS's M4, and paired with the
  facing edge less than 40 nm away and at most one track off.
- The reason that the check leaves these markers out is inferred from the listed
  markers, not from the check's own notes.
- D17's draw reached the west edges of four of the 18 macros. Merge bank 0, the
  other twelve banks and the stencil table (``fakeram_256x128``) were not drawn
  there, and by their LEFs they carry the same gaps.
- Releases 1.0 and 1.2 place the same macros with the same abstracts. Their cuts
  were not examined.
