set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift capture mbist}} {
  error "gso_top.sdc: unknown mode $mode"
}

# clocks
set core_period 1000
set reg_period 5000
if {$mode in {shift capture}} {
  set core_period 10000
  set reg_period 10000
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test pins by mode
if {$mode in {func mbist}} {
  # functional modes: scan and test mode off
  set_case_analysis 0 [get_ports {test_mode scan_en}]
} elseif {$mode eq "shift"} {
  # shift: test mode and scan enable on
  set_case_analysis 1 [get_ports {test_mode scan_en}]
} elseif {$mode eq "capture"} {
  # capture: test mode on, scan_en left free so that its transitions are timed
  set_case_analysis 1 [get_ports test_mode]
}

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x256}]

# drivers and loads
# the timing views are written without a driving cell, because write_timing_model
# would count its delay into every arc of the view
if {![info exists ::env(WRITE_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# ingress
set outside [at_mean_arrival core_clk]
set ingress [get_ports {in_tvalid in_tdata* in_tkeep* in_tlast in_tuser*}]
set_input_delay {*}$outside -max 450 $ingress
set_input_delay {*}$outside -min 0 $ingress
set_output_delay {*}$outside -max 450 [get_ports in_tready]
set_output_delay {*}$outside -min 0 [get_ports in_tready]

# egress
set egress [get_ports {out_tvalid out_tdata* out_tkeep* out_tlast out_abort}]
set_input_delay {*}$outside -max 400 [get_ports out_tready]
set_input_delay {*}$outside -min 0 [get_ports out_tready]
set_output_delay {*}$outside -max 400 $egress
set_output_delay {*}$outside -min 0 $egress

# scan
set scan_budget [expr {0.4 * $core_period}]
set scan_inputs [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# register port
set outside [at_mean_arrival reg_clk]
set_input_delay {*}$outside -max 2200 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$outside -min 0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_output_delay {*}$outside -max 2200 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$outside -min 0 [get_ports {reg_ack reg_rdata*}]

# TAP
set outside [at_mean_arrival tck]
set_input_delay {*}$outside -max 8000 [get_ports {tms tdi}]
set_input_delay {*}$outside -min 0 [get_ports {tms tdi}]
set_output_delay {*}$outside -max 8000 [get_ports {tdo tdo_en}]
set_output_delay {*}$outside -min 0 [get_ports {tdo tdo_en}]

# core and register-port resets
# the resets are asserted asynchronously and released through reset_sync, and in
# test mode they bypass it, so every path from them is bounded to one core period
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
if {$mode eq "flow"} {
  # the flow keeps the hold check of the bypass, which sign-off leaves out
  set_input_delay {*}[at_mean_arrival core_clk] 0 [get_ports core_rst_n]
  set_input_delay {*}[at_mean_arrival reg_clk] 0 [get_ports reg_rst_n]
} else {
  # no hold check on an asynchronous assertion
  set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]
}

# TAP reset
# trst_n clears the TAP flops asynchronously in every mode, bounded like the other resets
set_max_delay 1000 -ignore_clock_latency -from [get_ports trst_n]
# no removal check on an asynchronous assertion
set_false_path -hold -from [get_ports trst_n]

# reg_clk and core_clk
if {$mode ne "shift"} {
  # the register port crosses through sync_bit pairs and request words held
  # stable while the request is high, so each way is bounded to one core period
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
  # asynchronous in func and mbist, and pulsed in separate cycles in capture,
  # so no hold check
  set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
  # The same handshake back. In capture the scan inputs, timed against
  # core_clk, also reach reg_clk registers (scan enables, and scan inputs of
  # the chains that start on reg_clk): there bound and hold cut start at the
  # registers, and those inputs keep the test period's setup and hold checks.
  if {$mode eq "capture"} {
    set_max_delay 1000 -ignore_clock_latency -from [all_registers -clock core_clk] -to [get_clocks reg_clk]
    # no hold check, as above
    set_false_path -hold -from [all_registers -clock core_clk] -to [get_clocks reg_clk]
  } else {
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
    # no hold check, as above
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
  }
}

# in shift every scan flop takes SI (scan_en at 1 selects it in the cells'
# next-state function, SE ? SI : D), so a functional path between reg_clk and
# core_clk into a scan flop's D pin captures nothing; its hold check is left
# out, its setup stays, and the scan paths (SI, through lockup latches) keep
# both checks
if {$mode eq "shift"} {
  set shift_d_pins {}
  foreach clock {core_clk reg_clk} {
    set pins {}
    foreach pin [all_registers -clock $clock -data_pins] {
      if {[get_property $pin lib_pin_name] eq "D" &&
          [string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend pins $pin
      }
    }
    dict set shift_d_pins $clock $pins
  }
  # the synthesized netlist (sign-off's early check) has no scan flops yet,
  # and so nothing to leave out
  if {[llength [dict get $shift_d_pins core_clk]] > 0} {
    # reg_clk into core_clk scan flops
    set_false_path -hold -from [get_clocks reg_clk] -to [dict get $shift_d_pins core_clk]
  }
  if {[llength [dict get $shift_d_pins reg_clk]] > 0} {
    # core_clk into reg_clk scan flops
    set_false_path -hold -from [get_clocks core_clk] -to [dict get $shift_d_pins reg_clk]
  }
}

# tck and core_clk
# MBIST start and status cross through sync_bit pairs and words held while done
# is set, so each way is bounded to one core period
set_max_delay 1000 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks core_clk]
# status back to the TAP
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tck]
# asynchronous in every mode, so no hold check
set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]
# status back to the TAP
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]

# flow session only
if {$mode eq "flow"} {
  # scan and test pins change at the 100 MHz test clock, so the flow gives their
  # paths ten core cycles; sign-off times them in the shift and capture modes.
  set_multicycle_path -setup 10 -from $scan_inputs -to [get_clocks core_clk]
  # hold stays on the launch edge
  set_multicycle_path -hold 9 -from $scan_inputs -to [get_clocks core_clk]
  # Into reg_clk registers (scan enables) a multicycle would move the hold
  # edge, so the same ten core cycles are a bound that overrides the
  # crossing's. Sign-off times these paths in shift and capture only.
  set_max_delay [expr {10 * $core_period}] -ignore_clock_latency -from $scan_inputs -to [get_clocks reg_clk]
  # scan outputs leave a lockup latch, which launches on the falling edge
  set_multicycle_path -setup 10 -to [get_ports scan_out*]
  # hold stays on the launch edge
  set_multicycle_path -hold 9 -to [get_ports scan_out*]
}

# scan outputs in the functional modes
if {$mode in {func mbist} && [llength [get_cells -quiet scan_lockup_*]] > 0} {
  # with scan_en = 0 the scan outputs carry no data that anyone reads; the
  # lane's SDC declares its own the same way. Before the chains are stitched
  # nothing drives them.
  set_false_path -to [get_ports scan_out*]
}

# lane scan inputs
if {$mode eq "flow"} {
  # a lane's scan inputs are driven by top lockup latches and read only in
  # shift, at the 100 MHz test clock, so the flow gives them ten core cycles
  set_multicycle_path -setup 10 -to [get_pins u_lane*/scan_in*]
  # hold stays on the launch edge
  set_multicycle_path -hold 9 -to [get_pins u_lane*/scan_in*]
} elseif {$mode in {func mbist} && [llength [get_cells -quiet scan_lockup_*_lane]] > 0} {
  # The lockup latches in front of the lanes drive only the lanes' scan
  # inputs, and inside a lane these reach only SI pins of scan flops, which
  # scan_en = 0 leaves unread (flat timing proves both in these modes). The
  # path is named by its start, because flat timing sees the lane pins as
  # hierarchical pins and no endpoints. Before the chains are stitched there
  # are no such latches.
  set_false_path -from [get_cells scan_lockup_*_lane]
}

# hold margin behind the lanes' outputs
if {$mode eq "flow"} {
  # The lanes are timing views here, and flat timing reads the hold of a
  # lane's output paths lower than the views do: lane 1's u_drain.ct_data[71]
  # into u_egress.lane_data[199] at FF held 5.1 ps flat on make signoff 1's
  # final layout and 15.5 ps in the flow's view on its ECO round's
  # extraction, lane 2's worst 8.7 ps against 15.1 ps (Moroni-GSO design
  # review, C24). The flow therefore repairs hold into the top registers
  # that capture lane outputs with 10 ps more uncertainty than elsewhere;
  # sign-off keeps the limits' 8 ps.
  set lane_outputs [get_pins -quiet -filter "direction == output" u_lane*/*]
  if {[llength $lane_outputs]} {
    set lane_captures {}
    foreach pin [get_fanout -from $lane_outputs -endpoints_only -flat] {
      set clock_pin [sta::find_pin [get_full_name [$pin instance]]/CLK]
      if {$clock_pin ne "NULL"} {
        lappend lane_captures $clock_pin
      }
    }
    set_clock_uncertainty -hold 18 $lane_captures
  }
}
