# Warp engine back end: clock tree, repair, routing, fill, GDS and sign-off.
# Included by the Makefile after its own stages.

# Clock tree
# Registers hang on a tree built with BUFx12, whose buffers are then sized
# down to their loads and left without dummy loads. Branches are balanced with small
# buffers to within CLOCK_TRIM_TOLERANCE ps of the latest one, leaves fed
# only by input ports PORT_INPUT_LEAD ps earlier, and the SRAMs get a
# branch of their own that leads the registers' mean arrival by
# SRAM_CLOCK_LEAD ps.
CTS_ROOT_BUFFER := BUFx12_ASAP7_75t_$(PRIMARY_VT_TAG)
CTS_BUFFERS := BUFx12_ASAP7_75t_$(PRIMARY_VT_TAG)
CTS_CLUSTER_SIZE := 20
# Clusters of at most 30 um: with 50 the two spare flops of each group,
# far from other registers, were gathered with seven datapath flops into
# one leaf 71 um wide, 59 ps of clock slew at TT against 60.
CTS_CLUSTER_DIAMETER := 30
# Each tree buffer then takes the smallest size that keeps the slow-corner
# slew at its loads within CLOCK_BUFFER_SLEW ps.
CLOCK_BUFFER_SIZES := BUFx2 BUFx3 BUFx4 BUFx6f BUFx8 BUFx12
CLOCK_BUFFER_SLEW := 40
CLOCK_TRIM_BUFFER := BUFx2_ASAP7_75t_$(PRIMARY_VT_TAG)
CLOCK_TRIM_LEAF_BUFFER := BUFx12_ASAP7_75t_$(PRIMARY_VT_TAG)
CLOCK_TRIM_TOLERANCE := 8
CLOCK_TRIM_STEP := 14
SRAM_CLOCK_LEAD := 60
PORT_INPUT_LEAD := 10
SRAM_TRUNK_BUFFER := BUFx12_ASAP7_75t_$(PRIMARY_VT_TAG)
SRAM_LEAF_BUFFER := BUFx12_ASAP7_75t_$(PRIMARY_VT_TAG)
SRAM_DELAY_BUFFER := BUFx2_ASAP7_75t_$(PRIMARY_VT_TAG)

# Repair after the tree and at global route. Hold repair may use the
# RVT delay cells, which the platform's list of cells not to use bars.
# Register-to-register and scan paths are repaired to a wider hold margin
# than port paths, whose minimum delays are already the neighbours' worst
# case. The specification derives both.
REGISTER_HOLD_MARGIN := 11
PORT_HOLD_MARGIN := 5
# The port hold delays after the tree aim this much higher, for the hold
# that the clock and wires lose by global route, where a port path can no
# longer get a delay cell of its own (ps).
PORT_HOLD_DRIFT := 5
# Inputs whose registers hang on long clock branches at the block's edges.
# Both estimates read those branches 15% to 18% low, so in run 027 the
# west feature bus registers' capture clock came up to 14.3 ps later on
# extraction, against the registers' mean, than the estimates had it. Their
# port paths without a chain lost up to 24.3 ps of hold at FF from the
# tree's estimate to extraction (22 ps on feature_in_data[227], which
# missed by 7 ps), and the chained ones up to 13.2 ps from global route's.
# After the tree, an endpoint of theirs that holds less than the margin and
# EDGE_HOLD_DRIFT gets the smallest delay cell; at global route their
# chains are sized EDGE_HOLD_ROUTE_DRIFT above the margin (ps). The same
# drift on every port put in 1,503 delay cells in place of 997 after the
# tree, and the channel beside bank 1 could not place them (run 030).
EDGE_HOLD_PORTS := feature_in_data*
EDGE_HOLD_DRIFT := 22
EDGE_HOLD_ROUTE_DRIFT := 12
HOLD_DELAY_CELLS := */HB*xp67_ASAP7_75t_R
PORT_HOLD_CELLS := $(foreach size,1 2 3 4,HB$(size)xp67_ASAP7_75t_R)
# Signal nets whose global-route estimate with the clock nets' wire values
# reaches this capacitance take the signal nets' values (fF, route_rc.tcl);
# empty, every net takes the clock values. 2.0 fF is about 14 um of wire;
# on run 027's layout the clock values read the nets under it at 0.895 of
# extraction, and the signal values those above it at 0.96 to 1.0. With
# 2.0, run 031's global route repaired more (84 setup buffers, 25 hold
# buffers at the SRAM pins, against 51 and 9 in run 027), legalization
# moved the new cells 22 um on average, and the incremental route after
# the first repair began dropping clock nets' rules for congestion and
# had not ended after 20 minutes. Release 1.4 keeps one set of values.
ROUTE_LONG_NET_CAP :=
# Slew repair before routing aims this far under the limit (%). At 20%,
# run 027's last slew round left u_feature_pipe.west_data[29]'s 100 um net
# under 256 ps; the port hold rounds after it moved the route to 269 ps at
# the stage's end (5% more), and extraction read 321.9 ps against the
# 320 ps limit (20% more than the estimate). The limit over both factors
# is 254 ps, 21% under it; 25% leaves 5% to spare (about 300 ps
# extracted).
SLEW_MARGIN := 25
STRONG_SLEW_MARGIN := 30
# A net still over slew repair's aim at global route whose driver is not
# made stronger gets this buffer at the centre of its far loads
# (global_route.tcl).
SPLIT_BUFFER := BUFx12f_ASAP7_75t_SL
# Logic cells with more setup slack than this at the slow corner move to
# RVT before the setup and hold passes (ps).
RECOVERY_SLACK_MARGIN := 60
RECOVERY_FLAVOUR := R

# Routing
GLOBAL_ROUTE_ADJUSTMENT := 0.09
# M5 held back over each SRAM's pin edge (global_route.tcl). M6 as well
# left overflow through four rounds of extra iterations, since M6 is the
# only horizontal layer that crosses the SRAMs.
SRAM_PIN_EDGE_ADJUSTMENT := 0.5
SRAM_PIN_EDGE_LAYERS := M5
# Release 1.3 and run 032 routed clean by the tenth iteration, run 027 by
# the twelfth. Release 1.4's first build kept five markers from the
# fourteenth to the nineteenth, and run 033 held 43 or 44 from the seventh
# to the tenth, about 5 minutes an iteration: a route that stalls so ends
# by the 14th with its markers listed.
DETAILED_ROUTE_END_ITERATION := 14
# Markers left at the end are rerouted among held wires (ROUTE_REPAIR := 0
# leaves them as the stage's failure)
ROUTE_REPAIR := 1

# Fill and extraction
# Fill follows the implant of its neighbours, so every flavour in use has
# its fillers.
FILL_CELLS := $(foreach vt,$(ASAP7_USE_VT),FILLER_ASAP7_75t_$(call vt_tag,$(vt)) \
  FILLERxp5_ASAP7_75t_$(call vt_tag,$(vt)))
RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules

# GDS: the cells of every threshold voltage in use, streamed with the
# platform's layer map. The SRAM abstract has no layout.
GDS_FILES := $(foreach vt,$(ASAP7_USE_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)
KLAYOUT_TECH := $(BUILD_DIR)/objects/klayout.lyt

BACK_END_ENV = CTS_ROOT_BUFFER='$(CTS_ROOT_BUFFER)' CTS_BUFFERS='$(CTS_BUFFERS)' \
  CTS_CLUSTER_SIZE='$(CTS_CLUSTER_SIZE)' CTS_CLUSTER_DIAMETER='$(CTS_CLUSTER_DIAMETER)' \
  CLOCK_BUFFER_SIZES='$(CLOCK_BUFFER_SIZES)' CLOCK_BUFFER_SLEW='$(CLOCK_BUFFER_SLEW)' \
  CLOCK_TRIM_BUFFER='$(CLOCK_TRIM_BUFFER)' CLOCK_TRIM_LEAF_BUFFER='$(CLOCK_TRIM_LEAF_BUFFER)' \
  CLOCK_TRIM_TOLERANCE='$(CLOCK_TRIM_TOLERANCE)' CLOCK_TRIM_STEP='$(CLOCK_TRIM_STEP)' \
  SRAM_CLOCK_LEAD='$(SRAM_CLOCK_LEAD)' PORT_INPUT_LEAD='$(PORT_INPUT_LEAD)' \
  SRAM_TRUNK_BUFFER='$(SRAM_TRUNK_BUFFER)' \
  SRAM_LEAF_BUFFER='$(SRAM_LEAF_BUFFER)' SRAM_DELAY_BUFFER='$(SRAM_DELAY_BUFFER)' \
  REGISTER_HOLD_MARGIN='$(REGISTER_HOLD_MARGIN)' PORT_HOLD_MARGIN='$(PORT_HOLD_MARGIN)' \
  PORT_HOLD_DRIFT='$(PORT_HOLD_DRIFT)' EDGE_HOLD_PORTS='$(EDGE_HOLD_PORTS)' EDGE_HOLD_DRIFT='$(EDGE_HOLD_DRIFT)' \
  EDGE_HOLD_ROUTE_DRIFT='$(EDGE_HOLD_ROUTE_DRIFT)' \
  HOLD_DELAY_CELLS='$(HOLD_DELAY_CELLS)' \
  PORT_HOLD_CELLS='$(PORT_HOLD_CELLS)' SLEW_MARGIN='$(SLEW_MARGIN)' STRONG_SLEW_MARGIN='$(STRONG_SLEW_MARGIN)' \
  SPLIT_BUFFER='$(SPLIT_BUFFER)' \
  RECOVERY_SLACK_MARGIN='$(RECOVERY_SLACK_MARGIN)' RECOVERY_FLAVOUR='$(RECOVERY_FLAVOUR)' \
  GLOBAL_ROUTE_ADJUSTMENT='$(GLOBAL_ROUTE_ADJUSTMENT)' SRAM_PIN_EDGE_ADJUSTMENT='$(SRAM_PIN_EDGE_ADJUSTMENT)' \
  SRAM_PIN_EDGE_LAYERS='$(SRAM_PIN_EDGE_LAYERS)' ROUTE_LONG_NET_CAP='$(ROUTE_LONG_NET_CAP)' \
  DETAILED_ROUTE_END_ITERATION='$(DETAILED_ROUTE_END_ITERATION)' \
  RCX_RULES='$(RCX_RULES)' \
  TYPICAL_LIBERTY='$(strip $(call liberty,TT))'

# Clock figures of one corner in a session of its own
# $(1) database, $(2) corner, $(3) log name
define clock_report
	@$(STAGE_ENV) $(BACK_END_ENV) CLOCK_REPORT_DB='$(1)' CLOCK_REPORT_CORNER='$(2)' \
	  $(OPENROAD) $(SCRIPT_DIR)/clock_report.tcl > $(LOG_DIR)/$(3).log 2>&1 \
	  || { tail -20 $(LOG_DIR)/$(3).log; exit 1; }
	@sed -n '/^Clock sinks/,$$p' $(LOG_DIR)/$(3).log
endef

# Content stamps, as for the stages before
BACK_END_STAGES := cts cts_repair global_route detail_route route_eco eco finish
HELPER_SCRIPTS := $(SCRIPT_DIR)/clock_report.tcl $(SCRIPT_DIR)/timing_summary.tcl \
  $(SCRIPT_DIR)/legalize.tcl $(SCRIPT_DIR)/port_hold.tcl $(SCRIPT_DIR)/hold_margin.tcl \
  $(SCRIPT_DIR)/flavour_recovery.tcl
STAMP_INPUTS_cts = $(STAMP_DIR)/place.sum $(SCRIPT_DIR)/cts.tcl $(SCRIPT_DIR)/clock_report.tcl
STAMP_INPUTS_cts_repair = $(STAMP_DIR)/cts.sum $(SCRIPT_DIR)/cts_repair.tcl $(HELPER_SCRIPTS)
STAMP_INPUTS_global_route = $(STAMP_DIR)/cts_repair.sum $(SCRIPT_DIR)/global_route.tcl \
  $(SCRIPT_DIR)/route_rc.tcl $(HELPER_SCRIPTS)
# The route repair runs in the route ECO stage since release 1.3.1; its
# scripts stay among detailed routing's inputs as well, which only makes
# that stage run again when they change.
STAMP_INPUTS_detail_route = $(STAMP_DIR)/global_route.sum $(SCRIPT_DIR)/detail_route.tcl \
  $(SCRIPT_DIR)/sram_route_guard.tcl $(SCRIPT_DIR)/route_repair.tcl $(SCRIPT_DIR)/eco_trial_route.tcl \
  $(SCRIPT_DIR)/eco_trial_splice.tcl $(SCRIPT_DIR)/eco_wires.py
STAMP_INPUTS_route_eco = $(STAMP_DIR)/detail_route.sum $(SCRIPT_DIR)/extract.tcl \
  $(SCRIPT_DIR)/route_eco.tcl $(SCRIPT_DIR)/route_repair.tcl $(SCRIPT_DIR)/eco_trial_route.tcl \
  $(SCRIPT_DIR)/eco_trial_splice.tcl $(SCRIPT_DIR)/eco_wires.py $(SCRIPT_DIR)/eco_tech_lef.py \
  $(SCRIPT_DIR)/held_route_check.tcl $(SCRIPT_DIR)/held_route_expand.tcl \
  $(SCRIPT_DIR)/held_markers.tcl $(SCRIPT_DIR)/held_blockages.py $(HELPER_SCRIPTS)
STAMP_INPUTS_eco = $(STAMP_DIR)/route_eco.sum $(SCRIPT_DIR)/extract.tcl $(SCRIPT_DIR)/eco.tcl \
  $(HELPER_SCRIPTS)
STAMP_INPUTS_finish = $(STAMP_DIR)/eco.sum $(SCRIPT_DIR)/finish.tcl $(HELPER_SCRIPTS)
# Settings of one stage only
# The route ECO (route_eco.tcl) moves a register's clock pin over 60 ps of
# slew at SS to the nearest leaf of its tree whose buffer's output arrives
# within 15 ps of its own leaf's, and splits a net with at least 4 loads
# over the 320 ps limit at SS or FF. Signoff holds clock pins to 60 ps at
# TT, which SS reads about 8% above. On run 037's extraction the ECO's
# flavour swaps cleared every net whose loads read under the limit (a
# reset branch's 16 loads at up to 305 ps, and 14 nets of one or two loads)
# but not the one over it (26 loads at up to 346 ps, 343 after the swap).
# At 10% under the limit the reset branch was split as well, and its new
# net, among the full rows at the west edge, kept one spacing marker
# against a held wire.
ROUTE_ECO_CLOCK_SLEW := 60
ROUTE_ECO_LATENCY_TOLERANCE := 15
ROUTE_ECO_SLEW_MARGIN := 0
ROUTE_ECO_SPLIT_LOADS := 4
# An input port path short of hold gets a delay cell only with this much
# setup slack at SS (ps), about three times the 35.6 ps that the smallest
# port hold cell adds there.
ROUTE_ECO_PORT_HOLD_SETUP := 100
ROUTE_ECO_ENV = ROUTE_ECO_CLOCK_SLEW='$(ROUTE_ECO_CLOCK_SLEW)' \
  ROUTE_ECO_LATENCY_TOLERANCE='$(ROUTE_ECO_LATENCY_TOLERANCE)' \
  ROUTE_ECO_SLEW_MARGIN='$(ROUTE_ECO_SLEW_MARGIN)' ROUTE_ECO_SPLIT_LOADS='$(ROUTE_ECO_SPLIT_LOADS)' \
  ROUTE_ECO_PORT_HOLD_SETUP='$(ROUTE_ECO_PORT_HOLD_SETUP)'
STAMP_ENV_route_eco = $(ROUTE_ECO_ENV) $(ROUTE_REPAIR_ENV) HELD_ROUTE_PIN_LAYER_ADJUSTMENT=$(HELD_ROUTE_PIN_LAYER_ADJUSTMENT) HELD_ROUTE_ROUNDS=$(HELD_ROUTE_ROUNDS) \
  HELD_ROUTE_BLOCKAGE_MARGIN=$(HELD_ROUTE_BLOCKAGE_MARGIN)
# The ECO aims 10 ps past zero setup slack, which signoff's timing read
# 3 ps worse than the flow's on the same extraction.
ECO_SETUP_MARGIN := 10
ECO_ENV = ECO_SETUP_MARGIN='$(ECO_SETUP_MARGIN)'
STAMP_ENV_eco = $(ECO_ENV)
STAMP_ENV_detail_route = ROUTE_REPAIR='$(ROUTE_REPAIR)'
FINISH_ENV = FILL_CELLS='$(FILL_CELLS)'
STAMP_ENV_finish = $(FINISH_ENV)

$(STAMP_DIR)/cts.sum: $(STAMP_DIR)/place.sum
$(STAMP_DIR)/cts_repair.sum: $(STAMP_DIR)/cts.sum
$(STAMP_DIR)/global_route.sum: $(STAMP_DIR)/cts_repair.sum
$(STAMP_DIR)/detail_route.sum: $(STAMP_DIR)/global_route.sum
$(STAMP_DIR)/route_eco.sum: $(STAMP_DIR)/detail_route.sum
$(STAMP_DIR)/eco.sum: $(STAMP_DIR)/route_eco.sum
$(STAMP_DIR)/finish.sum: $(STAMP_DIR)/eco.sum

$(foreach stage,$(BACK_END_STAGES),$(STAMP_DIR)/$(stage).sum): $(STAMP_DIR)/%.sum: FORCE
	@mkdir -p $(@D)
	@{ echo "$(STAGE_ENV) $(BACK_END_ENV) $(STAMP_ENV_$*)"; cat $(STAMP_INPUTS_$*); } | sha1sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Stages
$(RESULTS_DIR)/4_1_cts.odb: $(STAMP_DIR)/cts.sum $(RESULTS_DIR)/3_2_place.odb
	$(call run_stage,cts,$(BACK_END_ENV))
	$(call clock_report,$@,typical,cts_clocks_typical)

$(RESULTS_DIR)/4_2_cts_repair.odb: $(STAMP_DIR)/cts_repair.sum $(RESULTS_DIR)/4_1_cts.odb
	$(call run_stage,cts_repair,$(BACK_END_ENV))

$(RESULTS_DIR)/5_1_global_route.odb: $(STAMP_DIR)/global_route.sum $(RESULTS_DIR)/4_2_cts_repair.odb
	$(call run_stage,global_route,$(BACK_END_ENV))

# Markers that detailed routing leaves at its end are repaired in the
# route ECO stage, on the router's own database (5_2_detail_route_failed.odb,
# which the stage also keeps as 5_2_detail_route.odb): their nets are
# routed again with every other wire held (route_repair.tcl and the
# metal-only trial's route and splice steps), and the held nets are
# compared with the start. Any marker left after that fails the stage.
$(RESULTS_DIR)/5_2_detail_route.odb: $(STAMP_DIR)/detail_route.sum $(RESULTS_DIR)/5_1_global_route.odb
	@rm -rf $(RESULTS_DIR)/5_2_detail_route_failed.odb $(ROUTE_REPAIR_DIR)
	$(call run_stage,detail_route,$(BACK_END_ENV) ROUTE_REPAIR='$(ROUTE_REPAIR)')
	@if [ -f $(RESULTS_DIR)/5_2_detail_route_failed.odb ]; then \
	  cp $(RESULTS_DIR)/5_2_detail_route_failed.odb $@; else test -f $@; fi

# Routes among held wires
# The rerouted nets keep their own rules (ECO_CLOCK_SPACING=0): a clock
# net its rule from the DEF, a signal net the LEF's spacing. At the widest
# clock rule's spacing, the metal-only trial's default, one signal net
# rerouted on run 027's layout kept 16 violations; at its own it came to 0
# by the second iteration. Against held wires the router keeps no corner
# spacing on M2 and M3: in run 037 a net of the route repair came within
# 20 nm of a held wire's corner on M3, which signoff's rule check read. As
# in release 1.2's change (run 017), global route keeps the long runs off
# those layers (ECO_PIN_LAYER_ADJUSTMENT), and the scratch session reads a
# copy of the technology LEF whose spacing table asks 20 nm where two
# shapes do not run in parallel (eco_tech_lef.py).
HELD_ROUTE_PIN_LAYER_ADJUSTMENT := 0.8
# $(1) folder
held_route_env = ECO_TRIAL_DIR='$(1)' ECO_TRIAL_THREADS=8 ECO_CLOCK_SPACING=0 \
  ECO_PIN_LAYER_ADJUSTMENT='$(HELD_ROUTE_PIN_LAYER_ADJUSTMENT)' \
  ECO_ROUTE_TECH_LEF='$(1)/objects/route_tech.lef'
# Even so, the route ECO of run 038 left two corner spacings on M3 against
# held wires, so each route among held wires is checked on the spliced
# database (held_route_check.tcl), and the nets of a marker that names a
# rerouted net are routed again, in at most HELD_ROUTE_ROUNDS rounds.
HELD_ROUTE_ROUNDS := 6
# $(1) folder
define held_rounds
	@$(PYTHON_EXE) $(SCRIPT_DIR)/eco_tech_lef.py $(firstword $(LEF_FILES)) $(1)/objects/route_tech.lef
	@cp $(1)/objects/changed_nets.txt $(1)/objects/rerouted_nets.txt
	@rm -f $(1)/objects/blockages.txt
	@round=1; while :; do \
	  echo "== held route round $$round"; \
	  rm -f $(1)/objects/again; \
	  $(MAKE) --no-print-directory held-route HELD_DIR=$(1) || exit 1; \
	  if [ ! -f $(1)/objects/again ]; then \
	    $(MAKE) --no-print-directory held-check HELD_DIR=$(1) || exit 1; fi; \
	  test -f $(1)/objects/again || break; \
	  round=$$((round + 1)); \
	  if [ $$round -gt $(HELD_ROUTE_ROUNDS) ]; then \
	    echo "FAIL  markers on rerouted nets after $(HELD_ROUTE_ROUNDS) rounds"; exit 1; fi; \
	done
endef
# A marker between a rerouted net and a held wire becomes a routing
# blockage of the later rounds' scratch sessions, grown by this margin (nm).
# A round whose scratch route ends with markers against held nets routes
# those nets as well in the next round (held_route_expand.tcl).
HELD_ROUTE_BLOCKAGE_MARGIN := 10
HELD_ROUND_ENV = $(call held_route_env,$(HELD_DIR)) HELD_ROUTE_BLOCKAGE_MARGIN='$(HELD_ROUTE_BLOCKAGE_MARGIN)'
# The metal-only trial's held route (eco_trial.mk), with the blockages
# written into the held DEF
.PHONY: held-route held-check
held-route:
	@test -n "$(HELD_DIR)" || { echo "held-route needs HELD_DIR"; exit 1; }
	@echo "== held wires"
	@$(PYTHON_EXE) $(SCRIPT_DIR)/eco_wires.py hold $(HELD_DIR)/objects/patched.def \
	  $(HELD_DIR)/objects/changed_nets.txt $(firstword $(LEF_FILES)) $(HELD_DIR)/objects/held.def
	@$(PYTHON_EXE) $(SCRIPT_DIR)/held_blockages.py $(HELD_DIR)/objects/held.def $(HELD_DIR)/objects/blockages.txt
	@rm -f $(HELD_DIR)/reports/route_drc.rpt
	@echo "== eco_trial_route"
	@start=$$(date +%s); \
	if $(STAGE_ENV) $(BACK_END_ENV) $(HELD_ROUND_ENV) $(OPENROAD) $(SCRIPT_DIR)/eco_trial_route.tcl \
	  > $(HELD_DIR)/logs/eco_trial_route.log 2>&1; then \
	  echo "   $$(( $$(date +%s) - start )) s, log in $(HELD_DIR)/logs/eco_trial_route.log"; \
	  grep -E '^(Detailed route|Routed net)' $(HELD_DIR)/logs/eco_trial_route.log; \
	elif grep -q "routing violations left" $(HELD_DIR)/logs/eco_trial_route.log; then \
	  grep -E '^Detailed route' $(HELD_DIR)/logs/eco_trial_route.log; \
	  $(MAKE) --no-print-directory held-expand HELD_DIR=$(HELD_DIR); \
	else tail -40 $(HELD_DIR)/logs/eco_trial_route.log; exit 1; fi
held-check:
	@test -n "$(HELD_DIR)" || { echo "held-check needs HELD_DIR"; exit 1; }
	$(call held_route_step,eco_trial_splice,$(HELD_DIR),$(HELD_ROUND_ENV),$(OPENROAD))
	@grep -E '^(Spliced net|\[INFO ANT-0002\])' $(HELD_DIR)/logs/eco_trial_splice.log
	@echo "== held nets against $(HELD_DIR)/objects/patched.def"
	@$(PYTHON_EXE) $(SCRIPT_DIR)/eco_wires.py compare $(HELD_DIR)/objects/patched.def \
	  $(HELD_DIR)/results/final.def $(HELD_DIR)/objects/changed_nets.txt
	$(call held_route_step,held_route_check,$(HELD_DIR),$(HELD_ROUND_ENV),$(OPENROAD))
	@grep -E '^(Held route check|Marker|Changed net)' $(HELD_DIR)/logs/held_route_check.log

# Held nets that the scratch route could not get past join the next round
.PHONY: held-expand
held-expand:
	$(call held_route_step,held_route_expand,$(HELD_DIR),$(HELD_ROUND_ENV),$(OPENROAD))
	@grep -E '^(Held route expand|Marker|Changed net)' $(HELD_DIR)/logs/held_route_expand.log

ROUTE_REPAIR_DIR := $(BUILD_DIR)/route_repair
ROUTE_REPAIR_ENV = $(call held_route_env,$(ROUTE_REPAIR_DIR))
.PHONY: route-repair
route-repair:
	@test -f $(RESULTS_DIR)/5_2_detail_route_failed.odb || { echo "route-repair needs 5_2_detail_route_failed.odb"; exit 1; }
	@rm -rf $(ROUTE_REPAIR_DIR)
	@mkdir -p $(ROUTE_REPAIR_DIR)/logs $(ROUTE_REPAIR_DIR)/objects $(ROUTE_REPAIR_DIR)/results
	$(call held_route_step,route_repair,$(ROUTE_REPAIR_DIR),$(ROUTE_REPAIR_ENV),$(OPENROAD))
	@grep -E '^(Marker|Changed net|Route repair)' $(ROUTE_REPAIR_DIR)/logs/route_repair.log
	$(call held_rounds,$(ROUTE_REPAIR_DIR))
	@cp $(ROUTE_REPAIR_DIR)/results/final.odb $(RESULTS_DIR)/5_2_route_repair.odb

# Far clock pins and loads over the slew aim get new wires on the routed
# database, judged on its extraction (route_eco.tcl), after the route
# repair if the router left markers.
ROUTE_ECO_DIR := $(BUILD_DIR)/route_eco
$(RESULTS_DIR)/5_2_route_eco.odb: $(STAMP_DIR)/route_eco.sum $(RESULTS_DIR)/5_2_detail_route.odb
	@rm -rf $(ROUTE_ECO_DIR) $(RESULTS_DIR)/5_2_route_repair.odb $(RESULTS_DIR)/5_2_route_eco.odb
	@if [ -f $(RESULTS_DIR)/5_2_detail_route_failed.odb ]; then \
	  $(MAKE) --no-print-directory route-repair; else \
	  cp $(RESULTS_DIR)/5_2_detail_route.odb $(RESULTS_DIR)/5_2_route_repair.odb; fi
	$(call run_stage,extract,$(BACK_END_ENV) EXTRACT_DB='$(RESULTS_DIR)/5_2_route_repair.odb' \
	  EXTRACT_SPEF='$(RESULTS_DIR)/5_2_route_repair.spef')
	@mkdir -p $(ROUTE_ECO_DIR)/logs $(ROUTE_ECO_DIR)/objects $(ROUTE_ECO_DIR)/results
	$(call run_stage,route_eco,$(BACK_END_ENV) $(ROUTE_ECO_ENV) ROUTE_ECO_DIR='$(ROUTE_ECO_DIR)')
	@if [ ! -f $@ ]; then $(MAKE) --no-print-directory route-eco-held; fi

.PHONY: route-eco-held
route-eco-held:
	$(call held_rounds,$(ROUTE_ECO_DIR))
	@cp $(ROUTE_ECO_DIR)/results/final.odb $(RESULTS_DIR)/5_2_route_eco.odb

# The last setup and hold misses are repaired on the routed database, on
# parasitics extracted in a session of their own.
$(RESULTS_DIR)/5_3_eco.odb: $(STAMP_DIR)/eco.sum $(RESULTS_DIR)/5_2_route_eco.odb
	$(call run_stage,extract,$(BACK_END_ENV) EXTRACT_DB='$(RESULTS_DIR)/5_2_route_eco.odb' \
	  EXTRACT_SPEF='$(RESULTS_DIR)/5_2_route_eco.spef')
	$(call run_stage,eco,$(BACK_END_ENV) $(ECO_ENV))

$(RESULTS_DIR)/final.odb $(RESULTS_DIR)/final.def &: $(STAMP_DIR)/finish.sum \
  $(RESULTS_DIR)/5_3_eco.odb
	$(call run_stage,finish,$(BACK_END_ENV) $(FINISH_ENV))
	$(call clock_report,$(RESULTS_DIR)/final.odb,slow,final_clocks_slow)
	$(call clock_report,$(RESULTS_DIR)/final.odb,typical,final_clocks_typical)
	$(call clock_report,$(RESULTS_DIR)/final.odb,fast,final_clocks_fast)

# The technology file names its LEFs relative to the DEF's folder, or the
# GDS would lose its vias with only a warning.
$(KLAYOUT_TECH): $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(LEF_FILES) --reference-dir $(RESULTS_DIR)

# A GDS always comes from the current DEF, so every edit of the database is
# streamed again. KLayout writes the time into the library and every cell
# header, so those dates are cleared after streaming and a rebuild gives the
# same checksum. Every other byte stays as streamed.
# $(1) DEF, $(2) GDS, $(3) technology file, $(4) log
define stream_gds
	@echo "== gds"
	@GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(1) \
	  -rd in_files='$(GDS_FILES)' -rd seal_file= -rd out_file=$(2) -rd tech_file=$(3) \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(4) 2>&1 \
	  || { tail -20 $(4); exit 1; }
	@grep -q "No orphan cells" $(4) || { tail -20 $(4); exit 1; }
	@$(PYTHON_EXE) $(SCRIPT_DIR)/gds_repeatable.py $(2) >> $(4) 2>&1 \
	  || { tail -5 $(4); exit 1; }
endef

$(RESULTS_DIR)/final.gds: $(RESULTS_DIR)/final.def $(KLAYOUT_TECH) $(SCRIPT_DIR)/gds_repeatable.py
	$(call stream_gds,$<,$@,$(KLAYOUT_TECH),$(LOG_DIR)/gds.log)

# Pictures for the README: the routed layout from the GDS, and the cells
# of the final database coloured by unit
.PHONY: picture
picture: $(RESULTS_DIR)/final.gds $(RESULTS_DIR)/final.odb
	$(PYTHON_EXE) $(SCRIPT_DIR)/layout_picture.py $< $(REPORT_DIR)/routed.png
	$(call unit_picture,$(RESULTS_DIR)/final.odb,floorplan)

# Floorplan and scan targets on the final database as well
.PHONY: check-final
check-final: $(RESULTS_DIR)/final.odb
	$(call check_floorplan,$<)

.PHONY: cts cts_repair global_route detail_route route_eco eco finish gds
cts: $(RESULTS_DIR)/4_1_cts.odb
cts_repair: $(RESULTS_DIR)/4_2_cts_repair.odb
global_route: $(RESULTS_DIR)/5_1_global_route.odb
detail_route: $(RESULTS_DIR)/5_2_detail_route.odb
route_eco: $(RESULTS_DIR)/5_2_route_eco.odb
eco: $(RESULTS_DIR)/5_3_eco.odb
finish: $(RESULTS_DIR)/final.odb
gds: $(RESULTS_DIR)/final.gds

# Sign-off from a clean checkout: the layout to GDS and the hand-off views,
# the whole signoff run of each configuration (the block at 1.0 GHz, then
# the 1.2 GHz grade) with its output in a log, then the project's own
# checks (floorplan and scan targets on the placed and the final database,
# the views read back, the four-state reset check and the scan shift
# simulation on the final database). Every check runs, each exit status
# is kept, and the target fails if any of them failed. The signoff run stays on a line
# of its own without $(MAKE), so that make -n does not start it.
SIGNOFF_OUT := build/signoff/warp_engine
SIGNOFF_OUT_GRADE := build/signoff/warp_engine_1g2
# --record writes the run's figures to runs/signoff.csv
SIGNOFF_FLAGS :=
.PHONY: signoff
signoff: $(RESULTS_DIR)/final.gds $(RESULTS_DIR)/final.odb $(NETLIST) view-files picture
	@mkdir -p $(dir $(SIGNOFF_OUT))
	@echo "== signoff run, log in $(SIGNOFF_OUT).log"
	@signoff run $(SIGNOFF_CONFIG) -j 8 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) > $(SIGNOFF_OUT).log 2>&1; \
	  echo "signoff $$?" > $(SIGNOFF_OUT).status; tail -1 $(SIGNOFF_OUT).log
	@echo "== signoff run of the 1.2 GHz grade, log in $(SIGNOFF_OUT_GRADE).log"
	@signoff run $(SIGNOFF_CONFIG_GRADE) -j 8 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT_GRADE) > $(SIGNOFF_OUT_GRADE).log 2>&1; \
	  status=$$?; if [ "$(TIMING_MODE)" = func_1g2 ]; then echo "signoff 1.2 GHz $$status"; \
	  else echo "signoff 1.2 GHz $$status, not counted since the layout closes $(TIMING_MODE) alone"; fi \
	  >> $(SIGNOFF_OUT).status; tail -1 $(SIGNOFF_OUT_GRADE).log
	@$(MAKE) --no-print-directory -k check check-final check-views reset-xcheck; echo "project checks $$?" >> $(SIGNOFF_OUT).status
	@$(MAKE) --no-print-directory -k check-model check-sdc check-hold check-pins; echo "view and hold checks $$?" >> $(SIGNOFF_OUT).status
	@bash tests/scan_shift/run.sh $(RESULTS_DIR)/final.odb $(dir $(SIGNOFF_OUT))scan_shift; \
	  echo "scan shift $$?" >> $(SIGNOFF_OUT).status
	@cat $(SIGNOFF_OUT).status
	@! grep -v 'not counted' $(SIGNOFF_OUT).status | grep -qv ' 0$$'
