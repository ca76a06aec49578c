# dsplane synthesis, run as: gatesyn tools/synth.tcl (settings come from tools/tools.mk)

proc read_lines {path} {
  set stream [open $path]
  set words {}
  foreach line [split [read $stream] "\n"] {
    set line [string trim $line]
    if {$line ne "" && [string index $line 0] ne "#"} {
      lappend words $line
    }
  }
  close $stream
  return $words
}

set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
file mkdir $out_dir
set_thread_count $::env(THREADS)

# libraries
# The first library sets the time unit, so the cell libraries go ahead of the
# macros, which have a typical view only.
set dont_use [read_lines $::env(DONT_USE)]
if {[llength $dont_use] == 0} {
  error "dont_use list $::env(DONT_USE) is empty"
}
read_liberty -dont_use $dont_use {*}$::env(SYNTH_CELL_LIBS)
read_liberty {*}$::env(SYNTH_MACRO_LIBS)
read_lef {*}$::env(SYNTH_LEFS)

# SLVT leaks most, so its cells are priced up to keep them to the paths that
# need them (the cap is 32% of instances).
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

# sources
set parameters {}
foreach setting $::env(SYNTH_PARAMS) {
  lappend parameters -parameter $setting
}
read_rtl -top $top -ignore_assertions {*}$parameters {*}[read_lines $::env(SYNTH_FILES)]

# registers
# Registers keep their names and polarity, and constant or equal ones stay,
# so that equivalence and sign-off pair them one to one with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# constraints
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

# Instantiated clock gates stay even where an enable turns out constant.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates] > 0} {
  set_dont_touch $gates
}

synthesize -stages $out_dir/stages
write_hints $out_dir/hints

# reports
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_cell_usage -flat > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_check_types -violators > $out_dir/limits.txt
report_memories > $out_dir/memories.txt
write_register_record -flat $out_dir/registers.tsv

write_netlist -flat $::env(SYNTH_NETLIST)
