# Second ECO round on the routed top, on the first round's extracted layout.
# eco.tcl reads the database directly rather than through ORFS's stage
# scripts, so the first round's repairs ran without the flow's dont-use
# list: repair_design buffered long wires with HB1xp67 (77 of its wire
# buffers), and after the first round's full reroute the flow's final report
# read 106 pins over the 320 ps slew limit and 9 over the capacitance limit,
# most on those buffers, with setup at -69.6 ps behind one of them. The
# repeater's new wires also read later than their estimate, so hold at FF
# missed by 28.3 ps at u_flow_state.stage3_key[159]. This round keeps to the
# flow's dont-use list (as ORFS's resize, tree and global-route stages do),
# repairs slew and capacitance with a 20% margin, and then eco.tcl repairs
# setup and hold on the extracted parasitics and routes again only the nets
# that changed.
set_dont_use $::env(DONT_USE_CELLS)
repair_design -slew_margin 20 -cap_margin 20

# Scan order at a clock change. The stitching changes clock once in a chain,
# from the reg_clk flops to the core_clk ones, through a lockup latch, and
# checks only the chain's last flop for a synchronizer's first stage. In the
# rebuilt top, chain 48's last reg_clk flop is u_reg_port.u_front.u_ack_sync.
# stage1, which then feeds the lockup latch scan_lockup_48_1 besides its
# second stage (sign-off's crossings check on the first round). Each such
# first stage moves up the chain to stand before the nearest earlier flop of
# its clock that is not one, and that flop's output feeds the latch; the
# three scan links touched keep their hold buffers and are routed again.
source $::env(COMMON_DIR)/clock_root.tcl
set r2_block [ord::get_db_block]
set r2_reset_ports {core_rst_n reg_rst_n trst_n}
# the flop behind a scan link, through the link's hold buffers
proc r2_flop_driving {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match SDFH* $master]} {
      return $driver
    }
    if {![regexp {^(BUF|HB)} $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}
proc r2_reroute {net} {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set r2_moved 0
foreach r2_latch [$r2_block getInsts] {
  if {![regexp {^scan_lockup_[0-9]+_[0-9]+$} [$r2_latch getName]]} {
    continue
  }
  set r2_latch_d [$r2_latch findITerm D]
  set r2_last [r2_flop_driving [$r2_latch_d getNet]]
  if {$r2_last eq "" || ![first_stage $r2_last $r2_reset_ports]} {
    continue
  }
  set r2_own [clock_root [$r2_last findITerm CLK]]
  # walk back along the chain to the nearest flop that may end the run
  set r2_at $r2_last
  set r2_found ""
  for {set r2_step 0} {$r2_step < 32} {incr r2_step} {
    set r2_previous [r2_flop_driving [[$r2_at findITerm SI] getNet]]
    if {$r2_previous eq "" || [clock_root [$r2_previous findITerm CLK]] ne $r2_own} {
      break
    }
    if {![first_stage $r2_previous $r2_reset_ports]} {
      set r2_found $r2_previous
      break
    }
    set r2_at $r2_previous
  }
  if {$r2_found eq ""} {
    error "scan order: no flop of [$r2_last getName]'s clock can stand before [$r2_latch getName]"
  }
  # chain X -> found -> ... -> Q -> last -> latch becomes
  #       X -> last -> found -> ... -> Q -> latch
  # each link keeps its hold buffers: the nets are those at the receiving pins
  set r2_x_net [[$r2_found findITerm SI] getNet]
  set r2_last_out [$r2_latch_d getNet]
  set r2_q_net [[$r2_last findITerm SI] getNet]
  [$r2_last findITerm SI] disconnect
  [$r2_found findITerm SI] disconnect
  $r2_latch_d disconnect
  [$r2_last findITerm SI] connect $r2_x_net
  [$r2_found findITerm SI] connect $r2_last_out
  $r2_latch_d connect $r2_q_net
  foreach r2_net [list $r2_x_net $r2_last_out $r2_q_net] {
    r2_reroute $r2_net
  }
  puts "scan order: [$r2_last getName] moved before [$r2_found getName]; [$r2_latch getName] now follows the flop on [$r2_q_net getName]"
  incr r2_moved
}
puts "scan order: $r2_moved first stages moved off a lockup latch"
