A1: where the timing audit's hour goes
======================================

The sign-off command's timing audit (its ``sdc``, ``exceptions``, ``clocks`` and
``constrained`` checks) runs one single-threaded session a mode. In a clean-clone
release run of release 1.0 it had not finished at the 60-minute time-out, still in its
pass over the ports, and the four checks ended in ERROR. In the clean-clone run of the
T2 layout (commit 32ccd68) whose folder was kept, the functional audit started at
07:16:51 and ended at 08:01:53, and the shift audit took as long.

Cause
-----

The audit's script and log show its steps: it loads the block and the SPEF, reads the
constraints and writes them back (about 7 minutes; ``audit.sdc`` was written at
07:23), lists the unconstrained points, and then takes a census of what is timed, once
with the path exceptions held back and once with them applied. The census searches the
paths from each input port and to each output port on its own, so it makes two
searches from each of the block's 1,242 inputs and to each of its 1,373 outputs
(``audit.tsv`` has 2,577 ``before-port`` and 2,577 ``after-port`` rows). A search to an
output takes about 1 ms, and a search from an input is a search of the whole block.

We timed those searches on the same layout and parasitics at SS with
``flow/probe_port_search.tcl``, on evenly spaced samples of the ports, with the
constraints as written and with three variants of them:

.. list-table::
   :header-rows: 1

   * - Constraints
     - Search from an input (ms)
     - Run beside
   * - as written
     - 763 (8 inputs), 967 (16 inputs)
     - a flow run; one other probe
   * - port budgets without reference pins
     - 695
     - a flow run and the first probe
   * - the four crossing exceptions taken away
     - 596
     - one other probe
   * - crossing exceptions from the 72 named launch flops instead of the clocks
     - 606, 790 (16 inputs)
     - one other probe; the as-written probe

The machine's load moves the figures by a third, but the order holds in each pair that
ran side by side. Two searches from 1,242 inputs at 0.6 to 0.9 s are 25 to 37 minutes,
which with the loading and the other steps is the 45 minutes seen. The exceptions on
whole clocks add about a fifth to each search, since every path of both clocks then
carries their state. With no exceptions at all a search still takes 0.6 s, so most of
the time is the block's size and its port count.

Named launch flops: same paths, another layout
----------------------------------------------

Naming the crossing's launch flops selects the same paths. ``flow/probe_crossing_paths.tcl``
found, on the routed block, 38 capture pins reached from ``reg_clk`` by 38 launch flops
and 34 reached from ``clk`` by 34, every one of them named, and no hold path from any
other flop. But the flow reads the same constraints, and with them its placement stage
took other choices where paths tie (``3_place.odb`` differed from release 1.0's, the
stages before it were equal byte for byte). The final own timing report moved from
+35.2 to +26.3 ps of setup at SS and from +6.6 to +7.2 ps of hold at FF. A release
whose database must equal 1.0's cannot take that, so the constraints are unchanged in
1.0.1 and the change waits for the next layout.

Fix
---

- ``patience = 2`` in ``signoff/dsplane.toml``, with the reason written beside it,
  since the time is the block's size. Every time-out of the sign-off run is doubled.
- ``make signoff`` gives the sign-off command at most one core fewer than the machine
  has (``SIGNOFF_JOBS``), so the audit keeps a core of its own when ``THREADS`` is set
  to the machine's size.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Run
     - Jobs
     - Functional audit
     - Shift audit
     - Time-out
     - Audit checks
   * - clean clone of 32ccd68 (T2 layout)
     - 6
     - 45.0 min
     - 44.0 min
     - 60 min
     - pass
   * - clean-clone release run of release 1.0
     - 6
     - over 60 min
     - not read
     - 60 min
     - ERROR, and ``record`` failed on the four audit figures
   * - R1, release 1.0.1
     - 8, four DRC draws of 3 beside it
     - 39.6 min
     - 40.7 min
     - 120 min
     - pass, and ``record`` passed all 27 figures

The times are from the audit logs' command and log files (``audit.log.cmd`` is written
as the session starts, ``audit.log`` as it ends). The audit's own time changed little,
since its constraints are unchanged. What changed is that its limit now allows for a
machine about half as fast, or twice as loaded, as this one.

What was not checked: the release run of 1.0 whose audit timed out was not repeated
here, and the named-flop constraints were not taken through sign-off.
