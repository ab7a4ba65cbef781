# Threshold-flavor stage (flow/common/vt_swap.tcl): each lane's clock against
# the top registers that face it, on the routed and extracted top.
#
# The tree stage and the ECO round balance each lane's clock pin against the
# mean over all the top's core_clk registers, with the chain's wires as
# estimates. Flat, the port registers inside lanes 0 and 2 then sat 51.6 and
# 52.7 ps after the mean of the top registers on the other side of their
# ports at SS, against the 50 ps limit (Moroni-GSO design review, C24):
# those top registers were clocked 15.8 to 17.6 ps before the top's mean,
# and the lanes' pins read 5 to 7 ps later in the final extraction than in
# the ECO's estimate.
#
# Here the lane's mean register latency (its view's figure, added to the
# arrival at its pin on the extracted wires) is set against the mean clock
# arrival of the top registers that face the lane: those that start paths
# into the lane's inputs and those that end paths from its outputs. While a
# lane stands more than lc_target ps after them at the slow corner, its
# chain buffer whose faster flavor brings that offset nearest the target is
# swapped. Flat, the lane's port registers lie up to about 20 ps after the
# lane's mean and the boundary skew read 23.5 to 24.2 ps above this offset
# on the lanes whose pins are driven by a BUFx8 (trial on make signoff 1's
# layout), so a target of 12 ps leaves about 14 ps below the 50 ps limit.
# A faster flavor cuts the chain's delay about 2.4 to 3 times more at the
# slow corner than at the fast one, and the fast corner bounds the swaps. The
# flow's SDC already gives the top registers that capture lane outputs 10 ps
# more hold uncertainty, because flat timing reads those paths 6.4 to 10.4 ps
# lower than the lane views do; a swap that leaves any path from the lane's
# outputs with less than lc_hold_margin ps of hold in this view at either
# corner is undone, as vs_swap undoes one that takes hold anywhere below the
# stage's margin.
# Only the chain's own buffers (the lane's alone) are swapped, so no top
# register moves.
set lc_target 12.0
set lc_hold_margin 5.0
source $::env(BLOCK_DIR)/lane_balance.tcl

# the mean arrival at the clock pins of the top registers facing a lane, in
# each corner, in ps
proc lc_facing_pins {lane} {
  set clock_pin [get_pins $lane/core_clk]
  # the supply pins have no timing vertex (get_fanin crashes on them)
  set inputs {}
  set outputs {}
  foreach pin [get_pins $lane/*] {
    if {$pin eq $clock_pin || [lindex [$pin vertices] 0] in {"" NULL}} continue
    switch [get_property $pin direction] {
      input { lappend inputs $pin }
      output { lappend outputs $pin }
    }
  }
  set names [dict create]
  foreach pin [concat [get_fanin -to $inputs -startpoints_only -flat] [get_fanout -from $outputs -endpoints_only -flat]] {
    if {[get_property $pin is_port]} continue
    set inst [$pin instance]
    set cell [$inst liberty_cell]
    if {$cell eq "NULL" || [string match ICG* [$cell name]] || [$cell name] eq "gso_lane"} continue
    set clk [sta::find_pin [get_full_name $inst]/CLK]
    if {$clk eq "NULL"} continue
    dict set names [get_full_name $inst] $clk
  }
  if {![dict size $names]} {
    error "lane clock: no top register faces $lane"
  }
  return [dict values $names]
}

proc lc_facing_mean {pins} {
  set sums [dict create]
  set counts [dict create]
  foreach pin $pins {
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $found core_clk]} continue
    dict for {corner time} [dict get $found core_clk] {
      dict incr counts $corner
      dict set sums $corner [expr {([dict exists $sums $corner] ? [dict get $sums $corner] : 0.0) + $time}]
    }
  }
  set means [dict create]
  foreach corner $::env(CORNERS) {
    if {![dict exists $counts $corner]} {
      error "lane clock: no core_clk arrival at the top registers facing a lane in $corner"
    }
    dict set means $corner [sta::time_sta_ui [expr {[dict get $sums $corner] / [dict get $counts $corner]}]]
  }
  return $means
}

proc lc_output_pins {lane} {
  set outputs {}
  foreach pin [get_pins -filter "direction == output" $lane/*] {
    if {[lindex [$pin vertices] 0] ni {"" NULL}} {
      lappend outputs $pin
    }
  }
  return $outputs
}

# the least hold slack of the paths from a lane's outputs, at either corner, in ps
proc lc_output_hold {outputs} {
  set path [lindex [find_timing_paths -through $outputs -path_delay min -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    error "lane clock: no hold path from the lane's outputs"
  }
  return [get_property $path slack]
}

# the lane's mean register latency less the facing registers' mean, by corner
proc lc_offsets {lane facing} {
  set offsets [dict create]
  dict for {corner arrival} [lane_arrival $lane] {
    dict set offsets $corner [expr {$arrival + [lane_latency $corner] - [dict get $facing $corner]}]
  }
  return $offsets
}

proc lc_report {lane facing what} {
  set parts {}
  dict for {corner offset} [lc_offsets $lane $facing] {
    lappend parts [format "%s %+.1f ps" $corner $offset]
  }
  puts "vt swap: $lane $what, lane after its facing registers by [join $parts {, }]"
}

set lc_block [ord::get_db_block]
foreach lc_lane {u_lane0 u_lane1 u_lane2 u_lane3} {
  set lc_pins [lc_facing_pins $lc_lane]
  set lc_facing [lc_facing_mean $lc_pins]
  puts [format "vt swap: %s faces %d top registers, mean arrival %s" $lc_lane [llength $lc_pins] \
    [join [lmap {corner time} $lc_facing {format "%s %.1f ps" $corner $time}] {, }]]
  set lc_chain {}
  for {set lc_number 1} {[$lc_block findInst ${lc_lane}_clock_delay_$lc_number] ne "NULL"} {incr lc_number} {
    set lc_buffer [$lc_block findInst ${lc_lane}_clock_delay_$lc_number]
    # the tree stage leaves the chain do-not-touch; swapped here, and set again
    $lc_buffer setDoNotTouch 0
    lappend lc_chain $lc_buffer
  }
  if {![llength $lc_chain]} {
    error "lane clock: $lc_lane has no clock delay chain"
  }
  lc_report $lc_lane $lc_facing before
  set lc_outputs [lc_output_pins $lc_lane]
  while {1} {
    set lc_now [dict get [lc_offsets $lc_lane $lc_facing] slow]
    if {$lc_now <= $lc_target} break
    # the swap that brings the slow offset nearest the target from here
    set lc_best ""
    set lc_best_distance [expr {$lc_now - $lc_target}]
    foreach lc_buffer $lc_chain {
      set lc_faster [vs_flavor $lc_buffer]
      if {$lc_faster eq "" || [dict exists $vs_refused [$lc_buffer getName]]} continue
      set lc_old [$lc_buffer getMaster]
      $lc_buffer swapMaster $lc_faster
      set lc_trial [dict get [lc_offsets $lc_lane $lc_facing] slow]
      $lc_buffer swapMaster $lc_old
      if {abs($lc_trial - $lc_target) < $lc_best_distance} {
        set lc_best $lc_buffer
        set lc_best_distance [expr {abs($lc_trial - $lc_target)}]
      }
    }
    if {$lc_best eq ""} break
    if {![vs_swap $lc_best "$lc_lane clock"]} {
      puts "vt swap: $lc_lane clock, [$lc_best getName] refused for hold"
      dict set vs_refused [$lc_best getName] 1
      continue
    }
    set lc_hold [lc_output_hold $lc_outputs]
    if {$lc_hold < $lc_hold_margin} {
      set lc_undo [vs_flavor $lc_best slower]
      $lc_best swapMaster $lc_undo
      incr vs_count -1
      dict set vs_refused [$lc_best getName] 1
      puts [format "vt swap: %s clock, %s undone: the lane's outputs would keep %.1f ps of hold" $lc_lane \
        [$lc_best getName] $lc_hold]
    }
  }
  puts [format "vt swap: %s outputs' hold %.1f ps" $lc_lane [lc_output_hold $lc_outputs]]
  foreach lc_buffer $lc_chain {
    $lc_buffer setDoNotTouch 1
  }
  lc_report $lc_lane $lc_facing after
}
