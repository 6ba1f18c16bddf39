# Path classes of one mode on a routed database: failing endpoints by
# class, the worst path of each, and the parts of the input classes' delay
# Included by the Makefile after the back end.

CLASS_MODE := func_1g2
CLASS_DB := $(RESULTS_DIR)/final.odb
CLASS_SPEF := $(RESULTS_DIR)/final.spef
CLASS_DIR := $(REPORT_DIR)/path_classes_$(CLASS_MODE)

.PHONY: path-classes
path-classes:
	@echo "== path_classes $(CLASS_MODE) on $(CLASS_DB)"
	@mkdir -p $(CLASS_DIR) $(LOG_DIR)
	@$(STAGE_ENV) CLASS_DB='$(CLASS_DB)' CLASS_SPEF='$(CLASS_SPEF)' CLASS_SDC='constraints/$(CLASS_MODE).sdc' \
	  CLASS_DIR='$(CLASS_DIR)' $(OPENROAD) scripts/path_classes.tcl > $(LOG_DIR)/path_classes_$(CLASS_MODE).log 2>&1 \
	  || { tail -20 $(LOG_DIR)/path_classes_$(CLASS_MODE).log; exit 1; }
	@$(PYTHON_EXE) scripts/path_classes.py $(CLASS_DIR) --title "$(CLASS_MODE) on $(CLASS_DB)" \
	  | tee $(CLASS_DIR)/classes.txt
