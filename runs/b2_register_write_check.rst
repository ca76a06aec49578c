B2: the directed run's register-write check
============================================

The bench places each register write among the ``pk_cmd`` commands. Until this run it
took the longest stretch of cycles with ``pk_cmd_valid`` at 1 and ``pk_cmd_ready`` at 0
during the write as the write's hold, and failed when commands were taken during the
write and no such stretch was seen. In the directed run, ``test_software_records``
queues two splits and then writes ``FLUSH``. At some ``clk`` periods both splits are
taken between ``reg_req`` rising and the core seeing the synchronized request, the core
then holds ``pk_cmd`` as specified, but no further command is offered, so no stretch is
seen. The old bench failed the directed run at 39 of 66 points of the sweep below (33
periods on each release), among them 625, 650 and 700 ps on release 1.0's RTL::

    625 ps: ERROR cycle 23225: register write 4: commands were taken on pk_cmd during the write and none was held
    650 ps: ERROR cycle 22922: register write 4: commands were taken on pk_cmd during the write and none was held
    700 ps: ERROR cycle 22719: register write 4: commands were taken on pk_cmd during the write and none was held

The design was right. The check asked for a hold that the stimulus did not always
offer.

Fix
---

The hold now has a fixed edge, derived in the interface specification ("Register
port"). From the ``reg_clk`` edge at which the block takes the request, the two
synchronizer flops take the first two ``clk`` edges, the core steps its state at the
third and sets ``hold_cmds`` at the fourth, and the registered ``pk_cmd_ready`` falls at
the fifth. A command can be taken at edges 1 to 5 and none from edge 6. A copy of the
bench that printed ``pk_cmd_valid`` and ``pk_cmd_ready`` at each edge after the request
confirmed this over 80 runs (the directed run at all 33 periods and both ``reg_clk``
phases, and the other seven runs at 625 and 714 ps):

.. list-table::
   :header-rows: 1

   * - ``clk`` edge after the request is taken
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - writes with a command taken at that edge
     - 441
     - 356
     - 469
     - 499
     - 581
     - 0
     - 0
   * - writes with ``pk_cmd_ready`` at 1
     - 2,651
     - 2,566
     - 2,678
     - 2,705
     - 2,787
     - 0
     - 0

Each column covers about 7,750 checked writes, 5,544 of them with a command offered.
The six writes raised just after a register-port reset had ``pk_cmd_ready`` at 1 at
edge 6 in four cases, because the block took their request one or more ``reg_clk``
edges later than the bench saw it. The bench does not check those writes.

The scoreboard counts the edges from the ``reg_clk`` edge at which ``reg_req`` is 1 and
``reg_ack`` is 0. Commands taken before the hold edge come before the write and later
ones after it. A command taken at the hold edge is an error, and so is a later one
taken before every command from before the edge has finished. The stretch tracking and
its error are gone. The directed run keeps merges of tile ``0x00003C`` offered until
each write's hold edge, so that every hold is seen, and release 1.0's run list runs the
directed test a second time with ``reg_clk`` moved by 0.357 ns (``+reg_phase_ns=1.657``).
Release 1.1's list already has twelve runs, the most a bench may have, so it does not
take that run. Run by hand, it passes on release 1.1 at 625 ps.

Sweep
-----

``make bench-sweep`` runs the directed run at every period from 600 to 760 ps on both
releases, clean and with ``tests/faults/register_hold_late.patch``, in which
``pk_cmd_ready`` takes the hold one cycle late when it starts. Every clean point passes
and every faulted point fails on the new check at a write's hold edge, for example::

    ERROR cycle 1327: register write 3: pk_cmd taken at the write's hold edge, clk edge 6 after the request was taken

.. list-table::
   :header-rows: 1

   * - Period (ps)
     - 1.0
     - 1.0 with the fault
     - 1.1
     - 1.1 with the fault
   * - 600
     - pass
     - FAIL, register 1, cycle 11,117
     - pass
     - FAIL, register 1, cycle 11,977
   * - 605
     - pass
     - FAIL, register 0, cycle 1,740
     - pass
     - FAIL, register 0, cycle 1,740
   * - 610
     - pass
     - FAIL, register 4, cycle 16,489
     - pass
     - FAIL, register 4, cycle 17,269
   * - 615
     - pass
     - FAIL, register 0, cycle 121
     - pass
     - FAIL, register 0, cycle 121
   * - 620
     - pass
     - FAIL, register 2, cycle 5,939
     - pass
     - FAIL, register 2, cycle 6,752
   * - 625
     - pass
     - FAIL, register 3, cycle 1,327
     - pass
     - FAIL, register 3, cycle 1,327
   * - 630
     - pass
     - FAIL, register 2, cycle 925
     - pass
     - FAIL, register 2, cycle 925
   * - 635
     - pass
     - FAIL, register 2, cycle 15,105
     - pass
     - FAIL, register 3, cycle 12,583
   * - 640
     - pass
     - FAIL, register 6, cycle 2,741
     - pass
     - FAIL, register 6, cycle 2,741
   * - 645
     - pass
     - FAIL, register 0, cycle 2,196
     - pass
     - FAIL, register 0, cycle 2,196
   * - 650
     - pass
     - FAIL, register 0, cycle 2,195
     - pass
     - FAIL, register 0, cycle 2,195
   * - 655
     - pass
     - FAIL, register 0, cycle 2,193
     - pass
     - FAIL, register 0, cycle 2,193
   * - 660
     - pass
     - FAIL, register 0, cycle 2,192
     - pass
     - FAIL, register 0, cycle 2,192
   * - 665
     - pass
     - FAIL, register 15, cycle 4,557
     - pass
     - FAIL, register 5, cycle 5,572
   * - 670
     - pass
     - FAIL, register 0, cycle 4,882
     - pass
     - FAIL, register 0, cycle 5,694
   * - 675
     - pass
     - FAIL, register 0, cycle 110
     - pass
     - FAIL, register 0, cycle 110
   * - 680
     - pass
     - FAIL, register 0, cycle 110
     - pass
     - FAIL, register 0, cycle 110
   * - 685
     - pass
     - FAIL, register 1, cycle 5,211
     - pass
     - FAIL, register 1, cycle 6,027
   * - 690
     - pass
     - FAIL, register 2, cycle 903
     - pass
     - FAIL, register 2, cycle 903
   * - 695
     - pass
     - FAIL, register 1, cycle 16,619
     - pass
     - FAIL, register 1, cycle 17,441
   * - 700
     - pass
     - FAIL, register 1, cycle 501
     - pass
     - FAIL, register 1, cycle 501
   * - 705
     - pass
     - FAIL, register 4, cycle 15,908
     - pass
     - FAIL, register 1, cycle 13,369
   * - 710
     - pass
     - FAIL, register 3, cycle 1,294
     - pass
     - FAIL, register 3, cycle 1,294
   * - 715
     - pass
     - FAIL, register 1, cycle 501
     - pass
     - FAIL, register 1, cycle 501
   * - 720
     - pass
     - FAIL, register 3, cycle 9,448
     - pass
     - FAIL, register 2, cycle 6,360
   * - 725
     - pass
     - FAIL, register 2, cycle 10,886
     - pass
     - FAIL, register 1, cycle 13,205
   * - 730
     - pass
     - FAIL, register 2, cycle 903
     - pass
     - FAIL, register 2, cycle 903
   * - 735
     - pass
     - FAIL, register 1, cycle 5,129
     - pass
     - FAIL, register 2, cycle 6,336
   * - 740
     - pass
     - FAIL, register 1, cycle 501
     - pass
     - FAIL, register 1, cycle 501
   * - 745
     - pass
     - FAIL, register 1, cycle 8,572
     - pass
     - FAIL, register 1, cycle 9,387
   * - 750
     - pass
     - FAIL, register 1, cycle 5,087
     - pass
     - FAIL, register 1, cycle 5,903
   * - 755
     - pass
     - FAIL, register 0, cycle 99
     - pass
     - FAIL, register 0, cycle 99
   * - 760
     - pass
     - FAIL, register 0, cycle 99
     - pass
     - FAIL, register 0, cycle 99

The sign-off's fault check caught the planted fault on ``dsplane`` (116 s) and on
``dsplane_eco`` (127 s), both in the directed run at the new check. On ``dsplane_fast``
it found no catch (131 s). Its clean copy reads release 1.1's sources from
``build/eco/src``, which still held the bench from before this change, so the clean
directed run already failed at 625 ps with the old error. The faulted copy, remade by
the fault's build, failed at the new check as expected::

    fail run/test=directed,seed=1: BENCH FAIL: 10 errors, first: register write 3: pk_cmd taken at the write's hold edge, clk edge 6 after the request was taken

The second half of the check was seen to fail on a scratch copy whose ``core_idle``
left out the pipelines, so that writes were applied early::

    ERROR cycle 2420: register write 6: pk_cmd taken in cycle 2403, after the write's hold edge in cycle 2385, before the merge of tile 0x00003c finished in cycle 2410

The run lists take 15.9 s (release 1.0, nine runs) and 21.3 s (release 1.1, twelve
runs) at 714 ps, against 17.0 s and 24.3 s before with one run fewer on release 1.0.
The machine was shared, so these vary by a few seconds. All twelve runs of release
1.1's list pass at 625 ps, so the grade's five pending rows that rested on the
directed run are dropped.

Not checked
-----------

The netlist runs, coverage and mutants of the 1.60 GHz grade were not run here, so
their rows leave the pending list on the strength of the RTL runs alone. The fault
check on ``dsplane_fast`` must be repeated once ``build/eco/src`` is made again from
these sources (``make eco-src``), and the grade's bench reads that copy too. The
synchronizer's metastability is not modelled, and the bench's edge is exact. Writes
cut by a register-port reset, or raised just after one, are placed but not checked.
