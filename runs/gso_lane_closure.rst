gso_lane rebuild for closure, sign-off runs 3 and 4
====================================================

The lane was rebuilt from synthesis by the committed flow (make lane-eco
lane-abstract, commit 19da3f9 for the RTL and lane flow) with the two RTL
changes after the freeze (core_rst_n registered at the port, ct_keep
removed), the outline derived at 52%, no rows in the channel between the
buffer SRAMs, and pins 1 um deep. The views were then written one corner a
session, and ``signoff run signoff/gso_lane.toml --record -j 6`` judged the
ECO layout.

Outline
-------

The floorplan now derives the outline from the synthesized cell area with a
repair growth of 4.9%, the growth measured from synthesis (with scan flops
and lockup latches) to the routed lane in lane sign-off 2::

  lane floorplan: 34894 cells, 4312.4 um2, 3791 flops to scan (+276.4 um2), 1404.5 um2 of macros
  lane floorplan: 4817.3 um2 placed at 5% repair growth, core 11965.0 um2 at 52%
  lane floorplan: die 110.592 x 117.180 um (computed 110.592 x 117.180), core 2.160 2.160 108.432 115.020
  lane pins: 705 on the west edge, 1.08 to 55.0 um, M4 and M6, 1.0 um deep

The routed lane reads 52.4% (check_targets.tcl, 4,874.4 um2 of cells and
taps with 1,404.5 um2 of macros in 11,993.9 um2), within the 1-point window.

Pin access
----------

The top's one routing short (runs/gso_top_signoff.rst) was at lane 2's pin
ct_data[77]. The lane's pins were 0.128 um long on M6, and the abstract's M6
obstruction covers the lane from its edge. The M7 track over that pin was
taken by another top net (net8661), so the top router came down on the next
M7 track, 0.1 um inside the lane, and joined the pin by a VIA67 and an M6
stub inside the obstruction::

  ct_data[333]  M7     122560 112508 122592 118428
  ct_data[333]  VIA67  122549 112497 122603 112551
  ct_data[333]  M6     122560 112508 122704 112540     (pin: 122668 to 122796)

No lane shape of another net lies within 0.8 um of the pin, so the cause is
the pin's length. Every pin now reaches 1 um into the lane (LANE_PIN_DEPTH),
which gives the top about 15 M7 tracks over each M6 pin, all inside the
2.16 um margin outside the core.

Flow
----

=============================  =========  =========  ======  ===========================
stage                          WNS (ps)   hold (ps)  DRC     note
=============================  =========  =========  ======  ===========================
placement                      +86.4      +9.6       n/a     49.3% with taps and macros
clock tree                     +57.1      +2.5       n/a     51.7%
global route                   +7.5       n/a        n/a     0 overflow, 242 hold buffers
detailed route (10 threads)    +17.0      -0.6       0       54.6 min, 19.5 GB peak
ECO (hold margin 10 ps)        +23.2      n/a        0       558 cells, 537 hold buffers
=============================  =========  =========  ======  ===========================

The slack of the stages before sign-off is the flow SDC's at SS (hold at FF).
Placement's slack rose from +38.0 ps in lane place 2 to +86.4 ps, because
the reset tree now starts at a register with the whole cycle instead of the
400 ps inside the lane.

Sign-off run 3
--------------

::

  SIGNOFF FAIL gso_lane (not signed off): 27 passed; failed: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record
  FAIL  ir           2 of 3 items passed, 1298 s
          fail pending/*: nothing fails under the pending row gso_lane:ir: remove the row

The only miss is the pending row: the drop itself passes at 0.240% VDD and
0.281% VSS against 0.4% (worst at u_buffer_b.u_mem), where lane sign-off 2
read 0.77% and 0.64%. With the row removed, the whole run was made again on
the same layout (``make signoff-lane``, which runs ``signoff run
signoff/gso_lane.toml --record``, commit bd99282)::

  SIGNOFF PASS gso_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

This is lane sign-off 4, recorded in runs/signoff.csv. The lane is signed
off on this layout.

====================  ==================  ==================
figure                lane sign-off 2     lane sign-off 3
====================  ==================  ==================
die area              13,455.8 um2        12,959.2 um2
utilization           50.0%               52.4%
setup, every mode     +6.4 ps             +21.2 ps
hold, every mode      +4.5 ps             +4.7 ps
power (workload)      28.04 mW            28.00 mW
static drop           0.77% / 0.64%       0.240% / 0.281%
clock latency, skew   246 ps, 49 ps       243 ps, 53 ps
electrical            pass                25 of 25
====================  ==================  ==================

Antenna is not applicable because the kit's LEFs carry no antenna rules.
Mutant survivors 4, 102 and 104 are argued in the specification (Known
weaknesses). The project's own checks on this layout: targets 3 of 3
(utilization 52.4%, SLVT 19.0% of the cells, ratio 1.060) and the scan shift
simulation (16 chains of 236 to 237 flops, SCAN PASS).

Lane release run 1 (commit 63ea42f)
-----------------------------------

`signoff run signoff/gso_lane.toml --release -j 3` (out folder
build/signoff/lane_release, 45 minutes) on the same lane layout and views as
lane sign-off 4; nothing of the lane changed between bd99282 and 63ea42f.
The release bars add nothing that fails, and no pending row names the lane::

  PASS  lvs          7 of 7 items passed, 192 s
  PASS  slack        72 of 72 items passed, 1326 s
  PASS  drc          3 of 3 items passed, 2699 s
  PASS  record       18 of 18 items passed, 0 s
  figures: ... setup_slack_ns=0.021214 hold_slack_ns=0.004746 ... power_mw=27.998 ...
  SIGNOFF PASS gso_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

This is not the release 1.0 run of the issue, which is to come on the
release commit after one make signoff from a clean checkout.
