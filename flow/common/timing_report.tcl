# Last timing report of a level, read as sign-off reads it: one corner and one
# mode a session, the final extraction first and the SDC after it, so that the
# port budgets take their reference register from the extracted tree.
#   REPORT_SOURCE_DIR  the final stage's results (6_final.odb, 6_final.spef)
#   SIGNOFF_MODE       func, shift, capture or mbist
#   REPORT_FILE        worst paths of each group, in full
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_SOURCE_DIR)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
read_spef $::env(REPORT_SOURCE_DIR)/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

set corner [lindex $::env(CORNERS) 0]
set mode $::env(SIGNOFF_MODE)
foreach {side check} {max setup min hold} {
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set group [get_name [get_property $end endpoint_clock]]
    if {[$end is_path_delay]} {
      set group "path_delay"
    }
    puts [format "timing report: %s %s %s %s %.1f ps %s from %s" $mode $corner $check $group \
      [sta::time_sta_ui [$end slack]] [get_full_name [get_property $end endpoint]] \
      [get_full_name [get_property $end startpoint]]]
  }
}
report_checks -path_delay min_max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $::env(REPORT_FILE)
