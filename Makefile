# Modbury-SST build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

FLOW_DIR ?= build/flow
LANES ?= $(shell sed -n 's/.*parameter int LANES = \([0-9]*\);.*/\1/p' rtl/modbury_pkg.sv)
THREADS := 4
ROUTE_THREADS := 8
# Detailed routing is most of the run and scales with threads; the machine
# has 15 cores, and the rest is left to a sign-off run beside it
DRT_THREADS := 12
export FLOW_DIR LANES
export OMP_NUM_THREADS := $(THREADS)

YOSYS ?= yosys
OPENROAD ?= openroad
SIGNOFF ?= signoff
PYTHON ?= python3

COMMON := flow/common.tcl
RTL := $(sort $(wildcard rtl/*.sv))
SDC := $(sort $(wildcard constraints/*.sdc))

.PHONY: synth floorplan scan pdn place cts grt grt-trial route eco final check-place check-place-fault early ci signoff-ci signoff model-test FORCE

synth: $(FLOW_DIR)/synth.v
floorplan: $(FLOW_DIR)/floorplan.odb
scan: $(FLOW_DIR)/scan.odb
pdn: $(FLOW_DIR)/pdn.odb
place: $(FLOW_DIR)/place.odb $(FLOW_DIR)/timing_place_func.summary $(FLOW_DIR)/timing_place_mbist.summary $(FLOW_DIR)/place.png
cts: $(FLOW_DIR)/cts.odb $(FLOW_DIR)/timing_cts_func.summary $(FLOW_DIR)/timing_cts_mbist.summary $(FLOW_DIR)/timing_cts_shift.summary
grt: $(FLOW_DIR)/grt.odb
route: $(FLOW_DIR)/drt.odb
eco: $(FLOW_DIR)/eco.odb
final: $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.png

# Record a stage's inputs by content
# The stamp is rewritten only when the content changes, so a stage reruns
# only when something it reads is different, not merely newer. Of the
# settings, only the sections that the stage reads count.
SECTIONS := Design|Kit views|Synthesis|Floorplan|Routing layers and tracks|Pins|Power grid|Placement|Clock tree|Routing|Wire parasitics|ECO
define stamp
@mkdir -p $(FLOW_DIR)
@{ echo "LANES=$(LANES)"; sha256sum $(1); \
  awk '/^# ($(SECTIONS))$$/ { keep = ($$0 ~ /^# (Design|Kit views|$(2))$$/) } keep' flow/settings.tcl | sha256sum; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $(basename $@)): inputs changed"; fi
endef

# Run one stage and log its time
define run_stage
@echo "== $(1)"
@start=$$(date +%s); \
  $(2) > $(FLOW_DIR)/$(1).log 2>&1 || { tail -30 $(FLOW_DIR)/$(1).log; exit 1; }; \
  echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(FLOW_DIR)/times.rpt
endef

OPENROAD_RUN = $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS)

# Synthesis
$(FLOW_DIR)/synth.inputs: FORCE
	$(call stamp,flow/synth.tcl $(RTL),Synthesis)

$(FLOW_DIR)/synth.v: $(FLOW_DIR)/synth.inputs
	$(call run_stage,synth,$(YOSYS) -c flow/synth.tcl)
	@cat $(FLOW_DIR)/synth_units.rpt

# Floorplan
$(FLOW_DIR)/floorplan.inputs: FORCE | $(FLOW_DIR)/synth.v
	$(call stamp,$(FLOW_DIR)/synth.v flow/floorplan.tcl $(COMMON),Floorplan|Routing layers and tracks|Pins)

$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/floorplan.inputs
	$(call run_stage,floorplan,$(OPENROAD_RUN) flow/floorplan.tcl)

# Scan flops
$(FLOW_DIR)/scan.inputs: FORCE | $(FLOW_DIR)/floorplan.odb
	$(call stamp,$(FLOW_DIR)/floorplan.odb flow/scan.tcl $(COMMON),Design)

$(FLOW_DIR)/scan.odb: $(FLOW_DIR)/scan.inputs
	$(call run_stage,scan,$(OPENROAD_RUN) flow/scan.tcl)

# Power grid
$(FLOW_DIR)/pdn.inputs: FORCE | $(FLOW_DIR)/scan.odb
	$(call stamp,$(FLOW_DIR)/scan.odb flow/pdn.tcl $(COMMON),Power grid)

$(FLOW_DIR)/pdn.odb: $(FLOW_DIR)/pdn.inputs
	$(call run_stage,pdn,$(OPENROAD_RUN) flow/pdn.tcl)

# Placement
$(FLOW_DIR)/place.inputs: FORCE | $(FLOW_DIR)/pdn.odb
	$(call stamp,$(FLOW_DIR)/pdn.odb flow/place.tcl flow/scan_chains.tcl $(COMMON) $(SDC),Placement|Routing layers and tracks|Wire parasitics)

$(FLOW_DIR)/place.odb: $(FLOW_DIR)/place.inputs
	$(call run_stage,place,$(OPENROAD_RUN) flow/place.tcl)
	@cat $(FLOW_DIR)/place_area.rpt

# Clock tree, with setup and hold repair in the BIST mode, then hold in shift
$(FLOW_DIR)/cts.inputs: FORCE | $(FLOW_DIR)/place.odb
	$(call stamp,$(FLOW_DIR)/place.odb flow/cts.tcl flow/cts_repair.tcl flow/cts_shift.tcl flow/clock_gates.tcl $(COMMON) $(SDC),Clock tree|Wire parasitics)

$(FLOW_DIR)/cts.odb: $(FLOW_DIR)/cts.inputs
	$(call run_stage,cts,$(OPENROAD_RUN) flow/cts.tcl)
	$(call run_stage,cts_repair,$(OPENROAD_RUN) flow/cts_repair.tcl)
	$(call run_stage,cts_shift,$(OPENROAD_RUN) flow/cts_shift.tcl)

# Global routing, setup repair and hold repair in the BIST mode, then hold
# repair in shift, antenna diodes and fill
$(FLOW_DIR)/grt.inputs: FORCE | $(FLOW_DIR)/cts.odb
	$(call stamp,$(FLOW_DIR)/cts.odb flow/grt.tcl flow/grt_shift.tcl $(COMMON) $(SDC),Clock tree|Routing|Wire parasitics)

$(FLOW_DIR)/grt.odb: $(FLOW_DIR)/grt.inputs
	$(call run_stage,grt,STAGE_THREADS=$(ROUTE_THREADS) $(OPENROAD) -no_init -no_splash -exit -threads $(ROUTE_THREADS) flow/grt.tcl)
	$(call run_stage,grt_shift,STAGE_THREADS=$(ROUTE_THREADS) $(OPENROAD) -no_init -no_splash -exit -threads $(ROUTE_THREADS) flow/grt_shift.tcl)

# Global routing trial of the placed design, to judge a floorplan in minutes
grt-trial: $(FLOW_DIR)/place.odb
	$(call run_stage,grt_trial,STAGE_THREADS=$(ROUTE_THREADS) $(OPENROAD) -no_init -no_splash -exit -threads $(ROUTE_THREADS) flow/grt_trial.tcl)
	@grep -A10 'Final congestion report' $(FLOW_DIR)/grt_trial.log
	@if [ -s $(FLOW_DIR)/grt_trial_congestion.rpt ]; then $(PYTHON) scripts/congestion_map.py $(FLOW_DIR)/grt_trial_congestion.rpt; fi

# Detailed routing
$(FLOW_DIR)/drt.inputs: FORCE | $(FLOW_DIR)/grt.odb
	$(call stamp,$(FLOW_DIR)/grt.odb flow/drt.tcl $(COMMON),Routing)

$(FLOW_DIR)/drt.odb: $(FLOW_DIR)/drt.inputs
	$(call run_stage,drt,STAGE_THREADS=$(DRT_THREADS) $(OPENROAD) -no_init -no_splash -exit -threads $(DRT_THREADS) flow/drt.tcl)

# Timing repair on the extracted layout in the BIST, functional and shift
# modes, then the layout routed again from its global routes
$(FLOW_DIR)/eco.inputs: FORCE | $(FLOW_DIR)/drt.odb
	$(call stamp,$(FLOW_DIR)/drt.odb flow/eco_hold.tcl flow/merge_spef.py flow/hold_repair.tcl flow/eco_route.tcl flow/clock_gates.tcl $(COMMON) $(SDC),Clock tree|Routing|Wire parasitics|ECO)

$(FLOW_DIR)/eco.odb: $(FLOW_DIR)/eco.inputs
	$(call run_stage,eco_mbist,MODE=mbist ECO_IN=drt ECO_OUT=eco_mbist $(OPENROAD_RUN) flow/eco_hold.tcl)
	$(call run_stage,eco_func,MODE=func ECO_IN=eco_mbist ECO_OUT=eco_func $(OPENROAD_RUN) flow/eco_hold.tcl)
	$(call run_stage,eco_shift,MODE=shift ECO_IN=eco_func ECO_OUT=eco_shift $(OPENROAD_RUN) flow/eco_hold.tcl)
	$(call run_stage,eco_route,STAGE_THREADS=$(DRT_THREADS) $(OPENROAD) -no_init -no_splash -exit -threads $(DRT_THREADS) flow/eco_route.tcl)

# Final database, DEF and netlist
# The final database is the ECO's: timing repair on the extracted layout,
# then the whole layout routed again from its global routes
# (runs/fourth_pass.rst).
$(FLOW_DIR)/final.odb: $(FLOW_DIR)/eco.odb flow/final.tcl
	$(call run_stage,final,FINAL_FROM=eco $(OPENROAD_RUN) flow/final.tcl)

$(FLOW_DIR)/final.def $(FLOW_DIR)/final.v: $(FLOW_DIR)/final.odb

# Timing of a stage at the slow and fast corners
$(FLOW_DIR)/timing_place_%.summary: $(FLOW_DIR)/place.odb $(SDC) $(COMMON) flow/timing.tcl
	$(call run_stage,timing_place_$*,STAGE=place MODE=$* $(OPENROAD_RUN) flow/timing.tcl)

$(FLOW_DIR)/timing_cts_%.summary: $(FLOW_DIR)/cts.odb $(SDC) $(COMMON) flow/timing.tcl
	$(call run_stage,timing_cts_$*,STAGE=cts MODE=$* $(OPENROAD_RUN) flow/timing.tcl)

# Layout pictures, drawn off screen
$(FLOW_DIR)/%.png: $(FLOW_DIR)/%.odb flow/image.tcl
	$(call run_stage,image_$*,STAGE=$* RESOLUTION=2 QT_QPA_PLATFORM=offscreen $(OPENROAD_RUN) flow/image.tcl)

# Checks of the placed design
check-place: $(FLOW_DIR)/place.odb
	PLACED_ODB=$(FLOW_DIR)/place.odb $(OPENROAD_RUN) scripts/check_placement.tcl

# Show that the check fails on a flipped macro
check-place-fault: $(FLOW_DIR)/place.odb
	@if PLACED_ODB=$(FLOW_DIR)/place.odb FAULT=flip_macro $(OPENROAD_RUN) scripts/check_placement.tcl; then \
	  echo "the placement check passed a flipped macro"; exit 1; \
	else \
	  echo "the placement check failed on a flipped macro, as it must"; \
	fi

early: $(FLOW_DIR)/place.odb
	$(SIGNOFF) run signoff/modbury_sst.toml --early $(FLOW_DIR)/place.odb --out $(FLOW_DIR)/signoff-early

signoff-ci:
	$(SIGNOFF) run signoff/modbury_sst.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(FLOW_DIR)/signoff-ci

# Reference model tests
model-test:
	$(PYTHON) -m pytest -q tests/model

ci: model-test signoff-ci place early check-place check-place-fault

# Checks of the project's own
-include mk/*.mk

# Whole sign-off, from the sources to GDS: the sign-off command and the
# project's own checks on the final database, which fails when either fails.
# The checks that need no sign-off report run beside the command; the BIST
# figures, the current density and the crossing endpoints' capture hold read
# its reports after it.
# SIGNOFF_FLAGS passes options such as --record
SIGNOFF_FLAGS ?=
SIGNOFF_DIR := build/signoff/modbury_sst
OWN_CHECKS := check-scan check-reset check-clock-tree check-utilization check-clock-gates check-power-ratios
OWN_REPORT_CHECKS := check-bist check-current-density check-capture-hold
signoff: final $(FLOW_DIR)/final.gds
	@mkdir -p $(PHYSICAL_DIR)
	@status=0; failed=$(PHYSICAL_DIR)/own_checks.failed; rm -f $$failed; \
	  ( for check in $(OWN_CHECKS); do echo "== $$check"; \
	      $(MAKE) --no-print-directory $$check || echo $$check >> $$failed; done ) \
	    > $(PHYSICAL_DIR)/own_checks.log 2>&1 & own=$$!; \
	  $(SIGNOFF) run signoff/modbury_sst.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	  wait $$own || { echo "OWN CHECKS FAIL: the checks' loop stopped"; status=1; }; \
	  grep -E '^== |CHECK (PASS|FAIL)|^PASS|^FAIL|Error' $(PHYSICAL_DIR)/own_checks.log || true; \
	  for check in $(OWN_REPORT_CHECKS); do echo "== $$check"; \
	    $(MAKE) --no-print-directory $$check IR_DIR=$(SIGNOFF_DIR)/ir \
	      CAPTURE_SPEF=$(SIGNOFF_DIR)/parasitics/fast_1p32V_m40C.spef \
	      BIST_TIMING=$(SIGNOFF_DIR)/timing/mbist/slow_1p08V_125C || echo $$check >> $$failed; done; \
	  if [ -s $$failed ]; then echo "OWN CHECKS FAIL: $$(tr '\n' ' ' < $$failed)(logs in $(PHYSICAL_DIR))"; status=1; fi; \
	  if [ $$status = 0 ]; then echo "SIGNOFF AND OWN CHECKS PASS"; else echo "SIGNOFF OR OWN CHECKS FAIL"; fi; \
	  exit $$status
