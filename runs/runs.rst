Runs
====

Each row is one run of the project flow or of the sign-off command. Timing is
at the SS corner in func mode; figures from before routing use placement
parasitics and ideal clocks, so hold, overflow and DRC are not yet measured
there.

===================  ========  ===============  ==========  ========  ======  ========  =========  ===============================  ===================================
run                  commit    stage reached    WNS (ps)    TNS (ps)  hold    overflow  DRC count  area                             record
===================  ========  ===============  ==========  ========  ======  ========  =========  ===============================  ===================================
lane synthesis 1     1fdc1d2*  synthesis        n/a         n/a       n/a     n/a       n/a        34,965 cells, 5,668 um2          first_synthesis.rst
top synthesis 1      e8e555f*  synthesis        n/a         n/a       n/a     n/a       n/a        26,504 cells                     first_synthesis.rst
lane place 1         1fdc1d2*  detailed place   +12.6       0.0       n/a     n/a       n/a        112.752 x 119.340 um, 47.7%      gso_lane_trial_place.rst
top place 1          e8e555f*  detailed place   +62.5       0.0       n/a     n/a       n/a        375.840 x 250.560 um, 71.0%      gso_top_trial_place.rst
lane place 2         ae8b9ce   detailed place   +38.0       0.0       n/a     n/a       n/a        112.752 x 119.340 um, 47.5%      gso_lane_trial_place.rst
top place 2          ae8b9ce   detailed place   +64.2       0.0       n/a     n/a       n/a        375.840 x 250.560 um, 71.0%      gso_top_trial_place.rst
bench, top           0ceb200   RTL bench        n/a         n/a       n/a     n/a       n/a        n/a                              function.rst
bench, lane          0ceb200   RTL bench        n/a         n/a       n/a     n/a       n/a        n/a                              function.rst
lane clock tree 1    ae8b9ce   clock tree       +7.8        0.0       +4.8    n/a       n/a        112.752 x 119.340 um, 49.7%      gso_lane_clock_tree.rst
lane global route 1  888da9b   global route     -5.0        -32.0     n/a     0         n/a        112.752 x 119.340 um             gso_lane_clock_tree.rst
lane route 1         888da9b   final (GDS)      -6.6        -48.8     -1.4    0         0          37,701 cells, 49.9%              gso_lane_route.rst
lane ECO 1           d4ab548   final (GDS)      +10.3       0.0       +3.5    n/a       0          37,801 cells, 49.9%              gso_lane_route.rst
lane sign-off 1      4ebced4   signoff run      -306        -4,341    +2.6    n/a       0          4,770 um2 of cells, 28.0 mW      gso_lane_signoff.rst
top clock tree 5     5c632f4   clock tree       -32.0       -887.7    -8.8    n/a       n/a        35,068 cells, 71.8%              gso_top_route.rst
top global route 1   5c632f4   global route     -79.3       -299.5    +5.0    0         n/a        about 38,300 cells               gso_top_route.rst
lane ECO 2           1c373d8   final (GDS)      +10.3       0.0       +4.3    n/a       0          37,823 cells, 50.0%              gso_lane_route.rst
lane sign-off 2      dbf1eed   signoff run      +6.4        0.0       +4.5    n/a       0          4,772 um2 of cells, 28.0 mW      gso_lane_signoff.rst
top route 1          7e3b9b1   detailed route   -26.5       n/a       -43.6   n/a       1          about 38,300 cells               gso_top_route.rst
top partial s-o 1    7e3b9b1   signoff --only   -3,615      n/a       -345    n/a       1          5,495.8 um2 of cells             gso_top_route.rst
top partial s-o 2    99aee2e   signoff --only   -3,615      n/a       -345    n/a       n/a        5,495.8 um2 of cells             gso_top_route.rst
lane M5 trial        046ac2e   detailed route   +1.7        n/a       +0.5    0         0          47.4% placed; drop 0.575%        gso_lane_route.rst
top partial s-o 3    9b4cfe8   signoff --only   +23.3       n/a       -43.6   n/a       n/a        routed top before ECO, new SDC   gso_top_route.rst
top ECO 1            9b4cfe8   final (GDS)      -22.6       n/a       +5.0    n/a       1          661 cells changed, full route    gso_top_route.rst
lane channel trial   9b4cfe8   detailed route   -3.3        n/a       +0.6    0         0          49.5% after CTS; drop 0.309%     gso_lane_route.rst
top sign-off 1       8891a2e   signoff run      +20.1       n/a       +1.4    n/a       1          5,561 um2 of cells, 172.7 mW     gso_top_signoff.rst
top ECO 2            dd41c3b   final (GDS)      n/a         n/a       -2.8    n/a       1          grid, ir, clocks pass; 47 slew   gso_top_route.rst
lane place 3         19da3f9   detailed place   +86.4       0.0       +9.6    n/a       n/a        110.592 x 117.180 um, 49.3%      gso_lane_closure.rst
lane clock tree 2    19da3f9   clock tree       +57.1       0.0       +2.5    n/a       n/a        35,712 cells, 51.7%              gso_lane_closure.rst
lane global route 2  19da3f9   global route     +7.5        0.0       n/a     0         n/a        242 hold buffers                 gso_lane_closure.rst
lane route 2         19da3f9   detailed route   +17.0       0.0       -0.6    0         0          54.6 min at 10 threads           gso_lane_closure.rst
lane ECO 3           19da3f9   final (GDS)      +23.2       0.0       n/a     n/a       0          558 cells, 537 hold buffers      gso_lane_closure.rst
lane sign-off 3      bd99282   signoff run      +21.2       0.0       +4.7    n/a       0          fails only a stale pending row   gso_lane_closure.rst
lane sign-off 4      bd99282   signoff run      +21.2       0.0       +4.7    n/a       0          SIGNOFF PASS, 52.4%, 0.281%      gso_lane_closure.rst
top place 3          da1d9f8   detailed place   +56.5       0.0       -9.8    n/a       n/a        372.600 x 248.400 um, 71.2%      gso_top_closure.rst
top clock tree 6     da1d9f8   clock tree       n/a         n/a       n/a     n/a       n/a        stopped on DPL-0036              gso_top_closure.rst
top clock tree 7     55a3c93   clock tree       -65.0       -4,052    +5.0    n/a       n/a        31,882 cells, 71.8%              gso_top_closure.rst
top global route 2   55a3c93   global route     -108.3      -7,713    -44.7   0         n/a        34,092 cells                     gso_top_closure.rst
top route 2          55a3c93   detailed route   n/a         n/a       n/a     n/a       0          67 min at 11 threads, 24.5 GB    gso_top_closure.rst
top ECO 1            38b36cc   detailed route   -50.8       n/a       -51.6   n/a       842        stopped after route round 2      gso_top_closure.rst
top ECO 2            6edd2f2   final (GDS)      -69.6       -3,736.5  -28.3   n/a       0          1,067 cells, 803 hold buffers    gso_top_closure.rst
top sign-off 2       6edd2f2   signoff run      -47.9       n/a       -34.1   n/a       0          fails 4 checks, drc to come      gso_top_closure.rst
top ECO 3            3ca6681   detailed route   -76.8       n/a       -34.1   n/a       n/a        277 cells, 138 hold buffers      gso_top_closure.rst
top ECO 4            63ea42f   final (GDS)      -55.3       -3,444.4  +8.0    n/a       0          1,633 cells, 1,494 hold buffers  gso_top_closure.rst
top sign-off 3       63ea42f   signoff run      +6.6        n/a       +5.1    n/a       0          fails electrical only (2 slew)   gso_top_closure.rst
lane release 1       63ea42f   signoff run      +21.2       0.0       +4.7    n/a       0          --release: SIGNOFF PASS, 29      gso_lane_closure.rst
top ECO 5            943adfd   final (GDS)      -54.1       -3,169.2  +8.3    n/a       0          6 cells, incremental route       gso_top_closure.rst
top sign-off 4       943adfd   signoff run      +6.6        n/a       +5.2    n/a       0          SIGNOFF PASS, 29 checks          gso_top_closure.rst
top release 1        af1833d   signoff run      +6.6        n/a       +5.2    n/a       0          --release: SIGNOFF PASS, 30      gso_top_closure.rst
top place 4          d7166c0   detailed place   +44.9       0.0       -9.7    n/a       n/a        372.600 x 248.400 um, 71.2%      gso_top_rebuild.rst
top clock tree 8     d7166c0   clock tree       +1.8        0.0       +4.9    n/a       n/a        31,608 cells, 71.7%              gso_top_rebuild.rst
top global route 3   d7166c0   global route     +1.8        0.0       -50.7   0         n/a        1,987 hold buffers               gso_top_rebuild.rst
top route 3          d7166c0   detailed route   -40.4       n/a       -61.0   n/a       1,384      52 min at 11 threads, 2 rounds   gso_top_rebuild.rst
top ECO 6            d7166c0   final (GDS)      -17.0       -17.0     -19.3   n/a       0          2,523 cells, 2,227 hold buffers  gso_top_rebuild.rst
top partial s-o 4    956ac76   signoff --only   +85.6       n/a       -23.7   n/a       n/a        fails slack, clocks, electrical  gso_top_rebuild.rst
top ECO 7            956ac76   final (GDS)      +9.7        0.0       +4.5    n/a       0          46 cells, 40 hold buffers        gso_top_rebuild.rst
top rebuild s-o 1    956ac76   signoff run      +23.5       n/a       -3.6    n/a       0          26 pass; slack, clocks fail      gso_top_rebuild.rst
lane clean 1         4dc80c1   views            n/a         n/a       n/a     n/a       n/a        databases as lane sign-off 4's   gso_top_rebuild.rst
top clock tree 9     422f13b   clock tree       +1.8        0.0       -38.5   n/a       n/a        31,610 cells, 2 repeaters        gso_top_rebuild.rst
top global route 4   422f13b   global route     +0.8        0.0       +5.0    0         n/a        1,232 hold buffers               gso_top_rebuild.rst
top route 4          422f13b   detailed route   -1.7        n/a       -33.7   n/a       1,265      63 min at 11 threads, 2 rounds   gso_top_rebuild.rst
top ECO 8            422f13b   final (GDS)      -5.5        -5.5      +4.5    n/a       0          2,713 cells, 2,407 hold buffers  gso_top_rebuild.rst
top partial s-o 5    422f13b   signoff --only   -10.5       n/a       +4.5    n/a       n/a        fails slack, electrical, clocks  gso_top_rebuild.rst
top Vt swap 1        6af6a86   final (GDS)      +20.5       0.0       +4.5    n/a       0          7 cells swapped                  gso_top_rebuild.rst
top rebuild s-o 2    4cb7c08   signoff run      +15.5       n/a       +4.5    n/a       0          29 pass; clocks fails            gso_top_rebuild.rst
top Vt swap 2        22cfb9b   final (GDS)      +20.5       0.0       +4.5    n/a       0          8 cells swapped                  gso_top_rebuild.rst
top partial s-o 6    22cfb9b   signoff --only   +16.3       n/a       +4.5    n/a       n/a        slack, electrical, clocks pass   gso_top_rebuild.rst
top sign-off 5       7108816   signoff run      +16.3       n/a       +4.5    n/a       0          28 pass; routing killed (-9)     gso_top_rebuild.rst
lane sign-off 5      84a0536   signoff run      +21.2       n/a       +4.7    n/a       0          SIGNOFF PASS, 27 checks          make_signoff_1.rst
top global route 5   84a0536   global route     +0.8        0.0       n/a     0         n/a        1,232 hold buffers               make_signoff_1.rst
top route 5          84a0536   detailed route   -1.7        n/a       -33.7   n/a       1,265      57 min at 11 threads, 2 rounds   make_signoff_1.rst
top ECO 9            84a0536   final (GDS)      -14.4       -14.9     +3.0    n/a       0          2,717 cells, 2,411 hold buffers  make_signoff_1.rst
top Vt swap 3        84a0536   final (GDS)      +20.5       0.0       +3.0    n/a       0          7 cells swapped                  make_signoff_1.rst
top sign-off 6       84a0536   signoff run      +17.5       n/a       +3.0    n/a       0          SIGNOFF PASS, 28 checks          make_signoff_1.rst
flat timing s-o 6    84a0536   own check        +5.7        0.0       +3.0    n/a       n/a        fails boundary skew (52.7 ps)    make_signoff_1.rst
lane sign-off 6      51fdb1d   signoff run      +21.2       n/a       +4.7    n/a       0          SIGNOFF PASS, 27 checks          make_signoff_2.rst
top global route 6   51fdb1d   global route     n/a         n/a       n/a     0         n/a        758 hold buffers                 make_signoff_2.rst
top route 6          51fdb1d   detailed route   n/a         n/a       n/a     n/a       1,298      53 min at 11 threads, 2 rounds   make_signoff_2.rst
top ECO 10           51fdb1d   final (GDS)      n/a         n/a       n/a     n/a       0          3,092 cells, 2,816 hold buffers  make_signoff_2.rst
top Vt swap 4        51fdb1d   final (GDS)      +16.5       n/a       +10.6   n/a       0          7 cells swapped                  make_signoff_2.rst
top sign-off 7       51fdb1d   signoff run      +25.9       n/a       +2.6    n/a       0          SIGNOFF PASS, 28 checks          make_signoff_2.rst
flat timing s-o 7    51fdb1d   own check        +19.8       0.0       +1.4    n/a       n/a        passes, skew 36.7 ps at worst    make_signoff_2.rst
lane sign-off 7      17745db   signoff run      +21.2       n/a       +4.7    n/a       0          SIGNOFF PASS, 27 checks          release_1_0.rst
lane release 2       17745db   signoff run      +21.2       n/a       +4.7    n/a       0          --release: SIGNOFF PASS, 29      release_1_0.rst
top sign-off 8       17745db   signoff run      +25.9       n/a       +2.6    n/a       0          SIGNOFF PASS, 28 checks          release_1_0.rst
top release 2        17745db   signoff run      +25.9       n/a       +2.6    n/a       0          --release: SIGNOFF PASS, 30      release_1_0.rst
flat timing s-o 8    17745db   own check        +19.8       0.0       +1.4    n/a       n/a        passes, skew 36.7 ps at worst    release_1_0.rst
top hold tree 1      c2b33ae   clock tree       +23.4       0.0       +5.0    n/a       n/a        2,235 hold buffers (3,305)       gso_top_hold_recovery.rst
top hold grt 1       c2b33ae   global route     +0.1        0.0       +5.0    0         n/a        761 hold buffers (758)           gso_top_hold_recovery.rst
top hold route 1     c2b33ae   detailed route   +11.8       n/a       -15.2   n/a       0          76:47, no violations             gso_top_hold_recovery.rst
top hold ECO 1       c2b33ae   ECO round        n/a         n/a       n/a     n/a       417        616 cells, 348 hold buffers      gso_top_hold_recovery.rst
lane sign-off 8      1814354   signoff run      +21.2       n/a       +4.7    n/a       0          SIGNOFF PASS, 28 checks          make_signoff_4.rst
top tree 4           1814354   clock tree       -50.8       -4,884.5  +5.0    n/a       n/a        2,075 hold buffers               make_signoff_4.rst
top grt 4            1814354   global route     -62.1       -12,365   +5.0    0         n/a        1,452 hold buffers               make_signoff_4.rst
top route 7          1814354   detailed route   n/a         n/a       n/a     n/a       0          43 min, no violations            make_signoff_4.rst
top ECO 11           1814354   ECO round        n/a         n/a       n/a     n/a       1          682 cells, 358 hold buffers      make_signoff_4.rst
top sign-off 9       1814354   signoff run      +29.0       n/a       +4.8    n/a       1          5,085.2 um2, 32,863 cells        make_signoff_4.rst
top route fix 1      7e7ad65   route repair     n/a         n/a       n/a     n/a       0          1 net's M3 riser moved           make_signoff_5.rst
lane sign-off 9      7e7ad65   signoff run      +21.2       n/a       +4.7    n/a       0          SIGNOFF PASS, 28 checks          make_signoff_5.rst
top sign-off 10      7e7ad65   signoff run      +29.0       n/a       +4.8    n/a       0          28 passed, stale pending row     make_signoff_5.rst
lane release 3       47834ef   signoff run      +21.2       n/a       +4.7    n/a       0          --release: SIGNOFF PASS, 29      make_signoff_5.rst
top release 3        47834ef   signoff run      +29.0       n/a       +4.8    n/a       0          --release: SIGNOFF PASS, 30      make_signoff_5.rst
===================  ========  ===============  ==========  ========  ======  ========  =========  ===============================  ===================================

A commit marked * is that of the RTL; the flow scripts of those runs were
committed later, first at cf2acca. "top partial s-o 2" is the routed top of 7e3b9b1
read with the SDC of 99aee2e: capture's setup
miss; func and mbist reach +118.7 ps at SS. "top route 1" gives the
flow SDC's slack that the ECO read at its start (SPEF at both corners); its
DRC count is the router's. The partial sign-off runs (s-o) are not whole
runs and write nothing to signoff.csv. "top partial s-o 3" is the routed top
of 7e3b9b1 read with the SDC of 9b4cfe8 (out folder trial/top_base_sdc3). "top ECO 1" gives the flow
SDC's slack that the second ECO round read at its start (the first round's
extracted layout); its final report stopped on the VSS drop, and its GDS was
then streamed from its database. "lane channel trial" is the routed lane
before its ECO, from a work folder of its own. "top ECO 2" gives sign-off's
hold at FF in capture from a run of five checks on that layout (trial/top_eco2);
its ECO files are those of dd41c3b.
"top place 3" ran the top flow files of da1d9f8 with the synthesis of 683b2ef.
"top clock tree 6" and "7" ran the clock tree files then in the working
tree, which landed in 51f09cc (clock_prepare.tcl) and 55a3c93 (clock.tcl,
whose last edit landed while tree 7 ran); tree 6 kept the SRAMs off the
tree and stopped in legalization. "top ECO 1" and "top ECO 3" give the flow
SDC's slack that the round read at its start (the extracted layout before
it, both corners); ECO 1 was stopped in its route, since its hooks left the
faults that checks on the routed top had found. "top ECO 2" gives its own
final report (flow SDC), "top sign-off 2" sign-off's worst setup (func and
mbist at SS) and hold (FF). "top ECO 3" is the second ECO round
(variant eco2) with the hooks of 3ca6681.
"top ECO 4" is the second ECO round run again with every signal net routed
from the guides and the chain-head move folded in (variant eco2), "top ECO 5"
the third round (variant eco3); both give their own final report (flow SDC,
whose worst setup is the flow-only scan_en bound). "top sign-off 3" and "top
sign-off 4" give sign-off's worst setup (func and mbist at SS) and hold (FF).
"lane release 1" is `signoff run signoff/gso_lane.toml --release` on the
signed lane (its layout unchanged since lane sign-off 4).
"top release 1" is `signoff run signoff/gso_top.toml --release` on the
layout of top sign-off 4 (out folder build/signoff/top_release); its working
tree differed from af1833d only in documents and signoff/pending.
"top Vt swap 4" gives the flow view (flow SDC, with its larger hold uncertainty behind the lanes' outputs) after the stage. "top place 4" to "top ECO 6" are the top rebuilt by the flow of d7166c0
(branch rebuild) on the views of lane sign-off 4, in a work folder of its
own; "top route 3" gives the flow SDC's slack that the first ECO round read
at its start, its DRC count the router's after its two rounds. "top partial
s-o 4" ran slack, electrical, clocks, grid and crossings on top ECO 6 (out
folder trial/rebuild_eco1, which holds the figures); setup met in every mode and corner.
"top ECO 7" is the second round (variant eco2), with its own final report
(flow SDC). "top rebuild s-o 1" is a whole sign-off run on it without
--record (out folder trial/rebuild_eco2), so it writes nothing to
signoff.csv; its levels and record checks also fail, because the lane's own
run is not in the rebuild's build folder.
"lane clean 1" is make lane-abstract in a fresh clone with an empty build
folder; its figures are not measured again, since every database it wrote
is byte for byte that of lane sign-off 4's build. "top clock tree 9" to "top
Vt swap 1" are the rebuilt top run again from top place 4 with the clock
repeaters at the tree's end, in the rebuild's work folder: "top clock tree
9" gives its report's placement-parasitics figures (after the repeaters,
whose wires that estimate does not see), "top route 4" the flow SDC's slack
that the ECO round read at its start, "top ECO 8" and "top Vt swap 1" their
own final reports (flow SDC). "top partial s-o 5" ran slack, electrical and
clocks on top ECO 8 (out folder trial/trial_eco_partial).
"top rebuild s-o 2" is a whole sign-off run on top Vt swap 1 without
--record (out folder trial/trial_vt), "top partial s-o 6" ran slack,
electrical and clocks on top Vt swap 2 (trial/trial_vt2_partial), and "top
sign-off 5" is the whole run with --record on top Vt swap 2 (variant
eco_vt), whose routing check's rule tile was killed; its figures were not
kept in signoff.csv.

"lane sign-off 5" to "flat timing s-o 6" are one make signoff in a fresh
clone of 84a0536 with an empty build folder (the lane's build from lane
clean 1 already in it), no make -o: the lane's and the top's sign-off runs
with --record, and the own checks. "top route 5" gives the flow SDC's slack
that the ECO round read at its start, "top ECO 9" its own final report
(flow SDC; hold from the threshold-flavor stage's first reading), "top Vt
swap 3" the stage's own figures, and "flat timing s-o 6" make flat-timing on
the layouts of lane sign-off 5 and top sign-off 6 (setup at SS in func,
hold at FF); its hold and setup meet everywhere and it fails on the lane
boundary's port-register skew at SS.

"lane sign-off 7" to "flat timing s-o 8" are release 1.0 (17745db): make
signoff 3 in the clone of make signoffs 1 and 2, which found both layouts
up to date (those of lane sign-off 6 and top sign-off 7) and ran both
sign-off runs with --record and every own check, and `signoff run --release`
at both levels in the main work tree on the same build folder (out folders
build/signoff/lane_release and build/signoff/top_release).

"top hold tree 1" to "top hold ECO 1" are the trial top of the hold and
clock recovery, from release 1.0's placement in a work folder of its own:
the tree and global route figures from their stages' repair (placement and
global-route parasitics, flow SDC), "top hold route 1" the ECO's reading of
the routed, extracted base (SPEF before SDC), "top hold ECO 1" the ECO's
changes; its route met DRT-1231 and was started again
(runs/gso_top_hold_recovery.rst).

"top tree 4" to "top sign-off 9" are make signoff 4, the mended RTL from
synthesis on main's top flow; the tree and global-route figures are the flow
view, whose setup includes the flow-mode input delay of core_rst_n
(runs/make_signoff_4.rst).

"top route fix 1" to "top release 3" are release 1.0.1: the route repair
stage on make signoff 4's ECO round (its DRC count is that of top sign-off
10's routing check), make signoff 5's two sign-off runs, whose top run failed
only on the pending row of the repaired marker, and the release runs of
commit 47834ef, which empties the pending list (runs/make_signoff_5.rst).
