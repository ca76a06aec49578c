R5: release 1.2, all three releases in one clean-clone run
=========================================================

R4 signed off releases 1.0 and 1.1, but the grade's sign-off was killed for memory
beside release 1.0's and passed only when run again (R4b). ``make signoff`` now runs
the three sign-off runs one after another, each on ``THREADS`` cores (commit 993e97b).
No build input changed, so the three databases are those of R4.

R5 is ``make signoff THREADS=8 FLOW_THREADS=8 SIGNOFF_FLAGS=--release`` in a fresh clone
of commit 993e97b, beside the locked limits, with an empty ``build/`` and an empty HOME.
It rebuilt release 1.0, the 1.1 ECO and the grade's layout T3 from the RTL, then ran
the sign-off command under the release bars, the own checks and the view checks on
each, and the macro estimate on the grade. It ran from 22:21 to 01:20, 2 hours and 58
minutes, and ``make`` exited 0. The builds took 35 minutes, and the three sign-off runs
took 54, 50 and 45 minutes. Seeded DRC draws of the grade ran on the working build
beside it throughout, at most two at a time on 3 cores each, and CI6 ran beside its
builds. Those draws' outputs were lost when the machine was shut down, before they were
recorded; record D33 holds the same seeds run again on a rebuild of the same layout.

Verdicts
--------

.. code-block:: text

   release databases unchanged
   SIGNOFF PASS dsplane: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS dsplane_eco: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS dsplane_fast: 31 passed; not applicable: antenna, rebuilt, levels
   MACRO ESTIMATE PASS

.. list-table::
   :header-rows: 1

   * - Configuration
     - Sign-off, ``--release``
     - Own checks
     - View checks
   * - ``dsplane`` (1.0)
     - SIGNOFF PASS, 30 passed
     - pass (scan shift 16 chains, 27,508 flops; reset check on RTL and netlist; clock
       check at 52.5 and 35 ps)
     - pass
   * - ``dsplane_eco`` (1.1)
     - SIGNOFF PASS, 31 passed
     - pass (scan shift 16 chains, 27,509 flops; reset check on the patched RTL and
       netlist; clock check at 52.5 and 35 ps)
     - pass
   * - ``dsplane_fast`` (1.2)
     - SIGNOFF PASS, 31 passed
     - pass (scan shift 16 chains, 27,509 flops; reset check on the patched RTL and the
       grade's netlist; clock check at 51.5 and 34.5 ps); macro estimate pass
     - pass

The fourteen files of the three releases matched ``runs/release_digests.sha256``. The
record check passed on all three configurations (27, 31 and 31 items), so every main
figure lies within 2% of ``runs/signoff.csv``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
     - 1.2
   * - Setup WNS at SS, TT, FF (ps)
     - +39.7, +139.8, +189.6
     - +39.4, +139.8, +189.6
     - +28.1, +115.7, +160.0
   * - Hold at SS, TT, FF (ps)
     - +19.4, +11.7, +6.6
     - +19.4, +11.7, +6.6
     - +20.4, +10.9, +6.5
   * - Static drop of the worse rail (%)
     - 2.30 (VDD)
     - 2.30 (VDD)
     - 1.96 (VSS)
   * - Power at TT (mW)
     - 207.0
     - 207.0
     - 236.0
   * - Cell area (um2)
     - 15,772
     - 15,774
     - 15,912
   * - Coverage, lines and branches (%)
     - 99.823, 99.528
     - 99.824, 99.531
     - 99.824, 99.531
   * - Mutants, all and control (%)
     - 96.667, 100
     - 96.667, 100
     - 96.667, 100

The grade's macro estimate kept +15.8 ps into the macros and +190.4 ps out of them at
SS, and +29.8 and +95.4 ps of hold at FF, as in R4.

Every ``note:`` line of the three reports is one that R4's record lists, with one
difference of count: the ``faults`` check's copies of the project lacked 236, 243 and
251 built files of over 1 MB, against R4's 244, 251 and 259, because the serial run's
build folder held other files when each ran. ``scripts/signoff_notes.py`` gave the
lines, 26 for each report.

What failed or went unchecked
-----------------------------

Nothing failed. The peak memory of the run was not measured. The grade's sign-off ran
beside up to two seeded DRC draws, which started with a raised out-of-memory score,
so that the kernel would end them first. Whether the kernel ended any of them was not
read before the machine was shut down. No process of R5 itself was ended: each of its
three reports is complete and ``make`` exited 0.
