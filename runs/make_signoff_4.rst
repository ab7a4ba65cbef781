make signoff 4: the mended RTL, one routing marker short of a pass
===================================================================

The RTL mends after release 1.0 (Moroni-GSO specification, RTL freeze) change
the top only. On a new machine with an empty build folder, ``make
lane-abstract`` at 96606d2 built the lane (18:36 to 19:55 UTC), and ``make
signoff`` at 1814354 (RTL as at ace0601) built the top from synthesis and ran
both sign-off runs and the own checks from 19:56 UTC. The top flow is main's
(hold and clock recovery, runs/gso_top_hold_recovery.rst) with the ECO's
full reroute of 12 rounds (ECO_REROUTE_ALL, as in release 1.0). The run was
stopped at 23:45 UTC inside ``make check-power``, so that check has not read
these layouts.

Lane (lane sign-off 8)
----------------------

::

  SIGNOFF PASS gso_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lane's figures equal release 1.0's: setup +21.2 ps at SS, hold +4.7 ps at
FF, 28.0 mW, drop 0.281%, 36,512 placed cells.

Top build
---------

============================  =========================  ======================
stage                         make signoff 4             release 1.0
============================  =========================  ======================
synthesis                     26,644 cells               26,439 cells
tree stage hold buffers       2,075                      3,305
global route hold buffers     1,452 (no overflow)        758
base route                    0 violations, 43 min       1,298 violations
ECO                           682 cells changed,         3,092 cells changed,
                              358 hold buffers           2,816 hold buffers
ECO route (12 rounds)         1 marker left              0
hold buffers in all           3,885                      6,879
============================  =========================  ======================

The ECO's reroute of every signal net ended its 12 rounds with one marker::

  violation type: Metal Spacing
    srcs: net:ct_data\[404\] inst:u_lane3
    bbox = (251.9510, 108.6120) - (251.9640, 108.6300) on Layer M2

The flow's own view reads setup -57.8 ps before the threshold-flavor stage and
-41.5 ps after it (7 cells swapped), against +29.0 ps in sign-off. The
difference is the flow-mode input delay of core_rst_n: the flow sets it at
the mean clock arrival (about 504 ps) to keep the hold check of the test-mode
bypass, and the same delay then counts against the 1,000 ps max_delay from
the pin. Sign-off sets no input delay there. The worst flow endpoints at
global route are the staging words and the flow-state SRAM address and
write-data pins behind that bypass.

Top (top sign-off 9)
--------------------

::

  FAIL  routing      5 of 6 items passed, 974 s
          fail rules/Metal_Spacing/M2: 1 in .../routing/violations.txt: ct_data[404] and inst:u_lane3 at 251.957 108.621 um
  SIGNOFF FAIL gso_top (not signed off): 28 passed; failed: routing; not applicable: frozen, antenna, rebuilt, faults, record

Every other check passes, among them bench, coverage, mutants, gatesim,
equiv, crossings, drc and lvs.

=========================  ===================  ====================
figure                     top sign-off 9       release 1.0
=========================  ===================  ====================
setup, SS                  +29.0 ps             +25.9 ps
hold, FF (every mode)      +4.8 ps              +2.6 ps
placed cells               32,863               35,788
cell area                  5,085.2 um2          5,270.4 um2
workload power             172.08 mW            172.2 mW
leakage                    0.83 mW              0.82 mW
static IR drop             1.518%               1.517%
wire                       537,274 um           525,525 um
=========================  ===================  ====================

Own checks
----------

::

  SCAN PASS 16 chains
  SCAN PASS 64 chains
  FOURSTATE PASS   (RTL and gates)
  MBIST PASS 14 of 14 macros in 2567 cycles; the stuck-at fault in lane 2 buffer B is reported for it alone
  TARGETS PASS     (3 of 3 and 33 of 33; top SLVT 5.0% of cells)
  FLAT TIMING PASS (setup +26.7 ps at SS, hold +3.6 ps at FF, every mode)
  CLOCK CHECK PASS (lane-boundary port-register skew 35.2 to 36.8 ps at SS)

make check-power was stopped during its lane MBIST power run and has no
result. The hand-off SDCs read back within their checks (top func SS setup
29.66 ps, FF hold 4.82 ps).

Repair of the marker
--------------------

A hook of the threshold-flavor stage that routes the marker's net and the
lane pins' nets near it again (branch route_repair, not on main) stopped in
its detailed route with ``[ERROR DRT-1231] Pin
u_egress.u_skid.entry_low\[3\]\[39\]$_DFFE_PP_/SE does not have access
point``, the error that the ECO itself meets and answers by freeing the nets
near that pin. A second version with that answer (branch route_repair,
5f06202) ran on a copy of the ECO's results: its route stopped on the same
pin, the nets within 1 um of it were freed, and the route started again. Its
first pass stood at 6,871 violations at 80% when the session stopped it, so
it has no result. The layout of this record is that of make signoff 4,
before the hook.

The route repair stage of commit 7e7ad65 moved the net's riser by a wire
edit, and make signoff 5 and the release runs of release 1.0.1 signed the
result (runs/make_signoff_5.rst).

The picture runs/gso_top_make_signoff_4.png is this layout, drawn by
scripts/layout_picture.py from the eco_vt DEF with M8 and M9 hidden. The
lanes are drawn as empty boxes, as KLayout draws a macro whose LEF it did not
find; a lane LEF given on a relative path gave the same picture in make
signoff 5, since KLayout looks for it beside the DEF.
