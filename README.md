# Moroni-GSO

Moroni-GSO is the DTLS datagram segmentation offload engine of a media-server
NIC, one instance for each 50 GbE port. It takes host buffers from a 128-bit
AXI4-Stream, cuts each buffer into DTLS 1.2 records of its flow's record size,
encrypts every record with AES-128-GCM in one of four cipher lanes and sends
each record as one UDP datagram to the MAC, in per-flow sequence order. The
block is built in the ASAP7 PDK at 1.0 GHz as a top level (gso_top) with four
instances of one hardened cipher lane (gso_lane) and 14 SRAM macros.

![gso_lane after routing and ECO](runs/gso_lane_final.png)

The lane picture is run lane ECO 2 (commit 1c373d8).

The design is **not signed off**. The lane is routed to GDS, and its whole
sign-off run is open on the static drop alone (runs/gso_lane_signoff.rst). The
top is detailed-routed with one router marker left (runs/gso_top_route.rst);
its ECO on the routed database was stopped by the router (DRT-1231) in each
of three runs, so it has no GDS and no whole sign-off run yet. A partial
sign-off run on the routed top, before its ECO, is recorded there. Every open
item stands in signoff/pending. The RTL is frozen at commit dbf1eed
(Moroni-GSO specification, section RTL freeze).

The lane's layout above predates the lane flow at this commit: the flow now
holds the lane's outline (LANE_DIE_SIZE), lays M5 straps at 2.7 um and keeps a
10 ps hold margin in the ECO, so a rebuild from a clean checkout gives a
different lane layout (a trial of it is in runs/gso_lane_route.rst).

![gso_top after detailed routing, before its ECO (M8 and M9 hidden)](runs/gso_top_route.png)

The picture is run top route 1 (commit 7e3b9b1), drawn by scripts/layout_picture.py from
that run's DEF with LAYOUT_HIDE=M8,M9; KLayout did not take the lane's LEF
from the list (a dummy macro stands for each lane), so the lanes show as
their outlines and obstructions only.

## Targets and results

| target | required | measured | run, commit |
|---|---|---|---|
| record interval, 1,200-byte records | at most 200 cycles | 198 cycles | testbench +test=workload, lane sign-off 2 (dbf1eed) |
| March C- on all 14 macros | under 10,000 cycles | 2,567 cycles, pass per macro through the TAP; the lane's final netlist passes gatesim; the top's final netlist not yet | testbench +test=mbist, lane sign-off 2 |
| testbench, coverage, mutants | all runs pass, 90% lines and branches, mutant bars | pass at both levels, coverage in CI | `make function-top function-lane`, dbf1eed's RTL |
| setup at SS, 1.0 GHz, 5% OCV, 30 ps | slack at least 0 | lane +6.4 ps (sign-off, every mode and corner); routed top before its ECO, with the SDC of 99aee2e: +118.7 ps in func and mbist at SS (scan outputs now false there once the chains are stitched), capture -3.615 ns on scan_en into reg_clk registers' scan enables, which fall under the reg_clk crossing's 1 ns bound on top of a 4 ns input budget (open; a 10 ns bound for them was refused by sign-off's sdc check, whose limit on set_max_delay is 1 ns) | lane sign-off 2 (dbf1eed); partial runs trial/top_base and trial/top_base_sdc2 on the routed top of 7e3b9b1 (runs/gso_top_route.rst) |
| hold at SS and FF, 8 ps | slack at least 0 | lane +4.5 ps (sign-off); routed top before its ECO: -43.6 ps at FF in func, mbist and capture, and -345 ps in shift on functional D pins between reg_clk and core_clk registers (open) | same runs |
| SLVT share | at most 25% a level | lane 20.5% of cells (final layout); top 2.8% of cells on the routed top before its ECO | `scripts/check_targets.tcl` on the lane of 1c373d8 and on run top route 1 (7e3b9b1) |
| static IR drop | at most 3% at 1.25 x the greater of workload and MBIST (lane 0.4%, top 2.0% at workload power) | lane 0.77% VDD, 0.64% VSS at 28.0 mW (open; a trial with M5 at 2.7 um read 0.575% / 0.479%, runs/gso_lane_route.rst); top not yet run, own grid-only run on the placed top 1.92% for the top's cells alone; MBIST power not yet measured | lane sign-off 2, signoff/pending |
| scan chains | at most 400 flops, within 10%, lockup latches | lane 16 chains of 239 to 240 flops, shift simulation passes on the final lane; routed top before its ECO: 64 chains of 341 to 343 flops through the lanes, 130 lockup latches; 63 chains pass the shift simulation and chain targets, chain 4 fails because its top segment ends on a register that counts as a synchronizer's first stage (open); four-state gate-level run passes on the same netlists | `make scan-shift-lane`; scan_shift_sim.py and fourstate_sim.py on run top route 1 (runs/gso_top_route.rst) |
| flat timing across the hierarchy | slack at least 0 at every mode and corner | not yet run: it reads both levels' whole sign-off runs, and the top has none yet | `make flat-timing` |
| top outline | 3:2, channels at most 12 um | 375.840 x 250.560 um (1.500), channels 11.688 um at most | `scripts/check_targets.tcl` on the placed top and on run top route 1 (29 of 29 pass) |
| lane outline | near square, 52% | 112.752 x 119.340 um (1.058), 50.0% with macros | `scripts/check_targets.tcl` on the final lane |
| cells (estimate) | lane 24,000, top 12,000 | lane 34,846, top 26,504 at synthesis | runs/first_synthesis.rst, sign-off of the lane |
| sign-off (`signoff run`) | SIGNOFF PASS at both levels | lane: 25 checks pass, ir open (the one other failure was a pending row made obsolete by the ECO, since removed); top: no whole run; a partial run on the routed top before its ECO passed placement, macros, parasitics and corners and failed grid (first-row VSS rails), routing (one short), electrical (slew), slack and clocks | runs/gso_lane_signoff.rst, runs/signoff.csv; runs/gso_top_route.rst |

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
| `make lane-final`, `make lane-eco`, `make top-final`, `make top-eco` | routing, fill, final report and GDS; the ECO on each level's routed database |
| `make lane-abstract` | the lane's LEF and Liberty views, one corner a session |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF, SDC and pin order of both levels in build/handoff |
| `make signoff` | every level to GDS, `signoff run` at the lane and the top, and the project's own checks below |
| `make model` | the Murphi protocol models (outside CI) |
| `make fourstate`, `make fourstate-gates` | the four-state simulation on the RTL and on the final netlists of both levels |
| `make scan-shift-lane`, `make scan-shift-top` | scan shift simulation and chain targets on the final netlists |
| `make flat-timing`, `make clock-check` | flat timing of both levels from their sign-off netlists and SPEF, and port-register skew and the lanes' insertion delay |
| `make check-targets-lane`, `make check-targets-top`, `make check-power` | outline, utilization, channels, keep-out and SLVT share; MBIST against workload power with the drop scaled |
