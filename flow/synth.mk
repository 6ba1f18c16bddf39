# Synthesis through OpenROAD-flow-scripts, included by the top Makefile

SYNTH_WORK := $(CURDIR)/build/flow
SYNTH_RESULTS := $(SYNTH_WORK)/results/asap7/warp_engine/base
SYNTH_NETLIST := $(SYNTH_WORK)/results/1_synth.v

# The platform sets DONT_USE_CELLS itself, so our list must come from the
# command line. Yosys would map every flop to DFFHQx4, which has no scan
# twin. Without it the flops are DFFHQN, which the scan step swaps for SDFH.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

SYNTH_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(SYNTH_WORK) \
	DONT_USE_CELLS='$(SYNTH_DONT_USE)'

.PHONY: synth
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(wildcard rtl/*.v) constraints/synth.sdc flow/config.mk flow/synth.mk
	@test -n "$(FLOW_HOME)" || { echo "FLOW_HOME is not set"; exit 1; }
	mkdir -p $(SYNTH_WORK)
	$(SYNTH_ORFS) clean_synth
	$(SYNTH_ORFS) synth > $(SYNTH_WORK)/synth.log 2>&1 || { tail -40 $(SYNTH_WORK)/synth.log; exit 1; }
	cp $(SYNTH_RESULTS)/1_synth.odb $(SYNTH_RESULTS)/1_synth.sdc $(SYNTH_WORK)/results/
	cp $(SYNTH_RESULTS)/1_2_yosys.v $@
