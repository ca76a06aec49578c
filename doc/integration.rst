dsplane integration notes
=========================

``dsplane`` is a hardened block, placed once in each of the 16 memory partitions with
its west edge against the L2 slice. It is flat, one level with 18 SRAM macros inside,
and it is handed over as a layout with its abstract, timing models and netlist. This
page lists what the partition has to provide and what it can rely on. The ports
themselves are specified in the `interface specification <interface.rst>`__, and the
floorplan and budgets are derived in the `specification <spec.rst>`__.

Placement and pins
------------------

The outline is a rectangle of 129.06 by 258.12 um (33,313 um2), 2:1 with its long edge
on the west, fixed at RTL freeze. Its origin is at its south-west corner, and the LEF
gives the same size and origin. The block is placed unrotated and unmirrored (R0),
with its west edge abutting the L2 slice's east edge, because the pin order on the
west edge is the L2 slice's bit order.

The west edge carries every data and command channel, on M4 and M6 alternately. From
north to south the groups are:

#. packed input (``pk_in_*``)
#. plane output (``pl_out_*``)
#. packed command (``pk_cmd_*``)
#. plane command (``pl_cmd_*``)
#. plane response (``pl_rsp_*``)
#. plane input (``pl_in_*``)
#. packed output (``pk_out_*``)

Within a group the valid and ready pins come first, then the payload fields in the
order of the interface specification, each from bit 0 southward. The L2 slice's east
edge must use the same order so that the channels connect by abutment without
crossing. The pin-order script writes it, from the RTL alone or from a netlist:

.. code-block:: text

   python3 scripts/pin_order.py --rtl rtl/dsplane.sv --package rtl/dsplane_pkg.sv -o pin_order.txt

Each line of its output is ``edge layer pin``, for example ``west M4 pk_in_data[0]``.
The west pins come first, from north to south, 2,508 of them, and then the 109 south
pins from west to east. The L2 slice's owner reads the west lines in order and places
the matching pin of the slice at the same height, on the same layer. The pins sit on
the routing tracks of their layer, and the LEF gives each pin's exact position.

The south edge carries, from its west end: ``clk``, ``rst_n``, ``reg_clk``,
``reg_rst_n``, the register port, ``scan_en``, ``scan_mode``, ``scan_in[15:0]`` and
``scan_out[15:0]``. These pins are on M5 and M7, in the westernmost 15 um of the edge.

Inside the block, signals route on M1 to M7, and M8 and M9 carry only power.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Functional mode
     - Shift mode
     - Source in the partition
   * - ``clk``
     - 714 ps (1.40 GHz)
     - 10 ns
     - the partition's core clock, the same clock as the L2 slice's west channels
   * - ``reg_clk``
     - 4.0 ns (250 MHz)
     - 10 ns
     - the control hub's register clock, asynchronous to ``clk``

Both clocks must reach the block at its own clock ports, as clocks. If the partition
derives ``reg_clk`` by dividing another clock, it delivers the divided clock itself, or
its phase, at the port, and not an enable. The 285 ps on each side of the west channels
assume that the block's port registers and the L2 slice's west-channel registers are
clocked at about the same time. The block's Liberty models carry its clock insertion
delay, so the partition balances its own tree against them. Measured on the release
layout (run S8), from the clock port to the registers:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS, min / mean / max (ps)
     - FF, min / mean / max (ps)
     - Port registers from the mean
   * - ``clk``
     - 300.4 / 315.9 / 325.8
     - 197.1 / 209.4 / 218.3
     - within 15.5 ps (2,516 registers)
   * - ``reg_clk``
     - 145.0 / 147.2 / 147.8
     - 94.1 / 94.7 / 95.9
     - within 2.2 ps (72 registers)

The macros inside are clocked about 47 ps early at SS and 27 ps at FF, on purpose (see
the specification, Clock tree). This stays inside the block and changes nothing at the
ports.

Scan
----

In functional operation ``scan_mode`` and ``scan_en`` must be held at 0. In shift mode
both are 1, both clocks run at 10 ns from their own ports, and the sixteen chains run
from ``scan_in[k]`` to ``scan_out[k]``. Every chain inverts, since the kit's scan flop
has only an inverted output, so a pattern shifted through a chain comes out inverted
after an odd number of flops.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
   * - 0 to 14
     - ``clk``
     - 1,828 or 1,829 (27,431 in all)
   * - 15
     - ``reg_clk``
     - 77

A full shift of the longest chain takes 1,829 cycles at 10 ns. With ``scan_mode`` at 1
both synchronized resets follow their pins directly, and ``scan_en`` opens every clock
gate. The scan ports are in the south-west corner (below). The chain order is written
by the layout into ``scan_chains.json`` beside the database, and the final netlist holds
the stitched chains.

Resets
------

``rst_n`` is the reset of the whole core clock domain, and that domain includes the L2
slice's side of the west channels. The partition must therefore reset the L2 slice's
west-channel logic with the same reset. On a core reset both sides drop every partial
transfer and every outstanding read together. A tile that was half sent, or a read that
was not answered, never survives the reset on either side, and the two sides restart in
step. If only one side were reset, the other would pair its remaining beats and returns
with the wrong commands.

``reg_rst_n`` resets only the register side of the register port. It can be asserted
alone, and the core keeps its register values and its traffic meanwhile.

Both resets may be asserted at any time, alone or together. Each pin is sampled by a
two-flop synchronizer inside the block for assertion and release alike, so a reset
takes effect at the third edge of its clock and the clock must run while it is low.
The L2 slice's west-channel logic should take ``rst_n`` through the same two-flop delay,
with flops that power up asserted, since the block's outputs are undefined at power-up
until its own reset takes effect. Each reset must be held for the minimum length that
the interface specification gives in cycles of its own clock (Resets), which at the
nominal clocks is about 23 ns for ``rst_n`` and 16 ns for ``reg_rst_n``.

A core reset loses every dirty metadata record. Software writes ``FLUSH`` before a
planned core reset, and after any core reset it writes ``FORMAT`` and the three bases
again, and ``CONTROL`` if ``CACHE_OFF`` is wanted, because the reset returns them to 0.

L2 slice
--------

The block relies on the L2 slice for the ordering rules of the plane side:

- plane commands are performed in the order in which they are accepted on ``pl_cmd``
- each of ``pl_in`` and ``pl_rsp`` returns in command order, and the block needs no
  order between the two
- write beats on ``pl_out`` are taken without waiting for their command, and a write is
  performed once its command and all its beats have arrived.

The block keeps ``pl_in_ready`` and ``pl_rsp_ready`` at 1 whenever it is out of reset,
so the L2 slice never has to hold a return back.

Register port
-------------

The register port is a four-phase handshake on ``reg_clk``. The control hub raises
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable and holds them
until ``reg_ack`` rises. It then lowers ``reg_req``, the block lowers ``reg_ack``, and
the next request may start once ``reg_ack`` is 0. A read is answered within a few
``reg_clk`` edges, as the interface gives. A write waits for the tiles already accepted
to finish, so its acknowledge can take many ``clk`` cycles and stalls while
``pk_out_ready`` or ``pl_out_ready`` is held at 0.

The registers are programmed in this order:

#. After a core reset, or before the first tile, write ``FORMAT``, ``DEPTH_BASE``,
   ``STENCIL_BASE`` and ``META_BASE``, and ``CONTROL`` if ``CACHE_OFF`` is wanted. A
   core reset returns all five to 0.
#. Send tiles. A later write of any of the four first drains the block and writes the
   dirty metadata back under the old bases, so a change of surface needs no flush of
   its own.
#. Write ``FLUSH`` before the L2's metadata is read by anyone else, and before a
   planned core reset. A core reset loses every dirty record, and the surfaces split
   since the last ``FLUSH`` are then undefined.
#. ``STATUS`` may be read at any time. It gives the valid and dirty entries of the
   metadata cache.

Register writes are idempotent. A request that either reset cut short is simply
repeated by the hub.

Release 1.0 keeps its request to the core up until the hub lowers ``reg_req``. If a core
reset takes effect just after a write's acknowledge and ``reg_req`` is still 1 when the
core leaves reset, the core performs the write again, with its drain and flush, and the
register keeps the value written before the reset. With release 1.0 the hub therefore
writes every register again after a core reset. Releases 1.1.1 and 1.2.1 lower the
request when the acknowledge is taken, and a write is never performed twice.

Port timing
-----------

The port delays count from the mean clock arrival at the block's port registers, and
every port register is clocked within 30 ps of that mean.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside, input and output
     - Load (fF)
   * - west ports (``pk_*``, ``pl_*``)
     - 285 ps each (40% of the period)
     - 4
   * - register port (``reg_*``)
     - 2 ns each
     - 10
   * - others, and every port in shift mode
     - 40% of the period
     - 4

Every west input goes straight into a register or a skid buffer, and every west output
comes straight from a register. The L2 slice must keep its own side of each west path
within the 285 ps. The hub side of the register port has 2 ns, because the hub is far
away.

Power
-----

The block's supply pins are its ``VDD`` and ``VSS`` straps on M9, twelve of each,
2.0 um wide, in ``VSS``/``VDD`` pairs 1.0 um apart every 10.8 um and centred on the
core. The partition's grid must connect to every strap.

The static IR drop limit is 3% on each rail, and the drops of the levels add. Measured
from its M9 straps to every cell and macro pin, the block's own drop is 2.30% on
``VDD`` and 1.37% on ``VSS`` (run S8, an estimate resting on the assumed macro powers).
The worst points lie in the rows at the south and north edges of the west band, next
to the SLVT leaf buffers of the clock tree. We give the block a share of 2.3% of the
limit, so the partition's grid and the chip's supply above the straps must stay within
the other 0.7 points. With the earlier tree in LVT the block took 1.6% (run S5). The macros are
assumed to draw 2.0 mW for each staging bank, 1.5 mW for the depth-state table and
3.0 mW for the stencil table, 36.5 mW in all. With the workload run on the final
netlist the block draws 207 mW at TT, 167 mW of it in the macros' typical views
(run S8, an estimate).

Hand-off views
--------------

Release 1.1.1 is the one handed off at 1.40 GHz, and release 1.2.1 at 1.60 GHz (see
below). ``make views`` builds 1.1.1's views from the ECO database under
``build/eco/views``, release 1.0's from the flow's database under ``build/views``, and
1.2.1's under ``build/fast/views``. ``make eco-check-views``, ``make check-views`` and
``make fast-check-views`` check each set as the partition uses it, and all three run in
``make signoff``. The ECO moves no pin and changes no port, so the 1.1.1 views drop into
a partition built against 1.0's. Their timing differs from 1.0's at the register port,
because the repair gates ``request`` and ``reg_ack``. In the view checks' flat timing of
run R6's databases, ``reg_req`` asks up to 87.6 ps more setup and 57.2 ps less hold at
SS (28.0 and 26.5 ps at FF), and the earliest ``reg_ack`` comes up to 42.4 ps later at
SS (20.0 ps at FF). Every other of the 10,304 port arcs differs by 4.2 ps at most at SS
and 1.9 ps at FF (``pk_out_data[171]``, next to nets that the ECO rerouted).

.. list-table::
   :header-rows: 1

   * - View
     - Made by
     - Checked by
   * - ``dsplane.gds``
     - the layout streamed out with the kit's cells merged in; the placeholder macros
       have no layout of their own and stay as empty cells of their names
     - the sign-off command's DRC and LVS
   * - ``dsplane.lef``
     - the router's abstract of the final database, every layer that the block uses
       blocked in full apart from the pins
     - size and origin equal to the database's; every signal pin on the edge and
       layer that the pin order gives; the west pins in that order; supply pins on M9;
       M1 to M7 obstructed over the whole die less the pin strips
   * - ``dsplane_ss.lib``, ``dsplane_ff.lib``
     - the timer's model of the routed block with its extracted parasitics, at SS
       (0.63 V, 100 C) and FF, each corner in a session of its own, from the SDC
       without its driving cells
     - each read by the timer; for every west port group and the register port, the
       setup and hold at inputs and the clock to output at outputs against the flat
       block's timing at the same corner
   * - ``dsplane.v``, ``dsplane.spef``
     - the final netlist with the stitched chains, and the parasitics that sign-off's
       extraction gives
     - read together with the kit's and the macros' views, with no net that has a
       load left unannotated
   * - ``dsplane_func.sdc``, ``dsplane_shift.sdc``, ``dsplane_common.sdc``
     - the block's constraints, one file a mode and the part that they share
     - the sign-off command's SDC and timing checks

On the release layout (run S8) the LEF check passes on all 2,617 signal pins, the
largest difference between a model and the flat block is 0.81 ps (5 ps allowed),
and the netlist and SPEF leave no net with a load unannotated. The 132 drivers that
have no load at all (unused carry outputs of adders and unused read bits of the stencil
table) have no wire and no parasitics, and the check lists them apart.

A partition that times the block through its models must know the following.

- Clocks must be propagated. With ideal clocks the timer takes the model's own clock
  latency off every arc.
- The models' delay arcs carry no derate, while their checks do. The partition applies
  the block's 5% derates (1.05 late, 0.95 early) to the model's arcs as to its own
  cells, or a clock to output reads about 26 ps fast at SS.
- The reset inputs are bounded inside the block by a ``set_max_delay`` that ignores
  clock latency. The model turns that into an ordinary setup arc, which is off by the
  latency (270 ps on ``rst_n`` at SS). The partition sets its own bound on the reset paths.
- The abstract blocks M1 to M9 over the whole block apart from the pins. M8 and M9
  carry the block's supply straps, so the partition routes no signal over the block.

For flat timing across the partition boundary, read the netlist and the SPEF of each
copy.

Scripts
-------

The pin-order script (``scripts/pin_order.py``) and the cell-list script
(``scripts/cell_list.py``) are handed over with the views. Each runs from the checkout
alone, and ``--help`` gives its usage.

The cell list is derived from the installed ASAP7 RVT, LVT and SLVT Liberty files and
their LEFs:

.. code-block:: text

   FLOW_HOME=/path/to/the/flow python3 scripts/cell_list.py --out DIR

It keeps every cell of unit drive and above, except the inverting AND-OR and OR-AND
cells with more than four inputs, and it keeps the tap, filler and decap cells. In this
build it keeps 450 cells (140 logic cells in each flavour, 420 in all, and 30 tap,
filler and decap cells) and removes 213: 183 below unit drive, 66 wide AND-OR or OR-AND
cells (63 of them also below unit drive), and 27 with no layout in their flavour's LEF.

The 1.60 GHz grade
------------------

Release 1.2 is the same block at 1.60 GHz (625 ps at SS), with release 1.1's function,
laid out afresh in release 1.0's outline with the same pins in the same order, so it
takes the same place in the partition's floorplan. The sign-off command's frozen check
holds its ports, pin shapes, pin order and outline to release 1.0's. Release 1.2.1 is
release 1.2 with the register port's repair, an ECO that moves no cell, and is the
grade that is handed off. ``make views`` builds its views under ``build/fast/views``
(``make fast-views``), and
``make fast-check-views`` checks them as for the other releases. Its SDC files take
625 ps as their default period, so the partition reads them as they are.

Port timing
~~~~~~~~~~~

The west ports keep 40% of the core period outside, which is 250 ps at 625 ps, with
the same loads and driving cell. The register port keeps its 2 ns and its 4 ns clock.

The views' flat timing of the grade differs from release 1.1.1's, because every cell of
the grade was placed and sized anew. The table gives, for each west group and the
register port, the most setup and hold that the block asks at its inputs and the
latest and earliest clock to output, counted from the clock pin (the view checks'
flat timing of release 1.1.1's and release 1.2.1's databases, run R6).

.. list-table::
   :header-rows: 1

   * - Ports (ps, releases 1.1.1 and 1.2.1)
     - Setup at SS, most
     - Hold at FF, most
     - Clock to output at SS, latest
     - Clock to output at FF, earliest
   * - ``pk_in_*``
     - 23.6, 22.6
     - 152.8, 138.2
     - 539.3, 512.7
     - 287.2, 268.8
   * - ``pl_out_*``
     - 46.8, 13.0
     - 152.1, 148.7
     - 638.4, 579.8
     - 246.5, 231.4
   * - ``pk_cmd_*``
     - -2.7, -17.0
     - 155.2, 148.3
     - 577.0, 509.2
     - 288.3, 266.3
   * - ``pl_cmd_*``
     - 27.1, 16.4
     - 150.1, 142.2
     - 607.9, 569.2
     - 245.1, 230.8
   * - ``pl_rsp_*``
     - -48.4, -34.2
     - 148.2, 144.1
     - 555.3, 524.7
     - 276.5, 264.1
   * - ``pl_in_*``
     - 4.9, 20.4
     - 157.1, 140.5
     - 564.9, 530.5
     - 279.7, 274.3
   * - ``pk_out_*``
     - 38.9, 19.4
     - 146.1, 135.0
     - 639.7, 589.8
     - 243.2, 225.0
   * - ``reg_*``
     - 290.4, 405.1
     - 31.8, 75.6
     - 649.2, 761.4
     - 195.4, 199.1

The grade's latest west outputs come 27 to 68 ps sooner at SS. Its west inputs ask up
to 34 ps less setup, except the plane response and the L2 slice's data input, which ask
14 and 16 ps more (-34.2 and 20.4 ps, both well inside the 250 ps outside the block).
The hold that the west inputs ask at FF is 3 to 17 ps less, and the earliest west
output at FF comes up to 22 ps sooner (``pk_cmd_ready``), which the L2 slice's own hold
must allow for. The register port asks 115 ps more setup and 44 ps more hold, and its
latest output, ``reg_ack``, comes 112 ps later at SS (761.4 ps against ``reg_rdata[8]``'s
649.2 ps in release 1.1.1), all well inside its 2 ns budgets on the 4 ns clock.

Power and IR drop
~~~~~~~~~~~~~~~~~

With the workload run on its final netlist the grade draws 236.0 mW at TT, against
207 mW for release 1.0, an estimate that rests on the macros' assumed powers, which
the grade's limits raise with the clock to 2.29, 1.72 and 3.43 mW (41.8 mW in all).
Its static drop is 1.06% on ``VDD`` and 1.96% on ``VSS`` (layout T3, run F3), against
2.30% and 1.37% for releases 1.0 and 1.1. The grade's M5 straps stand 0.93 um further west than
release 1.0's, which puts a ``VDD`` strap at the row ends of the west band next to the
banks' pin channels, where release 1.0's worst point lies. The worst rail of the grade
is therefore ``VSS``, and the partition keeps 1.04 points of the 3% above the grade's
straps, against 0.7 above release 1.1's. The M9 straps, the block's supply pins, are
the same in both.

Known limits
------------

- The SRAM macros are the kit's placeholder memories, with abstract layouts and
  typical-only timing. Every figure that rests on them, the macros' timing, the power
  and the IR drop among them, is an estimate.
- The clock skew is 43.8 ps for setup and 48.3 ps for hold at SS, and 27.8 and
  31.3 ps at FF, counted with the derate past the common point. That is within the
  budget derived from the planned tree (52.5 ps at SS, 35 ps at FF), but over the 30 ps
  that the plan first allocated. The port registers stay within 30 ps of their mean
  clock (15.5 ps at SS in S8).
- Hold inside the block is met with little to spare at FF: the worst hold slack is
  +6.6 ps in releases 1.0 and 1.1.1 and +6.5 ps in release 1.2.1, after 8 ps of
  uncertainty (run R6). The block was timed alone, so the partition's flat timing with
  the block's netlist and SPEF is what confirms hold once the block is placed in it.
- The sign-off DRC draws a share of the die's 338 windows in each run. The windows
  covered so far and their markers are in the DRC records (runs D1 and D70).
- At 8 lanes the split latency can reach 11 cycles. The block is built at 16.
- The 1.60 GHz grade's flow times its slow corner with SS views of the macros
  estimated from the kit's own flop (clock to output 1.55 and setup 1.57 times
  typical), so its macro inputs keep +15.8 ps of setup at SS with those views and
  +44.2 ps with the typical-only ones, by our own timing session (record T3). The
  kit has no SS view of the macros, so this margin rests on an estimate.
- The macros' LEF abstracts put their signal pins 24 nm from their M4 supply pins
  at the west edge, under the 40 nm that M4 spacing asks. The deck finds these gaps
  in every window that reaches a macro's west edge, and the sign-off check does not
  list them (run D18). The routing adds none.

Sign-off status
---------------

See the README's release section for what is signed off and what stays open. Open
items stand in ``tb/pending``.
