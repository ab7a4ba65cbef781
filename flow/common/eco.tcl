source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE_DIR)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
# The port budgets take the register nearest the mean clock arrival as their
# reference when the SDC is read, so sign-off reads the SDC after the SPEF.
# Read before it, the top's port paths were 7 ps better in hold and 10 ps worse
# in setup than in sign-off (runs/gso_top_hold_recovery.rst). The lane's ECO
# keeps the old order (ECO_SDC_AFTER_SPEF unset), so that it rebuilds release
# 1.0's lane.
if {[info exists ::env(ECO_SDC_AFTER_SPEF)] && $::env(ECO_SDC_AFTER_SPEF)} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SOURCE_DIR)/6_final.spef
  }
  read_sdc $::env(FLOW_SDC_FILE)
} else {
  read_sdc $::env(FLOW_SDC_FILE)
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SOURCE_DIR)/6_final.spef
  }
}
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2

# only new and resized cells may move
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental

# eco.tcl reads the database directly, not through ORFS's load_design, so a
# level's dont-use list comes from its make rule (ECO_DONT_USE)
if {[info exists ::env(ECO_DONT_USE)]} {
  set_dont_use $::env(ECO_DONT_USE)
}

# a block's own edits to the routed database (ECO_PRE_TCL) come first
if {[info exists ::env(ECO_PRE_TCL)]} {
  foreach script $::env(ECO_PRE_TCL) {
    source $script
  }
}

# The lane's scan ports are stitched after the flow buffers the ports, so
# they get their buffers here. The top's stitching buffers its own ports, and
# its ECO sets ECO_SCAN_PORT_BUFFERS to 0, since this test would put a BUFx2
# in front of the buffers that repair gave scan_en.
set port_buffers 0
set buffer_scan_ports [expr {![info exists ::env(ECO_SCAN_PORT_BUFFERS)] || $::env(ECO_SCAN_PORT_BUFFERS)}]
foreach bterm [$block getBTerms] {
  if {!$buffer_scan_ports || ![string match scan_* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set buffered 0
  foreach pin [$net getITerms] {
    if {[regexp {^BUF} [[[$pin getInst] getMaster] getName]] && [llength [$net getITerms]] == 1} {
      set buffered 1
    }
  }
  if {!$buffered} {
    # names given, since the tool's own naming crashes on this database
    insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R \
      -buffer_name scan_port_buffer_$port_buffers -net_name scan_port_net_$port_buffers
    incr port_buffers
  }
}
puts "eco: $port_buffers scan ports buffered"
# slew and capacitance: the routed top read 89 pins over the 320 ps slew limit
# at SS in a sign-off run (runs/gso_top_route.rst), which no stage after the
# tree repairs
if {[info exists ::env(ECO_DESIGN_MARGIN)]} {
  repair_design -slew_margin $::env(ECO_DESIGN_MARGIN) -cap_margin $::env(ECO_DESIGN_MARGIN)
} else {
  repair_design
}
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    lappend changed $inst
  } elseif {![$inst isFixed]} {
    $inst setPlacementStatus LOCKED
  }
}
# new and resized cells keep a site from their neighbours, so that the rows of
# unchanged cells keep the pin access that the router computed for them
# (abutting cells had left a pin without an access point, DRT-1231)
foreach inst $changed {
  dpl::set_padding_inst $inst 1 1
}
detailed_placement
foreach inst $changed {
  dpl::set_padding_inst $inst 0 0
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# nets of new, resized or moved cells lose their wires and are routed again
set nets [dict create]
foreach inst $changed {
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
# so do the nets of unchanged cells that abut a changed one in its row: a new
# neighbour can take the access that their pins' wires used (DRT-1231)
set rows [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    dict lappend rows [[$inst getBBox] yMin] $inst
  }
}
set reach [expr {[$block getDbUnitsPerMicron] / 2}]
set neighbours 0
foreach inst $changed {
  set box [$inst getBBox]
  if {![dict exists $rows [$box yMin]]} {
    continue
  }
  foreach other [dict get $rows [$box yMin]] {
    set obox [$other getBBox]
    if {$other eq $inst || [$obox xMax] < [$box xMin] - $reach || [$obox xMin] > [$box xMax] + $reach} {
      continue
    }
    foreach pin [$other getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND} &&
          ![dict exists $nets [$net getName]]} {
        dict set nets [$net getName] $net
        incr neighbours
      }
    }
  }
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: $neighbours nets of cells beside changed ones freed"
# nets that the source's detailed route left with a violation (ECO_DRC_REPORT,
# the router's report) are routed again too
set drc_nets 0
set drc_reports {}
if {[info exists ::env(ECO_DRC_REPORT)] && $::env(ECO_DRC_REPORT) ne ""} {
  lappend drc_reports $::env(ECO_DRC_REPORT)
}
# a marker against a macro's obstruction also frees the nets of that macro's
# pins within 2 um of it, so that the router can take another access
proc eco_pin_neighbours {block inst_name box} {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    return {}
  }
  set dbu [$block getDbUnitsPerMicron]
  lassign [lmap v $box {expr {round($v * $dbu)}}] x1 y1 x2 y2
  set reach [expr {2 * $dbu}]
  set names {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin xMax] >= $x1 - $reach && [$pin xMin] <= $x2 + $reach &&
        [$pin yMax] >= $y1 - $reach && [$pin yMin] <= $y2 + $reach} {
      lappend names [$net getName]
    }
  }
  return $names
}

foreach drc_report $drc_reports {
  set report [open $drc_report]
  set marker_names {}
  set marker_insts {}
  foreach line [split [read $report] "\n"] {
    if {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
      foreach inst_name $marker_insts {
        lappend marker_names {*}[eco_pin_neighbours $block $inst_name [list $x1 $y1 $x2 $y2]]
      }
      set marker_insts {}
    }
    if {![regexp {^\s*srcs:} $line]} {
      continue
    }
    set marker_insts [lmap src [regexp -all -inline {inst:\S+} $line] {string range $src 5 end}]
    lappend marker_names {*}[lmap src [regexp -all -inline {net:\S+} $line] {string range $src 4 end}]
  }
  close $report
  foreach name [lsort -unique $marker_names] {
    # the report gives the database's name, escaped brackets included
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      error "eco: net $name of $drc_report not found"
    }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {![dict exists $nets [$net getName]]} {
      dict set nets [$net getName] $net
      incr drc_nets
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}
puts "eco: [llength $changed] cells changed, [dict size $nets] nets rerouted, $drc_nets of them for the source's route violations"
global_route -end_incremental
# ECO_REROUTE_ALL = 1: every signal net loses its wires and the router starts
# from the guides alone. On the top, routes that kept the other nets' wires
# stopped on DRT-1231 at pins of unchanged flops, in the middle of the
# router's repair rounds (runs/gso_top_route.rst).
if {[info exists ::env(ECO_REROUTE_ALL)] && $::env(ECO_REROUTE_ALL) eq "1"} {
  set all_nets 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr all_nets
    }
  }
  puts "eco: every signal net's wires removed ($all_nets nets)"
}
# the edited, placed database before routing, for a look at a route that stops
write_db $::env(RESULTS_DIR)/6_eco_placed.odb
set route_end_iter 64
if {[info exists ::env(ECO_ROUTE_END_ITER)]} {
  set route_end_iter $::env(ECO_ROUTE_END_ITER)
}

# the router can stop on a pin that it finds without an access point
# (DRT-1231), on a net that the ECO did not touch. That net and the nets of the
# cells within 1 um of the pin lose their wires, and the route runs again.
set attempts 0
# The error's own text is only its code, so the pin is read from the run's log.
while {[catch {detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -droute_end_iter $route_end_iter -verbose 1} err]} {
  incr attempts
  set message ""
  set stem 6_eco
  if {[info exists ::env(RUN_LOG_NAME_STEM)]} {
    set stem $::env(RUN_LOG_NAME_STEM)
  }
  set log_name $::env(LOG_DIR)/$stem.log
  if {$err eq "DRT-1231" && [file exists $log_name]} {
    set log [open $log_name]
    foreach line [split [read $log] "\n"] {
      if {[string match "*DRT-1231*" $line]} {
        set message $line
      }
    }
    close $log
  }
  if {$attempts > 3 || ![regexp {Pin (\S+)/(\S+) does not have access point} $message -> inst_name pin_name]} {
    error $err
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: instance $inst_name of '$err' not found"
  }
  set box [$inst getBBox]
  set reach [expr {[$block getDbUnitsPerMicron]}]
  set freed [dict create]
  foreach other [$block getInsts] {
    set obox [$other getBBox]
    if {[$obox xMax] < [$box xMin] - $reach || [$obox xMin] > [$box xMax] + $reach ||
        [$obox yMax] < [$box yMin] - $reach || [$obox yMin] > [$box yMax] + $reach} {
      continue
    }
    foreach pin [$other getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set freed [$net getName] $net
      }
    }
  }
  global_route -start_incremental
  dict for {name net} $freed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  puts "eco: route stopped at $inst_name/$pin_name without an access point; [dict size $freed] nets near it freed, attempt [expr {$attempts + 1}]"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
