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

![gso_top of make signoff 4, main's mended RTL](runs/gso_top_make_signoff_4.png)

The top picture is the layout of make signoff 4 (commit 1814354, main's RTL
and flow), drawn by scripts/layout_picture.py from its DEF (variant eco_vt)
with the technology, cell, SRAM and lane LEFs; M8 and M9 are hidden. The
four lanes sit at the corners, the keep-out is the crossed square at the top
edge, and the six flow-state SRAMs sit in the middle column. This layout is
not signed off (below). Release 1.0's top is pictured in
runs/gso_top_make_signoff_2.png.

**Release 1.0 is commit 17745db.** On it, `signoff run --release` gives
SIGNOFF PASS at both levels (lane release 2, 29 checks; top release 2, 30
checks), and one `make signoff` (make signoff 3) ended "make signoff: every
step passed": both sign-off runs SIGNOFF PASS and every own check passes
(runs/release_1_0.rst). The design is signed off at its targets. The
layouts are those that make signoff 2 (commit 51fdb1d,
runs/make_signoff_2.rst) built: the top from synthesis by the committed
flow, the lane as lane clean 1 rebuilt it byte for byte from an empty build
folder; make signoff 3 found both up to date. No make -o was used. A later
make signoff of f49a821 (release 1.0's flow) from a clean checkout with an
empty build folder ended "make signoff: every step passed" in 3 h 36 min on
15 cores, with runs/signoff.csv and both pin orders byte for byte as
committed. What stands:

- The lane: SIGNOFF PASS in lane sign-off 7 (27 checks) and lane release 2
  (29 checks, with lock and record): setup +21.2 ps at SS, hold +4.7 ps at
  FF, 28.0 mW, drop 0.281%.
- The top: SIGNOFF PASS in top sign-off 8 (28 checks) and top release 2
  (30 checks): setup +25.9 ps at SS, hold +2.6 ps at FF, no slew or
  capacitance miss, clocks 44 of 44, drc, lvs, ir (1.52% at the workload),
  equiv, rtl and levels passing, 172.2 mW.
- The own checks in make signoff 3: scan-shift (16 and 64 chains),
  fourstate on the RTL and the gates, mbist-sim (14 of 14, the planted
  fault reported for its macro alone), check-targets (3 and 33),
  flat-timing (setup +19.8 ps at SS, hold +1.4 ps at FF, every mode),
  clock-check (lane-boundary skew 36.7 ps at the worst against 50, top
  ports 40.4 ps) and check-power (top 1.897% against 2.5%, both levels
  2.248% against 3%) pass.
- The lane clock fix that closed the last miss (design review C24): each
  lane's clock pin is driven by a BUFx8, the flow repairs hold behind the
  lanes' outputs with 10 ps more uncertainty, and the threshold-flavor
  stage trims each lane's chain against the top registers that face it
  (runs/lane_clock_trial.rst).
- The hand-off (`make handoff`) holds both levels' GDS, LEF, Liberty per
  corner, netlist, one SPEF (the kit has one RC corner), one SDC per mode
  written by the timing tool and read back, and the pin order; the pin
  orders are byte for byte the files in handoff/. The per-mode SDCs were
  first written on release 1.0's layouts after the release
  (doc/integration.rst, Timing constraints).
- Small margins stay listed (Moroni-GSO specification, Known weaknesses):
  top hold +2.6 ps at FF, flat hold +1.4 ps at FF.

Main has moved on from release 1.0 and is not signed off. Its RTL carries
four mends made after the release, at the register port's handshake through
a core reset, the TAP's Update-DR edge, the MBIST hold with tck stopped and
the ingress cut at an MBIST stop (Moroni-GSO specification, RTL freeze), each
with a testbench case that fails on release 1.0's RTL. Its top flow is that
of the hold and clock recovery (runs/gso_top_hold_recovery.rst). make
signoff 4 (runs/make_signoff_4.rst) built main's RTL from an empty build
folder (the lane by `make lane-abstract` at 96606d2, the rest by `make
signoff` at 1814354):

- The lane: SIGNOFF PASS in lane sign-off 8 (28 checks), the same figures as
  release 1.0's lane.
- The top (top sign-off 9): 28 checks pass, routing fails on one M2 spacing
  marker between ct_data[404] and u_lane3 that the ECO's route left after
  its 12 rounds. Setup +29.0 ps at SS, hold +4.8 ps at FF, 32,863 placed
  cells, 5,085.2 um2 of cells, 172.08 mW, drop 1.518%.
- The own checks scan-shift, fourstate (RTL and gates), mbist-sim,
  check-targets (3 and 33), flat-timing (setup +26.7 ps at SS, hold +3.6 ps
  at FF) and clock-check (35.2 to 36.8 ps of lane-boundary skew) pass;
  check-power was stopped before its result and has not read these layouts.

signoff/pending lists what is open: the routing marker, check-power on the
mended layouts, and release 1.1. The figures in the table below are release
1.0's, built from its own commit, 17745db. The testbench, coverage and
mutant figures of main's RTL are in the table's testbench row. Figures that
rest on the typical-only SRAM models or on the lanes' abstracts are
estimates: the SRAM paths' timing, power and drop.

## Targets and results

| target | required | measured | run, commit |
|---|---|---|---|
| record interval, 1,200-byte records | at most 200 cycles | 198 cycles | testbench +test=workload in lane sign-off 7 and top sign-off 8, make signoff 3 at release 1.0 (17745db); lane release 2, top release 2 |
| March C- on all 14 macros | under 10,000 cycles | 2,567 cycles, pass per macro through the TAP; the gate-level MBIST check passes on the final top and reports a planted fault for its macro alone | testbench +test=mbist in top sign-off 8; `make mbist-sim` on the final top netlist, make signoff 3 at release 1.0 (17745db), runs/release_1_0.rst |
| testbench, coverage, mutants | all runs pass, 90% lines and branches, mutant bars | release 1.0: pass at both levels (top 98.2% / 95.9%, lane 99.7% / 98.5%, mutants 96.7% at both; survivors argued in the specification); main's RTL: top 98.6% / 96.2%, mutants 29 of 30 and 18 of 20, all twelve runs passing with the four new cases; coverage in CI; make unit passes 12 of 12 unit benches | lane sign-off 7, top sign-off 8, make signoff 3 at release 1.0 (17745db); main: `signoff run --only design,bench,coverage,mutants` at 1d8dad5 and top sign-off 9 (1814354); make unit at 2513426 |
| setup at SS, 1.0 GHz, 5% OCV, 30 ps | slack at least 0 | lane +21.2 ps (ct_ready to u_drain.ct_data[5]); top +25.9 ps | make signoff 2: lane sign-off 6, top sign-off 7 (51fdb1d); the same in lane sign-off 7, top sign-off 8 and both release runs at release 1.0 (17745db) |
| hold at SS and FF, 8 ps | slack at least 0 | lane +4.7 ps at FF; top +2.6 ps at FF (in_tdata[77] to u_ingress.skid_data[77]) | same runs |
| SLVT share | at most 25% a level | lane 19.0% of cells (6,943 of 36,512); top 3.9% of cells (1,411 of 35,788) | `make check-targets-lane` (3 of 3 targets) and `make check-targets-top` (33 of 33), make signoff 3 at release 1.0 (17745db) |
| static IR drop | at most 3% at 1.25 x the greater of workload and MBIST (lane 0.4%, top 2.0% at workload power) | lane 0.281% at 28.0 mW (MBIST 20.61 mW); top 1.517% at 172.2 mW with the sources at the bump pads (MBIST 144.95 mW); make check-power passes: lane 0.351% against 0.5%, top 1.897% against 2.5%, both levels 2.248% against 3.0% | lane sign-off 6, top sign-off 7 and their MBIST power runs, `make check-power` in make signoff 2 (51fdb1d); the workload figures again in both release runs, and `make check-power` in make signoff 3 at release 1.0 (17745db) on the same MBIST power runs (make found them up to date) |
| scan chains | at most 400 flops, within 10%, lockup latches | lane 16 chains of 236 to 237 flops with 16 lockup latches; top 64 chains of 338 to 340 flops through the lanes with 130 lockup latches; shift simulation passes every chain | `make scan-shift-lane`, `make scan-shift-top`, make signoff 3 at release 1.0 (17745db) |
| flat timing across the hierarchy | slack at least 0 at every mode and corner; port-register skew at most 50 ps | setup +19.8 ps at SS, hold +1.4 ps at FF, met in every mode at both corners; lane-boundary port-register skew 31.3 to 36.7 ps at SS, 19.7 to 25.5 ps at FF; top ports 40.4 ps; make flat-timing and make clock-check pass | `make flat-timing`, `make clock-check` in make signoff 2 (51fdb1d) and make signoff 3 at release 1.0 (17745db), runs/release_1_0.rst |
| top outline | 3:2, channels at most 12 um, die at most 94,200 um2 | 372.600 x 248.400 um (1.5000, 92,554 um2) with a 1.08 um core inset | top place 3 (da1d9f8), `make check-floorplan-top` on it (14 of 14); check-targets-top and top sign-off 8 goals, make signoff 3 at release 1.0 (17745db) |
| lane outline | near square, 52% within 1 point, die at most 13,100 um2 | 110.592 x 117.180 um (1.060), 52.4% with macros, 12,959 um2 | `make check-targets-lane` and lane sign-off 7, make signoff 3 at release 1.0 (17745db) |
| cells (estimate) | lane 24,000, top 12,000 | lane 34,892, top 26,439 at synthesis | lane sign-off 7, top sign-off 8, make signoff 3 at release 1.0 (17745db); runs/first_synthesis.rst for the estimate |
| sign-off (`signoff run`) | SIGNOFF PASS at both levels | `--release`: lane SIGNOFF PASS, 29 checks; top SIGNOFF PASS, 30 checks; make signoff 3: lane 27, top 28, every own check passing | lane release 2, top release 2, make signoff 3 (lane sign-off 7, top sign-off 8) at release 1.0 (17745db), runs/release_1_0.rst; runs/signoff.csv |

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
| `make lane-final`, `make lane-eco`, `make top-final`, `make top-eco` | routing, fill, final report and GDS; the ECO on each level's routed database (the top's one ECO round, then its threshold-flavor stage on the routed round) |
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
