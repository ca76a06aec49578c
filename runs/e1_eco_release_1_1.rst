E1 and R2: release 1.1, the cache disable ECO
=============================================

Release 1.1 adds ``CONTROL.CACHE_OFF`` (register 6) as an ECO on the routed database
of release 1.0. ``flow/eco.tcl`` adds the cells that the RTL patch needs at the D pins
of the registers that it changes, locks every other placed cell while the new ones are
legalised, and reroutes the nets whose pins changed. The flow's own route, fill and
final stages then run on the result in ``build/eco/flow``. E1 is the sign-off command
on the ECO configuration with ``--record``, on the ECO database of commit 46117d0 in a
working build. R2 is ``make signoff THREADS=8 FLOW_THREADS=8 SIGNOFF_FLAGS=--release``
in a fresh clone of commit 1162168 with an empty ``build/`` and an empty HOME, beside
the locked limits, which rebuilds release 1.0's database and the ECO and signs off
both configurations.

What the ECO changed
--------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - E1
   * - cells added
     - at most 40
     - 21 (20 gates and the scan flop ``u_reg_port.cfg_cache_off``)
   * - cells moved, removed, resized
     - 0 moved
     - 0, 0, 0
   * - nets rerouted
     - at most 100
     - 42 (the ECO tore up the wires of 41)
   * - ports, pins, pin order, outline, placement
     - unchanged
     - 0 changes each
   * - logic instances, final
     -
     - 82,021 (release 1.0: 82,000)

The specification's section "Release 1.1 ECO" maps each cell to its line of
``eco/rtl.patch``. The new register joined chain 7 in front of
``u_reg_port.core_state[2]``, which makes that chain 1,829 flops long (it was 1,828). Repair found
nothing to mend: no setup or hold miss on the global routes, and no buffer added. The
filler and decap cells were taken out and put back by the fill stage, and the frozen
placement check found no start cell changed.

Timing before and after
-----------------------

The whole block, from sign-off (release 1.0: run R1; release 1.1: run E1):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (R1)
     - 1.1 (E1)
   * - setup WNS, ``func``, SS / TT / FF
     - +39.7 / +139.8 / +189.6 ps
     - +39.4 / +139.8 / +189.6 ps
   * - hold WNS, ``func``, SS / TT / FF
     - +19.4 / +11.7 / +6.6 ps
     - +19.4 / +11.7 / +6.6 ps
   * - setup WNS, ``shift``, SS
     - +442.6 ps
     - +442.6 ps
   * - port register skew at SS
     - 15.2 ps
     - 15.2 ps
   * - static drop, VDD
     - 2.30%
     - 2.30%
   * - power at TT (estimate)
     - 207 mW
     - 207 mW

The worst paths did not move: setup at SS still ends at ``u_line_fifo.out_mask[23]``
from ``pl_out_ready``, and hold at FF at ``u_merge_ctrl.slot_entry[26][0]/SI``. The
registers that the ECO touched, timed by the flow on its extracted parasitics
(``flow/final.tcl``'s corners, the same database and SPEF), in ps:

.. list-table::
   :header-rows: 1

   * - D pin of
     - setup SS before
     - setup SS after
     - hold FF before
     - hold FF after
   * - ``u_meta_ctrl.act_hit``
     - 203.6
     - 153.1
     - 67.2
     - 76.4
   * - ``u_meta_ctrl.act_victim_dirty``
     - 125.7
     - 70.7
     - 35.0
     - 61.9
   * - ``u_reg_port.core_state[0]``
     - 94.7
     - 62.3
     - 66.2
     - 70.7
   * - ``u_reg_port.core_state[1]``
     - 101.4
     - 75.0
     - 69.0
     - 71.5
   * - ``u_reg_port.core_state[2]``
     - 123.0
     - 79.1
     - 76.5
     - 73.3
   * - ``u_reg_port.flush_start``
     - 159.8
     - 70.3
     - 54.6
     - 70.5
   * - ``u_reg_port.read_data[0]``
     - 166.2
     - 125.6
     - 48.8
     - 51.9
   * - ``u_reg_port.cfg_cache_off`` (new)
     -
     - 145.4
     -
     - 59.6

Sign-off lines of E1
--------------------

.. code-block:: text

   SIGNOFF PASS dsplane_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  frozen       5 of 5 items passed, 294 s
   PASS  equiv        6 of 6 items passed, 356 s
   PASS  bench        16 of 16 items passed, 855 s
   PASS  rtl          7 of 7 items passed, 1015 s
   PASS  gatesim      24 of 24 items passed, 1549 s
   PASS  mutants      2 of 2 items passed, 1725 s
   PASS  goals        10 of 10 items passed, 0 s
   goals   cells_added              21 (at most 40)
   goals   cells_moved              0 (at most 0)
   goals   nets_rerouted            42 (at most 100)
   slack   setup/func/SS            0.039399 ns (at least 0), pl_out_ready to u_line_fifo.out_mask[23]$_SDFFE_PP0P_/D
   slack   hold/func/FF             0.00663 ns (at least 0), u_merge_ctrl.issue_pointer[1]$_SDFFE_PP0P_/QN to u_merge_ctrl.slot_entry[26][0]$_DFFE_PP_/SI
   lvs     opens                    0 of 85149 nets open

E1 took 3,277 s and 10.7 GB at most. Mutants and coverage hold their 1.0 figures:
96.7% of all and 100% of control, with the same survivor (the compactor's
``sum_valid`` reset), and 99.8% of lines and 99.5% of branches.

Release run R2
--------------

R2 took 7,429 s in all, with CI and DRC draws running beside it. It rebuilt release
1.0's database equal byte for byte to R1's (ODB, DEF) and the ECO database equal byte
for byte to E1's (ODB, DEF, SPEF).

.. list-table::
   :header-rows: 1

   * - Configuration
     - Sign-off, release bars
     - Own checks
     - View checks
   * - ``dsplane`` (release 1.0)
     - **SIGNOFF PASS**, 29 passed, 5 not applicable (frozen, antenna, rebuilt,
       levels, faults), record 27 of 27
     - scan shift (16 chains, 27,508 flops), reset (RTL and netlist) and clock check
       pass
     - pass
   * - ``dsplane_eco`` (release 1.1)
     - **SIGNOFF PASS**, 30 passed, 4 not applicable (antenna, rebuilt, levels,
       faults), record 31 of 31 against E1
     - scan shift (16 chains, 27,509 flops), reset (patched RTL and its netlist) and
       clock check pass
     - pass

.. code-block:: text

   SIGNOFF PASS dsplane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dsplane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  frozen       5 of 5 items passed, 287 s
   PASS  equiv        6 of 6 items passed, 593 s
   PASS  gatesim      24 of 24 items passed, 1723 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       31 of 31 items passed, 0 s
   clock check: skew budget ss 52.5, ff 35 ps, port budget 30 ps, pass
   view checks pass

Own checks and CI
-----------------

On the ECO database, in the working build: the scan shift passes through all 16
chains, now 27,509 flops; the reset check passes on the patched RTL and on its
synthesized netlist; the clock check passes at the derived budget (43.8 and 48.2 ps
at SS, 27.7 and 31.2 ps at FF); the view checks pass, and the flat timing of all
10,304 port arcs is within 1.6 ps of release 1.0's at SS and 0.7 ps at FF.

CI on a clean clone of 46117d0 passed in 1,609 s (26.8 minutes), and on a clean clone
of 60fd9a9 in 1,800 s beside R2, with the ECO built on
the database that its own flow made. Its ECO DEF is equal byte for byte to the working
build's. It ran the patched reference model's tests, the function checks of the ECO
configuration, the ECO's gates, the scan shift through its chains, the equivalence
proof on release 1.0's netlist against the patched RTL, which must fail and did (exit
1 in 187 s, a difference at ``pk_cmd_ready``), and the same proof on the ECO netlist,
which passed in 14 s. It leaves out the ECO's sign-off run, its own reset and clock
checks and its view checks, which ``make signoff`` runs.

What went wrong on the way
--------------------------

The first version of the flush edit recomputed the end of the drain from all three
bits of the old next state, which put four gates behind nets that arrive late. It
missed setup by 60.3 ps at SS on the global routes (four endpoints, ``flush_start``
and the state). Repair brought that to +3.5 ps with a buffer and nine resized new
cells. The state machine allows only three next states in ``CORE_DRAIN`` with address
6, so bit 2 alone marks the end of the drain, and the version released puts one gate
behind each late net. It needed no repair.

The project's own equivalence proof first stepped through release 1.0's synthesis
stages, whose first step is the old RTL. It ended undecided after 817 s (exit 2, no
relation found between the registers). Through the patched RTL's own synthesis
stages it proves the ECO netlist in 14 to 18 s, and that is what ``make eco-equiv``
does.

In a make that was given the patched file list, the flow's own rules took the
patched RTL for release 1.0's, synthesized it and rebuilt release 1.0's database
from it in the working build. That database was put back from run R1's build, and
the proof of release 1.0's netlist now reads a copy of it, which no flow rule can
remake.

What failed or went unchecked
-----------------------------

- The sign-off command's DRC deck runs on 68 drawn windows of the die's 338. E1's
  draw covered none of the 7 windows that hold the 21 new cells, so eight more draws
  of the ECO database were run (D9 to D16, ``--only drc --seed 1`` to ``8``). Together they
  covered 6 of the 7 windows and 20 of the 21 cells, with no marker outside the rules
  that stock blocks break too. The window at about x 40 to 50 um and y 89 to 99 um, which holds
  ``eco_cache_off_next_ao``, was never drawn. The router's own check and the sign-off
  command's routing check passed on the whole die.
- The mutant draw picked no mutant in the changed lines. Eight mutants of those lines
  were made by hand in a scratch copy (no flush on a ``CONTROL`` write, a flush on
  addresses 7 to 15, no reset of the bit, no mask, address 14 taken for 6, a read-back
  of 0, bit 1 taken for bit 0, the mask on clean lines only), and each failed at least
  one new bench run. They are not part of the repository.
- ``make sim`` and the four-state simulator runs list the release 1.0 runs only, so
  the four new runs run in the sign-off command's bench, mutants, coverage and gate
  simulation, and in CI's function checks, but not there. ``make sim-lanes8`` was not
  run with the patch.
