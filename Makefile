SHELL := /bin/bash
export TMPDIR := /tmp
THREADS ?= 8

.PHONY: ci function-top function-lane early-top early-lane model unit model-check

-include flow/flow.mk
include scripts/checks.mk
-include scripts/timing.mk
-include scripts/targets.mk

# function checks on the RTL at both levels
function-top:
	signoff run signoff/gso_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_gso_top -j $(THREADS)

function-lane:
	signoff run signoff/gso_lane.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_gso_lane -j $(THREADS)

# constraints and taps before routing
early-lane: ci-lane-place
	signoff run signoff/gso_lane.toml --early $(LANE_PLACED_ODB) -j $(THREADS)

early-top: top-synth
	signoff run signoff/gso_top.toml --early $(TOP_SYNTH_V) -j $(THREADS)

# protocol models, outside CI
model:
	$(MAKE) -C murphi model

unit:
	$(MAKE) -C tb/unit unit

model-check:
	python3 model/check_model.py

ci: function-top function-lane model-check early-lane check-floorplan early-top

# every level to GDS, then sign-off at the lane and the top and the project's
# own checks; every step runs, and the target fails at the end if one failed.
# The lane's sign-off runs beside the top's build, and the checks that read
# only the final layouts beside the top's sign-off; flat timing, the clock
# check and the power check read both sign-off runs and come last.
LANE_SIGNOFF_THREADS ?= 4
LAYOUT_CHECKS = top-timing scan-shift-lane scan-shift-top fourstate fourstate-gates mbist-sim check-targets-lane check-targets-top
RUN_CHECKS = flat-timing clock-check check-power

.PHONY: signoff signoff-lane signoff-top layout-checks
signoff-lane: $(LANE_FINAL_RESULTS)/6_final.gds
	signoff run signoff/gso_lane.toml --record -j $(LANE_SIGNOFF_THREADS)

signoff-top: $(TOP_FINAL_RESULTS)/6_final.gds
	signoff run signoff/gso_top.toml --record -j $(THREADS)

layout-checks:
	@failed=""; \
	for step in $(LAYOUT_CHECKS); do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "layout checks: failed:$$failed"; exit 1; fi

signoff:
	@failed=""; \
	$(MAKE) --no-print-directory lane-abstract || failed="$$failed lane-abstract"; \
	$(MAKE) --no-print-directory -k -j2 signoff-lane handoff || failed="$$failed signoff-lane/handoff"; \
	$(MAKE) --no-print-directory -k -j2 signoff-top layout-checks || failed="$$failed signoff-top/layout-checks"; \
	for step in $(RUN_CHECKS); do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"
