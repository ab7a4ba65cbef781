make signoff 2: both levels and every own check pass
====================================================

One ``make signoff`` at commit 51fdb1d in the clone of make signoff 1
(/var/cache path, build/ a link to that run's build folder), checked out
clean at 51fdb1d. make found the lane's build and views up to date (no lane
input changed since lane clean 1 at 4dc80c1) and rebuilt the top from
synthesis, since the top SDC changed. No make -o; no other large job ran
beside the top's route. It ran from 08:15 to 12:52 UTC and ended::

  make signoff: every step passed

Lane (lane sign-off 6)
----------------------

::

  SIGNOFF PASS gso_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Figures unchanged from lane sign-off 5 (the same layout).

Top build (flow of 51fdb1d)
---------------------------

- Tree stage: every lane's chain ends in a BUFx8; 3,305 hold buffers in its
  repair (2,797 in make signoff 1, the larger uncertainty behind the lanes'
  outputs).
- Global route: 758 hold buffers (1,232), no overflow. Base route: two
  rounds, 1,298 violations, 53 minutes, peak 25.3 GB.
- ECO round: ``eco: 3092 cells changed, 13717 nets rerouted``, 2,816 hold
  buffers, full reroute to 0 violations; lane chains balanced again::

    clock balance: u_lane0 chain of 2 (BUFx2_ASAP7_75t_R BUFx8_ASAP7_75t_SL), pin at slow 221.7 ps (due 219.9), fast 147.8 ps (due 145.9)
    clock balance: u_lane1 chain of 5 (BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L), pin at slow 227.8 ps (due 219.9), fast 138.5 ps (due 145.9)
    clock balance: u_lane2 chain of 3 (BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL), pin at slow 219.0 ps (due 219.9), fast 146.7 ps (due 145.9)
    clock balance: u_lane3 chain of 6 (BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_SL BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L), pin at slow 225.5 ps (due 219.9), fast 139.2 ps (due 145.9)

- Threshold-flavor stage (top Vt swap 4)::

    vt swap: before, setup 8.53 ps, hold 10.63 ps
    vt swap: u_lane0 before, lane after its facing registers by slow +9.9 ps, fast +5.0 ps
    vt swap: u_lane1 before, lane after its facing registers by slow +19.9 ps, fast +1.7 ps
    vt swap: u_lane1_clock_delay_2 BUFx4_ASAP7_75t_R to BUFx4_ASAP7_75t_L (u_lane1 clock)
    vt swap: u_lane1 after, lane after its facing registers by slow +12.5 ps, fast -0.6 ps
    vt swap: u_lane2 before, lane after its facing registers by slow +7.7 ps, fast +4.2 ps
    vt swap: u_lane3 before, lane after its facing registers by slow +16.0 ps, fast +1.4 ps
    vt swap: u_lane3_clock_delay_5 BUFx4_ASAP7_75t_L to BUFx4_ASAP7_75t_SL (u_lane3 clock)
    vt swap: u_lane3 after, lane after its facing registers by slow +12.2 ps, fast +0.5 ps
    vt swap: 7 cells swapped, 0 refused for hold; after, setup 16.51 ps, hold 10.63 ps, 0 pins over the slew limit

Top (top sign-off 7)
--------------------

::

  SIGNOFF PASS gso_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Setup +25.9 ps at SS, hold +2.6 ps at FF, 172.2 mW, cell area 5,270.4 um2,
wire 525,525 um (runs/signoff.csv from this run).

Own checks
----------

::

  SCAN PASS 16 chains
  SCAN PASS 64 chains
  FOURSTATE PASS   (RTL and gates)
  MBIST PASS 14 of 14 macros in 2567 cycles; the stuck-at fault in lane 2 buffer B is reported for it alone
  TARGETS PASS     (3 of 3 and 33 of 33; top SLVT 3.9% of cells)
  FLAT TIMING PASS
  CLOCK CHECK PASS
  POWER PASS       (top 1.897% against 2.5%, both levels 2.248% against 3.0%)

Flat timing, func mode::

  func SS  setup WNS 19.8 ps  hold WNS 12.1 ps
  func FF  setup WNS 220.8 ps hold WNS 1.4 ps
    u_lane0/boundary core_clk     418.6     33.4       50  u_lane0/u_drain.ct_data[58]$_DFFE_PP_
    u_lane1/boundary core_clk     418.9     36.7       50  u_lane1/u_drain.ct_data[58]$_DFFE_PP_
    u_lane2/boundary core_clk     418.4     31.3       50  u_lane2/u_drain.ct_data[58]$_DFFE_PP_
    u_lane3/boundary core_clk     419.7     36.4       50  u_lane3/u_drain.ct_data[58]$_DFFE_PP_

(SS; at FF 19.7 to 25.5 ps; top ports 40.4 ps at SS). Every mode meets at
both corners; flat hold is 1.4 ps at FF at the least.

Not run on these layouts: ``signoff run --release`` at either level, the
layout picture of the new top.
