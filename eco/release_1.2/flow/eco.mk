# Release 1.2: full forward weight, a change in metal only on release 1.1

ECO_DIR := build/eco
ECO_SOURCE := $(ECO_DIR)/source
ECO_PATCH := eco/full_forward.patch
ECO_SIGNOFF_CONFIG := signoff/warp_engine_eco.toml

# Patched copy
# The copy is made again on every call, since it takes a second, and the
# resynthesis below follows its content.
.PHONY: eco-source
eco-source:
	@rm -rf $(ECO_SOURCE)
	@mkdir -p $(ECO_SOURCE)
	@cp -r rtl tb model design.json $(ECO_SOURCE)/
	@patch -s -p1 -d $(ECO_SOURCE) --no-backup-if-mismatch < $(ECO_PATCH)
	@echo "== patched copy in $(ECO_SOURCE)"

# Resynthesis of the patched copy, the netlist that files.synth names
ECO_SYNTH_WORK := $(CURDIR)/$(ECO_DIR)/synth
ECO_SYNTH_RESULTS := $(ECO_SYNTH_WORK)/results/asap7/warp_engine/base
ECO_SYNTH_NETLIST := $(ECO_DIR)/synth/results/1_synth.v
ECO_SYNTH_STAMP := $(ECO_DIR)/synth/source.sum

ECO_SYNTH_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/eco_config.mk \
	WORK_HOME=$(ECO_SYNTH_WORK) \
	DONT_USE_CELLS='$(SYNTH_DONT_USE)'

.PHONY: eco-synth
eco-synth: eco-source
	@mkdir -p $(dir $(ECO_SYNTH_STAMP))
	@cat $(ECO_SOURCE)/rtl/*.v constraints/func.sdc flow/config.mk flow/eco_config.mk flow/synth.mk \
	  | sha1sum > $(ECO_SYNTH_STAMP).new
	@if cmp -s $(ECO_SYNTH_STAMP).new $(ECO_SYNTH_STAMP) && test -f $(ECO_SYNTH_NETLIST); then \
	  rm $(ECO_SYNTH_STAMP).new; echo "== resynthesis of the patched copy is current"; \
	else \
	  echo "== resynthesis of the patched copy"; \
	  $(ECO_SYNTH_ORFS) clean_synth > /dev/null && \
	  $(ECO_SYNTH_ORFS) synth > $(ECO_SYNTH_WORK)/synth.log 2>&1 || { tail -40 $(ECO_SYNTH_WORK)/synth.log; exit 1; }; \
	  mkdir -p $(dir $(ECO_SYNTH_NETLIST)) && cp $(ECO_SYNTH_RESULTS)/1_2_yosys.v $(ECO_SYNTH_NETLIST) && mv $(ECO_SYNTH_STAMP).new $(ECO_SYNTH_STAMP); \
	fi

# Check against release 1.1
# The metal of 1.2 fits only 1.1's base layers, so the rebuilt 1.1 must be
# the released one: the GDS checksum of its manifest, and every instance's
# master, place and orientation, fill included. The check builds nothing.
ECO_BASE_DIR := $(ECO_DIR)/base
ECO_BASE_RECORD := eco/release_1.1.txt
ECO_BASE_FINGERPRINT := eco/release_1.1.fingerprint.gz
ECO_START := $(RESULTS_DIR)/final.odb
ECO_START_DEF := $(RESULTS_DIR)/final.def
ECO_START_GDS := $(RESULTS_DIR)/final.gds
ECO_OPENROAD := openroad -no_init -no_splash -exit

.PHONY: eco-base-check eco-fingerprint
eco-base-check:
	@echo "== check against release 1.1"
	@test -f $(ECO_START) -a -f $(ECO_START_GDS) \
	  || { echo "FAIL  the check needs $(ECO_START) and $(ECO_START_GDS)"; exit 1; }
	@mkdir -p $(ECO_BASE_DIR)
	@FINGERPRINT_DB=$(ECO_START) FINGERPRINT_FILE=$(ECO_BASE_DIR)/rebuilt.txt \
	  $(ECO_OPENROAD) $(SCRIPT_DIR)/fingerprint.tcl > $(ECO_BASE_DIR)/fingerprint.log 2>&1 \
	  || { tail -20 $(ECO_BASE_DIR)/fingerprint.log; exit 1; }
	@released=$$(awk '$$1 == "gds_sha256" { print $$2 }' $(ECO_BASE_RECORD)); \
	rebuilt=$$(sha256sum $(ECO_START_GDS) | cut -d' ' -f1); \
	status=0; \
	if [ -n "$$released" ] && [ "$$released" = "$$rebuilt" ]; then \
	  echo "PASS  GDS SHA-256 $$rebuilt equals release 1.1's"; \
	else \
	  echo "FAIL  GDS SHA-256 $$rebuilt, release 1.1 has '$$released'"; status=1; \
	fi; \
	gzip -dc $(ECO_BASE_FINGERPRINT) > $(ECO_BASE_DIR)/released.txt || status=1; \
	if [ -s $(ECO_BASE_DIR)/released.txt ] && cmp -s $(ECO_BASE_DIR)/released.txt $(ECO_BASE_DIR)/rebuilt.txt; then \
	  echo "PASS  fingerprint of $$(wc -l < $(ECO_BASE_DIR)/rebuilt.txt) instances equals release 1.1's"; \
	else \
	  echo "FAIL  fingerprint differs from release 1.1's, first differences:"; \
	  diff $(ECO_BASE_DIR)/released.txt $(ECO_BASE_DIR)/rebuilt.txt | head -10; status=1; \
	fi; \
	exit $$status

# Writes the fingerprint of a database (the release's, once) to build/eco/base
ECO_FINGERPRINT_DB := $(ECO_START)
eco-fingerprint:
	@mkdir -p $(ECO_BASE_DIR)
	FINGERPRINT_DB=$(ECO_FINGERPRINT_DB) FINGERPRINT_FILE=$(ECO_BASE_DIR)/fingerprint.txt \
	  $(ECO_OPENROAD) $(SCRIPT_DIR)/fingerprint.tcl
	gzip -n -9 -c $(ECO_BASE_DIR)/fingerprint.txt > $(ECO_BASE_DIR)/fingerprint.txt.gz

# The change on 1.1's final database
# The patch is wired in one session, the changed nets are routed in a
# scratch session with every other net held as special wiring, and their
# wires are spliced into the patched database, as in the metal-only trial.
# The router's rule check then reads the spliced database around the
# changed nets, where it also sees the corner spacing to held wires, and
# the held net of a marker on a changed net is routed again with them in
# the next round. Such nets are listed in the route_neighbours files.
ECO_LAYOUT_DIR := $(ECO_DIR)/layout
ECO_THREADS := 8
# The changed nets route at the LEF's spacing. With the clock rule's double
# spacing, their pins among the held wires of the register port left 37
# markers after seven iterations; at the LEF's spacing none were left
# after three.
ECO_CLOCK_SPACING := 0
# Against held wires the router keeps no corner spacing on M2 and M3 (run
# 017: six to eight markers, each a changed wire's corner within 20 nm of a
# held one). Global route keeps the long runs off those layers, and the
# scratch session reads a copy of the technology LEF whose spacing table
# asks 20 nm where two shapes do not run in parallel, which left two.
ECO_PIN_LAYER_ADJUSTMENT := 0.8
ECO_ROUTE_TECH_LEF := $(ECO_LAYOUT_DIR)/objects/route_tech.lef
ECO_LAYOUT_ENV = ECO_START='$(ECO_START)' ECO_LAYOUT_DIR='$(ECO_LAYOUT_DIR)' \
  ECO_TRIAL_DIR='$(ECO_LAYOUT_DIR)' ECO_TRIAL_THREADS='$(ECO_THREADS)' ECO_THREADS='$(ECO_THREADS)' \
  ECO_CLOCK_SPACING='$(ECO_CLOCK_SPACING)' ECO_PIN_LAYER_ADJUSTMENT='$(ECO_PIN_LAYER_ADJUSTMENT)' \
  ECO_ROUTE_TECH_LEF='$(ECO_ROUTE_TECH_LEF)'
ECO_TECH := $(ECO_LAYOUT_DIR)/objects/klayout.lyt

ECO_OPENROAD_RUN = $(STAGE_ENV) $(BACK_END_ENV) $(ECO_LAYOUT_ENV) \
  openroad -no_init -no_splash -threads $(ECO_THREADS) -exit

# $(1) script
define eco_step
	@echo "== $(1)"
	@start=$$(date +%s); \
	$(STAGE_ENV) $(BACK_END_ENV) $(ECO_LAYOUT_ENV) openroad -no_init -no_splash -threads $(ECO_THREADS) -exit \
	  $(SCRIPT_DIR)/$(1).tcl > $(ECO_LAYOUT_DIR)/logs/$(1).log 2>&1 \
	  || { tail -40 $(ECO_LAYOUT_DIR)/logs/$(1).log; exit 1; }; \
	echo "   $$(( $$(date +%s) - start )) s, log in $(ECO_LAYOUT_DIR)/logs/$(1).log"
endef

.PHONY: eco-layout eco-report
eco-layout: eco-base-check
	@rm -rf $(ECO_LAYOUT_DIR)
	@mkdir -p $(ECO_LAYOUT_DIR)/logs $(ECO_LAYOUT_DIR)/objects $(ECO_LAYOUT_DIR)/results
	@start=$$(date +%s); echo $$start > $(ECO_LAYOUT_DIR)/logs/start
	$(call eco_step,eco_full_forward)
	@grep -E '^(Edit check|Spare used|Spares used)' $(ECO_LAYOUT_DIR)/logs/eco_full_forward.log
	@$(PYTHON_EXE) $(SCRIPT_DIR)/eco_tech_lef.py $(firstword $(LEF_FILES)) $(ECO_ROUTE_TECH_LEF)
	@for round in 1 2 3 4; do \
	  if [ $$round -gt 1 ]; then \
	    ECO_ROUTE_ROUND=$$((round - 1)) $(ECO_OPENROAD_RUN) $(SCRIPT_DIR)/eco_unroute.tcl \
	      > $(ECO_LAYOUT_DIR)/logs/eco_unroute_$$round.log 2>&1 \
	      || { tail -40 $(ECO_LAYOUT_DIR)/logs/eco_unroute_$$round.log; exit 1; }; \
	    grep -h '^Routed again' $(ECO_LAYOUT_DIR)/logs/eco_unroute_$$round.log; \
	  fi; \
	  echo "== held wires, round $$round"; \
	  $(PYTHON_EXE) $(SCRIPT_DIR)/eco_wires.py hold $(ECO_LAYOUT_DIR)/objects/patched.def \
	    $(ECO_LAYOUT_DIR)/objects/changed_nets.txt $(firstword $(LEF_FILES)) $(ECO_LAYOUT_DIR)/objects/held.def \
	    || exit 1; \
	  for step in eco_trial_route eco_trial_splice eco_route_check; do \
	    echo "== $$step, round $$round"; \
	    ECO_ROUTE_ROUND=$$round $(ECO_OPENROAD_RUN) $(SCRIPT_DIR)/$$step.tcl \
	      > $(ECO_LAYOUT_DIR)/logs/$${step}_$$round.log 2>&1 \
	      || { tail -40 $(ECO_LAYOUT_DIR)/logs/$${step}_$$round.log; exit 1; }; \
	  done; \
	  grep -h -E '^(Detailed route|\[INFO ANT-0002\]|Marker|Route check)' \
	    $(foreach step,eco_trial_route eco_trial_splice eco_route_check,$(ECO_LAYOUT_DIR)/logs/$(step)_$$round.log); \
	  test -s $(ECO_LAYOUT_DIR)/objects/route_neighbours_$$round.txt || break; \
	done; \
	test ! -s $(ECO_LAYOUT_DIR)/objects/route_neighbours_$$round.txt \
	  || { echo "markers on changed nets after $$round rounds"; exit 1; }
	@echo "== other nets against release 1.1"
	@$(PYTHON_EXE) $(SCRIPT_DIR)/eco_wires.py compare $(ECO_START_DEF) \
	  $(ECO_LAYOUT_DIR)/results/final.def $(ECO_LAYOUT_DIR)/objects/changed_nets.txt \
	  | tee $(ECO_LAYOUT_DIR)/reports/held_wires.txt
	@echo "== gds"
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(ECO_TECH) --lef-files $(LEF_FILES) --reference-dir $(ECO_LAYOUT_DIR)/results \
	  > $(ECO_LAYOUT_DIR)/logs/klayout_tech.log 2>&1
	@GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(DESIGN_NAME) \
	  -rd in_def=$(ECO_LAYOUT_DIR)/results/final.def -rd in_files='$(GDS_FILES)' -rd seal_file= \
	  -rd out_file=$(ECO_LAYOUT_DIR)/results/final.gds -rd tech_file=$(ECO_TECH) \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(ECO_LAYOUT_DIR)/logs/gds.log 2>&1 \
	  || { tail -20 $(ECO_LAYOUT_DIR)/logs/gds.log; exit 1; }
	@grep -q "No orphan cells" $(ECO_LAYOUT_DIR)/logs/gds.log || { tail -20 $(ECO_LAYOUT_DIR)/logs/gds.log; exit 1; }
	@$(PYTHON_EXE) $(SCRIPT_DIR)/gds_repeatable.py $(ECO_LAYOUT_DIR)/results/final.gds >> $(ECO_LAYOUT_DIR)/logs/gds.log 2>&1 \
	  || { tail -5 $(ECO_LAYOUT_DIR)/logs/gds.log; exit 1; }
	$(call eco_step,eco_report)
	@sed -n '/^New paths/,/^$$/p' $(ECO_LAYOUT_DIR)/logs/eco_report.log | grep -E '^(New|  )'
	@echo "   ECO $$(( $$(date +%s) - $$(cat $(ECO_LAYOUT_DIR)/logs/start) )) s from the check against 1.1 to the parasitics"

# Hand-off views of release 1.2, from the edited database, with the spares
# that the change wired marked in the manifest's table
ECO_VIEW_DIR := $(ECO_DIR)/views
ECO_VIEW_SETTINGS = VIEW_DB=$(ECO_LAYOUT_DIR)/results/final.odb VIEW_SPEF=$(ECO_LAYOUT_DIR)/results/final.spef \
  VIEW_GDS=$(ECO_LAYOUT_DIR)/results/final.gds VIEW_DIR=$(ECO_VIEW_DIR) VIEW_SPARES=$(ECO_DIR)/spares.txt \
  VIEW_SPARE_USE=$(ECO_LAYOUT_DIR)/objects/used_spares.txt LOG_DIR=$(ECO_DIR)/logs \
  MODEL_CHECK_DIR=$(ECO_DIR)/model_check SIGNOFF_OUT=$(ECO_SIGNOFF_OUT)
ECO_SIGNOFF_OUT := build/signoff/warp_engine_eco

.PHONY: eco-views eco-check-views eco-check-model eco-check-sdc eco-check-final eco-check-hold
eco-views:
	@$(MAKE) --no-print-directory $(ECO_VIEW_SETTINGS) view-files
eco-check-views:
	@$(MAKE) --no-print-directory $(ECO_VIEW_SETTINGS) check-views
eco-check-model:
	@$(MAKE) --no-print-directory $(ECO_VIEW_SETTINGS) check-model
eco-check-sdc:
	@$(MAKE) --no-print-directory $(ECO_VIEW_SETTINGS) check-sdc
eco-check-final:
	@echo "== check_floorplan $(ECO_LAYOUT_DIR)/results/final.odb"
	@$(STAGE_ENV) DESIGN_DB='$(ECO_LAYOUT_DIR)/results/final.odb' \
	  SPARES_USED='$(ECO_LAYOUT_DIR)/objects/used_spares.txt' $(OPENROAD) scripts/check_floorplan.tcl
eco-check-hold:
	@$(MAKE) --no-print-directory HOLD_SIGNOFF_DIR=$(ECO_SIGNOFF_OUT) HOLD_CHECK_DIR=$(ECO_DIR)/hold_check check-hold

# The change's regions, with the used spares and the changed nets' wires
.PHONY: eco-picture
eco-picture:
	$(PYTHON_EXE) $(SCRIPT_DIR)/eco_picture.py $(ECO_LAYOUT_DIR)/results/final.def \
	  $(ECO_LAYOUT_DIR)/objects/changed_nets.txt $(ECO_LAYOUT_DIR)/objects/used_spares.txt \
	  $(ECO_LAYOUT_DIR)/reports/eco_region.png --lef $(LEF_FILES)

# Sign-off of release 1.2 and the project's checks on the edited design
.PHONY: signoff-eco
signoff-eco: eco-synth eco-layout eco-views eco-picture
	@mkdir -p $(dir $(ECO_SIGNOFF_OUT))
	@echo "== signoff run of release 1.2, log in $(ECO_SIGNOFF_OUT).log"
	@signoff run $(ECO_SIGNOFF_CONFIG) -j 8 $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_OUT) > $(ECO_SIGNOFF_OUT).log 2>&1; \
	  echo "signoff $$?" > $(ECO_SIGNOFF_OUT).status; tail -1 $(ECO_SIGNOFF_OUT).log
	@$(MAKE) --no-print-directory -k eco-check-final eco-check-views; \
	  echo "project checks $$?" >> $(ECO_SIGNOFF_OUT).status
	@sh tests/reset_xcheck/run.sh $(ECO_SOURCE)/rtl $(ECO_DIR)/reset_xcheck; \
	  echo "reset x-check of the patched RTL $$?" >> $(ECO_SIGNOFF_OUT).status
	@$(MAKE) --no-print-directory -k eco-check-model eco-check-sdc eco-check-hold; \
	  echo "view and hold checks $$?" >> $(ECO_SIGNOFF_OUT).status
	@bash tests/scan_shift/run.sh $(ECO_LAYOUT_DIR)/results/final.odb $(ECO_DIR)/scan_shift; \
	  echo "scan shift $$?" >> $(ECO_SIGNOFF_OUT).status
	@cat $(ECO_SIGNOFF_OUT).status
	@! grep -qv ' 0$$' $(ECO_SIGNOFF_OUT).status

# Continuous integration of the patched copy: its model, the sources,
# bench, coverage and mutants, and the four-state reset check
.PHONY: ci-eco
ci-eco: eco-source
	python3 $(ECO_SOURCE)/model/warp_model.py selftest
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/ci/eco_signoff
	sh tests/reset_xcheck/run.sh $(ECO_SOURCE)/rtl build/ci/eco_reset_xcheck
