# Hand-off views of the routed block for the cluster: abstract, timing
# models at SS and FF, netlists, parasitics and constraints.
# Included by the Makefile after the back end.

VIEW_DIR := $(BUILD_DIR)/views
VIEW_DB := $(RESULTS_DIR)/final.odb
VIEW_SPEF := $(RESULTS_DIR)/final.spef
VIEW_ENV = VIEW_DB='$(VIEW_DB)' VIEW_SPEF='$(VIEW_SPEF)' VIEW_DIR='$(VIEW_DIR)'

VIEW_LAYOUT := $(addprefix $(VIEW_DIR)/$(DESIGN_NAME),.lef .v _pg.v .sdc)
VIEW_MODELS := $(addprefix $(VIEW_DIR)/$(DESIGN_NAME),_ss.lib _ff.lib)
VIEW_FILES := $(VIEW_LAYOUT) $(VIEW_MODELS) $(VIEW_DIR)/$(DESIGN_NAME).spef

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

$(VIEW_LAYOUT) &: $(VIEW_DB) $(VIEW_SPEF) $(SDC) $(SCRIPT_DIR)/views.tcl $(SCRIPT_DIR)/load.tcl
	$(call run_view,views,views,$(VIEW_LAYOUT))

$(VIEW_DIR)/$(DESIGN_NAME)_ss.lib: $(VIEW_DB) $(VIEW_SPEF) $(SDC) $(SCRIPT_DIR)/timing_model.tcl
	$(call run_view,timing_model,timing_model_ss,$@,VIEW_CORNER=slow)

$(VIEW_DIR)/$(DESIGN_NAME)_ff.lib: $(VIEW_DB) $(VIEW_SPEF) $(SDC) $(SCRIPT_DIR)/timing_model.tcl
	$(call run_view,timing_model,timing_model_ff,$@,VIEW_CORNER=fast)

$(VIEW_DIR)/$(DESIGN_NAME).spef: $(VIEW_SPEF)
	@mkdir -p $(@D)
	@echo "== spef"
	@cp $< $@
	@test -s $@ || { echo "$@ is missing or empty"; exit 1; }

# The views read back against the routed block's ports
.PHONY: views view-files check-views
views: check-views
view-files: $(VIEW_FILES)

check-views: view-files
	@echo "== check_views"
	@$(STAGE_ENV) $(VIEW_ENV) $(OPENROAD) scripts/check_views.tcl
