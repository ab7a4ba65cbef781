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
3      passed that point; 3,348 violations after the      none
       first pass
=====  ================================================  =================================================

