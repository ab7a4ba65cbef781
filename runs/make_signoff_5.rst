make signoff 5: the route repair of the mended top, signed off
================================================================

make signoff 4 (runs/make_signoff_4.rst) built the mended RTL from an empty
build folder and stopped one routing marker short of a pass: the ECO's
reroute left an M2 spacing violation between ct_data[404] and u_lane3. This
record is the repair of that marker as a flow stage (eco_fix, commit
7e7ad65) and the sign-off of the repaired layout, in make signoff 4's build
folder on the same machine.

The marker
----------

The ECO's final route (its violation report, reports/.../eco/6_eco_drc.rpt)
holds the one marker that it kept from its 6th to its 12th round::

  violation type: Metal Spacing
    srcs: net:ct_data\[404\] inst:u_lane3
    bbox = (251.9510, 108.6120) - (251.9640, 108.6300) on Layer M2

The net's wire in the ECO's DEF::

  - ct_data\[404\] ( hold12171 A ) ( u_lane3 ct_data[20] ) + USE SIGNAL
    + ROUTED M4 ( 251937 115644 ) ( 252012 * 0 )
    NEW M2 ( 249561 108117 ) ( 250029 * )
    NEW M3 ( 250029 108117 ) ( * 108621 )
    NEW M2 ( 250029 108621 ) ( 251937 * )
    NEW M3 ( 251937 108621 ) ( * 115644 )
    NEW M3 ( 251937 115644 ) VIA34
    ...
    NEW M2 ( 251937 108621 ) VIA23 ;

The net climbs to the lane pin (M4, y 115.644 um) on M3 track x 251.937 um,
the last track before the lane's edge at 251.964 um. The VIA23 at the
riser's foot has an M2 landing that reaches x 251.951 um, 13 nm from the
lane's M2 obstruction, against the kit's 18 nm M2 spacing. The M3 tracks at
251.829, 251.865 and 251.901 um carry long risers of other nets
(net7609, dsc_east_salt[21], dsc_east_salt[25]), which is why the router
found no other place for this riser in its repair rounds. The KLayout deck
on the merged GDS (drc) passed in top sign-off 9, since the lane's own M2
lies further inside; the routing check judges the wire against the lane's
abstract, which is what a chip team's router sees.

Two attempts before the stage
-----------------------------

- Route again with M2 barred for 0.25 um around the marker (a first version
  of the stage, not committed): the route stopped at once on
  ``[ERROR DRT-1231] Pin u_egress.u_skid.entry_low\[3\]\[39\]$_DFFE_PP_/SE
  does not have access point``, as the repair hook of make signoff 4 did;
  the 65 nets within 1 um of that pin were freed and the route ran again.
  That route took every net from its guides (its 0th round counted 2,778 to
  5,195 violations at 20 to 60%, the ECO's full reroute 2,694 to 5,111), and
  after 12 rounds it left 85 violations: ct_data[404] against u_lane3 again,
  at y 109.260 um just outside the bar, and 84 spacings of clock nets
  (gated clocks of u_reg_port and u_flow_state, clknet_* nets) against VSS
  and against signal nets, which the ECO's own route did not have. The
  result was thrown away.
- make signoff 4's hook in the threshold-flavor stage (runs/make_signoff_4.rst)
  stopped on the same pin.

The stage
---------

flow/common/route_fix.tcl writes the ECO round's DEF and runs
flow/common/route_fix.py on it and on the ECO's violation report. For a
metal spacing violation on M2 between one net and a hardened block, the
script finds the net's VIA23 at the marker, the M3 riser from it, the VIA34
and the M4 wire to the pin at the riser's head and the M2 wire that feeds
the foot, and moves the riser to the nearest M3 track towards the feed's
far end on which the moved foot, riser, head and M4 wire keep the spacing
across the layer (18 nm on M2 and M3, 24 nm on M4) and the line-end spacing
along it (31 nm, 40 nm on M4) from every other net's wires and vias, taken
from the DEF and the technology LEF. The net's wire is then written again
with the wire encoder. No cell moves and no other wire changes. A report
with no violation copies the round; a violation of any other form stops the
stage. Run on two bad reports, it stopped as meant: with the type changed to
Cut Spacing (``route fix: no edit for Cut Spacing on M2 between
net:ct_data\[404\] inst:u_lane3``) and with an unreadable bbox line
(``route fix: unread line of ...``).

On the ECO's round it printed::

  route fix: ct_data\[404\]: riser moved from M3 track x 251937 to 251145 (M2 at y 108621, M4 to the pin at y 115644), against u_lane3

The threshold-flavor stage then ran on the repaired round and made the same
swaps as in make signoff 4 (setup -57.82 ps and hold 4.82 ps before them in
the flow's view, the same lane clock and slew swaps). The final DEF differs
from make signoff 4's in this net's wire alone::

  <       + ROUTED M4 ( 251937 115644 ) ( 252012 * 0 )
  >       + ROUTED M4 ( 251145 115644 ) ( 252012 * 0 )
  <       NEW M2 ( 250029 108621 ) ( 251937 * )
  <       NEW M3 ( 251937 108621 ) ( * 115644 )
  <       NEW M3 ( 251937 115644 ) VIA34
  >       NEW M2 ( 250029 108621 ) ( 251145 * )
  >       NEW M3 ( 251145 108621 ) ( * 115644 )
  >       NEW M3 ( 251145 115644 ) VIA34
  <       NEW M2 ( 251937 108621 ) VIA23 ;
  >       NEW M2 ( 251145 108621 ) VIA23 ;

The stage ran by ``make top-eco`` from 03:00 to 03:11 UTC, and ``make
signoff`` followed at 03:11 UTC in the same build folder. This checkout is
new, so its files carry newer dates than the build folder; every tracked
file was dated 2026-12-01 before the runs (touch), so that make judged the
layout stages by the build's own dates, and it rebuilt nothing before the
ECO. ``make -o`` was given the stage-setting files and the lane's views for
the ``make top-eco`` run only (their content had not changed).

make signoff 5
--------------

``make signoff`` at 7e7ad65 ran from 03:11 to 04:24 UTC (73 minutes) on the
build folder of make signoff 4 with the repaired top, and ended
``make signoff: failed: signoff-top/layout-checks``: every step passed but
the top's sign-off run, which failed on the pending list alone.

- lane sign-off 9: ``SIGNOFF PASS gso_lane: 28 passed; not applicable:
  frozen, antenna, rebuilt, levels, faults, record``, release 1.0's figures
  (setup +21.2 ps at SS, hold +4.7 ps at FF, 28.0 mW, drop 0.281%).
- top sign-off 10: ``SIGNOFF FAIL gso_top (not signed off): 28 passed;
  failed: routing``. Its routing check found no violation; the one failing
  item was the pending row of the marker::

    FAIL  routing      6 of 7 items passed, 755 s
            fail pending/rules/Metal_Spacing/M2: nothing fails under the pending row gso_top:routing:rules/Metal_Spacing/M2: remove the row

  Every other check passed, drc (1,868 s) among them. Commit 47834ef
  removes that row and the two others (check-power, release 1.1), and the
  release runs below judge that commit.

==========================  ===================  ===================  ================
figure                      top sign-off 10      top sign-off 9       release 1.0
==========================  ===================  ===================  ================
setup, SS                   +29.0 ps             +29.0 ps             +25.9 ps
hold, FF (every mode)       +4.8 ps              +4.8 ps              +2.6 ps
cells at synthesis          26,634               26,634               26,439
placed cells                32,863               32,863               35,788
cell area                   5,085.2 um2          5,085.2 um2          5,270.4 um2
workload power              172.08 mW            172.08 mW            172.2 mW
static IR drop (VDD)        1.518%               1.518%               1.517%
wire                        537,274 um           537,274 um           525,525 um
routing check               pass                 1 marker             pass
==========================  ===================  ===================  ================

The setup path is out_tready to u_egress.u_skid.out_tdata[18] and the hold
path scan_in[49] to u_flow_state.mbist_rdata_key1[26]/SI, as in top sign-off 9.

Own checks, as printed::

  scan: gso_lane, 16 chains, 3791 of 3791 scan flops traced, 236 to 237 flops a chain (99.6% of the longest), 16 lockup latches, 538 shift cycles at 100 MHz
  SCAN PASS 16 chains
  scan: gso_top, 64 chains, 21731 of 21731 scan flops traced, 338 to 340 flops a chain (99.4% of the longest), 130 lockup latches, 744 shift cycles at 100 MHz
  SCAN PASS 64 chains
  FOURSTATE PASS
  FOURSTATE PASS
  MBIST PASS 14 of 14 macros in 2567 cycles; the stuck-at fault in lane 2 buffer B is reported for it alone
  check targets: SLVT share of the cells without fill, decap and taps, at most 25%: 5.0% (1656 of 32863 cells), 3.8% of their area PASS
  check targets: 33 passed, 0 failed
  TARGETS PASS
  FLAT TIMING PASS
  CLOCK CHECK PASS
  check power: gso_lane: 0.351% at 1.25 times 28.00 mW, share 0.40% x 1.25 = 0.500%: PASS
  check power: gso_top: 1.897% at 1.25 times 172.08 mW, share 2.00% x 1.25 = 2.500%: PASS
  check power: total: 2.248% at 1.25 times the greater power, at most 3.0%: PASS
  POWER PASS

The lane's MBIST power run (20.608 mW) was run by ``make`` on its target
from 02:20 to 02:27 UTC, before the repair, since it reads only the lane,
which did not change; the top's (144.91 mW) ran inside make signoff 5.

make flat-timing: setup +26.7 ps at SS (func and mbist), hold +3.6 ps at FF
(every mode). make clock-check: lane-boundary port-register skew 35.2 to
36.8 ps at SS and 21.5 to 28.1 ps at FF, top ports 39.3 ps at SS, against
50 ps; the lanes' mean register arrival 3.8 to 4.9 ps after the top's mean
at SS and 7.8 ps before to 3.5 ps after it at FF.

make handoff wrote both levels again. Its read-back of the per-mode SDCs
gave, at the top, func SS setup 29.66 ps and hold 11.32 ps, FF setup
254.28 ps and hold 4.82 ps (sign-off: 28.99, 10.96, 254.28, 4.77), and at
the lane release 1.0's figures. The top's Liberty views give core_clk
insertion of 347 to 494 ps at the slow corner and 238 to 361 ps at the fast
corner (Moroni-GSO integration notes, Clocks).

The picture runs/gso_top_make_signoff_5.png is this layout, drawn by
scripts/layout_picture.py from the eco_vt DEF with M8 and M9 hidden and the
lane LEF given by its full path, so that the lanes show their obstructions.
A first drawing with the lane LEF on a relative path, which KLayout looks for
beside the DEF, warned "Macro not found in LEF file: gso_lane" and drew the
lanes as empty boxes, as make signoff 4's picture shows them.

Release 1.0.1
-------------

Commit 47834ef empties signoff/pending (the rows of the repaired marker, of
check-power, which now passes, and of release 1.1, whose issue has ended)
and commits runs/signoff.csv as top sign-off 10 wrote it. At that commit,
with the work tree clean, in the same build folder, the two release runs
ran side by side from 04:27 UTC (out folders build/signoff/lane_release and
build/signoff/top_release)::

  signoff run signoff/gso_lane.toml --release --out build/signoff/lane_release -j 4
  SIGNOFF PASS gso_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  signoff run signoff/gso_top.toml --release --out build/signoff/top_release -j 8
  SIGNOFF PASS gso_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

- lane release 3: 23 minutes; lock and record (18 of 18 figures within 2%
  of runs/signoff.csv) pass; drc 1,192 s.
- top release 3: 30 minutes; lock and record (19 of 19) pass, routing finds
  no violation, drc 1,777 s.

Their figures equal those of lane sign-off 9 and top sign-off 10. Release
1.0.1 is commit 47834ef; the commits after it change documents and
records only.
