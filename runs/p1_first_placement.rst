P1: first placement at full size
================================

The first synthesis of the whole RTL at ``LANES`` = 16 gave 69,009 cells (28,308
registers, 12,684 um2 of standard cells, 5.0% SLVT) in 11 s. The trial floorplan took
the 2:1 outline from that area at 58% (130.14 by 260.28 um). Placement with scan
swapped and stitched gave 77,665 placed instances without tap, filler and decap cells,
so we kept 16 lanes: the planned size of about 78,000 is met within 0.5% and no logic
was added or removed to reach it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Placed instances
     - 77,665
   * - Utilization as placed
     - 65.9%
   * - Setup WNS / TNS (SS, ideal clocks)
     - -475.9 / -933 ps
   * - Global-route overflow
     - 0 on M2 to M7 (M2 at 57% usage)
   * - SLVT share
     - 4.7%

The two worst paths were not logic::

    Startpoint: scan_in[15] (input port clocked by clk)
    Endpoint: u_reg_port.held_addr[3]$_DFF_P_
                                -475.9   slack (VIOLATED)
    Startpoint: u_reg_port.ack_flop$_DFFE_PP_
    Endpoint: scan_out[15] (output port clocked by clk)
                                -420.3   slack (VIOLATED)

The flow puts the register clock's flops on chain 15 of their own, but the constraints
timed ``scan_in[15]`` and ``scan_out[15]`` on ``clk``, which made a false crossing of
one clock period. We now time both ports on ``reg_clk``. The only real miss left was
``u_split_ctrl.fill_pointer`` into the split banks' ``ren_in`` (-16, -13 and -7 ps at
banks 2, 1 and 0), a 14-level path with a long wire to the north row. The clock tree
and repair in S1 closed it.

Not checked in this run: hold, routing and DRC.
