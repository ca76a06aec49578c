Runs
====

One row per run that decided something. Slack is at the slow corner in ``func`` unless
stated, hold at the worst corner. Area is standard-cell area without tap, filler and
decap. Figures that rest on the SRAM macros use their typical-only views and are
estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - P1
     - first full synthesis, 69,009 cells
     - placement
     - -475.9
     - -933
     - not timed
     - 0
     - not run
     - 15,504
     - `p1_first_placement.rst <p1_first_placement.rst>`__
   * - S1
     - as P1
     - GDS and a whole sign-off run
     - +28.6
     - 0
     - -35.4 (removal, ``shift``)
     - 0
     - 343 (router 0)
     - 16,706
     - `s1_first_signoff.rst <s1_first_signoff.rst>`__
   * - F1
     - current RTL, 66,946 cells
     - GDS, with CI's gates, early run and equivalence
     - +21.6 (flow)
     - 0
     - +3.2 at FF (flow)
     - 0
     - router 0, deck not run
     - 14,988 placed
     - `f1_ci_flow.rst <f1_ci_flow.rst>`__
   * - S2
     - as F1, layout at 2de3f2f
     - sign-off routing, slack, electrical
     - +19.6
     - 0
     - +1.9 at FF
     - 0
     - router 0, deck not run
     - as F1
     - `s2_timing_checks.rst <s2_timing_checks.rst>`__
