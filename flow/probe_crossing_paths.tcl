# Launch flops of the paths between the clocks into the register port's capture pins
# env: ODB, SPEF, SDC (with from_reg and from_core naming the launch flops), MACRO_LIBS

set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [glob $platform/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] 0]
  }
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
set ::clock_tree_built 1
source $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

foreach {clock capture named} {reg_clk into_core from_reg clk into_reg from_core} {
  set names {}
  foreach cell [set $named] {
    dict set names [get_full_name $cell] 1
  }
  foreach side {max min} {
    set starts {}
    set ends {}
    set outside {}
    foreach path [find_timing_paths -path_delay $side -from [get_clocks $clock] -to [set $capture] \
        -group_path_count 100000 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
      set cell [get_full_name [[get_property $path startpoint] instance]]
      dict set starts $cell 1
      dict set ends [get_full_name [$path pin]] 1
      if {![dict exists $names $cell]} {
        dict set outside $cell 1
      }
    }
    puts "$clock to $capture $side: [dict size $ends] endpoints, [dict size $starts] launch flops,\
      [dict size $names] named, [dict size $outside] not named [dict keys $outside]"
  }
}
