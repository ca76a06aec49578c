D17: the last ECO window under the DRC deck
===========================================

Release 1.1's 21 new cells lie in 7 of the die's 338 DRC windows. Draws D9 to D16
(seeds 1 to 8) covered 6 of them, but never the window at x 39.71 to 49.64 um and
y 89.35 to 99.28 um (column 4, row 9 of the 13 by 26 grid, counted from the south
west). That window holds one ECO cell, ``eco_cache_off_next_ao`` (``AO22x1_ASAP7_75t_R``,
0.486 by 0.27 um), placed at (47.304, 93.690) um with orientation FS. It holds no
macro, so the reason given in `d1_drc_windows.rst <d1_drc_windows.rst>`__ for the windows
that stay undrawn does not apply to it.

We ran the DRC check on further seeds of the ECO database, two at a time:

.. code-block:: text

   signoff run signoff/dsplane_eco.toml --only drc --seed N --out build/signoff/drc_eco_seed_N -j 2

All the window cuts (``drc/window*.gds``) are written within about three minutes of a
run's start, long before the deck finishes. We placed each cut on the grid with
``window_centres`` of ``scripts/drc_windows.py`` and stopped each run whose draw lacked
the window, and seed 14, which had started beside seed 13, once seed 13 had drawn it.
Seeds 9, 10, 11, 12 and 14 drew 68 windows each without it. Seed 13 drew it as ``window46``
(centre 44.79, 93.96 um), together with 3 more of the ECO's windows, and that run is
D17. It ran on the ECO database whose DEF and GDS match ``runs/release_digests.sha256``.

.. list-table::
   :header-rows: 1

   * - Window (column, row)
     - ECO cells
     - Drawn by D17
   * - 4, 9
     - ``eco_cache_off_next_ao``
     - yes (``window46``)
   * - 6, 9
     - 6
     - yes
   * - 7, 9
     - 9 and the flop ``u_reg_port.cfg_cache_off``
     - yes
   * - 8, 9
     - ``eco_victim_own_nor``
     - yes
   * - 7, 10
     - ``eco_act_hit_and``
     - no
   * - 9, 9
     - ``eco_cache_off_reset_nor``
     - no
   * - 9, 12
     - ``eco_act_victim_dirty_or``
     - no

Result
------

In none of its 68 windows did the deck find a marker outside the rules that stock
blocks break too, and the check passed in 1,638 s. Within the window's square ``drc/violations.txt`` lists 829 stock
markers: 163 ``M1.S.2``, 151 ``LIG.S.4-5``, 30 ``M4.S.5``, 12 ``M5.S.5``, one each of
``M4.S.3`` and ``M4.S.4``, and 471 in the ``AUX.2`` rules of V2, V4, V5 and V7. None
touches the outline of ``eco_cache_off_next_ao``. There are 13 within 0.5 um of it,
in ``M1.S.2``, ``LIG.S.4-5``, ``M4.S.5``, ``V4.M5.AUX.2`` and ``V5.M6.AUX.2``.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1638 s
           note: the deck ran on 68 of the die's 338 windows; --seed draws others
           note: 50821 markers lie in 13 rules that stock blocks break too, and are not judged
   SIGNOFF PARTIAL dsplane_eco (not signed off): 1 passed; not run: lock, design, ...

   run         windows      new  judged markers  stock markers   drc
   D17              68       68               0          50821  pass

In ``report.json`` the check's items say that no wire, via, pin or cell of the database
differs in the GDS and that the deck ran 258 rules, with ``drc_violations`` 0 and
``drc_stock_markers`` 50,821.

The stock markers fall in the 12 rules of D1 to D8 and in ``GATE.S.1`` (22 markers).
Together with D9 to D16, every one of the 7 ECO windows and all 21 new cells have now
been through the deck.

What went unchecked
-------------------

- The deck's own reports of the 68 cuts hold 66,886 markers, and ``violations.txt``
  lists 50,821. The markers left out cross or lie outside their window's square, where
  the cut ends wires and cells, except for 250 markers of ``M4.S.2`` and ``M4.S.3``
  inside ``window62``, ``window64``, ``window66`` and ``window67``. They all lie 24 or
  48 nm inside the west edges of macros (the depth table and banks 0 and 1 of the merge
  and split stages), and the check does not list them. ``M4.S.2`` is not a stock rule.
  None of them is near an ECO cell, and we have not looked further at them.
- Seeds 9 to 12 and 14 were stopped before the deck had got far, so the deck's reports
  cover D17's 68 windows only. The draw of seed 14 was read from its cuts after it was
  stopped.
