gso_top sign-off
================

Sign-off run 1
--------------

``signoff run signoff/gso_top.toml -j 8 --record`` on the first top ECO
round's layout (make top-eco, runs/gso_top_route.rst, ECO run 4), with the
files of commit 8891a2e; 51 minutes. The lane inside is the lane's signed
layout (lane ECO 2, runs/gso_lane_signoff.rst). Its figures are in
runs/signoff.csv.

::

  PASS  lock 2 of 2       PASS  placement 4 of 4    PASS  size 2 of 2
  PASS  design 14 of 14   PASS  structure 7 of 7    PASS  crossings 13 of 13
  PASS  bench 17 of 17    PASS  macros 15 of 15     PASS  gatesim 24 of 24
  PASS  coverage 3 of 3   PASS  parasitics 3 of 3   PASS  slack 84 of 84
  PASS  corners 17 of 17  PASS  power 5 of 5        PASS  exceptions 3 of 3
  PASS  constrained 33 of 33  PASS  sdc 44 of 44    PASS  mutants 2 of 2
  PASS  drc 3 of 3        PASS  goals 2 of 2
  FAIL  grid         fail connected/VSS: 162 pins and shapes are cut off: PHY_EDGE_ROW_0_1_Left_2929/VSS, FILLER_0_2/VSS, ...
  FAIL  equiv        fail macros: 64 of 2926 macro inputs differ from the synthesised netlist: u_lane3/scan_in[0], ...
  FAIL  electrical   fail slew/func/SS: 63 pins over; worst scan_port_buffer_818618/Y 0.4908 ns (at most 0.32), ...
  FAIL  lvs          fail opens: 1 of 40659 nets open: VSS (output510/VSS on M1 at 189.675 0.000 um does not reach port VSS)
  FAIL  routing      fail rules/Short/M6: 1 in .../routing/violations.txt: ct_data[333] and inst:u_lane2 at 122.609 112.524 um
  FAIL  clocks       fail slew/func/TT: 91.738 ps (at most 60), scan_lockup_15_lane/CLK; 1 of 6700 pins over
  FAIL  ir           drop/VDD 1.5826 % (at most 2), 11.1 mV at u_lane2 (66.42, 59.691); drop/VSS: VSS is not in one piece
  FAIL  rtl          fail registers: 1463 of 6131 registers' next states differ from the RTL: u_dispatch.lane_stage[0][0], ...
                     fail macros: 1195 of 2926 macro inputs differ from the RTL: u_lane3/pt_valid, ...
                     note: 662 registers of the RTL have no partner: u_egress.u_scoreboard.older[7][6], ...
  FAIL  levels       fail gso_lane: build/signoff/gso_lane/report.json says FAIL
  N/A   frozen, antenna, rebuilt, faults, record
  figures: synth_cells=26494 die_area_um2=94170 cell_area_um2=5561 wire_length_um=5.7038e+05 power_mw=172.71
           period_ns=1 setup_slack_ns=0.020097 hold_slack_ns=0.001383 timed_endpoints=72154 exceptions=21
  SIGNOFF FAIL gso_top (not signed off): 20 passed; failed: equiv, rtl, grid, routing, ir, lvs, clocks, electrical, levels

Timing passes in every mode at every corner: setup +20.1 ps and hold +1.4 ps
at worst, with the shift and capture treatment of commit 9b4cfe8. The port
register skew and all but one clock pin pass after the ECO's clock fix.

What each failure is, and what was done or is left:

- grid, lvs, ir (VSS): one cause. The first ECO round's rail fix joined the
  lower edge's M2 rails to the VSS straps, but the M1 rails under them kept
  no M1 to M2 via, so the first row's cells and fill (162 pins) and one
  logic cell (output510) are still cut off, and the VSS drop cannot be
  computed. The rail fix now adds the missing M1 to M2 via arrays; it runs in
  the second ECO round (make top-eco2), which had not finished when this
  record was written. VDD's drop with sources at the bump pads is 1.58%,
  within the top's 2% at workload power.
- routing: the router's one short at lane 2's pin ct_data[77], in both of
  the top's detailed routes. The second ECO round blocks M7 over the marker
  and the pin and routes that net again (flow/gso_top/short_fix.tcl).
- electrical: the 69 scan port buffers that the first round added drive
  their routed nets with BUFx2; the round's repair_design ran before those
  nets had wires, and 63 pins are over 320 ps at SS. The second round runs
  repair_design on the first round's extracted layout.
- clocks: the clock fix moved scan_lockup_15_lane's clock pin to the nearest
  leaf of its branch, 46 um away, and the pin is now at 91.7 ps. The clock
  fix now also moves such a latch beside its new leaf buffer; it runs again
  in the second round.
- equiv: the stitching drives the lanes' scan inputs, which the synthesized
  top ties low, so 64 macro inputs differ. The top's [[inserted]] entry now
  holds them low, as the lane's own sign-off allows (it compares the lane
  with scan_en = 0 and its scan inputs free). ``signoff run --only equiv``
  with that entry (out folder trial/top_eq) passed: 6 of 6 items.
- rtl: 662 registers of the RTL find no partner in the final netlist, led by
  u_segmenter.template_bytes (336 bits), u_segmenter.slot_data (256),
  u_ingress.ingress_data (128) and u_dispatch.pt_west_data (128), and 1,463
  next states and 1,195 lane inputs then differ. The lane's rtl check passes.
  These are wide multi-dimensional registers, whose names the flat synthesis
  of the top may index differently from the RTL; equiv, which compares the
  final netlist with the synthesized one, passes. The cause is not yet
  proved, and a fix in synthesis (keeping register names) means a new top
  netlist and a new top layout.
- levels: the lane's last whole run failed (its drop); see
  runs/gso_lane_signoff.rst and runs/gso_lane_route.rst for the trial that
  meets it.

Own checks on the same layout
-----------------------------

Run on the first ECO round's final database with the lane's final netlist:

::

  scan: SCAN PASS 64 chains           (scripts/scan_shift_sim.py; chain 4 now ends on u_dispatch.sb_size[4])
  fourstate: FOURSTATE PASS           (scripts/fourstate_sim.py --gates)
  check targets: 29 passed, 0 failed  (SLVT 2.7% of cells, 2.3% of their area)

MBIST power, each level with its MBIST run as workload (``signoff run --only
power`` on build/targets/gso_lane_mbist.toml and gso_top_mbist.toml, the
top's lanes at their MBIST power): lane 20.672 mW against 28.0 mW of
workload, top 146.17 mW against 172.71 mW. The workload is the greater at
both levels.
