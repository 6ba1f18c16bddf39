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
