R1 and S10: release 1.0.1 from a clean clone
============================================

R1 is ``make signoff THREADS=8 FLOW_THREADS=8 SIGNOFF_FLAGS=--release`` in a fresh
clone of commit d1678aa with an empty ``build/``, beside the locked limits and with an
empty HOME, so that the command's lock check compared them and its record check
compared the figures with S8's record. It took 3,326 s in all, with four DRC draws
(record D1) running beside it. S10 is the 1.0 database rebuilt from a fresh clone of
fdbd1ce (``make final gds``, 388 s), judged there with ``signoff run --only slack`` and
with the own clock check at the derived budget.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What ran
     - Sign-off
     - Own checks
     - View checks
   * - S10
     - fdbd1ce (release 1.0)
     - flow; ``--only slack``; ``make own-clock-check``
     - SIGNOFF PARTIAL, slack 36 of 36 passed
     - clock check passes at 52.5 and 35 ps
     - not run
   * - R1
     - d1678aa (release 1.0.1)
     - ``make signoff``, release bars
     - **SIGNOFF PASS**, 29 passed, 5 not applicable
     - scan shift, reset (RTL and netlist) and clock check pass
     - pass

The layout is release 1.0's. R1's ``6_final.odb``, ``6_final.def``, ``6_final.spef``
and synthesized netlist are equal byte for byte to S10's, and the ODB also to that of
the T5 run that S8 signed off. The two GDS files differ in 1,746 bytes, all in the time
stamps of the library and structure headers (1 BGNLIB and 290 BGNSTR records), and
KLayout's layout comparison finds their geometry equal.

Sign-off lines of R1
--------------------

.. code-block:: text

   SIGNOFF PASS dsplane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  exceptions   3 of 3 items passed, 2882 s
   PASS  clocks       16 of 16 items passed, 2884 s
   PASS  constrained  19 of 19 items passed, 2884 s
   PASS  sdc          23 of 23 items passed, 2885 s
   PASS  record       27 of 27 items passed, 0 s
   setup/func/SS           0.039725 ns (at least 0), pl_out_ready to u_line_fifo.out_mask[23]$_SDFFE_PP0P_/D
   setup/func/FF           0.18959 ns (at least 0), pl_out_ready to u_line_fifo.out_mask[21]$_SDFFE_PP0P_/D
   hold/func/FF            0.006632 ns (at least 0), u_merge_ctrl.issue_pointer[1]$_SDFFE_PP0P_/QN to u_merge_ctrl.slot_entry[26][0]$_DFFE_PP_/SI
   setup/shift/SS          0.4426 ns (at least 0), u_reg_port.held_write$_DFF_P_/QN to u_reg_port.cmd_write$_DFF_P_/D
   port_skew/func/SS/clk   0.01522 ns (at most 0.0357), cmd_spare_tile[8]$_DFF_P_/CLK at 0.3024, mean 0.3176; 0 of 2542 port registers over
   drop/VDD                2.2994 % (at most 3), 16.1 mV at clkbuf_leaf_21_clk (19.926, 2.43)
   deck                    ran 258 rules; markers in build/signoff/dsplane/drc/violations.txt
   opens                   0 of 85126 signal nets open

The record check compared all 27 figures with S8's record, the four that the timing
audit gives among them (8 exceptions, 292 excepted endpoints, 0.714 ns of max delay,
115,808 timed endpoints). The timing audit took 39.6 minutes in the functional mode
and 40.7 in shift (record A1), under its doubled time-out of 120 minutes.

Own checks
----------

.. code-block:: text

   clock    corner   latency min/mean/max  spread setup skew hold skew port regs port offset macro offset
   clk      ss          300.4/315.9/325.8    27.8       43.8      48.3      2516       -15.5        -47.1
   reg_clk  ss          145.0/147.2/147.8     2.8       11.4      11.4        72        -2.2            -
   clk      ff          197.1/209.4/218.3    21.1       27.8      31.3      2516       -12.3        -27.0
   reg_clk  ff             94.1/94.7/95.9     1.8        7.8       7.9        72        +1.1            -
   clock check: skew budget ss 52.5, ff 35 ps, port budget 30 ps, pass
   scan shift: 16 chains, 27508 flops, 3722 cycles, pass
   RESET CHECK PASS

S10 gave the same clock figures. Given budgets 5 ps under them (38.8 ps at SS, 22.8 ps
at FF), the same reports fail, as a worse tree would:

.. code-block:: text

   FAIL clk ss: setup skew 43.8 ps over 38.8 ps, u_meta_ctrl.u_stencil_table.u_ram/rd_out[72] to u_meta_ctrl.u_stencil_table.rdata[72]$_DFF_P_/D
   FAIL clk ss: hold skew 48.3 ps over 38.8 ps, cmd_spare_tile[0]$_DFF_P_/QN to u_split_path.u_compactor.rows[5]$_DFF_P_/SI
   FAIL clk ff: setup skew 27.8 ps over 22.8 ps, u_split_path.u_compactor.mask[52]$_DFF_P_/QN to u_split_ctrl.ring_store[2].mask[52]$_DFF_P_/D
   FAIL clk ff: hold skew 31.3 ps over 22.8 ps, cmd_spare_tile[0]$_DFF_P_/QN to u_split_path.u_compactor.rows[5]$_DFF_P_/SI
   clock check: skew budget ss 38.8, ff 22.8 ps, port budget 30 ps, 4 failures

The view checks passed: the LEF against the database and the pin order, the Liberty
models against the flat block within 5 ps, and the netlist with its SPEF.

Worst setup slack by path class, S10 at SS
------------------------------------------

From the sign-off session's endpoint slacks (``timing/func/SS/sta.tsv``), which the
specification's path budgets carry beside them:

.. list-table::
   :header-rows: 1

   * - Class
     - Slack (ps)
     - Path
   * - register to register
     - +41.9
     - ``u_meta_ctrl.act_victim[2]`` to ``u_meta_ctrl.u_wb_queue.out_data[159]``
   * - macro output to register
     - +413.0
     - ``u_meta_ctrl.u_stencil_table.u_ram/rd_out[39]`` to its output register
   * - register to macro input
     - +50.7
     - ``u_split_ctrl.fill_pointer[1]`` to ``u_split_stage.u_bank_1/raddr_in[2]``
   * - west input
     - +39.7
     - ``pl_out_ready`` to ``u_line_fifo.out_mask[23]``
   * - west output
     - +84.7
     - ``u_beat_fifo.out_data[355]`` to ``pk_out_data[355]``

What was not run
----------------

R1 ran every check of the command. The DRC deck ran on the 68 windows of its default
draw; the other draws are in record D1.
