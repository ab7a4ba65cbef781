# Each lane's clock pin is due ahead of the top registers' mean by the
# lane's mean register latency from its views, at every corner. The chain's
# buffers are added one at a time, each of the size and threshold voltage
# that best cuts the error at the worse corner, because the feed's long wires
# scale less from the fast to the slow corner than the tree does and no
# single buffer type makes up for that.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set ::balance_sizes {BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L \
  BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL}
# The buffer that drives a lane's pin is a strong one. The lane's views give
# its register latency for an ideal edge at the pin; in make signoff 1 the
# chains that ended in a BUFx2 and a BUFx4 gave 83 and 68 ps of slew at SS,
# and those lanes read their insertion 9.2 and 6.6 ps longer than the view,
# while the two that ended in a BUFx8 (29 and 33 ps) read within 0.5 ps
# (Moroni-GSO design review, C24).
set ::balance_pin_sizes {BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_SL}

proc lane_latency {corner} {
  set name $::env(LANE_VIEWS)/gso_lane_$corner.latency
  set channel [open $name]
  set text [read $channel]
  close $channel
  if {![regexp -line {^core_clk ([-0-9.eE]+)$} $text -> value]} {
    error "clock balance: $name gives no core_clk latency"
  }
  return $value
}

# rising arrival at a lane's clock pin in each corner, midway between early
# and late
proc lane_arrival {lane} {
  find_timing
  set vertex [lindex [[get_pins $lane/core_clk] vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ core_clk \^ \(clock prop} [$path tag] -> scene]} {
        dict lappend times $scene [$path arrival]
      }
    }
    $paths finish
  }
  set arrivals {}
  foreach corner $::env(CORNERS) {
    if {![dict exists $times $corner]} {
      error "clock balance: no core_clk arrival at $lane/core_clk in $corner"
    }
    set values [dict get $times $corner]
    dict set arrivals $corner [sta::time_sta_ui [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}]]
  }
  return $arrivals
}

# due time less arrival at the worse corner, positive where the pin is early
proc balance_error {lane} {
  set worst 0
  dict for {corner arrival} [lane_arrival $lane] {
    set error [expr {$::lane_due($corner) - $arrival}]
    if {abs($error) > abs($worst)} {
      set worst $error
    }
  }
  return $worst
}

# Pi model and Elmore delays over a trunk to the farthest load, from M4/M5's
# resistance and capacitance (the platform's M5 figures, within 5% of M4's),
# for a changed net on an extracted layout, where est cannot estimate one net
# alone (it crashes in computeAverageCutResistance without a full estimate).
proc wire_pi_model {net} {
  set r_per_um 0.0193
  set c_per_um 0.1716
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    error "pi model: [$net getName] has no driver"
  }
  lassign [$driver getAvgXY] ok dx dy
  set loads {}
  set far 0.0
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} {
      continue
    }
    lassign [$iterm getAvgXY] ok x y
    set distance [expr {(abs($x - $dx) + abs($y - $dy)) / double($dbu)}]
    lappend loads [list $iterm $distance]
    set far [expr {max($far, $distance)}]
  }
  set c [expr {$c_per_um * $far}]
  set r [expr {$r_per_um * $far}]
  set source [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  foreach side {-max -min} {
    sta::set_pi_model $side $source [expr {$c / 2}] $r [expr {$c / 2}]
    foreach entry $loads {
      lassign $entry iterm distance
      sta::set_elmore $side $source [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] \
        [expr {$r_per_um * $distance * ($c_per_um * $distance / 2.0 + 2.3)}]
    }
  }
  return [format "%.1f um, %.1f fF, %.2f kohm" $far $c $r]
}

# On an extracted layout (balance_pi_models set) only the chain's own nets
# are modelled again, and the feed keeps its extracted wire.
proc estimate_nets {nets} {
  foreach net $nets {
    if {![info exists ::balance_pi_models] || !$::balance_pi_models} {
      est::estimate_parasitic_net [get_nets [$net getName]]
    } elseif {[regexp {_clock_[0-9]+$} [$net getName]]} {
      wire_pi_model $net
    }
  }
}

# each size in turn on one chain buffer, which keeps the best
proc balance_size {lane buffer error {sizes {}}} {
  if {![llength $sizes]} {
    set sizes $::balance_sizes
  }
  set best [[$buffer getMaster] getName]
  if {[lsearch -exact $sizes $best] < 0} {
    set best [lindex $sizes 0]
    set error inf
  }
  set nets [list [[$buffer findITerm A] getNet] [[$buffer findITerm Y] getNet]]
  foreach size $sizes {
    $buffer swapMaster [[ord::get_db] findMaster $size]
    estimate_nets $nets
    set trial [balance_error $lane]
    if {abs($trial) < abs($error)} {
      set error $trial
      set best $size
    }
  }
  $buffer swapMaster [[ord::get_db] findMaster $best]
  estimate_nets $nets
  return $error
}

proc balance_due {} {
  foreach corner $::env(CORNERS) {
    set top_mean [mean_clock_arrival core_clk $corner]
    set latency [lane_latency $corner]
    set ::lane_due($corner) [expr {$top_mean - $latency}]
    puts [format "clock balance: %s top registers at %.1f ps, lane latency %.1f ps, lane pins due at %.1f ps" \
      $corner $top_mean $latency $::lane_due($corner)]
  }
}

proc balance_report {lane buffers} {
  set arrivals {}
  dict for {corner arrival} [lane_arrival $lane] {
    lappend arrivals [format "%s %.1f ps (due %.1f)" $corner $arrival $::lane_due($corner)]
  }
  puts "clock balance: $lane chain of [llength $buffers] ([lmap buffer $buffers {[$buffer getMaster] getName}]),\
    pin at [join $arrivals {, }]"
}

# Buffers are added at the pin while it is early, then each is sized again
# now that the ones after it are known. The first buffer of a new chain stays
# whatever it does to the error, and the buffer next to the pin is always one
# of the strong sizes: it gives every lane the same sharp edge and so the
# same insertion delay (at the end of a long feed wire a lane read 228 ps at
# SS in flat timing, the others 210 ps; C24 for chains that ended weak).
proc balance_chain {lane buffers} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [$block findInst $lane]
  set pin [$inst findITerm core_clk]
  set box [$inst getBBox]

  # a chain built before (the tree stage's second pass, the ECO) first gets
  # its strong pin driver, so that the buffers added below see its delay
  if {[llength $buffers]} {
    balance_size $lane [lindex $buffers end] inf $::balance_pin_sizes
  }
  set error [balance_error $lane]
  while {$error > 0 || [llength $buffers] == 0} {
    set feed [$pin getNet]
    lassign [$pin getAvgXY] found x y
    set master [[ord::get_db] findMaster [lindex $::balance_pin_sizes 0]]
    set sides [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
    switch [lsearch $sides [tcl::mathfunc::min {*}$sides]] {
      0 { set x [expr {[$box xMin] - 2 * $dbu - [$master getWidth]}] }
      1 { set x [expr {[$box xMax] + 2 * $dbu}] }
      2 { set y [expr {[$box yMin] - 2 * $dbu - [$master getHeight]}] }
      3 { set y [expr {[$box yMax] + 2 * $dbu}] }
    }
    set number [expr {[llength $buffers] + 1}]
    set buffer [odb::dbInst_create $block $master ${lane}_clock_delay_$number]
    set net [odb::dbNet_create $block ${lane}_clock_$number]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $pin disconnect
    $pin connect $net
    estimate_nets [list $feed $net]

    # the new buffer drives the pin, and the one that drove it before may
    # now take any size
    if {[llength $buffers] == 0} {
      set next [balance_size $lane $buffer inf $::balance_pin_sizes]
    } else {
      set next [balance_size $lane $buffer $error $::balance_pin_sizes]
    }
    if {[llength $buffers] > 0 && abs($next) >= abs($error)} {
      $pin disconnect
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      $pin connect $feed
      estimate_nets [list $feed]
      break
    }
    set error $next
    lappend buffers $buffer
  }

  foreach buffer $buffers {
    if {$buffer eq [lindex $buffers end]} {
      set error [balance_size $lane $buffer $error $::balance_pin_sizes]
    } else {
      set error [balance_size $lane $buffer $error]
    }
  }
  balance_report $lane $buffers
  return $buffers
}
