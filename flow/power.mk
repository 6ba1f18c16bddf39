# Standard-cell power of a signoff run by class, unit, clock gate, clock
# tree and bus. POWER_SIGNOFF_DIR may name another run's output, which the
# split only reads.
POWER_SIGNOFF_DIR ?= $(SIGNOFF_OUT)
POWER_SPLIT_OUT ?= build/power/split.txt
POWER_NETLIST = $(basename $(POWER_SPLIT_OUT))_netlist.txt

.PHONY: power-split
power-split:
	@mkdir -p $(dir $(POWER_SPLIT_OUT))
	@POWER_DB='$(POWER_SIGNOFF_DIR)/layout/final.odb' POWER_NETLIST='$(POWER_NETLIST)' \
	  openroad -no_init -no_splash -exit -threads 4 scripts/power_netlist.tcl > $(basename $(POWER_NETLIST)).log 2>&1 \
	  || { tail -20 $(basename $(POWER_NETLIST)).log; exit 1; }
	@$(PYTHON_EXE) scripts/power_split.py $(POWER_SIGNOFF_DIR) $(POWER_NETLIST) --out $(POWER_SPLIT_OUT)

# The split stops on a broken copy of the same run's inputs
.PHONY: power-split-fault
power-split-fault: power-split
	@bash tests/power_split/run.sh $(POWER_SIGNOFF_DIR) $(POWER_NETLIST) $(dir $(POWER_SPLIT_OUT))fault

# Estimate on a flow database with the activity of a signoff run, to judge
# a change at the clock tree or global route before routing it
POWER_ESTIMATE_DB ?= $(RESULTS_DIR)/4_2_cts_repair.odb
POWER_ESTIMATE_ACTIVITY ?= $(SIGNOFF_OUT)/activity/activity.tcl
POWER_ESTIMATE_PARASITICS ?= placement
POWER_ESTIMATE_SPEF ?=
POWER_ESTIMATE_TABLE ?= build/power/estimate.tsv
# TT for the workload's power, SS for leakage beside the SLVT share
POWER_ESTIMATE_CORNER ?= TT
.PHONY: power-estimate
power-estimate:
	@mkdir -p $(dir $(POWER_ESTIMATE_TABLE))
	@test -f $(POWER_ESTIMATE_DB) -a -f $(POWER_ESTIMATE_ACTIVITY) \
	  || { echo "power-estimate needs $(POWER_ESTIMATE_DB) and $(POWER_ESTIMATE_ACTIVITY)"; exit 1; }
	@$(STAGE_ENV) $(BACK_END_ENV) POWER_ESTIMATE_DB='$(POWER_ESTIMATE_DB)' \
	  POWER_ESTIMATE_ACTIVITY='$(POWER_ESTIMATE_ACTIVITY)' \
	  POWER_ESTIMATE_PARASITICS='$(POWER_ESTIMATE_PARASITICS)' POWER_ESTIMATE_SPEF='$(POWER_ESTIMATE_SPEF)' \
	  POWER_ESTIMATE_TABLE='$(POWER_ESTIMATE_TABLE)' \
	  POWER_ESTIMATE_LIBERTY='$(strip $(call liberty,$(POWER_ESTIMATE_CORNER)))' \
	  $(OPENROAD) scripts/power_estimate.tcl > $(POWER_ESTIMATE_TABLE:.tsv=.log) 2>&1 \
	  || { tail -20 $(POWER_ESTIMATE_TABLE:.tsv=.log); exit 1; }
	@grep -E '^(Clock pins|Standard cells)' $(POWER_ESTIMATE_TABLE:.tsv=.log)
