S2: sign-off timing on the current netlist
==========================================

The F1 netlist was laid out again after two flow changes that S1 called for: hold
repair also reads the ``shift`` constraints, so the register-domain reset synchronizer's
removal check is repaired, and a port input whose net fans out to a buffer tree (the
scan enable) is no longer held by dont_touch, so design repair fixes its slew. The
sign-off command then ran its routing, slack and electrical checks with extracted
parasitics.

.. list-table::
   :header-rows: 1

   * - Check
     - S1
     - S2
   * - Setup, ``func``, SS
     - +28.6 ps
     - +19.6 ps, ``u_meta_ctrl.dirty_part`` to ``dirty_count``
   * - Hold, ``func``, FF
     - +2.5 ps
     - +1.9 ps, ``u_split_ctrl.fill_pointer`` to a split bank's ``waddr_in``
   * - Removal, ``shift``, SS
     - -35.4 ps
     - +41.0 ps
   * - Slew over the limit at SS
     - 25 pins (scan enable tree)
     - 0 (worst 227 ps against 320)
   * - Ports without a buffer
     - 2
     - 0
   * - Router violations, opens, shorts
     - 0
     - 0

Not run here: DRC, LVS, power, IR, the function checks on the netlist and the
record check. The power grid is unchanged since S1, so its DRC markers are expected to
stand.
