# ============================================================================
# checks.mk : the project's own checks beyond sign-off
# ============================================================================

BUILD        ?= build
THREADS      ?= 4
PYTHON       ?= python3
STA          ?= sta
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

CHECK_DIR    ?= $(BUILD)/checks
SLICE_BUILD  ?= $(BUILD)/mxq_slice
TOP_BUILD    ?= $(BUILD)/rona_mxq
SLICE_FINISH ?= $(SLICE_BUILD)/finish
TOP_FINISH   ?= $(TOP_BUILD)/finish
SIGNOFF_DIR  ?= $(BUILD)/signoff

# Scan chains as stitched, and the sign-off runs that read each layout
SLICE_CHAINS ?= $(SLICE_BUILD)/place/scan_chains.rpt
TOP_CHAINS   ?= $(TOP_BUILD)/place/scan_chains.rpt
SLICE_REPORT ?= $(SIGNOFF_DIR)/mxq_slice/report.json
TOP_REPORT   ?= $(SIGNOFF_DIR)/rona_mxq/report.json

# Root of the RTL, models and benches that the checks read. Another release
# gives its own copy of the sources, and BENCH_DESIGN a design JSON whose
# bench runs replace the default list.
SOURCE_DIR   ?= .
BENCH_DESIGN ?=
source_root   = $(if $(filter .,$(SOURCE_DIR)),,$(SOURCE_DIR)/)

# Four-state run of the simulator
XPROP_RUN ?= tools/checks/xprop.sh

CHECK_LEFS := $(foreach tag,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
              $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

.PHONY: check-all check-flat check-shift check-xprop check-targets
.PHONY: check-outline check-channels check-slvt check-ir check-clocks

# Every check runs, and the first failure does not hide the others.
check_make = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

check-all:
	@status=0; \
	for check in flat shift xprop targets; do $(check_make) check-$$check || status=1; done; \
	$(check_make) latency-netlist || status=1; \
	$(check_make) check-monitors || status=1; \
	exit $$status

# ============================================================================
# Flat timing
# ============================================================================

# One session per mode and corner. Missing inputs are left to the session,
# which names them and fails.
flat_inputs = $(wildcard $(TOP_FINISH)/rona_mxq.v $(TOP_FINISH)/rona_mxq.spef \
                $(SLICE_FINISH)/mxq_slice.v $(SLICE_FINISH)/mxq_slice.spef \
                constraints/rona_mxq.*.sdc $(if $(FLOW_GRADE),constraints/rona_mxq_$(FLOW_GRADE).func.sdc)) \
              scripts/flat_timing.tcl

$(CHECK_DIR)/flat/%/done: $(flat_inputs)
	@mkdir -p $(@D)
	@echo "flat timing $*: running"
	@FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) \
	  FLAT_TOP=$(TOP_FINISH) FLAT_SLICE=$(SLICE_FINISH) FLAT_OUT=$(@D) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(STA) -no_init -no_splash -threads $(THREADS) -exit scripts/flat_timing.tcl \
	  > $(@D).log 2>&1; status=$$?; \
	  grep -E '^FLAT (DONE|FAIL)|^Error' $(@D).log || echo "FLAT FAIL $*: no verdict in $(@D).log"; \
	  [ $$status -eq 0 ] && [ -f $@ ]

check-flat: $(foreach session,func_slow func_fast shift_slow shift_fast,$(CHECK_DIR)/flat/$(session)/done)
	@$(PYTHON) scripts/flat_report.py $(CHECK_DIR)/flat

# ============================================================================
# Scan shift
# ============================================================================

# The slice runs alone on its four chains, and the top on all 36.
check-shift:
	@echo "scan shift mxq_slice"
	@PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/scan_shift.py --level mxq_slice \
	  --netlist $(SLICE_FINISH)/mxq_slice.v --chains $(SLICE_CHAINS) \
	  --work $(CHECK_DIR)/shift/mxq_slice --threads $(THREADS)
	@echo "scan shift rona_mxq"
	@PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/scan_shift.py --level rona_mxq \
	  --netlist $(SLICE_FINISH)/mxq_slice.v --netlist $(TOP_FINISH)/rona_mxq.v \
	  --chains $(TOP_CHAINS) --work $(CHECK_DIR)/shift/rona_mxq --threads $(THREADS)

# ============================================================================
# Four-state reset
# ============================================================================

XPROP_SOURCES = $(sort $(wildcard $(source_root)rtl/*.sv)) $(source_root)model/fakeregfile_128x64.v \
                $(source_root)model/ICGx1_ASAP7_75t_R.v
XPROP_BENCH   = $(source_root)scripts/xprop_tb.sv

# The RTL and the final netlists run the same bench. The netlists take cell
# models made from the kit's Liberty at run time.
check-xprop:
	@status=0; \
	echo "four-state reset, RTL"; \
	$(XPROP_RUN) $(CHECK_DIR)/xprop/rtl $(XPROP_SOURCES) $(XPROP_BENCH) || status=1; \
	echo "four-state reset, final netlists"; \
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/cell_models.py --work $(CHECK_DIR)/xprop/models \
	  --netlist $(SLICE_FINISH)/mxq_slice.v --netlist $(TOP_FINISH)/rona_mxq.v && \
	$(XPROP_RUN) $(CHECK_DIR)/xprop/netlist $$(cat $(CHECK_DIR)/xprop/models/models.f) \
	  $(SLICE_FINISH)/mxq_slice.v $(TOP_FINISH)/rona_mxq.v $(XPROP_BENCH) || status=1; \
	exit $$status

# ============================================================================
# Targets
# ============================================================================

check-targets:
	@status=0; \
	for check in outline channels slvt ir clocks; do $(check_make) check-$$check || status=1; done; \
	exit $$status

check-outline:
	@$(PYTHON) scripts/slice_outline.py --def $(SLICE_FINISH)/mxq_slice.def \
	  $(foreach lef,$(CHECK_LEFS),--lef $(lef))

check-channels:
	@$(PYTHON) scripts/top_channels.py --def $(TOP_FINISH)/rona_mxq.def \
	  --lef $(SLICE_BUILD)/views/mxq_slice.lef

check-slvt:
	@$(PYTHON) scripts/slvt_share.py --netlist mxq_slice=$(SLICE_FINISH)/mxq_slice.v \
	  --netlist rona_mxq=$(TOP_FINISH)/rona_mxq.v

# Each level's sign-off report must have read the layout that is built now.
check-ir:
	@$(PYTHON) scripts/ir_levels.py \
	  --report mxq_slice=$(SLICE_REPORT) --layout mxq_slice=$(SLICE_FINISH)/mxq_slice.def \
	  --report rona_mxq=$(TOP_REPORT) --layout rona_mxq=$(TOP_FINISH)/rona_mxq.def

check-clocks: $(foreach corner,slow typical fast,$(CHECK_DIR)/flat/func_$(corner)/done)
	@$(PYTHON) scripts/clock_levels.py --flat $(CHECK_DIR)/flat --corner slow --corner typical --corner fast

# ============================================================================
# Bus plan
# ============================================================================

# The tables of doc/bus_plan.rst come from the routed top and the flat
# timing. A build whose reports name no commit needs BUS_PLAN_COMMIT.
BUS_PLAN_COMMIT ?=

# The plan is written even when the flat check fails on something other than
# the segments, such as a slice port budget, because the segments' slack is
# what it reports. The generator refuses segment tables that a session has
# since changed.
.PHONY: bus-plan
bus-plan: $(foreach session,func_slow func_fast shift_slow shift_fast,$(CHECK_DIR)/flat/$(session)/done)
	@$(PYTHON) scripts/flat_report.py $(CHECK_DIR)/flat || echo "bus plan: the flat timing check fails"
	@$(PYTHON) scripts/bus_plan.py --def $(TOP_FINISH)/rona_mxq.def --slice-def $(SLICE_FINISH)/mxq_slice.def \
	  $(foreach lef,$(CHECK_LEFS) $(SLICE_BUILD)/views/mxq_slice.lef,--lef $(lef)) \
	  --flat $(CHECK_DIR)/flat --report $(TOP_FINISH)/finish_timing.rpt \
	  $(if $(BUS_PLAN_COMMIT),--commit $(BUS_PLAN_COMMIT)) --doc doc/bus_plan.rst

# ============================================================================
# Supplies
# ============================================================================

# Every supply pin of the level's placed design is on a supply net of its
# kind. CI runs it on the placed slice.
.PHONY: check-supply
supply_lefs = $(TECH_LEF) $(CHECK_LEFS) $(if $(filter rona_mxq,$(LEVEL)),$(SLICE_BUILD)/views/mxq_slice.lef)

check-supply:
	@SUPPLY_LEFS="$(supply_lefs)" SUPPLY_DEF=$(BUILD)/$(LEVEL)/place/$(LEVEL).def \
	  openroad -no_init -exit scripts/supply_pins.tcl 2>&1 | grep -E '^SUPPLY (PASS|FAIL)' ; \
	  exit $${PIPESTATUS[0]}

# ============================================================================
# Spare cells
# ============================================================================

# Clusters, ties, clocks and reach of the spare cells, against the plan that
# placement wrote. CI runs the placed slice, and the bad case must fail.
.PHONY: check-spares check-spares-placed check-spares-case spare-case

SPARE_REACH_SLICE ?= 15
SPARE_REACH_TOP   ?= 40
SPARE_PLACED_DEF  ?= $(SLICE_BUILD)/place/mxq_slice.def
SPARE_PLAN        ?= $(dir $(SPARE_PLACED_DEF))spares.csv
SPARE_CASE        ?= tests/cases/spares_cluster_removed

spare_check      = $(PYTHON) scripts/spare_check.py
spare_slice_lefs = $(foreach lef,$(CHECK_LEFS),--lef $(lef))
spare_top_lefs   = $(foreach lef,$(CHECK_LEFS) $(SLICE_BUILD)/views/mxq_slice.lef,--lef $(lef))

check-spares:
	@status=0; \
	$(spare_check) --def $(SLICE_FINISH)/mxq_slice.def $(spare_slice_lefs) --stage final \
	  --reach $(SPARE_REACH_SLICE) --plan $(SLICE_BUILD)/place/spares.csv \
	  --out $(CHECK_DIR)/spares_mxq_slice.rpt || status=1; \
	$(spare_check) --def $(TOP_FINISH)/rona_mxq.def $(spare_top_lefs) --stage final \
	  --reach $(SPARE_REACH_TOP) --plan $(TOP_BUILD)/place/spares.csv \
	  --out $(CHECK_DIR)/spares_rona_mxq.rpt || status=1; \
	exit $$status

# An empty SPARE_PLAN leaves out the comparison with the plan.
check-spares-placed:
	@$(spare_check) --def $(SPARE_PLACED_DEF) $(spare_slice_lefs) --stage placed \
	  --reach $(SPARE_REACH_SLICE) $(if $(SPARE_PLAN),--plan $(SPARE_PLAN)) \
	  --out $(CHECK_DIR)/spares_placed.rpt

# The case lacks one cluster, so the check must fail on the reach and on the
# planned cluster that is missing.
check-spares-case:
	@output=$$($(spare_check) --def $(SPARE_CASE).def.gz $(spare_slice_lefs) --stage placed \
	  --reach $(SPARE_REACH_SLICE) --plan $(SPARE_CASE).csv 2>&1); status=$$?; \
	echo "$$output" | grep '^SPARES'; \
	if [ $$status -eq 1 ] \
	  && echo "$$output" | grep -q '^SPARES FAIL mxq_slice: largest distance .* over the limit' \
	  && echo "$$output" | grep -q '^SPARES FAIL mxq_slice: planned cluster spare_c[0-9]* .* is not in the layout'; then \
	  echo "SPARES CASE PASS: the check fails on the case with a cluster removed, as expected"; \
	else \
	  echo "SPARES CASE FAIL: the check does not fail on the reach and the missing cluster (exit $$status)"; \
	  exit 1; \
	fi

# Writes the case again from a placed slice and its plan
spare-case:
	@$(PYTHON) scripts/spare_case.py --def $(SPARE_PLACED_DEF) $(spare_slice_lefs) --plan $(SPARE_PLAN) \
	  --reach $(SPARE_REACH_SLICE) --out $(SPARE_CASE).def.gz --out-plan $(SPARE_CASE).csv

# ============================================================================
# Latency on the routed netlists
# ============================================================================

# Reads the finished netlists as they are, and never rebuilds them.
LATENCY_NETLIST_DIR ?= $(BUILD)/latency_netlist

.PHONY: latency-netlist
latency-netlist:
	@BUILD_DIR=$(LATENCY_NETLIST_DIR) TOP_NETLIST=$(TOP_FINISH)/rona_mxq.v \
	  SLICE_NETLIST=$(SLICE_FINISH)/mxq_slice.v PLATFORM_DIR=$(PLATFORM_DIR) PYTHON=$(PYTHON) \
	  sh tests/latency/run.sh --netlist

# ============================================================================
# Tile store and clock gate monitors
# ============================================================================

# Every bench run again with monitors bound to the register files and clock
# gates of the RTL. Sign-off's bench may not reach inside the design, so
# these checks run here. The file list names its sources from SOURCE_DIR.
.PHONY: check-monitors
check-monitors:
	@mkdir -p $(CHECK_DIR)/monitors
	@cd $(SOURCE_DIR) && CACHE_DIR=$(abspath $(CHECK_DIR))/monitors/sim BENCH_FILES=tb/rona_mxq_monitors.f \
	  BENCH_DESIGN=$(if $(BENCH_DESIGN),$(abspath $(BENCH_DESIGN))) \
	  sh $(abspath tools/sim_bench.sh) -DMXQ_MONITORS; status=$$?; \
	  if [ $$status -eq 0 ]; then echo "MONITORS PASS"; else echo "MONITORS FAIL"; fi; \
	  exit $$status
