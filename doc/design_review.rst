dsplane design review
=====================

The plan was reviewed before any design work, by reviewers who had no part in it and
were given only the requirements and the plan. They worked concrete cases through it
and recomputed its budgets. The review found 13 faults, seven serious and six minor.
Each has been fixed in the `specification <spec.rst>`__ and the
`interface specification <interface.rst>`__, and each is covered by a testbench run, a model check or a
run of the flow. Later changes to the architecture are reviewed the same way and added
here.

.. list-table::
   :header-rows: 1
   :widths: 3 34 7 30 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Tiles 0x000105 and 0x000205 were accepted in consecutive cycles and both passed
       the hazard check, because only a miss took an in-flight entry and a miss is known
       two cycles after the check. Both wrote back the same dirty victim and both filled
       index 0x05, so one record was lost. In the same way, a merge of a tile one cycle
       after its split read the old record and, since merge reads outrank split writes,
       returned the tile as it was before the split.
     - serious
     - Every tile that passes the check takes an entry in that cycle, hit or miss. A
       split's entry retires after its commit and its last accepted write, a merge's
       after its last accepted read.
     - ``+test=directed``: split then merge of one tile in consecutive cycles, the
       reverse with ``pk_out`` held off, two tiles of one index with a dirty victim.
       The pipeline model check (``make model``).
   * - 2
     - Surface A left tile 5 valid and dirty, and software then set surface B's bases. A
       merge of B's tile 5 hit A's record, and a later miss at index 5 wrote A's record
       over B's. Flushing first did not help, because clean entries stayed valid.
     - serious
     - A flush, and any write of the format or a base, writes back every dirty entry
       under the old values and clears every valid bit before the write is applied.
     - ``+test=directed``: a surface switch with dirty entries, checking both surfaces'
       memory and the merges that follow.
   * - 3
     - A register write waited for an empty pipeline before it held commands off. At one
       split every 4 cycles two or three tiles are always in flight, so ``reg_ack``
       never rose.
     - serious
     - The write holds new commands off first, then drains, then applies the value and
       acknowledges.
     - ``+test=directed``: a register write and a flush during sustained traffic in both
       directions, with a bound on the time to acknowledge.
   * - 4
     - ``reg_rst_n`` during a long flush cleared the register side, which then requested
       a ``DEPTH_BASE`` write. The flush's acknowledge was taken for the new write, which
       was acknowledged but never applied. A core reset just after the acknowledge rose
       cut it to a pulse that ``reg_clk`` could miss.
     - serious
     - The core copies address and data when the synchronized request arrives. After
       its reset the register side raises no request until the synchronized acknowledge
       and core-busy flag are both low. A core that sees the request fall first
       acknowledges nothing, and a cut-short write is repeated, which is safe because
       writes are idempotent. Each reset's minimum length covers the other domain's
       synchronizer.
     - ``+test=reset_reg`` and ``+test=reset_both``: each reset in each cycle of a
       handshake and during a flush, and a request in the first cycle after each reset.
   * - 5
     - ``rst_n`` fell after two of a split's four beats had been accepted, and the last
       two were then taken as the start of the next tile. A write command whose data
       was still held off, and read returns held off during the reset, were later paired
       with the wrong commands.
     - serious
     - ``rst_n`` resets the whole core domain, the L2 slice's side of the west channels
       included, and both sides drop partial transfers and outstanding reads. The
       integration notes state the rule, and the bench's L2 model follows it.
     - ``+test=reset_core`` and ``+test=reset_both``: a core reset in mid-tile in each
       direction and a transfer in the first cycle after it.
   * - 6
     - The rate was stated on a metadata hit only. A split pass over a 1920x1080 surface
       misses on every tile, and fills and write-backs took beats of data ports that a
       tile already fills at 16 lanes. A split with exceptions and a dirty victim needed
       6 commands and 5 ``pl_out`` beats in its 4 cycles.
     - serious
     - Records travel in the plane command (writes) and on a new plane response channel
       (fills), so the data ports carry only plane beats. The rate is required with
       every tile missing and every victim dirty.
     - ``+test=workload``: the throughput figures against the specification's goals.
   * - 7
     - At about 122 by 244 um, columns of banks along the east edge needed four columns
       and four 10 um channels (82 um) beside a 41 um west band, more than the width.
       Wires to the eastern banks crossed the western ones on M6 alone, at 55 to 79% of
       its tracks.
     - serious
     - The split banks form one row along the north edge and the merge banks one along
       the south edge, each bank with a 5 um pin channel on its west side. The tables
       stand at mid-height on the east edge.
     - The floorplan check (``scripts/check_floorplan.py``), and the congestion map and
       layout picture of the first placement in ``runs/``.
   * - 8
     - ``LANES`` from 9 to 15 cannot reach ``64/LANES``. At 12 lanes a beat takes 4/3
       cycles and a tile 6 cycles against 5.33.
     - minor
     - ``LANES`` is 8 or 16.
     - The bench passing at 16 lanes and at 8 (``make sim-lanes8``).
   * - 9
     - A merge of a tile with clear stencil issues three reads, so its four-row slot
       never filled and the merge waited for ever.
     - minor
     - Read-out starts once every read that the merge issued has returned.
     - ``+test=directed`` (merges of clear tiles) and ``+test=exceptions`` (0
       exceptions).
   * - 10
     - ``pl_cmd_op`` and both byte enables came from datapath registers without reset,
       so they were unknown after reset.
     - minor
     - Valid bits and control output registers are reset.
     - ``make own-reset-check`` and ``own-reset-check-netlist``: four-state runs from
       unknown state on the RTL and the synthesized netlist, and the bench's
       unknown-output assertion in every run.
   * - 11
     - The timing budgets were optimistic. With the RVT scan flop's 91 ps clock to
       output, its 36 ps setup and 30 ps of skew, a register path has about 500 ps and a
       macro output path about 370 ps before wire.
     - minor
     - The budgets were restated, and staging read data is registered beside each bank.
     - The timing report of the first placement in ``runs/``.
   * - 12
     - ``LANES`` was to be set from a synthesis count against a placed target, while
       taps, scan, the clock tree and hold buffers add 8 to 24%.
     - minor
     - Placed instances are counted without tap, filler and decap cells. ``LANES`` is set
       from the synthesis count plus the expected growth and checked at the first
       placement.
     - The instance count of the first placement in ``runs/``.
   * - 13
     - The plane side had no tile command channel and took one command per line, so
       both directions at 16 lanes needed 12 commands in 8 cycles. The ports came to
       about 2,250 signals, where the requirements ask for about 2,400.
     - minor
     - One command per tile plane or record, with the record payload and the response
       channel, for 2,508 signals. Both directions together still fill ``pl_cmd`` in the
       worst case (8 commands in 8 cycles).
     - ``+test=workload``: the mixed figure (``mixed_tile_cycles``).

Second review
-------------

A second review of the plan, worked the same way against the design as built, gave four
more cases. Each was turned into a test first and run on the design as it stood.

.. list-table::
   :header-rows: 1
   :widths: 3 34 7 30 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 14
     - A write of ``FORMAT`` waited only for in-flight entries, and a merge's entry
       retires when its reads are accepted, so the write could be applied before the
       merge's planes came back through the crossbar. On the design as it stood the
       merge case held, because merge slots kept the block busy, but a ``FLUSH`` was
       acknowledged while a split's data still waited on ``pl_out``.
     - serious
     - A register write waits until every accepted command has finished, no entry or
       slot of an accepted command is in use, and both output queues are empty.
     - ``+test=directed``: merges under a 400-cycle read delay with a ``FORMAT`` write
       behind them, and a ``FLUSH`` with ``pl_out_ready`` held at 0. The scoreboard
       holds every register acknowledge to the end of the commands before it.
   * - 15
     - A core reset dropped dirty records while the L2 kept the planes, so a later merge
       of a tile split before the reset decoded new planes with a stale record. The
       interface did not say so, and a model could have kept or dropped them.
     - minor
     - The interface states that dirty records are lost, that surfaces split since the
       last flush are undefined to software after a core reset, and what the block
       returns. The reference model drops its cache on a core reset.
     - ``+test=reset_core``: a stale ``CLEAR`` record and a stale compressed record
       after a reset, and the same tiles with a flush before the reset.
       ``tests/test_ref.py``.
   * - 16
     - Tiles 256 apart all used line ``T[7:0]``, so a column walk let one tile through
       per round trip: 55 cycles a split and 49 a merge instead of 4.
     - serious
     - The line is ``T[7:0]`` XOR ``T[15:8]`` reversed, computed before the hazard
       check's registers.
     - ``+test=walks``: a column walk and a two-row walk in both directions, each held
       to ``64/LANES`` cycles a tile.
   * - 17
     - The reset synchronizers were cleared asynchronously by the pin, so flops that
       use the reset synchronously saw it one edge apart. A held ``pl_cmd`` lost its
       opcode and valid at the first edge while the L2's side could still take it.
     - serious
     - Both pins pass through two plain flops for assertion as well as release. The
       interface gives the edges at which each reset takes effect.
     - ``+test=reset_core``, ``reset_reg`` and ``reset_both``: each pin falls between
       edges with a command held on ``pl_cmd`` and ``reg_ack`` high, and the bench
       checks that every output changes only on an edge of its own clock.

Clock plan review
-----------------

The clock tree was planned in the specification before it was scripted, and the plan
was reviewed the same way, by a reviewer given only the requirements and the plan. The
reviewer worked the skew budget at SS and FF, hold at the macros, an intentional offset
and scan shift on both clocks, and reported seven faults. The plan was then changed as
below. Row 25 was found later, in the runs that followed the plan. The runs are recorded in ``runs/c1_clock_tree.rst``.

.. list-table::
   :header-rows: 1
   :widths: 3 34 7 30 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 18
     - A path from the metadata controller to a bank row parts at the top of the tree,
       so the derate alone takes 19 ps and the skew comes to about 35 ps against the
       30 ps budget. The plan's own trunk trial pointed to more, and no FF figure was
       derived.
     - medium
     - The plan derives the skew the tree leaves at both corners (about 40 ps at SS,
       27 ps at FF) and states that it misses the budget at SS. Sign-off timing carries
       the real skew.
     - The clock check on every routed run; the ``clock_skew`` row while it misses.
   * - 19
     - Hold at the macro inputs was never sized. With the macros clocked with the
       registers, a flop's clock to output at FF (about 45 ps) is short of the macros'
       55 ps hold at zero skew and zero wire, on some 1,500 inputs.
     - serious
     - The macro clock offset (next row). The plan gives the count of hold buffers at
       the macros before and after it.
     - Hold repair's class report: 967 buffers at macro inputs before the offset, 84
       with it.
   * - 20
     - No intentional offset at the macros, although an early macro clock moves budget
       from the register-to-macro paths (488 ps) to the macro-output paths (369 ps) and
       gives hold at the macro inputs the same margin.
     - medium
     - The macro clock pins are clocked 40 ps early at SS (about 25 ps at FF). The
       budget table carries the offset, the tree builder builds it, the tree stage
       holds every pin to its window, and the clock check holds the mean offset and
       takes it out of the skew of macro paths.
     - The tree stage's window check, and the clock check's ``--macro-offset``
       windows.
   * - 21
     - The chain order by clock gate still crosses between copies of a gate inside a
       run, since a gate's copies stand apart and the snake strips are shorter than a
       cluster.
     - minor
     - The plan says so. Measured, hops between two gates or two copies of a gate took
       276 buffers and hops under one copy 70, against 6,000 scan-in buffers before the
       order.
     - Hold repair's class report, by chain.
   * - 22
     - The plan did not say what opens the clock gates and their copies in shift, and
       gave no place for the chains' heads and tails.
     - minor
     - ``scan_en`` drives the test enable of every gate. The heads and tails
       lie where the runs begin and end, and hold at the heads is repaired.
     - ``make own-scan-shift`` through all 16 chains on the routed netlist.
   * - 23
     - The clock wires were estimated as M5, a vertical layer, for both directions.
     - minor
     - The plan states the layers that the clock nets route on and why M5's values
       stand for both directions.
     - The routed clock wiring by layer in the run record.
   * - 24
     - Above the gates the structure was the tree builder's own, and the gate copies
       were not described as a script.
     - medium
     - The macro offset, the SLVT cells and the chain order are written into the tree
       and scan stages, which find the macros and the gates by query. A hand-built
       trunk and gate copies were tried and measured, and are not kept
       (specification, Clock tree).
     - Runs T0 to T5 in ``runs/c1_clock_tree.rst``.
   * - 25
     - With a copy of each clock gate for each leaf cluster (run T2), the project's
       equivalence check left the 10,161 registers behind the copies without a
       partner and ended without an answer after 19 minutes, also when it was allowed
       to pair registers across gate copies. CI's proof of the final netlist failed.
     - serious
     - The copies are taken out, at a cost of 46 ps of insertion delay and about 4 ps
       of skew at SS. The plan records the trade.
     - CI's ``equiv-final`` (22 s without copies); run S8.

Skew budget review
------------------

The 30 ps skew allocation was restated as a budget derived from the planned tree, and
the path budgets with it. That change was reviewed the same way, by a reviewer new to
the design who was given only the requirements and the specification's clock tree and
timing budget sections. The reviewer recomputed every row of the derivation and the
path tables, worked the extreme sink pairs at SS and FF, the macro paths at the edges
of the offset windows, the port paths and hold at FF, and reported nine faults, three
serious and six minor. Each is fixed in the specification. None changed the derived
budget of 52.5 ps at SS and 35 ps at FF.

.. list-table::
   :header-rows: 1
   :widths: 3 34 7 30 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 26
     - A register-to-macro pair with the launch flop at 330 ps and the macro pin 60 ps
       early, both inside their windows, has 95.25 ps of skew at SS. Less the planned
       40 ps that is 55.25 ps, over the bound, while with the mean offset at the window's
       far end (55 ps) the check would pass 107.5 ps and leave 414 ps, not 428, for the
       path. The text named the planned offset in one place and the mean in another.
     - serious
     - The clock check takes out the measured mean offset of the 34 pins, as it
       always has, and the specification says so in both places. It is the tighter
       of the pin windows and the check. The path table books the worst mean that the
       window allows (371 ps from a macro output, 414 ps into a macro).
     - ``make own-clock-check`` on every routed run (macro offset and skew); its
       tests with a good, an over-budget and an unplanned macro offset.
   * - 27
     - The macro offset section still gave 450 and 407 ps, from the 30 ps allocation,
       against 428 and 385 ps in the restated table.
     - serious
     - Restated with the derived budget.
     - The specification's own arithmetic, recomputed in this review.
   * - 28
     - A west input register 30 ps early at SS arrives 44.25 ps before the mean once
       derated, so the port budgets that booked 30 ps of skew overstated the west
       budgets by 14 to 17 ps.
     - serious
     - A port path is timed from a reference register's clock, with the derate past
       the common point on both, so the port table now books the derived skew budget
       (304 and 247 ps for the west input and output). The 30 ps bound on the port
       registers' nominal arrival stays. The sign-off slack of the release layout
       stands beside the table, +39.7 ps on a west input at SS.
     - Sign-off's setup at every corner (run S10) and its port-skew item (run R1).
   * - 29
     - The 30 ps port-register bound was said to come from the requirements, which
       hold the port registers to 5% of the period (35.7 ps) through sign-off.
     - minor
     - The 30 ps is the plan's own, tighter bound.
     - The clock check's port offset (15.5 ps at SS in S10).
   * - 30
     - FF was planned at two thirds of SS without support in the text. A scan flop's
       clock to output goes from 91 to 45 ps, and at a ratio of one half the FF bound
       would be 26 ps. The FF derate was 14 ps in one section and 15 in the other.
     - minor
     - The ratio is taken from the routed trees, whose insertion delay at FF was
       0.62 to 0.66 of SS's (F2, T2 and T5), and two thirds is its upper end. One
       figure, 15 ps, is used.
     - The clock check's FF figures on every routed run (209.4 ps mean against
       315.9 ps at SS in S10).
   * - 31
     - At FF the budget and the uncertainty come to 43 ps, more than a flop's clock
       to output with its early derate (42.75 ps), so a direct far hop always needs a
       hold buffer, where the text said it can. A register-to-macro path at the bound
       still needs about 30 ps of minimum delay after the offset.
     - minor
     - Both stated.
     - Hold repair's class report (``5_hold_classes_before.rpt``) and sign-off hold at
       FF.
   * - 32
     - The text said setup is timed at SS, where the requirements and sign-off time
       it at every corner.
     - minor
     - Setup is budgeted at SS and timed at every corner.
     - Sign-off's setup items at SS, TT and FF.
   * - 33
     - The macro figures of the path table rest on typical-only views and were not
       marked as estimates.
     - minor
     - Marked.
     - None; a text fix.
   * - 34
     - Small arithmetic slips: 345 ps for 347, 1,671 for 1,670, and 22 and 14 ps for
       22.5 and 15 ps.
     - minor
     - Corrected.
     - None; a text fix.

Cache disable review
--------------------

Release 1.1 adds ``CONTROL.CACHE_OFF`` (register 6) as an ECO. Before its RTL patch was
written, a reviewer new to the design, given the requirements, the interface
specification and the change, worked cases through it against the release 1.0 RTL. The
planned logic held in every case tried: the write-back of a tile's own dirty record
ahead of its fill, its clean record, split then split and split then merge of one tile,
two tiles on a line, a ``CONTROL`` write in each direction in mid-traffic and against a
flush walk, both resets with the bit set, and the tile rates with every lookup missing.
The review found three serious and four minor faults in the verification, the build
route and the text.

.. list-table::
   :header-rows: 1
   :widths: 3 34 7 30 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 35
     - Nothing set the bit. The register test wrote 0xA5A50006 to address 6 and
       expected 0, which still passes since bit 0 is 0, and the scoreboard and the
       reference model predicted a hit for split ``A`` then merge ``A`` with the bit set,
       and no write-back on a ``CONTROL`` write. Mutants on each new term would
       survive.
     - serious
     - The scoreboard, the reference model and the register test learn ``CONTROL``,
       and new runs set the bit, in patches in ``eco/``.
     - ``+test=cache_off``, ``+test=control_write``, ``+test=cache_off_resets`` and
       ``+test=workload_cache_off`` of the patched bench, which fail on the 1.0 RTL;
       the patched reference model's tests.
   * - 36
     - With the bit set, split ``A`` commits version 1 and merge ``A`` queues the
       write-back of ``A`` and the fill of ``A`` in one cycle. Only the write-back's
       priority on ``pl_cmd`` keeps the fill from reading version 0, since both belong to
       one entry. Neither model could reach this case, because ``A`` alone on its line
       always hit.
     - serious
     - The pipeline model gains the bit, changed only behind a flush, with a planted
       fault that sends the fill first.
     - ``make model`` (pipeline model, fault 4).
   * - 37
     - A change made in place in ``rtl/`` would leave ``make`` unable to rebuild the
       release 1.0 database, and the plan did not say whether the new register joins a
       scan chain.
     - serious
     - The RTL, bench and model changes are patches in ``eco/``, applied to a copy.
       The new register is a scan flop, stitched into the chain of the nearest chain
       flop on ``clk``.
     - The ECO's sign-off configuration (``frozen``, ``equiv``); the scan shift check
       on the ECO database.
   * - 38
     - With the cache on again, merge ``A``, merge ``B``, merge ``A`` on one line: the
       text said later lookups hit, but the third misses and writes ``B`` back if dirty.
     - minor
     - Later lookups behave as under "Metadata cache".
     - ``+test=cache_off`` and ``+test=control_write``, where the scoreboard predicts
       every metadata command of each line.
   * - 39
     - With the bit set, merge ``A``, split ``B``, merge ``A``: the text said the line is
       clean without a split of ``A`` between, but the second merge writes ``B`` back.
     - minor
     - "With no split of any tile of that line between them".
     - ``+test=cache_off`` and ``+test=control_write``, where the scoreboard predicts
       every metadata command of each line.
   * - 40
     - "``STATUS`` counts the entries as before" read as the same counts as with the
       cache on. After split ``A`` and merge ``A`` with the bit set the block gives one
       valid and no dirty entry, where the cache on gives one of each.
     - minor
     - Stated with that example.
     - ``+test=cache_off`` (``STATUS`` after each drain, split then merge of one tile).
   * - 41
     - The specification's reset table left ``CONTROL`` out of what ``rst_n`` clears,
       and the interface counted only ``FLUSH`` writes as flushes.
     - minor
     - Both corrected.
     - ``+test=cache_off_resets``: ``CONTROL`` reads 0 after a core reset and 1 after a
       register domain reset.

1.60 GHz grade review
---------------------

Release 1.2 builds the block again at 625 ps. The restated budget (specification,
"Timing budget at 1.60 GHz") was reviewed by a reviewer new to the design, given the
requirements, the grade's limits, the specification and the grade's settings, and no
run results. The review was made after the grade's first layout (run T1), which had
already met 625 ps in the flow, so its findings were checked against that layout as
well. Every number of the skew budget and the path budgets came out as stated, and the
west ports, the macro outputs, the crossings, the register port and the SLVT share
showed no fault. The review found seven minor faults, all in the reasoning and the
figures of the plan, and none that makes a limit fail.

.. list-table::
   :header-rows: 1
   :widths: 3 34 7 30 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 42
     - The plan said LVT and SLVT on the macro address logic cost nothing in hold. With
       an LVT launch flop (34.5 ps from clock to output at FF) and the offset at 0.57 of
       itself at FF, a macro input at the skew bound needs 42 ps of minimum delay (47 with
       SLVT), against 30 in release 1.0. A two-stage branch that met hold by 11 ps in RVT
       misses by 7 to 12 ps, and a hold buffer on a pin shared with the long address path
       costs that path 34 to 44 ps at SS.
     - minor
     - The hold need is restated for LVT and SLVT launch flops, and the offset of 40 ps is
       kept because taking any of it off costs hold at every short macro input.
     - Sign-off hold at FF with the macros' 55 ps (runs F2 on T1 and R3 on T2); the macro
       inputs' setup after hold repair (+30.0 ps in F2, +28.5 ps in R3); the hold buffers
       at macro inputs by class (T1, T2).
   * - 43
     - The hold reasoning left out the capture pin's hold time and the repair margin.
       A direct hop tolerates 21.2 ps of skew with RVT flops, 13.1 with LVT and 6.7 with
       SLVT, so buffers reach hops under one clock gate too. West outputs from LVT
       registers need 1.5 to 7.7 ps of delay. The text said the scan hops between clock
       gates carry most buffers, against release 1.0's own counts, and that the budget
       assumes RVT flops while the grade synthesizes LVT ones.
     - minor
     - The hold inequality is given with both terms and per flavour. Where the buffers go
       is stated from the repair's classes, and the RVT flop figure is kept as the
       slowest launch for setup.
     - Hold at every corner and mode (F2, R3); the hold buffers by class (T1, T2); the
       scan shift check through every chain (T1, T2).
   * - 44
     - The macros have typical-only views with a 10% derate. The kit's own cells slow 35
       to 48% from typical to SS and a flop's setup up to 72%. Scaled alike, the macros'
       setup at SS would be 74 to 86 ps, and the grade's +30.0 ps at the macro inputs
       (T1) would be +0.5 to +12 ps, and the release layout's +28.5 ps (T2) -1 to +10.
     - minor
     - No limit fails. The grade's flow times its slow corner with the estimated
       macro views from layout T3 on, and its macro clock offset is 20 ps instead of
       40. The margin is stated as resting on the estimate, and the integration notes
       list it.
     - Own estimate check (``make fast-macro-estimate``, runs M1 and T3), with the macro
       views scaled to SS like the kit's flop. T2 read -5.4 ps at the stencil table's
       address. T3 keeps +15.8 ps into the macros at SS and +29.8 ps hold at FF, and
       ``make signoff`` runs the check on the grade's release layout. Releases 1.0 and
       1.1 keep +10.4 ps. The kit still has no SS view of the macros.
   * - 45
     - The path table left out the row at the worst mean offset that the window allows.
       There the macro inputs have 330 ps, not 344, and release 1.0's worst macro input
       would be 46 ps short, not 38.
     - minor
     - The row is added, with 286 ps for the macro outputs.
     - The own clock check's macro window on the grade (mean offset -44.9 ps at SS and
       -27.5 ps at FF in T1, -40.6 and -24.6 ps in T2).
   * - 46
     - The plan did not say what the hazard check feeds. If the table read waited for
       its result, the check would be budgeted as a macro input (344 ps), which all-LVT
       logic misses by about 64 ps.
     - minor
     - Stated: the tables are read at the candidate's index without waiting for the
       check, and the check feeds only registers.
     - Sign-off timing of the check into ``u_merge_ctrl.slot_free`` (+35.5 ps in F2,
       +34.4 ps in R3); the bench's metadata runs, which count a read only when the check
       passes.
   * - 47
     - The IR estimate added the macros to 41.7 mW (41.79), counted the leakage of LVT
       and SLVT cells but not their larger switching energy (4 to 59% per edge), and gave
       only the VDD rail. The drop could reach 2.76 to 2.94%, not about 2.6%.
     - minor
     - Corrected, with both rails of release 1.0 and the range.
     - Sign-off IR drop of the grade on both rails with the workload's activity: 3.11% of
       VDD on T1 (F2), which moved the grid's M5 straps, and 1.11% of VDD and 2.14% of VSS
       on T2 (R3).
   * - 48
     - Figures did not agree. The table gave +31.7 ps for the worst west input while the
       text gave +27.1 ps for ``pl_out_ready``, the write-back path kept 15 ps less than
       its shorter logic gave, the hazard check was called the deepest logic of one cycle
       though the write-back sum is deeper, and the grade's worst path was in neither
       analysis.
     - minor
     - Every figure is now sign-off's, in one table, with the worst west input named,
       the write-back path's setup and reconvergence change given, the write-back sum
       named as the deepest logic, and the count of valid entries added.
     - Sign-off timing of the grade (F2, R3), by path group with
       ``scripts/path_groups.py``.
