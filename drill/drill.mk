# ============================================================================
# drill.mk : metal-only drill on release 2.1's routed slice
# ============================================================================

# The drill clones a configuration register of release 2.1's slice into a
# spare flop by wiring alone, and writes everything into a folder of its
# own, so the release keeps its results.
DRILL_RELEASE := g1200sp
DRILL_GRADE   := 1200
DRILL_BUILD   := $(BUILD)/$(DRILL_RELEASE)
DRILL_DIR     := $(DRILL_BUILD)/drill
DRILL_START   := $(DRILL_BUILD)/mxq_slice/finish/mxq_slice.odb
DRILL_FINISH  := $(DRILL_DIR)/finish
DRILL_CHAINS  := $(DRILL_DIR)/views/mxq_slice_scan_chains.rpt

.PHONY: drill-g1200sp check-shift-drill-g1200sp check-flat-drill-g1200sp check-held-drill-g1200sp
.PHONY: check-views-drill-g1200sp check-spares-drill-g1200sp

drill-g1200sp:
	@mkdir -p $(DRILL_DIR)
	@echo "drill $(DRILL_RELEASE): running, log in $(DRILL_DIR)/drill.log"
	@FLOW_GRADE=$(DRILL_GRADE) FLOW_SPARES=1 FLOW_BUILD=$(abspath $(DRILL_BUILD)) \
	  DRILL_START=$(abspath $(DRILL_START)) DRILL_DIR=$(abspath $(DRILL_DIR)) PYTHON_EXE=$(PYTHON) \
	  $(call flow_script_cmd,drill/mxq_slice_1200sp.tcl,$(DRILL_DIR)/drill.log); status=$$?; \
	  grep -E '^(drill|SPLICE|HELD)|^Error' $(DRILL_DIR)/drill.log; \
	  if [ -f $(DRILL_DIR)/finish.log ]; then grep -E '^drill hop|^Error' $(DRILL_DIR)/finish.log; fi; \
	  exit $$status

# ----------------------------------------------------------------------------
# Checks on the drilled slice
# ----------------------------------------------------------------------------

# The top's chain report counts the slice's chains as laid out, so the top
# run reads a copy in which the chains through the changed slice chain are
# one flop longer.
check-shift-drill-g1200sp:
	@$(PYTHON) drill/top_chains.py --top $(DRILL_BUILD)/rona_mxq/place/scan_chains.rpt \
	  --slice-before $(DRILL_BUILD)/mxq_slice/views/mxq_slice_scan_chains.rpt --slice-after $(DRILL_CHAINS) \
	  --out $(DRILL_DIR)/checks/rona_mxq_scan_chains.rpt
	@$(MAKE) --no-print-directory check-shift SLICE_FINISH=$(DRILL_FINISH) SLICE_CHAINS=$(DRILL_CHAINS) \
	  TOP_FINISH=$(DRILL_BUILD)/rona_mxq/finish TOP_CHAINS=$(DRILL_DIR)/checks/rona_mxq_scan_chains.rpt \
	  CHECK_DIR=$(DRILL_DIR)/checks THREADS=$(THREADS)

# The top as laid out for release 2.1, timed flat with the drilled slice's
# netlist and parasitics, and the clock between the levels
check-flat-drill-g1200sp:
	@status=0; \
	$(MAKE) --no-print-directory check-flat FLOW_GRADE=$(DRILL_GRADE) TOP_FINISH=$(DRILL_BUILD)/rona_mxq/finish \
	  SLICE_FINISH=$(DRILL_FINISH) CHECK_DIR=$(DRILL_DIR)/checks THREADS=$(THREADS) || status=1; \
	$(MAKE) --no-print-directory check-clocks FLOW_GRADE=$(DRILL_GRADE) TOP_FINISH=$(DRILL_BUILD)/rona_mxq/finish \
	  SLICE_FINISH=$(DRILL_FINISH) CHECK_DIR=$(DRILL_DIR)/checks THREADS=$(THREADS) || status=1; \
	exit $$status

# Every net that the drill left alone keeps the start's wiring
check-held-drill-g1200sp:
	@$(PYTHON) drill/def_nets.py compare --start $(DRILL_BUILD)/mxq_slice/finish/mxq_slice.def \
	  --drilled $(DRILL_FINISH)/mxq_slice.def --nets $(DRILL_DIR)/edit/changed_nets.txt \
	  --out $(DRILL_DIR)/held_wiring.rpt

# Port timing of the drilled slice's views against release 2.1's, at the
# port budgets' load
check-views-drill-g1200sp:
	@mkdir -p $(DRILL_DIR)/checks
	@$(PYTHON) scripts/compare_views.py --before $(DRILL_BUILD)/mxq_slice/views --after $(DRILL_DIR)/views \
	  --corner slow --corner typical --corner fast --slew 20 --load 11 --rst $(DRILL_DIR)/checks/views.rst

# The spare check on the drilled slice, with the spare that the clone took
# listed as used by a fix
check-spares-drill-g1200sp:
	@$(PYTHON) scripts/spare_check.py --def $(DRILL_FINISH)/mxq_slice.def $(foreach lef,$(CHECK_LEFS),--lef $(lef)) \
	  --stage final --reach $(SPARE_REACH_SLICE) --used $(DRILL_DIR)/edit/spare.txt \
	  --out $(DRILL_DIR)/checks/spares_mxq_slice.rpt
