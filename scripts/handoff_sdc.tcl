set corners $::env(HANDOFF_CORNERS)
set mode $::env(HANDOFF_MODE)

# liberty, one scene per corner
define_corners {*}$corners
foreach corner $corners {
  set list [open $::env(HANDOFF_LIBERTY_$corner)]
  foreach file [read $list] {
    read_liberty -corner $corner $file
  }
  close $list
}

# final layout and its extraction
read_db $::env(HANDOFF_ODB)
proc read_parasitics {} {
  foreach corner $::env(HANDOFF_CORNERS) {
    read_spef -corner $corner $::env(HANDOFF_SPEF)
  }
}
read_parasitics

# constraints of the mode, loaded as sign-off loads them
# With all corners in one session the port budgets refer to the register
# nearest the mean clock arrival at every corner, so that one file serves
# them all.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
source $::env(HANDOFF_CONSTRAINTS)
set_propagated_clock [all_clocks]
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The port budgets asked for clock arrivals while the constraints were read,
# and the timer keeps each net's reduced parasitics from that first update on,
# so the parasitics are read again, as sign-off does.
read_parasitics

# worst slack at each corner, for the read-back check
set figures [open $::env(HANDOFF_FIGURES) w]
foreach corner $corners {
  set scene [sta::find_scene $corner]
  set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
  set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
  puts $figures [format "%s %.4f %.4f" $corner $setup $hold]
  puts [format "handoff sdc: %s %s %s setup %.2f ps hold %.2f ps" $::env(HANDOFF_DESIGN) $mode $corner $setup $hold]
}
close $figures

# SDC
# write_sdc states no units, so the file opens with the session's own, which
# are the kit's Liberty units.
if {abs([sta::unit_scale time] / 1e-12 - 1) > 1e-6 || abs([sta::unit_scale capacitance] / 1e-15 - 1) > 1e-6} {
  error "handoff sdc: the session's units are not ps and fF"
}
set body $::env(HANDOFF_OUT).body
write_sdc -no_timestamp -digits 4 $body
set input [open $body]
set text [read $input]
close $input
file delete $body
set output [open $::env(HANDOFF_OUT) w]
puts $output "set_units -time ps -capacitance fF"
puts -nonewline $output $text
close $output
puts "handoff sdc: wrote [file tail $::env(HANDOFF_OUT)]"
