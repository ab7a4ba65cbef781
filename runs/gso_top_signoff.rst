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

Hand-off views
--------------

``make handoff`` built the hand-off views of both levels from the final
layouts of this record (the lane of lane ECO 2 and the top's first ECO
round), with make told to take the final GDS files and the lane's view stamp
as they are (``-o``), since the flow at this commit would otherwise rebuild
the lane from its floorplan (its rows now keep 5 um from the buffer SRAMs)
and the top behind it:

::

  pin order: 721 pins written to build/handoff/gso_lane/gso_lane_pins.csv
  abstract: gso_top slow from 6_final
  abstract: gso_top fast from 6_final
  abstract: gso_top typical from 6_final
  pin order: 523 pins written to build/handoff/gso_top/gso_top_pins.csv

build/handoff/gso_lane and build/handoff/gso_top each hold the GDS, LEF,
Liberty at slow, fast and typical (the top's written one corner a session,
from the SDC without set_driving_cell), netlist, SPEF, SDC and pin order.

Flat timing
-----------

``make flat-timing`` (scripts/flat_timing.py: both final netlists, the SPEF of
each level's sign-off run per instance, the top SDC, every mode at SS and FF;
about 3 minutes a session) on lane sign-off 2 and top sign-off 1:

::

  func SS     setup -86.2 ps (TNS -292.3)   hold -12.5 ps (TNS -38.9)
  shift SS    setup +426.4 ps               hold -12.5 ps
  capture SS  setup +426.4 ps               hold -15.9 ps (TNS -54.8)
  mbist SS    setup -86.2 ps                hold -12.5 ps
  func FF     setup +102.1 ps               hold -21.9 ps (TNS -987.9)
  shift FF    setup +624.2 ps               hold -21.9 ps
  capture FF  setup +624.2 ps               hold -22.0 ps (TNS -1185.4)
  mbist FF    setup +102.1 ps               hold -21.9 ps
  lane core_clk (ps)   at pin  insertion  mean less top mean
    u_lane0            165.9   221.7      -28.2
    u_lane1            120.6   226.3      -68.8
    u_lane2            154.4   217.2      -44.2
    u_lane3            108.8   221.8      -85.1
  FAIL port-register skew u_lane1/boundary core_clk: 76.9 ps over 50 ps (SS)
  FAIL port-register skew u_lane3/boundary core_clk: 93.1 ps over 50 ps (SS)
  FAIL unparsed line: Warning 1551: constraints/gso_top.sdc line 207, 'u_lane0/scan_in[15]' is not a valid endpoint.  (84 such lines)
  FLAT TIMING FAIL; CLOCK CHECK FAIL

What the misses are, as far as they were read:

- setup in func and mbist: the paths from the top's lockup latches into the
  lanes' scan flops (SI), which the top SDC declares false with ``-to`` the
  lane's scan_in pins. In the flat session those are hierarchical pins and no
  endpoints, so the exception matches nothing (the 84 warnings, which the
  script counts as failures) and the shift-only paths are timed at 1 ns. The
  exception has to name the path through those pins, or the lane's SI pins,
  for flat timing to read the same as the top.
- hold: the worst endpoints (func FF) are SI and D pins of top registers,
  such as u_dispatch.pt_west_data[67]/SI at -21.9 ps and
  u_ingress.ingress_valid/D at -20.8 ps. The paths across the lane boundary
  pass hold (worst +5.2 ps at FF, lane 2 outputs into u_egress.lane_data).
  The top's own sign-off reads these top paths as passing (+1.4 ps at
  worst), and why the flat session reads them 20 ps worse has not been
  found: the flat script's Liberty of the sequential cells (its
  liberty/FF folder) and the mean clock arrival, which in the flat session
  includes the lanes' registers, are the first things to compare.
- the lanes are clocked 28 to 85 ps before the top's mean, so the lane
  boundary's registers of lanes 1 and 3 are over the 50 ps port skew; the
  top's tree does not yet balance the lanes' insertion (R10).
