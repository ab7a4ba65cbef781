TARGETS_WORK = $(CURDIR)/build/targets
LANE_TARGETS_ODB ?= $(LANE_FINAL_RESULTS)/6_final.odb
TOP_TARGETS_ODB ?= $(TOP_FINAL_RESULTS)/6_final.odb

.PHONY: check-targets-lane check-targets-top check-power

check-targets-lane: $(LANE_TARGETS_ODB)
	DESIGN_ODB=$< $(OPENROAD) -no_init -exit -threads 2 scripts/check_targets.tcl </dev/null

check-targets-top: $(TOP_TARGETS_ODB)
	DESIGN_ODB=$< $(OPENROAD) -no_init -exit -threads 2 scripts/check_targets.tcl </dev/null

# power with the MBIST run as workload, on the committed configurations. At the
# top each lane counts with its own MBIST power, not with its workload power.
$(TARGETS_WORK)/gso_lane_mbist.toml: signoff/gso_lane.toml
	mkdir -p $(@D)
	printf 'include = "signoff/gso_lane.toml"\n\n[power]\nworkload = "test=mbist"\nfrom_ns = "mbist_from_ns"\nto_ns = "mbist_to_ns"\n' > $@

$(TARGETS_WORK)/gso_lane_mbist/report.json: $(TARGETS_WORK)/gso_lane_mbist.toml $(LANE_FINAL_RESULTS)/6_final.odb
	signoff run $< --only power --out $(@D) -j 2 || { rm -f $@; exit 1; }

$(TARGETS_WORK)/gso_top_mbist.toml: signoff/gso_top.toml $(TARGETS_WORK)/gso_lane_mbist/report.json
	lane_mw=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' $(word 2,$^)) && \
	  printf 'include = "signoff/gso_top.toml"\n\n[power]\nworkload = "test=mbist"\nfrom_ns = "mbist_from_ns"\nto_ns = "mbist_to_ns"\nmacro_mw.gso_lane = %s\n' $$lane_mw > $@

$(TARGETS_WORK)/gso_top_mbist/report.json: $(TARGETS_WORK)/gso_top_mbist.toml $(TOP_FINAL_RESULTS)/6_final.odb
	signoff run $< --only power --out $(@D) -j 2 || { rm -f $@; exit 1; }

check-power: $(TARGETS_WORK)/gso_lane_mbist/report.json $(TARGETS_WORK)/gso_top_mbist/report.json
	python3 scripts/check_power.py \
	  --level build/signoff/gso_lane/report.json $(TARGETS_WORK)/gso_lane_mbist/report.json signoff/gso_lane.limits.toml \
	  --level build/signoff/gso_top/report.json $(TARGETS_WORK)/gso_top_mbist/report.json signoff/gso_top.limits.toml
