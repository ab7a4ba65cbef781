# Last timing report of a level, read as sign-off reads it: one corner and one
# mode a session, the kit's Liberty with the clock-gate condition taken out
# (as in flat timing and the hand-off), the final extraction before the SDC,
# so that the port budgets take their reference register from the extracted
# tree, and again after it.
#   REPORT_LIBERTY   a file that lists the corner's Liberty files
#   REPORT_ODB       the final database
#   REPORT_SPEF      its extraction
#   REPORT_SDC       the level's constraints
#   SIGNOFF_MODE     func, shift, capture or mbist
#   REPORT_CORNER    the corner's name in the report lines
#   REPORT_FILE      worst paths of each group, in full
set list [open $::env(REPORT_LIBERTY)]
foreach file [read $list] {
  read_liberty $file
}
close $list
read_db $::env(REPORT_ODB)
read_spef $::env(REPORT_SPEF)
set ::clock_tree_built 1
source $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $::env(REPORT_SPEF)

set corner $::env(REPORT_CORNER)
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
