# SRAM clock pins join the nearest leaf of the register tree, so that an SRAM
# is clocked with the registers around it. The walk goes down buffers only, so
# that no pin lands on an inverted clock, and skips the builder's dummy loads.
proc tree_nets {root} {
  set registers {}
  set macros {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set flops 0
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set inst [$pin getInst]
      set master [$inst getMaster]
      if {[regexp {^(BUF|HB)} [$master getName]] && ![string match clkload* [$inst getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      } elseif {[regexp {^(SDF|DFF|ASYNC_DFF)} [$master getName]]} {
        incr flops
      }
    }
    if {$flops > 0} {
      lappend registers $net
    }
    if {$flops == 0} {
      lappend macros $net
    }
  }
  return [list $registers $macros]
}

proc driver_location {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getAvgXY]
    }
  }
  return {}
}

proc nearest_leaf {pin leaves} {
  lassign [$pin getAvgXY] found pin_x pin_y
  set best {}
  set best_distance -1
  foreach leaf $leaves {
    set location [driver_location $leaf]
    if {[llength $location] != 3 || ![lindex $location 0]} {
      continue
    }
    set distance [expr {abs([lindex $location 1] - $pin_x) + abs([lindex $location 2] - $pin_y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [tree_nets [$block findNet core_clk]] register_leaves gate_nets
if {[llength $register_leaves] == 0} {
  error "clock: no register leaf found under core_clk"
}

# SRAM clock pins
foreach entry $::sram_clock_pins {
  lassign $entry inst_name net_name
  if {$net_name ne "core_clk"} {
    error "clock sram: $inst_name was on $net_name, not on core_clk"
  }
  set pin [[$block findInst $inst_name] findITerm clk]
  lassign [nearest_leaf $pin $register_leaves] leaf distance
  $pin connect $leaf
  puts [format "clock sram: %s on %s, driver %.1f um away" $inst_name [$leaf getName] \
    [expr {double($distance) / $dbu}]]
}

# lanes
# A lane hangs on the clock port's own net, whose long wires are buffered,
# and a chain of small buffers at its pin delays it to its due time.
foreach entry $::lane_clock_pins {
  lassign $entry inst_name net_name
  [[$block findInst $inst_name] findITerm core_clk] connect [$block findNet $net_name]
}
estimate_parasitics -placement
repair_clock_nets
puts "clock: [llength $::lane_clock_pins] lane clock pins on the clock port's net"
# the repair's buffers legalized before the lanes are measured
detailed_placement

# lane clock balance
# Every chain is balanced a second time, because a chain's first buffer
# shares its feed with the lanes balanced after it (lanes 0 and 1 read about
# 25 ps early at SS once all four chains stood, in the previous top).
source $::env(BLOCK_DIR)/lane_balance.tcl
estimate_parasitics -placement
set lanes [lmap entry $::lane_clock_pins {lindex $entry 0}]
balance_due

# the lanes' own arcs are left out while their pins are measured, so that a
# change at a pin does not time the top's logic again
set_disable_timing [get_cells $lanes]
set chains [dict create]
foreach lane $lanes {
  dict set chains $lane [balance_chain $lane {}]
}
foreach lane $lanes {
  dict set chains $lane [balance_chain $lane [dict get $chains $lane]]
}
unset_disable_timing [get_cells $lanes]

# chains untouchable from here, supplies first, since global_connect skips
# do-not-touch cells (ODB-0383)
global_connect
dict for {lane buffers} $chains {
  foreach buffer $buffers {
    $buffer setDoNotTouch 1
  }
}

source $::env(BLOCK_DIR)/scan_reorder.tcl

# port budgets follow the tree, so the SDC is read again once it is built and
# before any repair; ORFS has unset SDC_FILE by now
read_sdc $::env(TOP_SDC_FILE)
estimate_parasitics -placement
report_clock_latency -include_internal_latency

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect

# lanes after repair and legalization
estimate_parasitics -placement
dict for {lane buffers} $chains {
  balance_report $lane $buffers
}

source $::env(BLOCK_DIR)/clock_repeater.tcl
