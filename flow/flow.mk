FLOW_THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad

# the platform sets DONT_USE_CELLS and MAKE_TRACKS with '=', so both must come
# from the command line. DFFHQx4 has no scan twin, and SDF* stays usable so that
# the resizer can size the scan flops that replace DFFHQN after the floorplan.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*
FLOW_TRACKS = $(CURDIR)/flow/common/tracks.tcl

LANE_WORK = $(CURDIR)/build/gso_lane
LANE_RESULTS = $(LANE_WORK)/results/asap7/gso_lane/base
LANE_LOGS = $(LANE_WORK)/logs/asap7/gso_lane/base
LANE_CONFIG = flow/gso_lane/config.mk
# the lane's stages run at a pinned thread count of their own, so that they
# repeat exactly; its detailed route and ECO at a larger one (at 4 threads the
# channel trial's detailed route took 131 minutes)
LANE_THREADS = 4
LANE_ROUTE_THREADS = 10
LANE_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(LANE_CONFIG) WORK_HOME=$(LANE_WORK) \
  NUM_CORES=$(LANE_THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)' MAKE_TRACKS=$(FLOW_TRACKS)
LANE_RTL = $(shell python3 -c 'import glob, json; print(" ".join(f for p in json.load(open("designs/gso_lane.json"))["files"] for f in sorted(glob.glob(p))))')
LANE_PLACED_ODB = $(LANE_WORK)/global_place.odb

TOP_WORK = $(CURDIR)/build/gso_top
TOP_RESULTS = $(TOP_WORK)/results/asap7/gso_top/base
TOP_LOGS = $(TOP_WORK)/logs/asap7/gso_top/base
TOP_CONFIG = flow/gso_top/config.mk
TOP_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) \
  NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)' MAKE_TRACKS=$(FLOW_TRACKS)
TOP_RTL = $(shell python3 -c 'import glob, json; print(" ".join(f for p in json.load(open("design.json"))["files"] for f in sorted(glob.glob(p))))')
TOP_SYNTH_V = $(TOP_RESULTS)/1_synth.v

.PHONY: lane-synth lane-floorplan lane-place lane-global-place lane-cts lane-global-route lane-route lane-final lane-eco lane-abstract ci-lane-place
.PHONY: top-eco top-timing top-synth top-floorplan top-place top-global-place top-cts top-global-route top-route top-final check-floorplan check-floorplan-top

# settings of one stage, renewed only when that part of config.mk changes, so
# that a change restarts the flow from its own stage
define stage_settings
@mkdir -p $(dir $@)
@awk -v section="# $(subst _, ,$*)" '/^# /{keep = ($$0 == section)} keep' $< > $@.new
@cmp -s $@.new $@ || mv $@.new $@
@rm -f $@.new
endef

build/gso_lane/%.settings: flow/gso_lane/config.mk FORCE
	$(stage_settings)

build/gso_top/%.settings: flow/gso_top/config.mk FORCE
	$(stage_settings)

.PHONY: FORCE
FORCE:

# lane
# stages past synthesis run as ORFS do- targets, so that only these rules decide
# what is rebuilt and ORFS never synthesizes again behind them
LANE_SETTINGS = build/gso_lane/sources.settings build/gso_lane/corners.settings

$(LANE_WORK)/synth.odb: $(LANE_RTL) constraints/gso_lane.sdc flow/gso_lane/setup.tcl \
    $(LANE_SETTINGS) build/gso_lane/synthesis.settings
	$(LANE_ORFS) clean_synth
	$(LANE_ORFS) synth
	cp $(LANE_RESULTS)/1_2_yosys.v $(LANE_RESULTS)/1_synth.v
	cp $(LANE_RESULTS)/1_synth.odb $@

$(LANE_RESULTS)/2_1_floorplan.odb: $(LANE_WORK)/synth.odb build/gso_lane/floorplan.settings \
    flow/gso_lane/floorplan.tcl flow/gso_lane/pins.tcl flow/common/pins.tcl flow/common/scan_swap.tcl \
    flow/common/tracks.tcl
	$(LANE_ORFS) clean_floorplan
	$(LANE_ORFS) do-2_1_floorplan

$(LANE_RESULTS)/2_2_floorplan_macro.odb: $(LANE_RESULTS)/2_1_floorplan.odb flow/gso_lane/macros.tcl
	$(LANE_ORFS) do-2_2_floorplan_macro

$(LANE_RESULTS)/2_3_floorplan_tapcell.odb: $(LANE_RESULTS)/2_2_floorplan_macro.odb
	$(LANE_ORFS) do-2_3_floorplan_tapcell

$(LANE_RESULTS)/2_4_floorplan_pdn.odb: $(LANE_RESULTS)/2_3_floorplan_tapcell.odb flow/gso_lane/pdn.tcl
	$(LANE_ORFS) do-2_4_floorplan_pdn

$(LANE_WORK)/floorplan.odb: $(LANE_RESULTS)/2_4_floorplan_pdn.odb
	$(LANE_ORFS) do-2_floorplan do-2_floorplan.sdc
	cp $(LANE_RESULTS)/2_floorplan.odb $@

$(LANE_WORK)/global_place.odb: $(LANE_WORK)/floorplan.odb build/gso_lane/placement.settings \
    flow/common/scan_stitch.tcl
	$(LANE_ORFS) clean_place
	$(LANE_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $(LANE_RESULTS)/3_3_place_gp.odb $@

$(LANE_WORK)/place.odb: $(LANE_WORK)/global_place.odb flow/common/connect.tcl flow/common/report_place.tcl
	$(LANE_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	cp $(LANE_RESULTS)/3_place.odb $@
	$(LANE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/report_place.tcl RUN_LOG_NAME_STEM=3_report >/dev/null
	grep -h "^place report" $(LANE_LOGS)/3_report.log

$(LANE_WORK)/cts.odb: $(LANE_WORK)/place.odb flow/gso_lane/clock.tcl build/gso_lane/clock_tree_and_repair.settings
	$(LANE_ORFS) do-4_1_cts do-4_cts
	cp $(LANE_RESULTS)/4_cts.odb $@
	REPORT_STAGE=4_cts $(LANE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/report_place.tcl RUN_LOG_NAME_STEM=4_report >/dev/null
	grep -h "^4_cts report" $(LANE_LOGS)/4_report.log

# timing views one corner a session: with several corners loaded, every view
# would get the slow corner's clock-to-output
LANE_VIEWS = $(LANE_WORK)/views
LANE_ABSTRACT_SOURCE ?= 6_final
LANE_FINAL_VARIANT ?= eco
LANE_FINAL_RESULTS = $(LANE_WORK)/results/asap7/gso_lane/$(LANE_FINAL_VARIANT)
LANE_FINAL_LOGS = $(LANE_WORK)/logs/asap7/gso_lane/$(LANE_FINAL_VARIANT)

LANE_VIEW_FILES = gso_lane.lef gso_lane_slow.lib gso_lane_fast.lib gso_lane_typical.lib \
  gso_lane_slow.latency gso_lane_fast.latency gso_lane_typical.latency \
  $(if $(filter 6_final,$(LANE_ABSTRACT_SOURCE)),gso_lane.gds)

# views are written to a staging folder and copied only where they changed, so
# that the top restarts only from the stages that read a changed view
$(LANE_VIEWS)/views.stamp: $(LANE_FINAL_RESULTS)/$(LANE_ABSTRACT_SOURCE).odb flow/common/abstract.tcl \
    constraints/gso_lane.sdc $(if $(filter 6_final,$(LANE_ABSTRACT_SOURCE)),$(LANE_FINAL_RESULTS)/6_final.gds)
	rm -rf $(LANE_WORK)/views.new
	for corner in slow fast typical; do \
	  ABSTRACT_SOURCE=$(LANE_ABSTRACT_SOURCE) VIEWS_DIR=$(LANE_WORK)/views.new \
	    FLOW_SDC_FILE=$(CURDIR)/constraints/gso_lane.sdc \
	    $(LANE_ORFS) FLOW_VARIANT=$(LANE_FINAL_VARIANT) run CORNERS=$$corner \
	    RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner >/dev/null || exit 1; \
	  grep -h "^abstract:" $(LANE_FINAL_LOGS)/abstract_$$corner.log || exit 1; \
	done
	$(if $(filter 6_final,$(LANE_ABSTRACT_SOURCE)),cp $(LANE_FINAL_RESULTS)/6_final.gds $(LANE_WORK)/views.new/gso_lane.gds)
	mkdir -p $(LANE_VIEWS)
	for file in $(LANE_VIEW_FILES); do \
	  cmp -s $(LANE_WORK)/views.new/$$file $(LANE_VIEWS)/$$file || cp $(LANE_WORK)/views.new/$$file $(LANE_VIEWS)/$$file; \
	done
	touch $@

$(addprefix $(LANE_VIEWS)/,$(LANE_VIEW_FILES)): $(LANE_VIEWS)/views.stamp
	@test -f $@

lane-synth: $(LANE_WORK)/synth.odb
lane-floorplan: $(LANE_WORK)/floorplan.odb
lane-global-place: $(LANE_WORK)/global_place.odb
lane-place: $(LANE_WORK)/place.odb
lane-cts: $(LANE_WORK)/cts.odb

# global route: overflow and timing with global-route parasitics, judged before
# any detailed routing
$(LANE_WORK)/grt.odb: $(LANE_WORK)/cts.odb
	$(LANE_ORFS) do-5_1_grt
	cp $(LANE_RESULTS)/5_1_grt.odb $@
	grep -h -A1 -E "Total|report_(tns|wns|worst_slack)" $(LANE_LOGS)/5_1_grt.log | grep -v "^--"

lane-global-route: $(LANE_WORK)/grt.odb

# detailed route, fill cells, metal fill, final report and GDS
$(LANE_WORK)/route.odb: $(LANE_WORK)/grt.odb
	$(LANE_ORFS) NUM_CORES=$(LANE_ROUTE_THREADS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(LANE_RESULTS)/5_route.odb $@
	grep -h -E "Total number of violations|viol" $(LANE_LOGS)/5_2_route.log | tail -3

$(LANE_RESULTS)/6_final.odb: $(LANE_WORK)/route.odb
	$(LANE_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(LANE_RESULTS)/6_final.gds: $(LANE_RESULTS)/6_final.odb
	$(LANE_ORFS) do-gds

# ECO on the routed lane: the last setup and hold misses are repaired with
# only new and resized cells moving, their nets routed again
LANE_ECO_RESULTS = $(LANE_WORK)/results/asap7/gso_lane/eco
# hold inside a block reads some picoseconds worse in flat timing than alone
# ('signoff help closing'), so the lane keeps a margin of 10 ps
LANE_ECO_HOLD_MARGIN = 10
LANE_ECO_LOGS = $(LANE_WORK)/logs/asap7/gso_lane/eco

$(LANE_ECO_RESULTS)/6_1_fill.odb: $(LANE_RESULTS)/6_final.odb flow/common/eco.tcl constraints/gso_lane.sdc
	mkdir -p $(@D)
	cp $(LANE_RESULTS)/5_route.sdc $(@D)/5_route.sdc
	ECO_SOURCE_DIR=$(LANE_RESULTS) FLOW_SDC_FILE=$(CURDIR)/constraints/gso_lane.sdc \
	  ECO_SETUP_MARGIN=5 ECO_HOLD_MARGIN=$(LANE_ECO_HOLD_MARGIN) \
	  $(LANE_ORFS) NUM_CORES=$(LANE_ROUTE_THREADS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=6_eco >/dev/null
	grep -h -E "^eco:|worst slack" $(LANE_ECO_LOGS)/6_eco.log

# the views read the final database, so it has a rule of its own: without it,
# make in a clean build folder finds no rule for it
$(LANE_ECO_RESULTS)/6_final.odb: $(LANE_ECO_RESULTS)/6_1_fill.odb
	$(LANE_ORFS) FLOW_VARIANT=eco do-6_final.sdc do-6_report

$(LANE_ECO_RESULTS)/6_final.gds: $(LANE_ECO_RESULTS)/6_final.odb
	$(LANE_ORFS) FLOW_VARIANT=eco do-gds

lane-route: $(LANE_WORK)/route.odb
lane-final: $(LANE_RESULTS)/6_final.gds
lane-eco: $(LANE_ECO_RESULTS)/6_final.gds
lane-abstract: $(LANE_VIEWS)/views.stamp

# CI: global placement, then the flow's own checks on it
ci-lane-place: $(LANE_WORK)/global_place.odb
	-DESIGN_ODB=$< FLOW_SDC_FILE=$(CURDIR)/constraints/gso_lane.sdc \
	  $(LANE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks >/dev/null
	@grep -h "^ci check" $(LANE_LOGS)/ci_checks.log
	@! grep -E "^ci check.*FAIL|(port|pin|cell|instance|net|clock) '.*' not found|no valid objects" $(LANE_LOGS)/ci_checks.log
	@grep -q "^ci check: done" $(LANE_LOGS)/ci_checks.log

check-floorplan: $(LANE_PLACED_ODB)
	DESIGN_ODB=$< FLOW_CONFIG=$(LANE_CONFIG) $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl </dev/null

# top
TOP_SETTINGS = build/gso_top/sources.settings build/gso_top/corners.settings
TOP_TIMING_VIEWS = $(LANE_VIEWS)/gso_lane_slow.lib $(LANE_VIEWS)/gso_lane_fast.lib \
  $(LANE_VIEWS)/gso_lane_slow.latency $(LANE_VIEWS)/gso_lane_fast.latency

# the top's netlist needs no lane views, so that CI can judge it early
$(TOP_RESULTS)/1_synth.v: $(TOP_RTL) constraints/gso_top.sdc flow/gso_top/synth.tcl $(TOP_SETTINGS) \
    build/gso_top/synthesis.settings
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) do-yosys-canonicalize do-yosys
	cp $(TOP_RESULTS)/1_2_yosys.v $@

$(TOP_WORK)/synth.odb: $(TOP_RESULTS)/1_synth.v flow/gso_top/setup.tcl $(LANE_VIEWS)/gso_lane.lef
	$(TOP_ORFS) do-1_synth
	cp $(TOP_RESULTS)/1_synth.odb $@

$(TOP_RESULTS)/2_1_floorplan.odb: $(TOP_WORK)/synth.odb build/gso_top/floorplan.settings \
    flow/gso_top/floorplan.tcl flow/gso_top/pins.tcl flow/common/pins.tcl flow/common/scan_swap.tcl \
    flow/common/tracks.tcl
	$(TOP_ORFS) clean_floorplan
	$(TOP_ORFS) do-2_1_floorplan

$(TOP_RESULTS)/2_2_floorplan_macro.odb: $(TOP_RESULTS)/2_1_floorplan.odb flow/gso_top/macros.tcl
	$(TOP_ORFS) do-2_2_floorplan_macro

$(TOP_RESULTS)/2_3_floorplan_tapcell.odb: $(TOP_RESULTS)/2_2_floorplan_macro.odb
	$(TOP_ORFS) do-2_3_floorplan_tapcell

$(TOP_RESULTS)/2_4_floorplan_pdn.odb: $(TOP_RESULTS)/2_3_floorplan_tapcell.odb flow/gso_top/pdn.tcl
	$(TOP_ORFS) do-2_4_floorplan_pdn

$(TOP_WORK)/floorplan.odb: $(TOP_RESULTS)/2_4_floorplan_pdn.odb
	$(TOP_ORFS) do-2_floorplan do-2_floorplan.sdc
	cp $(TOP_RESULTS)/2_floorplan.odb $@

$(TOP_WORK)/global_place.odb: $(TOP_WORK)/floorplan.odb build/gso_top/placement.settings flow/gso_top/scan.tcl \
    flow/common/clock_root.tcl
	$(TOP_ORFS) clean_place
	$(TOP_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $(TOP_RESULTS)/3_3_place_gp.odb $@

$(TOP_WORK)/place.odb: $(TOP_WORK)/global_place.odb flow/common/connect.tcl flow/common/report_place.tcl
	$(TOP_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	cp $(TOP_RESULTS)/3_place.odb $@
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/report_place.tcl RUN_LOG_NAME_STEM=3_report >/dev/null
	grep -h "^place report" $(TOP_LOGS)/3_report.log

$(TOP_WORK)/cts.odb: $(TOP_WORK)/place.odb flow/gso_top/clock_prepare.tcl flow/gso_top/clock.tcl \
    flow/gso_top/lane_balance.tcl flow/gso_top/clock_repeater.tcl flow/gso_top/scan_reorder.tcl \
    build/gso_top/clock_tree_and_repair.settings $(TOP_TIMING_VIEWS)
	$(TOP_ORFS) do-4_1_cts do-4_cts
	cp $(TOP_RESULTS)/4_cts.odb $@
	REPORT_STAGE=4_cts $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/report_place.tcl RUN_LOG_NAME_STEM=4_report >/dev/null
	grep -h "^4_cts report" $(TOP_LOGS)/4_report.log

$(TOP_WORK)/grt.odb: $(TOP_WORK)/cts.odb
	$(TOP_ORFS) do-5_1_grt
	cp $(TOP_RESULTS)/5_1_grt.odb $@
	grep -h -A1 -E "Total|report_(tns|wns|worst_slack)" $(TOP_LOGS)/5_1_grt.log | grep -v "^--"

# the router's result depends on its thread count: the top's detailed route
# runs at a pinned count of its own
TOP_ROUTE_THREADS = 11
$(TOP_WORK)/route.odb: $(TOP_WORK)/grt.odb build/gso_top/detailed_route.settings
	$(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_THREADS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(TOP_RESULTS)/5_route.odb $@
	grep -h -E "Total number of violations|viol" $(TOP_LOGS)/5_2_route.log | tail -3

$(TOP_RESULTS)/6_final.odb: $(TOP_WORK)/route.odb
	$(TOP_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.odb $(LANE_VIEWS)/gso_lane.gds
	$(TOP_ORFS) do-gds

# ECO on the routed top, as at the lane, on its extracted layout: clock pins
# over the slew limit moved to a nearer leaf (flow/gso_top/clock_fix.tcl), the lanes'
# clock chains balanced again (flow/gso_top/eco_lane_clock.tcl), scan chain
# heads on late leaves moved down their chains
# (flow/gso_top/eco_scan_heads.tcl), then slew and capacitance with a 20%
# margin under the flow's dont-use list, setup and hold. The SDC is read
# after the SPEF, as in sign-off. The base route runs to no violations, so
# that the ECO reads finished wires; the ECO then routes every signal net
# again from its guides (ECO_REROUTE_ALL), because routing only the nets of
# new, resized or moved cells and their row neighbours stopped on a pin of an
# unchanged flop without an access point and ended with 417 violations after
# 64 rounds (runs/gso_top_hold_recovery.rst).
# The hold margin is the sign-off target (+5 ps) and the gap measured
# between this view and sign-off's on release 1.0's layout: 0.7 ps with both
# corners loaded against one, plus 1.3 ps for the new wires of the nets
# routed again (runs/gso_top_hold_recovery.rst).
TOP_REPORTS = $(TOP_WORK)/reports/asap7/gso_top/base
TOP_ECO_RESULTS = $(TOP_WORK)/results/asap7/gso_top/eco
TOP_ECO_LOGS = $(TOP_WORK)/logs/asap7/gso_top/eco
TOP_ECO_HOOKS = $(addprefix $(CURDIR)/flow/gso_top/,clock_fix.tcl eco_lane_clock.tcl eco_scan_heads.tcl)

$(TOP_ECO_RESULTS)/6_1_fill.odb: $(TOP_RESULTS)/6_final.odb flow/common/eco.tcl $(TOP_ECO_HOOKS) \
    flow/gso_top/lane_balance.tcl flow/common/clock_root.tcl constraints/gso_top.sdc $(TOP_TIMING_VIEWS)
	mkdir -p $(@D)
	cp $(TOP_RESULTS)/5_route.sdc $(@D)/5_route.sdc
	ECO_SOURCE_DIR=$(TOP_RESULTS) FLOW_SDC_FILE=$(CURDIR)/constraints/gso_top.sdc \
	  ECO_DONT_USE='$(FLOW_DONT_USE)' ECO_DESIGN_MARGIN=20 ECO_SETUP_MARGIN=10 ECO_HOLD_MARGIN=7 \
	  ECO_DRC_REPORT=$(TOP_REPORTS)/5_route_drc.rpt ECO_PRE_TCL="$(TOP_ECO_HOOKS)" \
	  ECO_SCAN_PORT_BUFFERS=0 ECO_SDC_AFTER_SPEF=1 ECO_REROUTE_ALL=1 ECO_ROUTE_END_ITER=12 \
	  $(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_THREADS) FLOW_VARIANT=eco run \
	  RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=6_eco >/dev/null
	grep -h -E "^eco:|^clock (fix|repeater|balance)|^scan heads|worst slack" $(TOP_ECO_LOGS)/6_eco.log

$(TOP_ECO_RESULTS)/6_final.odb: $(TOP_ECO_RESULTS)/6_1_fill.odb
	$(TOP_ORFS) FLOW_VARIANT=eco do-6_final.sdc do-6_report

$(TOP_ECO_RESULTS)/6_final.gds: $(TOP_ECO_RESULTS)/6_final.odb $(LANE_VIEWS)/gso_lane.gds
	$(TOP_ORFS) FLOW_VARIANT=eco do-gds

# Route repair after the ECO (flow/common/route_fix.tcl and route_fix.py): in
# make signoff 4 the ECO's reroute ended its 12 rounds with one M2 spacing
# violation, the same in its last six rounds, where ct_data[404] climbs to
# u_lane3's pin on the last M3 track before the lane and the VIA23 at the
# riser's foot lands 13 nm from the lane's edge (runs/make_signoff_4.rst).
# Routing again with M2 barred around the marker, which reroutes every net
# from its guides, left 85 violations. This stage moves such a riser to the
# nearest free M3 track, by wire edits alone; a route with no violation is
# copied, and a violation of any other form stops the stage.
TOP_FIX_RESULTS = $(TOP_WORK)/results/asap7/gso_top/eco_fix
TOP_FIX_LOGS = $(TOP_WORK)/logs/asap7/gso_top/eco_fix

$(TOP_FIX_RESULTS)/6_1_fill.odb: $(TOP_ECO_RESULTS)/6_1_fill.odb flow/common/route_fix.tcl flow/common/route_fix.py
	mkdir -p $(@D)
	cp $(TOP_ECO_RESULTS)/5_route.sdc $(TOP_ECO_RESULTS)/6_1_fill.sdc $(@D)/
	ROUTE_FIX_SOURCE_DIR=$(TOP_ECO_RESULTS) ROUTE_FIX_REPORT=$(TOP_WORK)/reports/asap7/gso_top/eco/6_eco_drc.rpt \
	  ROUTE_FIX_SCRIPT=$(CURDIR)/flow/common/route_fix.py \
	  $(TOP_ORFS) FLOW_VARIANT=eco_fix run RUN_SCRIPT=$(CURDIR)/flow/common/route_fix.tcl RUN_LOG_NAME_STEM=6_route_fix >/dev/null
	grep -h "^route fix" $(TOP_FIX_LOGS)/6_route_fix.log

$(TOP_FIX_RESULTS)/6_final.odb: $(TOP_FIX_RESULTS)/6_1_fill.odb
	$(TOP_ORFS) FLOW_VARIANT=eco_fix do-6_final.sdc do-6_report

# One routed round: the clock repeaters stand from the tree stage on, so the
# base route's extraction already carries their wires. The round's full
# reroute leaves a few pins over the slew limit and a few setup misses on
# long nets (in the rebuild, two slew pins on nets to two lanes and
# out_tready into the egress skid buffer, runs/gso_top_rebuild.rst); a last
# stage mends them with no metal change, by swapping cells to a faster
# threshold flavor of the same outline and pins (flow/common/vt_swap.tcl),
# with a setup margin of 15 ps for sign-off's extraction, which read the
# out_tready path 5 ps slower than the flow. Each lane's clock chain first
# gets faster flavors while the lane stands too long after the top registers
# that face it at the slow corner, within a hold margin on the lane's outputs
# (flow/gso_top/vt_lane_clock.tcl, design review C24), and a chain head still
# clocked too early gets a slower leaf buffer (flow/gso_top/vt_scan_heads.tcl).
TOP_FINAL_VARIANT = eco_vt
TOP_VT_HOOKS = $(addprefix $(CURDIR)/flow/gso_top/,vt_lane_clock.tcl vt_scan_heads.tcl)
TOP_FINAL_RESULTS = $(TOP_WORK)/results/asap7/gso_top/$(TOP_FINAL_VARIANT)
TOP_FINAL_LOGS = $(TOP_WORK)/logs/asap7/gso_top/$(TOP_FINAL_VARIANT)

$(TOP_FINAL_RESULTS)/6_1_fill.odb: $(TOP_FIX_RESULTS)/6_final.odb flow/common/vt_swap.tcl $(TOP_VT_HOOKS) \
    flow/gso_top/lane_balance.tcl flow/common/clock_root.tcl constraints/gso_top.sdc $(TOP_TIMING_VIEWS)
	mkdir -p $(@D)
	cp $(TOP_FIX_RESULTS)/5_route.sdc $(@D)/5_route.sdc
	cp $(TOP_FIX_RESULTS)/6_1_fill.sdc $(@D)/6_1_fill.sdc
	ECO_SOURCE_DIR=$(TOP_FIX_RESULTS) FLOW_SDC_FILE=$(CURDIR)/constraints/gso_top.sdc \
	  ECO_SLEW_MARGIN=10 ECO_SETUP_MARGIN=15 ECO_HOLD_MARGIN=5 ECO_SWAP_LIMIT=200 \
	  ECO_VT_HOOKS="$(TOP_VT_HOOKS)" \
	  $(TOP_ORFS) FLOW_VARIANT=$(TOP_FINAL_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/common/vt_swap.tcl \
	  RUN_LOG_NAME_STEM=6_vt_swap >/dev/null
	grep -h "^vt swap" $(TOP_FINAL_LOGS)/6_vt_swap.log

$(TOP_FINAL_RESULTS)/6_final.odb: $(TOP_FINAL_RESULTS)/6_1_fill.odb
	$(TOP_ORFS) FLOW_VARIANT=$(TOP_FINAL_VARIANT) do-6_final.sdc do-6_report

$(TOP_FINAL_RESULTS)/6_final.gds: $(TOP_FINAL_RESULTS)/6_final.odb $(LANE_VIEWS)/gso_lane.gds
	$(TOP_ORFS) FLOW_VARIANT=$(TOP_FINAL_VARIANT) do-gds


top-eco: $(TOP_FINAL_RESULTS)/6_final.gds

top-synth: $(TOP_RESULTS)/1_synth.v
top-floorplan: $(TOP_WORK)/floorplan.odb
top-global-place: $(TOP_WORK)/global_place.odb
top-place: $(TOP_WORK)/place.odb
top-cts: $(TOP_WORK)/cts.odb
top-global-route: $(TOP_WORK)/grt.odb
top-route: $(TOP_WORK)/route.odb
top-final: $(TOP_RESULTS)/6_final.gds

check-floorplan-top: $(TOP_WORK)/place.odb
	DESIGN_ODB=$< FLOW_CONFIG=$(TOP_CONFIG) $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl </dev/null

# hand-off views of both levels: GDS, LEF, Liberty per corner, netlist, SPEF,
# one SDC per mode and the pin order. The kit has one extraction model
# (rcx_patterns.rules, one process corner), so each level has one SPEF, the
# flow's final extraction. Sign-off extracts again after setting the via
# resistances, but the flow's layer setup (the kit's setRC.tcl) has already
# written the same values for V1 to V8 into the database, and V9 carries no
# signal, so both extractions are the same file apart from its date.
HANDOFF = $(CURDIR)/build/handoff
HANDOFF_CHECK = $(HANDOFF)/check
HANDOFF_MODES = func shift capture mbist
HANDOFF_CORNERS = SS FF
STA ?= sta

# The recipes below are the hand-off: each of them also depends on this file,
# so that a change of what the hand-off writes rebuilds it (make signoff 2
# kept the lane's hand-off of make signoff 1, with one SPEF, after the recipe
# had changed to one SPEF per corner).

# liberty per corner
# the kit's Liberty with the clock-gate condition taken out, as in flat timing
# and sign-off, and at the top the lane's view of the same corner
HANDOFF_KIT_LIBERTY = import pathlib, sys; sys.path[0:0] = ["scripts"]; import flat_timing; \
  print(*flat_timing.kit_liberty(pathlib.Path(sys.argv[1]), sys.argv[2]))
$(HANDOFF_CHECK)/liberty/gso_lane_%.list: scripts/flat_timing.py flow/flow.mk
	mkdir -p $(@D)
	python3 -c '$(HANDOFF_KIT_LIBERTY)' $(HANDOFF_CHECK) $* > $@

HANDOFF_VIEW_SS = slow
HANDOFF_VIEW_FF = fast
$(HANDOFF_CHECK)/liberty/gso_top_%.list: $(HANDOFF_CHECK)/liberty/gso_lane_%.list $(TOP_TIMING_VIEWS)
	echo $$(cat $<) $(LANE_VIEWS)/gso_lane_$(HANDOFF_VIEW_$*).lib > $@

# make would delete the lists as intermediate files after each run, and the
# next run would then write every SDC again
.SECONDARY: $(foreach level,gso_lane gso_top,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECK)/liberty/$(level)_$(corner).list))

# netlist and SPEF
$(HANDOFF)/gso_lane/gso_lane.v: $(LANE_FINAL_RESULTS)/6_final.odb flow/flow.mk
	mkdir -p $(@D)
	cp $(LANE_FINAL_RESULTS)/6_final.v $@

$(HANDOFF)/gso_lane/gso_lane.spef: $(LANE_FINAL_RESULTS)/6_final.odb flow/flow.mk
	mkdir -p $(@D)
	cp $(LANE_FINAL_RESULTS)/6_final.spef $@

$(HANDOFF)/gso_top/gso_top.v: $(TOP_FINAL_RESULTS)/6_final.odb flow/flow.mk
	mkdir -p $(@D)
	cp $(TOP_FINAL_RESULTS)/6_final.v $@

$(HANDOFF)/gso_top/gso_top.spef: $(TOP_FINAL_RESULTS)/6_final.odb flow/flow.mk
	mkdir -p $(@D)
	cp $(TOP_FINAL_RESULTS)/6_final.spef $@

# SDC per mode
# The constraints are read on the final layout as sign-off reads them, but
# with both corners in one session, so that one file serves both, and
# write_sdc writes what the timer holds. The session's worst slacks go to the
# check folder for the read-back.
define handoff_sdc
	mkdir -p $(@D) $(HANDOFF_CHECK)
	HANDOFF_DESIGN=$(1) HANDOFF_MODE=$* HANDOFF_CORNERS='$(HANDOFF_CORNERS)' \
	  $(foreach corner,$(HANDOFF_CORNERS),HANDOFF_LIBERTY_$(corner)=$(HANDOFF_CHECK)/liberty/$(1)_$(corner).list) \
	  HANDOFF_ODB=$(2)/6_final.odb HANDOFF_SPEF=$(HANDOFF)/$(1)/$(1).spef HANDOFF_CONSTRAINTS=$(CURDIR)/constraints/$(1).sdc \
	  HANDOFF_FIGURES=$(HANDOFF_CHECK)/$(1)_$*.written HANDOFF_OUT=$@ \
	  $(OPENROAD) -no_init -no_splash -threads 1 -exit scripts/handoff_sdc.tcl > $(HANDOFF_CHECK)/$(1)_$*.log 2>&1 \
	  || { tail -5 $(HANDOFF_CHECK)/$(1)_$*.log; rm -f $@; exit 1; }
	grep -h "^handoff sdc:" $(HANDOFF_CHECK)/$(1)_$*.log
endef

$(HANDOFF)/gso_lane/gso_lane_%.sdc: $(LANE_FINAL_RESULTS)/6_final.odb $(HANDOFF)/gso_lane/gso_lane.spef \
    constraints/gso_lane.sdc scripts/handoff_sdc.tcl \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECK)/liberty/gso_lane_$(corner).list) flow/flow.mk
	$(call handoff_sdc,gso_lane,$(LANE_FINAL_RESULTS))

$(HANDOFF)/gso_top/gso_top_%.sdc: $(TOP_FINAL_RESULTS)/6_final.odb $(HANDOFF)/gso_top/gso_top.spef \
    constraints/gso_top.sdc scripts/handoff_sdc.tcl \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECK)/liberty/gso_top_$(corner).list) flow/flow.mk
	$(call handoff_sdc,gso_top,$(TOP_FINAL_RESULTS))

# read-back check
# Each written SDC is read into sta with the hand-off's netlist and SPEF, one
# corner a session, and must read without a message and give the writing
# session's worst setup and hold within 1 ps.
define handoff_check
	rm -f $@
	for corner in $(HANDOFF_CORNERS); do \
	  log=$(HANDOFF_CHECK)/$(1)_$*_$$corner.check.log; \
	  HANDOFF_DESIGN=$(1) HANDOFF_CORNER=$$corner HANDOFF_SDC=$< HANDOFF_FIGURES=$(HANDOFF_CHECK)/$(1)_$*.written \
	    HANDOFF_LIBERTY=$(HANDOFF_CHECK)/liberty/$(1)_$$corner.list \
	    HANDOFF_NETLIST=$(HANDOFF)/$(1)/$(1).v HANDOFF_SPEF=$(HANDOFF)/$(1)/$(1).spef \
	    $(STA) -no_init -no_splash -threads 1 -exit scripts/check_sdc.tcl > $$log 2>&1; \
	  grep -h "^check sdc:" $$log || tail -5 $$log; \
	  grep -q "^check sdc: .* pass$$" $$log || exit 1; \
	  grep -h "^check sdc:" $$log >> $@.new; \
	done
	mv $@.new $@
endef

$(HANDOFF_CHECK)/gso_lane_%.check: $(HANDOFF)/gso_lane/gso_lane_%.sdc $(HANDOFF)/gso_lane/gso_lane.v \
    $(HANDOFF)/gso_lane/gso_lane.spef scripts/check_sdc.tcl flow/flow.mk
	$(call handoff_check,gso_lane)

$(HANDOFF_CHECK)/gso_top_%.check: $(HANDOFF)/gso_top/gso_top_%.sdc $(HANDOFF)/gso_top/gso_top.v \
    $(HANDOFF)/gso_top/gso_top.spef scripts/check_sdc.tcl flow/flow.mk
	$(call handoff_check,gso_top)

# the earlier hand-off's files are removed: the constraints as a Tcl program
# (NAME.sdc) and one SPEF per corner
HANDOFF_OLD = $(1).sdc $(1)_slow.spef $(1)_fast.spef $(1)_typical.spef

$(HANDOFF)/gso_lane/handoff.stamp: $(LANE_VIEWS)/views.stamp $(LANE_FINAL_RESULTS)/6_final.gds flow/common/pin_order.tcl \
    $(HANDOFF)/gso_lane/gso_lane.v $(HANDOFF)/gso_lane/gso_lane.spef \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/gso_lane/gso_lane_$(mode).sdc $(HANDOFF_CHECK)/gso_lane_$(mode).check) \
    flow/flow.mk
	mkdir -p $(@D)
	cp $(addprefix $(LANE_VIEWS)/,$(LANE_VIEW_FILES)) $(@D)
	rm -f $(addprefix $(@D)/,$(call HANDOFF_OLD,gso_lane))
	PIN_ORDER_FILE=$(@D)/gso_lane_pins.csv $(LANE_ORFS) FLOW_VARIANT=$(LANE_FINAL_VARIANT) \
	  run RUN_SCRIPT=$(CURDIR)/flow/common/pin_order.tcl RUN_LOG_NAME_STEM=pin_order >/dev/null
	grep -h "^pin order:" $(LANE_FINAL_LOGS)/pin_order.log
	touch $@

$(HANDOFF)/gso_top/handoff.stamp: $(TOP_FINAL_RESULTS)/6_final.gds flow/common/abstract.tcl flow/common/pin_order.tcl \
    constraints/gso_top.sdc $(HANDOFF)/gso_top/gso_top.v $(HANDOFF)/gso_top/gso_top.spef \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/gso_top/gso_top_$(mode).sdc $(HANDOFF_CHECK)/gso_top_$(mode).check) \
    flow/flow.mk
	mkdir -p $(@D)
	for corner in slow fast typical; do \
	  ABSTRACT_SOURCE=6_final VIEWS_DIR=$(@D) FLOW_SDC_FILE=$(CURDIR)/constraints/gso_top.sdc \
	    $(TOP_ORFS) FLOW_VARIANT=$(TOP_FINAL_VARIANT) run CORNERS=$$corner RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl \
	    RUN_LOG_NAME_STEM=abstract_$$corner >/dev/null || exit 1; \
	  grep -h "^abstract:" $(TOP_FINAL_LOGS)/abstract_$$corner.log || exit 1; \
	done
	cp $(TOP_FINAL_RESULTS)/6_final.gds $(@D)/gso_top.gds
	rm -f $(addprefix $(@D)/,$(call HANDOFF_OLD,gso_top))
	PIN_ORDER_FILE=$(@D)/gso_top_pins.csv $(TOP_ORFS) FLOW_VARIANT=$(TOP_FINAL_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/common/pin_order.tcl \
	  RUN_LOG_NAME_STEM=pin_order >/dev/null
	grep -h "^pin order:" $(TOP_FINAL_LOGS)/pin_order.log
	touch $@

.PHONY: handoff
handoff: $(HANDOFF)/gso_lane/handoff.stamp $(HANDOFF)/gso_top/handoff.stamp

# hold buffer census of the final top, by inserting stage and endpoint group
# (runs/gso_top_hold_recovery.rst): the names present after the tree stage,
# global route, detailed route and the ECO, then each buffer's group
HOLD_CENSUS = $(TOP_WORK)/hold_census
HOLD_STAGES = tree:$(TOP_RESULTS)/4_cts.odb global_route:$(TOP_RESULTS)/5_1_grt.odb \
  route:$(TOP_RESULTS)/6_final.odb eco:$(TOP_ECO_RESULTS)/6_final.odb

.PHONY: hold-census
# a report of the layout that stands, which it never rebuilds
hold-census:
	@for entry in $(HOLD_STAGES); do \
	  test -f $${entry#*:} || { echo "hold census: $${entry#*:} not found"; exit 1; }; \
	done
	mkdir -p $(HOLD_CENSUS)
	for entry in $(HOLD_STAGES); do \
	  LIST_FILE=$(HOLD_CENSUS)/$${entry%%:*}.txt DESIGN_ODB=$${entry#*:} \
	    $(OPENROAD) -no_init -exit scripts/hold_buffers.tcl >/dev/null || exit 1; \
	done
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 LANE_LIB=$(LANE_VIEWS)/gso_lane_fast.lib DESIGN_ODB=$(TOP_FINAL_RESULTS)/6_final.odb \
	  STAGE_LISTS="$(foreach entry,$(HOLD_STAGES),$(firstword $(subst :, ,$(entry))) $(HOLD_CENSUS)/$(firstword $(subst :, ,$(entry))).txt)" \
	  CENSUS_FILE=$(HOLD_CENSUS)/census.tsv $(OPENROAD) -no_init -exit scripts/hold_buffers.tcl > $(HOLD_CENSUS)/census.log
	python3 scripts/hold_census.py $(HOLD_CENSUS)/census.tsv | column -t -s "$$(printf '\t')"

# the flow's last timing report, one corner and one mode a session, read as
# sign-off reads them (flow/common/timing_report.tcl); on release 1.0's layout
# it gave sign-off's worst setup at SS and hold at FF in each path group
# (runs/gso_top_hold_recovery.rst)
TOP_TIMING_DIR = $(TOP_WORK)/reports/asap7/gso_top/$(TOP_FINAL_VARIANT)
TOP_TIMING_REPORTS = $(foreach mode,func shift capture mbist,$(foreach corner,SS FF,$(TOP_TIMING_DIR)/timing_$(mode)_$(corner).log))

$(TOP_TIMING_DIR)/timing_%.log: $(TOP_FINAL_RESULTS)/6_final.odb flow/common/timing_report.tcl constraints/gso_top.sdc \
    $(HANDOFF_CHECK)/liberty/gso_top_SS.list $(HANDOFF_CHECK)/liberty/gso_top_FF.list
	mkdir -p $(@D)
	REPORT_LIBERTY=$(HANDOFF_CHECK)/liberty/gso_top_$(word 2,$(subst _, ,$*)).list \
	  REPORT_ODB=$(TOP_FINAL_RESULTS)/6_final.odb REPORT_SPEF=$(TOP_FINAL_RESULTS)/6_final.spef \
	  REPORT_SDC=$(CURDIR)/constraints/gso_top.sdc SIGNOFF_MODE=$(word 1,$(subst _, ,$*)) \
	  REPORT_CORNER=$(word 2,$(subst _, ,$*)) REPORT_FILE=$(TOP_TIMING_DIR)/timing_$*.rpt \
	  $(OPENROAD) -no_init -no_splash -threads 1 -exit flow/common/timing_report.tcl > $@.new 2>&1 || { tail -5 $@.new; exit 1; }
	mv $@.new $@
	grep -h "^timing report" $@

top-timing: $(TOP_TIMING_REPORTS)
