Metadata model checks
=====================

The metadata controller keeps one copy of each tile's metadata record, either in its
cache or in the L2, while split and merge commands of tiles that share a table index
overtake each other in its pipeline. We checked that protocol with two small Murphi
models before writing ``dsp_meta_ctrl``. Both are in ``model/`` and run with the
explicit-state checker Rumur (Debian package ``rumur``):

.. code-block:: sh

   make model

The target builds each verifier with ``cc -O2 -mcx16``, runs it on two threads
(``MODEL_THREADS``) with a limit of five minutes, and fails on a failed property, a
deadlock, a cover point never reached, or a run that times out. It then builds every
planted fault (see below) and fails unless each one is caught. Outputs and logs go to
``build/model/``. CI does not run it.

Both models use the same reduced world. Tiles A and B share table index 0 and tile C
has index 1, which is the smallest set in which two tiles collide on one entry while a
third is in flight beside them. Versions stand in for data: every split writes the next
version of its tile into the planes and into the record, and a merge must return the
version of the last split of that tile before it in ``pk_cmd`` order. A record is
either stencil ``CLEAR`` or not, which decides whether a stencil line is written and
read. Software has initialized every record in the L2 as version 0, not ``CLEAR``.

Message model
-------------

``model/meta_protocol.m`` has these actors, each moving one message at a time in any
interleaving:

- the packed command source, with four commands of any mix of split and merge of A,
  B and C, and at most two register writes among them, each a ``FLUSH`` or a write
  of ``CONTROL`` with ``CACHE_OFF`` at 0 or 1;
- the hazard check and a two-entry in-flight table;
- the cache lookup, which on a miss hands a dirty victim to the write-back and waits
  for a fill, and which always misses while ``CACHE_OFF`` is 1;
- the plane command channel, with write-backs first, then fills, then merge reads and
  split writes in either order;
- an in-order L2 that performs each command when it accepts it, and queues fill
  records and read lines in that order;
- two merge slots and ``pk_out``;
- the flush, which waits until nothing is in flight, writes back every dirty line and
  clears every valid bit, and for a ``CONTROL`` write then applies the new value.

Fill records and read lines are matched to requests by order alone, as on the ports.
A record or line that no request is waiting for, or that belongs to another tile, is
an error. A split may commit before or after its write commands are accepted, since
the retire rule only asks for both.

Pipeline model
--------------

``model/meta_pipeline.m`` steps the controller one ``clk`` cycle at a time. In each
cycle the source may or may not present its next command, ``pl_cmd_ready`` and
``pk_out_ready`` are each 0 or 1, and a split leaving the compactor may or may not be
``CLEAR``. The model contains:

- both tables with one port between them, and the valid and dirty flops;
- the lookup, which reads both tables in the cycle that the command passes the hazard
  check, has the macro output in the next cycle and compares the tag and acts in the
  third, where it never hits while ``CACHE_OFF`` is 1;
- the hazard check against every in-flight entry, with the entry taken in the same
  cycle;
- the victim write-back from the registered table output, the fill, and the fill
  install;
- the split commit, which writes both tables in one cycle;
- retirement at the end of the cycle, so that the next cycle's check sees it;
- the ``pl_cmd`` output register and its pick, with write-backs, the flush's
  write-backs, fills, and merge reads and split writes taking turns;
- an L2 that returns records and lines two cycles after it takes a read;
- the flush walk over both indices, which a ``CONTROL`` write runs as well before the
  new value takes effect.

The stalls are the ones that the plan gives: a hazard match, no free entry, a table
port taken by a write, a flush, a full output register, and no free merge slot.
There are two paths within a cycle. A fill record goes to the table and to its entry
in the cycle that it arrives, and the pick already counts the command that the L2 took
in the same cycle, because ``pl_cmd`` must stream without a bubble.

Metadata cache off
------------------

Release 1.1 adds ``CONTROL.CACHE_OFF`` (see the interface specification, Metadata
cache off). Both models hold it as a state variable, ``cache_off``, which is 0 at
reset. A ``CONTROL`` write is handled like ``FLUSH``. It waits until the block is
drained, writes back every dirty line, clears every valid bit and only then takes the
new value, which the source picks as 0 or 1. Every setting therefore starts from an
empty cache.

While ``cache_off`` is 1 the tag compare never hits. The new case is a line that holds
the tile's own dirty record. The lookup takes it as the victim, so one entry issues a
``META_WRITE`` of its own tile and then a ``META_READ`` of the same tile, and installs
the returned record clean. A split of the tile then commits into the line as usual,
and the next command of the tile writes the record back once more.

The refill is only right if the ``META_WRITE`` reaches the L2 before the
``META_READ``. Both belong to one entry, so the rule that an entry retires only after
its victim's write-back is no help here. The order comes from the priority of
write-backs over fills on ``pl_cmd`` and from the L2 performing commands in the order
accepted. We check it directly. A forced miss on a line that holds the tile's own
record notes the version in the line, and when the L2 takes that entry's
``META_READ`` it must hold that version. For a dirty line that is the version just written back, and for a
clean line the one already in the L2.

With the cache on, that priority does not decide the data, because a victim always
belongs to another tile and the retire rule holds that tile back. A pipeline run with
planted fault 4 (fills ahead of write-backs) and every ``CONTROL`` write limited to
``CACHE_OFF`` at 0 failed no invariant or assertion, and missed only the two cover
points of the forced miss. The fault is caught only through the forced miss.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Block
     - Message model
     - Pipeline model
   * - table indices
     - 256
     - 2
     - 2
   * - tiles
     - 2\ :sup:`24`
     - 3
     - 3
   * - in-flight entries
     - 16
     - 2
     - 2
   * - merge slots
     - 32
     - 2
     - 2
   * - commands per run
     - unbounded
     - 4
     - 4
   * - register writes among them
     - unbounded
     - 2
     - 2
   * - L2 read delay
     - 32 cycles (bench)
     - any
     - 2 cycles

What the models leave out
-------------------------

Neither model holds ``pk_in`` beats, the split staging slots or the plane data beats:
a split's lines are taken as ready, each write carries its data, and three depth lines
are one message. Stencil contents, the mask, ``ZMIN``, ``ZMAX``, bases and addresses
are replaced by the version, and ``COMPRESSED`` and ``RAW`` are one state. Register
writes are modelled only as ``FLUSH`` and as ``CONTROL``, and the ``CONTROL`` register
itself, its read answer, ``STATUS``, the resets and the register clock are not
modelled. That leaves out that the core reset returns ``CACHE_OFF`` to 0 and the
register-domain reset keeps it. The tag is the tile number, so the models do not check
that the block rebuilds the victim's address from the stored tag and the index, which
a forced miss relies on to write back to the address that it then reads. A run with
the cache off has at most three split or merge commands. The pipeline model gives the
split path one cycle from the record to its result, so it says nothing about the
10-cycle split latency or about throughput, with ``CACHE_OFF`` at 0 or 1.

Properties
----------

.. list-table::
   :header-rows: 1

   * - Kind
     - Property
     - Where it is checked
   * - ownership
     - At most one in-flight entry per table index.
     - invariant
   * - ownership
     - A tile's latest record is held by exactly one of a dirty cache line, a
       write-back on its way, or the L2. A clean line equals the L2.
     - invariant
   * - data
     - A merge returns the record, depth and stencil of the last split of its tile
       before it in command order.
     - at ``pk_out``
   * - data
     - No record, depth plane or stencil line is overwritten by an older one, and a
       write-back carries the latest record.
     - at each write the L2 takes
   * - data
     - A fill reads the latest record, so a dirty record reaches the L2 before its
       index is filled again.
     - at each ``META_READ`` the L2 takes
   * - data
     - A forced miss on a line that holds the tile's own record reads back the version
       that the line held, so the tile's own ``META_WRITE`` reaches the L2 before its
       ``META_READ``.
     - at each ``META_READ`` the L2 takes
   * - order
     - Depth writes reach the L2 in split order and merges leave on ``pk_out`` in
       merge order.
     - at the L2 and at ``pk_out``
   * - deadlock
     - From every state, a state with every command finished is reachable, and no
       state is stuck.
     - liveness and deadlock check

Each model also has cover points for the collisions that matter (a command held by the
check, a dirty victim written back, a flush writing back, a merge returning a split's
tile, a forced miss writing back the tile's own record, a merge returning a split's
tile with the cache off), and a run that misses one fails.

Results
-------

Both sets of figures are from ``make model`` on two threads, the release 1.1 ones
from the run of the ``CONTROL`` change.

.. list-table::
   :header-rows: 1

   * - Model
     - Release
     - States
     - Rules fired
     - Wall time
     - Result
   * - ``meta_protocol``
     - 1.0
     - 1,459,211
     - 4,531,106
     - 36 s
     - no error
   * - ``meta_protocol``
     - 1.1, with ``CONTROL``
     - 1,834,811
     - 5,643,109
     - 56 s
     - no error
   * - ``meta_pipeline``
     - 1.0
     - 574,545
     - 4,856,894
     - 53 s
     - no error
   * - ``meta_pipeline``
     - 1.1, with ``CONTROL``
     - 753,620
     - 6,399,874
     - 77 s
     - no error

No counterexample was found against the rules of the interface specification, with
the cache on or off. Every failing run while the models were written came from a fault
in a model.

Rules the interface left open
-----------------------------

The models needed these decisions, which ``dsp_meta_ctrl`` must follow:

- The table port goes first to a fill install, because ``pl_rsp_ready`` is never 0,
  then to a split commit (oldest split first), then to the flush walk, and last to a
  lookup.
- A merge keeps its own copy of the clear value, mask and stencil state from its hit
  or fill until its last beat leaves. It never reads the table again, because a later
  split of the same tile can commit while ``pk_out`` is held.
- A fill record is matched to its entry through a queue of entry numbers in
  ``META_READ`` order.
- Merge reads are issued in merge command order and split writes in split command
  order, so every read or write of one tile is accepted before the next tile's
  first.
- A split may commit as soon as its summary is known. Its entry retires once it has
  committed and its last write command has been accepted.
- An entry whose lookup missed retires only after its victim's write-back has been
  accepted. The interface gets this from the order within a tile, since the fill, and
  so every read and write of the tile, follows the write-back on ``pl_cmd``. A
  controller that parks write-backs in a queue of their own breaks it (planted fault 2
  below), so the rule is kept as a separate condition of retirement.
- A clean valid line is invalidated by the flush walk without a table read. A flush is
  done when its last ``META_WRITE`` has been accepted on ``pl_cmd``.

Planted faults
--------------

``make model`` builds each of these with the ``FAULT`` constant set in a copy under
``build/model/`` and requires the run to fail.

.. list-table::
   :header-rows: 1

   * - Model
     - Fault
     - Property that failed
     - Gist of the trace
   * - message
     - 1, hazard check off
     - one in-flight entry per index
     - Split A is accepted and a second split A is accepted behind it, both before
       the first looks up.
   * - message
     - 2, write-back parked in a queue of lowest priority and the entry retires
       without it
     - fill read a stale record
     - Split A commits dirty. Split B misses on index 0 and parks A's record, fills
       and retires. Split A then misses and its ``META_READ`` reaches the L2 before
       A's ``META_WRITE``.
   * - message
     - 3, merge takes the record from the table at read-out
     - merge returned another version's record
     - Merge A reads version 0 and waits for its lines. Split A hits, commits
       version 1, and the merge then returns version 0 planes with the version 1
       record.
   * - pipeline
     - 1, entry taken one cycle after the check
     - one in-flight entry per index
     - Split A passes the check in cycle 1 and takes its entry in cycle 2. Split A
       passes the check in cycle 2 as well.
   * - message
     - 4, a fill need not wait for write-backs
     - refill of the tile's own line read another version
     - A ``CONTROL`` write sets ``CACHE_OFF``. Split A misses, reads version 0 and
       commits version 1. The next split A misses on its own dirty line, and its
       ``META_READ`` is accepted ahead of the ``META_WRITE`` of version 1.
   * - pipeline
     - 2, as message fault 2
     - refill of the tile's own line read another version, and with ``CACHE_OFF``
       kept at 0, fill read a stale record
     - Merge A, a ``CONTROL`` write that sets ``CACHE_OFF``, then split B twice. The
       second split's forced miss parks B's version 1 record, and its fill reads
       version 0. With the cache on, split A, split B (evicts A), split C and merge
       A, where the fill of A outranks A's parked write-back.
   * - pipeline
     - 3, only misses hold an index
     - one in-flight entry per index, and with that invariant removed, fill over a
       valid line
     - Merge A and split A in consecutive cycles on an empty cache both pass, both
       miss and both fill index 0.
   * - pipeline
     - 4, fills go ahead of write-backs on ``pl_cmd``
     - refill of the tile's own line read another version
     - The commands of message fault 4. The second split's compare queues the
       write-back of version 1 and the fill in the same cycle. The fill is picked
       first, and the L2 takes it with version 0 in place.

Scenarios for the testbench
---------------------------

Each trace above is a scenario for the top-level testbench. Tiles A, B and C are
``0x000105``, ``0x0002C5`` and ``0x000106``, so A and B share cache line ``0x85`` (see
the interface specification, Metadata cache).
Every scenario starts from reset with the cache empty and the records of A, B and C in
the L2 model set to a non-``CLEAR`` state, and every split carries stencil exceptions
unless stated. The bench checks throughout that each ``META_READ`` returns the record
that the block last wrote for that tile (or the initial one), and that every merge
returns the tile of the last split of that tile before it.

.. list-table::
   :header-rows: 1

   * - Scenario
     - Commands and port conditions
     - Expected at the ports
   * - Same tile back to back
     - Split A, then split A in the next cycle with its four beats already on
       ``pk_in``. Merge A after both.
     - One ``META_READ`` of A. The second split's ``DEPTH_WRITE`` follows the first
       split's last write. The merge returns the second split's tile.
   * - Merge and split of one tile on a miss
     - Merge A, then split A in the next cycle, cache empty.
     - One ``META_READ`` of A, ahead of every read and write of A. The merge's reads are accepted before the
       split's ``DEPTH_WRITE``, and the merge returns the tile as initialized.
   * - Write-back before refill
     - Split A, split B, split C, split A, back to back, with ``pl_cmd_ready``
       toggling every cycle from the second command on.
     - ``META_WRITE`` of A is accepted before the second ``META_READ`` of A, and the
       second split of A reads A's record from the first split. A merge of A at the
       end returns the second split's tile.
   * - Merge held on ``pk_out``
     - Merge A with ``pk_out_ready`` held at 0, then split A with a different
       exception mask. Release ``pk_out_ready`` once the split's ``DEPTH_WRITE`` has
       been accepted.
     - The merge returns A as it was before the split, with the old mask and
       stencil bytes. A merge of A after that returns the split's tile.
   * - Forced miss on the tile's own record
     - Write ``CONTROL`` with ``CACHE_OFF`` at 1, then split A, split A and merge A,
       with ``pl_cmd_ready`` toggling every cycle.
     - The second split issues ``META_WRITE`` of A with the first split's record, then
       ``META_READ`` of A, which returns that record. The merge does the same with the
       second split's record and returns the second split's tile.
