Release 1.0: make signoff 3 and signoff run --release at both levels
======================================================================

Release 1.0 is commit 17745db. Against make signoff 2's commit 51fdb1d it
changes no RTL, constraint or layout step: the hand-off stamps now depend on
their recipe in flow/flow.mk, the README and handoff/README.md, the top's
layout picture, and signoff/pending, which is empty, since a release run
allows nothing open.

make signoff 3
--------------

One ``make signoff`` at 17745db in the clone of make signoffs 1 and 2
(build/ a link to their build folder under /var/cache), checked out clean,
no make -o. Beside it ran lane release 2 (4 threads, 16:05 to 16:43) and,
once its top sign-off run had ended, top release 2 (8 threads). make found the lane and the top up to date (no layout
input changed since make signoff 2), rewrote both hand-offs because their
recipe file changed, and ran both sign-off runs with --record and every own
check. It ran from 16:04 to 18:06 UTC (122 minutes) and ended::

  make signoff: every step passed

- lane sign-off 7: ``SIGNOFF PASS gso_lane: 27 passed; not applicable: lock,
  frozen, antenna, rebuilt, levels, faults, record``
- top sign-off 8: ``SIGNOFF PASS gso_top: 28 passed; not applicable: lock,
  frozen, antenna, rebuilt, faults, record``; drc took 3,434 s, the longest
  check.
- runs/signoff.csv came out byte for byte as committed from make signoff 2
  (the same layouts: lane setup +21.2 ps at SS, hold +4.7 ps at FF, 28.0 mW;
  top setup +25.9 ps at SS, hold +2.6 ps at FF, 172.2 mW, drop 1.517%).

Own checks, as printed::

  scan: gso_lane, 16 chains, 3791 of 3791 scan flops traced, 236 to 237 flops a chain (99.6% of the longest), 16 lockup latches, 538 shift cycles at 100 MHz
  SCAN PASS 16 chains
  scan: gso_top, 64 chains, 21727 of 21727 scan flops traced, 338 to 340 flops a chain (99.4% of the longest), 130 lockup latches, 744 shift cycles at 100 MHz
  SCAN PASS 64 chains
  FOURSTATE PASS
  FOURSTATE PASS
  MBIST PASS 14 of 14 macros in 2567 cycles; the stuck-at fault in lane 2 buffer B is reported for it alone
  check targets: SLVT share of the cells without fill, decap and taps, at most 25%: 19.0% (6943 of 36512 cells), 16.9% of their area PASS
  check targets: SLVT share of the cells without fill, decap and taps, at most 25%: 3.9% (1411 of 35788 cells), 2.9% of their area PASS
  check targets: 33 passed, 0 failed
  TARGETS PASS
  FLAT TIMING PASS
  CLOCK CHECK PASS
  check power: gso_lane: 0.351% at 1.25 times 28.00 mW, share 0.40% x 1.25 = 0.500%: PASS
  check power: gso_top: 1.897% at 1.25 times 172.18 mW, share 2.00% x 1.25 = 2.500%: PASS
  check power: total: 2.248% at 1.25 times the greater power, at most 3.0%: PASS
  POWER PASS

check-power read the MBIST power runs that make found up to date in the
build folder (the lane's from make signoff 1, the top's from make signoff
2, on the same layouts). Flat timing reads as in make signoff 2: func setup +19.8 ps at SS, hold
+1.4 ps at FF; lane-boundary port-register skew 31.3 to 36.7 ps at SS
(u_lane1 the worst), top ports 40.4 ps.

Hand-off: both levels' files were written again. The lane's folder now holds
gso_lane_slow.spef, gso_lane_fast.spef and gso_lane_typical.spef (the same
file three times, as for the top) in place of make signoff 1's single
gso_lane.spef; both pin orders (705 lane pins, 523 top pins) are byte for
byte the committed files in handoff/.

Lane release 2
--------------

``signoff run signoff/gso_lane.toml --release --out build/signoff/lane_release -j 4``
in the main work tree at 17745db, clean, with build/ linked to the same
build folder, 16:05 to 16:43 UTC::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  electrical   25 of 25 items passed, 1331 s
  PASS  slack        72 of 72 items passed, 1332 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS gso_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

report.json: "release": true. Setup +21.2 ps at SS, hold +4.7 ps at FF,
28.0 mW, drop 0.281%; the electrical check's port_buffers item reads "0
ports meet logic with no buffer or pad between".

Top release 2
-------------

``signoff run signoff/gso_top.toml --release --out build/signoff/top_release -j 8``
in the main work tree at 17745db, clean, with build/ linked to the same
build folder, 17:43 to 18:37 UTC, beside make signoff 3's flat-timing,
clock-check and check-power::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  electrical   25 of 25 items passed, 743 s
  PASS  slack        84 of 84 items passed, 756 s
  PASS  ir           2 of 2 items passed, 1289 s
  PASS  clocks       44 of 44 items passed, 1504 s
  PASS  drc          3 of 3 items passed, 3208 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS gso_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

report.json: "release": true. Setup +25.9 ps at SS, hold +2.6 ps at FF,
172.2 mW, drop 1.517%, cell area 5,270.4 um2, 35,788 placed cells, wire
525,525 um: the figures of top sign-off 7 and 8.

What these runs leave out
-------------------------

- No [[fault]] is listed in either configuration, so faults is N/A at both
  levels; frozen, rebuilt and antenna (the kit has no antenna rules) are N/A
  as in every run.
- The lane's build in this folder is lane clean 1's (commit 4dc80c1, from
  an empty folder); the top's is make signoff 2's from synthesis. No single
  make signoff has built both levels from an empty folder: it would take
  about 7 hours, near a session's length, so the lane's clean rebuild and
  the top's ran as separate runs.
- Figures that rest on the typical-only SRAM models or on the lanes'
  abstracts are estimates: the SRAM paths' timing, power and drop.
