dsplane interface
=================

The depth-stencil plane unit sits between the L2 slice and the rest of the memory
partition. On its packed side it is a target that takes packed D24S8 or S8D24 tiles and
returns them. On its plane side it is an initiator that writes and reads separate depth
and stencil planes and per-tile metadata records in the L2. Software sets the surface
format and base addresses through a four-phase register port on its own clock.

This document gives everything that can be seen at the ports. A testbench or a model
written from it alone should agree with the block cycle for cycle where a cycle count
is given, and transfer for transfer everywhere else.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 714 ps (1.40 GHz). Every west port is sampled and driven on its rising edge.
   * - ``reg_clk``
     - in
     - Register port clock, 4.0 ns (250 MHz), asynchronous to ``clk``.
   * - ``rst_n``
     - in
     - Core reset, active low. It is sampled on ``clk`` and also resets the L2 slice's side
       of the west channels (see "Core reset" below).
   * - ``reg_rst_n``
     - in
     - Register domain reset, active low, sampled on ``reg_clk``.
   * - ``scan_en``, ``scan_mode``
     - in
     - Scan shift enable and scan mode. Both are held at 0 in functional operation.
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - Sixteen scan chains, stitched in the layout. ``scan_out`` is 0 in the RTL.

Handshakes
----------

Every channel except the register port uses valid and ready. A transfer happens on a
rising edge of ``clk`` at which both are 1. Once valid is 1 the sender holds the payload
and valid until the transfer. Ready may change at any time and may depend on nothing
but the receiver's state. The block never makes a valid output wait for a ready input
before raising it.

All bytes are numbered little-endian: byte ``k`` of a 512-bit beat is bits
``[8k+7:8k]``, and byte enable ``be[k]`` covers it.

West ports
----------

The packed side:

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Dir
     - Description
   * - ``pk_cmd_valid``, ``pk_cmd_ready``
     - 1, 1
     - in, out
     - Tile command handshake.
   * - ``pk_cmd_op``
     - 1
     - in
     - 0 split, 1 merge.
   * - ``pk_cmd_tile``
     - 24
     - in
     - Tile index ``T`` within the surface.
   * - ``pk_in_valid``, ``pk_in_ready``
     - 1, 1
     - in, out
     - Packed beats of split tiles, four per split command, in split command order.
   * - ``pk_in_data``
     - 512
     - in
     - One packed beat (16 pixels).
   * - ``pk_out_valid``, ``pk_out_ready``
     - 1, 1
     - out, in
     - Packed beats of merged tiles, four per merge command, in merge command order.
   * - ``pk_out_data``
     - 512
     - out
     - One packed beat.
   * - ``pk_out_be``
     - 64
     - out
     - All ones with every beat. All zeros while ``pk_out_valid`` is 0.

The plane side:

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Dir
     - Description
   * - ``pl_cmd_valid``, ``pl_cmd_ready``
     - 1, 1
     - out, in
     - Plane command handshake.
   * - ``pl_cmd_op``
     - 3
     - out
     - Command code, table below. 0 while ``pl_cmd_valid`` is 0.
   * - ``pl_cmd_addr``
     - 34
     - out
     - Address in 16-byte granules. Plane commands always start on a 64-byte line
       (low two bits 0); a metadata record is one granule.
   * - ``pl_cmd_record``
     - 128
     - out
     - The metadata record of a ``META_WRITE``. Not defined for other codes.
   * - ``pl_rsp_valid``, ``pl_rsp_ready``
     - 1, 1
     - in, out
     - Metadata records returned by ``META_READ``, one each, in command order.
   * - ``pl_rsp_record``
     - 128
     - in
     - The record read.
   * - ``pl_out_valid``, ``pl_out_ready``
     - 1, 1
     - out, in
     - Write data: three beats for each ``DEPTH_WRITE`` and one for each
       ``STENCIL_WRITE``, in plane command order.
   * - ``pl_out_data``, ``pl_out_be``
     - 512, 64
     - out
     - One line of write data and its byte enables. ``pl_out_be`` is 0 while
       ``pl_out_valid`` is 0.
   * - ``pl_in_valid``, ``pl_in_ready``
     - 1, 1
     - in, out
     - Read data: three beats for each ``DEPTH_READ`` and one for each
       ``STENCIL_READ``, in plane command order.
   * - ``pl_in_data``
     - 512
     - in
     - One line read.

``pl_in_ready`` and ``pl_rsp_ready`` are 1 whenever the core is out of reset, because a
read is issued only when room for its return is reserved.

Plane command codes:

.. list-table::
   :header-rows: 1

   * - ``pl_cmd_op``
     - Name
     - Address
     - Data
   * - 0
     - ``DEPTH_WRITE``
     - depth plane of tile ``T``
     - three beats on ``pl_out``, lines 0, 1, 2
   * - 1
     - ``STENCIL_WRITE``
     - stencil line of tile ``T``
     - one beat on ``pl_out``
   * - 2
     - ``META_WRITE``
     - metadata record of tile ``T``
     - ``pl_cmd_record``
   * - 3
     - ``DEPTH_READ``
     - depth plane of tile ``T``
     - three beats on ``pl_in``, lines 0, 1, 2
   * - 4
     - ``STENCIL_READ``
     - stencil line of tile ``T``
     - one beat on ``pl_in``
   * - 5
     - ``META_READ``
     - metadata record of tile ``T``
     - one record on ``pl_rsp``

Codes 6 and 7 are never issued.

Ordering on the plane side
~~~~~~~~~~~~~~~~~~~~~~~~~~

The L2 slice performs plane commands in the order in which they are accepted on
``pl_cmd``. Each of ``pl_in`` and ``pl_rsp`` returns in command order. The block needs
no order between the two. Write
data on ``pl_out`` is paired with write commands by order alone: the n-th group of
write beats belongs to the n-th write command. A write beat may be presented before
or after its command is accepted, so the L2 slice must take write beats without
waiting for the command. A write is performed once both its command and all its beats
have arrived, and a later command waits for it.

Addresses
~~~~~~~~~

Bases are 32-bit addresses of 64-byte lines, set through the register port. ``T`` is
the tile index. Sums wrap at 32 bits, and the granule address is the line address
times four. Software keeps the depth planes, stencil lines and metadata records apart,
so that no address holds two of them.

.. list-table::
   :header-rows: 1

   * - Object
     - Line address
     - ``pl_cmd_addr``
   * - depth plane
     - ``DEPTH_BASE + 3*T``
     - ``{DEPTH_BASE + 3*T, 2'b00}``
   * - stencil line
     - ``STENCIL_BASE + T``
     - ``{STENCIL_BASE + T, 2'b00}``
   * - metadata record
     - ``META_BASE + T/4``, bytes ``16*(T%4)`` to ``16*(T%4)+15``
     - ``{META_BASE, 2'b00} + T`` (34 bits, wrapping)

Tile formats
------------

A tile is 8 by 8 pixels. Pixel ``i`` (``0..63``) is at row ``i/8``, column ``i%8``.

Packed tile
~~~~~~~~~~~

A packed tile is 256 bytes in four beats. Beat ``b`` holds pixels ``16b`` to ``16b+15``,
and pixel ``i`` takes bytes ``4*(i%16)`` to ``4*(i%16)+3`` of its beat. Within a pixel:

.. list-table::
   :header-rows: 1

   * - Format (``FORMAT[0]``)
     - Depth ``D[23:0]``
     - Stencil ``S[7:0]``
   * - 0, D24S8
     - bytes 0, 1, 2 of the pixel hold ``D[7:0]``, ``D[15:8]``, ``D[23:16]``
     - byte 3
   * - 1, S8D24
     - bytes 1, 2, 3 hold ``D[7:0]``, ``D[15:8]``, ``D[23:16]``
     - byte 0

Depth plane
~~~~~~~~~~~

The depth plane is 192 bytes in three lines. Pixel ``i`` takes plane bytes ``3i``,
``3i+1`` and ``3i+2`` (``D[7:0]`` first), and plane byte ``p`` is byte ``p%64`` of line
``p/64``. Pixels 21 and 42 straddle line boundaries. For example, line 1 starts with the
last two bytes of pixel 21 and ends with the first two bytes of pixel 42. Every depth line is
written with all 64 byte enables.

Stencil line
~~~~~~~~~~~~

The tile's exception mask has bit ``i`` set when pixel ``i``'s stencil differs from the
tile's clear value. With ``n`` exceptions:

.. list-table::
   :header-rows: 1

   * - ``n``
     - Stencil state
     - Stencil line
     - Byte enables
   * - 0
     - 0, ``CLEAR``
     - not written
     - none
   * - 1 to 55
     - 1, ``COMPRESSED``
     - byte 0 clear value, bytes 1 to 8 the mask (bit ``i`` is bit ``i%8`` of byte
       ``1+i/8``), then the ``n`` exception stencil values in pixel order from byte 9
     - bytes 0 to ``8+n``
   * - 56 to 64
     - 2, ``RAW``
     - byte ``i`` is pixel ``i``'s stencil
     - all 64

Metadata record
~~~~~~~~~~~~~~~

A record is 16 bytes. ``pl_cmd_record`` and ``pl_rsp_record`` carry byte ``k`` in bits
``[8k+7:8k]``.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
   * - 0
     - Clear value.
   * - 1 to 8
     - Exception mask, 64 bits, pixel 0 in bit 0 of byte 1.
   * - 9
     - Stencil state in bits 1:0; bits 7:2 are 0.
   * - 10, 11
     - ``ZMIN``, 9 bits in bits 8:0 of this 16-bit field; bits 15:9 are 0.
   * - 12, 13
     - ``ZMAX``, likewise.
   * - 14, 15
     - 0.

``ZMIN`` and ``ZMAX`` are the least and the greatest of ``D[23:15]`` over the tile's 64
pixels, for the sampler's coarse depth test. A record that the block writes has every
bit marked 0 above as 0. In a record that it reads, those bits are ignored, and stencil
state 3 is taken as ``RAW``. Software must keep the mask of a ``COMPRESSED`` record
to 55 bits set or fewer. The block then never reads beyond byte 63 of the line.

Software initializes a surface by writing its metadata records in the L2, for a fast
clear with state ``CLEAR`` and the clear value. The block never writes a record of a
tile that it has not read.

Tile operations
---------------

Split
~~~~~

A split command of tile ``T`` takes the next four beats on ``pk_in``. Beats are
accepted in order and may arrive before their command, as long as the block has a
free staging slot (32 tiles). The block looks up ``T``'s metadata (see
"Metadata cache"), and from the tile's clear value and pixels it computes the new
mask, stencil state, ``ZMIN`` and ``ZMAX``. It then issues, in this order:

#. ``DEPTH_WRITE`` of ``T`` with its three lines on ``pl_out``;
#. ``STENCIL_WRITE`` of ``T`` with the stencil line, unless the new state is ``CLEAR``.

The clear value never changes in a split. The tile's metadata record in the cache is
then replaced with the new mask, state, ``ZMIN`` and ``ZMAX``, and marked dirty. It
reaches the L2 when it is evicted or flushed.

Merge
~~~~~

A merge command of tile ``T`` looks up ``T``'s metadata and issues, in this order:

#. ``DEPTH_READ`` of ``T``;
#. ``STENCIL_READ`` of ``T``, unless the stencil state is ``CLEAR``.

From the returned lines, the clear value and the mask, it returns four packed beats on
``pk_out`` in the current format. A ``CLEAR`` tile has every stencil equal to the clear
value. A ``COMPRESSED`` tile takes its exception values from byte 9 of the line onward
and the clear value and mask from the record (the line's bytes 0 to 8 are not read).
A ``RAW`` tile takes byte ``i`` of the line as pixel ``i``'s stencil. A merge changes
no metadata.

Commands are taken in order on ``pk_cmd``, and each direction completes its own tiles
in command order. A split and a merge have no order between them at the ports except
through the L2 (see "Collisions").

Metadata cache
~~~~~~~~~~~~~~

The block caches the metadata records of 256 tiles, direct-mapped with tag ``T[23:8]``.
The line of tile ``T`` is ``T[7:0]`` XOR ``T[15:8]`` in reverse bit order, so that bit
``i`` of the line is ``T[i] ^ T[15-i]``. Tiles 256 apart, such as one column of a
surface 2,048 pixels wide, therefore land on different lines (tiles 0, 256 and 512 use
lines 0, 128 and 64). A valid entry of another tile is the victim. A lookup that misses
writes the victim back first with a ``META_WRITE`` if it is dirty, then issues a
``META_READ`` of ``T`` and installs the returned record, clean.

Plane commands are issued in this priority: write-backs, fills, then merge reads and
split writes. When a merge read and a split write both wait, they take turns. Within
one tile, the order above always holds.

Collisions
~~~~~~~~~~

The block tracks up to 16 tiles in flight. An entry is taken when a command passes
the hazard check, and the check compares the new tile's line with every entry's. A
match holds that command, and every command behind it on ``pk_cmd``, until the entry
retires. A split's entry retires when its metadata is committed and its last write
command is accepted. A merge's entry retires when its last read command is accepted.
An entry whose lookup missed also waits until its victim's ``META_WRITE`` has been
accepted.

The outcomes that follow, for tiles ``A`` and ``B`` on the same line:

.. list-table::
   :header-rows: 1

   * - Commands in ``pk_cmd`` order
     - Outcome
   * - split ``A``, then merge ``A``
     - The merge returns the tile that the split wrote.
   * - merge ``A``, then split ``A``
     - The merge returns the tile as it was before the split, even when ``pk_out`` is
       held off for a long time.
   * - split ``A``, then split ``A``
     - The second split's record and planes are final.
   * - split ``A``, then any command of ``B``
     - ``B`` waits for ``A``'s entry to retire. ``A``'s dirty record is written back
       before ``B``'s fill, and a later command of ``A`` reads it back.
   * - any two tiles on different lines
     - No order between their plane commands beyond the priority above.

A ``pk_in`` beat and a ``pk_cmd`` command never collide, since beats are paired with
split commands by order alone.

Metadata cache off
~~~~~~~~~~~~~~~~~~

``CONTROL.CACHE_OFF`` lets bring-up run the block with the metadata cache out of the
way, so that a stale record can be told apart from a datapath fault. While it is 1,
every lookup is taken as a miss, also when the line holds the tile's own record. The
cache otherwise works as before: a valid dirty entry on the line is the victim and is
written back with a ``META_WRITE``, whichever tile it holds, the tile's record is then
read with a ``META_READ`` and installed clean, and a split leaves its new record in
the cache, dirty. ``STATUS`` counts the lines that the cache holds, as before. With
the bit set every lookup writes its line's dirty record back, so a merge leaves its
line clean: after a split of ``A`` and then a merge of ``A``, ``STATUS`` gives one
valid entry and no dirty one, where the cache on would give one of each. Each setting
starts from an empty cache, because a write to ``CONTROL`` drains and flushes first.

The forced miss adds these cases, for tiles ``A`` and ``B`` on the same line, with
``CACHE_OFF`` at 1:

.. list-table::
   :header-rows: 1

   * - Commands in ``pk_cmd`` order
     - Plane commands and outcome
   * - split ``A``, then any command of ``A``
     - The second command waits for the split's entry to retire. It then issues
       ``META_WRITE`` of ``A`` with the split's record, then ``META_READ`` of ``A`` at the
       same address, which returns that record. A merge returns the tile that the split
       wrote, and a second split's record and planes are final.
   * - merge ``A``, then merge ``A``
     - Each merge issues a ``META_READ`` of ``A``. With no split of any tile of that line
       between them the line is clean, so there is no ``META_WRITE``.
   * - split ``A``, then any command of ``B``
     - As with the cache on: ``A``'s record is written back before ``B``'s fill.
   * - any tile, with ``CACHE_OFF`` at 0 again
     - The write of ``CONTROL`` flushed the cache, so the first lookup of each tile
       misses, and later lookups behave as described under "Metadata cache".

The ``META_READ`` of a tile whose own record was just written back relies on the
ordering on the plane side: the ``META_WRITE`` is accepted on ``pl_cmd`` ahead of the
``META_READ``, since write-backs come first, and the L2 slice performs commands in the
order accepted, so the read returns the record written.

With ``CACHE_OFF`` at 1 the block issues one ``META_READ`` for every command on
``pk_cmd``, and one ``META_WRITE`` for every command whose line holds a dirty record.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

With ``LANES`` pixels a cycle in each crossbar (16 in this build, 8 accepted), and with
no back-pressure and a read return delay of 32 cycles in the L2 slice:

.. list-table::
   :header-rows: 1

   * - Traffic
     - Rate
   * - splits alone
     - one tile every ``64/LANES`` cycles
   * - merges alone
     - one tile every ``64/LANES`` cycles
   * - splits and merges alternating
     - one tile of each every ``128/LANES`` cycles

These hold when every tile misses and every victim is dirty, for any order of tiles
in which no two of 16 consecutive tiles share a line, and so also with ``CACHE_OFF``
at 1. That includes a stream in tile
order, one column of tiles, and a walk over two tile rows together (``T``, ``T+256``,
``T+1``, ``T+257`` and so on). At 16 lanes a split stream
alone fills ``pk_in`` and ``pl_out``, and both directions together fill ``pl_cmd``.

Split latency is counted from the cycle in which a tile's fourth beat is accepted on
``pk_in`` to the first cycle in which its first depth line is presented on
``pl_out``. It is at most 10 cycles when ``CACHE_OFF`` is 0, the tile's metadata hits, its command was
accepted before its fourth beat, and no other tile is being split or waits on
``pl_out``.

Register port
-------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Dir
     - Description
   * - ``reg_req``
     - 1
     - in
     - Request, four-phase.
   * - ``reg_ack``
     - 1
     - out
     - Acknowledge.
   * - ``reg_write``
     - 1
     - in
     - 1 write, 0 read.
   * - ``reg_addr``
     - 4
     - in
     - Register address.
   * - ``reg_wdata``
     - 32
     - in
     - Write data.
   * - ``reg_rdata``
     - 32
     - out
     - Read data, valid while ``reg_ack`` is 1.

Every port is sampled and driven on ``reg_clk``. The master raises ``reg_req`` with
``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, and holds them until ``reg_ack``
rises. It then lowers ``reg_req``, and the block lowers ``reg_ack``. The next request
may be raised once ``reg_ack`` is 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0
     - ``FORMAT``
     - RW
     - 0
     - Bit 0: 0 D24S8, 1 S8D24. Bits 31:1 read 0.
   * - 1
     - ``DEPTH_BASE``
     - RW
     - 0
     - Line address of tile 0's depth plane.
   * - 2
     - ``STENCIL_BASE``
     - RW
     - 0
     - Line address of tile 0's stencil line.
   * - 3
     - ``META_BASE``
     - RW
     - 0
     - Line address of the metadata records of tiles 0 to 3.
   * - 4
     - ``FLUSH``
     - W
     -
     - A write of any value flushes the metadata cache. Reads 0.
   * - 5
     - ``STATUS``
     - R
     - 0
     - Bits 8:0 the number of valid cache entries, bits 24:16 the number of dirty ones.
       Other bits read 0. A line that missed counts as invalid until its fill is
       installed.
   * - 6
     - ``CONTROL``
     - RW
     - 0
     - Bit 0 ``CACHE_OFF``: while 1, every metadata lookup is taken as a miss (see
       "Metadata cache off"). Bits 31:1 read 0. From release 1.1.
   * - 7 to 15
     -
     -
     -
     - Read 0. Writes change nothing.

``reg_ack`` is 1 at the fourth ``reg_clk`` edge after the edge that takes a read (the
fifth if a synchronizer goes metastable), unless a reset holds the request (see
"Resets"). A write first holds ``pk_cmd`` off, then waits until the
block is drained: every command accepted on ``pk_cmd`` has finished, no in-flight entry
or staging slot of an accepted command is in use, and every ``pk_out`` and ``pl_out``
beat has been accepted.
A merge therefore always uses the format that was in force when its command was
accepted. A split does the same, also for beats staged before the write. A ``FLUSH``
is acknowledged only after the last split's data has left on
``pl_out``. A write to addresses 0 to 4 or to ``CONTROL`` then
writes back every dirty cache entry with a ``META_WRITE`` under the old bases and
clears every valid bit. The new value is then applied and the write is acknowledged.
Beats on ``pk_in`` are still accepted into free staging slots meanwhile. A write to
address 5 or to an address from 7 to 15 drains as well, and is then acknowledged.
The flush walks all 256 lines even when the cache is empty, so on an idle block a write
to addresses 0 to 4 or to ``CONTROL`` is acknowledged about 290 ``clk`` cycles after it
is taken, and any other write after about 30.

A write's acknowledge therefore waits for the traffic already accepted, so it can be
held off by ``pk_out_ready`` or ``pl_out_ready`` at 0. With no back-pressure and a
32-cycle read delay, a write issued during sustained traffic in both directions is
acknowledged within 2,000 ``clk`` cycles.

The hold starts a fixed number of ``clk`` edges after the ``reg_clk`` edge at which the
block takes the request (``reg_req`` sampled 1 with ``reg_ack`` at 0). The request
passes the two flops of a synchronizer at the first two ``clk`` edges after it, the core
takes it at the third and sets its hold flop at the fourth, and the registered
``pk_cmd_ready`` falls at the fifth. A command can therefore still be accepted at edges
1 to 5, and none is accepted from the sixth edge until the write is applied. A ``clk``
edge at the same time as the ``reg_clk`` edge counts as edge 0. After a register reset
the take waits until the core's acknowledge and busy flag are both seen at 0. A request
that is pending when the core leaves reset is taken at the third ``clk`` edge after
``rst_n`` rises, and the edges above then count from that rise. In silicon a metastable
first stage can delay the hold by one more edge, so a client must not rely on the edge
at which the hold starts.

Resets
------

``rst_n`` and ``reg_rst_n`` may be asserted at any time, alone or together. Each pin
passes through two plain flops in its own domain, for assertion and release alike, so
the reset inside the block changes only just after a clock edge. Every output therefore
changes only on an edge of its own clock, also when a reset pin falls or rises between
edges, and every register sees the reset begin and end on the same edge. In scan mode
the resets follow their pins directly instead (see "Scan").

Core reset
~~~~~~~~~~

``rst_n`` must stay low for at least 32 ``clk`` cycles, which covers three ``reg_clk``
cycles, so that the register side's synchronizers see the acknowledge and the busy flag
fall. The reset takes effect at the third ``clk`` edge after ``rst_n`` falls. A handshake
at that edge is no transfer, and from it until the third ``clk`` edge after ``rst_n``
rises every ready and valid output of the west ports is 0 and the core acknowledges no
register request. At the first and second edges the block works on, so a transfer there
completes normally. An acknowledge that
the core raised just before the reset took effect is still crossing, so ``reg_ack`` can
rise up to the fourth ``reg_clk`` edge after that ``clk`` edge. Such a write was applied, and the reset then returns
its register to 0 like every other. It is not performed again after the reset, however
long the master keeps ``reg_req`` at 1. The core reset:

- drops every accepted command, staged beat, outstanding read and pending write;
- clears the metadata cache (every entry invalid and clean, nothing written back);
- returns ``FORMAT``, the three bases and ``CONTROL`` to 0.

Dirty records are lost. The L2 slice keeps its stored data, so the planes of a tile split
since the last flush stay in memory, while its record in memory is the one last written
back. Every surface split since the last flush (a write of addresses 0 to 4 or of
``CONTROL``) is therefore undefined to software
after a core reset. Software must write ``FLUSH`` before a planned reset, or else
rebuild those planes and records. The block itself stays consistent: a later merge of
such a tile fetches the stale record and decodes the planes in memory with it. For
example, if the record in memory says the stencil is ``CLEAR`` with value 0, the merge
issues no ``STENCIL_READ`` and returns 64 stencil values of 0, whatever the split wrote.

The L2 slice's side of the west channels is reset by ``rst_n`` too, through the same
two-flop delay, and drops the same partial transfers and outstanding reads, so the two
sides enter and leave reset on the same edges.

At power-up the block's outputs are undefined until the power-on reset takes effect, at
the third ``clk`` edge with ``rst_n`` low. The L2 slice's and the packed side's reset
flops must therefore power up asserted (or those sides must ignore the west channels
until that edge), so that nothing is taken from the block before its reset. Software
writes the registers again after a core reset. A register request that was cut short is
performed once the core leaves reset (see below).

Register domain reset
~~~~~~~~~~~~~~~~~~~~~

``reg_rst_n`` must stay low for at least four ``reg_clk`` cycles. It takes effect at the
third ``reg_clk`` edge after it falls, and ``reg_ack`` is already 0 from the second.
From then until the third edge after it rises, ``reg_ack`` is 0 and no request reaches
the core. The master may drop ``reg_req`` at any time while ``reg_rst_n`` is low. The core keeps its register values
and its traffic. A write that the core had started is finished, but not acknowledged.
After the reset, the register side raises no request to the core until the core's
acknowledge and busy flag, each seen through a synchronizer, are both 0.

Register writes are idempotent, so the master simply repeats a request that a reset
cut short.

Scan
----

In scan shift mode ``scan_mode`` and ``scan_en`` are 1 and both clocks run at 10 ns
from their own ports. The sixteen chains run from ``scan_in[k]`` to ``scan_out[k]``.
With ``scan_mode`` at 1 both synchronized resets follow their reset pins directly.
