R3: release 1.2, the clean-clone sign-off of all three releases
===============================================================

R3 is ``make signoff THREADS=8 FLOW_THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone
of commit 7b09d21, beside the locked limits, with an empty ``build/`` and an empty HOME.
It rebuilt release 1.0, the 1.1 ECO and the 1.60 GHz grade from the RTL, and then ran
the sign-off command, the own checks and the view checks on each, the grade beside
release 1.0 and then the ECO. It started at 06:41 and ended at 08:38, 116 minutes in all (it exited 2, from the digest step below).

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Sign-off
     - Own checks
     - View checks
   * - ``dsplane`` (1.0)
     - SIGNOFF PASS, 28 passed, 6 not applicable (``record`` was written, not compared)
     - pass (scan shift 16 chains, 27,508 flops; reset check on RTL and netlist; clock
       check at 52.5 and 35 ps)
     - pass
   * - ``dsplane_eco`` (1.1)
     - SIGNOFF PASS, 29 passed, 5 not applicable (``record`` was written, not compared)
     - pass (scan shift 16 chains, 27,509 flops; reset check on the patched RTL and netlist; clock check at 52.5 and 35 ps)
     - pass
   * - ``dsplane_fast`` (1.2)
     - SIGNOFF OPEN, 25 passed; open: bench, coverage, mutants, gatesim; not applicable:
       antenna, rebuilt, levels, faults, record
     - pass (scan shift 16 chains, 27,509 flops; reset check on the patched RTL and the
       grade's netlist; clock check at 51.5 and 34.5 ps)
     - pass

The grade's open items are the directed run's fault of the bench (record T2), the
only checks that did not pass. With ``--record`` the command wrote each
configuration's figures to ``runs/signoff.csv``. Release 1.0's rows came out equal to
the ones that S8 wrote, digit for digit, and so did release 1.1's against E1's, and the grade's 29 rows are
new.

The first step of ``make signoff`` failed: it held the two GDS files of releases 1.0
and 1.1 to plain digests, and every GDS carries the date when it was written (1,746
bytes of dates in release 1.0's). The rest of the run went on, as ``make signoff`` runs
every check even when one before it fails. The digests now zero those dates
(``scripts/gds_digest.py``), and R3's fourteen files of all three releases (netlists,
ODB, DEF, SPEF and GDS) match ``runs/release_digests.sha256``, which was written from
the working build: releases 1.0 and 1.1 came out byte for byte as before, and the grade
as T2.

The grade at sign-off
---------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - setup WNS, ``func`` (ps)
     - +21.2
     - +111.7
     - +158.6
   * - setup TNS, ``func``
     - 0
     - 0
     - 0
   * - hold WNS, ``func`` and ``shift`` (ps)
     - +17.8
     - +11.2
     - +4.6
   * - setup WNS, ``shift`` (ps)
     - +435.2
     - +500.0
     - +534.4

The worst paths by budget group at SS: register to register +21.2 ps (the write-back
address sum), macro output to register +323.9, register to macro input +28.5, west
input +25.8 (``pl_out_ready`` into the line FIFO's mask), west output +61.7, the
register port +1,430.7 in and +1,247.1 out, the crossings +428.3 against their 625 ps
bound. The static drop is 1.11% of VDD and 2.14% of VSS, with 236.5 mW at TT (both
estimates, on the macros' assumed powers). The DRC deck found no marker outside the 14
rules that stock blocks break too, on 68 of the die's 338 windows (49,141 stock
markers). The frozen check found the ports, pin shapes, pin order and outline equal to
release 1.0's. Cell area is 15,870 um2 and the synthesized netlist has 67,586 cells as
the command counts them.

.. code-block:: text

   SIGNOFF PASS dsplane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN dsplane_fast (not signed off): 25 passed; open: bench, coverage, mutants, gatesim;
     not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dsplane_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

What was not checked
--------------------

R3 was run with ``--record``, so its ``record`` check wrote figures and compared none;
the comparison above was made by reading the file. It was not run with ``--release``,
since the grade's open rows would fail the release bars.
