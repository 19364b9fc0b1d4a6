# Physical verification checks

PHYSICAL_DIR ?= build/physical
PHYSICAL_ODB ?= $(FLOW_DIR)/final.odb
PHYSICAL_SPEF ?=
RCX_RULES ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
PHYSICAL_OPENROAD = $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS)

.PHONY: check-physical check-physical-fault \
  check-clock-tree check-clock-tree-fault check-utilization check-utilization-fault \
  check-clock-gates check-clock-gates-fault check-current-density check-current-density-fault \
  check-current-density-case check-power-ratios check-power-ratios-fault check-power-units-fault physical-ir ir-summary integration-facts \
  integration-signoff integration-signoff-fault check-capture-hold check-capture-hold-fault

# Run a check that must fail, and require its own failure line
# $(1) command, $(2) text of the expected failure, $(3) the fault in words
define expect_failure
@mkdir -p $(PHYSICAL_DIR)
@log=$(PHYSICAL_DIR)/$@.log; \
  if $(1) > $$log 2>&1; then \
    tail -5 $$log; echo "$@ FAIL: the check passed $(3)"; exit 1; \
  elif grep -q -e '$(2)' $$log; then \
    grep -e '^Fault' -e '$(2)' $$log | tail -3; echo "$@ PASS: the check failed on $(3), as it must"; \
  else \
    tail -20 $$log; echo "$@ FAIL: the check failed on $(3), but not with '$(2)'"; exit 1; \
  fi
endef

# Clock insertion delay at the slow corner and port register skew
check-clock-tree:
	PHYSICAL_ODB=$(PHYSICAL_ODB) PHYSICAL_SPEF=$(PHYSICAL_SPEF) RCX_RULES=$(RCX_RULES) \
	  $(PHYSICAL_OPENROAD) scripts/physical/clock_tree.tcl

check-clock-tree-fault:
	$(call expect_failure,PHYSICAL_ODB=$(PHYSICAL_ODB) PHYSICAL_SPEF=$(PHYSICAL_SPEF) RCX_RULES=$(RCX_RULES) FAULT=slow_tree \
	  $(PHYSICAL_OPENROAD) scripts/physical/clock_tree.tcl,CLOCK TREE CHECK FAIL: .*insertion,a clock tree of delay cells)

# Hold at the 108 ingress crossing endpoints in shift mode, on sign-off's
# parasitics of the final database (CAPTURE_SPEF) at the fast corner
CAPTURE_SPEF ?= build/signoff/modbury_sst/parasitics/fast_1p32V_m40C.spef
CAPTURE_CORNER ?= fast
check-capture-hold:
	PHYSICAL_ODB=$(PHYSICAL_ODB) CAPTURE_SPEF=$(CAPTURE_SPEF) CAPTURE_CORNER=$(CAPTURE_CORNER) \
	  $(PHYSICAL_OPENROAD) scripts/physical/capture_hold.tcl

check-capture-hold-fault:
	$(call expect_failure,PHYSICAL_ODB=$(PHYSICAL_ODB) CAPTURE_SPEF=$(CAPTURE_SPEF) CAPTURE_CORNER=$(CAPTURE_CORNER) FAULT=slow_data \
	  $(PHYSICAL_OPENROAD) scripts/physical/capture_hold.tcl,CAPTURE HOLD CHECK FAIL: .* miss hold,5 ns required into every crossing endpoint)

# Cells and macros over the core
check-utilization:
	PHYSICAL_ODB=$(PHYSICAL_ODB) $(PHYSICAL_OPENROAD) scripts/physical/utilization.tcl

check-utilization-fault:
	$(call expect_failure,PHYSICAL_ODB=$(PHYSICAL_ODB) FAULT=half_core \
	  $(PHYSICAL_OPENROAD) scripts/physical/utilization.tcl,UTILIZATION CHECK FAIL: .* above,a core of half its height)

# Flip-flops behind a clock gate
check-clock-gates:
	PHYSICAL_ODB=$(PHYSICAL_ODB) $(PHYSICAL_OPENROAD) scripts/physical/clock_gates.tcl

check-clock-gates-fault:
	$(call expect_failure,PHYSICAL_ODB=$(PHYSICAL_ODB) FAULT=bypass_gates \
	  $(PHYSICAL_OPENROAD) scripts/physical/clock_gates.tcl,CLOCK GATE CHECK FAIL: .* below,clock gates bypassed)

# Netlist and parasitics of the database, kept apart for each database name
PHYSICAL_EXTRACT = $(PHYSICAL_DIR)/extract/$(basename $(notdir $(PHYSICAL_ODB)))
POWER_NETLIST ?= $(PHYSICAL_EXTRACT)/netlist.v
POWER_SPEF ?= $(PHYSICAL_EXTRACT)/netlist.spef
POWER_RUN_DIR ?= $(PHYSICAL_DIR)/power-$(basename $(notdir $(PHYSICAL_ODB)))

# Extract again only when the database or the script is newer
# The database is no prerequisite, so that a check never starts the flow.
define extract_if_stale
@[ -f $(PHYSICAL_ODB) ] || { echo "POWER RATIO CHECK FAIL: no database $(PHYSICAL_ODB)"; exit 1; }
@spef=$(PHYSICAL_EXTRACT)/netlist.spef; \
  if [ ! -f $$spef ] || [ ! -f $(PHYSICAL_EXTRACT)/netlist.v ] || [ $(PHYSICAL_ODB) -nt $$spef ] || [ scripts/physical/extract.tcl -nt $$spef ]; then \
    echo "== extract $(PHYSICAL_ODB)"; \
    PHYSICAL_ODB=$(PHYSICAL_ODB) EXTRACT_DIR=$(PHYSICAL_EXTRACT) RCX_RULES=$(RCX_RULES) \
      $(PHYSICAL_OPENROAD) scripts/physical/extract.tcl > $(PHYSICAL_DIR)/extract.log 2>&1 \
      || { tail -20 $(PHYSICAL_DIR)/extract.log; echo "POWER RATIO CHECK FAIL: extraction"; exit 1; }; \
  else \
    echo "== $(PHYSICAL_EXTRACT) is newer than $(PHYSICAL_ODB)"; \
  fi
endef

# Idle and tracking power against acquisition on the extracted netlist
check-power-ratios:
	@mkdir -p $(PHYSICAL_DIR)
	$(if $(filter $(PHYSICAL_EXTRACT)/%,$(POWER_NETLIST) $(POWER_SPEF)),$(extract_if_stale))
	NETLIST=$(POWER_NETLIST) SPEF=$(POWER_SPEF) POWER_DIR=$(abspath $(POWER_RUN_DIR)) scripts/power_estimate.sh
	$(PYTHON) scripts/physical/power_ratios.py $(POWER_RUN_DIR)

# Plant idle power equal to acquisition in a copy of the reports
check-power-ratios-fault:
	@rm -rf $(PHYSICAL_DIR)/power-fault && mkdir -p $(PHYSICAL_DIR)/power-fault
	@for workload in acquisition tracking idle; do \
	  cp $(POWER_RUN_DIR)/$$workload.power.log $(PHYSICAL_DIR)/power-fault/ || exit 1; done
	@cp $(POWER_RUN_DIR)/acquisition.power.log $(PHYSICAL_DIR)/power-fault/idle.power.log
	$(call expect_failure,$(PYTHON) scripts/physical/power_ratios.py $(PHYSICAL_DIR)/power-fault,POWER RATIO CHECK FAIL: idle [0-9.]*% of acquisition,idle power equal to acquisition)

# Add 1 mW to the first unit row of acquisition in a copy of the reports
check-power-units-fault:
	@rm -rf $(PHYSICAL_DIR)/power-units-fault && mkdir -p $(PHYSICAL_DIR)/power-units-fault
	@for workload in acquisition tracking idle; do \
	  cp $(POWER_RUN_DIR)/$$workload.power.log $(PHYSICAL_DIR)/power-units-fault/ || exit 1; done
	@awk '/^unit / && !done { $$4 = sprintf("%.4f", $$4 + 1); done = 1 } { print } END { exit !done }' \
	  $(POWER_RUN_DIR)/acquisition.power.log > $(PHYSICAL_DIR)/power-units-fault/acquisition.power.log \
	  || { echo "$@ FAIL: no unit row in $(POWER_RUN_DIR)/acquisition.power.log"; exit 1; }
	$(call expect_failure,$(PYTHON) scripts/physical/power_ratios.py $(PHYSICAL_DIR)/power-units-fault,POWER RATIO CHECK FAIL: acquisition unit rows,a unit row 1 mW too high)

# Supply current density against the technology LEF
IR_DIR ?= $(PHYSICAL_DIR)/signoff/ir
SUPPLY_GEOMETRY ?= $(PHYSICAL_DIR)/geometry/$(basename $(notdir $(PHYSICAL_ODB))).tsv
TECH_LEF ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
SUPPLY_CASE := tests/cases/supply_em

define geometry_if_stale
@[ -f $(PHYSICAL_ODB) ] || { echo "CURRENT DENSITY CHECK FAIL: no database $(PHYSICAL_ODB)"; exit 1; }
@mkdir -p $(dir $(SUPPLY_GEOMETRY))
@if [ ! -f $(SUPPLY_GEOMETRY) ] || [ $(PHYSICAL_ODB) -nt $(SUPPLY_GEOMETRY) ] || [ scripts/physical/supply_geometry.tcl -nt $(SUPPLY_GEOMETRY) ]; then \
  echo "== supply geometry of $(PHYSICAL_ODB)"; \
  PHYSICAL_ODB=$(PHYSICAL_ODB) GEOMETRY=$(SUPPLY_GEOMETRY) $(PHYSICAL_OPENROAD) scripts/physical/supply_geometry.tcl \
    > $(SUPPLY_GEOMETRY).log 2>&1 || { tail -20 $(SUPPLY_GEOMETRY).log; echo "CURRENT DENSITY CHECK FAIL: supply geometry"; exit 1; }; \
fi
endef

check-current-density:
	$(if $(filter $(PHYSICAL_DIR)/geometry/%,$(SUPPLY_GEOMETRY)),$(geometry_if_stale))
	$(PYTHON) scripts/physical/current_density.py --ir $(IR_DIR) --geometry $(SUPPLY_GEOMETRY) --lef $(TECH_LEF)

# The hand-made grid, and a copy of it with one rail segment at 100 times its current
check-current-density-case:
	$(MAKE) --no-print-directory check-current-density IR_DIR=$(SUPPLY_CASE)/ir SUPPLY_GEOMETRY=$(SUPPLY_CASE)/geometry.tsv

check-current-density-fault:
	@rm -rf $(PHYSICAL_DIR)/current-fault && mkdir -p $(PHYSICAL_DIR)/current-fault
	@cp $(SUPPLY_CASE)/ir/*.current.csv $(PHYSICAL_DIR)/current-fault/
	@awk -F, -v OFS=, 'NR == 3 { $$7 = sprintf("%.3e", 100 * $$7) } 1' $(SUPPLY_CASE)/ir/VDD.current.csv \
	  > $(PHYSICAL_DIR)/current-fault/VDD.current.csv
	$(call expect_failure,$(PYTHON) scripts/physical/current_density.py --ir $(PHYSICAL_DIR)/current-fault \
	  --geometry $(SUPPLY_CASE)/geometry.tsv --lef $(TECH_LEF),CURRENT DENSITY CHECK FAIL: .* over their limit,a rail segment at 100 times its current)

# Drop analysis of the final layout by the sign-off tool, for its current files
physical-ir:
	@[ -f $(FLOW_DIR)/final.odb ] || { echo "no $(FLOW_DIR)/final.odb yet"; exit 1; }
	$(SIGNOFF) run signoff/modbury_sst.toml --only power,ir --out $(PHYSICAL_DIR)/signoff

# Static drop of each rail, from the last sign-off run's reports
ir-summary:
	$(PYTHON) scripts/physical/ir_summary.py build/signoff/modbury_sst

# Physical facts of the routed database for doc/integration.rst
# The database is no prerequisite, so that the facts never start the flow.
# The generator works on one thread, so the session is held to two.
FACTS_OUT ?= doc/integration_facts.rst

integration-facts:
	PHYSICAL_ODB=$(PHYSICAL_ODB) FACTS_OUT=$(FACTS_OUT) \
	  $(OPENROAD) -no_init -no_splash -exit -threads 2 scripts/physical/block_facts.tcl

# Sign-off's timing figures for doc/integration.rst (bus, bus clocking,
# reciprocal), from the last sign-off run's reports
SIGNOFF_OUT ?= build/signoff/modbury_sst
SIGNOFF_FIGURES ?= doc/integration_signoff.rst

integration-signoff:
	@[ -n "$(RUN_NAME)" ] || { echo "SIGNOFF FIGURES FAIL: give RUN_NAME"; exit 1; }
	$(PYTHON) scripts/physical/signoff_figures.py $(SIGNOFF_OUT) $(RUN_NAME) $(SIGNOFF_FIGURES)

# The same reports with one bus path taken out of the slow corner
integration-signoff-fault:
	@rm -rf $(PHYSICAL_DIR)/figures-fault && mkdir -p $(PHYSICAL_DIR)/figures-fault
	@for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do \
	  mkdir -p $(PHYSICAL_DIR)/figures-fault/timing/func/$$corner; \
	  cp $(SIGNOFF_OUT)/timing/func/$$corner/sta.tsv $(PHYSICAL_DIR)/figures-fault/timing/func/$$corner/ || exit 1; done
	@awk -F'\t' '!done && $$1 == "slack" && $$2 == "max" && $$7 ~ /^soft_in\[/ { done = 1; next } { print } END { exit !done }' \
	  $(SIGNOFF_OUT)/timing/func/slow_1p08V_125C/sta.tsv > $(PHYSICAL_DIR)/figures-fault/timing/func/slow_1p08V_125C/sta.tsv \
	  || { echo "$@ FAIL: no soft_in path in $(SIGNOFF_OUT)"; exit 1; }
	$(call expect_failure,$(PYTHON) scripts/physical/signoff_figures.py $(PHYSICAL_DIR)/figures-fault fault $(PHYSICAL_DIR)/figures-fault/out.rst,SIGNOFF FIGURES FAIL: .* setup paths for,one bus path missing)

# Every check, and every fault run
check-physical: check-clock-tree check-utilization check-clock-gates check-current-density check-power-ratios

check-physical-fault: check-clock-tree-fault check-utilization-fault check-clock-gates-fault check-current-density-fault \
  check-power-ratios-fault check-power-units-fault
