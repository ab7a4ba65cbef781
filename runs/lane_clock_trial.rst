Lane clock trials on make signoff 1's routed top (design review C24)
===================================================================

Before the flow of 51fdb1d was run in a build, its new pieces were tried on
the routed top of make signoff 1 (commit 84a0536): the threshold-flavor
stage was run again from that build's ECO round (its 6_final.odb and
6_final.spef) in a work folder of its own, with the lane views of lane
sign-off 5. None of these trials is a layout of record; they decided the
bounds that 51fdb1d puts on the flavor trim and the flow's hold margin
behind the lanes' outputs.

Trial 1: flavor swaps alone
---------------------------

flow/gso_top/vt_lane_clock.tcl in its first form: swap a lane's chain
buffers to faster flavors while the lane's mean register latency (its view's
figure plus the arrival at its pin) stands after the mean of the top
registers facing it at the slow corner, with only the stage's own hold
margin (3.0 ps there) as a bound::

  vt swap: u_lane0 faces 732 top registers, mean arrival slow 412.6 ps, fast 277.1 ps
  vt swap: u_lane0 before, lane after its facing registers by slow +20.0 ps, fast +9.6 ps
  vt swap: u_lane1 before, lane after its facing registers by slow +18.1 ps, fast +0.3 ps
  vt swap: u_lane1 after, lane after its facing registers by slow +0.9 ps, fast -6.8 ps
  vt swap: u_lane2 before, lane after its facing registers by slow +23.2 ps, fast +4.4 ps
  vt swap: u_lane2 after, lane after its facing registers by slow +0.3 ps, fast -3.3 ps
  vt swap: u_lane3 before, lane after its facing registers by slow +16.6 ps, fast +2.4 ps
  vt swap: u_lane3 after, lane after its facing registers by slow +5.7 ps, fast -0.9 ps

Lane 0's chain (two BUFx2_SL) had no faster flavor. Seven chain buffers
were swapped on lanes 1 to 3. The top sign-off netlist with those seven
masters changed, read with the sign-off extraction of top sign-off 6 (no
wire changes: the flavors share outline and pins), gave in
scripts/flat_timing.py (func mode, SS and FF)::

  func SS   setup  WNS 15.7 ps   hold WNS 18.5 ps
    u_lane0/boundary core_clk     412.9     51.6       50  u_lane0/u_drain.ct_data[58]$_DFFE_PP_
    u_lane1/boundary core_clk     422.3     25.1       50  u_lane1/u_drain.ct_data[58]$_DFFE_PP_
    u_lane2/boundary core_clk     414.7     26.4       50  u_lane2/u_drain.ct_data[58]$_DFFE_PP_
    u_lane3/boundary core_clk     422.2     29.3       50  u_lane3/u_drain.ct_data[58]$_DFFE_PP_
  func FF   setup  WNS 215.9 ps  hold WNS -1.6 ps
    u_lane1  out  hold        -1.6  u_lane1/u_drain.ct_data[71]$_DFFE_PP_/QN -> u_egress.lane_data[199]$_DFF_P_/D
    u_lane2  out  hold         1.3  u_lane2/u_drain.ct_data[70]$_DFFE_PP_/QN -> u_egress.lane_data[326]$_DFF_P_/D

against make signoff 1's 42.2, 52.7 and 40.1 ps of skew at SS and 5.1 and
8.7 ps of lane-output hold at FF. What the trial showed:

- The swaps cut the chain's delay 2.4 to 3 times more at the slow corner
  than at the fast one (lane 2's pin: 22.6 ps earlier at SS, 7.3 ps at FF;
  lane 1's: 17.2 and 7.1 ps).
- The flat skew at SS lies 23.5 to 24.2 ps above the offset that the stage
  reads on lanes 1 and 3, whose pins are driven by a BUFx8 (before and after
  the swaps), 29.5 ps above it on lane 2 with its BUFx4_R pin driver and
  26.1 ps with that driver SL, and 31.6 ps above it on lane 0, whose pin is
  driven by a BUFx2_SL.
- The hold of the lanes' output paths at FF bounds the swaps, and the
  stage's own hold margin did not see it (it read 3.0 ps of hold after the
  swaps, flat read -1.6 ps).

Probe: lane-output hold in the flow's view
------------------------------------------

One openroad session on the same ECO database and extraction, with the flow
SDC, for the path that flat reads worst at FF::

  Startpoint: u_lane1 (rising edge-triggered flip-flop clocked by core_clk)
  Endpoint: u_egress.lane_data[199]$_DFF_P_
                       15.5   slack (MET)

so the flow's view reads this path 10.4 ps above flat (5.1 ps); lane 2's
worst output path reads 15.1 ps there against 8.7 ps flat. The same
session then gave the clock pins of the top registers that capture lane
outputs (818 pins behind 752 lane outputs) 18 ps of hold uncertainty::

  u_egress.lane_data[199]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  348.17  353.66    5.49 (MET)
  probe3: worst hold 4.699296507482131e-13

(the path 10 ps lower, and the worst hold over the top 0.47 ps, on paths
that the flow's hold repair would then mend). The flow SDC of 51fdb1d sets
that uncertainty in flow mode, and the trim keeps 5 ps of hold on every
path from a lane's outputs in that view.

Trial 2: the trim of 51fdb1d on the same layout
-----------------------------------------------

With the output-hold bound and the uncertainty above, on a layout whose
ECO round had not repaired with them, the trim could move only lane 3::

  vt swap: u_lane1_clock_delay_5 BUFx8_ASAP7_75t_L to BUFx8_ASAP7_75t_SL (u_lane1 clock)
  vt swap: u_lane1 clock, u_lane1_clock_delay_5 undone: the lane's outputs would keep 4.0 ps of hold
  vt swap: u_lane2_clock_delay_2 BUFx4_ASAP7_75t_R to BUFx4_ASAP7_75t_L (u_lane2 clock)
  vt swap: u_lane2 clock, u_lane2_clock_delay_2 undone: the lane's outputs would keep 1.6 ps of hold
  vt swap: u_lane3_clock_delay_1 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL (u_lane3 clock)
  vt swap: u_lane3 after, lane after its facing registers by slow +12.4 ps, fast +0.7 ps

This is the expected outcome on that layout: the room at FF has to come
from the flow's hold repair with the larger uncertainty, which only a
rebuild from the tree stage gives. make signoff 2 is that rebuild.
