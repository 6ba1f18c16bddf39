# Warp engine build: synthesis, floorplan, power grid, scan and placement

SHELL := /bin/bash
.DELETE_ON_ERROR:

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
include flow/config.mk
include flow/synth.mk

BUILD_DIR := build/flow
RESULTS_DIR := $(BUILD_DIR)/results
LOG_DIR := $(BUILD_DIR)/logs
REPORT_DIR := $(BUILD_DIR)/reports
STAMP_DIR := $(BUILD_DIR)/stamps
SCRIPT_DIR := flow/scripts

NETLIST := $(SYNTH_NETLIST)
# The flow closes the layout at 1.0 GHz (func). TIMING_MODE=func_1g2 closes
# it in the mode of the 1.2 GHz grade, whose budgets are tighter than those
# of func in every path class but two: the paths from core_rst_n to
# refill_ready and flow_ready keep 186 and 228 ps there, against 170 and
# 220 ps in func. make signoff counts the grade's signoff run only when the
# layout closes func_1g2.
TIMING_MODE := func
SDC := constraints/$(TIMING_MODE).sdc

# Libraries of the threshold voltages that synthesis used
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
liberty = $(foreach vt,$(ASAP7_USE_VT), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
  $(ADDITIONAL_LIBS)
vt_tag = $(patsubst %VT,%,$(1))
PRIMARY_VT_TAG := $(call vt_tag,$(firstword $(ASAP7_USE_VT)))
LEF_FILES := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(ASAP7_USE_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef) \
  $(ADDITIONAL_LEFS)

# Floorplan
# Neighbouring SRAM pairs stand back to back, and the row keeps only its
# halos at the ends. With 3 um between pairs and 6 um end columns the row
# alone set the outline, at 34% in place of 46%.
CORE_UTILIZATION := 0.46
MACRO_HALO := 1.5
SRAM_CHANNEL := 8.0
SRAM_PAIR_GAP := 0.0
SRAM_ROW_END := 1.5
PLACE_SITE := asap7sc7p5t
TAP_CELL := TAPCELL_ASAP7_75t_$(PRIMARY_VT_TAG)

# Routing layers: signals on M2 to M7, M8 and M9 for the power mesh only
MIN_ROUTING_LAYER := M2
MIN_CLOCK_ROUTING_LAYER := M4
MAX_ROUTING_LAYER := M7
ROUTING_LAYER_ADJUSTMENT := 0.25

# Placement and repair
# DFFHQx4 has no scan twin, and SDFH and ICG cells are placed by our own
# scripts only.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
PLACE_DENSITY := 0.60
# The repairs before routing aim 10 ps above zero, since extraction read
# setup 26 ps below global route once the port hold delays stood beside
# their registers (run 009 study).
SETUP_SLACK_MARGIN := 10
SLVT_LIMIT := 0.28
# Drives the synchronous clears of core_rst_n apart from the two ready gates
RESET_BUFFER := BUFx16f_ASAP7_75t_$(PRIMARY_VT_TAG)

STAGE_ENV = PLATFORM_DIR='$(PLATFORM_DIR)' DESIGN_NAME='$(DESIGN_NAME)' \
  RESULTS_DIR='$(RESULTS_DIR)' REPORT_DIR='$(REPORT_DIR)' \
  NETLIST='$(NETLIST)' SDC_FILE='$(SDC)' LEF_FILES='$(strip $(LEF_FILES))' \
  SLOW_LIBERTY='$(strip $(call liberty,SS))' FAST_LIBERTY='$(strip $(call liberty,FF))' \
  CORE_UTILIZATION='$(CORE_UTILIZATION)' MACRO_HALO='$(MACRO_HALO)' \
  SRAM_CHANNEL='$(SRAM_CHANNEL)' SRAM_PAIR_GAP='$(SRAM_PAIR_GAP)' SRAM_ROW_END='$(SRAM_ROW_END)' \
  PLACE_SITE='$(PLACE_SITE)' TAP_CELL='$(TAP_CELL)' \
  MIN_ROUTING_LAYER='$(MIN_ROUTING_LAYER)' MAX_ROUTING_LAYER='$(MAX_ROUTING_LAYER)' \
  MIN_CLOCK_ROUTING_LAYER='$(MIN_CLOCK_ROUTING_LAYER)' \
  ROUTING_LAYER_ADJUSTMENT='$(ROUTING_LAYER_ADJUSTMENT)' \
  DONT_USE_CELLS='$(DONT_USE_CELLS)' PLACE_DENSITY='$(PLACE_DENSITY)' \
  SETUP_SLACK_MARGIN='$(SETUP_SLACK_MARGIN)' SLVT_LIMIT='$(SLVT_LIMIT)' \
  RESET_BUFFER='$(RESET_BUFFER)'

PYTHON_EXE ?= python3
OPENROAD := openroad -no_init -no_splash -threads 8 -exit

# A stage runs its script and keeps the log. On a failure the log's end is shown.
define run_stage
	@mkdir -p $(RESULTS_DIR) $(LOG_DIR) $(REPORT_DIR)
	@echo "== $(1)"
	@start=$$(date +%s); \
	$(STAGE_ENV) $(2) $(OPENROAD) $(SCRIPT_DIR)/$(1).tcl > $(LOG_DIR)/$(1).log 2>&1 \
	  || { tail -40 $(LOG_DIR)/$(1).log; exit 1; }; \
	echo "   $$(( $$(date +%s) - start )) s, log in $(LOG_DIR)/$(1).log"
endef

# Content stamps
# A stage reruns when the content of its inputs changes, not their dates. Its
# stamp holds a checksum of its scripts, its settings and the stamp of the
# stage before it.
STAMP_INPUTS_floorplan = $(NETLIST) $(SDC) constraints/functional.sdc $(SCRIPT_DIR)/load.tcl $(SCRIPT_DIR)/floorplan.tcl
STAMP_INPUTS_power_grid = $(STAMP_DIR)/floorplan.sum $(SCRIPT_DIR)/power_grid.tcl
STAMP_INPUTS_scan_replace = $(STAMP_DIR)/power_grid.sum $(SCRIPT_DIR)/scan_replace.tcl
STAMP_INPUTS_global_place = $(STAMP_DIR)/scan_replace.sum $(SCRIPT_DIR)/global_place.tcl \
  $(SCRIPT_DIR)/scan_stitch.tcl $(SCRIPT_DIR)/spares.tcl
STAMP_INPUTS_place = $(STAMP_DIR)/global_place.sum $(SCRIPT_DIR)/place.tcl

$(STAMP_DIR)/floorplan.sum: $(NETLIST)
$(STAMP_DIR)/power_grid.sum: $(STAMP_DIR)/floorplan.sum
$(STAMP_DIR)/scan_replace.sum: $(STAMP_DIR)/power_grid.sum
$(STAMP_DIR)/global_place.sum: $(STAMP_DIR)/scan_replace.sum
$(STAMP_DIR)/place.sum: $(STAMP_DIR)/global_place.sum

$(STAMP_DIR)/%.sum: FORCE
	@mkdir -p $(@D)
	@{ echo "$(STAGE_ENV)"; cat $(STAMP_INPUTS_$*); } | sha1sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

# Stages
$(RESULTS_DIR)/2_1_floorplan.odb: $(STAMP_DIR)/floorplan.sum
	$(call run_stage,floorplan)

$(RESULTS_DIR)/2_2_power_grid.odb: $(STAMP_DIR)/power_grid.sum $(RESULTS_DIR)/2_1_floorplan.odb
	$(call run_stage,power_grid)

$(RESULTS_DIR)/2_3_scan.odb: $(STAMP_DIR)/scan_replace.sum $(RESULTS_DIR)/2_2_power_grid.odb
	$(call run_stage,scan_replace)

$(RESULTS_DIR)/3_1_global_place.odb: $(STAMP_DIR)/global_place.sum $(RESULTS_DIR)/2_3_scan.odb
	$(call run_stage,global_place)

$(RESULTS_DIR)/3_2_place.odb: $(STAMP_DIR)/place.sum $(RESULTS_DIR)/3_1_global_place.odb
	$(call run_stage,place)

.PHONY: floorplan power_grid scan place global_place report check ci-flow clean_place
floorplan: $(RESULTS_DIR)/2_1_floorplan.odb
power_grid: $(RESULTS_DIR)/2_2_power_grid.odb
scan: $(RESULTS_DIR)/2_3_scan.odb
global_place: $(RESULTS_DIR)/3_1_global_place.odb
place: $(RESULTS_DIR)/3_2_place.odb

# Cells coloured by unit: a dump of the database, then the picture
# $(1) database, $(2) name of the dump and the picture in the reports
define unit_picture
	@mkdir -p $(REPORT_DIR) $(LOG_DIR)
	@CELL_DUMP_DB='$(1)' CELL_DUMP_FILE='$(REPORT_DIR)/$(2)_cells.txt' \
	  $(OPENROAD) $(SCRIPT_DIR)/cell_dump.tcl > $(LOG_DIR)/$(2)_cells.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/$(2)_cells.log; exit 1; }
	$(PYTHON_EXE) $(SCRIPT_DIR)/placement_picture.py $(REPORT_DIR)/$(2)_cells.txt $(REPORT_DIR)/$(2).png
endef

report: $(RESULTS_DIR)/3_2_place.odb
	$(call run_stage,report)
	$(call unit_picture,$<,placed)

# Floorplan and scan targets on a placed database
check_floorplan = @echo "== check_floorplan $(1)"; $(STAGE_ENV) DESIGN_DB='$(1)' $(OPENROAD) scripts/check_floorplan.tcl

check: $(RESULTS_DIR)/3_2_place.odb
	$(call check_floorplan,$<)

ci-flow: $(RESULTS_DIR)/3_1_global_place.odb
	$(call check_floorplan,$<)

# Continuous integration: sources, bench, coverage and mutants, the four-state
# reset check, the flow through global placement and the constraints on the
# placed database
SIGNOFF_CONFIG := signoff/warp_engine.toml
SIGNOFF_CONFIG_GRADE := signoff/warp_engine_1g2.toml
.PHONY: ci signoff-quick signoff-early reset-xcheck model-check scan-shift
signoff-quick:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/ci/signoff
	signoff run $(SIGNOFF_CONFIG_GRADE) --only lock --out build/ci/signoff_1g2

signoff-early: $(RESULTS_DIR)/3_1_global_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $< --out build/ci/early
	signoff run $(SIGNOFF_CONFIG_GRADE) --early $< --out build/ci/early_1g2

reset-xcheck:
	sh tests/reset_xcheck/run.sh rtl build/ci/reset_xcheck

# The model checks itself, and the committed cases equal freshly generated ones
model-check:
	python3 model/warp_model.py selftest
	mkdir -p build/ci/cases
	python3 model/warp_model.py cases --out build/ci/cases
	for file in tests/cases/*.hex; do \
	  tail -n +2 $$file | cmp -s - <(tail -n +2 build/ci/cases/$$(basename $$file)) \
	    || { echo "$$file differs from the model's output"; exit 1; }; \
	done

# A pattern shifted through every scan chain of the stitched netlist
scan-shift: $(RESULTS_DIR)/3_1_global_place.odb
	bash tests/scan_shift/run.sh $< build/ci/scan_shift

ci: model-check signoff-quick reset-xcheck ci-flow signoff-early scan-shift

clean_place:
	rm -rf $(RESULTS_DIR)/2_*.odb $(RESULTS_DIR)/3_*.odb $(STAMP_DIR) $(LOG_DIR) $(REPORT_DIR)

# Clock tree, routing, GDS and sign-off
include flow/back_end.mk
include flow/views.mk
include flow/hold.mk
include flow/eco_trial.mk
include flow/power.mk
include flow/grade.mk
