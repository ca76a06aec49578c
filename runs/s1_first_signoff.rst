S1: first routed block and whole sign-off run
=============================================

The P1 netlist was taken through the clock tree, hold repair at SS and FF, routing on
M1 to M7, fill and the GDS merge, and the sign-off command then ran every check in both
modes at every corner. The router reported no violation, open or short. The run shows
every class of miss once.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Setup, ``func``, SS / TT / FF
     - +28.6 / +136.1 / +189.8 ps
   * - Hold, ``func``, SS / TT / FF
     - +15.3 / +8.5 / +2.5 ps
   * - Removal, ``shift``, SS
     - -35.4 ps, ``reg_rst_n`` to ``u_reg_reset.release_first``
   * - Clock skew / latency (SS)
     - 24.5 ps / 300.6 ps
   * - Static IR drop VDD / VSS
     - 0.81% / 1.18% (limit 3%)
   * - Power (TT, workload run)
     - 205.2 mW, of which 167.3 mW in the macros (estimate)
   * - DRC
     - 343 (280 of M6.W.2, 63 of V7.M7.EN.1), none in a stock block
   * - LVS
     - pass
   * - Utilization / placed cells
     - 69.9% / 90,836

Lines from the report::

    slack | removal/shift/SS | -0.035402 ns (at least 0), reg_rst_n to u_reg_reset.release_first$_DFF_PN0_/RESETN
    electrical | slew/func/SS | 25 pins over; worst scan_en_buffer_1_0/A 0.4442 ns (at most 0.32)
    electrical | port_buffers | 2 ports meet logic with no buffer or pad between: pk_in_valid, pk_out_ready
    drc | rule/M6.W.2 | 280 of 'Max. vertical width of M6 : 640nm' at (67.23, 187.38) ...
    structure | unread_input | 36 unread inputs not listed: pl_rsp_record[105] ...
    bench | run/test=reset_core,seed=1 | BENCH FAIL: ... reg_ack rose in core reset

Causes and what followed:

- The testbench's core-reset run failed because ``reg_ack`` rose during a core reset.
  The acknowledge had been raised by the core just before the reset and was still
  crossing into ``reg_clk``. The interface now states that window, and the bench
  follows it. Coverage and mutants did not run because of this failure.
- The 36 unread inputs are the reserved bits of a fill record, which the interface
  defines as ignored. They are listed under ``[[allow]]`` with that reason.
- The ``rtl`` check compared the layout with RTL that had moved on since P1's
  synthesis (665 registers of the output FIFO and the split control), and ``crossings``
  still saw the old reset bypass that synthesis had folded into one complex gate. Both
  are rerun on the current netlist.
- The DRC markers lie on the power grid: the via stacks from the M5 straps up to the
  2.0 um M8 straps leave M6 and M7 landing pads as tall as the strap, over M6's 640 nm
  width limit, with the V7 enclosure markers beside them. The
  scan-enable tree left 25 buffer inputs over the slew limit at SS, and two west inputs
  reached logic without a port buffer. These went to the flow.
- The removal miss in ``shift`` is on the two asynchronous flops of the register-domain
  reset synchronizer, which the flow's hold repair did not cover.

Not run here: the ``record`` check (no ``runs/signoff.csv`` yet).
