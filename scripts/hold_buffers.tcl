# hold buffer census of a routed top: each repair buffer (hold*) by the stage
# that inserted it and by the endpoint group that its chain serves
#   DESIGN_ODB   the layout to count
#   LIST_FILE    if set, only the names of the hold buffers are written there
#   STAGE_LISTS  pairs of stage name and a file of the hold buffers present
#                after that stage, in flow order
#   CENSUS_FILE  one line per buffer: name, stage, group, detail, cell
# openroad -no_init -exit scripts/hold_buffers.tcl

if {[info exists ::env(LIST_FILE)]} {
  read_db $::env(DESIGN_ODB)
  set list [open $::env(LIST_FILE) w]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      puts $list [$inst getName]
    }
  }
  close $list
  exit
}

foreach lib [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_{R,L,SL}VT_FF_nldm_*.lib*] {
  read_liberty $lib
}
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib
read_liberty $::env(LANE_LIB)
read_db $::env(DESIGN_ODB)
set block [ord::get_db_block]

# stage of each buffer: the first list that holds it
set stage_of [dict create]
foreach {stage file} $::env(STAGE_LISTS) {
  set handle [open $file]
  foreach name [split [read $handle] "\n"] {
    if {$name ne "" && ![dict exists $stage_of $name]} {
      dict set stage_of $name $stage
    }
  }
  close $handle
}

proc is_hold {inst} {
  string match hold* [$inst getName]
}

# pins that a chain of hold buffers ends on
proc chain_sinks {inst} {
  set sinks {}
  set net [[$inst findITerm Y] getNet]
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      continue
    }
    set load [$pin getInst]
    if {[is_hold $load]} {
      lappend sinks {*}[chain_sinks $load]
    } else {
      lappend sinks [list pin [$load getName] [[$pin getMTerm] getName] [[$load getMaster] getName]]
    }
  }
  foreach port [$net getBTerms] {
    lappend sinks [list port [$port getName]]
  }
  return $sinks
}

# driver of the chain's first buffer
proc chain_driver {inst} {
  set net [[$inst findITerm A] getNet]
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set driver [$pin getInst]
      if {[is_hold $driver]} {
        return [chain_driver $driver]
      }
      return [list pin [$driver getName] [[$pin getMTerm] getName] [[$driver getMaster] getName]]
    }
  }
  foreach port [$net getBTerms] {
    return [list port [$port getName]]
  }
  return [list none]
}

proc crossing_name {name} {
  regexp {^(u_reg_port\.u_front|u_tap|u_core_reset|u_reg_reset|reg_|tms|tdi|tck|trst_n|core_rst_n|reg_rst_n)} $name
}

# startpoints behind a combinational driver
proc start_names {inst_name} {
  set inst [sta::find_instance $inst_name]
  set names {}
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    foreach start [get_fanin -to $pin -startpoints_only -flat] {
      lappend names [get_full_name $start]
    }
  }
  return $names
}

set sequential {^(SDF|DFF|DHL|DLL|ICG|fakeram|gso_lane)}

# a sink on a gate stands for the endpoints behind it
proc endpoint_sinks {sinks} {
  global sequential
  set found {}
  foreach sink $sinks {
    lassign $sink kind name pin master
    if {$kind ne "pin" || [regexp $sequential $master]} {
      lappend found $sink
      continue
    }
    foreach end [get_fanout -from [sta::find_pin $name/$pin] -endpoints_only -flat] {
      if {[get_property $end is_port]} {
        lappend found [list port [get_full_name $end]]
      } else {
        set inst [$end instance]
        lappend found [list pin [get_full_name $inst] [get_property $end lib_pin_name] [get_property $inst ref_name]]
      }
    }
  }
  return $found
}

proc group_of {driver sinks} {
  global sequential
  set sinks [endpoint_sinks $sinks]
  # sinks first: scan, lane pins, SRAM pins, ports
  foreach sink $sinks {
    lassign $sink kind name pin master
    if {$kind eq "port" && [string match scan_out* $name]} {
      return [list scan "scan out"]
    }
    if {$kind eq "pin" && ($pin eq "SI" || [string match scan_lockup_* $name] ||
        ($master eq "gso_lane" && [string match scan_in* $pin]))} {
      return [list scan "shift path"]
    }
  }
  foreach sink $sinks {
    lassign $sink kind name pin master
    if {$kind eq "pin" && $master eq "gso_lane"} {
      regsub {\[[0-9]+\]$} $pin {} base
      return [list lane_inputs $base]
    }
  }
  foreach sink $sinks {
    lassign $sink kind name pin master
    if {$kind eq "pin" && [string match fakeram* $master]} {
      regsub {_in\[[0-9]+\]$|\[[0-9]+\]$} $pin {} base
      return [list sram_pins $base]
    }
  }
  foreach sink $sinks {
    lassign $sink kind name
    if {$kind eq "port"} {
      return [list output_ports $name]
    }
  }

  # then the start of the path
  set starts {}
  lassign $driver kind name pin master
  if {$kind eq "port"} {
    set starts [list $name]
  } elseif {$kind eq "pin" && [regexp $sequential $master]} {
    set starts [list $name/$pin]
  } elseif {$kind eq "pin"} {
    set starts [start_names $name]
  }
  foreach start $starts {
    if {[string match u_lane* $start]} {
      return [list lane_outputs [lindex [split $start /] 0]]
    }
  }
  foreach start $starts {
    if {[regexp {^(scan_en|test_mode|scan_in)} $start]} {
      return [list scan "scan input"]
    }
  }
  foreach start $starts {
    if {[crossing_name $start]} {
      regsub {[\[/.].*$} $start {} base
      return [list crossings $base]
    }
  }
  foreach start $starts {
    if {[llength [get_ports -quiet $start]]} {
      regsub {\[[0-9]+\]$} $start {} base
      return [list input_ports $base]
    }
  }
  foreach start $starts {
    if {[string match *fakeram* [get_property [get_cells -quiet [lindex [split $start /] 0]] ref_name]]} {
      return [list sram_outputs [lindex [split $start /] 0]]
    }
  }
  # end group by the capturing register's unit
  foreach sink $sinks {
    lassign $sink kind name pin master
    if {[crossing_name $name]} {
      regsub {[\[/.].*$} $name {} base
      return [list crossings $base]
    }
    regsub {\..*$} $name {} unit
    return [list register $unit]
  }
  return [list other ""]
}

set census [open $::env(CENSUS_FILE) w]
set totals [dict create]
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  set name [$inst getName]
  set stage [expr {[dict exists $stage_of $name] ? [dict get $stage_of $name] : "final"}]
  lassign [group_of [chain_driver $inst] [chain_sinks $inst]] group detail
  puts $census [join [list $name $stage $group $detail [[$inst getMaster] getName]] \t]
  dict incr totals "$stage $group"
}
close $census
dict for {key count} $totals {
  puts "hold census: $key $count"
}
