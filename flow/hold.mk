# Hold slack by endpoint class on signoff's layout and parasitics, in every
# mode at every corner. The register and scan classes are held to
# HOLD_CLASS_MARGIN ps. HOLD_SIGNOFF_DIR and HOLD_SIGNOFF_DIR_GRADE may name
# another run's output, which the check only reads.
HOLD_CHECK_DIR := build/hold_check
HOLD_SIGNOFF_DIR := $(SIGNOFF_OUT)
# The grade's mode is compared with the grade's own signoff run, since the
# block's run times func and shift alone; both read the same layout.
HOLD_SIGNOFF_DIR_GRADE := $(SIGNOFF_OUT_GRADE)
hold_signoff_dir = $(if $(findstring func_1g2,$(1)),$(HOLD_SIGNOFF_DIR_GRADE),$(HOLD_SIGNOFF_DIR))
HOLD_CLASS_MARGIN := 6
HOLD_MODES := func func_1g2 shift
HOLD_CORNERS := SS TT FF
HOLD_CASES := $(foreach mode,$(HOLD_MODES),$(foreach corner,$(HOLD_CORNERS),$(mode)_$(corner)))
HOLD_OPENROAD := openroad -no_init -no_splash -threads 2 -exit

# Clock gate copies of the SEQ libraries
# The kit gives the gates' falling CLK to GCLK arc the condition ENA or SE,
# and OpenSTA then passes no rising edge through a gate whose ENA or SE is
# held at 1. The copies drop that condition, as signoff's do.
HOLD_LIBERTY_DIR := build/hold_check/liberty
GATE_CONDITION := when : "(ENA) + (!ENA \* SE)";
hold_liberty = $(patsubst $(LIB_DIR)/asap7sc7p5t_SEQ_%,$(HOLD_LIBERTY_DIR)/asap7sc7p5t_SEQ_%, \
  $(call liberty,$(1)))

$(HOLD_LIBERTY_DIR)/%.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(@D)
	@grep -q '$(GATE_CONDITION)' $< || { echo "FAIL  no clock gate condition in $<"; exit 1; }
	@sed '/$(GATE_CONDITION)/d' $< > $@

# One session for each mode and corner
HOLD_RUNS := $(addprefix hold-,$(HOLD_CASES))
.PHONY: check-hold $(HOLD_RUNS)
$(HOLD_RUNS): hold-%: $(foreach corner,$(HOLD_CORNERS),$(call hold_liberty,$(corner)))
	@mkdir -p $(HOLD_CHECK_DIR)
	@HOLD_MODE=$(patsubst %_$(lastword $(subst _, ,$*)),%,$*) HOLD_CORNER=$(lastword $(subst _, ,$*)) \
	  HOLD_LIBERTY='$(strip $(call hold_liberty,$(lastword $(subst _, ,$*))))' \
	  HOLD_SIGNOFF_DIR='$(call hold_signoff_dir,$*)' HOLD_CLASS_MARGIN='$(HOLD_CLASS_MARGIN)' \
	  $(HOLD_OPENROAD) scripts/check_hold.tcl > $(HOLD_CHECK_DIR)/$*.log 2>&1; \
	  echo "$$?" > $(HOLD_CHECK_DIR)/$*.status

# Every session runs, three at a time. A session that stopped early, or
# left no verdict, fails the check.
check-hold:
	@echo "== check_hold on $(HOLD_SIGNOFF_DIR) and $(HOLD_SIGNOFF_DIR_GRADE), bound $(HOLD_CLASS_MARGIN) ps"
	@mkdir -p $(HOLD_CHECK_DIR)
	@rm -f $(foreach case,$(HOLD_CASES),$(HOLD_CHECK_DIR)/$(case).log $(HOLD_CHECK_DIR)/$(case).status)
	@$(MAKE) --no-print-directory -k -j 3 $(HOLD_RUNS) || true
	@status=0; \
	for case in $(HOLD_CASES); do \
	  grep -h '^class ' $(HOLD_CHECK_DIR)/$$case.log 2>/dev/null; \
	done; \
	for case in $(HOLD_CASES); do \
	  log=$(HOLD_CHECK_DIR)/$$case.log; \
	  grep -h -E '^(PASS|FAIL) ' $$log 2>/dev/null; \
	  grep -q '^FAIL ' $$log 2>/dev/null && status=1; \
	  if ! grep -q '^hold check ' $$log 2>/dev/null; then \
	    echo "FAIL  $$case: session stopped, log in $$log"; \
	    grep -h -m3 -E '^(Error|\[ERROR)' $$log 2>/dev/null; \
	    status=1; \
	  fi; \
	done; \
	exit $$status
