# Second ECO round on the routed top (an ECO_PRE_TCL hook of eco.tcl): router
# markers at a lane's pins. Both
# detailed routes of the top (the first pass and the ECO's full route) left
# one short at lane 2's output pin ct_data[77]: the router came down from M7
# beside the pin, and the via's M6 landed in the lane's M6 obstruction
# (runs/gso_top_route.rst). For each short between a net and a lane on M6,
# M7 is blocked over the marker and the pin, the net loses its wires, and
# the router reaches the pin along M6 from outside the lane. The blockages are
# taken out again after the route.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m7 [[[ord::get_db] getTech] findLayer M7]

set report [open $::env(ECO_DRC_REPORT)]
set lines [split [read $report] "\n"]
close $report
set markers {}
set type ""
set srcs ""
foreach line $lines {
  if {[regexp {violation type: (\S+)} $line -> type]} {
    set srcs ""
  } elseif {[regexp {^\s*srcs:(.*)$} $line -> srcs]} {
  } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]} {
    lappend markers [list $type $srcs $x1 $y1 $x2 $y2 $layer]
  }
}
puts "short fix: [llength $markers] router markers in $::env(ECO_DRC_REPORT)"

set obstructions {}
set fixed 0
foreach marker $markers {
  lassign $marker type srcs x1 y1 x2 y2 layer
  if {$type ne "Short" || $layer ne "M6" || ![regexp {inst:(u_lane[0-9])} $srcs -> lane_name] ||
      ![regexp {net:(\S+)} $srcs -> net_name]} {
    error "short fix: a marker of another kind ($type on $layer: $srcs) has no fix here"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $net_name]]
  }
  if {$net eq "NULL"} {
    error "short fix: net $net_name not found"
  }
  # the lane pin of that net nearest the marker
  set box [list [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  set pin ""
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getName] eq $lane_name} {
      set pin $iterm
    }
  }
  if {$pin eq ""} {
    error "short fix: $net_name has no pin on $lane_name"
  }
  set pbox [$pin getBBox]
  set margin [expr {round(0.3 * $dbu)}]
  set ox1 [expr {min([lindex $box 0], [$pbox xMin]) - $margin}]
  set oy1 [expr {min([lindex $box 1], [$pbox yMin]) - $margin}]
  set ox2 [expr {max([lindex $box 2], [$pbox xMax]) + $margin}]
  set oy2 [expr {max([lindex $box 3], [$pbox yMax]) + $margin}]
  lappend obstructions [odb::dbObstruction_create $block $m7 $ox1 $oy1 $ox2 $oy2]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts [format "short fix: %s at %s/%s, M7 blocked over %.3f %.3f %.3f %.3f" [$net getName] $lane_name \
    [[$pin getMTerm] getName] [expr {$ox1 / double($dbu)}] [expr {$oy1 / double($dbu)}] \
    [expr {$ox2 / double($dbu)}] [expr {$oy2 / double($dbu)}]]
  incr fixed
}
if {$fixed == 0} {
  error "short fix: no marker to fix"
}
# eco.tcl takes the blockages out again once it has routed
lappend ::eco_obstructions {*}$obstructions
