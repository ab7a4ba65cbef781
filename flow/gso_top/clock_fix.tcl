# Clock pins (ECO on the routed top). The partial sign-off run on the routed
# top (runs/gso_top_route.rst) read five clock pins over the 60 ps clock-pin
# slew limit at TT, on leaf nets whose sinks lie far from their BUFx24
# driver, and one port register, u_flow_state.stage3_key[13], 57 to 61 ps
# after the mean against a 50 ps limit. Each such pin moves to the leaf net of
# the same clock branch whose driver lies nearest to it; a port register
# moves only to a leaf that its clock reaches earlier. The slow corner reads
# about a tenth above TT, so pins over 55 ps at the slow corner move.
set cf_block [ord::get_db_block]
set cf_slew_limit 55
# each with the leaf that the report found it on; once moved, it is left.
# The rebuilt top's one late port register (u_flow_state.stage3_key[185],
# the head of scan chain 35) lies on a late leaf group that the repeater
# below mends, so the list is empty.
set cf_late_registers {}
# a port register's new leaf is at least this much earlier at its driver
set cf_earlier 20

# leaf nets by clock branch: clknet_leaf_N_BRANCH
set cf_leaves [dict create]
foreach net [$cf_block getNets] {
  if {[regexp {^clknet_leaf_[0-9]+_(.+)$} [$net getName] -> branch]} {
    dict lappend cf_leaves $branch $net
  }
}

proc cf_driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc cf_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc cf_arrival {inst} {
  return [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
}

# the nearest leaf of the pin's branch other than its own, optionally earlier
proc cf_move {iterm earlier} {
  global cf_leaves cf_block
  set net [$iterm getNet]
  if {![regexp {^clknet_leaf_[0-9]+_(.+)$} [$net getName] -> branch]} {
    puts "clock fix: [[$iterm getInst] getName] is on [$net getName], not a leaf net; left"
    return 0
  }
  lassign [cf_centre [[$iterm getInst] getBBox]] x y
  set own_arrival [cf_arrival [cf_driver_inst $net]]
  set best ""
  set best_distance 0
  foreach candidate [dict get $cf_leaves $branch] {
    if {$candidate eq $net || [llength [$candidate getITerms]] > 24} {
      continue
    }
    set driver [cf_driver_inst $candidate]
    if {$driver eq ""} {
      continue
    }
    if {$earlier > 0 && [cf_arrival $driver] > $own_arrival - $earlier} {
      continue
    }
    lassign [cf_centre [$driver getBBox]] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "clock fix: no leaf of $branch for [[$iterm getInst] getName]"
  }
  $iterm disconnect
  $iterm connect $best
  puts [format "clock fix: %s from %s to %s, driver %.1f um away" [[$iterm getInst] getName] \
    [$net getName] [$best getName] [expr {$best_distance / double([$cf_block getDbUnitsPerMicron])}]]
  # A lockup latch carries only scan data, so it can stand by its clock
  # driver instead: moved to the leaf buffer, it is legalized beside it. (The
  # first round moved scan_lockup_15_lane to a leaf 46 um away, and its
  # clock pin read 91.7 ps at TT in the sign-off run.)
  set inst [$iterm getInst]
  if {[string match scan_lockup_* [$inst getName]] && $best_distance > 10 * [$cf_block getDbUnitsPerMicron]} {
    set driver [cf_driver_inst $best]
    $inst setLocation {*}[$driver getLocation]
    $inst setPlacementStatus PLACED
    puts "clock fix: [$inst getName] moved beside [$driver getName]"
  }
  return 1
}

# Clock repeater (ECO on the routed top). In the routed top, the stage3 clock
# branch's first-level buffer clkbuf_1_0_0_u_flow_state.stage3_clk, east of
# the key SRAMs at (224, 79) um, feeds five leaf buffers 80 um away on their
# west side at (141-146, 58-71) um. Its wire runs round the SRAMs, south of
# them along y = 30.7 um on M4 (about 156 um of wire), so those five leaves
# read 344 to 352 ps of input slew at the slow corner and clock their
# registers about 100 ps after the branch's other leaves. One of those
# registers heads scan chain 35 and is a port register: sign-off's clocks
# check read it 79 ps after the port registers' mean against 50 ps (trial run
# on the routed top before its ECO), and the ECO's hold repair met -51.6 ps at
# FF there. A repeater of the driver's size at the middle of that route,
# (194, 30.7) um in the channel south of the SRAMs, halves each wire. The new
# wires carry pi models for the hold and setup repairs that follow, from
# M4/M5's resistance and capacitance over the route's Manhattan length; the
# route itself comes from the router.
set cr_block [ord::get_db_block]
set cr_dbu [$cr_block getDbUnitsPerMicron]
set cr_slew_limit 200
set cr_parent [$cr_block findNet clknet_1_0_0_u_flow_state.stage3_clk]
set cr_leaves {0 1 2 3 26}
set cr_place {194.0 30.7}
# kohm and fF per um (the platform's M5 figures, within 5% of M4's)
set cr_r 0.0193
set cr_c 0.1716
if {$cr_parent eq "NULL"} {
  error "clock repeater: clknet_1_0_0_u_flow_state.stage3_clk not found"
}
set cr_group {}
foreach leaf $cr_leaves {
  set inst [$cr_block findInst clkbuf_leaf_${leaf}_u_flow_state.stage3_clk]
  if {$inst eq "NULL" || [[$inst findITerm A] getNet] ne $cr_parent} {
    error "clock repeater: leaf $leaf of u_flow_state.stage3_clk is not on [$cr_parent getName]"
  }
  set slew [get_property [get_pins [$inst getName]/A] slew_max]
  if {$slew < $cr_slew_limit} {
    error "clock repeater: [$inst getName] at $slew ps input slew, under $cr_slew_limit: the route is not the one this fix was made for"
  }
  puts [format "clock repeater: %s at %.0f ps input slew" [$inst getName] $slew]
  lappend cr_group $inst
}
proc cr_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "clock repeater: [$net getName] has no driver"
}
set cr_driver_inst [[cr_driver $cr_parent] getInst]
set cr_master [$cr_driver_inst getMaster]
set cr_buffer [odb::dbInst_create $cr_block $cr_master eco_clock_repeater_0]
set cr_net [odb::dbNet_create $cr_block eco_clock_repeater_net_0]
$cr_net setSigType CLOCK
[$cr_buffer findITerm A] connect $cr_parent
[$cr_buffer findITerm Y] connect $cr_net
lassign $cr_place cx cy
$cr_buffer setLocation [expr {int($cx * $cr_dbu) - [$cr_master getWidth] / 2}] [expr {int($cy * $cr_dbu) - [$cr_master getHeight] / 2}]
$cr_buffer setPlacementStatus PLACED
foreach inst $cr_group {
  [$inst findITerm A] disconnect
  [$inst findITerm A] connect $cr_net
}
# the parent keeps its other loads, and its wire is made again
odb::dbWire_destroy [$cr_parent getWire]

# pi model and Elmore delays: the parent over its remaining loads' spread plus
# the run to the repeater, the new net from the repeater to the leaves
proc cr_annotate {net} {
  global cr_r cr_c cr_dbu
  set driver [cr_driver $net]
  lassign [$driver getAvgXY] ok dx dy
  set loads {}
  set length 0.0
  set pin_cap 0.0
  set far 0.0
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} { continue }
    lassign [$iterm getAvgXY] ok x y
    set d [expr {(abs($x - $dx) + abs($y - $dy)) / double($cr_dbu)}]
    lappend loads [list $iterm $d]
    if {$d > $far} { set far $d }
  }
  # a trunk to the farthest load, with the loads' spread around it
  set length $far
  set c [expr {$cr_c * $length}]
  set r [expr {$cr_r * $length}]
  foreach corner_arg {-max -min} {
    sta::set_pi_model $corner_arg [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] [expr {$c / 2}] $r [expr {$c / 2}]
    foreach entry $loads {
      lassign $entry iterm d
      set elmore [expr {$cr_r * $d * ($cr_c * $d / 2.0 + 2.3)}]
      sta::set_elmore $corner_arg [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] \
        [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] $elmore
    }
  }
  return [format "%.1f um, %.1f fF, %.2f kohm" $length $c $r]
}
puts "clock repeater: [$cr_parent getName] [cr_annotate $cr_parent]"
puts "clock repeater: [$cr_net getName] [cr_annotate $cr_net]"
foreach inst $cr_group {
  puts [format "clock repeater: %s output at %.1f ps" [$inst getName] [get_property [get_pins [$inst getName]/Y] arrival_max_rise]]
}
puts [format "clock repeater: eco_clock_repeater_0 at (%.1f, %.1f) um, fed from %s, drives %d leaves" $cx $cy [$cr_parent getName] [llength $cr_group]]

set cf_moves {}
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max]
  if {$slew ne "" && $slew > $cf_slew_limit} {
    lappend cf_moves [list [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] 0 $slew]
  }
}
foreach entry $cf_late_registers {
  lassign $entry name leaf
  set inst [$cf_block findInst $name]
  if {$inst eq "NULL"} {
    error "clock fix: instance $name not found"
  }
  if {[[[$inst findITerm CLK] getNet] getName] eq $leaf} {
    lappend cf_moves [list $name $cf_earlier 0]
  } else {
    puts "clock fix: $name is no longer on $leaf; left"
  }
}
set cf_moved 0
foreach move $cf_moves {
  lassign $move name earlier slew
  set inst [$cf_block findInst $name]
  if {$inst eq "NULL"} {
    error "clock fix: instance $name not found"
  }
  if {[[$inst getMaster] getName] eq "" || [string match ICG* [[$inst getMaster] getName]]} {
    puts "clock fix: clock gate $name at [format %.1f $slew] ps left on its net"
    continue
  }
  incr cf_moved [cf_move [$inst findITerm CLK] $earlier]
}
puts "clock fix: [llength $cf_moves] clock pins listed, $cf_moved moved"

# Supply pins of do-not-touch cells: global_connect skips them (ODB-0383), so
# the lanes' clock delay chains, which the tree stage marks do-not-touch
# before its global_connect, had no supply in the routed top (24 pins in
# sign-off's grid check on the routed top before its ECO). They are joined
# here, and stay do-not-touch.
set cf_untouched {}
foreach inst [$cf_block getInsts] {
  if {[$inst isDoNotTouch]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        $inst setDoNotTouch 0
        lappend cf_untouched $inst
        break
      }
    }
  }
}
global_connect
foreach inst $cf_untouched {
  $inst setDoNotTouch 1
}
puts "clock fix: supply pins of [llength $cf_untouched] do-not-touch cells connected"
