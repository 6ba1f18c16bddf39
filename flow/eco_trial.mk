# Metal-only trial on the final database

# The trial's signoff configuration names the same start in [frozen].
ECO_TRIAL_DIR := build/eco_trial
ECO_TRIAL_START := $(RESULTS_DIR)/final.odb
ECO_TRIAL_START_DEF := $(RESULTS_DIR)/final.def
ECO_TRIAL_SPEF := $(RESULTS_DIR)/final.spef
ECO_TRIAL_THREADS := 4
ECO_TRIAL_SPARE_PATTERN := spare_g*_buf_*
# Net choice: pins within 15 um of the spare, and slack to spare at both
# corners for the buffer's delay (ps)
ECO_TRIAL_RADIUS := 15
ECO_TRIAL_SETUP_MARGIN := 100
ECO_TRIAL_HOLD_MARGIN := 10
# A layout closed in func alone is not timed in the grade's mode.
ECO_TRIAL_SIGNOFF_CONFIG := signoff/warp_engine_eco_trial$(if $(filter func,$(TIMING_MODE)),_func).toml
ECO_TRIAL_SIGNOFF_CHECKS := frozen,placement,routing,antenna,corners,parasitics,slack,electrical,drc,lvs
ECO_TRIAL_SIGNOFF_OUT := build/signoff/eco_trial

ECO_TRIAL_OPENROAD := openroad -no_init -no_splash -threads $(ECO_TRIAL_THREADS) -exit
ECO_TRIAL_ENV = ECO_TRIAL_DIR='$(ECO_TRIAL_DIR)' ECO_TRIAL_START='$(ECO_TRIAL_START)' \
  ECO_TRIAL_SPEF='$(ECO_TRIAL_SPEF)' ECO_TRIAL_THREADS='$(ECO_TRIAL_THREADS)' \
  ECO_TRIAL_SPARE_PATTERN='$(ECO_TRIAL_SPARE_PATTERN)' ECO_TRIAL_RADIUS='$(ECO_TRIAL_RADIUS)' \
  ECO_TRIAL_SETUP_MARGIN='$(ECO_TRIAL_SETUP_MARGIN)' ECO_TRIAL_HOLD_MARGIN='$(ECO_TRIAL_HOLD_MARGIN)'
ECO_TRIAL_TECH := $(ECO_TRIAL_DIR)/objects/klayout.lyt

# Route among held wires, shared with the route repair of the detailed
# route stage. A folder holds objects/patched.def, objects/patched.odb and
# objects/changed_nets.txt; its changed nets are routed with every other
# wire held, spliced into the patched database as results/final.odb, and
# every held net is compared with a DEF.
# $(1) script, $(2) folder, $(3) settings, $(4) OpenROAD command
define held_route_step
	@echo "== $(1)"
	@start=$$(date +%s); \
	$(STAGE_ENV) $(BACK_END_ENV) $(3) $(4) $(SCRIPT_DIR)/$(1).tcl \
	  > $(2)/logs/$(1).log 2>&1 || { tail -40 $(2)/logs/$(1).log; exit 1; }; \
	echo "   $$(( $$(date +%s) - start )) s, log in $(2)/logs/$(1).log"
endef
# $(1) folder, $(2) settings, $(3) OpenROAD command, $(4) DEF the held
# nets are compared with
define held_route
	@echo "== held wires"
	@$(PYTHON_EXE) $(SCRIPT_DIR)/eco_wires.py hold $(1)/objects/patched.def \
	  $(1)/objects/changed_nets.txt $(firstword $(LEF_FILES)) $(1)/objects/held.def
	$(call held_route_step,eco_trial_route,$(1),$(2),$(3))
	@grep -E '^(Detailed route|Routed net)' $(1)/logs/eco_trial_route.log
	$(call held_route_step,eco_trial_splice,$(1),$(2),$(3))
	@grep -E '^(Spliced net|\[INFO ANT-0002\])' $(1)/logs/eco_trial_splice.log
	@echo "== held nets against $(4)"
	@$(PYTHON_EXE) $(SCRIPT_DIR)/eco_wires.py compare $(4) \
	  $(1)/results/final.def $(1)/objects/changed_nets.txt
endef

# The trial takes the final database as it stands and never rebuilds it,
# so it can run on a build made by another checkout. Every run starts
# from an empty folder.
.PHONY: eco-trial eco-trial-signoff
eco-trial:
	@test -f $(ECO_TRIAL_START) -a -f $(ECO_TRIAL_START_DEF) -a -f $(ECO_TRIAL_SPEF) \
	  || { echo "eco-trial needs $(ECO_TRIAL_START), its DEF and its SPEF"; exit 1; }
	@rm -rf $(ECO_TRIAL_DIR)
	@mkdir -p $(ECO_TRIAL_DIR)/logs $(ECO_TRIAL_DIR)/objects $(ECO_TRIAL_DIR)/results
	$(call held_route_step,eco_trial,$(ECO_TRIAL_DIR),$(ECO_TRIAL_ENV),$(ECO_TRIAL_OPENROAD))
	@sed -n '/^Free spare/,/^Changed net/p;/^Changed net/p' $(ECO_TRIAL_DIR)/logs/eco_trial.log | uniq
	$(call held_route,$(ECO_TRIAL_DIR),$(ECO_TRIAL_ENV),$(ECO_TRIAL_OPENROAD),$(ECO_TRIAL_START_DEF))
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(ECO_TRIAL_TECH) --lef-files $(LEF_FILES) --reference-dir $(ECO_TRIAL_DIR)/results \
	  > $(ECO_TRIAL_DIR)/logs/klayout_tech.log 2>&1
	$(call stream_gds,$(ECO_TRIAL_DIR)/results/final.def,$(ECO_TRIAL_DIR)/results/final.gds,$(ECO_TRIAL_TECH),$(ECO_TRIAL_DIR)/logs/gds.log)

eco-trial-signoff: eco-trial
	@mkdir -p $(dir $(ECO_TRIAL_SIGNOFF_OUT))
	signoff run $(ECO_TRIAL_SIGNOFF_CONFIG) --only $(ECO_TRIAL_SIGNOFF_CHECKS) \
	  --out $(ECO_TRIAL_SIGNOFF_OUT) -j $(ECO_TRIAL_THREADS)
