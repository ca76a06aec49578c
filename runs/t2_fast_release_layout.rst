F2 and T2: the grade's IR drop, and its release layout
======================================================

F2 was the sign-off command on T1, the grade's first layout, with ``--record``. It
ran for 48 minutes and was stopped when T2 rebuilt the grade's folder under it, so
it recorded nothing. Every check that had finished by then ran on T1's files.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   FAIL  bench        15 of 16 items passed
           fail run/test=directed,seed=1: BENCH FAIL: 1 errors, first: register write 4: commands
           were taken on pk_cmd during the write and none was held
   ERROR coverage     1 of 2 items passed
   ERROR mutants      0 of 1 items passed
   FAIL  ir           1 of 2 items passed
           fail drop/VDD: 3.1126 % (at most 3), 21.8 mV at _074205_ (20.277, 255.69)
   FAIL  gatesim      22 of 24 items passed
   PASS  drc          3 of 3 items passed

The checks of the lock, placement, size, grid, structure, design, crossings, frozen
(ports, pins, pin order and outline equal to release 1.0's), LVS, parasitics,
electrical, corners, RTL, macros, equivalence, routing and power passed as well. The
timing audit and the record had not run.

The directed run
----------------

The directed run fails on the RTL at 625 ps, and so do coverage, mutants and the gate
simulation, which run it too. A copy of the bench with a monitor of the register
port's crossing and of ``pk_cmd`` (outside the repository, since the bench is locked)
showed the order of events around the failing ``FLUSH`` write:

.. code-block:: text

   14,756 ns  reg_req seen high at a clk edge; a split command is accepted on pk_cmd
   14,757 ns  the second split command is accepted
   14,761 ns  the core sees the synchronized request
   14,762 ns  pk_cmd is held off

The two commands were accepted before the core could know of the write, and the core
held ``pk_cmd`` from the cycle after it saw the request, as the interface specifies.
The bench stamps a write's start when it raises ``reg_req``, and it fails a write
during which a command was accepted but none was held. No further command was
offered, so none could be held. The same run passes at 714 ps and at 600 ps and fails
at 650 and 700 ps, also on release 1.0's RTL with release 1.0's bench, so it depends
on where the commands fall against the crossing. The bench is locked, so the five
items stand in ``tb/pending``, and the grade is not signed off while they do.

IR drop
-------

The drop peaked at the east ends of the west band's top and bottom rows, next to the
pin channel of the first bank in each row (20 mV and more at x 19.8 to 20.8 um, and
under 14 mV everywhere else). Those rows end at x 20.87 um. With the M5 straps at
release 1.0's offset, the VDD strap nearest their ends stands at 21.33 um, inside the
channel, where it crosses no rail, so the row ends hang on 4.9 um of thin M1 and M2
rails fed from the strap at 15.93 um. The clock tree's SLVT leaf buffers and hold
buffers sit there. Release 1.0 has its worst point at the same place (2.30% of VDD),
and the grade's 14% more switching power and faster cells took it over the limit.

T2 moves the core's M5 straps 0.93 um west (offset 0.42 um, ``FAST_CORE_STRAP_OFFSET``
in ``mk/fast.mk``), which puts a VDD strap 0.47 um inside those row ends. Release 1.0's
floorplan stage, run again with the setting at its default, wrote the same database
byte for byte, so nothing of release 1.0 or 1.1 moved. The IR check of T2
(``--only power,ir``):

.. list-table::
   :header-rows: 1

   * - Figure
     - T1 (F2)
     - T2
   * - static drop, VDD
     - 3.11% (21.8 mV)
     - 1.11% (7.8 mV)
   * - static drop, VSS
     - 1.52% (10.6 mV)
     - 2.14% (15.0 mV)
   * - power, workload at TT
     - 236 mW
     - 236.5 mW

VSS rose, since its straps moved away from the same row ends (3.2 um in place of
2.2 um), but stays under the limit with 0.86 points to spare.

The release layout (T2)
-----------------------

.. list-table::
   :header-rows: 1

   * - Stage (setup at SS, hold at SS and FF, ps)
     - T1
     - T2
   * - placement, ideal clocks
     - -6.0 (TNS -23.4)
     - -4.4 (TNS -8.9)
   * - clock tree, before hold repair
     - +8.0
     - +9.1
   * - hold repair
     - +7.2, +19.3, +6.3
     - +6.1, +14.4, +5.2
   * - global route, after its repair
     - +12.2, +22.8, +7.3
     - +13.3, +17.0, +7.2
   * - final (flow's own timing)
     - +8.8, +22.8, +6.6
     - +16.7, +17.8, +6.9
   * - insertion delay at SS, min/mean/max
     - 289.1/304.2/315.0
     - 278.2/290.5/300.3
   * - instances, final: RVT, LVT, SLVT
     - 65,692, 8,920, 8,537 (10.3% SLVT)
     - 64,485, 8,317, 9,372 (11.4% SLVT)
   * - hold buffers
     - 3,551
     - 2,726
   * - router violations, overflow
     - 0, 0
     - 0, 0

T2's hold buffers by class: 2,482 at register inputs behind short paths and port
inputs (945 endpoints), 170 at macro inputs (174), 69 at scan inputs (64), and 5 at
synchronizers (3). The own checks passed on T2: the scan shift through all 16 chains
(27,509 flops), the reset check on the patched RTL and the grade's netlist, and the
clock check (skew 39.6 and 41.6 ps at SS against 51.5, 26.8 and 26.9 ps at FF against
34.5, port registers within 12.1 ps of their mean, macro offset -40.6 ps at SS and
-24.6 ps at FF). So did the flow gates, the view checks and the equivalence of the
final netlist with release 1.1's RTL (22 s). The insertion delay came out 15 ps under
the planned 305 ps at SS, which leaves the skew budget on the safe side.

What went wrong
---------------

T2 was built in the working folder while F2 was still reading it, the same fault that
stopped F1. Both runs were stopped, and their finished checks are reported here as
runs on T1. The release sign-off of T2 is R3.
