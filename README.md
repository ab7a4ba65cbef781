# Moroni-GSO

Moroni-GSO is the DTLS datagram segmentation offload engine of a media-server
NIC, one instance for each 50 GbE port. It takes host buffers from a 128-bit
AXI4-Stream, cuts each buffer into DTLS 1.2 records of its flow's record size,
encrypts every record with AES-128-GCM in one of four cipher lanes and sends
each record as one UDP datagram to the MAC, in per-flow sequence order. The
block is built in the ASAP7 PDK at 1.0 GHz as a top level (gso_top) with four
instances of one hardened cipher lane (gso_lane) and 14 SRAM macros.

![gso_lane after routing and ECO](runs/gso_lane_final.png)

The lane picture is run lane ECO 3 (commit 19da3f9), drawn by
scripts/layout_picture.py from that layout's DEF; lane clean 1 rebuilt
this layout byte for byte from an empty build folder, and make signoff 1
signed it off. The channel between the two buffer SRAMs (upper
left) holds no rows.

![gso_top of release 1.0.1](runs/gso_top_make_signoff_5.png)

The top picture is the layout of release 1.0.1 (make signoff 5), drawn by
scripts/layout_picture.py from its DEF (variant eco_vt) with the
technology, cell, SRAM and lane LEFs; M8 and M9 are hidden. The four lanes
sit at the corners with their obstructions, the keep-out is the crossed
square at the top edge, and the six flow-state SRAMs sit in the middle
column. Release 1.0's top is pictured in runs/gso_top_make_signoff_2.png.

**Release 1.0.1 is commit 47834ef.** It is release 1.0 with four mends of
the top's RTL, at the register port's handshake through a core reset, the
TAP's Update-DR edge, the MBIST hold with tck stopped and the ingress cut at
an MBIST stop (Moroni-GSO specification, RTL freeze), each with a testbench
case that fails on release 1.0's RTL. On it, `signoff run --release` gives
SIGNOFF PASS at both levels (lane release 3, 29 checks; top release 3, 30 checks). The design is
signed off at its targets. The layouts:

- The lane is release 1.0's, which make signoff 4 built again from an empty
  build folder (`make lane-abstract` at 96606d2) with the same figures.
- The top is the one that make signoff 4 built from synthesis with main's
  top flow (runs/make_signoff_4.rst), whose ECO route left one M2 spacing
  marker at a lane pin; the flow's route repair stage (flow/common/route_fix.tcl
  and route_fix.py, after the ECO) moved that net's riser to a free M3
  track, and make signoff 5 (runs/make_signoff_5.rst) ran both sign-off
  runs and every own check on the result.

What stands:

- The lane: SIGNOFF PASS in lane sign-off 9 (28 checks) and lane release 3 (29 checks):
  setup +21.2 ps at SS, hold +4.7 ps at FF, 28.0 mW, drop 0.281%.
- The top: SIGNOFF PASS in top release 3 (30 checks): setup +29.0 ps at SS, hold +4.8 ps at
  FF, no slew or capacitance miss, clocks, drc, lvs, routing, ir (1.518% at
  the workload), equiv, rtl and levels passing, 32,863 placed cells,
  5,085.2 um2 of cells, 172.08 mW. Top sign-off 10 in make signoff 5 passed
  the same 28 checks and failed only on the pending row of the marker it no
  longer found, which the release commit removes.
- The own checks in make signoff 5: scan-shift (16 and 64 chains),
  fourstate on the RTL and the gates, mbist-sim (14 of 14, the planted
  fault reported for its macro alone), check-targets (3 and 33), flat-timing
  (setup +26.7 ps at SS, hold +3.6 ps at FF, every mode), clock-check
  (lane-boundary skew 36.8 ps at the worst against 50, top ports 39.3 ps)
  and check-power (top 1.897% against 2.5%, both levels 2.248% against 3%)
  pass.
- The hand-off (`make handoff`) holds both levels' GDS, LEF, Liberty per
  corner, netlist, one SPEF (the kit has one RC corner), one SDC per mode
  written by the timing tool and read back, and the pin order; the pin
  orders are byte for byte the files in handoff/.
- Small margins stay listed (Moroni-GSO specification, Known weaknesses):
  top hold +4.8 ps at FF, flat hold +3.6 ps at FF.

make signoff 5 ran in make signoff 4's build folder, not from an empty one:
the lane and the top through its ECO are make signoff 4's, built from an
empty folder; the route repair and the stages after it ran by `make top-eco`
just before make signoff 5. One `make signoff` from nothing has not run on
this commit.

Release 1.0 is commit 17745db (runs/release_1_0.rst): the same lane, and the
top that make signoff 2 built from release 1.0's RTL. Its figures stand in
that record; a build of release 1.0 checks out that commit.

signoff/pending is empty. Figures that rest on the typical-only SRAM models
or on the lanes' abstracts are estimates: the SRAM paths' timing, power and
drop.

## Targets and results

| target | required | measured | run, commit |
|---|---|---|---|
| record interval, 1,200-byte records | at most 200 cycles | 198 cycles | testbench +test=workload in lane sign-off 9 and top sign-off 10 (make signoff 5, 7e7ad65) and in lane release 3 and top release 3 (47834ef) |
| March C- on all 14 macros | under 10,000 cycles | 2,567 cycles, pass per macro through the TAP; the gate-level MBIST check passes on the final top and reports a planted fault for its macro alone | testbench +test=mbist in top sign-off 10; `make mbist-sim` on the final top netlist in make signoff 5, runs/make_signoff_5.rst |
| testbench, coverage, mutants | all runs pass, 90% lines and branches, mutant bars | all twelve runs pass at both levels, the four cases of the RTL mends among them; top 98.6% / 96.2%, lane 99.7% / 98.5%; mutants 29 of 30 and 18 of 20 at each level (survivors argued in the specification); coverage in CI; make unit passes 12 of 12 unit benches | lane sign-off 9, top sign-off 10 and both release runs; make unit at 2513426 |
| setup at SS, 1.0 GHz, 5% OCV, 30 ps | slack at least 0 | lane +21.2 ps (ct_ready to u_drain.ct_data[5]); top +29.0 ps (out_tready to u_egress.u_skid.out_tdata[18]) | lane sign-off 9, top sign-off 10 (make signoff 5); lane release 3, top release 3 |
| hold at SS and FF, 8 ps | slack at least 0 | lane +4.7 ps at FF; top +4.8 ps at FF (scan_in[49] to u_flow_state.mbist_rdata_key1[26]) | same runs |
| SLVT share | at most 25% a level | lane 19.0% of cells (6,943 of 36,512); top 5.0% of cells (1,656 of 32,863) | `make check-targets-lane` (3 of 3 targets) and `make check-targets-top` (33 of 33) in make signoff 5 |
| static IR drop | at most 3% at 1.25 x the greater of workload and MBIST (lane 0.4%, top 2.0% at workload power) | lane 0.281% at 28.0 mW (MBIST 20.61 mW); top 1.518% at 172.08 mW with the sources at the bump pads (MBIST 144.91 mW); make check-power passes: lane 0.351% against 0.5%, top 1.897% against 2.5%, both levels 2.248% against 3.0% | lane sign-off 9, top sign-off 10, their MBIST power runs and `make check-power` in make signoff 5; the workload figures again in both release runs |
| scan chains | at most 400 flops, within 10%, lockup latches | lane 16 chains of 236 to 237 flops with 16 lockup latches; top 64 chains of 338 to 340 flops through the lanes with 130 lockup latches; shift simulation passes every chain | `make scan-shift-lane`, `make scan-shift-top` in make signoff 5 |
| flat timing across the hierarchy | slack at least 0 at every mode and corner; port-register skew at most 50 ps | setup +26.7 ps at SS, hold +3.6 ps at FF, met in every mode at both corners; lane-boundary port-register skew 35.2 to 36.8 ps at SS, 21.5 to 28.1 ps at FF; top ports 39.3 ps; make flat-timing and make clock-check pass | `make flat-timing`, `make clock-check` in make signoff 5, runs/make_signoff_5.rst |
| top outline | 3:2, channels at most 12 um, die at most 94,200 um2 | 372.600 x 248.400 um (1.5000, 92,554 um2) with a 1.08 um core inset | `make check-targets-top` (33 of 33) and top sign-off 10's goals in make signoff 5 |
| lane outline | near square, 52% within 1 point, die at most 13,100 um2 | 110.592 x 117.180 um (1.060), 52.4% with macros, 12,959 um2 | `make check-targets-lane` and lane sign-off 9 in make signoff 5 |
| cells (estimate) | lane 24,000, top 12,000 | lane 34,892, top 26,634 at synthesis | lane sign-off 9, top sign-off 10; runs/first_synthesis.rst for the estimate |
| sign-off (`signoff run`) | SIGNOFF PASS at both levels | `--release`: lane SIGNOFF PASS, 29 checks; top SIGNOFF PASS, 30 checks; make signoff 5: lane SIGNOFF PASS (28 checks), top 28 checks passing and routing failing only on the pending row of the repaired marker | lane release 3, top release 3 at 47834ef; make signoff 5 (7e7ad65), runs/make_signoff_5.rst; runs/signoff.csv |

Release 1.0's figures (commit 17745db) are in runs/release_1_0.rst.

## Repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog: rtl/lane (gso_lane and its units), rtl/top (gso_top and its units), rtl/common (wrappers for SRAMs, clock gates and synchronizers) |
| tb/ | the top-level testbench (twelve runs), SRAM models, unit benches in tb/unit |
| model/ | the Python reference model of the datapath |
| murphi/ | the protocol models of the lookup pipeline and the egress order |
| constraints/ | SDC of both levels, one file a level with the mode from SIGNOFF_MODE |
| flow/ | the Tcl flow library and make rules (ORFS steps with the project's own setup, floorplan, power grid, clock and ECO files per block) |
| signoff/ | sign-off configurations and the locked limits |
| scripts/ | the project's own checks beside sign-off and the layout picture |
| doc/ | specification, interface, design review, protocol models, integration notes |
| runs/ | the table of runs and a record of each run that decided something |
| tests/ | fixtures (published vectors) and cases the project writes |

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, OpenROAD, Verilator, Icarus
Verilog, Python 3 and KLayout's Python module. `make model` needs the Debian
package rumur.

## Commands

| command | what it does |
|---|---|
| `.ci/run` | the CI test: `make -j3 ci` |
| `make ci` | sign-off's lock, design, bench, coverage and mutants at both levels; the lane flow through global placement with its checks; `signoff run --early` at both levels; the floorplan check |
| `make lane-place`, `make top-place` | the flow of one level through detailed placement |
| `make lane-final`, `make lane-eco`, `make top-final`, `make top-eco` | routing, fill, final report and GDS; the ECO on each level's routed database (the top's one ECO round, its route repair for the violations that the ECO's route leaves, then its threshold-flavor stage) |
| `make lane-abstract` | the lane's LEF and Liberty views, one corner a session |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF, one SDC per mode (read back into sta) and pin order of both levels in build/handoff |
| `make top-timing` | the top's last timing report, one corner and one mode a session, read as sign-off reads them |
| `make hold-census` | the final top's hold buffers by the stage that inserted them and the endpoints they serve |
| `make signoff` | every level to GDS, `signoff run` at the lane and the top, and the project's own checks below |
| `make model` | the Murphi protocol models (outside CI) |
| `make unit` | every unit bench in tb/unit (outside CI), each judged on its own pass line |
| `make fourstate`, `make fourstate-gates` | the four-state simulation on the RTL and on the final netlists of both levels |
| `make scan-shift-lane`, `make scan-shift-top` | scan shift simulation and chain targets on the final netlists |
| `make mbist-sim` | March C- through the TAP on the final top netlist, and again with a stuck-at fault planted in one macro model |
| `make flat-timing`, `make clock-check` | flat timing of both levels from their sign-off netlists and SPEF, and port-register skew and the lanes' insertion delay |
| `make check-targets-lane`, `make check-targets-top`, `make check-power` | outline, utilization, channels, keep-out and SLVT share; MBIST against workload power with the drop scaled |
