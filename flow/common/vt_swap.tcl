# Metal-only ECO on a routed, extracted database, with no metal either: pins
# over the slew limit and setup misses are mended by swapping cells to a
# faster threshold flavor of the same cell (R to L to SL). In the ASAP7
# library the flavors of a cell share their outline and pin shapes, which
# this script checks before each swap, so no cell moves and no wire
# changes; only the GDS is written again. A swap that leaves hold below its
# margin at either corner is undone.
#
# ECO_SOURCE_DIR     the routed round whose 6_final.odb and 6_final.spef are read
# ECO_SLEW_MARGIN    percent below its limit that a pin over it must reach
# ECO_SETUP_MARGIN   ps of setup slack that every endpoint must reach
# ECO_HOLD_MARGIN    ps of hold slack that no swap may go below
# ECO_SWAP_LIMIT     most swaps for setup (the round stops there)
# ECO_VT_HOOKS       a level's own scripts, sourced after the slew swaps
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE_DIR)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
# SPEF first, as sign-off reads them: the port budgets choose their reference
# register when the SDC is read
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SOURCE_DIR)/6_final.spef
}
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

set vs_slew_margin [expr {$::env(ECO_SLEW_MARGIN) / 100.0}]
set vs_setup_margin $::env(ECO_SETUP_MARGIN)
set vs_hold_margin $::env(ECO_HOLD_MARGIN)
set vs_swap_limit $::env(ECO_SWAP_LIMIT)

set vs_db [ord::get_db]
set vs_block [ord::get_db_block]
set vs_next {R L L SL}

proc vs_setup_slack {} {
  return [sta::time_sta_ui [sta::worst_slack_cmd max]]
}
proc vs_hold_slack {} {
  return [sta::time_sta_ui [sta::worst_slack_cmd min]]
}
puts [format "vt swap: before, setup %.2f ps, hold %.2f ps" [vs_setup_slack] [vs_hold_slack]]
# no swap takes hold below its margin, or below where it stands if that is less
set vs_hold_margin [expr {min($vs_hold_margin, [vs_hold_slack])}]

# the next flavor of an instance's master, faster (R to L to SL) or slower,
# if it has the same outline and the same pins at the same places; "" if none
set vs_steps [dict create faster {R L L SL} slower {SL L L R}]
proc vs_flavor {inst {way faster}} {
  global vs_db vs_steps
  set master [$inst getMaster]
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} [$master getName] -> base flavor]} {
    return ""
  }
  set next [dict get $vs_steps $way]
  if {![dict exists $next $flavor]} {
    return ""
  }
  set other_master [$vs_db findMaster ${base}_ASAP7_75t_[dict get $next $flavor]]
  if {$other_master eq "NULL" || [$other_master getWidth] != [$master getWidth] ||
      [$other_master getHeight] != [$master getHeight]} {
    return ""
  }
  foreach mterm [$master getMTerms] {
    set other [$other_master findMTerm [$mterm getName]]
    if {$other eq "NULL"} {
      return ""
    }
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set others {}
    foreach mpin [$other getMPins] {
      foreach box [$mpin getGeometry] {
        lappend others [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {[lsort $shapes] ne [lsort $others]} {
      return ""
    }
  }
  return $other_master
}

# swap, and undo when hold falls below its margin
set vs_count 0
set vs_refused [dict create]
proc vs_swap {inst reason {way faster}} {
  global vs_hold_margin vs_count vs_refused
  set faster [vs_flavor $inst $way]
  if {$faster eq ""} {
    return 0
  }
  set old [$inst getMaster]
  $inst swapMaster $faster
  if {[vs_hold_slack] < $vs_hold_margin} {
    $inst swapMaster $old
    dict set vs_refused [$inst getName] 1
    return 0
  }
  incr vs_count
  puts "vt swap: [$inst getName] [$old getName] to [$faster getName] ($reason)"
  return 1
}

# slew: each pin over its limit (Liberty's or the SDC's) has its driver
# swapped one flavor a round, until its slew lies the margin below the limit
# or no faster flavor is left
proc vs_slew_report {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set found [dict create]
  foreach {line pin limit} [regexp -all -inline -line {^(\S+)\s+([\d.]+)\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $text] {
    dict set found $pin $limit
  }
  return $found
}
proc vs_object {name} {
  set pattern [string map {[ \[ ] \]} $name]
  set pin [get_pins -quiet $pattern]
  if {[llength $pin] == 1} {
    return [list $pin [get_nets -of_objects $pin]]
  }
  # a port: the top's net of its name
  set port [get_ports $pattern]
  return [list $port [get_nets $pattern]]
}
set vs_watched [vs_slew_report]
dict for {name limit} $vs_watched {
  puts [format "vt swap: %s over the slew limit of %.0f ps" $name $limit]
}
for {set round 0} {$round < 3} {incr round} {
  set drivers [dict create]
  dict for {name limit} $vs_watched {
    lassign [vs_object $name] object net
    if {[get_property $object slew_max] < $limit * (1.0 - $vs_slew_margin)} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      dict set drivers [$inst getName] $inst
    }
  }
  set swapped 0
  dict for {name inst} $drivers {
    incr swapped [vs_swap $inst slew]
  }
  if {$swapped == 0} {
    break
  }
}
dict for {name limit} $vs_watched {
  lassign [vs_object $name] object net
  puts [format "vt swap: %s now at %.1f ps" $name [get_property $object slew_max]]
}

# a level's own swaps (ECO_VT_HOOKS), which may call vs_swap
if {[info exists ::env(ECO_VT_HOOKS)]} {
  foreach script $::env(ECO_VT_HOOKS) {
    source $script
  }
}

# setup: on the worst path, the data cell with the largest delay that has a
# faster flavor, one at a time
while {[vs_setup_slack] < $vs_setup_margin && $vs_count < $vs_swap_limit} {
  set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
  set best ""
  set best_delay -1
  set previous_arrival ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous_arrival ne "" && [get_property $pin direction] eq "output"} {
      set inst [[sta::sta_to_db_pin $pin] getInst]
      set delay [expr {$arrival - $previous_arrival}]
      if {![dict exists $vs_refused [$inst getName]] && ![[$inst getMaster] isSequential] &&
          [vs_flavor $inst] ne "" && $delay > $best_delay} {
        set best $inst
        set best_delay $delay
      }
    }
    set previous_arrival $arrival
  }
  if {$best eq ""} {
    puts "vt swap: no cell on the worst path can be swapped"
    break
  }
  if {![vs_swap $best setup]} {
    dict set vs_refused [$best getName] 1
  }
}

puts [format "vt swap: %d cells swapped, %d refused for hold; after, setup %.2f ps, hold %.2f ps, %d pins over the slew limit" \
  $vs_count [dict size $vs_refused] [vs_setup_slack] [vs_hold_slack] [dict size [vs_slew_report]]]

write_db $::env(RESULTS_DIR)/6_1_fill.odb
