make signoff 1: both levels from a clean checkout
================================================

One ``make signoff`` in a fresh clone of main at 84a0536, with build/ a link
to a folder under /var/cache that held only the lane's build from make
lane-abstract in the same clone at 4dc80c1 (lane clean 1; no lane file, lane
rule or lane input changed between the two commits, and make found the
lane's views up to date). Nothing was told to make with -o, and no other
large job ran on the machine. It ran from 01:38 to 06:27 UTC. Log lines below are the tools' own.

What it ran, in order:

1. make lane-abstract: up to date.
2. ``make -k -j2 signoff-lane handoff``: ``signoff run signoff/gso_lane.toml
   --record -j 4`` beside the top's build from synthesis through the ECO
   round and the threshold-flavor stage to GDS, then the hand-off views of
   both levels.
3. ``make -k -j2 signoff-top layout-checks``: ``signoff run
   signoff/gso_top.toml --record -j 8`` beside scan-shift at both levels,
   fourstate on the RTL and the gates, mbist-sim and check-targets at both
   levels.
4. flat-timing, clock-check, check-power.

Lane (lane sign-off 5)
----------------------

::

  SIGNOFF PASS gso_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lane's figures in runs/signoff.csv came out unchanged (setup +21.2 ps at
SS, hold +4.7 ps, drop 0.240% VDD and 0.281% VSS, 28.0 mW), since its
databases are byte for byte those of lane sign-off 4.

Top build
---------

The top's stages ran as in the rebuild's work folder (runs/gso_top_rebuild.rst)
up to the ECO round, with the same figures: global route needed 1,232 hold
buffers (repair 567 s) with setup +0.8 ps; the base detailed route stopped
after its two rounds with 1,265 violations in 57 minutes at 11 threads
(peak 24.6 GB). Synthesis to the base route's final report took about
1 hour 50 minutes.

The ECO round differs from top ECO 8, because its scan-head move now also
takes early heads (4cb7c08)::

  scan heads: mean clock arrival 461.5 ps over 6481 core_clk flops
  scan heads: chain 0 starts on u_egress.u_scoreboard.sum\[0\]\[14\]$_DFFE_PP_ (456.9 ps) in place of u_egress.lane_data\[327\]$_DFF_P_ (527.3 ps, mean 461.5)
  scan heads: chain 4 starts on u_segmenter.entry_sequence_low\[2\]\[5\]$_DFFE_PP_ (461.3 ps) in place of u_flow_state.dsc_west_seq\[11\]$_DFF_P_ (409.9 ps, mean 461.5)
  scan heads: chain 35 starts on u_flow_state.dsc_west_key\[233\]$_DFF_P_ (427.1 ps) in place of u_flow_state.stage3_key\[182\]$_DFF_P_ (542.6 ps, mean 461.5)
  eco: 2717 cells changed, 11960 nets rerouted, 369 of them for the source's route violations
  eco: every signal net's wires removed (24922 nets)

Its full reroute went 12,398, 1,385, 1,011, 41, 6, 6 and 0 violations
(about 80 minutes); its final report read setup -14.4 ps (flow SDC). The
threshold-flavor stage then::

  vt swap: before, setup -14.36 ps, hold 3.00 ps
  vt swap: place7698 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL (slew)
  vt swap: chain 7 head u_flow_state.dsc_west_salt\[9\]$_DFF_P_ at 411.1 ps, 50.3 ps before the mean
  vt swap: clkbuf_leaf_5_u_flow_state.u_west_gate.gated_clk BUFx24_ASAP7_75t_L to BUFx24_ASAP7_75t_R (chain 7 head)
  vt swap: 7 cells swapped, 0 refused for hold; after, setup 20.55 ps, hold 3.00 ps, 0 pins over the slew limit

Synthesis to the final GDS took about 3 hours 30 minutes.

Top (top sign-off 6)
--------------------

::

  SIGNOFF PASS gso_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
  setup/func/SS  0.017542 ns (at least 0), out_tready to u_egress.u_skid.out_tdata[9]$_DFFE_PP_/D
  hold/func/FF   0.002996 ns (at least 0), u_flow_state.mbist_rdata_key1[180]$_DFF_P_/QN to u_flow_state.stage3_key[180]$_DFF_P_/D
  port_skew/func/SS/core_clk  0.041464 ns (at most 0.05), u_flow_state.dsc_west_key[66]$_DFF_P_/CLK at 0.3895, mean 0.431; 0 of 516 port registers over
  slew/func/SS   0 pins over; worst place7580/Y 0.3186 ns (at most 0.32)
  drop/VDD       1.5163 % (at most 2), 10.6 mV at u_lane2 (65.34, 61.239)
  drop/VSS       1.4923 % (at most 2), 10.4 mV at u_flow_state.u_seq1.u_mem (217.4, 226.08)
  total          172.3 mW on the run test=workload, mode func, corner TT

drc (3 of 3, 49 minutes, the longest check), lvs, routing, equiv, rtl,
mutants, gatesim, clocks (44 of 44), crossings, levels and goals pass.
Against top sign-off run 4 (943adfd, the layout of record until now): setup
+17.5 ps where it was +6.6, hold +3.0 ps where it was +5.2, cell area
5,265.7 um2 where it was 5,358.3, 35,496 placed cells, wire 539,575 um. The
run wrote its figures to runs/signoff.csv, which is committed from it.

The picture runs/gso_top_make_signoff.png is this layout's DEF (variant
eco_vt) drawn by scripts/layout_picture.py with the technology, cell, SRAM
and lane LEFs, M8 and M9 hidden.

Own checks
----------

::

  SCAN PASS 16 chains
  SCAN PASS 64 chains
  FOURSTATE PASS
  FOURSTATE PASS
  MBIST PASS 14 of 14 macros in 2567 cycles; the stuck-at fault in lane 2 buffer B is reported for it alone
  check targets: 3 passed, 0 failed
  check targets: 33 passed, 0 failed
  FLAT TIMING FAIL
  CLOCK CHECK FAIL

check-targets-top reads an SLVT share of 3.9% (1,384 of 35,496 cells).

Flat timing meets setup and hold in every mode at both corners: setup
+5.7 ps at SS in func and mbist (+491.7 ps in shift and capture), hold
+20.2 ps at SS and +3.0 ps at FF; every lane-boundary path meets (hold
5.1 ps at the least, u_lane1/u_drain.ct_data[71] into
u_egress.lane_data[199] at FF). The worst flat setup path is the top's
sign-off worst one, out_tready into u_egress.u_skid.out_tdata[9] (+17.5 ps
there), read in a probe sta session that ran scripts/flat_timing.tcl with
a report_checks at its end::

  Startpoint: out_tready (input port clocked by core_clk)
  Endpoint: u_egress.u_skid.out_tdata[9]$_DFFE_PP_
   472.1  472.1   clock network delay (propagated)
   400.0  872.1 ^ input external delay
          1350.6   data arrival time
   405.8 1405.8   clock network delay (propagated)
          1356.4   data required time
             5.7   slack (MET)

Flat, the port budgets count from the register nearest the mean over the
lanes' registers too (u_lane2/u_gcm.cipher_block[47] at 441.1 ps at SS),
and the lanes sit 12 to 17 ps after the top's mean there, so the input's
budget starts about 10 ps later than in the top's own sign-off: the
mechanism of C20 with the lanes late instead of early. Both verdicts fail on the port-register
skew at the lane boundary, at SS only, in func and mbist::

  FAIL port-register skew u_lane0/boundary core_clk: 51.6 ps over 50 ps at u_lane0/u_drain.ct_data[58]$_DFFE_PP_
  FAIL port-register skew u_lane2/boundary core_clk: 52.7 ps over 50 ps at u_lane2/u_drain.ct_data[58]$_DFFE_PP_

Latencies at SS and FF, from the same report (ps)::

                               SS                        FF
  top core_clk mean            430.5                     287.1
  lane pin (lanes 0 to 3)      229.0 237.7 234.4 236.3   151.9 147.0 148.5 149.1
  lane insertion, pin to mean  216.1 207.4 213.5 206.6   136.5 133.9 135.4 133.8
  lane mean less top mean      14.5 14.6 17.4 12.3       1.3 -6.2 -3.2 -4.3
  top-side boundary mean       412.9 422.3 414.7 422.2   277.2 280.0 278.5 279.7
  boundary skew, worst         51.6 42.2 52.7 40.1       31.0 20.7 25.2 22.9

The check measures each lane-side port register against the mean of the
top-side registers that face that lane. Three parts add up at SS (design
review C24):

- The top's registers that face lanes 0 and 2 are clocked 15.8 to 17.6 ps
  before the top's mean; the balance sets the lanes' pins against the mean
  over all top registers.
- The lanes' pins read 229.0 to 237.7 ps flat, 4.9 to 13.6 ps after the
  224.1 ps that the ECO round's balance made due; the round's own estimate
  had them at 223.7 to 230.9 ps::

    clock balance: slow top registers at 431.0 ps, lane latency 206.9 ps, lane pins due at 224.1 ps
    clock balance: u_lane0 chain of 2 (BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_SL), pin at slow 223.7 ps (due 224.1), fast 147.8 ps (due 149.2)
    clock balance: u_lane2 chain of 2 (BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_R), pin at slow 228.6 ps (due 224.1), fast 143.9 ps (due 149.2)

- The lane's insertion reads longer flat in lanes 0 and 2 (216.1 and
  213.5 ps) than the mean register latency of the lane's slow view
  (206.9 ps), and within 0.5 ps of it in lanes 1 and 3. The view is written
  with an ideal transition at the lane's clock pin (no driving cell, so
  that write_timing_model adds no driver delay to its arcs). The chains of
  lanes 0 and 2 end in a BUFx2 and a BUFx4, as the balance lists them,
  those of lanes 1 and 3 in a BUFx8. A probe sta session on the same flat
  inputs at SS (the setup of scripts/flat_timing.tcl, then the slew at
  each chain's last output) read the edge that each lane receives::

    probe u_lane0 pin slew max 83.127113 arrival 233.477493 driver u_lane0_clock_delay_2/Y (BUFx2_ASAP7_75t_SL)
    probe u_lane1 pin slew max 33.415600 arrival 242.627701 driver u_lane1_clock_delay_5/Y (BUFx8_ASAP7_75t_L)
    probe u_lane2 pin slew max 67.959839 arrival 239.055801 driver u_lane2_clock_delay_2/Y (BUFx4_ASAP7_75t_R)
    probe u_lane3 pin slew max 29.006891 arrival 241.439377 driver u_lane3_clock_delay_7/Y (BUFx8_ASAP7_75t_SL)

  The extra insertion follows the slew: 9.2 ps at 83 ps, 6.6 ps at 68 ps,
  within 0.5 ps at 29 and 33 ps.

At FF the same parts leave the lanes 6.2 ps early to 1.3 ps late and the
boundary within 31 ps.

check-power ran the MBIST power runs of both levels (signoff run --only
power with the MBIST workload) and then::

  check power: gso_lane: workload 28.00 mW, MBIST 20.61 mW, drop 0.281% at the workload
  check power: gso_lane: 0.351% at 1.25 times 28.00 mW, share 0.40% x 1.25 = 0.500%: PASS
  check power: gso_top: workload 172.29 mW, MBIST 145.42 mW, drop 1.516% at the workload
  check power: gso_top: 1.895% at 1.25 times 172.29 mW, share 2.00% x 1.25 = 2.500%: PASS
  check power: total: 2.246% at 1.25 times the greater power, at most 3.0%: PASS
  POWER PASS

make signoff then ended (4 hours 49 minutes, 01:38 to 06:27 UTC)::

  make signoff: failed: flat-timing clock-check

The probe session above ran after it, on the same files.
