gso_top rebuild for closure, to detailed route
===============================================

The top was rebuilt from synthesis by the committed flow (make top-place,
then make top-global-route) on the views of lane sign-off 4, with the
closure's top changes: register arrays mapped one entry a word in synthesis,
a 1.08 um core inset, scan port buffers placed by the stitching, the lane
clock balance in the clock tree stage, and the lanes' scan-input cut named by
its lockup latches. Figures are the flow SDC's, at SS for setup and FF for
hold, on placement or global-route parasitics.

Floorplan and placement
-----------------------

::

  top floorplan: lane 110.592 x 117.180 um, die 372.600 x 248.400 um (92554 um2), ratio 1.5000, core inset 1.080 um
  top floorplan: column 131.416 um, keep-out from x = 124.200, 3.608 um clear of the NW lane
  top scan: 6563 top flops in 64 segments of 102 to 103, 2 clock lockups, 128 port buffers
  place report: utilization 71.2% with taps and macros
  place report: WNS 56.5 ps, TNS 0.0 ps, hold WNS -9.8 ps

The die is 92,554 um2 against the goal of 94,200 um2.

Clock tree
----------

The first tree stopped in its last legalization::

  [INFO RSZ-0032] Inserted 5257 hold buffers.
  [INFO DPL-0034] Detailed placement failed on the following 29 instances:
  [ERROR DPL-0036] Detailed placement failed.

The SRAMs were taken off the tree before it was built and hung on the
nearest register leaf afterwards, 20 to 60 um from the small SRAMs in the row
along the die's north edge. Their clock pins then arrived up to 300 ps after
the registers that write them (535 ps at u_flow_state.u_config1.u_mem/clk
against 233 ps at the earliest register), and hold repair put thousands of
buffers on their data inputs, in the crowded area below that row. With the
SRAM clock pins left on the builder's tree (flow/gso_top/clock_prepare.tcl;
only the lanes are taken off and balanced afterwards), config0's clock pin
arrives at 480 ps at SS with the builder's delay buffers ahead of it, hold
repair inserted 3,065 buffers, and the stage completed::

  clock balance: slow top registers at 445.5 ps, lane insertion 213.4 ps, lane pins due at 232.0 ps
  clock balance: fast top registers at 293.8 ps, lane insertion 148.4 ps, lane pins due at 145.4 ps
  clock balance: u_lane0 chain of 1 (BUFx4_ASAP7_75t_SL), pin at slow 228.6 ps (due 232.0), fast 152.7 ps (due 145.4)
  clock balance: u_lane1 chain of 3 (BUFx2_ASAP7_75t_R BUFx8_ASAP7_75t_L BUFx2_ASAP7_75t_SL), pin at slow 232.5 ps (due 232.0), fast 145.6 ps (due 145.4)
  clock balance: u_lane2 chain of 3 (BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx8_ASAP7_75t_SL), pin at slow 233.5 ps (due 232.0), fast 146.1 ps (due 145.4)
  clock balance: u_lane3 chain of 5 (BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx2_ASAP7_75t_SL), pin at slow 232.2 ps (due 232.0), fast 143.3 ps (due 145.4)
  4_cts report: utilization 71.8% with taps and macros
  4_cts report: WNS -65.0 ps, TNS -4052.3 ps, hold WNS 5.0 ps

Global route
------------

Global route took 32 minutes with no overflow (18.0% of the resources used)
and inserted 418 more hold buffers. Read again on its database with
global-route parasitics:

======================  =========  ====================================================
path group              worst      endpoint
======================  =========  ====================================================
core_clk setup          +2.6 ps    u_egress.u_skid.out_tdata[38]/D
path delay setup        -108.5 ps  u_reg_port.u_front.reg_rdata[12]/SE, from scan_en
core_clk hold (FF)      -44.7 ps   u_flow_state.stage3_key[152]/D
reg_clk, tck            met        +8.7 ps hold, +1.7 ns setup at the worst
======================  =========  ====================================================

The path delay group holds the 87 scan enables of reg_clk registers, which
the flow SDC bounds to one core period from scan_en (input delay 400 ps after
the mean clock arrival). In capture sign-off the bound starts at registers,
and scan_en keeps the test period's checks, so these are a flow-only miss
that repair cannot close; the flow SDC still gives repair this bound to work
against. The hold miss at stage3_key comes from its capture clock: the leaf
clkbuf_leaf_26_u_flow_state.stage3_clk takes 147 ps at FF with global-route
wires, against about 20 ps for the other leaves on that path. The ECO stage's
hold repair on the extracted layout is to close it; a better leaf is the
cause to remove in the tree. Its input wire is the long one:
clkbuf_1_0_0_u_flow_state.stage3_clk at (223.9, 79.2) um drives 16 leaf
buffers spread from x = 140.8 to 231.2 um across the two key macros, and
leaf 26 sits at (144.8, 58.2) um, on their far side.

Detailed route
--------------

make top-route (11 threads) routed the global-route database in 67 minutes
at a peak of 24.5 GB, with no violation left after its fourth round::

  [INFO DRT-0199]   Number of violations = 12374.     (round 0)
  [INFO DRT-0199]   Number of violations = 1383.      (round 1)
  [INFO DRT-0199]   Number of violations = 16.
  [INFO DRT-0199]   Number of violations = 0.

The short at lane 2's pin ct_data[77], which both routes of the previous flow
and the second ECO round kept, does not recur with the lane's 1 um pins; the
top ECO stage, its GDS and a whole sign-off run on this route are the next
steps.

The routed layout's final report (make of base/6_final.odb: fill, SDC and
6_report, with extracted parasitics) gives a worst setup of -52.0 ps, on the
same flow-only scan_en bound into reg_clk scan enables, and a worst hold of
-44.5 ps at FF at u_flow_state.stage3_key[159]/D, behind the slow stage3
clock leaf; both are for the ECO stage. Its drop analysis now runs on both
rails ("All shapes on net VSS are connected"), where the previous flow had
to leave VSS out. That analysis uses the flow's own sources and activity and
reads 4.86% on VDD; sign-off's ir check with the sources at the bump pads is
the one that judges the drop.

The picture (runs/gso_top_grt.png) is the global-route database drawn by
scripts/layout_picture.py with M8 and M9 hidden. KLayout again made dummy
macros for the lanes, so they show only as the top's straps over them.

Checks on the routed top before its ECO
---------------------------------------

Two partial sign-off runs read the routed top (base/6_final.odb) before its
ECO, each with a copy of the top's configuration whose [files] name that
database (out folders trial/base_clocks and trial/base_misc; partial runs,
nothing written to runs/signoff.csv):

===========  ======  ===============================================================
check        result  what it read
===========  ======  ===============================================================
clocks       fail    38 of 44: port skew in func and mbist at SS, TT and FF, one
                     port register of 516, u_flow_state.stage3_key[185] at 521.5 ps
                     against a mean of 442.2 ps at SS (79.3 ps, at most 50)
grid         fail    6 of 7: 24 supply pins of the lanes' clock delay buffers on
                     no net
crossings    fail    9 of 13: u_mbist.mbist_hold to u_tap.u_busy_sync.stage1 not
                     listed, and the entry's u_mbist.mbist_busy matches nothing
electrical   fail    13 of 25: 122 pins over the 320 ps slew limit at SS (worst
                     _26431_/Y, 422 ps), 32 at TT, 34 at FF
rtl          pass    7 of 7
equiv        pass    6 of 6
structure    pass    7 of 7
macros       pass    15 of 15
placement    pass    4 of 4
===========  ======  ===============================================================

Causes, each read from the database:

- stage3_key[185] heads scan chain 35, so scan_in[35] makes it a port
  register in every mode. It sits behind one of five leaf buffers (leaves 0,
  1, 2, 3 and 26 of u_flow_state.stage3_clk, at x = 140.8 to 146.1 um)
  that clkbuf_1_0_0_u_flow_state.stage3_clk feeds from (223.9, 79.2) um, on
  the far side of the two key SRAMs. The routed wire goes round the SRAMs,
  south of them along y = 30.7 um on M4 (about 156 um), so those leaves read
  344 to 352 ps of input slew at the slow corner and put out their clock at
  557 to 560 ps, against 428 to 490 ps for the branch's other 22 leaves.
- The clock stage marks the lanes' delay buffers do-not-touch before its
  global_connect, and global_connect skips do-not-touch cells (ODB-0383,
  reproduced on the routed database; with the mark cleared it connects them).
- mbist_top sets and clears mbist_busy and mbist_hold together; synthesis
  keeps one flop for both, which the rebuilt synthesis names mbist_hold.
- The flow's extraction read 86 slew misses where sign-off's reads 122.

The ECO stage's first run on this route (hooks of 38b36cc) was stopped in
its detailed route's fourth round (842 violations after round 2), since its
result would have kept all four. The ECO's hooks now mend them
(flow/gso_top/clock_fix.tcl, flow/gso_top/eco_repair.tcl):

- a repeater of the driver's size (BUFx24) at (194.0, 30.7) um, the middle of
  that route, in the channel south of the SRAMs, drives the five leaves; the
  hook stops if the leaves are not on that driver or their slew is under
  200 ps. Its new wires carry pi models and Elmore delays over their
  Manhattan length with M5's figures for the repairs that follow: the five
  leaves then put out their clock at 459.8 to 465.2 ps against the branch's
  median of 457.1 ps, on that estimate;
- the supply pins of do-not-touch cells are joined (12 cells);
- repair_design runs first with a 20% slew and capacitance margin.

The synchroniser entry in the top's configuration names mbist_hold.

Top ECO 2 (first round, make top-eco of 6edd2f2)
-------------------------------------------------

The ECO stage with those hooks ran from the routed top in 90 minutes at
11 threads (peak 25.9 GB): 356 slew misses repaired with the margin (164
cells resized, 95 buffers), 803 hold buffers to +10.0 ps in the flow's
view, 1,067 cells changed and every signal net routed again from the
guides, with no violation after the sixth round::

  [INFO DRT-0199]   Number of violations = 12635.     (round 0)
  [INFO DRT-0199]   Number of violations = 1457.
  [INFO DRT-0199]   Number of violations = 816.
  [INFO DRT-0199]   Number of violations = 16.
  [INFO DRT-0199]   Number of violations = 0.

Its final report (flow SDC, extracted) reads setup -69.6 ps from core_rst_n
into u_reg_port.u_core.g_stage[1].word_q[18], behind wire14386, an
HB1xp67 that drives 22.8 fF at 436 ps of slew; -39.8 ps into
u_ingress.ingress_keep[15]; hold -28.3 ps at FF at stage3_key[159]; 106
slew and 9 capacitance misses, most on the round's wire buffers. Of those,
77 are HB1xp67: eco.tcl reads the database itself rather than through ORFS's
stage scripts, and so never set the flow's dont-use list, which bars every
*xp* cell. The repeater's wires read slower than their estimate: at FF the
stage3 leaves take 342.5 ps at their inputs against 255 ps for the key1
branch that launches into them.

Top sign-off run 2 (whole, --record, on this layout) read: grid 7 of 7, ir
2 of 2, lvs 7 of 7, routing 6 of 6, equiv 6 of 6, power 5 of 5, macros,
parasitics, corners, sdc, constrained, exceptions, bench, coverage and
gatesim pass. It fails

- slack, 74 of 84: hold -34.1 ps at FF (mbist_rdata_key1[159] to
  stage3_key[159], 13 endpoints, in every mode), setup -47.9 ps in func
  and mbist at SS on in_tkeep[15] (4 endpoints);
- electrical, 5 of 25: 106 pins over the slew limit at SS (worst 627 ps at
  u_flow_state.dsc_west_key[23]/D, behind wire14461) and 9 to 11 over the
  capacitance limit;
- crossings, 12 of 13: u_reg_port.u_front.u_ack_sync.stage1 feeds
  scan_lockup_48_1 besides its second stage. The stitching changes clock
  once in a chain through a lockup latch and checked only the chain's last
  flop for a first stage; chain 48's last reg_clk flop is that first stage;
- clocks, 38 of 44: port skew 74.4 ps at SS on stage3_key[185] (516.0 ps
  against a mean of 441.6 ps): the repeater gained 5 ps of the 79.3.

The flow's view with the extracted parasitics at both corners gave the same
hold (-34.05 ps) as sign-off.

ECO rounds 2 and 3 (commit 3ca6681)
-----------------------------------

Two more ECO stages follow the first, each on the extracted layout of the
round before it (make top-eco builds all three; the sign-off configuration
reads the last, variant eco3, and another by -D variant=NAME):

- round 2 (eco2, flow/gso_top/eco_round2.tcl): the flow's dont-use list, slew
  and capacitance repair with a 20% margin, the first stage moved off
  scan_lockup_48_1 (it now stands before its own second stage,
  u_ack_sync.data_out), then eco.tcl's setup and hold repair, and only the
  changed nets and their neighbours routed again;
- round 3 (eco3, flow/gso_top/eco_round3.tcl): the same list, and a chain
  head clocked more than 50 ps after the mean of the top's core_clk flops
  (flow figures, slow corner) changes place with the nearest flop down its
  chain clocked 50 ps earlier. On the first round's layout this starts
  chain 35 on u_flow_state.mbist_rdata_key0[188] (469.8 ps) in place of
  stage3_key[185] (556.9 ps, mean 473.0 ps); no other chain qualifies.

Round 2 read setup -76.8 ps and hold -34.05 ps at its start, repaired 196
slew misses (73 cells resized, 64 buffers), setup to the flow-only scan_en
bound (-41.8 ps on reg_rdata[9]/SE) and hold to +10.0 ps with 138 hold
buffers, and changed 277 cells. Its incremental route (1,437 nets, 944 of
them neighbours) did not converge in the time left: 4,825 violations after
round 0, 411 after round 1, and 7,034 at 80% of round 2, about 70 minutes
in. It was stopped there, so neither round has a layout. A route that keeps
every other net's wires may need the first round's approach (all signal
wires removed) or a start from the guides of the changed nets only; that is
for the next run.

Two first attempts of round 2 were stopped by hand within minutes: one
before the first stage's move was added, and one whose hook reused the name
of a variable of eco.tcl (before), which made every cell count as changed.

ECO round 2 with a full reroute (commit 63ea42f)
------------------------------------------------

The incremental route of round 2 had not converged, so round 2 was run again
with every signal net's wires removed (ECO_REROUTE_ALL = 1, as in round 1),
and round 3's chain-head move (flow/gso_top/eco_scan_heads.tcl) was folded
into it, to save a route. Its margins were raised to 10 ps for setup and
15 ps for hold, to allow for the new wires. From its log
(build/gso_top/logs/asap7/gso_top/eco2/6_eco.log)::

  worst slack max -76.75
  worst slack min -34.05
  [INFO RSZ-0034] Found 196 slew violations.
  [INFO RSZ-0039] Resized 73 instances.
  [INFO RSZ-0038] Inserted 64 buffers in 173 nets.
  scan order: u_reg_port.u_front.u_ack_sync.stage1$_SDFF_PN0_ moved before u_reg_port.u_front.u_ack_sync.data_out$_SDFF_PN0_; scan_lockup_48_1 now follows the flop on _02685_
  scan heads: chain 35 starts on u_flow_state.mbist_rdata_key0\[188\]$_DFF_P_ (469.8 ps) in place of u_flow_state.stage3_key\[185\]$_DFF_P_ (556.9 ps, mean 473.0)
  [INFO RSZ-0046] Found 1414 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 1494 hold buffers.
  eco: 1633 cells changed, 8349 nets rerouted, 0 of them for the source's route violations
  eco: every signal net's wires removed (29574 nets)

The 15 ps hold margin took 1,494 hold buffers where 10 ps had taken 138.
The detailed route took 72 minutes at 11 threads (peak 26.2 GB), with
13,255, 1,502, 966, 20 and 0 violations after its rounds; the whole stage
to GDS took 88 minutes. The flow's final report (flow SDC, both corners):
setup -55.3 ps, only on the flow-only scan_en bound into reg_clk scan
enables (99 endpoints), hold +8.0 ps, 2 pins over the slew limit.

Top sign-off run 3 (whole, --record, commit 63ea42f, variant eco2, -j 8,
51 minutes) gives SIGNOFF FAIL with 28 checks passed and one failed::

  FAIL  electrical   21 of 25 items passed, 456 s
        fail slew/func/SS: 2 pins over; worst _27143_/B 0.334 ns (at most 0.32), wire14408/Y 0.3316 ns (at most 0.32)
  PASS  slack        84 of 84 items passed, 465 s
  PASS  crossings    13 of 13 items passed, 495 s
  PASS  clocks       44 of 44 items passed, 1152 s
  PASS  drc          3 of 3 items passed, 3058 s
  SIGNOFF FAIL gso_top (not signed off): 28 passed; failed: electrical

- slack: setup +6.6 ps at SS in func and mbist
  (u_reg_port.u_core.cap_address[8] to access_rdata[21]), hold +5.1 ps at FF
  (mbist_rdata_key0[209] to stage3_key[209]) and +20.2 ps at SS;
- clocks: port skew 38.4 ps at SS (at most 50), 34.2 at FF;
- ir: VDD 1.52%, VSS 1.49% (at most 2%); power 172.5 mW; drc, lvs, routing,
  equiv, rtl, mutants, gatesim, bench, coverage, macros and goals pass;
- electrical: the slew misses of every mode at SS are two pins of one net,
  the wire buffer wire14408 and its load _27143_/B, 14 ps over.

So round 2 mended the hold miss (-34.1 to +5.1 ps), the setup miss
(-47.9 to +6.6 ps), the crossing and the port skew (74.4 to 38.4 ps) of run 2,
and 104 of its 106 slew misses.

ECO round 3 and top sign-off run 4 (commit 943adfd)
---------------------------------------------------

Round 3 (variant eco3, flow/gso_top/eco_round3.tcl) repairs slew and
capacitance with a 10% margin under the flow's dont-use list on the second
round's extracted layout, with no setup or hold margin, and routes only the
changed nets and their neighbours, at 6 threads beside top sign-off run 3::

  [INFO RSZ-0034] Found 9 slew violations.
  [INFO RSZ-0039] Resized 1 instances.
  [INFO RSZ-0038] Inserted 3 buffers in 9 nets.
  [INFO RSZ-0051] Resized 2 instances: 0 up, 0 up match, 0 down, 2 VT
  [INFO RSZ-0033] No hold violations found.
  eco: 6 cells changed, 33 nets rerouted, 0 of them for the source's route violations

The incremental route converged (348, 203, 182, then 0 violations), but its
first round swept the whole die for 35 minutes; the stage took 88 minutes
to GDS. The flow's final report: setup -54.1 ps (the flow-only scan_en
bound), hold +8.3 ps, no slew or capacitance miss.

Top sign-off run 4 (whole, --record, commit 943adfd, variant eco3, -j 8,
59 minutes)::

  PASS  electrical   25 of 25 items passed, 667 s
  PASS  slack        84 of 84 items passed, 674 s
  PASS  crossings    13 of 13 items passed, 677 s
  PASS  clocks       44 of 44 items passed, 1360 s
  PASS  ir           2 of 2 items passed, 1468 s
  PASS  rtl          7 of 7 items passed, 2626 s
  figures: ... cell_area_um2=5358.3 wire_length_um=5.3907e+05 power_mw=172.49 period_ns=1 setup_slack_ns=0.00656 hold_slack_ns=0.005239 ...
  SIGNOFF PASS gso_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup is +6.6 ps at SS in func and mbist, hold +5.2 ps at FF; drc, lvs,
routing, grid, ir, equiv, rtl, mutants, gatesim, bench, coverage, macros,
power and goals pass, as in run 3. The own checks on this layout, at commit
943adfd: check-targets-top 33 of 33 (SLVT 3.9% of the cells),
scan-shift-top SCAN PASS 64 chains (runs/scan_results.rst), mbist-sim MBIST
PASS 14 of 14 with the planted fault reported for its macro alone
(runs/mbist_results.rst), fourstate-gates FOURSTATE PASS, and check-power
POWER PASS (top MBIST 145.37 mW below its workload 172.49 mW; the top's
drop 1.896% at 1.25 times the workload against 2.5%, 2.247% with the lane's
against 3.0%)::

  check power: gso_top: 1.896% at 1.25 times 172.49 mW, share 2.00% x 1.25 = 2.500%: PASS
  check power: total: 2.247% at 1.25 times the greater power, at most 3.0%: PASS
  POWER PASS

The picture runs/gso_top_final.png is this layout's DEF drawn by
scripts/layout_picture.py with the technology, cell, SRAM and lane LEFs
(M8 and M9 hidden).

Flat timing on the second ECO round
-----------------------------------

make flat-timing and make clock-check with FLAT_TOP set to a copy of top
sign-off run 3's folder (FLAT_WORK=build/flat_run3), with lane sign-off 4::

  func SS:     setup WNS   6.6 ps   hold WNS   9.5 ps
  func FF:     setup WNS 234.2 ps   hold WNS  -1.3 ps   TNS -6.2 ps
  shift FF:                         hold WNS  -1.3 ps
  capture FF:                       hold WNS  -3.6 ps   TNS -9.8 ps
  mbist FF:                         hold WNS  -1.3 ps
  lane core_clk (ps, FF)        at pin  insertion  mean less top mean
    u_lane0                      141.2      135.1              -19.5
    u_lane1                      119.2      136.5              -40.0
    u_lane2                      153.2      133.8               -8.8
    u_lane3                      137.2      136.6              -22.0
  port-register skew (ps, FF)     mean    worst    limit
    top_ports core_clk            295.8     34.0       50
    u_lane1/boundary core_clk     288.6     45.9       50
  CLOCK CHECK PASS
  FLAT TIMING FAIL

Setup meets in every mode at both corners, and so does hold at SS; every
lane-boundary path meets (hold 6.6 ps at the least, u_lane1's ct_data[56]
into u_egress.lane_data[184] at FF). The hold misses at FF are all on input
ports, read again in a session of the flat script with report_checks added
(logs kept in /var/cache only):

- func, shift and mbist: in_tdata[48] into u_ingress.skid_data[48] at
  -1.33 ps, and seven more skid_data bits up to -0.15 ps;
- capture: scan_en into u_flow_state.stage3_key[137]/SE at -3.57 ps.

Each input delay counts from the register that at_mean_arrival picks
nearest the mean clock arrival. Flat, that mean takes in the lanes' 15,228
registers, which sit 8.8 to 40.0 ps before the top's mean at FF, so the
chosen register is u_lane0/u_gcm.u_aes.rcon[1] at 280.1 ps; the top's own
sign-off sees only the top's registers (the lanes are abstracts), whose mean
is 295.8 ps. Flat timing so reads every input's hold about 16 ps harsher
than sign-off does. The cause is the lanes' early clock (R10): balancing the
lanes' pins to the top's mean would move the flat mean to the top's. The
stage3_key SE pin also sits on the late stage3 leaf group.

Top release run 1 (commit af1833d)
----------------------------------

`signoff run signoff/gso_top.toml --release -j 8` (out folder
build/signoff/top_release, about 57 minutes) on the same layout as top
sign-off run 4, with the record check comparing its figures to that run's::

  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS gso_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

It is not the release 1.0 run of the issue, which is to come on the release
commit after one make signoff from a clean checkout.

Flat timing on the final layouts
--------------------------------

make flat-timing and make clock-check at commit 7954be5 on top sign-off
run 4's folder and lane sign-off 4's::

  func SS:     setup WNS   6.6 ps   hold WNS   8.8 ps
  func FF:     setup WNS 234.3 ps   hold WNS  -1.4 ps   TNS -7.2 ps
  shift, capture and mbist FF:      hold WNS  -1.4 ps   (capture TNS -8.3 ps)
  lane core_clk (ps, FF)        at pin  insertion  mean less top mean
    u_lane0                      140.8      135.1              -20.4
    u_lane1                      119.1      136.5              -40.6
    u_lane2                      152.8      133.8               -9.7
    u_lane3                      137.1      136.6              -22.6
  port-register skew (ps, FF): top_ports core_clk 33.9, u_lane1/boundary 46.6 (limit 50)
  CLOCK CHECK PASS
  FLAT TIMING FAIL

The func FF session read again with report_checks added gives the same
eight endpoints as on the second round, u_ingress.skid_data[48] at -1.44 ps
(from in_tdata[48]) down to skid_data[22] at -0.26 ps, for the cause given
in the section above. The least lane-boundary hold is 2.3 ps at FF
(u_lane3/u_drain.ct_data[40] into u_egress.lane_data[424]). This is the
listed miss flat_timing in signoff/pending.

Own checks on the first ECO round
---------------------------------

Run on the layout of top sign-off run 2 (variant eco, TOP_FINAL set on make's
command line), with the lane of lane sign-off 4:

- make check-targets-top: 33 of 33 (3:2 outline, channels, keep-out, SLVT
  4.1% of the cells, 1,424 of 34,993);
- make scan-shift-top: SCAN PASS 64 chains, 338 to 340 flops, 130 lockup
  latches (runs/scan_results.rst);
- make mbist-sim: MBIST PASS 14 of 14 macros in 2,567 cycles, and the
  planted stuck-at fault in lane 2's buffer B is reported for it alone
  (runs/mbist_results.rst);
- make fourstate-gates: FOURSTATE PASS (core released at 24.1 ns, flow table
  ready at 322.5 ns).

These are not of the final top, whose later ECO rounds have no layout yet.

Flat timing on the first ECO round
----------------------------------

make flat-timing and make clock-check read the netlists and sign-off's
parasitics of top sign-off run 2 and lane sign-off 4 (both fail)::

  func SS:  setup  WNS     -36.8 ps   hold   WNS      -5.8 ps
  func FF:  setup  WNS     238.3 ps   hold   WNS     -34.1 ps
  lane core_clk (ps)            at pin  insertion  mean less top mean
    u_lane0                      141.3      135.1              -19.3
    u_lane1                      117.7      136.5              -41.5
    u_lane2                      153.3      133.8               -8.6
    u_lane3                      135.9      136.6              -23.2
  port-register skew (ps)         mean    worst    limit  register
    top_ports core_clk            295.7     70.9       50  u_flow_state.stage3_key[185]$_DFF_P_
    u_lane1/boundary core_clk     288.8     47.7       50  u_lane1/scan_lockup_13

The misses are the top's own: at FF flat hold equals sign-off's -34.1 ps
(stage3_key); at SS flat reads -5.8 ps where sign-off's hold passes. Every
path across a lane boundary meets, with at least 167.8 ps of setup and
45.3 ps of hold. The lane scan-input exception holds flat (setup 394.8 ps in
shift and capture at SS). Lane 1's registers sit 41.5 ps before the top's
mean although its pin was balanced to due on placement estimates; that
difference, like the 23 ps of lanes 0 and 1 seen before, is not explained.

The picture runs/gso_top_eco2.png is that layout's DEF drawn by
scripts/layout_picture.py with the technology, cell, SRAM and lane LEFs
(M8 and M9 hidden), so the lanes now show with their obstructions rather
than as dummy macros.
