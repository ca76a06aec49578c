R6: releases 1.1.1 and 1.2.1 in one clean-clone run
====================================================

R6 is ``make signoff THREADS=8 FLOW_THREADS=8 SIGNOFF_FLAGS=--release`` in a fresh clone
of commit 531e3b3, beside the locked limits, with an empty ``build/`` and an empty HOME.
It rebuilt release 1.0, release 1.1.1's ECO, the grade's layout T3 and release 1.2.1's
ECO on it, checked all of them against ``runs/release_digests.sha256``, then ran the
sign-off command under the release bars, the own checks and the view checks on each
configuration, and the macro estimate on the grade. It ran from 14:38 to 18:28, 3 hours
and 49 minutes, and ``make`` exited 0. The builds took 24 minutes, and the three
sign-off runs took 71, 66 and 63 minutes (R5: 54, 50 and 45). The machine-wide memory in
use, sampled every 20 s, peaked at 34.7 GB, during release 1.0's sign-off, and the
largest process held 12.1 GB. A bench sweep and four timing probes ran beside its
builds, and CI9 and the seeded DRC draws of record E2 beside the grade's sign-off.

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
   * - ``dsplane_eco`` (1.1.1)
     - SIGNOFF PASS, 31 passed
     - pass (scan shift 16 chains, 27,509 flops; reset check on the patched RTL and
       netlist; clock check at 52.5 and 35 ps)
     - pass
   * - ``dsplane_fast`` (1.2.1)
     - SIGNOFF PASS, 31 passed
     - pass (scan shift 16 chains, 27,509 flops; reset check on the patched RTL and its
       netlist with the grade's settings; clock check at 51.5 and 34.5 ps); macro
       estimate pass
     - pass

The eighteen files of the digest list matched. The record check passed on all three
configurations, so every main figure lies within 2% of ``runs/signoff.csv`` (the rows
of S8, E1 and R3). The fault check caught both planted faults on releases 1.1.1 and
1.2.1: the register-write fault in ``directed`` and the repair's removal in
``reset_core``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1.1 (1.1 in R5)
     - 1.2.1 (1.2 in R5)
   * - setup WNS at SS, TT, FF (ps)
     - +39.7, +139.8, +189.6
     - +39.7, +139.8, +189.3 (+39.4, +139.8, +189.6)
     - +28.1, +115.3, +160.8 (+28.1, +115.7, +160.0)
   * - hold WNS at SS, TT, FF (ps)
     - +19.4, +11.7, +6.6
     - +19.4, +11.7, +6.6
     - +20.4, +10.9, +6.5
   * - shift setup at SS (ps)
     - +442.6
     - +442.6
     - +371.7 (+384.5)
   * - cells added, moved; nets rerouted
     -
     - 30, 0; 59 (21, 0; 42)
     -
   * - synthesized cells
     - 67,266
     - 67,393
     - 67,462 (the patched copy with the grade's settings)
   * - IR drop, worst rail
     - 2.30% (VDD)
     - 2.30% (VDD)
     - 1.96% (VSS), VDD 1.06%
   * - power at TT (estimate)
     - 207.0 mW
     - 207.1 mW
     - 236.0 mW
   * - lines, branches; mutants all, control
     - 99.8%, 99.5%; 96.7%, 100%
     - 99.8%, 99.5%; 96.7%, 100%
     - 99.8%, 99.5%; 96.7%, 100%
   * - DRC, 68 windows each
     - 0 judged, 52,997 stock markers
     - 0 judged, 53,004 stock markers
     - 0 judged, 54,551 stock markers

The grade's worst shift setup path is now the request's crossing into its synchronizer,
``u_reg_port.request`` to ``u_req_sync.first_stage``, which the repair's inverter loads
and whose net the ECO rerouted. It keeps 371.7 ps of its 625 ps bound. Every other
worst path is the one R5 reported.

Path groups of release 1.2.1
----------------------------

Read after the run by ``scripts/path_groups.py`` from R6's own timing table of the grade
(``timing/func/SS/sta.tsv`` of its ``dsplane_fast`` folder, kept in the run's build):

.. code-block:: text

   group                        ends  slack_ps  worst path
   register to register        52415      28.1  u_split_path.u_xbar.quad_high[21]$_DFF_P_/QN -> u_split_path.u_xbar.zmax[1]$_DFFE_PP_/D
   macro output to register     1132     308.8  u_meta_ctrl.u_stencil_table.u_ram/rd_out[20] -> u_meta_ctrl.u_stencil_table.rdata[20]$_DFF_P_/D
   register to macro input      1424      49.1  u_meta_ctrl.walk_index[3]$_SDFFE_PP0P_/QN -> u_meta_ctrl.u_stencil_table.u_ram/addr_in[6]
   west input                   1354      30.4  pl_out_ready -> u_line_fifo.space[3]$_SDFF_PP1_/D
   west output                  1324      63.6  u_beat_fifo.out_data[13]$_DFF_P_/QN -> pk_out_data[13]
   register port input            40    1325.9  reg_req -> u_reg_port.request$_SDFFE_PP0P_/D
   register port output           33    1276.2  u_reg_reset.second_stage$_DFF_P_/QN -> reg_ack
   crossing                      150     371.7  u_reg_port.request$_SDFFE_PP0P_/QN -> u_reg_port.u_req_sync.first_stage$_DFF_P_/D
   reset input                     2      78.9  rst_n -> u_core_reset.first_stage$_DFF_P_/D
   scan port                      32      59.7  scan_in[5] -> return_data[56]$_DFF_P_/SI

Against release 1.2 (R5), the register port loses 85.1 ps in, now into ``request``
through the repair's gates, and 70.7 ps out, now to ``reg_ack`` through its gate, and
keeps over 1.2 ns each way. The west ports move by 1.1 ps (+30.4 in, +63.6 out; 1.2:
+29.3 and +64.7) and the resets by 1.1 ps (+78.9; 1.2: +77.8). The other groups are
unchanged.

What failed or went unchecked
-----------------------------

- The sign-off runs were slower than R5's, by 13 to 18 minutes each, with CI9 and up to
  three DRC draws beside the last one. ``reset_core`` is also 18% longer, and gate
  simulation and mutants repeat it.
- The memory samples are of the whole machine, not of R6 alone, though nothing else
  heavy ran during release 1.0's sign-off, when they peaked.
- The register port's and the west ports' figures by path group were not worked out
  during the run. They were read from its timing table afterwards (Path groups of
  release 1.2.1).
