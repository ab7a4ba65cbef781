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
scripts/layout_picture.py from that layout's DEF. The channel between the two
buffer SRAMs (upper left) holds no rows.

![gso_top after its first ECO round](runs/gso_top_eco2.png)

The top picture is run top ECO 2 (commit 6edd2f2, the layout of top sign-off
run 2, not signed off), drawn by scripts/layout_picture.py from its DEF with
the lane's LEF, so the four lanes show with their M1 to M6 obstructions at
the corners; M8 and M9 are hidden. The keep-out is the crossed square at the
top edge, the six flow-state SRAMs sit in the middle column.

The design is **not signed off**. The lane is signed off: lane sign-off 4
(commit bd99282, runs/gso_lane_closure.rst) gives SIGNOFF PASS with 28 checks
on the lane rebuilt by the committed flow (make lane-eco lane-abstract) with
the two RTL changes after the freeze, the outline derived at 52% and pins
1 um deep. The top is rebuilt on that lane from its committed flow (core
inset, scan port buffers in the stitching, register arrays mapped one entry a
word, lane clock pins balanced against the lane's insertion delay, SRAMs on
the builder's tree), routed with no router violation and taken through its
first ECO round. Top sign-off run 2 (whole, commit 6edd2f2,
runs/gso_top_closure.rst) on that layout passes grid, ir, lvs, routing,
equiv, rtl, power, bench, coverage, mutants and gatesim, and fails slack
(hold -34.1 ps at FF, setup -47.9 ps at SS), electrical (106 slew misses),
crossings (one synchronizer's first stage before a lockup latch) and clocks
(one scan chain head 74.4 ps after the port registers' mean). The second and
third ECO rounds in the flow (commit 3ca6681) are written to mend each of them; the second
round's incremental route was stopped unfinished at the end of this
session's time, so neither round has a layout or a sign-off run yet, and
make signoff from a clean checkout has not run. Every open item stands in
signoff/pending. The RTL is frozen at dbf1eed with two later changes
(Moroni-GSO specification, section RTL freeze).

## Targets and results

| target | required | measured | run, commit |
|---|---|---|---|
| record interval, 1,200-byte records | at most 200 cycles | 198 cycles | testbench +test=workload, lane sign-off 4 (bd99282) |
| March C- on all 14 macros | under 10,000 cycles | 2,567 cycles, pass per macro through the TAP; the gate-level MBIST check passes on the rebuilt top's first ECO round and reports a planted fault for its macro alone | testbench +test=mbist, lane sign-off 4 and top sign-off 2; `make mbist-sim` on top ECO 2 (6edd2f2), runs/mbist_results.rst |
| testbench, coverage, mutants | all runs pass, 90% lines and branches, mutant bars | pass at both levels (top 98.2% / 95.9%, lane 99.7% / 98.5%, mutants 29 of 30 and 18 of 20 at each level; survivors argued in the specification), coverage in CI; make unit passes 12 of 12 unit benches | `signoff run --only lock,design,bench,coverage,mutants` on the RTL of 19da3f9 (trial/fn_top, trial/fn_lane); lane sign-off 4 |
| setup at SS, 1.0 GHz, 5% OCV, 30 ps | slack at least 0 | lane +21.2 ps; top -47.9 ps in func and mbist on the rebuilt top after its first ECO round (4 endpoints, in_tkeep[15]) | lane sign-off 4 (bd99282), top sign-off 2 (6edd2f2) |
| hold at SS and FF, 8 ps | slack at least 0 | lane +4.7 ps; top -34.1 ps at FF on the rebuilt top (13 endpoints at stage3_key, behind the stage3 branch's late leaves) | same runs |
| SLVT share | at most 25% a level | lane 19.0% of cells; top 4.1% of cells (1,424 of 34,993) | `make check-targets-lane` on lane ECO 3 (19da3f9); `make check-targets-top` on top ECO 2 (6edd2f2), 33 of 33 targets |
| static IR drop | at most 3% at 1.25 x the greater of workload and MBIST (lane 0.4%, top 2.0% at workload power) | lane 0.240% VDD, 0.281% VSS at 28.0 mW, MBIST power 20.61 mW (below workload, so the lane's share scales to 0.351% at 1.25 x against 0.5%); top 1.52% VDD, 1.49% VSS at workload power with the sources at the bump pads (ir passes); make check-power has not judged the top (its MBIST power run on the final layout is to come) | lane sign-off 4 (bd99282) and its MBIST power run (build/targets), top sign-off 2 (6edd2f2) |
| scan chains | at most 400 flops, within 10%, lockup latches | lane 16 chains of 236 to 237 flops, shift simulation passes; top 64 chains of 338 to 340 flops through the lanes with 130 lockup latches, shift simulation passes all 64 on the rebuilt top's first ECO round | `make scan-shift-lane` on lane ECO 3 (19da3f9); `make scan-shift-top` on top ECO 2 (6edd2f2), runs/scan_results.rst |
| flat timing across the hierarchy | slack at least 0 at every mode and corner | fails on the rebuilt top's first ECO round on top registers only: setup -36.8 ps at SS, hold -5.8 ps at SS and -34.1 ps at FF (the same as sign-off at FF); every lane-boundary path meets (setup 167.8 ps, hold 45.3 ps at the least), boundary skew 18.2 to 47.7 ps against 50; the clock check fails on the top port register stage3_key[185] (70.9 ps) | `make flat-timing`, `make clock-check` on the layouts of top sign-off 2 (6edd2f2) and lane sign-off 4 (bd99282) |
| top outline | 3:2, channels at most 12 um, die at most 94,200 um2 | 372.600 x 248.400 um (1.5000, 92,554 um2) with a 1.08 um core inset | top place 3 (da1d9f8), `make check-floorplan-top` on it (14 of 14) |
| lane outline | near square, 52% within 1 point, die at most 13,100 um2 | 110.592 x 117.180 um (1.060), 52.4% with macros, 12,959 um2 | `make check-targets-lane` on lane ECO 3 (19da3f9), lane sign-off 4 (bd99282) |
| cells (estimate) | lane 24,000, top 12,000 | lane 34,892, top 26,449 at synthesis | lane sign-off 4 (bd99282); top synthesis of top place 3 (683b2ef); runs/first_synthesis.rst for the estimate |
| sign-off (`signoff run`) | SIGNOFF PASS at both levels | lane: SIGNOFF PASS, 28 checks; top: run 2 on the rebuilt top fails slack, electrical, crossings and clocks | runs/gso_lane_closure.rst, runs/gso_top_closure.rst, runs/signoff.csv |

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
| `make lane-final`, `make lane-eco`, `make top-final`, `make top-eco` | routing, fill, final report and GDS; the ECO on each level's routed database (the top's three ECO rounds, each on the extracted layout of the one before) |
| `make lane-abstract` | the lane's LEF and Liberty views, one corner a session |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF, SDC and pin order of both levels in build/handoff |
| `make signoff` | every level to GDS, `signoff run` at the lane and the top, and the project's own checks below |
| `make model` | the Murphi protocol models (outside CI) |
| `make unit` | every unit bench in tb/unit (outside CI), each judged on its own pass line |
| `make fourstate`, `make fourstate-gates` | the four-state simulation on the RTL and on the final netlists of both levels |
| `make scan-shift-lane`, `make scan-shift-top` | scan shift simulation and chain targets on the final netlists |
| `make mbist-sim` | March C- through the TAP on the final top netlist, and again with a stuck-at fault planted in one macro model |
| `make flat-timing`, `make clock-check` | flat timing of both levels from their sign-off netlists and SPEF, and port-register skew and the lanes' insertion delay |
| `make check-targets-lane`, `make check-targets-top`, `make check-power` | outline, utilization, channels, keep-out and SLVT share; MBIST against workload power with the drop scaled |
