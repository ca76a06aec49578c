dsplane specification
=====================

The depth-stencil plane unit (``dsplane``) converts depth-stencil surfaces between the
packed form that the rest of the GPU writes and the separate planes that the sampler
reads. A split takes a packed D24S8 or S8D24 tile of 8 by 8 pixels and writes a depth
plane of 24-bit values and a compressed stencil plane. A merge reads the planes back and
returns the packed tile. The unit sits between the L2 slice and the rest of a memory
partition. The GPU has 16 memory partitions with one instance in each.

The block is implemented flat, as one level named ``dsplane``, on ASAP7 with the
yield-approved cell list, at 1.40 GHz. Everything that can be seen at the ports is in
`the interface specification <interface.rst>`__, which is the contract for the testbench
and the reference model. The boundaries between the RTL units are in
`the unit boundaries <units.rst>`__. This document is the plan behind both: how the
block is built, how it is laid out and clocked, and how its sizes and margins were
derived.

Sizing
------

``LANES`` is the number of pixels that each repack crossbar handles in a cycle. It is a
parameter of the top and is planned at 16. A packed beat holds 16 pixels, so ``LANES``
must divide 16. Otherwise a beat takes a fractional number of cycles and the tile rate
falls short of one tile every ``64/LANES`` cycles. At 12 lanes, for example, a beat takes
4/3 cycles and a tile 6 cycles against the 5.33 that the rate asks for. Of the accepted
range of 8 to 16, only 8 and 16 qualify. At 16 lanes each direction moves one beat a
cycle and one tile every 4 cycles.

The planned size is about 78,000 placed instances and 18 macros. Placed instances are
the standard cells of the placed netlist without tap, filler and decap cells, which is
also how the SLVT share is counted. Placement, scan, the clock tree and hold repair add
about 8 to 24% to the synthesized cell count, so 78,000 placed instances correspond to
roughly 63,000 to 72,000 cells out of synthesis. We take the count of the first
synthesis at 16 lanes, add the expected growth and set ``LANES`` to the value that comes
nearest the planned size. The first placement then checks the choice. If the design is
still off at 16 lanes, the planned size is corrected here, and no logic is added or
removed to reach it. The first synthesis count, the growth seen at the first placement
and the resulting ``LANES`` are recorded in the runs table in ``runs/``.

Other sizes are fixed:

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
     - Note
   * - ``TILE_W``
     - 24
     - tile index bits
   * - ``INDEX_W``, ``TAG_W``
     - 8, 16
     - metadata cache index and tag
   * - ``SLOTS``
     - 32
     - staging tile slots per direction
   * - ``INFLIGHT``
     - 16
     - tiles with metadata in flight
   * - Scan chains
     - 16
     - one for each bit of ``scan_in``

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 714 ps (1.40 GHz)
     - every unit except the register side of the register port
   * - ``reg_clk``
     - 4.0 ns (250 MHz)
     - register side of the register port, asynchronous to ``clk``

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - ``scan_mode``, ``scan_en``
   * - ``func``
     - each at its own period
     - 0, 0
   * - ``shift``
     - both at 10 ns (100 MHz), each from its own port
     - 1, 1

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Leaves alone
   * - ``rst_n``
     - the whole core domain, the L2 slice's side of the west channels, the metadata
       cache, ``FORMAT``, the bases and ``CONTROL``
     - the register side
   * - ``reg_rst_n``
     - the register side's request and acknowledge state
     - the core, its traffic and its register values

Each reset pin is sampled by two plain flops in its own domain, and the second flop's
output is the reset for that domain, in assertion and release alike. An asynchronous
clear of the synchronizer would let the reset fall in mid-cycle, and flops of one
domain could then see it one edge apart (a ``pl_cmd_valid`` still high with a cleared
``pl_cmd_op``). Flops behind the synchronizer use the reset synchronously, also because
ASAP7 has no scan flop with an asynchronous reset. The synchronized reset changes just
after the second edge after the pin does, so registers that use it are cleared at the
third edge, and the minimum lengths allow for it. Datapath registers have no reset. Every
valid bit, pointer, counter, state machine and control output register has one, so no
control output is unknown after reset. The minimum reset lengths, and what each port
shows during and after a reset, are in the interface specification (Resets). The core
reset's minimum covers three ``reg_clk`` cycles, which is what the register side's
synchronizers need to see the acknowledge and the busy flag fall.

The only clock crossing is the register port. The request enters ``clk`` through a
two-flop synchronizer, and the core then copies the held address and data, which are
stable by then. The acknowledge and a core-busy flag return to ``reg_clk`` through
two-flop synchronizers. The register side lowers its request as soon as it takes the
acknowledge, and holds ``reg_ack`` until the master has lowered ``reg_req`` and the
acknowledge has been seen low, so a core reset after the acknowledge finds no request
standing. After its own reset the register side raises no request until both have been
seen low. A reset on either side can therefore neither lose nor replay a write.
Register writes are idempotent, so a request that a reset cut short is simply repeated.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Modules
     - Job
   * - Port registers
     - ``dsplane``, ``dsp_fifo``, ``dsp_out_fifo``
     - the packed command skid buffer, the input registers and the output registers,
       with the ``pk_out`` and ``pl_out`` FIFOs behind the last
   * - Split control
     - ``dsp_split_ctrl``
     - split tile sequencing, staging slots, beat counters, plane writes
   * - Merge control
     - ``dsp_merge_ctrl``
     - merge tile sequencing, staging slots, plane reads
   * - Split path
     - ``dsp_split_xbar``, ``dsp_compactor``
     - depth bytes to their plane offsets, stencil mask and exception packing
   * - Merge path
     - ``dsp_expander``, ``dsp_merge_xbar``
     - stencil expansion, interleaving depth and stencil into packed pixels
   * - Staging
     - ``dsp_stage_ram``
     - 128 rows of 512 bits per direction, read data registered beside the banks
   * - Metadata controller
     - ``dsp_meta_ctrl``, ``dsp_depth_table``, ``dsp_stencil_table``
     - both tables, valid and dirty flops, in-flight table, hazard check, fill,
       write-back, commit and flush
   * - Plane command arbiter
     - ``dsp_plane_arb``
     - ``pl_cmd`` priority and its output register
   * - Register port
     - ``dsp_reg_port``
     - the registers, the four-phase handshake and its crossing

Split
~~~~~

A split command looks its tile up in the metadata tables as soon as it is accepted,
because the stencil is recompressed against the tile's own clear value. Its four packed
beats go into a staging slot, and they may arrive before the command. Once the lookup
hits, the slot is read one beat every ``16/LANES`` cycles through the split crossbar and
the compactor. The three depth lines leave first, then the stencil line unless the tile
is clear. Both tables are then written in one cycle with the new state, mask, ``ZMIN``
and ``ZMAX``, and the entry is marked dirty. The clear value never changes in a split.

Merge
~~~~~

A merge command looks its tile up, reserves a merge staging slot and issues the depth
read, and the stencil read unless the tile is clear. The returns land in the slot. Once
every read that it issued has returned, the slot is read through the expander and the
merge crossbar onto ``pk_out``. A read is issued only when its return has room
reserved, so ``pl_in_ready`` and ``pl_rsp_ready`` never fall for a full buffer. A merge
changes no metadata and never commits.

Metadata cache
~~~~~~~~~~~~~~

The two tables are direct-mapped with tag ``T[23:8]``. The line of tile ``T`` is
``T[7:0]`` XOR ``T[15:8]`` in reverse bit order. With ``T[7:0]`` alone, one column of a
surface 2,048 pixels wide (tiles 0, 256, 512 and so on) would fall on one line, and the
hazard check would then let one tile through per round trip, about 63 cycles a tile
instead of 4. The fold spreads such a column over 256 lines and leaves a stream in tile
order as it was. The line is computed as a command enters the command buffer and kept
with each in-flight entry, so the hazard check still compares two registers. Valid and dirty
bits live in flops, so a reset clears the cache at once. A flush walks the 256 lines,
one per cycle while they are clean, also when the cache is empty, and writes back each
dirty record as it passes it.
Each table has a
single read-write port, and in each cycle both tables are either read together for a
lookup or written together for a commit or a fill. Writing both in one cycle keeps the
two halves of a record in step.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Lookup step
   * - 0
     - hazard check, in-flight entry taken, both tables read
   * - 1
     - macro outputs registered beside the tables
   * - 2
     - tag compare
   * - 3
     - hit or miss acted on

A miss writes the victim back with a ``META_WRITE`` if it is dirty, then issues a
``META_READ`` for the tile under the tile's own in-flight entry. The returned record is
installed clean, and the tile proceeds as on a hit.

Hazard check
~~~~~~~~~~~~

A tile is checked in the cycle in which it is accepted for lookup. Its line is
compared with all 16 in-flight entries, and a match holds it, and every command behind
it, until that entry retires. Every tile that passes takes an entry in the same cycle,
hit or miss, so the next cycle's check already sees it. Matching on the index alone
covers both the same tile in either direction and a different tile whose miss would
evict an entry in flight.

A split's entry retires once its record has been committed and its last write command
accepted on ``pl_cmd``. A merge's entry retires once its last read command has been
accepted. Because the L2 slice performs plane commands in order, a merge that follows a
split of the same tile reads the split's planes, and a split that follows a merge cannot
overtake the merge's reads.

Plane command priority
~~~~~~~~~~~~~~~~~~~~~~

``pl_cmd`` serves write-backs first, then fills, then merge reads and split writes. When
a merge read and a split write both wait, they take turns. A write-back goes first
because it carries the victim's record out of the tables, and the fill behind it will
overwrite that entry. Fills come next because every tile that missed waits on one.

Metadata cache off
~~~~~~~~~~~~~~~~~~

Release 1.1 adds the ``CONTROL`` register at address 6, whose bit 0 (``CACHE_OFF``)
makes every lookup miss. Bring-up sets it when a record is suspected of being stale:
if the fault goes away with every record fetched afresh from the L2, the cache is to
blame and not the datapath.

The register sits in the register port beside ``FORMAT`` and is written in the same
apply step. The core reset clears it and the register domain reset keeps it. A write to
it takes the same path as a write to addresses 0 to 4: the block drains, the flush
writes back every dirty line and clears the valid bits, and only then is the new value
applied. No lookup is therefore in the pipeline when the bit changes, and each setting
starts from an empty cache.

The forced miss is taken at the tag compare, in cycle 2 of the lookup: the compare
result is masked with ``CACHE_OFF`` before it is registered for cycle 3. Everything
behind it works as for a real miss. The victim is the line's valid dirty entry, and
with the bit set that may be the tile's own record. The lookup then queues a
``META_WRITE`` of that record and a ``META_READ`` of the same address in the same
cycle. The write-back queue goes ahead of the fill queue on ``pl_cmd``, and the L2
slice performs commands in the order accepted, so the read returns the record just
written. The entry also waits for its victim's write-back before it retires, as on any
dirty miss, and the hazard check keeps every other command of that line out until
then. The installs, commits and flush walk do not look at the bit. The mask sits on
the compare and not on the line's valid bit, because a line taken as invalid would
drop a dirty record of the tile's own without writing it back.

Every command then costs a fill and, where its line is dirty, a write-back, which is
the load that the channel table below is sized for. The tile rates therefore hold with
the bit set. The split latency on a hit is only defined with the bit at 0.

Channel load
~~~~~~~~~~~~

The rate must hold when every tile misses, every victim is dirty and every tile has
stencil exceptions. At 16 lanes a tile then needs these transfers on each channel:

.. list-table::
   :header-rows: 1

   * - Channel
     - Split alone, per 4 cycles
     - Merge alone, per 4 cycles
     - Both, per 8 cycles
   * - ``pk_in``
     - 4
     - 0
     - 4
   * - ``pk_out``
     - 0
     - 4
     - 4
   * - ``pl_cmd``
     - 4
     - 4
     - 8
   * - ``pl_out``
     - 4
     - 0
     - 4
   * - ``pl_in``
     - 0
     - 4
     - 4
   * - ``pl_rsp``
     - 1
     - 1
     - 2

A split's four commands are the write-back, the fill, ``DEPTH_WRITE`` and
``STENCIL_WRITE``. A merge's are the write-back, the fill, ``DEPTH_READ`` and
``STENCIL_READ``. ``pl_cmd`` is therefore full in all three cases, and the arbiter and
its output register must issue a command in every cycle in which one waits. The same
holds for the data channels marked 4 in a 4-cycle column. Metadata never takes a beat
of the data ports, because records travel in ``pl_cmd_record`` and on ``pl_rsp``.

In-flight entries
~~~~~~~~~~~~~~~~~

Sixteen entries bound the L2 round trip that misses can hide. We estimate that a
split's entry lives about 15 cycles longer than the round trip ``R``:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - Lookup to miss known
     - 3
   * - Write-back and fill issued
     - 2
   * - Fill round trip
     - ``R``
   * - Record installed
     - 1
   * - Staging read
     - 2
   * - Split path to depth line 0
     - 3
   * - Lines 1 to 3
     - 3
   * - Commit and last write accepted
     - 1

At one tile every 4 cycles, 16 entries last 64 cycles, so ``R + 15 <= 64`` and the
entries cover a round trip of about 48 cycles. A merge's entry retires earlier, when its
reads are issued.

Staging
~~~~~~~

Each direction has 8 banks side by side, one 512-bit beat per row and 128 rows, which
makes 32 tile slots of 4 beats. A split slot is held from its first beat to its last
read, about the entry's lifetime plus the 4 cycles of arriving beats, so 32 slots cover
``R + 19 <= 128``, a round trip of about 109 cycles. In the split direction the
in-flight entries are the tighter bound, and the spare slots hold beats that arrive
ahead of their commands. A merge slot is reserved at lookup and held until the last
packed beat leaves. On a miss that takes two round trips and about 20 cycles more, so
32 slots cover ``2R + 20 <= 128``, a round trip of about 54 cycles. The read delay
that the interface specification assumes for its throughput figures is well inside
both bounds.

Split latency
~~~~~~~~~~~~~

On a metadata hit without contention, the first depth line must be presented on
``pl_out`` no more than 10 cycles after the tile's fourth beat is accepted. The worst
case is a command accepted in the cycle before its fourth beat, because the staging read
cannot start until the lookup has hit. At 16 lanes, counted from the cycle in which the
fourth beat is accepted:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - -1
     - command accepted on ``pk_cmd``
   * - 0
     - fourth beat accepted, command checked, tables read
   * - 1
     - fourth beat written to staging, table outputs registered
   * - 2
     - tag compare
   * - 3
     - hit acted on, staging read of row 0
   * - 5
     - beat 0 into the split path
   * - 6
     - beat 1 into the split path
   * - 9
     - depth line 0 out of the split path
   * - 10
     - line 0 presented from the ``pl_out`` register

The budget is used exactly, so no unit may add a stage on this path. A command that
arrives earlier leaves cycles spare. At 8 lanes beat 1 enters the split path two cycles
after beat 0, so the split path must then give line 0 within 2 cycles of beat 1.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Words x bits
     - Size (um)
     - Area (um2)
   * - Split staging
     - ``fakeregfile_128x64``
     - 8
     - 128 x 64
     - 8.36 x 33.60
     - 2,247
   * - Merge staging
     - ``fakeregfile_128x64``
     - 8
     - 128 x 64
     - 8.36 x 33.60
     - 2,247
   * - Depth-state table
     - ``fakeram7_256x34``
     - 1
     - 256 x 34
     - 8.93 x 42.00
     - 375
   * - Stencil table
     - ``fakeram_256x128``
     - 1
     - 256 x 128
     - 16.72 x 84.00
     - 1,404
   * - Total
     -
     - 18
     -
     -
     - 6,274

Bank ``k`` of a staging row holds bytes ``8k`` to ``8k+7`` of the beat. The staging
macros are two-clock parts, and both clocks come from ``clk``. Their write masks are
tied to ones. Every macro has a typical view only, with 218 ps from clock to output and
50 ps of setup and hold, so it is timed with a 10% derate and every figure that rests on
one is an estimate. The kit's models of these macros do not match their pins, so the
project has its own in ``models/``.

Floorplan
---------

Outline
~~~~~~~

The outline is a 2:1 rectangle with its long edge on the west, sized for 58%
utilization. The low figure is deliberate, because both crossbars are bound by wires
rather than cells. For the planned size we estimate about 11,000 um2 of standard cells,
which with the 6,274 um2 of macros gives

.. code-block:: text

   core area = (11,000 + 6,274) / 0.58 = 29,783 um2
   width     = sqrt(29,783 / 2)        = 122 um
   height    = 2 x 122                 = 244 um

The outline is fixed at RTL freeze from the synthesized area by the same arithmetic.
Until then the trial floorplan keeps the 2:1 ratio and takes the latest synthesis area.

Macros
~~~~~~

Every macro has all its signal pins on its west edge, on M4, so each is placed R0 or MX
with a pin channel of at least 5 um on its west side. None is turned by 90 degrees. A
channel carries its bank's 146 inputs and 64 outputs into the core, with the read
registers and room for hold buffers, since the macros ask for 50 ps of hold at every
corner.

.. list-table::
   :header-rows: 1

   * - Group
     - Placement
   * - Split banks
     - one row along the north edge, packed from the east edge westward
   * - Merge banks
     - one row along the south edge, packed from the east edge westward
   * - Stencil and depth-state tables
     - one above the other against the east edge, centred on the mid-height

Each bank row takes 8 x (8.36 + 5) = 107 um of the 122 um width and 33.6 um of height.
No bus has to cross a macro, because each channel runs straight into the core from its
bank. The tables take a column 21.7 um wide (16.72 um and a 5 um channel) and 126 um
high, which leaves about 25 um above and below them to the bank rows. Both directions
reach the tables, so the tables sit between the rows.

Subtracting the macros and their channels (about 3,300 um2) from the core leaves about
20,200 um2 for standard cells, which the estimate fills to about 55%.

West band
~~~~~~~~~

The band along the west edge holds the port registers and both crossbars. It is about
15 um wide beside the bank rows and opens to the full width of the core between them.
The split crossbar is placed in the north half, next to the split pins and the split
banks, and the merge crossbar in the south half. The compactor, the expander, the
control units and the metadata controller fill the middle.

Pins
~~~~

The west edge carries every data and command channel, 2,508 signals, in the L2 slice's
bit order. From north to south:

.. list-table::
   :header-rows: 1

   * - Order
     - Group
     - Signals
     - Edge at even spread (um)
   * - 1
     - packed input (``pk_in_*``)
     - 514
     - 50.0
   * - 2
     - plane output (``pl_out_*``)
     - 578
     - 56.2
   * - 3
     - packed command (``pk_cmd_*``)
     - 27
     - 2.6
   * - 4
     - plane command (``pl_cmd_*``)
     - 167
     - 16.2
   * - 5
     - plane response (``pl_rsp_*``)
     - 130
     - 12.6
   * - 6
     - plane input (``pl_in_*``)
     - 514
     - 50.0
   * - 7
     - packed output (``pk_out_*``)
     - 578
     - 56.2

The split path thus uses the north 106 um of the edge and the merge path the south
106 um, with the command channels between them near the tables. Within a group the
valid and ready pins come first, then the payload fields in the order that the interface
specification lists them, each from bit 0 southward. A script writes this order, and the
same order is handed to the L2 slice.

West pins alternate between M4 and M6, which run horizontally and so leave the edge
directly. With the track pitches of the technology LEF:

.. code-block:: text

   pins per um            2,508 / 244      = 10.3
   same-layer pin pitch   2 x 244 / 2,508  = 0.195 um
   M4 (0.048 um pitch)    0.195 / 0.048    = 4.1 tracks a pin
   M6 (0.064 um pitch)    0.195 / 0.064    = 3.0 tracks a pin

About a quarter of the M4 tracks and a third of the M6 tracks at the edge end in a pin.
M6 is the tighter layer. At two tracks a pin its 1,254 pins would need 160 um, so the
order fits the 244 um edge with room for the corners.

The south edge carries the clocks, the resets, the register port and scan, 109 signals,
on M5 and M7. They sit at the west end of the south edge in the 15 um that the merge
row leaves free, from west to east: ``clk``, ``rst_n``, ``reg_clk``, ``reg_rst_n``, the
register port, then ``scan_en``, ``scan_mode`` and the scan chains.

Layers
~~~~~~

Signals, clocks included, route on M1 to M7. M8 and M9 carry only power.

Power grid and IR drop
----------------------

Followpin rails on M1 and M2 join an M8 and M9 mesh through via stacks, and a macro
grid joins each macro's M4 supply pins to the mesh. The block's supply pins (``VDD``,
``VSS``) are its M9 straps. The pitches below are those of one net.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - followpin rails on the row edges
   * - M5
     - vertical
     - 0.12
     - 5.4
     - core straps, the nets alternating every 2.7 um, joined to the rails through V2 to V4
   * - M5
     - vertical
     - 0.12
     - 1.08
     - straps over each macro, joined to its M4 supply bars
   * - M8
     - horizontal
     - 2.0
     - 10.8
     - mesh, in pairs
   * - M9
     - vertical
     - 2.0
     - 10.8
     - mesh and supply pins, in pairs

On M8 and M9 each pitch holds a ``VSS`` and a ``VDD`` strap side by side, 1.0 um
apart (the spacing of wide straps on these layers), so a pair spans 5.0 um. The pairs
are centred on the core, and every net has a strap near each core edge. With straps
that simply alternated, one net could be left with 8 um of M5 between its last strap
and the edge rows, which was the worst point of the drop. On the frozen core (126.90 by
255.96 um):

.. code-block:: text

   M8 pairs     floor((255.96 - 5.0) / 10.8) + 1   = 24
   M8 margin    (255.96 - 23 x 10.8 - 5.0) / 2     = 1.28 um at the bottom and top
   M9 pairs     floor((126.90 - 5.0) / 10.8) + 1   = 12
   M9 margin    (126.90 - 11 x 10.8 - 5.0) / 2     = 1.55 um at the west and east

M6 and M7 have no straps and are left to signals. Wherever an M5 strap crosses an M8
strap of its net, a stack of V5, V6 and V7 joins them, and it leaves an M6 pad as tall
as its via array. M6 runs horizontally and allows no shape taller than 640 nm (rule
M6.W.2), so each array is held to eight rows of cuts at a 78 nm pitch:

.. code-block:: text

   cut span     8 x 32 nm + 7 x 46 nm    = 578 nm
   M6 pad       578 nm + 2 x 11 nm       = 600 nm   (nine rows give 678 nm)
   stack        11.8 / 8 + 2 x 8.2 / 8   = 3.5 ohm  (eight cuts a layer, V5 11.8 ohm, V6 and V7 8.2 ohm a cut)

An array across the whole 2.0 um strap would have about 25 rows and 1.1 ohm, but its
pads break the rule. Because the V6 and V7 arrays have the same eight rows, the M7 pad
also encloses every V7 cut. The current is densest under the macros, so the straps over
them stand five times closer than in the core, and a staging bank has 21 to 24
stacks on each net.

The static IR drop must stay within 3% on each rail. The macro powers are assumed as
follows:

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Each (mW)
     - Total (mW)
   * - ``fakeregfile_128x64``
     - 16
     - 2.0
     - 32.0
   * - ``fakeram7_256x34``
     - 1
     - 1.5
     - 1.5
   * - ``fakeram_256x128``
     - 1
     - 3.0
     - 3.0
   * - Total
     -
     -
     - 36.5

At the typical 0.7 V the macros alone draw about 52 mA, and 3% of that supply is
21 mV. The power of the standard cells comes from the workload run on the final
netlist, and the drop is measured with it. Both figures are recorded in ``runs/``.

In a hierarchy the drops of the levels add. The block is flat, so it takes the whole 3%
itself, measured from its M9 straps to every cell and macro pin. The drop in the
partition's grid above the straps is outside this budget, and the partition has to
allow for both when it shares out its own limit.

Clock tree
----------

Both clocks enter at the west end of the south edge. The core clock reaches 27,431 scan
flops and the 34 clock pins of the macros, and almost all of the flops sit behind a
clock gate, so the tree is planned around the gates.

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Behind clock gates
     - Planned insertion delay at SS
   * - ``clk``
     - 27,431 flops, 34 macro clock pins
     - about 25,400 flops behind 159 gates
     - 315 ps (300 to 330)
   * - ``reg_clk``
     - 77 flops
     - behind 2 gates
     - 140 ps

The sink groups follow the data flow. The split banks and the line FIFO fill the
north half, the merge banks and the beat FIFO the south half, the tables sit on the
east edge, and the port registers line the west band from end to end. Paths cross
between these groups, from the west band to the banks and from the metadata controller
to both rows, so a far pair of registers on one path is the usual case and not the
exception.

Skew is counted with the 5% derate on the clock paths past their common point, as the
timing budget counts it. The derate grows with the part of the tree that two sinks do
not share. With 27,431 sinks spread over the die, the tree parts two or three levels
below the root, about 90 ps from the pin, and seven or eight levels of about 30 ps
each follow. Two far sinks then share 90 ps and differ on about 220 ps each, and the
derate alone takes 0.05 x (220 + 220) = 22 ps at SS. At FF the tree is about a
third faster, so the derate is about 15 ps there.

Structure
~~~~~~~~~

* The root buffer (BUFx24) stands at the ``clk`` pin. Above the clock gates the tree is
  balanced by the tree builder from the root, as an H-tree over the sink groups, with
  the clock gates and the ungated flops as its sinks. Below each gate the builder
  builds the gate's own tree, and it balances the gated branches against the rest.
* Each enable keeps the one clock gate that synthesis gave it (see Gate copies below).
* Leaf clusters are left to the tree builder, which fills them up to the fanout and
  diameter that the slew limit allows (about 20 sinks within about 20 um). Larger
  clusters of 32 sinks within 30 um gave 4 ps more skew at placement.
* Every buffer of the tree is SLVT, from BUFx4 at the leaves to BUFx24 at the root.
  The faster edges take the insertion delay about 40 ps lower at placement, and the
  derate on the unshared paths with it. The tree adds about 1,500 SLVT buffers, under
  2% of the instances, well within the SLVT cap. The clock gates keep the threshold
  that repair gives them. With every gate in SLVT as well, the worst skew moved by
  under 2 ps and hold repair took 290 more buffers, so that was not kept.
* Clock wires are estimated with the resistance and capacitance of M5. The nets above
  the leaves are routed on M4 to M7, and the leaf nets on M2 to M5; M4 and M5 differ by
  under 5%, so the estimate holds for both directions of the lower levels.
* The macros' clock pins are clocked early on purpose (Macro clock offset below).
* The scan chains take each clock gate's flops in one run (Scan chains below).

Gate copies
~~~~~~~~~~~

A copy of each clock gate for each leaf cluster behind it lets the gate drive its flops
directly, at the depth of a leaf buffer, so gated and ungated flops need no padding to
meet. Without copies the tree builder puts chains of small buffers in front of the
ungated flops to match the gates' own trees, and those chains are the unshared paths
with the most derate. With copies (run T2) the insertion delay at SS was 270 ps
instead of 316, and the skew 39.3 and 44.8 ps instead of 43.8 and 48.3.

The copies are not kept, because the project's equivalence check could not follow
them. It left the 10,161 registers behind the copies without a partner in the RTL and
ended without an answer after 19 minutes, also when it was allowed to pair registers
across copies of gates. The sign-off command's own equivalence check proved the
design with copies, but a netlist that the project's check cannot prove cannot land.
Without copies the check proves the final netlist in 22 s.

Trunk
~~~~~

A hand-placed trunk from the pin to the die centre, with the tree builder below it,
was tried first and not kept. The tree below the centre came out just as deep (237 to
260 ps), so the trunk lengthened the tree by 105 ps without sharing more of it, and the
skew at placement rose from 42 to 49 ps.

Macro clock offset
~~~~~~~~~~~~~~~~~~

The macros ask for 50 ps of hold at every corner, 55 ps with their typical-only derate,
while a flop's clock to output at FF is about 45 ps. With the macros clocked with the
registers, about 1,400 macro inputs therefore missed hold at FF and took 970 hold
buffers. The macro clock pins are instead clocked 40 ps before the registers' mean
arrival at SS, which is about 25 ps at FF, where the tree's cells are faster. The
offset moves setup budget from the register-to-macro paths to the macro-output paths,
which have the least:

.. code-block:: text

   register to macro input   (489.5 - 40) / 1.05 = 428 ps for logic and wire at SS
   macro output to register  (364.5 + 40) / 1.05 = 385 ps
   macro input hold at FF    about 25 ps more margin

The tree builder is given the offset as a clock latency on the macro clock pins and
builds it as skew. Each pin must arrive 20 to 60 ps early at SS and 5 to 40 ps early
at FF after the tree is built, and the mean offset of the 34 pins must lie between 25
and 55 ps at SS and between 10 and 35 ps at FF in the routed block. On a path that
starts or ends at a macro the clock check takes the measured mean offset of the 34 pins
out of the skew before it holds the path to the skew budget, so a single pin may lie
only as far from that mean as the budget leaves. The pin windows above are wider than
that, so the clock check is the tighter of the two. The path budgets (Timing budget)
book the worst mean that the window allows.

Skew that this tree leaves
~~~~~~~~~~~~~~~~~~~~~~~~~~

Skew is counted as the timing budget counts it: the launch clock late and the capture
clock early, each with its 5% derate on the part of the tree past the common point,
less the reconvergence credit on the shared part. At the planned insertion delay the
tree leaves about 45 ps at SS and about 30 ps at FF, of which the derate past the
common point is 22.5 and 15 ps. The derived skew budget in the timing budget below
bounds it from the plan's figures.

Scan chains
~~~~~~~~~~~

Each clock has its own chains, 15 on ``clk`` and one on ``reg_clk``. The flops of a
clock are ordered by clock gate, the gates in a snake over their centres and the flops
of one gate in a snake over strips eight rows high, and the chains are cut from that
order in runs of equal length. With location alone, 19,000 of the 27,492 hops crossed
between gates, and at FF they took 6,000 of the 9,400 hold buffers. With the chains in
this order, hops between two gates took 3 buffers and hops under one gate 47.

A chain's head and tail lie wherever its run begins and ends, so the scan wires from
the pins in the south-west corner can be long. At the 10 ns shift period that costs
nothing, and the few hold misses at chain heads are repaired. No chain ends on a
synchronizer's first stage. In shift mode ``scan_en`` is 1, and it drives the test
enable of every clock gate, so every gate passes the clock while the chains shift.

Register clock
~~~~~~~~~~~~~~

``reg_clk`` has its own small tree from its pin. Its 77 flops sit in the register port
and along the paths to the core, and the tree builder balances them within a few ps.
The crossings into ``clk`` are bounded by ``set_max_delay`` without latency, so the
two trees need not be balanced against each other.

Timing budget
-------------

Setup is budgeted at SS, 0.63 V, 100 C, with 5% derates on cells and nets and 10% on
the macros, and timed at every corner. Hold is timed at every corner, including FF,
with 8 ps of uncertainty. Each budget below is what is left for logic and wire once its
own 5% derate is taken. Figures in parentheses are the library's, before derate.
Figures that rest on the macros use their typical-only views and are estimates.

Skew budget
~~~~~~~~~~~

Skew here is the launch clock's late arrival less the capture clock's early arrival,
with the 5% derate on the clock paths past their common point and the reconvergence
credit on the shared part, for setup; for hold the capture clock is late and the launch
clock early, which gives the same bound. The requirements set no skew target for the
tree: they hold setup and hold in every mode and at every corner with the propagated
tree, the derates and the uncertainties, and sign-off holds the port registers within
5% of the period (35.7 ps) of their mean clock. The skew budget is therefore the
plan's own figure, derived from the planned tree (Clock tree above): the shared trunk
from the pin to where the tree parts, the derate on the insertion delay below that
point, and the planned spread of the arrivals at the sinks. FF is planned at two thirds of SS. The tree is buffers and wire, and
its insertion delay at FF was 0.62 to 0.66 of that at SS in the routed trees (F2, T2
and T5), so two thirds is the upper end. Single cells scale differently (a scan flop's
clock to output goes from 91 to 45 ps), which is why the ratio is taken from the
trees.

.. code-block:: text

                                              SS                      FF
   planned insertion delay at the flops       315 ps (300 to 330)     210 ps (200 to 220)
   shared trunk, pin to parting point         90 ps                   60 ps
   unshared, latest sink                      330 - 90 = 240 ps       220 - 60 = 160 ps
   unshared, earliest sink                    300 - 90 = 210 ps       200 - 60 = 140 ps
   derate past the common point               0.05 x (240 + 210)      0.05 x (160 + 140)
                                              = 22.5 ps               = 15 ps
   planned arrival spread                     330 - 300 = 30 ps       220 - 200 = 20 ps
   skew budget                                52.5 ps                 35 ps

The bound takes the latest and the earliest sink of the whole tree as the two ends of
one path, with the least shared trunk; a path between two sinks of one leaf shares
more of the tree and has less skew. The macros are clocked early on purpose (Macro
clock offset), and on a path that starts or ends at a macro the measured mean offset of
the 34 macro clock pins is taken out before the path is held to the budget. The own clock check holds the routed tree
to 52.5 ps at SS and 35 ps at FF, for setup and for hold.

The plan first allocated 30 ps of skew at every corner, derate included, before any
tree existed. No tree of this plan met it at SS: the stock tree gave 46.9 and 44.7 ps
(setup and hold, run F2), a tree with copies of the clock gates 39.3 and 44.8 ps (T2),
a tree held to a 15 ps skew bound 43.9 and 40.6 ps (T3), all gates in SLVT 43.0 and
43.2 ps (T4), and the release tree 43.8 and 48.3 ps (T5, and sign-off run S8). The
derate past the common point alone takes 22 ps at SS, so a 30 ps allocation left
8 ps for the spread of 27,431 sinks. Sign-off timing, which carries each path's real
skew, passed in all of these runs. The budget was restated from the planned tree, as
the planned size was corrected once synthesis had counted it, and the path budgets
below are restated with it.

Path budgets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Path (ps)
     - Register to register
     - Macro output to register
     - Register to macro input
   * - Period
     - 714
     - 714
     - 714
   * - Setup uncertainty
     - 21
     - 21
     - 21
   * - Clock to output
     - 96 (91, RVT scan flop)
     - 240 (218, macro)
     - 96
   * - Setup
     - 36
     - 36
     - 55 (50, macro)
   * - Skew (derived budget at SS)
     - 52.5
     - 52.5
     - 52.5
   * - Macro clock offset, planned (Clock tree)
     - 0
     - 40 gained
     - 40 lost
   * - Left, before derate
     - 508.5
     - 404.5
     - 449.5
   * - Left for logic and wire
     - 484
     - 385
     - 428
   * - At the worst mean offset that the window allows (25 gained, 55 lost)
     - 484
     - 371
     - 414
   * - With the first 30 ps allocation
     - 506
     - 407
     - 450
   * - Worst setup slack at SS, sign-off (release layout, run S10)
     - +41.9
     - +413.0
     - +50.7

The restated budgets still hold. A register-to-register path has about 480 ps and a
path from a macro output about 385 ps (347 ps without the early macro clock), 22 ps
less than with the first allocation, and 371 ps if the macros' mean offset comes out at
the near end of its window. The deepest logic that the plan puts in one cycle is the
one-cycle hazard check (16 comparisons of 8 bits and their OR), and the sign-off slack
of the release layout in the last row is positive in every column. A macro output has
the least time, which is why staging read data is registered beside its bank and the
table outputs are registered before the tag compare. The metadata loop (table read, tag
compare, hazard check and the paired table write) is split over the cycles of the
lookup table above, and the one-cycle hazard check must fit in one register-to-register
budget.

Hold is closed at every corner by hold repair against each path's real skew, not
against the budget. At FF the budget and the 8 ps uncertainty come to 43 ps, more than
a scan flop's clock to output there with its early derate (0.95 x 45 = 42.75 ps). A
direct hop between two sinks as far apart as the budget allows therefore always needs a
hold buffer, and ordering the chains by clock gate keeps such hops few (Scan chains
above). On a register-to-macro input path the early macro clock takes about 25 ps of
that at FF, and a path at the bound still needs about 30 ps of minimum delay
(35 - 25 + 55 + 8 - 42.75) before the macro's hold is met.

Port budgets
~~~~~~~~~~~~

The port budgets count from the clock arrival at a reference register, the port
register nearest the mean, so the tree's insertion delay does not come out of them.
Every port register must be clocked within 30 ps of that mean, the plan's own bound,
tighter than the 35.7 ps (5% of the period) that sign-off holds them to. A port path
is timed like a path between the reference register and the port register, with the
derate on both clock paths past their common point, so the skew budget above applies
to it too.

.. list-table::
   :header-rows: 1

   * - Port path (ps)
     - West input
     - West output
     - Register port input
     - Register port output
   * - Period
     - 714
     - 714
     - 4,000
     - 4,000
   * - Uncertainty
     - 21
     - 21
     - 120
     - 120
   * - Outside
     - 285
     - 285
     - 2,000
     - 2,000
   * - Setup or clock to output
     - 36
     - 96
     - 36
     - 96
   * - Skew to the reference register (derived budget at SS)
     - 52.5
     - 52.5
     - 52.5
     - 52.5
   * - Left for logic and wire
     - 304
     - 247
     - 1,706
     - 1,649
   * - With the first 30 ps allocation
     - 326
     - 269
     - 1,728
     - 1,670
   * - Worst setup slack at SS, sign-off (release layout, run S10)
     - +39.7
     - +84.7
     - +1,527.9
     - +1,381.8

The west budgets leave room for little more than the wire across the west band, so
every west input goes straight into a register or a skid buffer and every west output
comes straight from a register. The crossings of the register port are bounded by one
core period (714 ps) with ``set_max_delay`` and their hold checks are cut, because the
synchronizers take the metastability and the handshake holds the data stable.

Timing budget at 1.60 GHz
-------------------------

Release 1.2 is a speed grade of the same block: release 1.1's function at 625 ps at SS,
0.63 V, 100 C, in release 1.0's outline, pins and pin order. What the requirements
state as a share of the core period moves with it. The west ports keep 40% of the
period outside (250 ps), because the L2 slice runs on the same clock, and the crossings
and asynchronous inputs are bounded by one core period (625 ps). The register port, the
scan shift, the uncertainties, the derates, hold at every corner and the other limits
are release 1.0's. The grade's settings stand together at the top of ``mk/fast.mk``,
and the constraints take the period from ``CORE_PERIOD``, so the 1.40 GHz constraints
are unchanged.

Skew budget
~~~~~~~~~~~

The grade keeps release 1.0's tree plan: the root at the ``clk`` pin, the clock gates
and ungated flops as sinks of an H-tree from the tree builder, SLVT buffers from BUFx4
to BUFx24, and the same sinks. Its flops and gates may change threshold voltage, which
moves their clock pin load only slightly, so the planned insertion delay is taken at
305 ps (290 to 320) at SS and 205 ps (195 to 215) at FF, a little below release 1.0's
315 ps, since repair puts more of the grade's clock gates in SLVT, which pass the edge
faster than LVT gates. The budget is
derived as before:

.. code-block:: text

                                              SS                      FF
   planned insertion delay at the flops       305 ps (290 to 320)     205 ps (195 to 215)
   shared trunk, pin to parting point         90 ps                   60 ps
   unshared, latest sink                      320 - 90 = 230 ps       215 - 60 = 155 ps
   unshared, earliest sink                    290 - 90 = 200 ps       195 - 60 = 135 ps
   derate past the common point               0.05 x (230 + 200)      0.05 x (155 + 135)
                                              = 21.5 ps               = 14.5 ps
   planned arrival spread                     320 - 290 = 30 ps       215 - 195 = 20 ps
   skew budget                                51.5 ps                 34.5 ps

The own clock check holds the grade's routed tree to 51.5 ps at SS and 34.5 ps at FF.
The port registers keep the plan's 30 ps to their mean clock, under the 31.25 ps (5% of
the period) that sign-off holds them to.

Path budgets
~~~~~~~~~~~~

The columns are those of the 1.40 GHz budget, with the same clock to output, setup and
macro figures.

.. list-table::
   :header-rows: 1

   * - Path (ps)
     - Register to register
     - Macro output to register
     - Register to macro input
     - West input
     - West output
   * - Period
     - 625
     - 625
     - 625
     - 625
     - 625
   * - Setup uncertainty
     - 21
     - 21
     - 21
     - 21
     - 21
   * - Outside the block
     - 0
     - 0
     - 0
     - 250
     - 250
   * - Clock to output
     - 96
     - 240
     - 96
     - 0
     - 96
   * - Setup
     - 36
     - 36
     - 55
     - 36
     - 0
   * - Skew (derived budget at SS)
     - 51.5
     - 51.5
     - 51.5
     - 51.5
     - 51.5
   * - Macro clock offset, planned (T3; 40 in T1 and T2)
     - 0
     - 20 gained
     - 20 lost
     - 0
     - 0
   * - Left for logic and wire
     - 400
     - 281
     - 364
     - 254
     - 197
   * - At 714 ps (release 1.0, 40 ps offset)
     - 484
     - 385
     - 428
     - 304
     - 247
   * - At the worst mean offset that the window allows (10 gained, 35 lost)
     - 400
     - 271
     - 349
     - 254
     - 197
   * - Worst setup slack at SS, release 1.0 at 714 ps (run B1)
     - +41.9
     - +413.0
     - +50.7
     - +39.7
     - +84.7
   * - The same paths at 625 ps, unchanged
     - -47.1
     - +324.0
     - -38.3
     - -14.3
     - +30.7
   * - Worst setup slack at SS, the grade's first layout at 625 ps (T1, run F1)
     - +16.7
     - +332.6
     - +30.0
     - +31.7
     - +79.4
   * - Worst setup slack at SS, the grade's release layout at 625 ps (T2, run R3)
     - +21.2
     - +323.9
     - +28.5
     - +25.8
     - +61.7
   * - Worst setup slack at SS, the grade's release layout at 625 ps (T3, run F3)
     - +28.1
     - +308.8
     - +49.1
     - +29.3
     - +64.7
   * - Worst setup slack at SS, release 1.2.1 at 625 ps (T3 with the register port's ECO, run R6)
     - +28.1
     - +308.8
     - +49.1
     - +30.4
     - +63.6

The register port keeps its 4 ns clock and 2 ns outside, so its budgets and its slack
(+1,527.9 ps in and +1,381.8 ps out in run B1) do not move. The crossings lose 89 ps of
their bound and keep +353.6 ps.

Where the time comes from
~~~~~~~~~~~~~~~~~~~~~~~~~

Four groups of release 1.0 would miss at 625 ps as they stand. Each is taken from the
sign-off timing of release 1.0 (run B1), and the figures of the grade are sign-off's
on its first layout (run F1) unless they name another run.

Register to register, 47 ps short. The deepest logic of one cycle is the write-back
address sum, from the write-back victim (``u_meta_ctrl.act_victim``) into the
write-back queue (``u_wb_queue.out_data[159]``). Its logic is 533 ps in 18 stages, a
carry chain of full adders and majority gates, and 15 of the stages are already SLVT.
Threshold voltage alone therefore gives little here. The time has to come from the
structure that synthesis picks for the sum at the tighter clock and from repair sizing
the stages with the longest wires. The launch flop is LVT in both (73 ps from clock to
output). The one-cycle hazard check runs from the cache indexes (``cmd_index`` and each
entry's copy) through the 16 compares and their OR into the merge slot state
(``u_merge_ctrl.slot_free``). It has +66.3 ps at 714 ps, so it is 23 ps short at 625 and
needs the same means, but less of them. The check feeds registers only. The tables are
read at the candidate's index whenever their port is free, without waiting for the
check, and the read counts only if the check passes (Metadata controller), so no table
pin waits for it. The count of valid cache entries (``u_meta_ctrl.valid_count``) has
+45.3 ps at 714 ps and is 44 ps short.

Register to macro input, 38 ps short, and 46 ps at the near end of the offset window.
The worst path runs from a split fill pointer to a staging bank's read address. The
macros are clocked 40 ps early, which costs these paths 40 ps and gives the macro
outputs 40 ps that they do not need (+413 ps at 714). A smaller offset would give the
input paths most of their shortfall, but it would take the same time from hold at the
macro inputs. They ask for 55 ps with their derate, and the tree builds the offset as
0.57 of itself at FF (47.1 ps at SS and 27.0 ps at FF in release 1.0), so the planned
40 ps gives about 23 ps of it there. With an LVT launch flop (34.5 ps from clock to
output at FF, 32.8 ps with the early derate) a macro input at the edge of the FF skew
budget needs 34.5 - 23 + 55 + 8 - 32.8 = 42 ps of minimum delay, and 47 ps with an SLVT
launch, where release 1.0's RVT flops needed about 30. LVT and SLVT on the address logic
in front of the macros therefore cost hold as well. A two-stage branch that met hold by
11 ps in RVT falls 7 to 12 ps short in LVT or SLVT and takes a hold buffer, and a
buffer on a pin that the long address path shares costs that path 34 to 44 ps at SS in
LVT or RVT. T1 and T2 therefore kept the 40 ps offset and its windows. T3 halves it
(Macro margin below): with the macros' estimated SS views every macro input needs about
28 ps more, while the outputs keep +190 ps, and hold repair holds the macro inputs at
+17.2 ps at FF with either offset (record T3).

West input, 14 ps short. The worst path is not a register at the pin but the
``pl_out_ready`` input into the line FIFO's output mask, since the ready takes part in
the pop decision. It has nine stages and 294 ps, and seven of the stages are SLVT
already. The line FIFO sits in the west band, so the time must come from sizing the
input buffer and the first stages, which drive the fanout of the ready. The west
outputs come straight from registers and keep +30.7 ps.

The grade's first layout found the time where the analysis above expected it.

.. list-table::
   :header-rows: 1

   * - Path (slack in ps at SS, sign-off)
     - Release 1.0 at 714 (B1)
     - Unchanged at 625
     - The grade's first layout at 625 (T1, F1)
     - The grade's release layout at 625 (T2, R3)
     - Logic, 1.0 and T1
   * - Write-back address sum
     - +41.9
     - -47.1
     - +30.0
     - +21.2 (the grade's worst path)
     - 533 and 441 ps, 18 stages each
   * - Hazard check into the merge slot state
     - +66.3
     - -22.7
     - +35.5
     - +34.4
     -
   * - Count of valid entries
     - +45.3
     - -43.7
     - +16.7 (T1's worst path)
     - +31.2
     -
   * - ``pl_out_ready`` into the line FIFO's mask
     - +39.7
     - -14.3
     - +36.4
     - +41.9 (+25.8 into bit 59, the worst west input)
     - 294 and 242 ps
   * - Register to macro input, worst
     - +50.7
     - -38.3
     - +30.0
     - +28.5
     -

The write-back sum was synthesized as a shorter carry structure, 16 of its 18 stages in
SLVT. The ready input got a BUFx6f in place of a BUFx3 and a shorter tree behind it.
The slack of a path does not move by its logic alone. On the write-back path the
capture flop's setup grew by 13 ps with a slower data edge and the reconvergence
credit fell by 5 ps, so the path kept 15 ps less than its shorter logic gave. The
worst west input of the grade is ``pk_out_ready`` into a clock gate enable of the beat
FIFO, +31.7 ps. The macro inputs keep +30.0 ps with the 40 ps offset. The release
layout, T2, differs from T1 only by the moved M5 straps (Power and IR drop below), and
its paths moved by up to 15 ps either way, its worst now the write-back sum at
+21.2 ps. T3, laid out again with the estimated macro views at SS and a 20 ps macro
clock offset (Macro margin below), keeps +28.1 ps at its worst register path, into
the split cross-bar's depth maximum (``u_split_path.u_xbar.zmax``), and +49.1 ps into
the macros (run F3).

Macro margin
~~~~~~~~~~~~

The limits time the macros with their typical views and a 10% derate. The kit's own
cells slow by 35 to 48% from typical to SS, and a flop's setup by up to 72%. Our own
estimate (record M1) scales the macro views by the kit's DFFHQNx1 from typical to SS:
clock to output by 1.55, setup by 1.57 and transition by 1.68. At a macro input that
asks about 28 ps more than the kit's view does. T2 kept +28.5 ps at its worst macro
input with the kit's views, and -5.4 ps with the estimate.

From T3 on, the grade's flow times its slow corner with the estimated views and its
fast corner with the kit's, whose hold at the macro inputs is the longer. Repair then
works every macro input to the estimate, while sign-off keeps judging the kit's views.
``make signoff`` runs the estimate check (``make fast-macro-estimate``) on the grade's
release layout. T3 keeps:

.. list-table::
   :header-rows: 1

   * - Macro paths of T3, own timing session (ps)
     - Kit's views, 10% derate
     - Estimated views, 5% derate
   * - Into the macros, setup at SS
     - +44.2
     - +15.8
   * - Out of the macros, setup at SS
     - +307.9
     - +190.4
   * - Into the macros, hold at FF
     - +17.2
     - +29.8
   * - Out of the macros, hold at FF
     - +152.3
     - +95.4

The estimate is a scaling, not a characterization of the macros, and the integration
notes list it.

Threshold voltage
~~~~~~~~~~~~~~~~~

Release 1.0 is 88% RVT as synthesized and 7.3% SLVT as routed. For the grade,
synthesis leaves RVT out and maps logic and flops to LVT, with SLVT priced by its
leakage, so that every path starts fast. Repair then trades threshold voltage against
slack on each cell, which returns cells with slack to RVT and takes SLVT where a path
needs it. SLVT stays capped at 32% of instances; release 1.0 used a quarter of the cap.
Hold buffers are drawn from the whole approved list and come out RVT and LVT, so they
add instances without adding SLVT. The budget keeps the RVT flop's clock to output
(96 ps with its derate) for setup, the slowest that a launch flop can be.

Hold
~~~~

A direct hop between two flops, such as a scan hop from one flop's output to the next
one's scan input, meets hold at FF while its skew is below the launch flop's early
clock to output less the 8 ps uncertainty, the capture pin's hold time and the 5 ps
repair margin:

.. code-block:: text

   RVT launch   0.95 x 43.4 - 8 - 7.0 - 5 = 21.2 ps
   LVT launch   0.95 x 34.5 - 8 - 6.7 - 5 = 13.1 ps
   SLVT launch  0.95 x 29.0 - 8 - 7.9 - 5 =  6.7 ps

LVT and SLVT flops therefore need hold buffers on hops with far less skew than RVT
flops, down to hops between leaf clusters under one clock gate. A west output from an
LVT register needs 1.5 to 7.7 ps of added delay at the early end of the budget, where
an RVT register met hold by 8 ps. Hold repair keeps release 1.0's 5 ps margin. Most
buffers go to the port inputs, whose minimum input delay is 0, and to other register
inputs behind short paths, as in release 1.0 (record C1).

Power and IR drop
~~~~~~~~~~~~~~~~~

The macros' powers rise with the clock to 2.29, 1.72 and 3.43 mW (41.8 mW in all), and
the cells' switching power by the same 1.60 / 1.40. Release 1.0 dropped 2.30% of VDD
and 1.37% of VSS, so the grade is planned at about 2.63% of VDD. LVT and SLVT cells
switch 4 to 59% more internal energy per edge than RVT (INVx1 0.046, 0.051 and 0.073 fJ),
and a netlist with more of them adds 5 to 12% to the cells' power, so the plan allows
2.76 to 2.94% of VDD, under the 3% limit with the same grid. Leakage at TT is under
0.5 mW even with a quarter of the cells in SLVT, and adds under 0.03 points.

The grade's first layout dropped 3.11% of VDD all the same, at one place: the east
ends of the west band's rows next to the first bank's pin channel, at the north and
south edges (run F2). Those rows end at x = 20.87 um, and with the M5 straps at
release 1.0's offset (1.35 um) the VDD strap nearest them stands at 21.33 um, inside
the channel, where it crosses no rail. The row ends then hang on 4.9 um of M1 and M2
rail fed from one side, with clock leaf buffers and hold buffers on them. Release
1.0's worst point lies there too. The grade moves its core M5 straps to an offset of
0.42 um, which puts a VDD strap 0.47 um inside the row ends, and its drop is 1.11% of
VDD and 2.14% of VSS (run T2). VSS rises because its straps move away from the same
row ends, and stays under the limit. The M8 and M9 mesh and the supply pins are
unchanged.

Cell list
---------

A script derives the approved list from the installed RVT, LVT and SLVT Liberty files
at build time. It removes:

- every logic cell below unit drive, which are the ``xp`` sizes (``INVxp33``,
  ``NAND2xp5`` and the ``HB1xp67`` to ``HB4xp67`` delay cells among them)
- every inverting AND-OR or OR-AND cell with more than four inputs, counted from the
  Liberty pins (``AOI221x1``, and the ``A2O1A1O1I`` and ``O2A1O1I`` forms)

Tap, filler and decap cells stay. The inverting complex gates left are ``AOI21``,
``AOI22``, ``AOI211``, ``OAI21`` and ``OAI22`` at unit drive, so wide selects and
compares take more stages than on the full library. Synthesis, repair, the clock tree,
hold repair, tie insertion and fill use only the list, and a script holds every stage's
netlist to it. Hold repair has no delay cells and uses buffers of unit drive and above.

SLVT is used only where a path needs it and is held to 32% of placed instances, counted
without tap, filler and decap cells. The timing budget assumes RVT flops.

Release 1.1 ECO
---------------

Release 1.1 (``CONTROL.CACHE_OFF``) is made as an ECO on the routed database of
release 1.0, which ``make`` still rebuilds from the unchanged ``rtl/`` and flow. The
RTL, testbench and reference model changes are patches in ``eco/``, which the build
applies to a copy (``mk/eco.mk``). ``flow/eco.tcl`` edits the routed database, and the
flow's own route, fill and final stages carry the result on.

The edits are made at the D pins of the registers that the patch changes. Each such
register keeps its old next-state logic, and one or two new gates in front of its D pin
add the new term, so every edit can be read against one line of ``eco/rtl.patch``.
Cells and nets are found by register names, which synthesis keeps, and every new cell
and net is named ``eco_*``. All registers are scan flops with only an inverted output,
so the edits read the complement of each register.

.. list-table::
   :header-rows: 1

   * - RTL patch
     - Cells added
     - What they compute
   * - ``cmd_addr == ADDR_CONTROL``
     - NOR2, AND3
     - the address decode of 6, shared by the edits below
   * - ``ADDR_CONTROL: cfg_cache_off <= cmd_wdata[0]`` in ``CORE_APPLY``, and the
       reset to 0
     - NAND2, NOR2, AND2, INV, AO22, NOR2
     - the state decode of ``CORE_APPLY``, the write enable and the next value, with
       the core reset taken from the nearest leaf of its buffer tree
   * - ``logic cfg_cache_off``
     - scan flop ``u_reg_port.cfg_cache_off``
     - the register, on the clock leaf and scan enable of the register port's state,
       stitched into the chain in front of the nearest chain flop
   * - ``(cmd_addr <= ADDR_FLUSH) | (cmd_addr == ADDR_CONTROL)``
     - NAND3, NOR2, INV, AND2, three AO21
     - in ``CORE_DRAIN`` with address 6, bit 2 of the old next state marks the end of
       the drain, which now goes to ``CORE_FLUSH`` with ``flush_start`` set
   * - ``ADDR_CONTROL: read_value = {31'b0, cfg_cache_off}``
     - INV, AO21
     - bit 0 of the read answer, which was 0 for address 6
   * - ``second_hit = ... & ~cfg_cache_off``
     - AND2, NOR3, OR2
     - ``act_hit`` takes the masked compare, and ``act_victim_dirty`` gains
       ``valid & dirty & CACHE_OFF``

The flush edit relies on the state machine's own outcomes: in ``CORE_DRAIN`` with
address 6 the old next state can only be ``CORE_DRAIN``, ``CORE_APPLY`` or 0 in reset.
Taking bit 2 of it as the end of the drain puts one gate behind each late next-state
net. A first version that recomputed the condition from all three bits put four gates
there and missed setup by 60 ps at global route.

The new cells are put down at the mean place of the cells that they join. Every other
placed cell is locked while the legaliser moves them to free sites, so no start cell
moves. Filler and decap cells give up their sites first, and the fill stage puts them
back in every gap left. The wires of every net whose pins changed are torn up and
routed again, incrementally. Repair may size and buffer only the new cells and nets,
since every other cell and net of the start is held. The ECO's own sign-off
configuration (``signoff/dsplane_eco.toml``) freezes the ports, pins, pin order,
outline and placement against release 1.0's routed DEF, and bounds the cells added,
the cells moved (none) and the nets rerouted. Its ``files.synth`` is the patched RTL
synthesized on its own, against which the final netlist is proven.

Register port repair
~~~~~~~~~~~~~~~~~~~~

Releases 1.1.1 and 1.2.1 add ``eco/reg_ack.patch``, in which the register side lowers
its request when it takes the acknowledge (see "Clocks, resets and modes"). It is made
by the same script, ``flow/eco_reg_ack.tcl``, in release 1.1's ECO on release 1.0's
database and in an ECO of its own on the grade's routed database (``mk/fast.mk``),
since the grade's layout was synthesized from the RTL without it. Both registers keep
their old next state for the case that the patch leaves alone, and a new AO22 in front
of each D pin picks the new term where it applies.

.. list-table::
   :header-rows: 1

   * - RTL patch
     - Cells added
     - What they compute
   * - ``else if (ack_rise) request <= 1'b0``
     - three INV, AOI21, AO22
     - with ``request`` at 1 the next state is ``~reg_reset & ~(ack_seen & ~ack_flop)``,
       and with it at 0 the old next state stands. The inverters give ``request``,
       ``ack_flop`` and ``ack_seen`` from their QN nets, shared with the row below
   * - ``else if (~ack_seen & ~reg_req) ack_flop <= 1'b0``
     - two NOR2, AO22
     - with ``ack_flop`` at 1 the next state is ``~reg_reset & (ack_seen | reg_req)``,
       and with it at 0 the old next state stands

``reg_reset`` and ``reg_req`` are taken from the leaves of their buffer trees nearest
the two registers, as the core reset is above.

Verification
------------

The reference model in ``model/`` and the self-checking testbench in ``tb/`` are written
from the interface specification, and the bench is written by someone other than the
RTL's author. The bench instantiates the block once, drives both clocks at their
periods and checks every port transfer against the model.

.. list-table::
   :header-rows: 1

   * - Run
     - What it does
   * - ``+test=workload``
     - Streams splits and merges over a surface larger than the cache, with stencil
       exceptions in every tile, so that tiles miss and victims are dirty. It prints
       ``FIGURE lanes``, ``FIGURE split_tile_cycles``, ``FIGURE merge_tile_cycles``,
       ``FIGURE mixed_tile_cycles`` and ``FIGURE split_latency_cycles``, and gives the
       activity for power.
   * - ``+test=directed``
     - The collision cases of the interface specification, findings 1, 2, 3 and 9 of
       the `design review <design_review.rst>`__, and each counterexample from the model
       checks.
   * - ``+test=exceptions``
     - Tiles with 0, 55, 56 and 64 stencil exceptions in both formats.
   * - ``+test=backpressure``
     - Random ready and valid gaps on every channel.
   * - ``+test=reset_core``
     - ``rst_n`` alone at its minimum length in mid-tile in each direction, and a
       transfer in the first cycle after it ends.
   * - ``+test=reset_reg``
     - ``reg_rst_n`` alone at its minimum length in each cycle of a register handshake
       and during a flush, and a request in the first cycle after it ends.
   * - ``+test=reset_both``
     - Both resets together at their minimum lengths, in mid-traffic and in each cycle
       of a transfer between the clocks.

Release 1.1's bench, built from the patches in ``eco/``, adds four runs, and release
1.1.1's two more. Its scoreboard
and the reference model know ``CONTROL`` and the forced miss, and the bench checks that
every ``META_READ`` returns the record of the last ``META_WRITE`` to its address.

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
   * - ``+test=cache_off``
     - ``CONTROL``'s reset value and read-back, writes to addresses 7 to 15, a flush on
       every ``CONTROL`` write, one ``META_READ`` for every command with the bit set,
       the tile's own dirty record written back before its fill, the collision cases
       and model-check scenarios with the bit set, and hits once it is cleared.
   * - ``+test=control_write``
     - ``CONTROL`` written in each direction in sustained traffic, then random traffic
       with random back-pressure and random writes of ``CONTROL``, ``FLUSH`` or an
       unused address.
   * - ``+test=cache_off_resets``
     - each reset in mid-traffic with the bit set, a core reset in every cycle of a
       ``CONTROL`` write, and each reset during its flush.
   * - ``+test=workload_cache_off``
     - the three tile rates with the bit set and every command missing on its own
       record, then the split latency on hits once it is cleared.
   * - ``+test=reset_after_ack``
     - a write acknowledged while the master holds ``reg_req`` 12 more ``reg_clk``
       cycles, a core reset of minimum length just after it, and a read of every
       address (releases 1.1.1 and 1.2.1).
   * - ``+test=reset_around_ack``
     - a write released one ``reg_clk`` cycle after its acknowledge, with the core reset
       at each of 49 ``clk`` edges around the core's acknowledge, and the register, the
       first commands and a read after each reset (releases 1.1.1 and 1.2.1).

The bench has twelve runs at most, so release 1.1's ``reset_core`` also runs the last
two at its end.

``make sim-lanes8`` runs the bench at 8 lanes. The L2 model in the bench resets with
``rst_n`` and drops partial transfers and outstanding reads, as the L2 slice does.

Model checks
~~~~~~~~~~~~

The metadata protocol and the controller's pipeline are model-checked with two small
Murphi models before the metadata controller's RTL is written. ``make model`` runs them,
outside CI.

- The message model covers the plane-side protocol between the cache and the L2. A
  message that a state does not expect is an error.
- The pipeline model follows the controller cycle by cycle, with both tables, the valid
  and dirty bits, the in-flight table and only the stalls and bypasses stated here.

Both run at the smallest size at which requests collide: two tiles that share an index
and one that does not, both directions and a flush. They check that every record belongs
to the tile that its tag names, that a merge returns the last split's data, that
commands and returns stay in order, and that nothing deadlocks. Their results, what
each model leaves out and any decision that they forced are recorded in this section,
and each counterexample becomes a case of the directed run. The models had not been run
when this plan was written.

Netlist and layout checks
~~~~~~~~~~~~~~~~~~~~~~~~~

Besides the sign-off command's checks, which include mutants, coverage and every bench
run on the synthesized and final netlists, the project has short checks of its own:

.. list-table::
   :header-rows: 1

   * - Check
     - Passes when
   * - Scan shift simulation
     - a pattern shifted at 100 MHz through each of the 16 chains of the final netlist
       comes out unchanged at ``scan_out``
   * - Four-state simulation
     - after reset, no control output is unknown: every ready and valid output,
       ``pl_cmd_op``, ``pk_out_be``, ``pl_out_be`` and ``reg_ack``
   * - Floorplan check (``scripts/check_floorplan.py``)
     - utilization, keep-outs, pin sides, macro orientation, scan chains and routing
       layers match this plan
   * - Cell list check
     - every stage's netlist uses only approved cells and SLVT is within 32%

Equivalence proofs
~~~~~~~~~~~~~~~~~~

The project's own proofs (``make equiv-synth``, ``equiv-final``, ``eco-equiv`` and
``fast-equiv``, all in CI) compare every output and every macro pin of a netlist with
the RTL, with the registers left free instead of paired by name. They leave no point
undecided. In run CI4 the final netlists of all three releases were proven on all
4,360 compare points, and release 1.0's synthesized netlist on all 4,376. The sign-off
command's ``rtl`` check pairs the registers by name and proves each one's next state.
It leaves about a hundred register bits to 20,000 random cycles and notes them as "not
a full proof" (run R4: 98 of 86,401 points in release 1.0, 100 of 86,404 in release
1.1, 109 of 86,404 in the 1.60 GHz grade). Every one of them is a bit of a population
count or of a sum of such counts:

.. list-table::
   :header-rows: 1

   * - Register
     - Holds
     - Bits left to simulation, release 1.0
   * - ``u_merge_path.u_expander.pick_count`` (5 bits)
     - set mask bits of the expander's current group, 0 to 16
     - 4 (bits 0 to 3)
   * - ``u_meta_ctrl.valid_part`` (16 by 5 bits)
     - valid lines in each group of 16 cache lines
     - 32 (bits 1 and 2 of each part)
   * - ``u_meta_ctrl.dirty_part`` (16 by 5 bits)
     - dirty valid lines in each group
     - 46 (bits 1 to 3 of 14 parts, bits 1 and 2 of the other two)
   * - ``u_meta_ctrl.valid_count`` (9 bits)
     - sum of ``valid_part``, read in ``STATUS``
     - 8 (bits 1 to 8)
   * - ``u_meta_ctrl.dirty_count`` (9 bits)
     - sum of ``dirty_part``, read in ``STATUS``
     - 8 (bits 1 to 8)
   * - total
     -
     - 98

Each of these registers is loaded every cycle from the registers and inputs before it,
so its next state needs no invariant from reset. We take the adder trees, which
synthesis builds in a structure of its own, to be what the check cannot close. Bit 0
of the line counts (a parity) and the top bit of every 5-bit count are proven, and
the bits left open change with the netlist while the RTL stays the same. Every one of
these registers reaches a port (``pk_out_data`` through the expander's windows,
``reg_rdata`` through ``STATUS``). The own proofs decide every output and macro pin, so
any difference in these registers that can reach a port would fail them. They cover the
98 points in full in that sense, though not register by register. The
list above is the ``rtl`` check's own list from release 1.0's database. Run R4 kept
the lists of all three releases: release 1.1 has 100 points and the grade's layout T3
109, in the same five registers (record R4).

Sign-off
--------

The block is signed off when the sign-off command gives SIGNOFF PASS on a full rebuild
from a clean checkout (``make signoff``) and the checks above pass. CI runs the lock,
design and bench checks, the early check on the placed design and the flow through
detailed routing, followed by the equivalence check of the routed netlist against the
RTL. Every miss that is still open stands in ``tb/pending`` with its figure, and the
runs table in ``runs/`` keeps the figures of every run that decided something.
