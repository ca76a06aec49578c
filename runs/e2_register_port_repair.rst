E2: releases 1.1.1 and 1.2.1, the register port repair
=======================================================

Cause
-----

The register side of ``dsp_reg_port`` kept its request to the core (``request``) at 1
until the master lowered ``reg_req``. A core reset returns the core's sequence to
``CORE_IDLE`` and clears its acknowledge and busy flag, so when a core reset took effect
just after a write had been acknowledged and the master still held ``reg_req`` as the
core left reset, the core took the standing request again, drained, flushed and applied
the write a second time. A read after the reset then returned the value written before
it. Releases 1.0, 1.1 and 1.2 all have this code.

Fix
---

``eco/reg_ack.patch`` makes the register side lower ``request`` when it takes the
acknowledge (``ack_rise``) and keep ``ack_flop``, and so ``reg_ack``, at 1 until
``reg_req`` is 0 and the core's acknowledge has been seen to fall. The core therefore
sees the request fall whatever the master does. The patch goes onto the patched copy
after the other patches of ``eco/``, and ``rtl/`` stays as release 1.0 has it, so
release 1.0 keeps the fault.

The repair is made as an ECO on both routed databases that carry release 1.1's
function, by one script, ``flow/eco_reg_ack.tcl``. It cuts the D pins of ``request``
and ``ack_flop`` and puts an AO22 in front of each, which keeps the old next state
where the patch leaves it alone and picks the new term where it applies (specification,
"Register port repair"). ``flow/eco.tcl`` now runs the edit scripts that
``ECO_EDITS`` names. Release 1.1's ECO runs both, release 1.1's own edits
(``flow/eco_cache_off.tcl``, moved unchanged) and then the repair, on release 1.0's
database. The grade's layout T3 is still synthesized from ``rtl/`` with
``eco/rtl.patch`` alone (a copy in ``build/fast/base``, whose netlist is T3's byte for
byte), and the repair runs on its routed database with the ECO rules of
``mk/eco.mk`` and the grade's settings, in ``build/fast/eco``. The proofs and the
sign-off command read the patched copy synthesized on its own, at 714 ps for release
1.1.1 and with the grade's settings for release 1.2.1.

What the ECOs changed
---------------------

Figures of the flow's ECO stage (``reports/7_eco.rpt``) on this commit's build,
with the setup and hold of the flow's global-route estimate before and after the edit:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (E1)
     - 1.1.1
     - 1.2.1, on T3
   * - logic cells added by the edits
     - 20 and a scan flop
     - 28 and a scan flop
     - 8
   * - cells added in all, with repair
     - 21
     - 30
     - 8
   * - nets touched
     - 41
     - 56
     - 15
   * - setup WNS at SS, before and after
     - unchanged
     - +27.8, +27.8 ps
     - +11.9, +11.9 ps
   * - hold WNS at FF, before and after
     - unchanged
     - +7.1, +7.1 ps
     - +6.6, +6.6 ps

The flow's final timing of both ECO databases equals that of the database under it
(release 1.0: +35.2 ps setup at SS, +6.6 ps hold at FF; T3: +15.8 and +5.4 ps). The
registers of the repair are on ``reg_clk`` at 250 MHz, where the register port keeps
over a nanosecond of slack. Setup slack at SS into the two D pins, from the flow's
path probe (``flow/probe_paths.tcl``) on each final database and its SPEF, in ps:

.. list-table::
   :header-rows: 1

   * - D pin of
     - 1.0
     - 1.1.1
     - T3
     - 1.2.1
   * - ``u_reg_port.request``
     - 1,530.4
     - 1,460.5
     - 1,416.6
     - 1,315.0
   * - ``u_reg_port.ack_flop``
     - 3,577.8
     - 1,444.9
     - 3,424.9
     - 1,433.3

``ack_flop`` now reads ``reg_req``, whose input delay sets its new worst path. The
legaliser put two of the eight gates, the NOR2 gates on ``reg_reset`` and ``reg_req``,
30 to 55 um from the register port's flops, at the mean place of the wide buffer nets
that they join. That costs wire but no timing at 250 MHz.

Release 1.0 and T3 were rebuilt on this machine from this commit and equal the release
digests (synthesized netlist, ODB, DEF, SPEF and date-zeroed GDS). The digests of
release 1.1.1 and of the grade's ECO were then written with ``make release-digests``.

Equivalence of each final netlist with the patched copy's RTL was proven (release
1.1.1: 25 s, release 1.2.1: 27 s). The flow gates, the cell list at every ECO stage
(0 cells outside the approved list), the floorplan targets and the scan shift (16
chains, 27,509 flops on release 1.1.1) pass. The grade's own checks on its ECO
database pass: scan shift, the reset check on the patched RTL and its netlist, the
clock check at its budgets, the macro estimate (+15.8 ps into the macros at SS, +29.8 ps
hold at FF) and its view checks.

Tests
-----

The patched bench has two new runs, ``reset_after_ack`` (a ``FORMAT`` write held by
the master for 12 ``reg_clk`` cycles after the acknowledge, a core reset of 32 cycles
just after it, and a read of every address) and ``reset_around_ack`` (a ``CONTROL``
write released one ``reg_clk`` cycle after the acknowledge, with the core reset placed
at each of 49 ``clk`` edges around the core's acknowledge). Release 1.1's twelve-run
list is full, so its ``reset_core`` run runs both at its end, and the sign-off
command's bench therefore runs them on release 1.1.1 at 714 ps and on release 1.2.1 at
625 ps. ``make bench-reset-ack`` on this commit, with the copy without the repair:

.. code-block:: text

   period (ps)    repaired  unrepaired
           600        pass        FAIL
           625        pass        FAIL
   unrepaired 625 ps: ERROR cycle 3571: core reset after the acknowledge of FORMAT: the first read after
     the reset answered in 38 reg_clk edges (5 in a quiet block), register 0 reads 00000001
           714        pass        FAIL
   unrepaired 625 ps: ERROR cycle 22593: core reset at 6 clk edges from the acknowledge: merge 2 taken at
     clk edge 365 after rst_n rose (6 after a plain reset), the read of CONTROL answered in 60 reg_clk
     edges (5 in a quiet block), CONTROL reads 1 though the write was acknowledged before rst_n rose
   resets around the acknowledge:
     repaired 600ps: 0 of 49 placements failed
     repaired 625ps: 0 of 49 placements failed
     repaired 714ps: 0 of 49 placements failed
     unrepaired 600ps: 4 of 49 placements failed
     unrepaired 625ps: 2 of 49 placements failed
     unrepaired 714ps: 0 of 49 placements failed

At 714 ps a master that lowers ``reg_req`` one cycle after the acknowledge is too fast
for the fault, as expected, and only the held request shows it there. Over seeds 1 to
12 the unrepaired copy failed 1 to 3 placements at 625 ps and always 4 at 600 ps, and
the repaired copy passed 56 of 56 ``reset_core`` runs over 8 seeds at 600, 625, 650,
675, 700, 714 and 760 ps. ``reset_core`` grew from 192,206 to 226,352 cycles at 714 ps.
Each new check was also seen to fail on a scratch copy with a planted fault of its own
(a base register not reset, the ``CONTROL`` write inverted, the placements moved off the
acknowledge, ``pk_cmd`` never held). Both sign-off configurations plant
``tests/faults/register_ack_replay.patch``, which takes the repair out again, and a
``--only faults`` run of each caught it in ``reset_core`` ("register 0 reads
00000001").

Sign-off
--------

Run R6 (record R6), ``make signoff`` with ``--release`` in a clean clone of commit
531e3b3:

.. code-block:: text

   release databases unchanged
   SIGNOFF PASS dsplane: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS dsplane_eco: 31 passed; not applicable: antenna, rebuilt, levels
   PASS  bench        16 of 16 items passed, 247 s
   PASS  frozen       5 of 5 items passed, 436 s
PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       2 of 2 items passed, 161 s
   SIGNOFF PASS dsplane_fast: 31 passed; not applicable: antenna, rebuilt, levels
   MACRO ESTIMATE PASS

Its ``goals`` items include cells added 30 (at most 40), cells moved 0 and nets
rerouted 59 (at most 100). Setup and hold at every
corner are those of release 1.0 and T3 within 0.8 ps, and the record check found every
main figure within 2% of the rows of runs E1 and R3.

DRC of the ECO's windows
------------------------

Seeded draws of ``--only drc`` on this commit's working build, whose databases equal
the digests, were screened as in record D33 for the windows of the ECO's cells that R6
had not drawn, and kept only when they held one:

.. list-table::
   :header-rows: 1

   * - Run
     - Configuration, seed
     - ECO windows held
     - Judged markers
   * - D64
     - ``dsplane_fast``, 301
     - (2, 5)
     - 0
   * - D65
     - ``dsplane_fast``, 304
     - (4, 9)
     - 0
   * - D66
     - ``dsplane_fast``, 305
     - (1, 4), (4, 8)
     - 0
   * - D67
     - ``dsplane_eco``, 402
     - (1, 7), (1, 8)
     - 0
   * - D68
     - ``dsplane_eco``, 404
     - (1, 3)
     - 0
   * - D69
     - ``dsplane_eco``, 408
     - (1, 6)
     - 0

Every window that holds a cell of either ECO has now been through the deck on the
repaired layout. Seeds 302, 303, 401, 403, 405, 406 and 407 held none and were stopped.

What failed or went unchecked
-----------------------------

- Release 1.0 is not repaired (Status in the README, and the integration notes).
- The bench rounds half the ``clk`` period to 1 ps, so its 625 ps runs are at 626 ps.
  This was so before.
- Which placements of ``reset_around_ack`` fail without the repair depends on how
  ``reg_clk`` lines up with ``clk``: 1 to 3 of 49 at 625 ps. The run centres its window
  on the registered ``pk_cmd_ready`` and requires that both outcomes occur.
- ``reset_after_ack`` starts the reset at the first falling ``clk`` edge after the
  acknowledge, not 0.6 ns after it: at 600 ps that instant falls on a rising ``clk``
  edge once in three ``reg_clk`` cycles.
- Of the registers that ``reset_after_ack`` reads, ``STATUS``, ``FLUSH`` and addresses 7
  to 15 read 0 with or without the fault, so only addresses 0 to 3 and 6 test it.
- The timing checks of ``reset_around_ack`` compare with a calibration in the same run,
  with one edge of margin, so a block that is uniformly slow would pass them.
- A synthesis that is newer than the files it names is not run again, whatever those
  files hold. While the grade's folder was moved to its own RTL copy in this working
  build, it was once laid out from the patched netlist by mistake. That layout was
  discarded and T3 rebuilt, and a clean checkout cannot meet the case.
- The ECO's eight cells lie in windows (1, 3), (1, 6), (1, 7), (1, 8), (2, 8) and (2, 9)
  of the DRC grid (13 by 26 windows of 9.93 um, column and row from the south-west) on
  release 1.1.1, and in (1, 4), (2, 5), (3, 7), (4, 8) and (4, 9) on release 1.2.1. R6's
  draws held (2, 8) and (2, 9), and (3, 7). The nets between the cells cross further
  windows, which were not listed.
