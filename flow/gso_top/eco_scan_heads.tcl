# Scan chain heads, in the second ECO round on the routed top, after
# flow/gso_top/eco_round2.tcl (whose names r2_* it shares). Its repairs keep
# to the flow's dont-use list, as that round's do.
set_dont_use $::env(DONT_USE_CELLS)
source $::env(COMMON_DIR)/clock_root.tcl
set r2_block [ord::get_db_block]
set r2_reset_ports {core_rst_n reg_rst_n trst_n}

# Chain heads on late leaves. scan_in makes each chain's first flop a port
# register, which sign-off's clocks check holds within 50 ps of the port
# registers' mean clock arrival. Chain 35 starts on u_flow_state.stage3_key
# [185], behind the stage3 branch's late leaf group: 74.4 ps after the mean
# at SS in top sign-off run 2 (the first round's repeater gained 5 ps).
# A head whose clock reaches it more than r3_late ps after the mean over the
# top's core_clk flops (slow corner) changes place with the nearest flop
# down its chain that is clocked at least r3_gain ps earlier, of the same
# clock and no synchronizer's first stage; the three links keep their hold
# buffers and are routed again.
set r3_late 50
set r3_gain 50
set r3_core [[$r2_block findBTerm core_clk] getNet]
set r3_sum 0.0
set r3_count 0
foreach r3_inst [$r2_block getInsts] {
  if {[string match SDFH* [[$r3_inst getMaster] getName]] && [clock_root [$r3_inst findITerm CLK]] eq $r3_core} {
    set r3_sum [expr {$r3_sum + [get_property [get_pins [$r3_inst getName]/CLK] arrival_max_rise]}]
    incr r3_count
  }
}
set r3_mean [expr {$r3_sum / $r3_count}]
puts [format "scan heads: mean clock arrival %.1f ps over %d core_clk flops" $r3_mean $r3_count]
# the flop that a scan link feeds, through its hold buffers
proc r3_flop_fed {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
          return $inst
        }
        if {[regexp {^(BUF|HB)} $master]} {
          set next [[$inst findITerm Y] getNet]
        }
      }
    }
    set net $next
    if {$net eq ""} {
      return ""
    }
  }
  return ""
}
set r3_moved 0
for {set r3_index 0} {$r3_index < 64} {incr r3_index} {
  set r3_port_net [$r2_block findNet "scan_in_buffered_$r3_index"]
  set r3_head [r3_flop_fed $r3_port_net]
  if {$r3_head eq ""} {
    error "scan heads: chain $r3_index has no head flop"
  }
  set r3_head_arrival [get_property [get_pins [$r3_head getName]/CLK] arrival_max_rise]
  if {$r3_head_arrival <= $r3_mean + $r3_late} {
    continue
  }
  set r3_root [clock_root [$r3_head findITerm CLK]]
  # down the chain: E is the flop before F
  set r3_e $r3_head
  set r3_f ""
  for {set r3_step 0} {$r3_step < 64} {incr r3_step} {
    set r3_next [r3_flop_fed [[$r3_e findITerm QN] getNet]]
    if {$r3_next eq "" || [clock_root [$r3_next findITerm CLK]] ne $r3_root} {
      break
    }
    if {[get_property [get_pins [$r3_next getName]/CLK] arrival_max_rise] <= $r3_head_arrival - $r3_gain &&
        ![first_stage $r3_next $r2_reset_ports]} {
      set r3_f $r3_next
      break
    }
    set r3_e $r3_next
  }
  if {$r3_f eq ""} {
    error "scan heads: no flop down chain $r3_index is clocked $r3_gain ps before [$r3_head getName]"
  }
  set r3_g [r3_flop_fed [[$r3_f findITerm QN] getNet]]
  if {$r3_g eq ""} {
    error "scan heads: [$r3_f getName] feeds no flop of the chain"
  }
  # port -> H -> ... -> E -> F -> G becomes port -> F -> H -> ... -> E -> G
  set r3_port_link [[$r3_head findITerm SI] getNet]
  set r3_f_link [[$r3_g findITerm SI] getNet]
  set r3_e_link [[$r3_f findITerm SI] getNet]
  [$r3_f findITerm SI] disconnect
  [$r3_head findITerm SI] disconnect
  [$r3_g findITerm SI] disconnect
  [$r3_f findITerm SI] connect $r3_port_link
  [$r3_head findITerm SI] connect $r3_f_link
  [$r3_g findITerm SI] connect $r3_e_link
  foreach r3_net [list $r3_port_link $r3_f_link $r3_e_link] {
    if {[$r3_net getWire] ne "NULL"} {
      odb::dbWire_destroy [$r3_net getWire]
    }
  }
  puts [format "scan heads: chain %d starts on %s (%.1f ps) in place of %s (%.1f ps, mean %.1f)" $r3_index [$r3_f getName] \
    [get_property [get_pins [$r3_f getName]/CLK] arrival_max_rise] [$r3_head getName] $r3_head_arrival $r3_mean]
  incr r3_moved
}
puts "scan heads: $r3_moved chains start on another flop"
