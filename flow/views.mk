# Hand-off views of the routed block for the cluster: layout, abstract,
# timing models and constraints at SS and FF in both modes, netlists and
# parasitics, all in one folder with a manifest, which also lists the spare
# cells.
# Included by the Makefile after the back end.

VIEW_DIR := $(BUILD_DIR)/views
VIEW_DB := $(RESULTS_DIR)/final.odb
VIEW_SPEF := $(RESULTS_DIR)/final.spef
VIEW_GDS := $(RESULTS_DIR)/final.gds
SHIFT_SDC := constraints/shift.sdc
# Spare cells of the final database, for the manifest's table
VIEW_SPARES := $(BUILD_DIR)/spares.txt
# Spares that a change in metal only wired, with their use, if any
VIEW_SPARE_USE :=
VIEW_ENV = VIEW_DB='$(VIEW_DB)' VIEW_SPEF='$(VIEW_SPEF)' VIEW_DIR='$(VIEW_DIR)' \
  VIEW_SPARES='$(VIEW_SPARES)' PYTHON_EXE='$(PYTHON_EXE)'

# The manifest names the run only when the command line does (make views RUN=009).
VIEW_RUN := $(if $(filter command line,$(origin RUN)),$(RUN),unrecorded)

VIEW_LAYOUT := $(addprefix $(VIEW_DIR)/$(DESIGN_NAME),.lef .v _pg.v)
VIEW_TAGS := ss ff func_1g2_ss func_1g2_ff shift_ss shift_ff
view_mode = $(if $(findstring shift,$(1)),shift,$(if $(findstring 1g2,$(1)),func_1g2,func))
VIEW_MODELS := $(foreach tag,$(VIEW_TAGS),$(VIEW_DIR)/$(DESIGN_NAME)_$(tag).lib)
VIEW_SDCS := $(foreach tag,$(VIEW_TAGS),$(VIEW_DIR)/$(DESIGN_NAME)_$(tag).sdc)
VIEW_FILES := $(VIEW_LAYOUT) $(VIEW_MODELS) $(VIEW_SDCS) \
  $(addprefix $(VIEW_DIR)/$(DESIGN_NAME),.spef .gds)
VIEW_MANIFEST := $(VIEW_DIR)/MANIFEST.json

# A view runs its script in a session of its own and keeps the log. Its
# outputs are removed first and must come back with content, or the log's
# end is shown.
# $(1) script, $(2) log name, $(3) outputs, $(4) settings
define run_view
	@mkdir -p $(VIEW_DIR) $(LOG_DIR)
	@echo "== $(2)"
	@rm -f $(3)
	@start=$$(date +%s); \
	$(STAGE_ENV) $(VIEW_ENV) $(4) $(OPENROAD) $(SCRIPT_DIR)/$(1).tcl > $(LOG_DIR)/$(2).log 2>&1 \
	  || { tail -40 $(LOG_DIR)/$(2).log; exit 1; }; \
	for file in $(3); do \
	  test -s $$file || { tail -40 $(LOG_DIR)/$(2).log; echo "$$file is missing or empty"; exit 1; }; \
	done; \
	echo "   $$(( $$(date +%s) - start )) s, log in $(LOG_DIR)/$(2).log"
endef

# The final stage writes the SPEF after the database.
$(VIEW_SPEF): $(VIEW_DB)
	@test -s $@ || { echo "$@ is missing or empty"; exit 1; }

$(VIEW_LAYOUT) $(VIEW_SPARES) &: $(VIEW_DB) $(SCRIPT_DIR)/views.tcl $(SCRIPT_DIR)/load.tcl
	$(call run_view,views,views,$(VIEW_LAYOUT) $(VIEW_SPARES))

# Timing model and the constraints it was written with, one corner and one
# mode a session
# $(1) tag, $(2) corner, $(3) mode, $(4) constraints
define timing_view
$(VIEW_DIR)/$(DESIGN_NAME)_$(1).lib $(VIEW_DIR)/$(DESIGN_NAME)_$(1).sdc &: $(VIEW_DB) $(VIEW_SPEF) $(4) \
  $(SCRIPT_DIR)/timing_model.tcl
	$$(call run_view,timing_model,timing_model_$(1),$(VIEW_DIR)/$(DESIGN_NAME)_$(1).lib $(VIEW_DIR)/$(DESIGN_NAME)_$(1).sdc,VIEW_CORNER=$(2) VIEW_MODE=$(3) VIEW_SDC=$(4))
endef
$(eval $(call timing_view,ss,slow,func,constraints/func.sdc))
$(eval $(call timing_view,ff,fast,func,constraints/func.sdc))
$(eval $(call timing_view,func_1g2_ss,slow,func_1g2,constraints/func_1g2.sdc))
$(eval $(call timing_view,func_1g2_ff,fast,func_1g2,constraints/func_1g2.sdc))
$(eval $(call timing_view,shift_ss,slow,shift,$(SHIFT_SDC)))
$(eval $(call timing_view,shift_ff,fast,shift,$(SHIFT_SDC)))

$(VIEW_DIR)/$(DESIGN_NAME).spef: $(VIEW_SPEF)
$(VIEW_DIR)/$(DESIGN_NAME).gds: $(VIEW_GDS)
$(VIEW_DIR)/$(DESIGN_NAME).spef $(VIEW_DIR)/$(DESIGN_NAME).gds:
	@mkdir -p $(@D)
	@echo "== $(notdir $@)"
	@cp $< $@
	@test -s $@ || { echo "$@ is missing or empty"; exit 1; }

# Written on every run, as the commit and the run label can change without
# any view changing
$(VIEW_MANIFEST): $(VIEW_FILES) $(VIEW_SPARES) FORCE
	@$(PYTHON_EXE) scripts/view_manifest.py $(VIEW_DIR) --design $(DESIGN_NAME) --run '$(VIEW_RUN)' \
	  --spares $(VIEW_SPARES) $(if $(VIEW_SPARE_USE),--spare-use $(VIEW_SPARE_USE)) \
	  $(DESIGN_NAME).gds:layout $(DESIGN_NAME).lef:abstract \
	  $(DESIGN_NAME).v:netlist $(DESIGN_NAME)_pg.v:netlist $(DESIGN_NAME).spef:parasitics \
	  $(foreach tag,$(VIEW_TAGS),$(DESIGN_NAME)_$(tag).lib:liberty:$(lastword $(subst _, ,$(tag))):$(call view_mode,$(tag)) \
	    $(DESIGN_NAME)_$(tag).sdc:sdc:$(lastword $(subst _, ,$(tag))):$(call view_mode,$(tag)))

# The views read back against the routed block's ports, its GDS and its
# spare cells. check-views reads the manifest's spare table, so it runs
# once the manifest is written, even under make -j.
.PHONY: views view-files check-views check-model check-sdc
views: view-files
	@$(MAKE) --no-print-directory check-views
view-files: $(VIEW_MANIFEST)

# The checks read the views without writing the manifest again, so the
# manifest of make signoff names the tree as it was before --record.
check-views: $(VIEW_FILES)
	@echo "== check_views"
	@$(STAGE_ENV) $(VIEW_ENV) $(OPENROAD) scripts/check_views.tcl

# The abstract's pins and outline against release 1.2's, which the cluster
# was floorplanned with. check-pins-fault moves one pin of a copy under
# build/ and passes only when the compare reports that pin. Like the other
# view checks they build nothing: in the copy that a release fault plants,
# a prerequisite on the abstract made the whole flow run again.
PIN_REFERENCE := eco/release_1.2_pins.txt
VIEW_LEF := $(VIEW_DIR)/$(DESIGN_NAME).lef
PIN_FAULT_DIR := $(BUILD_DIR)/pin_fault
.PHONY: check-pins check-pins-fault
check-pins:
	@echo "== check_pins"
	@$(PYTHON_EXE) scripts/lef_pins.py compare $(PIN_REFERENCE) $(VIEW_LEF)

check-pins-fault:
	@echo "== check_pins_fault"
	@mkdir -p $(PIN_FAULT_DIR)
	@$(PYTHON_EXE) tests/faults/move_pin.py $(VIEW_LEF) $(PIN_FAULT_DIR)/$(DESIGN_NAME).lef
	@$(PYTHON_EXE) scripts/lef_pins.py compare $(PIN_REFERENCE) $(PIN_FAULT_DIR)/$(DESIGN_NAME).lef \
	  > $(PIN_FAULT_DIR)/compare.log 2>&1; status=$$?; \
	cat $(PIN_FAULT_DIR)/compare.log; \
	test $$status -eq 1 && grep -q '^pin refill_data\[224\]: shape added' $(PIN_FAULT_DIR)/compare.log \
	  || { echo "FAIL  the moved pin of refill_data[224] was not reported"; exit 1; }; \
	echo "PASS  the moved pin of refill_data[224] was reported"

# Each timing model against the flat netlist with its parasitics in the
# same boundary context, both in plain OpenSTA. The checks build nothing
# and fail on a missing view.
MODEL_CHECK_DIR := $(BUILD_DIR)/model_check
STA := sta -no_init -no_splash -exit
check-model:
	@echo "== check_model"
	@mkdir -p $(MODEL_CHECK_DIR)
	@status=0; \
	for tag in $(VIEW_TAGS); do \
	  corner=$$(case $$tag in *ss) echo slow;; *) echo fast;; esac); \
	  mode=$$(case $$tag in shift*) echo shift;; func_1g2*) echo func_1g2;; *) echo func;; esac); \
	  settings="MODEL_CORNER=$$corner MODEL_MODE=$$mode MODEL_CHECK_DIR=$(MODEL_CHECK_DIR)"; \
	  env $(STAGE_ENV) $(VIEW_ENV) $$settings MODEL_SIDE=flat $(STA) scripts/check_model.tcl \
	    > $(MODEL_CHECK_DIR)/flat_$$tag.log 2>&1 \
	    || { tail -5 $(MODEL_CHECK_DIR)/flat_$$tag.log; echo "FAIL  $$tag flat timing did not run"; status=1; continue; }; \
	  env $(STAGE_ENV) $(VIEW_ENV) $$settings MODEL_SIDE=model $(STA) scripts/check_model.tcl \
	    > $(MODEL_CHECK_DIR)/model_$$tag.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL) |^      |^Error' $(MODEL_CHECK_DIR)/model_$$tag.log \
	    || { tail -5 $(MODEL_CHECK_DIR)/model_$$tag.log; status=1; }; \
	done; \
	exit $$status

# The delivered functional constraints at SS and FF against the figures of
# the signoff run of each functional mode: func from the block's
# configuration, func_1g2 from the grade's
check-sdc:
	@echo "== check_sdc"
	@mkdir -p $(MODEL_CHECK_DIR)
	@status=0; \
	for mode in func func_1g2; do \
	  report=$$(case $$mode in func) echo $(SIGNOFF_OUT);; *) echo $(SIGNOFF_OUT_GRADE);; esac)/report.json; \
	  for corner in slow fast; do \
	    log=$(MODEL_CHECK_DIR)/sdc_$${mode}_$$corner.log; \
	    env $(STAGE_ENV) $(VIEW_ENV) SDC_MODE=$$mode SDC_CORNER=$$corner SIGNOFF_REPORT=$$report \
	      $(STA) scripts/check_sdc.tcl > $$log 2>&1 || status=1; \
	    grep -E '^(PASS|FAIL) |^Error' $$log || { tail -5 $$log; status=1; }; \
	  done; \
	done; \
	exit $$status
