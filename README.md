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

The design is **not signed off**. Both levels are routed to GDS and have a
whole sign-off run on record. The lane's run (lane sign-off 2,
runs/gso_lane_signoff.rst) is open on its static drop alone; a rebuild of the
lane with no rows in the channel between its buffer SRAMs meets the drop share
(0.309% against 0.4%, runs/gso_lane_route.rst) but is not yet the lane's
layout. The top's run (top sign-off run 1, runs/gso_top_signoff.rst) passes
20 checks, timing among them in every mode at every corner, and fails grid,
lvs and ir (the first row's VSS M1 rails on the die's edge), routing (one
short at a lane pin), electrical (scan port buffers' slew), clocks (one
lockup latch's clock slew), equiv (the lanes' scan inputs, since fixed in the
configuration), rtl (registers of the RTL without a partner) and levels. A
second ECO round (make top-eco2) joins the first row to VSS and clears the
clock pin (grid, ir and clocks pass on it) but keeps the short, leaves 47 other pins over the slew limit and
misses capture hold by 2.8 ps at FF, so the first round stays the final
layout (runs/gso_top_route.rst). Every open item stands in signoff/pending. The RTL is frozen
at commit dbf1eed (Moroni-GSO specification, section RTL freeze).

The lane's layout above predates the lane flow at this commit: the flow now
holds the lane's outline (LANE_DIE_SIZE), lays M5 straps at 2.7 um, keeps the
rows 5 um from the buffer SRAMs' sides and keeps a 10 ps hold margin in the
ECO, so a rebuild from a clean checkout gives a different lane layout (the
trials are in runs/gso_lane_route.rst). The top's final layout is its first
ECO round's (make top-eco); its final report stopped at the VSS drop analysis
(the same first-row rails), and its GDS was streamed from its database.

![gso_top after its ECO (M8 and M9 hidden)](runs/gso_top_final.png)

The picture is run top ECO 1 (commit 9b4cfe8), drawn by scripts/layout_picture.py from
that run's DEF with LAYOUT_HIDE=M8,M9; KLayout did not take the lane's LEF
from the list (a dummy macro stands for each lane), so the lanes show as
their outlines and obstructions only.

## Targets and results

| target | required | measured | run, commit |
|---|---|---|---|
| record interval, 1,200-byte records | at most 200 cycles | 198 cycles | testbench +test=workload, lane sign-off 2 (dbf1eed) |
| March C- on all 14 macros | under 10,000 cycles | 2,567 cycles, pass per macro through the TAP; both levels' final netlists pass gatesim | testbench +test=mbist; lane sign-off 2 (dbf1eed), top sign-off 1 (8891a2e) |
| testbench, coverage, mutants | all runs pass, 90% lines and branches, mutant bars | pass at both levels, coverage in CI | `make function-top function-lane`, dbf1eed's RTL |
| setup at SS, 1.0 GHz, 5% OCV, 30 ps | slack at least 0 | lane +6.4 ps, top +20.1 ps (sign-off, every mode and corner) | lane sign-off 2 (dbf1eed), top sign-off 1 (8891a2e) |
| hold at SS and FF, 8 ps | slack at least 0 | lane +4.5 ps, top +1.4 ps (sign-off, every mode and corner) | same runs |
| SLVT share | at most 25% a level | lane 20.5% of cells (final layout); top 2.7% of cells (final layout) | `scripts/check_targets.tcl` on the lane of 1c373d8 and on run top ECO 1 (9b4cfe8) |
| static IR drop | at most 3% at 1.25 x the greater of workload and MBIST (lane 0.4%, top 2.0% at workload power) | lane 0.77% VDD, 0.64% VSS at 28.0 mW (open; the channel trial read 0.309% / 0.254%, not yet the lane's layout); top VDD 1.58% at 172.7 mW with sources at the bump pads, VSS not computed (its first-row rails are cut off); MBIST power lane 20.67 mW, top 146.17 mW, below workload at both; make check-power fails the lane (0.959% at 1.25 x against 0.5%) and cannot judge the top | lane sign-off 2, top sign-off 1, trial/lane_ch_ir, build/targets power runs (runs/gso_top_signoff.rst) |
| scan chains | at most 400 flops, within 10%, lockup latches | lane 16 chains of 239 to 240 flops; top 64 chains of 341 to 343 flops through the lanes, 130 lockup latches; the shift simulation passes all 64 on the final top with the final lane (chain 4 ends on u_dispatch.sb_size[4] after the ECO's scan fix); four-state gate-level run passes on the same netlists | `make scan-shift-lane`; scan_shift_sim.py and fourstate_sim.py on run top ECO 1 (runs/gso_top_signoff.rst) |
| flat timing across the hierarchy | slack at least 0 at every mode and corner | fails: setup -86.2 ps in func and mbist at SS (shift-only lockup-to-lane paths whose exception does not apply flat), hold -12.5 ps at SS and -22.0 ps at FF on top registers (not yet explained; cross-boundary paths pass at +5.2 ps); lanes 1 and 3 over the 50 ps port skew at their boundary (lanes clocked up to 85 ps early) | `make flat-timing` on lane sign-off 2 and top sign-off 1 (runs/gso_top_signoff.rst) |
| top outline | 3:2, channels at most 12 um | 375.840 x 250.560 um (1.500), channels 11.688 um at most | `scripts/check_targets.tcl` on the placed top and on run top route 1 (29 of 29 pass) |
| lane outline | near square, 52% | 112.752 x 119.340 um (1.058), 50.0% with macros | `scripts/check_targets.tcl` on the final lane |
| cells (estimate) | lane 24,000, top 12,000 | lane 34,846, top 26,504 at synthesis | runs/first_synthesis.rst, sign-off of the lane |
| sign-off (`signoff run`) | SIGNOFF PASS at both levels | lane: 25 checks pass, ir open; top: 20 checks pass, equiv, rtl, grid, routing, ir, lvs, clocks, electrical and levels fail | runs/gso_lane_signoff.rst, runs/gso_top_signoff.rst, runs/signoff.csv |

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
| `make lane-final`, `make lane-eco`, `make top-final`, `make top-eco`, `make top-eco2` | routing, fill, final report and GDS; the ECO on each level's routed database; the top's second ECO round |
| `make lane-abstract` | the lane's LEF and Liberty views, one corner a session |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF, SDC and pin order of both levels in build/handoff |
| `make signoff` | every level to GDS, `signoff run` at the lane and the top, and the project's own checks below |
| `make model` | the Murphi protocol models (outside CI) |
| `make fourstate`, `make fourstate-gates` | the four-state simulation on the RTL and on the final netlists of both levels |
| `make scan-shift-lane`, `make scan-shift-top` | scan shift simulation and chain targets on the final netlists |
| `make flat-timing`, `make clock-check` | flat timing of both levels from their sign-off netlists and SPEF, and port-register skew and the lanes' insertion delay |
| `make check-targets-lane`, `make check-targets-top`, `make check-power` | outline, utilization, channels, keep-out and SLVT share; MBIST against workload power with the drop scaled |
