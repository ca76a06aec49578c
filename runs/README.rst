Runs
====

One row per run that decided something. ``signoff.csv`` holds the main figures of
run S8 (``dsplane``, release 1.0), of run E1 (``dsplane_eco``, release 1.1) and of run
R3 (``dsplane_fast``, release 1.2) as ``signoff run --record`` wrote them, for the
command's ``record`` check. R3 wrote release 1.0's and 1.1's rows again with the same
values. Releases 1.1.1 and 1.2.1 are held to the rows of E1 and R3, which R6's
record check found within 2% of their figures. Slack is at the slow corner in ``func`` unless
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
   * - S3
     - as F1
     - whole sign-off run, while the bench changed under it
     - +19.6
     - 0
     - +1.9 at FF
     - 0
     - 336 (269 M6.W.2, 67 V7.M7.EN.1)
     - 15,992
     - `g1_power_grid.rst <g1_power_grid.rst>`__
   * - F2
     - frozen RTL (a18e7b5), 67,284 cells, grid of G1
     - GDS and the own checks
     - +17.0 placed, +15.3 final (flow)
     - 0
     - +3.3 at FF (flow)
     - 0
     - router 0
     - 15,192 placed
     - `f2_frozen_rtl.rst <f2_frozen_rtl.rst>`__
   * - G1
     - as F2
     - sign-off DRC and IR on the new grid
     - as F2
     - 0
     - as F2
     - 0
     - 0 beyond a stock block's
     - as F2
     - `g1_power_grid.rst <g1_power_grid.rst>`__
   * - S4
     - as F2
     - whole sign-off run, recorded
     - +26.7
     - 0
     - +4.0 at FF
     - 0
     - 0 beyond a stock block's
     - 16,253
     - `s4_whole_signoff.rst <s4_whole_signoff.rst>`__
   * - S5
     - as F2
     - whole sign-off run, recorded: SIGNOFF PASS
     - +26.7
     - 0
     - +4.0 at FF
     - 0
     - 0 beyond a stock block's
     - 16,253
     - `s4_whole_signoff.rst <s4_whole_signoff.rst>`__
   * - T1
     - frozen RTL, SLVT tree, gate copies, chains by clock gate
     - GDS, clock check
     - +22.8 (flow)
     - 0
     - +7.2 at FF (flow)
     - 0
     - router 0
     - as F2
     - `c1_clock_tree.rst <c1_clock_tree.rst>`__
   * - T2
     - as T1, macros clocked 40 ps early
     - GDS, clock check
     - +22.9 (flow)
     - 0
     - +7.7 at FF (flow)
     - 0
     - router 0
     - as F2
     - `c1_clock_tree.rst <c1_clock_tree.rst>`__
   * - T3
     - as T2, skew bound 15 ps (not kept)
     - GDS, clock check
     - +31.1 (flow)
     - 0
     - +6.7 at FF (flow)
     - 0
     - router 0
     - as F2
     - `c1_clock_tree.rst <c1_clock_tree.rst>`__
   * - T4
     - as T2, every clock gate SLVT (not kept)
     - GDS, clock check
     - +24.0 (flow)
     - 0
     - +8.2 at FF (flow)
     - 0
     - router 0
     - as F2
     - `c1_clock_tree.rst <c1_clock_tree.rst>`__
   * - T5
     - as T2 without gate copies (the release tree)
     - GDS, clock check, equivalence in 22 s
     - +35.2 (flow)
     - 0
     - +6.6 at FF (flow)
     - 0
     - router 0
     - as F2
     - `c1_clock_tree.rst <c1_clock_tree.rst>`__
   * - S6
     - as T2, from a clean clone of 32ccd68
     - ``make signoff``: SIGNOFF PASS, own checks, view checks
     - +22.4
     - 0
     - +7.2 at FF
     - 0
     - 0 beyond a stock block's
     - 15,985
     - `s6_clean_clone.rst <s6_clean_clone.rst>`__
   * - S7
     - as T2, clean clone of 81b00d1
     - ``make signoff`` with the release bars: SIGNOFF PASS
     - +22.4
     - 0
     - +7.2 at FF
     - 0
     - 0 beyond a stock block's
     - 15,985
     - `s8_release.rst <s8_release.rst>`__
   * - S8
     - T5, clean clone of 4cdd1ec (release 1.0)
     - ``make signoff``, recorded: SIGNOFF PASS
     - +39.7
     - 0
     - +6.6 at FF
     - 0
     - 0 beyond a stock block's
     - 15,772
     - `s8_release.rst <s8_release.rst>`__
   * - S9
     - as S8, second clone
     - ``make signoff`` with the release bars: SIGNOFF FAIL on the record alone
     - +39.7
     - 0
     - +6.6 at FF
     - 0
     - 0 beyond a stock block's
     - 15,772
     - `s8_release.rst <s8_release.rst>`__
   * - A1
     - as S8 (T2 layout for the probes)
     - timing audit's per-port searches timed, constraints unchanged
     - as S8
     - 0
     - as S8
     - 0
     - not run
     - 15,772
     - `a1_timing_audit.rst <a1_timing_audit.rst>`__
   * - S10
     - release 1.0 rebuilt, clean clone of fdbd1ce
     - ``--only slack`` and the own clock check at the derived budget
     - +39.7
     - 0
     - +6.6 at FF
     - 0
     - not run
     - 15,772
     - `r1_release_1_0_1.rst <r1_release_1_0_1.rst>`__
   * - R1
     - release 1.0.1, clean clone of d1678aa, the layout of S8 byte for byte
     - ``make signoff`` with the release bars: SIGNOFF PASS
     - +39.7
     - 0
     - +6.6 at FF
     - 0
     - 0 beyond a stock block's
     - 15,772
     - `r1_release_1_0_1.rst <r1_release_1_0_1.rst>`__
   * - D1 to D8
     - as R1
     - ``--only drc`` with seeds 1 to 8
     - as R1
     - 0
     - as R1
     - 0
     - 0 beyond a stock block's, on 237 of 338 windows with R1
     - 15,772
     - `d1_drc_windows.rst <d1_drc_windows.rst>`__
   * - E1
     - release 1.1, the ECO on R1's database, 82,021 logic instances (21 added)
     - ``signoff run --record`` on the ECO configuration: SIGNOFF PASS
     - +39.4
     - 0
     - +6.6 at FF
     - 0
     - 0 beyond a stock block's
     - 15,774
     - `e1_eco_release_1_1.rst <e1_eco_release_1_1.rst>`__
   * - R2
     - releases 1.0 and 1.1, clean clone of 1162168
     - ``make signoff`` with the release bars on both configurations: SIGNOFF PASS on both
     - +39.7 (1.0), +39.4 (1.1)
     - 0
     - +6.6 at FF
     - 0
     - 0 beyond a stock block's
     - 15,774
     - `e1_eco_release_1_1.rst <e1_eco_release_1_1.rst>`__
   * - D9 to D16
     - as E1
     - ``--only drc`` on the ECO configuration with seeds 1 to 8
     - as E1
     - 0
     - as E1
     - 0
     - 0 beyond a stock block's, on 6 of the 7 windows that hold the ECO's cells
     - 15,774
     - `e1_eco_release_1_1.rst <e1_eco_release_1_1.rst>`__
   * - D17
     - as E1
     - ``--only drc`` on the ECO configuration with seed 13 (seeds 9 to 12 and 14 missed the last ECO window and were stopped early)
     - as E1
     - 0
     - as E1
     - 0
     - 0 beyond a stock block's, on 4 of the 7 windows that hold the ECO's cells, the one of ``eco_cache_off_next_ao`` among them
     - 15,774
     - `d17_eco_drc_window.rst <d17_eco_drc_window.rst>`__
   * - B1
     - release 1.0, rebuilt from the landed commit on a new machine, with R1's figures
     - ``--only slack`` on ``dsplane``, the worst path of each budget group for the 1.60 GHz budget
     - +39.7
     - 0
     - +6.6 at FF
     - 0
     - not run
     - 15,772
     - `t1_fast_first_layout.rst <t1_fast_first_layout.rst>`__
   * - T1
     - release 1.2, release 1.1's RTL at 625 ps, 67,604 cells, 83,149 logic instances final
     - routed (``make fast``, 6 threads); own checks, view checks, equivalence and early run pass
     - +8.8 (flow); -6.0 at placement
     - 0
     - +6.6 at FF
     - 0
     - 0 router violations
     - 15,171 at placement
     - `t1_fast_first_layout.rst <t1_fast_first_layout.rst>`__
   * - F1
     - as T1
     - ``signoff run --record`` on ``dsplane_fast``, stopped after 27 minutes when the grade's folder was rebuilt under it
     - +16.7 (sign-off)
     - 0
     - met
     - 0
     - not reached
     - as T1
     - `t1_fast_first_layout.rst <t1_fast_first_layout.rst>`__
   * - F2
     - as T1
     - ``signoff run --record`` on ``dsplane_fast``, stopped after 48 minutes when T2 was built; bench, coverage, mutants and gate simulation fail on the directed run (a bench fault), IR drop 3.11% of VDD
     - +16.7 (sign-off)
     - 0
     - met
     - 0
     - 0 beyond a stock block's
     - as T1
     - `t2_fast_release_layout.rst <t2_fast_release_layout.rst>`__
   * - T2
     - release 1.2, M5 straps at 0.42 um, 82,174 logic instances final
     - routed; ``--only power,ir``: 1.11% of VDD, 2.14% of VSS, 236.5 mW; own checks, view checks and equivalence pass
     - +16.7 (flow); -4.4 at placement
     - 0
     - +6.9 at FF
     - 0
     - 0 router violations
     - 15,870
     - `t2_fast_release_layout.rst <t2_fast_release_layout.rst>`__
   * - CI1
     - commit 669500f
     - ``.ci/run`` on a clean clone, beside F2 and T2: pass, 37 minutes
     - as T1
     - 0
     - as T1
     - 0
     - 0 router violations
     - as T1
     - `t2_fast_release_layout.rst <t2_fast_release_layout.rst>`__
   * - R3
     - releases 1.0, 1.1 and 1.2 from commit 7b09d21
     - ``make signoff ... SIGNOFF_FLAGS=--record`` in a clean clone: SIGNOFF PASS on 1.0 and 1.1, SIGNOFF OPEN on 1.2 (bench fault), own and view checks pass on all three; the digest step failed on GDS dates
     - +21.2 (1.2), +39.7 (1.0)
     - 0
     - +4.6 at FF (1.2), +6.6 (1.0)
     - 0
     - 0 beyond a stock block's
     - 15,870 (1.2)
     - `r3_release_1_2.rst <r3_release_1_2.rst>`__
   * - CI3
     - commit bfb5470
     - ``.ci/run`` on a clean clone, beside R3's last sign-off run: pass, 24 minutes
     - as T2
     - 0
     - as T2
     - 0
     - 0 router violations
     - as T2
     - `r3_release_1_2.rst <r3_release_1_2.rst>`__
   * - D18
     - as E1
     - D17's window reports read by ``scripts/drc_marker_sources.py``: the 284 unlisted ``M4.S.2`` and ``M4.S.3`` markers all come from the macros' LEF pins, none from the routing
     - as E1
     - 0
     - as E1
     - 0
     - no new marker
     - as E1
     - `d18_macro_edge_markers.rst <d18_macro_edge_markers.rst>`__
   * - M1
     - releases 1.0, 1.1 (final databases as R3) and 1.2 (T2)
     - ``make own-macro-estimate`` and ``make fast-macro-estimate``: macro paths with the macro views scaled to SS and FF like the kit's flop; pass on 1.0 and 1.1, fail on 1.2
     - into the macros +10.4 (1.0, 1.1), -5.4 (1.2), estimates
     - not measured
     - into the macros at FF +31.2 (1.0), +29.6 (1.2), estimates
     - not measured
     - not run
     - as R3
     - `m1_macro_estimate.rst <m1_macro_estimate.rst>`__
   * - CI4
     - commit 78f1026
     - ``.ci/run`` on a clean clone with an empty HOME: pass, 32 minutes, the macro estimate's test among the script tests
     - as T2
     - 0
     - as T2
     - 0
     - 0 router violations
     - as T2
     - `m1_macro_estimate.rst <m1_macro_estimate.rst>`__
   * - B2
     - RTL of releases 1.0 and 1.1
     - testbench: the register-write check placed by the hold edge, the directed run at 600 to 760 ps, clean and with a planted fault (66 pass, 66 caught)
     - not measured
     - not measured
     - not measured
     - not measured
     - not run
     - not measured
     - `b2_register_write_check.rst <b2_register_write_check.rst>`__
   * - D19 to D32
     - the 1.60 GHz grade's release layout T3, M5 straps at 0.42 um
     - ``--only drc`` on ``dsplane_fast`` with 14 kept seeds of 101 to 125, screened for the windows where the moved straps meet a macro's pin channel or edge
     - not run
     - not run
     - not run
     - not run
     - 0 beyond a stock block's, on 271 of 338 windows and 55 of the 95 strap windows
     - not measured
     - `d19_fast_drc_windows.rst <d19_fast_drc_windows.rst>`__
   * - T3
     - release 1.2, repair at SS on estimated macro views, macro clock offset 20 ps, 10 ps kept at placement; 83,167 logic instances final
     - routed; own checks, view checks, flow gates and the macro estimate pass
     - +15.8 (flow, estimated macro views); +11.0 at placement
     - 0
     - +5.4 at FF (flow)
     - 0
     - 0 router violations
     - 15,912
     - `t3_fast_macro_margin.rst <t3_fast_macro_margin.rst>`__
   * - F3
     - as T3
     - ``signoff run --record`` on ``dsplane_fast``: SIGNOFF PASS, 30 passed
     - +28.1
     - 0
     - +6.5 at FF
     - 0
     - 0 beyond a stock block's (68 windows)
     - 15,912
     - `t3_fast_macro_margin.rst <t3_fast_macro_margin.rst>`__
   * - R4
     - clean clone of d493f23, releases 1.0, 1.1 and 1.2 (T3)
     - ``make signoff`` with ``--release``: SIGNOFF PASS on 1.0 (30) and 1.1 (31); own checks, view checks and the macro estimate pass on all three; the grade's sign-off killed for memory; digests match
     - +39.7 (1.0), +28.1 (1.2)
     - 0
     - +6.5 at FF (1.2)
     - 0
     - 0 beyond a stock block's (68 windows each)
     - 15,912 (1.2)
     - `r4_release_1_2.rst <r4_release_1_2.rst>`__
   * - R4b
     - as R4, the grade
     - ``signoff run`` on ``dsplane_fast`` with ``--release`` in R4's clone and build: SIGNOFF PASS, 31 passed
     - +28.1
     - 0
     - +6.5 at FF
     - 0
     - 0 beyond a stock block's (68 windows)
     - 15,912
     - `r4_release_1_2.rst <r4_release_1_2.rst>`__
   * - CI5
     - commit 4963fd9
     - ``.ci/run`` on a clean clone with an empty HOME: pass, 27 minutes
     - as R4
     - 0
     - as R4
     - 0
     - not run
     - as R4
     - this table
   * - CI6
     - commit 993e97b
     - ``.ci/run`` on a clean clone with an empty HOME, beside R5's builds and two DRC draws: pass, 36 minutes
     - as R4
     - 0
     - as R4
     - 0
     - not run
     - as R4
     - this table
   * - R5
     - clean clone of 993e97b, releases 1.0, 1.1 and 1.2 (T3), the three sign-off runs one after another
     - ``make signoff`` with ``--release``: SIGNOFF PASS on 1.0 (30), 1.1 (31) and 1.2 (31); own checks, view checks and the macro estimate pass on all three; digests match; 2 hours 58 minutes
     - +39.7 (1.0), +39.4 (1.1), +28.1 (1.2)
     - 0
     - +6.5 at FF (1.2)
     - 0
     - 0 beyond a stock block's (68 windows each)
     - 15,912 (1.2)
     - `r5_release_1_2.rst <r5_release_1_2.rst>`__
   * - CI7
     - commit 09766f9
     - ``.ci/run`` on a clean clone with an empty HOME, beside a layout build of the grade and three DRC runs: pass, 32 minutes
     - as R4
     - 0
     - as R4
     - 0
     - not run
     - as R4
     - this table
   * - D33 to D63
     - the 1.60 GHz grade's release layout T3 (rebuilt, digests match), M5 straps at 0.42 um
     - ``--only drc`` on ``dsplane_fast`` with 31 kept seeds of 105 to 259, screened for the strap windows that D19 to D32 left
     - not run
     - not run
     - not run
     - not run
     - 0 beyond a stock block's; with D19 to D32, 319 of 338 windows and 91 of the 95 strap windows
     - not measured
     - `d33_fast_drc_targets.rst <d33_fast_drc_targets.rst>`__
   * - CI8
     - commit 3107e02
     - ``.ci/run`` on a clean clone with an empty HOME, nothing else running: pass, 25 minutes
     - as R4
     - 0
     - as R4
     - 0
     - not run
     - as R4
     - this table
   * - E2
     - patched copy with ``eco/reg_ack.patch``; ECO on release 1.0's database (1.1.1) and on T3 (1.2.1)
     - the register port repair as an ECO on both databases, its flow gates, proofs and own checks, and ``make bench-reset-ack``: the new resets fail without the repair (all three periods held, 4 and 2 of 49 placements at 600 and 625 ps) and pass with it
     - flow: +27.8 (1.1.1), +11.9 (1.2.1), as before the edit
     - 0
     - flow: +7.1 and +6.6 at FF, as before the edit
     - 0
     - see R6
     - as R6
     - `e2_register_port_repair.rst <e2_register_port_repair.rst>`__
   * - R6
     - clean clone of 531e3b3, releases 1.0, 1.1.1 and 1.2.1 (T3 with the repair's ECO)
     - ``make signoff`` with ``--release``: SIGNOFF PASS on 1.0 (30), 1.1.1 (31) and 1.2.1 (31); own checks, view checks and the macro estimate pass on all three; digests match; 3 hours 49 minutes
     - +39.7 (1.0), +39.7 (1.1.1), +28.1 (1.2.1)
     - 0
     - +6.5 at FF (1.2.1)
     - 0
     - 0 beyond a stock block's (68 windows each)
     - 15,912 (1.2.1)
     - `r6_release_1_1_1_1_2_1.rst <r6_release_1_1_1_1_2_1.rst>`__
   * - CI9
     - commit 531e3b3
     - ``.ci/run`` on a clean clone with an empty HOME, beside R6's last sign-off run and up to five DRC runs: pass, 31 minutes
     - as R6
     - 0
     - as R6
     - 0
     - not run
     - as R6
     - this table
   * - D64 to D69
     - releases 1.2.1 (D64 to D66) and 1.1.1 (D67 to D69), working build equal to the digests
     - ``--only drc`` with seeds screened for the windows of the repair's ECO cells that R6 had not drawn
     - not run
     - not run
     - not run
     - not run
     - 0 beyond a stock block's; every window holding an ECO cell now drawn
     - not measured
     - `e2_register_port_repair.rst <e2_register_port_repair.rst>`__
   * - CI10
     - commit 018fdd5
     - ``.ci/run`` on a clean clone with an empty HOME, nothing else running: pass, 30 minutes
     - as R6
     - 0
     - as R6
     - 0
     - not run
     - as R6
     - this table
   * - CI11
     - commit a330739
     - ``.ci/run`` on a clean clone with an empty HOME, nothing else running: pass, 29 minutes
     - as R6
     - 0
     - as R6
     - 0
     - not run
     - as R6
     - this table
   * - D70 to D101
     - releases 1.1.1 (D70 to D73, D81 to D101) and 1.2.1 (D74 to D80), working build equal to the digests
     - ``--only drc`` with seeds screened for the windows that the ECOs' rewired nets reach (``scripts/drc_windows.py --targets-from-eco``) and that no run had drawn; for 1.2.1 also T3's strap windows left; D81 to D101 for the windows of 1.1.1's die left
     - not run
     - not run
     - not run
     - not run
     - 0 beyond a stock block's; all 42 and 30 windows of the ECOs' cells and rewired nets now drawn; 296 of 338 windows of 1.1.1's die
     - not measured
     - `d70_eco_wiring_windows.rst <d70_eco_wiring_windows.rst>`__
