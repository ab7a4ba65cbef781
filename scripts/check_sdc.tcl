set design $::env(HANDOFF_DESIGN)
set corner $::env(HANDOFF_CORNER)
set sdc $::env(HANDOFF_SDC)
set label "$design [string range [file rootname [file tail $sdc]] [string length ${design}_] end] $corner"

# liberty and netlist
set list [open $::env(HANDOFF_LIBERTY)]
foreach file [read $list] {
  read_liberty $file
}
close $list
read_verilog $::env(HANDOFF_NETLIST)
link_design $design

# Every message while the SDC is read fails the check, so that a command that
# errors or matches nothing is caught as well as a changed value.
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set messages [string trim [sta::redirect_string_end]]
set faults {}
if {$failed} {
  lappend faults "read_sdc stopped: $message"
}
foreach line [split $messages "\n"] {
  if {[string trim $line] ne ""} {
    lappend faults "read_sdc: $line"
  }
}

read_spef $::env(HANDOFF_SPEF)
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# worst slack against the writing session's
set file [open $::env(HANDOFF_FIGURES)]
set written {}
foreach line [split [read $file] "\n"] {
  if {[llength $line] == 3} {
    dict set written [lindex $line 0] [lrange $line 1 2]
  }
}
close $file
if {![dict exists $written $corner]} {
  error "check sdc: $::env(HANDOFF_FIGURES) has no figures for $corner"
}
lassign [dict get $written $corner] written_setup written_hold
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "check sdc: %s setup %.2f ps (written %.2f) hold %.2f ps (written %.2f)" \
  $label $setup $written_setup $hold $written_hold]
set tolerance 1.0
if {abs($setup - $written_setup) > $tolerance} {
  lappend faults [format "setup %.2f ps differs from the writing session's %.2f ps" $setup $written_setup]
}
if {abs($hold - $written_hold) > $tolerance} {
  lappend faults [format "hold %.2f ps differs from the writing session's %.2f ps" $hold $written_hold]
}

foreach fault $faults {
  puts "check sdc: $label FAIL $fault"
}
if {[llength $faults]} {
  exit 1
}
puts "check sdc: $label pass"
