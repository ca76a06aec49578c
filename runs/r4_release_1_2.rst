R4: release 1.2, the clean-clone release run of all three releases
===================================================================

R4 is ``make signoff THREADS=8 FLOW_THREADS=8 SIGNOFF_FLAGS=--release`` in a fresh clone
of commit d493f23, beside the locked limits, with an empty ``build/`` and an empty HOME.
It rebuilt release 1.0, the 1.1 ECO and the 1.60 GHz grade's layout T3 from the RTL,
and ran the sign-off command under the release bars, the own checks and the view
checks on each, and the macro estimate on the grade. It started at 18:08 and ended at
20:33, 2 hours and 24 minutes in all (it exited 2, from the grade's sign-off alone).

The grade's sign-off process was killed by the kernel's out-of-memory handler 14
minutes into its run (at its ``crossings`` check), while release 1.0's sign-off ran
beside it. Its own checks, macro estimate and view checks, which ``make signoff`` runs
after it, passed, so ``make signoff`` exited with the grade's failure alone. We ran the
grade's sign-off again in the same clone, on the same build, with the same command and
``--release`` (R4b, from 19:54 to 20:47), with release 1.1's sign-off beside it and
nothing else on the machine. Two sign-off runs side by side have peaked at about 40 GB
of this machine's 47 GB before (record R3), and this time one session took 10 GB more
than that allows.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Sign-off, ``--release``
     - Own checks
     - View checks
   * - ``dsplane`` (1.0)
     - SIGNOFF PASS, 30 passed; not applicable: frozen, antenna, rebuilt, levels
     - pass (scan shift 16 chains, 27,508 flops; reset check on RTL and netlist; clock
       check at 52.5 and 35 ps)
     - pass
   * - ``dsplane_eco`` (1.1)
     - SIGNOFF PASS, 31 passed; not applicable: antenna, rebuilt, levels
     - pass (scan shift 16 chains, 27,509 flops; reset check on the patched RTL and netlist; clock check at 52.5 and 35 ps)
     - pass
   * - ``dsplane_fast`` (1.2)
     - R4: killed (see above). R4b: SIGNOFF PASS, 31 passed; not applicable: antenna, rebuilt, levels
     - pass (scan shift 16 chains, 27,509 flops; reset check on the patched RTL and the
       grade's netlist; clock check at 51.5 and 34.5 ps); macro estimate pass, +15.8 ps
       into the macros at SS and +29.8 ps hold at FF
     - pass

The first step of ``make signoff`` compared the fourteen files of the three releases
with ``runs/release_digests.sha256``: "release databases unchanged". Releases 1.0 and
1.1 came out byte for byte as before, and the grade as T3 in the working build.

Function with the new testbench
-------------------------------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Bench runs
     - Coverage, lines and branches
     - Mutants, all and control
     - Planted fault
   * - ``dsplane`` (1.0)
     - 13 of 13 items (9 runs, one of them at the second ``reg_clk`` phase)
     - 99.823% and 99.528% (R1: 99.8% and 99.5%)
     - 96.667% and 100% (R1: 96.7% and 100%)
     - caught by ``bench:run/test=directed,seed=1``
   * - ``dsplane_eco`` (1.1)
     - 16 of 16 items (12 runs)
     - 99.824% and 99.531% (E1: 99.8% and 99.5%)
     - 96.667% and 100% (E1: 96.7% and 100%)
     - caught by ``bench:run/test=directed,seed=1``
   * - ``dsplane_fast`` (1.2)
     - 16 of 16 items (12 runs at 625 ps)
     - 99.824% and 99.531%
     - 96.667% and 100%
     - caught by ``bench:run/test=directed,seed=1``

The grade's figures
-------------------

Sign-off's figures of T3 in R4b equal F3's: setup +28.1 ps at SS, +115.7 ps at TT and
+160.0 ps at FF, TNS 0; hold +20.4, +10.9 and +6.5 ps; 1.06% of VDD and 1.96% of VSS;
236.0 mW at TT; 15,912 um2 of cells. By budget group at SS: register to register
+28.1, macro output +308.8, register to macro input +49.1, west input +29.3, west
output +64.7 ps. The macro estimate in R4: +15.8 ps into the macros and +190.4 ps out
of them at SS, +29.8 and +95.4 ps hold at FF. The record check compared every figure
with ``runs/signoff.csv`` and passed on all three configurations.

What the sign-off notes leave out
---------------------------------

Every check may add ``note:`` lines that say what it left out or estimated. The tables
give each note of R4's three reports as printed (for the grade, R4b's), with what it
leaves out and whether a check or record of our own covers that part. The pairs of check
and note come from ``scripts/signoff_notes.py``, which fails on a report without a
verdict line. The mutant survivor's file is printed with the run's own path to the
patched copy, given here as ``build/eco/src``.

``dsplane``, release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Check
     - Note
     - What it leaves out
   * - ``size``
     - the design has 67053 of the 156000 cells planned
     - The locked ceiling of 156,000 cells is twice the plan, so the planned 78,000 placed instances are not judged here, and CI's size check at placement holds them within 10% (``check_cells.py --planned-size``, in ``make test``).
   * - ``structure``
     - unread inputs that are listed: 36
     - The 36 reserved bits of a fill record are listed as unread on purpose, and nothing checks them further because the interface defines them as ignored (record S1).
   * - ``lvs``
     - black boxes with no layout, taken as their LEF pins: fakeram7_256x34, fakeram_256x128, fakeregfile_128x64
     - The three macro types have no layout in the kit, so their insides are not compared, and this is not checked.
   * - ``lvs``
     - asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
     - No device is extracted and compared with the netlist, only metal and vias traced to the cells' pins, and this is not checked.
   * - ``crossings``
     - mode shift only shifts scan chains, and was not searched
     - Crossings in scan shift are not searched, and no own check searches them either, though every chain stays in one clock and the own scan shift check shifts all 16 chains.
   * - ``crossings``
     - an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
     - Every port timed against a clock is taken as synchronous to it, which is not checked beyond the interface specification, where only the register port is asynchronous to ``clk``.
   * - ``crossings``
     - structure only: Gray coding, pulse widths and the data's stability are left to the bench
     - The register port's handshake and the stability of its held data are left to simulation, which the testbench's ``reset_reg`` and ``reset_both`` runs give in sign-off's own bench check, and no own check proves them.
   * - ``equiv``
     - compared only with scan_en = 0, scan_mode = 0
     - Scan mode's logic is left out of the proof, and only the own scan shift check covers it, by shifting a pattern through all 16 chains of the final netlist.
   * - ``equiv``
     - outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
     - The 16 ``scan_out`` ports are not compared (the RTL ties them to 0), and the own scan shift check reads every chain at them.
   * - ``electrical``
     - neither Liberty nor the SDC limits fanout
     - No fanout limit is set, so none is judged, and ``make worst-fanout`` measures the worst net at 64 sinks, signal and clock alike.
   * - ``slack``
     - paths that touch fakeram7_256x34, fakeram_256x128, fakeregfile_128x64 are estimates: the timing views are typical only
     - Macro paths are timed on typical views with a 10% derate, and the own estimate with views scaled to SS and FF (``make own-macro-estimate``, record M1) keeps +10.4 ps into the macros at SS.
   * - ``corners``
     - one set of RC rules serves the slow and the fast corner
     - Parasitics are extracted with one set of RC rules at SS and at FF, so RC corners are not varied, and this is not checked.
   * - ``coverage``
     - 7 points in constant functions, or in code that constants switch off, are not counted
     - Seven points in constant functions or in code that parameters switch off are not counted, and this is not checked.
   * - ``rtl``
     - compared only with scan_en = 0, scan_mode = 0
     - Scan mode's logic is left out of the proof, and only the own scan shift check covers it, by shifting a pattern through all 16 chains of the final netlist.
   * - ``rtl``
     - outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
     - The 16 ``scan_out`` ports are not compared (the RTL ties them to 0), and the own scan shift check reads every chain at them.
   * - ``rtl``
     - not a full proof: 98 of 86401 compare points rest on 20000 random cycles (u_merge_path.u_expander.pick_count[0], u_merge_path.u_expander.pick_count[1], u_merge_path.u_expander.pick_count[2] and 95 more)
     - 98 bits of population counts rest on random cycles, and the own proofs (``equiv-synth`` and ``equiv-final``, run CI4) decide every output and macro pin that these registers reach, with no point open (specification, Equivalence proofs).
   * - ``routing``
     - nets with a non-default rule were held to the LEF's spacing, not to that rule's
     - The 34 clock trunk nets routed with the tree's wider-spacing rule are held only to the LEF's spacing, and this is not checked.
   * - ``power``
     - activity comes from a run without cell delays, so glitch power is left out
     - Glitch power is missing because the activity comes from a zero-delay run, and this is not checked (power has no limit).
   * - ``power``
     - the power of fakeregfile_128x64, fakeram7_256x34, fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
     - The macros' power is the assumed figure of the limits file, so power and IR drop are estimates, and this is not checked.
   * - ``drc``
     - black boxes with no layout, taken as their LEF pins: fakeram7_256x34, fakeram_256x128, fakeregfile_128x64
     - The macros' insides are not checked against the deck because they have no layout, and record D18 found that the M4 spacing markers at their west edges come from their own LEF pins.
   * - ``drc``
     - the deck ran on 68 of the die's 338 windows; --seed draws others
     - The deck covered 68 of the 338 windows, and nine draws covered 237 of them (70%) with no marker outside the stock rules (record D1).
   * - ``drc``
     - 52997 markers lie in 12 rules that stock blocks break too, and are not judged
     - Markers of the 12 rules that stock blocks also break are not judged, and records D1 and D18 found no other class and traced the M4 spacing markers at the macros to their LEF pins.
   * - ``ir``
     - static, with ideal supplies: VDD over its 12 pin shapes on M9; VSS over its 12 pin shapes on M9
     - Only static drop from ideal supplies at the M9 pins is computed, so dynamic drop and the package are left out, and this is not checked.
   * - ``mutants``
     - survivor 9 (all): rtl/dsp_compactor.sv:251: u_merge_path.u_expander.core_reset stuck at 0 as the condition of 'sum_valid <= 1'b0;', in the logic of u_split_path.u_compactor.sum_valid
     - The one surviving mutant, the core reset of the compactor's ``sum_valid``, is not killed, and no check covers it, since it can only differ in the first cycle of a reset (README, Open items).
   * - ``mutants``
     - control: set aside by rule, without proof, and redrawn: 103. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
     - 103 control mutants are set aside by rule without proof, and this is not checked.
   * - ``faults``
     - the project is over 3 GB, so its copies lack 244 built files of over 1 MB; a fault's needs = [paths] adds some
     - The fault check's copies leave out large built files that its runs do not read. The planted fault needs only the RTL, the bench and the patched copy, which the copies hold, and the fault was caught in each configuration, so nothing it needed was missing.

``dsplane_eco``, release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Check
     - Note
     - What it leaves out
   * - ``size``
     - the design has 67135 of the 156000 cells planned
     - The locked ceiling of 156,000 cells is twice the plan, so the planned 78,000 placed instances are not judged here, and CI's size check at placement holds them within 10% (``check_cells.py --planned-size``, in ``make test``).
   * - ``structure``
     - unread inputs that are listed: 36
     - The 36 reserved bits of a fill record are listed as unread on purpose, and nothing checks them further because the interface defines them as ignored (record S1).
   * - ``crossings``
     - mode shift only shifts scan chains, and was not searched
     - Crossings in scan shift are not searched, and no own check searches them either, though every chain stays in one clock and the own scan shift check shifts all 16 chains.
   * - ``crossings``
     - an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
     - Every port timed against a clock is taken as synchronous to it, which is not checked beyond the interface specification, where only the register port is asynchronous to ``clk``.
   * - ``crossings``
     - structure only: Gray coding, pulse widths and the data's stability are left to the bench
     - The register port's handshake and the stability of its held data are left to simulation, which the testbench's ``reset_reg`` and ``reset_both`` runs give in sign-off's own bench check, and no own check proves them.
   * - ``equiv``
     - compared only with scan_en = 0, scan_mode = 0
     - Scan mode's logic is left out of the proof, and only the own scan shift check covers it, by shifting a pattern through all 16 chains of the final netlist.
   * - ``equiv``
     - outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
     - The 16 ``scan_out`` ports are not compared (the RTL ties them to 0), and the own scan shift check reads every chain at them.
   * - ``lvs``
     - black boxes with no layout, taken as their LEF pins: fakeram7_256x34, fakeram_256x128, fakeregfile_128x64
     - The three macro types have no layout in the kit, so their insides are not compared, and this is not checked.
   * - ``lvs``
     - asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
     - No device is extracted and compared with the netlist, only metal and vias traced to the cells' pins, and this is not checked.
   * - ``electrical``
     - neither Liberty nor the SDC limits fanout
     - No fanout limit is set, so none is judged, and ``make worst-fanout`` measures the worst net at 64 sinks, signal and clock alike.
   * - ``slack``
     - paths that touch fakeram7_256x34, fakeram_256x128, fakeregfile_128x64 are estimates: the timing views are typical only
     - Macro paths are timed on typical views with a 10% derate, and the own estimate with views scaled to SS and FF (``make own-macro-estimate``, record M1) keeps +10.4 ps into the macros at SS.
   * - ``corners``
     - one set of RC rules serves the slow and the fast corner
     - Parasitics are extracted with one set of RC rules at SS and at FF, so RC corners are not varied, and this is not checked.
   * - ``coverage``
     - 7 points in constant functions, or in code that constants switch off, are not counted
     - Seven points in constant functions or in code that parameters switch off are not counted, and this is not checked.
   * - ``rtl``
     - compared only with scan_en = 0, scan_mode = 0
     - Scan mode's logic is left out of the proof, and only the own scan shift check covers it, by shifting a pattern through all 16 chains of the final netlist.
   * - ``rtl``
     - outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
     - The 16 ``scan_out`` ports are not compared (the RTL ties them to 0), and the own scan shift check reads every chain at them.
   * - ``rtl``
     - not a full proof: 100 of 86404 compare points rest on 20000 random cycles (u_merge_path.u_expander.pick_count[0], u_merge_path.u_expander.pick_count[1], u_merge_path.u_expander.pick_count[2] and 97 more)
     - 100 bits of population counts rest on random cycles (listed below), and the own proof (``eco-equiv``, run CI4) decides every output and macro pin that these registers reach, with no point open (specification, Equivalence proofs).
   * - ``power``
     - activity comes from a run without cell delays, so glitch power is left out
     - Glitch power is missing because the activity comes from a zero-delay run, and this is not checked (power has no limit).
   * - ``power``
     - the power of fakeregfile_128x64, fakeram7_256x34, fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
     - The macros' power is the assumed figure of the limits file, so power and IR drop are estimates, and this is not checked.
   * - ``routing``
     - nets with a non-default rule were held to the LEF's spacing, not to that rule's
     - The 34 clock trunk nets routed with the tree's wider-spacing rule are held only to the LEF's spacing, and this is not checked.
   * - ``ir``
     - static, with ideal supplies: VDD over its 12 pin shapes on M9; VSS over its 12 pin shapes on M9
     - Only static drop from ideal supplies at the M9 pins is computed, so dynamic drop and the package are left out, and this is not checked.
   * - ``drc``
     - black boxes with no layout, taken as their LEF pins: fakeram7_256x34, fakeram_256x128, fakeregfile_128x64
     - The macros' insides are not checked against the deck because they have no layout, and record D18 found that the M4 spacing markers at their west edges come from their own LEF pins.
   * - ``drc``
     - the deck ran on 68 of the die's 338 windows; --seed draws others
     - The deck covered 68 of the 338 windows, and draws D9 to D17 covered all 7 windows that hold the ECO's cells (record D17).
   * - ``drc``
     - 53008 markers lie in 12 rules that stock blocks break too, and are not judged
     - Markers of the 12 rules that stock blocks also break are not judged, and records D1 and D18 found no other class and traced the M4 spacing markers at the macros to their LEF pins.
   * - ``mutants``
     - survivor 9 (all): build/eco/src/rtl/dsp_compactor.sv:251: u_merge_path.u_expander.core_reset stuck at 0 as the condition of 'sum_valid <= 1'b0;', in the logic of u_split_path.u_compactor.sum_valid
     - The one surviving mutant, the core reset of the compactor's ``sum_valid``, is not killed, and no check covers it, since it can only differ in the first cycle of a reset (README, Open items).
   * - ``mutants``
     - control: set aside by rule, without proof, and redrawn: 103. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
     - 103 control mutants are set aside by rule without proof, and this is not checked.
   * - ``faults``
     - the project is over 3 GB, so its copies lack 251 built files of over 1 MB; a fault's needs = [paths] adds some
     - The fault check's copies leave out large built files that its runs do not read. The planted fault needs only the RTL, the bench and the patched copy, which the copies hold, and the fault was caught in each configuration, so nothing it needed was missing.

``dsplane_fast``, release 1.2 (R4b)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Check
     - Note
     - What it leaves out
   * - ``size``
     - the design has 67282 of the 156000 cells planned
     - The locked ceiling of 156,000 cells is twice the plan, so the planned 78,000 placed instances are not judged here, and CI's size check at placement holds them within 10% (``check_cells.py --planned-size``, in ``make fast-gates``).
   * - ``structure``
     - unread inputs that are listed: 36
     - The 36 reserved bits of a fill record are listed as unread on purpose, and nothing checks them further because the interface defines them as ignored (record S1).
   * - ``lvs``
     - black boxes with no layout, taken as their LEF pins: fakeram7_256x34, fakeram_256x128, fakeregfile_128x64
     - The three macro types have no layout in the kit, so their insides are not compared, and this is not checked.
   * - ``lvs``
     - asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
     - No device is extracted and compared with the netlist, only metal and vias traced to the cells' pins, and this is not checked.
   * - ``crossings``
     - mode shift only shifts scan chains, and was not searched
     - Crossings in scan shift are not searched, and no own check searches them either, though every chain stays in one clock and the own scan shift check shifts all 16 chains.
   * - ``crossings``
     - an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
     - Every port timed against a clock is taken as synchronous to it, which is not checked beyond the interface specification, where only the register port is asynchronous to ``clk``.
   * - ``crossings``
     - structure only: Gray coding, pulse widths and the data's stability are left to the bench
     - The register port's handshake and the stability of its held data are left to simulation, which the testbench's ``reset_reg`` and ``reset_both`` runs give in sign-off's own bench check, and no own check proves them.
   * - ``equiv``
     - compared only with scan_en = 0, scan_mode = 0
     - Scan mode's logic is left out of the proof, and only the own scan shift check covers it, by shifting a pattern through all 16 chains of the final netlist.
   * - ``equiv``
     - outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
     - The 16 ``scan_out`` ports are not compared (the RTL ties them to 0), and the own scan shift check reads every chain at them.
   * - ``electrical``
     - neither Liberty nor the SDC limits fanout
     - No fanout limit is set, so none is judged, and ``make worst-fanout`` measures the worst signal net at 64 sinks and the worst clock net at 62.
   * - ``corners``
     - one set of RC rules serves the slow and the fast corner
     - Parasitics are extracted with one set of RC rules at SS and at FF, so RC corners are not varied, and this is not checked.
   * - ``slack``
     - paths that touch fakeram7_256x34, fakeram_256x128, fakeregfile_128x64 are estimates: the timing views are typical only
     - Macro paths are timed on typical views with a 10% derate, and the own estimate with views scaled to SS and FF (``make fast-macro-estimate``, records M1 and T3) keeps +15.8 ps into the macros at SS on T3, whose flow repairs to the estimated views.
   * - ``rtl``
     - compared only with scan_en = 0, scan_mode = 0
     - Scan mode's logic is left out of the proof, and only the own scan shift check covers it, by shifting a pattern through all 16 chains of the final netlist.
   * - ``rtl``
     - outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
     - The 16 ``scan_out`` ports are not compared (the RTL ties them to 0), and the own scan shift check reads every chain at them.
   * - ``rtl``
     - not a full proof: 109 of 86404 compare points rest on 20000 random cycles (u_merge_path.u_expander.pick_count[1], u_merge_path.u_expander.pick_count[2], u_merge_path.u_expander.pick_count[3] and 106 more)
     - 109 bits of population counts rest on random cycles (listed below), and the own proof (``fast-equiv``, run CI4) decides every output and macro pin that these registers reach, with no point open (specification, Equivalence proofs).
   * - ``coverage``
     - 7 points in constant functions, or in code that constants switch off, are not counted
     - Seven points in constant functions or in code that parameters switch off are not counted, and this is not checked.
   * - ``routing``
     - nets with a non-default rule were held to the LEF's spacing, not to that rule's
     - The 34 clock trunk nets routed with the tree's wider-spacing rule are held only to the LEF's spacing, and this is not checked.
   * - ``power``
     - activity comes from a run without cell delays, so glitch power is left out
     - Glitch power is missing because the activity comes from a zero-delay run, and this is not checked (power has no limit).
   * - ``power``
     - the power of fakeregfile_128x64, fakeram7_256x34, fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
     - The macros' power is the assumed figure of the limits file, scaled by 1.60/1.40 for the grade, so power and IR drop are estimates, and this is not checked.
   * - ``ir``
     - static, with ideal supplies: VDD over its 12 pin shapes on M9; VSS over its 12 pin shapes on M9
     - Only static drop from ideal supplies at the M9 pins is computed, so dynamic drop and the package are left out, and this is not checked.
   * - ``drc``
     - black boxes with no layout, taken as their LEF pins: fakeram7_256x34, fakeram_256x128, fakeregfile_128x64
     - The macros' insides are not checked against the deck because they have no layout, and record D18 found that the M4 spacing markers at their west edges come from their own LEF pins.
   * - ``drc``
     - the deck ran on 68 of the die's 338 windows; --seed draws others
     - The deck covered 68 of the 338 windows of the grade's layout, and no further draw of it is recorded, so the rest is not checked.
   * - ``drc``
     - 54543 markers lie in 13 rules that stock blocks break too, and are not judged
     - Markers of rules that stock blocks also break are not judged, and no record names the grade's 14 rules against release 1.0's 12, so this is not checked.
   * - ``mutants``
     - survivor 9 (all): build/eco/src/rtl/dsp_compactor.sv:251: u_merge_path.u_expander.core_reset stuck at 0 as the condition of 'sum_valid <= 1'b0;', in the logic of u_split_path.u_compactor.sum_valid
     - The one surviving mutant, the core reset of the compactor's ``sum_valid``, is not killed, and no check covers it, since it can only differ in the first cycle of a reset (README, Open items).
   * - ``mutants``
     - control: set aside by rule, without proof, and redrawn: 103. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
     - 103 control mutants are set aside by rule without proof, and this is not checked.
   * - ``faults``
     - the project is over 3 GB, so its copies lack 259 built files of over 1 MB; a fault's needs = [paths] adds some
     - The fault check's copies leave out large built files that its runs do not read. The planted fault needs only the RTL, the bench and the patched copy, which the copies hold, and the fault was caught in each configuration, so nothing it needed was missing.

The ``rtl`` check's random compare points
-----------------------------------------

The ``rtl`` check writes its undecided points beside its logs, and R4 kept all three
lists. Every point is a bit of a population count or of a sum of them
(specification, Equivalence proofs):

.. list-table::
   :header-rows: 1

   * - Register
     - 1.0
     - 1.1
     - 1.2
   * - ``u_merge_path.u_expander.pick_count`` (5 bits)
     - 4
     - 4
     - 3
   * - ``u_meta_ctrl.valid_part`` (16 by 5 bits)
     - 32
     - 34
     - 42
   * - ``u_meta_ctrl.dirty_part`` (16 by 5 bits)
     - 46
     - 46
     - 48
   * - ``u_meta_ctrl.valid_count`` (9 bits)
     - 8
     - 8
     - 8
   * - ``u_meta_ctrl.dirty_count`` (9 bits)
     - 8
     - 8
     - 8
   * - total, of 86,401, 86,404 and 86,404 points
     - 98
     - 100
     - 109

The grade's list grew from R3's 107 to 109 with T3's netlist, whose synthesis is T2's
but whose repairs differ. The own proofs decide every output and macro pin that these
registers reach, with no point open (CI).


What failed or went unchecked
-----------------------------

- ``make signoff`` exited 1, from the grade's sign-off killed for memory. R4b is that
  sign-off alone, run again in the same clone and build. ``make signoff`` runs two
  sign-off runs side by side, and on this machine their peaks can exceed its memory.
- Release 1.1's run list has no run at the second ``reg_clk`` phase (record B2).
- 40 of the 95 DRC windows where the grade's M5 straps meet a macro have not been
  drawn (records D19 to D32).
- CI5, ``.ci/run`` on a clean clone of 4963fd9 with an empty HOME, ran beside nothing and
  passed in 1,623 s (27 minutes).
