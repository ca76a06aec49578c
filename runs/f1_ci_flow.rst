F1: the CI flow on the current RTL
==================================

This is ``make test`` on a clean clone of commit 90bf808, the first time the whole CI
target ran end to end. Synthesis of the current RTL gave 66,946 cells (27,220
registers, 4.3% SLVT), 2,063 fewer than P1, mostly from the output FIFO's head
register. The outline from 58% came to 128.79 by 257.58 um (57.6% at the floorplan).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS, worst corner (ps)
     - Instances
   * - placement (ideal clocks)
     - -46.0 (TNS -177)
     - not timed
     - 75,575
   * - clock tree
     - +20.2
     - -47.0 at SS
     - 80,892
   * - hold repair
     - +13.3
     - +5.1 at FF
     - 88,752
   * - global route
     - +20.9
     - +5.1 at FF
     -
   * - routed, final
     - +21.6
     - +3.2 at FF
     - 90,465

Shift mode on the final database: setup +448 ps, hold +3.2 ps. Clock skew 29 ps at SS,
latency 294 to 323 ps. No global-route overflow, and the router left no violation,
open or short. Every stage's netlist holds only approved cells, the final SLVT share is
4.8%, and the floorplan check passes on the routed block. The early sign-off run on the
placed DEF passed sdc, constrained, exceptions and taps, and both equivalence proofs
(synthesized and final netlist against the RTL) ended EQUIVALENT in about 20 s.

The placement miss moved from P1's split read enables to the merge banks' write
enables, at -46 ps. It holds no logic: ``u_merge_ctrl.return_valid`` reaches
``u_merge_stage.u_bank_7/wen_in`` through four repair buffers on a long wire to the east
end of the south row, with a 276 ps slew at one inverter::

    u_merge_ctrl.return_valid$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)   104.9
    rebuffer4676/Y (INVx1_ASAP7_75t_R)                             453.9
    rebuffer4935/Y (BUFx4_ASAP7_75t_R)                             608.5
    u_merge_stage.u_bank_7/wen_in (fakeregfile_128x64)             689.0
                                                           -46.0   slack (VIOLATED)

That is 10 ps beyond the aim of 5% of the period at placement. The repair after the
tree closes it (+21.6 ps), so it stands in ``signoff/pending`` as ``flow_setup_place``.
The RTL fix, a write-enable register beside each bank row, was not made in this run. Hold repair added about 7,900 buffers, so placed instances grow from 75,575 to
90,465, against the planned size of about 78,000 at placement.

The four mutant survivors of this run's ``mutants`` check are listed in the README.

Times on 8 threads: function checks 4 minutes, synthesis 15 s, layout through GDS 6
minutes, the early run 6 minutes, equivalence under a minute; 19 minutes in all. Not
run: the kit's DRC deck, timing with extracted parasitics, power and IR, which only
the whole sign-off run gives.
