Scan shift results
==================

The scan shift check (scripts/scan_shift_sim.py) traces every chain of a
stitched netlist from its scan_in port to its scan_out port, holds the chains
to the specification's targets and then shifts a random pattern through all
of them at once in Icarus, with the kit's cells modelled from their Liberty.
A chain passes when its pattern leaves scan_out intact, delayed by exactly its
number of flops and with the inversion that the trace predicts, and when a
lockup latch stands at every change of clock and at every crossing of the
lane boundary. The top is checked with the lane's netlist inside, so each of
its chains runs through a top segment and one lane's chain.

Netlists
--------

These results are from the layouts of the last whole sign-off runs. The lane
and the top are being rebuilt, and both checks will be run again on the final
layouts.

=====  ==========================================================  ========
level  layout                                                      commit
=====  ==========================================================  ========
lane   lane ECO 2, the layout of lane sign-off 2                   1c373d8
top    first top ECO round (ECO run 4), the layout of top
       sign-off run 1, with the lane above inside                  9b4cfe8
=====  ==========================================================  ========

The netlists are the 6_final.v files of those runs. make scan-shift-lane and
make scan-shift-top read the final layouts, which were being rebuilt at the
time, so the script was run directly on copies of the two netlists:

::

  python3 scripts/scan_shift_sim.py --work build/trial/scan_lane LANE_NETLIST
  python3 scripts/scan_shift_sim.py --work build/trial/scan_top TOP_NETLIST LANE_NETLIST

Results
-------

=====  ======  =============  ==========  ==============  ============  ========  ============
level  chains  flops a chain  scan flops  lockup latches  shift cycles  run time  result
=====  ======  =============  ==========  ==============  ============  ========  ============
lane   16      239 to 240     3,838       16              544           1.0 min   16 of 16 pass
top    64      341 to 343     21,918      130             750           7.4 min   64 of 64 pass
=====  ======  =============  ==========  ==============  ============  ========  ============

Every flop on a chain is traced at both levels, the shortest chain is 99.6%
(lane) and 99.4% (top) of the longest, and no chain is near the 400-flop
limit. Shift cycles are twice the longest chain plus 64, at 100 MHz.

The top's chains, grouped by the lane that they pass through:

=======  =======  ===========  ============  ========================
chains   lane     top segment  lane segment  lockup latches
=======  =======  ===========  ============  ========================
0-15     u_lane0  102 to 103   239 to 240    2 on each chain
16-31    u_lane1  102 to 103   239 to 240    2 on each chain
32-47    u_lane2  102 to 103   239 to 240    2, and 3 on chain 32
48-63    u_lane3  102 to 103   239 to 240    2, and 3 on chain 48
=======  =======  ===========  ============  ========================

Each top chain has a latch before the lane's scan_in and the lane's own latch.
Chains 32 and 48 also have a latch where their top segment changes clock.

Lines from the reports:

::

  chain 0: 239 flops (gso_lane 239), 1 lockup latch, inverting, PASS
  chain 1: 240 flops (gso_lane 240), 1 lockup latch, not inverting, PASS
  scan: gso_lane, 16 chains, 3838 of 3838 scan flops traced, 239 to 240 flops a chain (99.6% of the longest), 16 lockup latches, 544 shift cycles at 100 MHz
  SCAN PASS 16 chains

  chain 0: 341 flops (gso_top 102 + u_lane0 239), 2 lockup latches, inverting, PASS
  chain 32: 341 flops (gso_top 102 + u_lane2 239), 3 lockup latches, inverting, PASS
  chain 63: 343 flops (gso_top 103 + u_lane3 240), 2 lockup latches, inverting, PASS
  scan: gso_top, 64 chains, 21918 of 21918 scan flops traced, 341 to 343 flops a chain (99.4% of the longest), 130 lockup latches, 750 shift cycles at 100 MHz
  SCAN PASS 64 chains

The top's result is the same as in its sign-off record (runs/gso_top_signoff.rst),
which read the same layout from its database.

Rebuilt top, first ECO round
----------------------------

make scan-shift-top with TOP_FINAL set to the rebuilt top's first ECO round
(top ECO 2, commit 6edd2f2, the layout of top sign-off run 2) and the lane of
lane sign-off 4::

  chain 0: 338 flops (gso_top 102 + u_lane0 236), 2 lockup latches, not inverting, PASS
  scan: gso_top, 64 chains, 21727 of 21727 scan flops traced, 338 to 340 flops a chain (99.4% of the longest), 130 lockup latches, 744 shift cycles at 100 MHz
  SCAN PASS 64 chains

The later ECO rounds reorder two places in chains 48 and 35
(runs/gso_top_closure.rst); they have no layout yet, so this run is not of
the final top.

Final layouts
-------------

make scan-shift-lane on the lane of lane sign-off 4 (lane ECO 3, commit
19da3f9), and make scan-shift-top on the top's third ECO round (top ECO 5,
commit 943adfd, the layout of top sign-off run 4) with that lane inside,
both run at commit 943adfd::

  scan: gso_lane, 16 chains, 3791 of 3791 scan flops traced, 236 to 237 flops a chain (99.6% of the longest), 16 lockup latches, 538 shift cycles at 100 MHz
  SCAN PASS 16 chains

  chain 0: 338 flops (gso_top 102 + u_lane0 236), 2 lockup latches, not inverting, PASS
  chain 35: 340 flops (gso_top 103 + u_lane2 237), 2 lockup latches, not inverting, PASS
  chain 48: 338 flops (gso_top 102 + u_lane3 236), 3 lockup latches, not inverting, PASS
  chain 63: 340 flops (gso_top 103 + u_lane3 237), 2 lockup latches, not inverting, PASS
  scan: gso_top, 64 chains, 21727 of 21727 scan flops traced, 338 to 340 flops a chain (99.4% of the longest), 130 lockup latches, 744 shift cycles at 100 MHz
  SCAN PASS 64 chains

Chain 35 starts on u_flow_state.mbist_rdata_key0[188] and chain 48's
synchronizer first stage stands before its own second stage (the second ECO
round, runs/gso_top_closure.rst); both chains still shift through. The
second round's layout (top sign-off run 3) gave the same lines.

Not checked
-----------

The simulation has no delays, so it proves the stitching and the latches'
phases, not shift timing, which sign-off's shift mode covers. Capture is not
simulated.

make signoff 1
--------------

make scan-shift-lane and make scan-shift-top ran again inside make signoff 1
(commit 84a0536) on the final layouts of lane sign-off 5 and top sign-off 6::

  scan: gso_lane, 16 chains, 3791 of 3791 scan flops traced, 236 to 237 flops a chain (99.6% of the longest), 16 lockup latches, 538 shift cycles at 100 MHz
  SCAN PASS 16 chains
  scan: gso_top, 64 chains, 21727 of 21727 scan flops traced, 338 to 340 flops a chain (99.4% of the longest), 130 lockup latches, 744 shift cycles at 100 MHz
  SCAN PASS 64 chains

The totals are those of the earlier layouts above; the per-chain rows of
this run (every one PASS) were not compared row by row with the tables
above, which were read on the earlier top.
