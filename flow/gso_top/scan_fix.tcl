# Scan chain ends (ECO on the routed top). A chain must not leave the top on
# a synchronizer's first stage, but the top's stitching (scan.tcl) ended chain
# 4's top segment on u_reg_port.u_core.cap_address[0], a core_clk register
# whose D comes from a reg_clk register (make scan-shift-top on the routed
# top, runs/gso_top_route.rst). Where the flop ahead of a lane's lockup latch
# is such a stage, the nearest flop of the same clock ahead of it that is not
# one moves to the segment's end; neither the chain's length nor its
# inversion changes.
set sf_block [ord::get_db_block]

source $::env(COMMON_DIR)/clock_root.tcl

proc sf_register {inst} {
  return [regexp {^(SDFH|DFF|DLL|ASYNC)} [[$inst getMaster] getName]]
}

# a synchronizer's first stage as the scan shift check reads it: a register
# named stage1 inside a synchronizer, or one whose D cone, followed back
# through logic to registers, holds a register of another clock
proc sf_crossing {inst} {
  if {[regexp {(^|\.)\w*sync\w*\.stage1(\W|$)} [$inst getName]]} {
    return 1
  }
  set own [clock_root [$inst findITerm CLK]]
  set pending [list [[$inst findITerm D] getNet]]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set driver [clock_driver $net]
    if {$driver eq ""} {
      continue
    }
    set source [$driver getInst]
    if {[sf_register $source]} {
      if {[clock_root [$source findITerm CLK]] ne $own} {
        return 1
      }
      continue
    }
    if {[[$source getMaster] isBlock]} {
      continue
    }
    foreach pin [$source getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend pending [$pin getNet]
      }
    }
  }
  return 0
}

set sf_swaps 0
set sf_checked 0
foreach lockup [$sf_block getInsts] {
  if {![string match scan_lockup_*_lane [$lockup getName]]} {
    continue
  }
  incr sf_checked
  set d_pin [$lockup findITerm D]
  set last_net [$d_pin getNet]
  set last [[clock_driver $last_net] getInst]
  if {![string match SDFH* [[$last getMaster] getName]] || ![sf_crossing $last]} {
    continue
  }
  # back along the chain to the nearest flop that is no first stage
  set run [list $last]
  set first $last
  while 1 {
    set into [[$first findITerm SI] getNet]
    set previous [clock_driver $into]
    if {$previous eq "" || ![string match SDFH* [[[$previous getInst] getMaster] getName]] ||
        [clock_root [[$previous getInst] findITerm CLK]] ne [clock_root [$last findITerm CLK]]} {
      error "scan fix: no flop of [$last getName]'s clock ahead of [$first getName] can end the segment"
    }
    set previous [$previous getInst]
    if {![sf_crossing $previous]} {
      break
    }
    set first $previous
    lappend run $first
  }
  # the chain ... -> previous -> first ... last -> lockup becomes
  # ... -> first ... last -> previous -> lockup
  set ahead_net [[$previous findITerm SI] getNet]
  set previous_net [[$previous findITerm QN] getNet]
  [$previous findITerm SI] disconnect
  [$first findITerm SI] disconnect
  $d_pin disconnect
  [$first findITerm SI] connect $ahead_net
  [$previous findITerm SI] connect $last_net
  $d_pin connect $previous_net
  puts "scan fix: [$previous getName] moves behind [llength $run] first stages to end the segment at [$lockup getName]"
  incr sf_swaps
}
puts "scan fix: $sf_checked segment ends checked, $sf_swaps moved"
if {$sf_checked != 64} {
  error "scan fix: $sf_checked lane lockup latches, 64 expected"
}
