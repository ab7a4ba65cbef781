gso_top clock tree and global route
===================================

The top was placed again on the lane views written from the routed lane (the
LEF's obstructions had changed), with the power grid of the alternating bump
map (commit 11ae7e5), then taken through the clock tree and global route.
Five clock-tree runs were needed. Each was stopped once its log showed the
cause, and each cause led to a change in the clock scripts or the SDC.

=====  ====================================================  ===================================================
run    what the log showed                                   change
=====  ====================================================  ===================================================
1      863 delay buffers and 4.5 ns to a lane clock pin; the  none to the tree: the views were rewritten from the
       lane view was written from placement, with 1,085 ps   routed lane (235 to 259 ps at SS)
       of unbuffered clock net as insertion delay
2      SRAM clock pins landed on the clock port's net; the   the leaf walk passes every buffer, not only the
       tree walk stopped at a repair buffer named wire*      builder's, and fails when it finds no leaf
3      hold repair chased a 36 ns miss on scan_in into       the flow-mode scan multicycle covers core_clk
       reg_clk registers; setup -60 to -98 ps after repair   captures only; the stage SDC was renewed from
       with 307 ps of skew: the clock gates rode the macro   constraints/gso_top.sdc
       tree that reached the lanes early
4      moving the clock gates onto register leaves made it   reverted; lanes and SRAMs come off the tree before
       worse (760 ps latest, setup -253 ps at the start)     it is built, lanes then go on the port's net
5      reg_clk to core_clk hold in the flow mode started at  hold is false between the two clocks wherever they
       -346 ps and took over 4,000 buffers                   do not share an edge (flow, func, mbist, capture)
=====  ====================================================  ===================================================

The last run (commit 5c632f4's scripts) gave, after the project's clock step:

::

  clock: 4 lane clock pins on the clock port's net
  Clock core_clk  243.74 (min) 519.87 (max, an SRAM clock pin) latency, 276.13 skew
  [INFO RSZ-0032] Inserted 4226 hold buffers.
  4_cts report: die 375.840 x 250.560 um, 35068 cells (6566 scan flops), 5182.1 um2 of cells
  4_cts report: utilization 71.8% with taps and macros
  4_cts report: WNS -32.0 ps, TNS -887.7 ps, hold WNS -8.8 ps

Global route
------------

The first 30 rounds of global routing left two GCells with an overflow of
199 each, at the clock pins of the two east lanes:

::

  violation type: Horizontal congestion
        srcs: net:pt_east_keep\[12\] ... net:net8663
        comment: capacity:8 usage:207 overflow:199
        bbox = (252.5100, 156.1800) - (253.0800, 156.7500)
  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: net8663

net8663 is the buffered clock net from the clock port to the lanes, which the
tree builder gave the double-spacing rule of a root net. The lane's clock pin
is a 0.128 x 0.032 um shape on M6, which a wire of that rule cannot reach.
Once the router dropped the rule on that net, the overflow was gone after a
second round. The next run should take the rule off the lane clock nets in
the clock step and save the 30 wasted rounds (about 30 minutes).

::

  Total          5100835        992369           19.46%             0 /  0 /  0
  [INFO RSZ-0032] Inserted 3187 hold buffers.
  final |       5 |      53 |        4 |      1 |     0 |    +0.0% |  -79.333 | ... | u_lane3/scan_in[15]

The setup miss at global route lies on lockup latch to lane scan_in paths,
which only shift uses. The SDC now gives them the scan multicycle in the
flow and declares them false in func and mbist (commit 1c373d8). The 7,413
hold buffers of the clock tree and global route mostly sit on lane outputs
captured at the top, whose registers now clock later than the lanes' own.
The flat timing check is meant to measure this, and has not run yet on the
top.

Detailed route
--------------

Detailed routing ran from that database (commit 7e3b9b1's scripts) with 11
threads and the rounds capped at 12 (DETAILED_ROUTE_END_ITERATION). An
earlier try at 10 threads, cut short by the end of a session, had followed the
same course: 12,473 violations after the first pass, 1,645 after the second,
one from the 6th round on, which 21 more rounds did not remove. The run took
5,192 s (86.5 minutes) and ended with that one marker:

::

  violation type: Short
        srcs: net:ct_data\[333\] inst:u_lane2
        bbox = (122.5490, 112.5080) - (122.6680, 112.5400) on Layer M6

ct_data[333] reaches the lane's output pin ct_data[77], a 0.128 x 0.032 um
shape on M6 at the lane's edge. The router came down to it from M7 with a
via placed beside the pin, inside the lane's M6 obstruction.

The final report of that stage stopped at its own drop analysis of VSS:

::

  [WARNING PSM-0038] Unconnected shape on net VSS at (124.848um, -0.009um) - (250.992um, 0.009um), layer: M2.
  [ERROR PSM-0069] Check connectivity failed on VSS.

The top's core fills its die, so the first row's VSS rails lie on the die's
lower edge, and pdngen placed no via stack on them: the first row's cells (five
logic cells and its fill) had no path to the VSS grid. The floorplan is not
changed in this pass; the ECO joins these rails (flow/gso_top/rail_fix.tcl)
with the M2 to M5 stack of the other VSS rails at each VSS strap that crosses
them, 19 stacks on three segments. The router's checker over the lower edge
then listed one signal net in conflict (net152), which the ECO routes again.
The make rule of this stage now leaves the VSS drop to the ECO's report.

ECO on the routed top
---------------------

The ECO (flow/common/eco.tcl, make top-eco) read the routed top with its
extracted parasitics at both corners and the flow SDC:

::

  worst slack max -26.46
  worst slack min -43.58
  eco: 69 scan ports buffered
  final |  0 |  0 |  0 |  0 |  0 | +0.0% | -26.462 | -26.5 | -1008.9 | 78 | u_reg_port.u_front.reg_rdata\[21\]$_DFFE_PP_/SE
  [WARNING RSZ-0062] Unable to repair all setup violations.
  [INFO RSZ-0032] Inserted 135 hold buffers.

Setup repair changed nothing (RSZ-0075, makeBufferedNet failed on the drivers
of the scan enable's buffer tree). The 78 endpoints that miss are led by scan
enable pins of reg_clk registers, reached from the scan_en port under the
one-period bound of the core_clk to reg_clk crossing; which sign-off modes
time these paths is for the sign-off run to show.

Its detailed route needed three runs:

=====  ================================================  =================================================
run    what the log showed                               change
=====  ================================================  =================================================
1      DRT-1231 after 15 minutes: pin SE of               nets of cells that abut a changed cell are routed
       u_flow_state.mbist_rdata_key1[147] had no access   again as well
       point; its pin access stage had reported none
       missing
2      the same stop at the same pin                      new and resized cells keep one site from their
                                                          neighbours during the ECO's legalisation
3      passed that point; 3,348 violations after the      the stop is caught: the pin is read from the
       first pass, 249 after the second; DRT-1231 in      run's log (the error's own text is only its
       the third round, on pin SE of                      code), the nets of cells within 1 um lose their
       u_segmenter.template_bytes[67]; the retry that     wires and the route runs again, up to three
       eco.tcl had for this stop did not catch it         times; repair_design added ahead of the timing
                                                          repair; not yet run
=====  ================================================  =================================================

Both stops were on scan enable pins of flops whose own cells the ECO did not
change. The third run took about 70 minutes before it stopped, and the pass
ended there: the top has no ECO database, GDS or final report.


Sign-off checks on the routed top before its ECO
------------------------------------------------

With the ECO unfinished, ``signoff run --only placement,macros,grid,routing,
corners,parasitics,slack,clocks,electrical -j 10`` ran on the routed top as
the detailed route left it (out folder trial/top_base; its toml a copy of the
top's pointed at the base stage's database). It is a partial run of the routed
layout, not the top's sign-off:

::

  PASS  placement    4 of 4 items passed
  FAIL  grid         6 of 7 items passed
        fail connected/VSS: 151 pins and shapes are cut off: PHY_EDGE_ROW_0_1_Left_2929/VSS, FILLER_0_2/VSS, ...
  PASS  macros       15 of 15 items passed
  FAIL  electrical   12 of 25 items passed
        fail slew/func/SS: 89 pins over; worst place7964/Y 0.4162 ns (at most 0.32), _28088_/Y 0.3998 ns (at most 0.32)
        fail slew/func/FF: 34 pins over; worst _32898_/A2 0.3555 ns (at most 0.32), _32900_/A2 0.3552 ns (at most 0.32)
  PASS  parasitics   3 of 3 items passed
  PASS  corners      17 of 17 items passed
  FAIL  slack        63 of 84 items passed
        fail output_setup/func/SS: -0.28634 ns (at least 0), u_lane0/scan_out[0] to scan_out[0]; 57 of 247 endpoints miss
        fail hold/func/SS: -0.005407 ns (at least 0), scan_in[54] to u_flow_state.dsc_east_key[137]$_DFF_P_/SI; 1 of 16116 endpoints miss
        fail hold/func/FF: -0.043581 ns (at least 0), u_flow_state.mbist_rdata_key1[159]$_DFF_P_/QN to u_flow_state.stage3_key[159]$_DFF_P_/D; 35 of 16116 endpoints miss
        fail hold/shift/SS: -0.34544 ns (at least 0), u_reg_port.u_front.access_wdata[6]$_DFFE_PP_/QN to u_reg_port.u_core.cap_wdata[6]$_DFFE_PP_/D; 47 of 16181 endpoints miss
        fail setup/capture/SS: -3.6153 ns (at least 0), scan_en to u_reg_port.u_front.reg_rdata[21]$_DFFE_PP_/SE; 84 of 22758 endpoints miss
  FAIL  clocks       34 of 44 items passed
        fail port_skew/func/SS/core_clk: 0.056578 ns (at most 0.05), u_flow_state.stage3_key[13]$_DFF_P_/CLK at 0.4725, mean 0.4159; 1 of 517 port registers over
        fail slew/func/TT: 77.469 ps (at most 60), u_flow_state.dsc_east_key[244]$_DFF_P_/CLK; 5 of 6700 pins over

What each miss calls for:

- grid: the lower-edge VSS rails above, which the ECO's rail fix joins.
- electrical: no stage after the clock tree repairs slew; the ECO now runs
  repair_design ahead of its timing repair (not yet through a finished run).
- slack, func and mbist: the top's scan outputs were timed as functional
  outputs; the SDC now declares them false in those modes once the chains are
  stitched, as the lane's SDC does. The func hold misses at FF (-43.6 ps) are
  those that the ECO's hold repair reads as well (-43.58 ps at its start).
- slack, capture: scan_en into reg_clk registers falls under the reg_clk
  crossing's bound of one core period (1 ns) on top of its 4 ns input budget.
  A bound of one test period for scan inputs into reg_clk registers was tried
  (trial/top_base_sdc: every setup item passed) and taken out again, since
  sign-off's sdc check allows no set_max_delay above 1 ns
  (``fail limits/capture: set_max_delay: 10 (at most 1)`` in an early run).
  This stays open.

The same routed top read with the SDC as committed (``--only
slack,exceptions,sdc``, out folder trial/top_base_sdc2):

::

  FAIL  slack        69 of 84 items passed
        fail hold/func/FF: -0.043581 ns (at least 0), u_flow_state.mbist_rdata_key1[159]$_DFF_P_/QN to u_flow_state.stage3_key[159]$_DFF_P_/D; 35 of 16116 endpoints miss
        fail hold/shift/SS: -0.34544 ns (at least 0), u_reg_port.u_front.access_wdata[6]$_DFFE_PP_/QN to u_reg_port.u_core.cap_wdata[6]$_DFFE_PP_/D; 47 of 16181 endpoints miss
        fail setup/capture/SS: -3.6153 ns (at least 0), scan_en to u_reg_port.u_front.reg_rdata[21]$_DFFE_PP_/SE; 84 of 22758 endpoints miss

Every setup item of func, mbist and shift passes; the worst path of the func
and mbist setup reports at SS has +118.7 ps.
- slack, shift: hold on functional D pins between reg_clk and core_clk
  registers, 345 ps at worst, where shift times the two clocks as one. With
  scan_en at 1 these D pins are not selected, but the cells' hold checks on D
  have no condition; how to treat them (hold buffers in the flow, or a
  reasoned exception) is open.
- clocks: one port register 6.6 ps over the port skew limit, and five clock
  pins over 60 ps of slew at TT.

Own checks on the routed top before its ECO
-------------------------------------------

The project's own scripts ran on the same routed database (with the lane's
final netlist for the scan and four-state runs):

::

  check targets: SLVT share of the cells without fill, decap and taps, at most 25%: 2.8% (1071 of 38573 cells), 2.3% of their area PASS
  check targets: 29 passed, 0 failed
  fourstate: core released 24.100 ns, flow table ready 322.500 ns, end 1730.000 ns, 1705 core samples, ID 47534f01
  FOURSTATE PASS
  chain 4: 342 flops (gso_top 102 + u_lane0 240), 2 lockup latches, not inverting, FAIL, leaves the top on
    u_reg_port.u_core.cap_address[0]$_DFFE_PP_, a synchronizer's first stage (D from u_reg_port.u_front.access_address[0]$_DFFE_PP_ on reg_clk)
  scan: gso_top, 64 chains, 21918 of 21918 scan flops traced, 341 to 343 flops a chain (99.4% of the longest), 130 lockup latches, 750 shift cycles at 100 MHz
  SCAN FAIL 1 of 64 chains

63 chains pass the shift simulation and the chain targets. Chain 4's top
segment ends on a register that captures a reg_clk word in the core_clk
domain, which the script counts as a synchronizer's first stage; the top's
stitching (flow/gso_top/scan.tcl) has to keep such registers off a segment's
end. This is a miss of the routed top, listed in signoff/pending.

ECO run 4: the top's own edits and a full route
-----------------------------------------------

The fourth ECO run (commit 9b4cfe8, make top-eco; 11 threads) took the three
stops above as a sign that an incremental route which keeps the other nets'
wires cannot be trusted on this database, and routed every signal net again
from the guides (ECO_REROUTE_ALL). Ahead of the repairs it made the top's own
edits, each found in the partial runs above:

- rail fix (flow/gso_top/rail_fix.tcl): 19 M2 to M5 via stacks on the three
  VSS rail segments of the die's lower edge;
- scan fix (flow/gso_top/scan_fix.tcl): at each lane lockup latch, a segment
  that ends on a synchronizer's first stage (the scan shift check's rule: a
  register whose D cone holds a register of another clock) gets the nearest
  flop of the same clock ahead of it as its last flop. Chain 4 ended on
  u_reg_port.u_core.cap_address[0] with cap_address[2] ahead of it;
  u_dispatch.sb_size[4] now ends it, and the chain keeps its length and
  inversion;
- clock fix (flow/gso_top/clock_fix.tcl): the clock pins over 55 ps of slew
  at the slow corner (about 60 ps at TT) and the port register
  u_flow_state.stage3_key[13] move to the nearest leaf buffer of their own
  branch (for the port register, one at least 20 ps earlier at its output).

::

  rail fix: 3 VSS rail segments on the lower edge, 19 via stacks
  scan fix: u_dispatch.sb_size\[4\]$_DFFE_PP_ moves behind 2 first stages to end the segment at scan_lockup_4_lane
  clock fix: 8 clock pins listed, 8 moved
  eco: 69 scan ports buffered
  [INFO RSZ-0034] Found 88 slew violations.
  [INFO RSZ-0039] Resized 12 instances.
  [INFO RSZ-0038] Inserted 6 buffers in 76 nets.
  [INFO RSZ-0032] Inserted 574 hold buffers.
  eco: 661 cells changed, 3419 nets rerouted, 55 of them for the source's route violations
  eco: every signal net's wires removed (37165 nets)

Setup repair again changed nothing on the flow mode's scan enable paths into
reg_clk registers (-26.5 ps, a flow-mode bound that no sign-off mode applies;
see the capture SDC below). The hold margin was 10 ps, since a full route
changes every net's parasitics. The detailed route followed the first pass's
course, with no DRT-1231:

::

  [INFO DRT-0199]   Number of violations = 12787.
  [INFO DRT-0199]   Number of violations = 1591.
  [INFO DRT-0199]   Number of violations = 1090.
  [INFO DRT-0199]   Number of violations = 28.
  [INFO DRT-0199]   Number of violations = 7.
  [INFO DRT-0199]   Number of violations = 1.      (rounds 6 to 12)
  [INFO DRT-0267] cpu time = 12:19:34, elapsed time = 01:15:40

The one marker left is the same short at lane 2's pin ct_data[77] as in the
first pass (net ct_data[333], M6, 122.549 to 122.668 um): the router takes
that pin the same way whatever the rest of the route. The stage took 87.6
minutes. Its final report then stopped again on PSM-0069 for VSS: the lower
edge's M1 rails still had no M1 to M2 via, which pdngen gives every other
rail segment as one via array of its length (via1_2_7992_18_..., 
via1_2_126144_18_...). The rail fix now adds those arrays as well, and adds
only what is missing, so that it can run a second time.

Top SDC after the partial runs
------------------------------

Two SDC changes (commit 9b4cfe8) answer the slack misses that the partial run
on the routed top before its ECO found; the first was corrected once before
that commit, after sign-off's constrained check on a draft of it:

- capture: the core_clk to reg_clk bound and hold cut start at the core_clk
  registers, not at the clock, so that the scan inputs (timed against
  core_clk) keep the test period's setup and hold checks into reg_clk
  registers. On the routed top before its ECO (out folder trial/top_base_sdc3
  and, with capture alone, trial/top_base_cap) every capture setup item
  passed; with the hold cut of the draft still starting at the clock, sign-off's
  constrained check failed ``port_hold: 2 ports are timed against a clock for
  setup, with hold cut`` (scan_in[32] and scan_in[48], whose chains start on
  reg_clk registers), and passed once the cut, too, started at the registers.
- shift: scan_en at 1 selects SI in every scan flop (the cells' next-state
  function is SE ? SI : D), so a path between reg_clk and core_clk into a
  scan flop's D pin captures nothing in shift. Its hold check is left out
  (set_false_path -hold from each clock to the other's SDFH D pins); its setup
  stays, and the scan paths through SI and the lockup latches keep both
  checks. The shift hold misses of -345 ps went away in trial/top_base_sdc3;
  the hold misses left there are those of func, which the ECO repairs.

ECO round 2 (make top-eco2)
---------------------------

The second round is eco.tcl again, incremental, on the first round's
extracted layout, with the rail fix, the short fix (flow/gso_top/short_fix.tcl:
M7 blocked over the lane pin and the marker, the net routed again, the
blockage taken out after the route) and the clock fix as hooks, and
repair_design on the routed scan port nets. Its runs so far:

=====  ==============================================  ===============================================
try    what happened                                    change
=====  ==============================================  ===============================================
1      a route of the one shorted net alone, with the   kept as a hook of eco.tcl, so that the same
       rail fix; stopped by hand to add the slew        round repairs slew and clock pins
       repair
2      eco.tcl round: 62 slew violations found, 11      none to the flow: the CI dry run beside it
       resized, 8 buffers; 100 cells changed, 661       took the memory; top routes and sign-off runs
       nets rerouted; killed by the kernel's OOM        now run without other large jobs
       killer 30 minutes into the route (24.6 GB,
       beside a CI dry run and the lane's route)
3      stopped at once: the clock fix lost the          the name is braced within its list entry
       brackets of its port register's name
4      finished: 62 slew violations found, 11 cells     see below
       resized, 8 buffers in 54 nets, one more lockup
       latch moved beside its leaf buffer; 101 cells
       changed, 669 nets rerouted; incremental route
       62 minutes with no DRT-1231 (2,477 violations,
       208, then 7, 3, 1); GDS written
=====  ==============================================  ===============================================

The second round's layout read in ``signoff run --only
grid,electrical,clocks,slack,ir`` (trial toml pointed at eco2, out folder
trial/top_eco2):

::

  PASS  grid         7 of 7 items passed
  FAIL  electrical   fail slew/func/SS: 47 pins over; worst _33413_/B 0.4051 ns (at most 0.32), wire19264/Y 0.3894 ns (at most 0.32)
  FAIL  slack        fail hold/capture/FF: -0.002825 ns (at least 0), scan_en to u_reg_port.u_core.cap_address[3]$_DFFE_PP_/SE; 5 of 22747 endpoints miss
  PASS  ir           2 of 2 items passed (sources at the 180 bump points of each rail)
  PASS  clocks       44 of 44 items passed

The rail fix's via arrays join the first row to VSS (grid passes; its final
report read VSS in one piece), and with VSS whole the drop check passes on
both rails. The clock fix's move of scan_lockup_15_lane beside its leaf
buffer clears the last clock-pin slew miss (clocks passes). The router's marker is unchanged: the short at
lane 2's pin ct_data[77] stays with M7 blocked above it, so the M6 shape
inside the lane does not come from a via dropped from M7; where it comes
from is for the next run to read from the route. repair_design cleared the
scan port buffers' nets, but 47 other pins are now over the limit, led by a
"wire" buffer that the repair itself added: the incremental route gave those
nets other wires than its estimate. The capture hold miss (-2.8 ps at FF on
scan_en into reg_clk registers' scan enables, 5 endpoints) is new in this
round. The second round is therefore not the final layout; sign-off run 1
stays on the first round's.
