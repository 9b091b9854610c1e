# ============================================================================
# Makefile : synthesis, layout stages and checks of Rona-MXQ
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

BUILD   ?= build
LEVEL   ?= mxq_slice
THREADS ?= 4

include tools/tools.mk
include scripts/checks.mk
include drill/drill.mk

# ============================================================================
# Kit
# ============================================================================

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef

# Threshold flavours in use; SLVT may join while it stays under 35% of cells.
VT ?= RVT LVT

vt_tag_RVT  := R
vt_tag_LVT  := L
vt_tag_SLVT := SL

# $(1) corner: SS or FF, $(2) threshold flavours
cell_libs = $(foreach vt,$(2), \
              $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
              $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)

LIB_SLOW := $(strip $(call cell_libs,SS,$(VT)))

# The register file has one typical view, which serves every corner.
SRAM_LIB := $(LIB_DIR)/fakeregfile_128x64.lib
SRAM_LEF := $(LEF_DIR)/fakeregfile_128x64.lef

# Repair in layout may pick any flavour, so the equivalence check knows all.
LIB_EQUIV := $(strip $(call cell_libs,SS,RVT LVT SLVT)) $(SRAM_LIB)

TECH_LEF  := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(VT),$(LEF_DIR)/asap7sc7p5t_28_$(vt_tag_$(vt))_1x_220121a.lef)

# Cells that synthesis and repair must not use. Every flop needs a scan twin
# for the swap after the floorplan, so DFFHQx4, the falling-edge and
# asynchronous flops and the latches are barred. Scan flops and clock gates
# only enter by the swap or by instantiation.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

# The top's synthesis times the slice as a black box, whatever the build
# folder already holds, so that a build does not depend on earlier runs. The
# top's layout stages read the slice's views.
SLICE_LIB ?=

# ============================================================================
# Sources
# ============================================================================

RTL_FILES   := $(sort $(wildcard rtl/*.sv))
MODEL_FILES := $(sort $(wildcard model/*.v model/*.sv))

# A speed grade other than the 941 ps one (FLOW_GRADE, such as 1200) reads
# the functional constraints constraints/LEVEL_GRADE.func.sdc and the layout
# settings flow/grade_GRADE.tcl. It is built in a folder of its own, by the
# targets of its release below.
FLOW_GRADE ?=
grade_suffix = $(if $(FLOW_GRADE),_$(FLOW_GRADE))

# FLOW_SPARES = 1 adds a grade's spare cells after global placement.
FLOW_SPARES ?=

# CLOCK_GATE_CELL gives a grade's slice inferred clock gates of that cell,
# on banks of at least CLOCK_GATE_MIN_BITS registers that share an enable.
CLOCK_GATE_CELL     ?=
CLOCK_GATE_MIN_BITS ?=

# FLOW_TUNE_LEAVES = 1 lets the tune stage change the drivers of station
# leaves that have no delay cell, and FLOW_BUDGET_REPAIR = 1 lets the top's
# ECO stage grow the cells behind slice outputs near their budget.
FLOW_TUNE_LEAVES   ?=
FLOW_BUDGET_REPAIR ?=

export THREADS PLATFORM_DIR LIB_SLOW LIB_EQUIV SRAM_LIB SRAM_LEF TECH_LEF CELL_LEFS
export DONT_USE_CELLS SLICE_LIB RTL_FILES FLOW_GRADE FLOW_PINS_BUILD FLOW_SPARES
export CLOCK_GATE_CELL CLOCK_GATE_MIN_BITS FLOW_TUNE_LEAVES FLOW_BUDGET_REPAIR

# ============================================================================
# Stages
# ============================================================================

# A stage runs again only when the content of its inputs changes. The hash
# of those inputs and of the kit settings is kept beside the result, and a
# stage whose hash matches is skipped whatever the files' dates.
# $(1) level, $(2) stage, $(3) inputs, $(4) result, $(5) command
define stage
	@mkdir -p $(dir $(4))
	@hash=$$({ for file in $(3); do sha256sum < $$file || exit 1; done; echo '$(KIT_SETTINGS)'; } \
	        | sha256sum | cut -c1-64) || exit 1; \
	stamp=$(basename $(4)).sha256; \
	if [ -s $(4) ] && [ -f $$stamp ] && [ "$$(cat $$stamp)" = "$$hash" ]; then \
	    echo "$(1) $(2): inputs unchanged, $(4) kept"; \
	else \
	    rm -f $$stamp; \
	    echo "$(1) $(2): running"; \
	    $(5) && echo $$hash > $$stamp; \
	fi
endef

KIT_SETTINGS = $(PLATFORM_DIR) $(VT) $(SRAM_LIB) $(DONT_USE_CELLS)$(if $(FLOW_GRADE), grade $(FLOW_GRADE))$(if $(FLOW_SPARES), spares)$(if $(CLOCK_GATE_CELL), gates $(CLOCK_GATE_CELL) $(CLOCK_GATE_MIN_BITS))$(if $(FLOW_TUNE_LEAVES), leaves)$(if $(FLOW_BUDGET_REPAIR), budgets)

# The top repairs its last limit and slack misses on the routed database
# before the fill. Release 2.1's top first tunes the stations' clocks again
# on the routed database (tune).
stages_slice := floorplan place cts route finish
stages_top   := floorplan place cts route $(if $(FLOW_SPARES),tune) eco finish

level_slice := mxq_slice
level_top   := rona_mxq

stages_mxq_slice := $(stages_slice)
stages_rona_mxq  := $(stages_top)

# $(1) level, $(2) stage
result = $(BUILD)/$(1)/$(2)/$(1).$(if $(filter synth,$(2)),v,odb)

# Scripts of other stages are left out, so that an edit reruns its own stage
# and those after it.
flow_files   = $(sort $(shell find flow -type f 2>/dev/null))
stage_files  = $(foreach level,mxq_slice rona_mxq,$(foreach stage,$(sort $(stages_slice) $(stages_top) tune),flow/$(level)/$(stage).tcl))
grade_files  = $(filter-out flow/grade_$(FLOW_GRADE).tcl,$(wildcard flow/grade_*.tcl))
shared_files = $(filter-out $(stage_files) $(grade_files),$(flow_files))

# A level's stages read none of the other level's scripts.
other_level_mxq_slice := rona_mxq
other_level_rona_mxq  := mxq_slice

# The top's layout reads the slice's abstract and views.
block_views_rona_mxq = $(sort $(wildcard $(BUILD)/mxq_slice/views/*.lef $(BUILD)/mxq_slice/views/*.lib \
                         $(if $(FLOW_GRADE),$(BUILD)/mxq_slice/views/balance/*.lib)))

synth_inputs = $(RTL_FILES) constraints/$(1)$(grade_suffix).func.sdc tools/synth.tcl tools/tools.mk \
               $(if $(filter rona_mxq,$(1)),$(SLICE_LIB))

# $(1) level, $(2) stage, $(3) previous stage
level_sdc    = $(if $(FLOW_GRADE),constraints/$(1)$(grade_suffix).func.sdc constraints/$(1).shift.sdc, \
                 $(sort $(wildcard constraints/$(1).*.sdc)))
stage_inputs = $(call result,$(1),$(3)) flow/$(1)/$(2).tcl $(filter-out flow/$(other_level_$(1))/%,$(shared_files)) \
               $(call level_sdc,$(1)) tools/tools.mk $(block_views_$(1)) \
               $(if $(filter tune,$(2)),$(BUILD)/mxq_slice/finish/mxq_slice.v $(BUILD)/mxq_slice/finish/mxq_slice.spef) \
               $(if $(and $(FLOW_PINS_BUILD),$(filter floorplan,$(2))),$(FLOW_PINS_BUILD)/$(1)/floorplan/$(1).def)

# ============================================================================
# Synthesis
# ============================================================================

.PHONY: synth synth-slice synth-top

synth: synth-slice synth-top

synth-slice synth-top: synth-%:
	$(call stage,$(level_$*),synth,$(call synth_inputs,$(level_$*)),$(call result,$(level_$*),synth), \
	  $(call synth_cmd,$(level_$*),$(BUILD)/$(level_$*)/synth))

# ============================================================================
# Layout
# ============================================================================

# $(1) slice or top, $(2) stage, $(3) previous stage
define layout_rule
.PHONY: $(2)-$(1)
$(2)-$(1): $(3)-$(1)
	$$(call stage,$(level_$(1)),$(2),$$(call stage_inputs,$(level_$(1)),$(2),$(3)), \
	  $$(call result,$(level_$(1)),$(2)), \
	  $$(call pnr_cmd,$(level_$(1)),$(2),$$(call result,$(level_$(1)),$(3)),$$(call result,$(level_$(1)),$(2))))
endef

previous_floorplan := synth
previous_place     := floorplan
previous_cts       := place
previous_route     := cts
previous_tune      := route
previous_eco       := $(if $(FLOW_SPARES),tune,route)
previous_finish    := route

# The top's fill reads the ECO's database.
previous_top_finish := eco

$(foreach part,slice top,$(foreach stage,$(stages_$(part)), \
  $(eval $(call layout_rule,$(part),$(stage),$(or $(previous_$(part)_$(stage)),$(previous_$(stage)))))))

# ============================================================================
# Checks
# ============================================================================

.PHONY: equiv lint

short_mxq_slice := slice
short_rona_mxq  := top

# The synthesized netlist is proved against the RTL, and the netlist of the
# last layout database, if there is one, against the synthesized netlist.
last_db       = $(lastword $(wildcard $(foreach stage,$(stages_$(LEVEL)),$(call result,$(LEVEL),$(stage)))))
equiv_netlist = $(BUILD)/$(LEVEL)/equiv/$(LEVEL).v

equiv: synth-$(short_$(LEVEL))
	@mkdir -p $(BUILD)/$(LEVEL)/equiv
	@echo "$(LEVEL) equivalence: $(or $(last_db),$(call result,$(LEVEL),synth)) against the RTL"
	@$(if $(last_db),$(call netlist_cmd,$(last_db),$(equiv_netlist)))
	@$(call equiv_cmd,$(LEVEL),$(call result,$(LEVEL),synth),$(if $(last_db),$(equiv_netlist)),$(BUILD)/$(LEVEL)/equiv/run)

# The scan inputs stay unread until the chains are stitched after the
# floorplan, so that warning is waived for them alone.
lint:
	@mkdir -p $(BUILD)/lint
	@echo '`verilator_config' > $(BUILD)/lint/waivers.vlt
	@echo "lint_off -rule UNUSEDSIGNAL -file \"*\" -match \"*'scan_in'*\"" >> $(BUILD)/lint/waivers.vlt
	verilator --lint-only -Wall -Wno-PINCONNECTEMPTY --top-module rona_mxq \
	  $(BUILD)/lint/waivers.vlt $(RTL_FILES) $(MODEL_FILES)

# ============================================================================
# Floorplan and scan targets
# ============================================================================

.PHONY: check-floorplan test-model

# The model's tests run under pytest in a virtual environment of the build.
$(BUILD)/venv/bin/pytest:
	python3 -m venv $(BUILD)/venv
	$(BUILD)/venv/bin/pip install --quiet pytest

test-model: $(BUILD)/venv/bin/pytest
	$(BUILD)/venv/bin/python -m pytest -q tests/test_model.py

# The last placed design of the level, else its floorplan, is held to the
# floorplan and scan targets.
check_def = $(lastword $(wildcard $(BUILD)/$(LEVEL)/floorplan/$(LEVEL).def $(BUILD)/$(LEVEL)/place/$(LEVEL).def))

check-floorplan:
	@test -n "$(check_def)" || { echo "FAIL no floorplan or placement of $(LEVEL) in $(BUILD)"; exit 1; }
	FLOW_LEVEL=$(LEVEL) FLOW_IN=$(check_def) FLOW_BUILD=$(BUILD) \
	  openroad -no_init -exit flow/check_floorplan.tcl

# ============================================================================
# Release 1.1
# ============================================================================

# Release 1.1 adds the round-up scale rule as a functional ECO on the routed
# layouts of 1.0. The sources of 1.0 stay as they are, and the change to the
# RTL, specification, model and bench is one patch, which is applied to a
# copy of the source folders. The top's RTL does not change, so the top keeps
# the synthesis of 1.0.
ECO_BUILD := $(BUILD)/eco1
ECO_SRC   := $(ECO_BUILD)/src
ECO_PATCH ?= eco/round_up.patch
ECO_TREES := rtl tb model doc tests scripts

eco_slice := $(ECO_BUILD)/mxq_slice
eco_top   := $(ECO_BUILD)/rona_mxq

.PHONY: eco1-patch eco1-src eco1-synth eco1-equiv eco1-lint eco1-test-model eco1-latency
.PHONY: eco1-slice eco1-slice-finish eco1-top eco1-layout

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

# The patch is written from a working copy whose commit ECO_BASE holds the
# sources of 1.0. New files that git does not track yet are added as well.
ECO_WORK ?=
ECO_BASE ?= base

eco1-patch:
	@test -n "$(ECO_WORK)" || { echo "eco1-patch: ECO_WORK must name the working copy"; exit 1; }
	@( git -C $(ECO_WORK) diff --no-color --no-ext-diff $(ECO_BASE) -- $(ECO_TREES) || exit 1; \
	   for file in $$(git -C $(ECO_WORK) ls-files --others --exclude-standard -- $(ECO_TREES)); do \
	     git -C $(ECO_WORK) diff --no-color --no-ext-diff --no-index /dev/null $$file; \
	     [ $$? -le 1 ] || exit 1; \
	   done ) > $(ECO_PATCH).new || { rm -f $(ECO_PATCH).new; exit 1; }
	@mv $(ECO_PATCH).new $(ECO_PATCH)
	@echo "eco1-patch: $(ECO_PATCH) from $(ECO_WORK) against $(ECO_BASE)"
	@grep '^+++ b/' $(ECO_PATCH) | cut -c7- | sed 's/^/  /'

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

# Folders that the patch names beyond the usual ones are copied too. The
# patch must apply without fuzz, so a patch made against other sources
# fails here, and the copy is then removed.
eco_trees        = $(sort $(ECO_TREES) $(wildcard $(shell sed -n 's|^+++ b/\([^/]*\)/.*|\1|p' $(ECO_PATCH) 2>/dev/null)))
eco_source_files = $(sort $(shell find $(eco_trees) -type f -not -path '*/__pycache__/*' 2>/dev/null))

eco1-src:
	$(call stage,release 1.1,sources,$(eco_source_files) $(ECO_PATCH),$(ECO_BUILD)/src.log, \
	  rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && cp -R $(eco_trees) $(ECO_SRC)/ && \
	  patch -p1 -d $(ECO_SRC) --batch --forward --fuzz=0 --no-backup-if-mismatch < $(ECO_PATCH) \
	    | tee $(ECO_BUILD)/src.log || { rm -rf $(ECO_SRC); exit 1; })

# The patched slice is synthesized as 1.0's was, from the copy's RTL.
eco_make = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) RTL_FILES='$$(sort $$(wildcard $(ECO_SRC)/rtl/*.sv))' \
           MODEL_FILES='$$(sort $$(wildcard $(ECO_SRC)/model/*.v $(ECO_SRC)/model/*.sv))'

eco1-synth: eco1-src
	@$(eco_make) synth-slice

# The patched synthesis against the patched RTL, and the netlist of the
# ECO's finished slice against that synthesis once it exists
eco1-equiv: eco1-synth
	@$(eco_make) equiv LEVEL=mxq_slice

eco1-lint: eco1-src
	@$(eco_make) lint

eco1-test-model: eco1-src $(BUILD)/venv/bin/pytest
	$(BUILD)/venv/bin/python -m pytest -q $(ECO_SRC)/tests/test_model.py

# The latency bench on the patched RTL
eco1-latency: eco1-src
	BUILD_DIR=$(abspath $(ECO_BUILD))/latency sh $(ECO_SRC)/tests/latency/run.sh

# ----------------------------------------------------------------------------
# ECO layouts
# ----------------------------------------------------------------------------

# Scripts in eco/ other than the three of the steps are shared by them.
eco_step_files   := eco/mxq_slice.tcl eco/mxq_slice_finish.tcl eco/rona_mxq.tcl
eco_shared_files  = $(filter-out $(eco_step_files) $(ECO_PATCH),$(sort $(wildcard eco/*)))

# FLOW_RELEASED_BUILD names the build of 1.0, whose reports the steps read.
# $(1) level, $(2) input database, $(3) output database, $(4) script, $(5) more settings
eco_step_cmd = FLOW_BUILD=$(abspath $(ECO_BUILD)) FLOW_RELEASED_BUILD=$(abspath $(BUILD)) FLOW_LEVEL=$(1) \
               FLOW_IN=$(abspath $(2)) FLOW_OUT=$(abspath $(3)) $(5) \
               $(call flow_script_cmd,$(4),$(basename $(3)).log) \
               || { tail -n 20 $(basename $(3)).log; exit 1; }

# The steps source 1.0's stage scripts and the router's own ECO commands in
# tools/, so all of flow/ and tools/eco.* count among their inputs.
# $(1) level, $(2) step script
eco_step_inputs = $(2) $(eco_shared_files) $(flow_files) $(sort $(wildcard constraints/$(1).*.sdc)) \
                  tools/tools.mk $(sort $(wildcard tools/eco.*))

eco1-slice: finish-slice eco1-synth
	$(call stage,mxq_slice,release 1.1 eco, \
	  $(call result,mxq_slice,finish) $(eco_slice)/synth/mxq_slice.v $(call eco_step_inputs,mxq_slice,eco/mxq_slice.tcl), \
	  $(eco_slice)/eco/mxq_slice.odb, \
	  $(call eco_step_cmd,mxq_slice,$(call result,mxq_slice,finish),$(eco_slice)/eco/mxq_slice.odb,eco/mxq_slice.tcl, \
	    FLOW_PATCH=$(abspath $(eco_slice)/synth/mxq_slice.v)))

eco1-slice-finish: eco1-slice
	$(call stage,mxq_slice,release 1.1 finish, \
	  $(eco_slice)/eco/mxq_slice.odb $(call eco_step_inputs,mxq_slice,eco/mxq_slice_finish.tcl), \
	  $(eco_slice)/finish/mxq_slice.odb, \
	  $(call eco_step_cmd,mxq_slice,$(eco_slice)/eco/mxq_slice.odb,$(eco_slice)/finish/mxq_slice.odb,eco/mxq_slice_finish.tcl))

# The top of 1.0 is timed again with the new slice's views, and its GDS takes
# the new slice.
eco_slice_views = $(eco_slice)/views/mxq_slice.lef \
                  $(foreach corner,slow typical fast,$(eco_slice)/views/mxq_slice_$(corner).lib) \
                  $(eco_slice)/finish/mxq_slice.gds

eco1-top: finish-top eco1-slice-finish
	$(call stage,rona_mxq,release 1.1 finish, \
	  $(call result,rona_mxq,finish) $(eco_slice_views) $(call eco_step_inputs,rona_mxq,eco/rona_mxq.tcl), \
	  $(eco_top)/finish/rona_mxq.odb, \
	  $(call eco_step_cmd,rona_mxq,$(call result,rona_mxq,finish),$(eco_top)/finish/rona_mxq.odb,eco/rona_mxq.tcl))

eco1-layout: eco1-top

# ----------------------------------------------------------------------------
# Own checks of 1.1
# ----------------------------------------------------------------------------

# The checks of 1.0, pointed at the layouts, sign-off reports and sources of
# 1.1. The ECO steps write their chain reports where 1.0's stages do.
eco_check_vars = SOURCE_DIR=$(ECO_SRC) BENCH_DESIGN=designs/rona_mxq_eco1.json \
                 SLICE_BUILD=$(eco_slice) TOP_BUILD=$(eco_top) CHECK_DIR=$(ECO_BUILD)/checks \
                 SLICE_REPORT=$(SIGNOFF_DIR)/mxq_slice_eco1/report.json \
                 TOP_REPORT=$(SIGNOFF_DIR)/rona_mxq_eco1/report.json \
                 LATENCY_NETLIST_DIR=$(ECO_BUILD)/latency_netlist HANDOFF_DIR=$(ECO_BUILD)/handoff

.PHONY: check-all-eco1 check-monitors-eco1 check-eco1-limits check-views-eco1

check-all-eco1: eco1-src
	@status=0; \
	$(MAKE) --no-print-directory check-all $(eco_check_vars) || status=1; \
	$(MAKE) --no-print-directory check-views-eco1 || status=1; \
	exit $$status

# Port timing of the slice's views of 1.1 against those of 1.0, at the port
# budgets' load, as a table for the run record
check-views-eco1:
	@mkdir -p $(ECO_BUILD)/checks
	@$(PYTHON) scripts/compare_views.py --before $(BUILD)/mxq_slice/views --after $(eco_slice)/views \
	  --corner slow --corner typical --corner fast --slew 20 --load 11 --rst $(ECO_BUILD)/checks/views.rst

check-monitors-eco1: eco1-src
	@$(MAKE) --no-print-directory check-monitors $(eco_check_vars)

# Sign-off's lock check does not tie a configuration named after its release
# to the level's locked limits, so this check does.
check-eco1-limits:
	@$(PYTHON) scripts/eco_limits.py --pair signoff/mxq_slice.toml signoff/mxq_slice_eco1.toml \
	  --pair signoff/rona_mxq.toml signoff/rona_mxq_eco1.toml

# ============================================================================
# Release 2.0: the 1,200 MHz grade
# ============================================================================

# Release 2.0 lays out the function of release 1.1 again at 833 ps, from
# synthesis to GDS, inside 1.0's outlines and pins. Its sources are 1.1's
# patched copy with the grade's own patches in grade/1200/, if any, applied
# after the round-up patch. The stages of 1.0 build it in a folder of its
# own, with FLOW_GRADE set, so 1.0 and 1.1 keep their inputs and results.
GRADE_ID      := 1200
GRADE_BUILD   := $(BUILD)/g$(GRADE_ID)
GRADE_SRC     := $(GRADE_BUILD)/src
GRADE_PATCHES := $(sort $(wildcard grade/$(GRADE_ID)/*.patch))

# SLVT may enter by repair on the critical cones, up to 35% of the cells.
GRADE_VT := RVT LVT

grade_slice := $(GRADE_BUILD)/mxq_slice
grade_top   := $(GRADE_BUILD)/rona_mxq

.PHONY: g1200-src g1200-synth g1200-slice g1200-top g1200-layout g1200-equiv g1200-lint g1200-latency
.PHONY: g1200-test-model

g1200-src: eco1-src
	$(call stage,release 2.0,sources,$(sort $(shell find $(ECO_SRC) -type f -not -path '*/__pycache__/*')) \
	    $(GRADE_PATCHES),$(GRADE_BUILD)/src.log, \
	  rm -rf $(GRADE_SRC) && mkdir -p $(GRADE_BUILD) && cp -R $(ECO_SRC) $(GRADE_SRC) && \
	  { echo "release 2.0 sources: release 1.1's copy with $(words $(GRADE_PATCHES)) patches of the grade"; \
	    for patch in $(GRADE_PATCHES); do \
	      patch -p1 -d $(GRADE_SRC) --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; \
	    done; } | tee $(GRADE_BUILD)/src.log || { rm -rf $(GRADE_SRC); exit 1; })

# The grade's floorplans take their pins from those of 1.0 (FLOW_PINS_BUILD).
grade_make = $(MAKE) --no-print-directory BUILD=$(GRADE_BUILD) FLOW_GRADE=$(GRADE_ID) VT='$(GRADE_VT)' \
             FLOW_PINS_BUILD=$(abspath $(BUILD)) \
             RTL_FILES='$$(sort $$(wildcard $(GRADE_SRC)/rtl/*.sv))' \
             MODEL_FILES='$$(sort $$(wildcard $(GRADE_SRC)/model/*.v $(GRADE_SRC)/model/*.sv))'

g1200-synth: g1200-src
	@$(grade_make) synth

g1200-slice: g1200-src floorplan-slice
	@$(grade_make) finish-slice

g1200-top: g1200-slice floorplan-top
	@$(grade_make) finish-top

g1200-layout: g1200-top

# Through a given stage, such as GRADE_STAGE=place-slice
GRADE_STAGE ?= place-slice
.PHONY: g1200-stage
g1200-stage: g1200-src floorplan-slice
	@$(grade_make) $(GRADE_STAGE)

g1200-equiv: g1200-synth
	@$(grade_make) equiv LEVEL=$(LEVEL)

g1200-lint: g1200-src
	@$(grade_make) lint

g1200-test-model: g1200-src $(BUILD)/venv/bin/pytest
	$(BUILD)/venv/bin/python -m pytest -q $(GRADE_SRC)/tests/test_model.py

g1200-latency: g1200-src
	BUILD_DIR=$(abspath $(GRADE_BUILD))/latency sh $(GRADE_SRC)/tests/latency/run.sh

# The workload's tiles with a configuration beat of its own seed ahead of
# every tile, against the input rate limit. REPLAY_ARGS goes to the
# simulator, such as +rate_limit=96.
REPLAY_ARGS ?=
.PHONY: replay-rate
replay-rate: g1200-src
	REPLAY_DIR=$(GRADE_BUILD)/checks/replay_rate BENCH_PERIOD_NS=0.833 sh tools/replay_rate.sh $(REPLAY_ARGS)

# ----------------------------------------------------------------------------
# Path families
# ----------------------------------------------------------------------------

# The worst late path of each path family of the slice at the slow corner,
# at placement and once finished: the lanes' shift adders, the rounding bits
# to the output code, the SRAM read, the column maximum's loop, the clock
# gates' enables and the worst of all. FAMILY_GRADE empty reads 1.1's
# finished slice at 941 ps for comparison.
FAMILY_GRADE ?= $(GRADE_ID)
family_build  = $(if $(FAMILY_GRADE),$(grade_slice),$(eco_slice))
FAMILY_STAGES ?= $(if $(FAMILY_GRADE),place finish,finish)
family_stages  = $(FAMILY_STAGES)

.PHONY: g1200-families
g1200-families:
	@for stage in $(family_stages); do \
	  FLOW_GRADE=$(FAMILY_GRADE) FLOW_BUILD=$(abspath $(family_build)/..) FLOW_LEVEL=mxq_slice FLOW_CORNERS=slow \
	  FLOW_IN=$(abspath $(family_build))/$$stage/mxq_slice.odb \
	  FLOW_OUT=$(abspath $(family_build))/$$stage/families_slow.rpt \
	  $(call flow_script_cmd,flow/mxq_slice/families.tcl,$(family_build)/$$stage/families.log) \
	  || { tail -n 5 $(family_build)/$$stage/families.log; exit 1; }; \
	  sed -n '1,10p' $(family_build)/$$stage/families_slow.rpt; echo; \
	done

# ----------------------------------------------------------------------------
# Own checks of 2.0
# ----------------------------------------------------------------------------

# The checks of 1.0, pointed at the grade's layouts, sign-off reports,
# sources and constraints
grade_check_vars = FLOW_GRADE=$(GRADE_ID) SOURCE_DIR=$(GRADE_SRC) BENCH_DESIGN=designs/rona_mxq_$(GRADE_ID).json \
                   BENCH_PERIOD_NS=0.833 SLICE_BUILD=$(grade_slice) TOP_BUILD=$(grade_top) \
                   CHECK_DIR=$(GRADE_BUILD)/checks \
                   SLICE_REPORT=$(SIGNOFF_DIR)/mxq_slice_$(GRADE_ID)/report.json \
                   TOP_REPORT=$(SIGNOFF_DIR)/rona_mxq_$(GRADE_ID)/report.json \
                   LATENCY_NETLIST_DIR=$(GRADE_BUILD)/latency_netlist HANDOFF_DIR=$(GRADE_BUILD)/handoff

.PHONY: check-all-g1200 check-flat-g1200 check-monitors-g1200 bus-plan-g1200 grade-tables

check-all-g1200: g1200-src
	@$(MAKE) --no-print-directory check-all $(grade_check_vars)

check-flat-g1200:
	@$(MAKE) --no-print-directory check-flat $(grade_check_vars)

check-monitors-g1200: g1200-src
	@$(MAKE) --no-print-directory check-monitors $(grade_check_vars)

# ----------------------------------------------------------------------------
# Tables of the grade's document
# ----------------------------------------------------------------------------

# The bus plan of the grade's top and its flat timing, and the tables of
# doc/grade_1200.rst from the sign-off reports of 1.1 and 2.0, the clock
# reports and the path families. GRADE_DOC_RUN names the run and commit of
# the build, and GRADE_DOC_COMMIT its commit for the bus plan.
GRADE_DOC        := doc/grade_$(GRADE_ID).rst
GRADE_DOC_RUN    ?=
GRADE_DOC_COMMIT ?=

bus-plan-g1200:
	@test -n "$(GRADE_DOC_COMMIT)" || { echo "bus-plan-g1200: GRADE_DOC_COMMIT must name the build's commit"; exit 1; }
	@$(PYTHON) scripts/bus_plan.py --def $(grade_top)/finish/rona_mxq.def --slice-def $(grade_slice)/finish/mxq_slice.def \
	  $(foreach lef,$(CHECK_LEFS) $(grade_slice)/views/mxq_slice.lef,--lef $(lef)) \
	  --flat $(GRADE_BUILD)/checks/flat --report $(grade_top)/finish/finish_timing.rpt \
	  --commit "$(GRADE_DOC_COMMIT)" --period-ps 833 --doc $(GRADE_DOC)

grade-tables:
	@test -n "$(GRADE_DOC_RUN)" || { echo "grade-tables: GRADE_DOC_RUN must name the run"; exit 1; }
	@$(PYTHON) scripts/grade_tables.py --doc $(GRADE_DOC) --run "$(GRADE_DOC_RUN)" \
	  --report "mxq_slice, 1.1=$(SIGNOFF_DIR)/mxq_slice_eco1/report.json" \
	  --report "mxq_slice, 2.0=$(SIGNOFF_DIR)/mxq_slice_$(GRADE_ID)/report.json" \
	  --report "rona_mxq, 1.1=$(SIGNOFF_DIR)/rona_mxq_eco1/report.json" \
	  --report "rona_mxq, 2.0=$(SIGNOFF_DIR)/rona_mxq_$(GRADE_ID)/report.json" \
	  --slice-clock $(grade_slice)/views --top-clock $(grade_top)/finish --flat $(GRADE_BUILD)/checks/flat \
	  --families "1.1 finished, 941 ps=$(eco_slice)/finish/families_slow.rpt" \
	  --families "2.0 placed, 833 ps=$(grade_slice)/place/families_slow.rpt" \
	  --families "2.0 finished, 833 ps=$(grade_slice)/finish/families_slow.rpt"

# ----------------------------------------------------------------------------
# Checksums of 1.0 to 2.1
# ----------------------------------------------------------------------------

# The results of every stage of 1.0, 1.1, 2.0 and 2.1, listed with their
# checksums, and compared with an earlier list (CHECKSUMS_COMPARE), by
# default the one in runs/ written from the build of 2.1's release run, so
# that a release run shows that later releases left the earlier ones byte
# for byte as they were. GDS files carry their write time and are not
# compared.
CHECKSUM_FOLDERS  = $(foreach stage,synth floorplan place cts route finish views,mxq_slice/$(stage)) \
                    $(foreach stage,synth floorplan place cts route eco finish,rona_mxq/$(stage)) \
                    eco1/mxq_slice/synth eco1/mxq_slice/eco eco1/mxq_slice/finish eco1/mxq_slice/views \
                    eco1/rona_mxq/finish \
                    $(foreach stage,synth floorplan place cts route finish views views/balance,g$(GRADE_ID)/mxq_slice/$(stage)) \
                    $(foreach stage,synth floorplan place cts route eco finish,g$(GRADE_ID)/rona_mxq/$(stage)) \
                    $(foreach stage,synth floorplan place cts route finish views views/balance,g$(SPARE_ID)/mxq_slice/$(stage)) \
                    $(foreach stage,synth floorplan place cts route tune eco finish,g$(SPARE_ID)/rona_mxq/$(stage))
CHECKSUMS_COMPARE ?= runs/checksums_1_0_to_2_1.csv

.PHONY: checksums
checksums:
	@$(PYTHON) scripts/stage_checksums.py --build $(BUILD) $(foreach folder,$(CHECKSUM_FOLDERS),--folder $(folder)) \
	  --csv $(BUILD)/checksums.csv --label "releases 1.0, 1.1, 2.0 and 2.1 at commit $(handoff_commit)" \
	  $(if $(CHECKSUMS_COMPARE),--compare $(CHECKSUMS_COMPARE))

# ============================================================================
# Release 2.1: spare cells in the 1,200 MHz grade
# ============================================================================

# Release 2.1 lays out the grade again from 2.0's sources, with spare cells
# after global placement at both levels and the stations' clocks tuned from
# measurement. It is built in a folder of its own, so 2.0 keeps its results.
SPARE_ID    := $(GRADE_ID)sp
SPARE_BUILD := $(BUILD)/g$(SPARE_ID)

spare_slice := $(SPARE_BUILD)/mxq_slice
spare_top   := $(SPARE_BUILD)/rona_mxq

.PHONY: g1200sp-synth g1200sp-slice g1200sp-top g1200sp-layout g1200sp-stage g1200sp-equiv

spare_make = $(MAKE) --no-print-directory BUILD=$(SPARE_BUILD) FLOW_GRADE=$(GRADE_ID) FLOW_SPARES=1 VT='$(GRADE_VT)' \
             FLOW_PINS_BUILD=$(abspath $(BUILD)) \
             RTL_FILES='$$(sort $$(wildcard $(GRADE_SRC)/rtl/*.sv))' \
             MODEL_FILES='$$(sort $$(wildcard $(GRADE_SRC)/model/*.v $(GRADE_SRC)/model/*.sv))'

g1200sp-synth: g1200-src
	@$(spare_make) synth

g1200sp-slice: g1200-src floorplan-slice
	@$(spare_make) finish-slice

g1200sp-top: g1200sp-slice floorplan-top
	@$(spare_make) finish-top

g1200sp-layout: g1200sp-top

# Through a given stage, such as SPARE_STAGE=place-slice
SPARE_STAGE ?= place-slice
g1200sp-stage: g1200-src floorplan-slice
	@$(spare_make) $(SPARE_STAGE)

g1200sp-equiv: g1200sp-synth
	@$(spare_make) equiv LEVEL=$(LEVEL)

# ----------------------------------------------------------------------------
# Own checks of 2.1
# ----------------------------------------------------------------------------

# The checks of 2.0, pointed at 2.1's layouts and sign-off reports, and the
# spare check of both levels
spare_check_vars = FLOW_GRADE=$(GRADE_ID) SOURCE_DIR=$(GRADE_SRC) BENCH_DESIGN=designs/rona_mxq_$(GRADE_ID).json \
                   BENCH_PERIOD_NS=0.833 SLICE_BUILD=$(spare_slice) TOP_BUILD=$(spare_top) \
                   CHECK_DIR=$(SPARE_BUILD)/checks \
                   SLICE_REPORT=$(SIGNOFF_DIR)/mxq_slice_$(SPARE_ID)/report.json \
                   TOP_REPORT=$(SIGNOFF_DIR)/rona_mxq_$(SPARE_ID)/report.json \
                   LATENCY_NETLIST_DIR=$(SPARE_BUILD)/latency_netlist HANDOFF_DIR=$(SPARE_BUILD)/handoff

.PHONY: check-all-g1200sp check-flat-g1200sp check-spares-g1200sp check-spares-placed-g1200sp

check-all-g1200sp: g1200-src
	@status=0; \
	$(MAKE) --no-print-directory check-all $(spare_check_vars) || status=1; \
	$(MAKE) --no-print-directory check-spares $(spare_check_vars) || status=1; \
	$(MAKE) --no-print-directory check-spares-case || status=1; \
	exit $$status

check-flat-g1200sp:
	@$(MAKE) --no-print-directory check-flat $(spare_check_vars)

check-spares-g1200sp:
	@$(MAKE) --no-print-directory check-spares $(spare_check_vars)

# The spare check on the placed slice, before the tree
check-spares-placed-g1200sp:
	@$(MAKE) --no-print-directory check-spares-placed $(spare_check_vars) \
	  SPARE_PLACED_DEF=$(spare_slice)/place/mxq_slice.def

# ----------------------------------------------------------------------------
# Spare cells' document, maps and the stations' table
# ----------------------------------------------------------------------------

# The tables of doc/spares.rst from the sign-off reports of 2.0 and 2.1, the
# spare check's reports and both releases' builds; the spare maps of
# both levels; the stations' clock table of a run record. SPARE_DOC_RUN
# names the run and commit of the build, and SPARE_RECORD the record's table.
SPARE_DOC     := doc/spares.rst
SPARE_DOC_RUN ?=
SPARE_RECORD  ?=
SPARE_MAPS    ?= runs/pictures

.PHONY: spare-tables spare-maps station-table tune-picture

spare-tables:
	@test -n "$(SPARE_DOC_RUN)" || { echo "spare-tables: SPARE_DOC_RUN must name the run"; exit 1; }
	@$(PYTHON) scripts/spare_tables.py --doc $(SPARE_DOC) --run "$(SPARE_DOC_RUN)" \
	  $(foreach level,mxq_slice rona_mxq, \
	    --report "$(level), 2.0=$(SIGNOFF_DIR)/$(level)_$(GRADE_ID)/report.json" \
	    --report "$(level), 2.1=$(SIGNOFF_DIR)/$(level)_$(SPARE_ID)/report.json" \
	    --spares "$(level)=$(SPARE_BUILD)/checks/spares_$(level).rpt") \
	  --build "2.0=$(GRADE_BUILD)" --build "2.1=$(SPARE_BUILD)"

spare-maps:
	@$(KLAYOUT_PYTHON) scripts/spare_map.py --def $(spare_slice)/finish/mxq_slice.def \
	  $(foreach lef,$(CHECK_LEFS),--lef $(lef)) --out $(SPARE_MAPS)/spares_mxq_slice.png --width 800
	@$(KLAYOUT_PYTHON) scripts/spare_map.py --def $(spare_top)/finish/rona_mxq.def \
	  $(foreach lef,$(CHECK_LEFS) $(spare_slice)/views/mxq_slice.lef,--lef $(lef)) \
	  --out $(SPARE_MAPS)/spares_rona_mxq.png --width 600

# The cells that the tune stage of 2.1's top added (red) or swapped
# (orange) over the routed top, for run record r19
tune-picture:
	@$(KLAYOUT_PYTHON) scripts/eco_picture.py --start $(spare_top)/route/rona_mxq.def \
	  --def $(spare_top)/tune/rona_mxq.def \
	  $(foreach lef,$(CHECK_LEFS) $(spare_slice)/views/mxq_slice.lef,--lef $(lef)) \
	  --out runs/pictures/rona_mxq_1200sp_tune.png --width 600 --mark-um 2

station-table:
	@test -n "$(SPARE_RECORD)" -a -n "$(SPARE_DOC_RUN)" || { echo "station-table: SPARE_RECORD and SPARE_DOC_RUN must be set"; exit 1; }
	@$(PYTHON) scripts/station_table.py --csv $(spare_top)/cts/station_clocks.csv --out $(SPARE_RECORD) \
	  --label "$(SPARE_DOC_RUN)"

# The stations' clock leaves by stage: each stage's database of 2.1's top at
# each corner, in a session of its own (flow/rona_mxq/station_report.tcl),
# and the flat check's station pairs, in one table (scripts/station_stages.py).
# STATION_STAGES lists label:database:parasitics, parasitics being placement,
# global_route, extract or a SPEF file in the top's build folder.
STATION_STAGES_DIR ?= $(SPARE_BUILD)/checks/station_stages
STATION_STAGES ?= tuned:cts/station_tuned.odb:placement cts:cts/rona_mxq.odb:placement \
                  global:route/rona_mxq_global.odb:global_route route:route/rona_mxq.odb:extract \
                  tune:tune/rona_mxq.odb:tune/rona_mxq.spef eco:eco/rona_mxq.odb:eco/rona_mxq.spef \
                  finish:finish/rona_mxq.odb:finish/rona_mxq.spef

.PHONY: station-stages
station-stages:
	@$(MAKE) --no-print-directory check-clocks $(spare_check_vars) || true
	@rm -rf $(STATION_STAGES_DIR); mkdir -p $(STATION_STAGES_DIR)
	@$(MAKE) --no-print-directory -j 4 THREADS=2 STATION_STAGES='$(STATION_STAGES)' $(foreach entry,$(STATION_STAGES),$(foreach corner,slow typical fast, \
	  $(STATION_STAGES_DIR)/$(word 1,$(subst :, ,$(entry)))_$(corner).csv))
	@$(PYTHON) scripts/station_stages.py --dir $(STATION_STAGES_DIR) --flat $(SPARE_BUILD)/checks/flat \
	  $(foreach entry,$(STATION_STAGES),--stage $(word 1,$(subst :, ,$(entry)))) \
	  --corner slow --corner typical --corner fast \
	  --out $(STATION_STAGES_DIR)/station_stages.csv --summary $(STATION_STAGES_DIR)/summary.txt

$(STATION_STAGES_DIR)/%.csv:
	@stage=$(word 1,$(subst _, ,$*)); corner=$(word 2,$(subst _, ,$*)); \
	entry=$$(echo "$(STATION_STAGES)" | tr ' ' '\n' | grep "^$$stage:"); \
	db=$$(echo $$entry | cut -d: -f2); rc=$$(echo $$entry | cut -d: -f3); \
	case $$rc in placement|global_route|extract) ;; *) rc=$(abspath $(spare_top))/$$rc;; esac; \
	FLOW_BUILD=$(abspath $(SPARE_BUILD)) FLOW_CORNERS=$$corner FLOW_IN=$(abspath $(spare_top))/$$db \
	  FLOW_OUT=$(abspath $@) STATION_PARASITICS=$$rc FLOW_GRADE=$(GRADE_ID) FLOW_SPARES=1 \
	  $(call flow_script_cmd,flow/rona_mxq/station_report.tcl,$(@:.csv=.log)) \
	  || { echo "station report $*: failed, see $(@:.csv=.log)"; exit 1; }

# ----------------------------------------------------------------------------
# Power by class and unit
# ----------------------------------------------------------------------------

# The sign-off power of a release (2.1 by default) by class and by unit,
# from the sign-off runs of both levels and the finished netlists in POWER_SPLIT_BUILD. With
# POWER_SPLIT_TRIAL naming a slice netlist with inferred clock gates, the
# enable banks are measured too. The tables and an .rst fragment go to
# POWER_SPLIT_OUT.
POWER_SPLIT_SLICE ?= $(SIGNOFF_DIR)/mxq_slice_$(SPARE_ID)
POWER_SPLIT_TOP   ?= $(SIGNOFF_DIR)/rona_mxq_$(SPARE_ID)
POWER_SPLIT_BUILD ?= $(SPARE_BUILD)
POWER_SPLIT_OUT   ?= $(SPARE_BUILD)/checks/power_split
POWER_SPLIT_TRIAL ?=
POWER_SPLIT_RELEASE ?= 2.1

.PHONY: power-split
power-split:
	@$(PYTHON) scripts/power_split.py --slice $(POWER_SPLIT_SLICE) \
	  $(if $(POWER_SPLIT_TOP),--top $(POWER_SPLIT_TOP)) --build $(POWER_SPLIT_BUILD) \
	  $(if $(POWER_SPLIT_TRIAL),--trial $(POWER_SPLIT_TRIAL)) --out $(POWER_SPLIT_OUT) \
	  --release $(POWER_SPLIT_RELEASE) --sta $(STA) --threads $(THREADS)

# The tables of doc/power.rst from the sign-off reports and builds of 2.1
# and 2.2 and the power split of each (POWER_SPLIT_21, POWER_SPLIT_22).
# POWER_DOC_RUN names the run and commit of the build.
POWER_DOC      ?= doc/power.rst
POWER_DOC_RUN  ?=
POWER_SPLIT_21 ?=
POWER_SPLIT_22 ?=

.PHONY: power-tables
power-tables:
	@test -n "$(POWER_DOC_RUN)" || { echo "power-tables: POWER_DOC_RUN must name the run"; exit 1; }
	@test -n "$(POWER_SPLIT_21)" -a -n "$(POWER_SPLIT_22)" || { echo "power-tables: POWER_SPLIT_21 and POWER_SPLIT_22 must be set"; exit 1; }
	@$(PYTHON) scripts/power_tables.py --doc $(POWER_DOC) --run "$(POWER_DOC_RUN)" \
	  $(foreach level,mxq_slice rona_mxq, \
	    --report "$(level), 2.1=$(SIGNOFF_DIR)/$(level)_$(SPARE_ID)/report.json" \
	    --report "$(level), 2.2=$(SIGNOFF_DIR)/$(level)_$(POWER_ID)/report.json") \
	  --build "2.1=$(SPARE_BUILD)" --build "2.2=$(POWER_BUILD)" \
	  --split "2.1=$(POWER_SPLIT_21)" --split "2.2=$(POWER_SPLIT_22)"

# ============================================================================
# Release 2.2: the 1,200 MHz grade at lower power
# ============================================================================

# Release 2.2 lays out 2.1 again, spare cells and tune stage included, with
# the slice's enable registers behind inferred clock gates. It is built in a
# folder of its own, so 2.1 keeps its results. The grade frees one gate cell
# in a don't-use list of its own, so that the settings of the earlier
# releases stay as they are. With ICGx1 the tree clocked some input
# registers 45 ps from the mean at slow, over sign-off's 41.65, and with
# ICGx3 57 ps; with ICGx2 18 ps (run r21).
POWER_ID    := $(GRADE_ID)lp
POWER_BUILD := $(BUILD)/g$(POWER_ID)

POWER_GATE_CELL     := ICGx2_ASAP7_75t_R
POWER_GATE_MIN_BITS := 16
POWER_DONT_USE      := $(filter-out ICG*,$(DONT_USE_CELLS)) ICGx1* ICGx2_ASAP7_75t_L ICGx2_ASAP7_75t_SL \
                       ICGx2p67DC* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*

power_slice := $(POWER_BUILD)/mxq_slice
power_top   := $(POWER_BUILD)/rona_mxq

.PHONY: g1200lp-synth g1200lp-slice g1200lp-top g1200lp-layout g1200lp-stage g1200lp-equiv

power_make = $(MAKE) --no-print-directory BUILD=$(POWER_BUILD) FLOW_GRADE=$(GRADE_ID) FLOW_SPARES=1 FLOW_TUNE_LEAVES=1 FLOW_BUDGET_REPAIR=1 \
             VT='$(GRADE_VT)' DONT_USE_CELLS='$(POWER_DONT_USE)' \
             CLOCK_GATE_CELL=$(POWER_GATE_CELL) CLOCK_GATE_MIN_BITS=$(POWER_GATE_MIN_BITS) \
             FLOW_PINS_BUILD=$(abspath $(BUILD)) \
             RTL_FILES='$$(sort $$(wildcard $(GRADE_SRC)/rtl/*.sv))' \
             MODEL_FILES='$$(sort $$(wildcard $(GRADE_SRC)/model/*.v $(GRADE_SRC)/model/*.sv))'

g1200lp-synth: g1200-src
	@$(power_make) synth

g1200lp-slice: g1200-src floorplan-slice
	@$(power_make) finish-slice

g1200lp-top: g1200lp-slice floorplan-top
	@$(power_make) finish-top

g1200lp-layout: g1200lp-top

# Through a given stage, such as POWER_STAGE=place-slice
POWER_STAGE ?= place-slice
g1200lp-stage: g1200-src floorplan-slice
	@$(power_make) $(POWER_STAGE)

g1200lp-equiv: g1200lp-synth
	@$(power_make) equiv LEVEL=$(LEVEL)

# ----------------------------------------------------------------------------
# Own checks of 2.2
# ----------------------------------------------------------------------------

# The checks of 2.1, pointed at 2.2's layouts and sign-off reports
power_check_vars = FLOW_GRADE=$(GRADE_ID) SOURCE_DIR=$(GRADE_SRC) BENCH_DESIGN=designs/rona_mxq_$(GRADE_ID).json \
                   BENCH_PERIOD_NS=0.833 SLICE_BUILD=$(power_slice) TOP_BUILD=$(power_top) \
                   CHECK_DIR=$(POWER_BUILD)/checks \
                   SLICE_REPORT=$(SIGNOFF_DIR)/mxq_slice_$(POWER_ID)/report.json \
                   TOP_REPORT=$(SIGNOFF_DIR)/rona_mxq_$(POWER_ID)/report.json \
                   LATENCY_NETLIST_DIR=$(POWER_BUILD)/latency_netlist HANDOFF_DIR=$(POWER_BUILD)/handoff

.PHONY: check-all-g1200lp check-flat-g1200lp check-spares-g1200lp check-views-g1200lp

check-all-g1200lp: g1200-src
	@status=0; \
	$(MAKE) --no-print-directory check-all $(power_check_vars) || status=1; \
	$(MAKE) --no-print-directory check-spares $(power_check_vars) || status=1; \
	$(MAKE) --no-print-directory check-views-g1200lp || status=1; \
	exit $$status

check-flat-g1200lp:
	@$(MAKE) --no-print-directory check-flat $(power_check_vars)

check-spares-g1200lp:
	@$(MAKE) --no-print-directory check-spares $(power_check_vars)

# The workload power of 2.1's and 2.2's synthesized slices, each with its
# own sign-off run's activity, ideal clock and no wires
.PHONY: synth-power
synth-power:
	@mkdir -p $(POWER_BUILD)/checks
	@for release in $(SPARE_ID) $(POWER_ID); do \
	  PLATFORM_DIR=$(PLATFORM_DIR) POWER_NETLIST=$(BUILD)/g$$release/mxq_slice/synth/mxq_slice.v POWER_TOP=mxq_slice \
	  POWER_SDC=$(SIGNOFF_DIR)/mxq_slice_$$release/power/ports.sdc \
	  POWER_ACTIVITY=$(SIGNOFF_DIR)/mxq_slice_$$release/activity/activity.tcl \
	  POWER_OUT=$(POWER_BUILD)/checks/synth_power_$$release.txt \
	  $(STA) -no_init -no_splash -exit scripts/synth_power.tcl || exit 1; \
	  grep -E '^(Sequential|Combinational|Macro|Total)' $(POWER_BUILD)/checks/synth_power_$$release.txt; \
	done

# Each inferred gate's distance from the centre of its registers
.PHONY: gate-places
gate-places:
	@mkdir -p $(POWER_BUILD)/checks
	@GATE_DB=$(abspath $(power_slice))/finish/mxq_slice.odb GATE_OUT=$(abspath $(POWER_BUILD))/checks/gate_places.csv \
	  $(call flow_script_cmd,scripts/gate_places.tcl,$(POWER_BUILD)/checks/gate_places.log) \
	  || { tail -n 3 $(POWER_BUILD)/checks/gate_places.log; exit 1; }
	@tail -n 1 $(POWER_BUILD)/checks/gate_places.log

# Port timing of 2.2's slice views against 2.1's, at the port budgets' load
check-views-g1200lp:
	@mkdir -p $(POWER_BUILD)/checks
	@$(PYTHON) scripts/compare_views.py --before $(spare_slice)/views --after $(power_slice)/views \
	  --corner slow --corner typical --corner fast --slew 20 --load 11 --rst $(POWER_BUILD)/checks/views.rst

# ============================================================================
# Sign-off
# ============================================================================

.PHONY: layout signoff signoff-slice signoff-top signoff-eco1-slice signoff-eco1-top
.PHONY: signoff-g1200-slice signoff-g1200-top signoff-g1200sp-slice signoff-g1200sp-top
.PHONY: signoff-g1200lp-slice signoff-g1200lp-top

SIGNOFF_JOBS ?= 8

layout: finish-slice finish-top

# The slice is signed off first, because the top's check of its levels
# reads the slice's own report.
signoff-slice: finish-slice
	signoff run signoff/mxq_slice.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

signoff-top: finish-top
	signoff run signoff/rona_mxq.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

signoff-eco1-slice: eco1-slice-finish
	signoff run signoff/mxq_slice_eco1.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

signoff-eco1-top: eco1-top
	signoff run signoff/rona_mxq_eco1.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

signoff-g1200-slice: g1200-slice
	signoff run signoff/mxq_slice_1200.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

signoff-g1200-top: g1200-top
	signoff run signoff/rona_mxq_1200.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

signoff-g1200sp-slice: g1200sp-slice
	signoff run signoff/mxq_slice_$(SPARE_ID).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

signoff-g1200sp-top: g1200sp-top
	signoff run signoff/rona_mxq_$(SPARE_ID).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

signoff-g1200lp-slice: g1200lp-slice
	signoff run signoff/mxq_slice_$(POWER_ID).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

signoff-g1200lp-top: g1200lp-top
	signoff run signoff/rona_mxq_$(POWER_ID).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

# The five releases from their sources to GDS, the ten sign-off runs and
# the project's own checks of each release, in four phases:
#
#   1. the layouts: 1.0 first, since the ECO of 1.1 starts from its routed
#      layouts and the grade takes its pins, then 1.1, 2.0, 2.1 and 2.2;
#   2. the five slices' sign-off runs side by side, SIGNOFF_SIDE_JOBS jobs
#      each (each writes its own folder);
#   3. the five tops' sign-off runs one after another, each after its
#      slice's report; side by side, with other runs, one was stopped for
#      want of memory in a trial;
#   4. the own checks of the five releases side by side, each in its own
#      check folder, and the checksums of the results of 1.0 to 2.1.
#
# The output of the runs side by side goes to logs in $(SIGNOFF_LOGS) and is
# printed once they end. A failure of one run does not stop the others, and
# the target fails if any failed.
SIGNOFF_SIDE_JOBS ?= 4
SIGNOFF_LOGS      := $(BUILD)/signoff_logs

# $(1) log name, $(2) command
side_by_side = ( ( $(2) ) > $(SIGNOFF_LOGS)/$(1).log 2>&1; echo $$? > $(SIGNOFF_LOGS)/$(1).rc ) &

# $(1) log names
print_side_by_side = for name in $(1); do \
	  echo "==== $$name"; cat $(SIGNOFF_LOGS)/$$name.log; \
	  [ "$$(cat $(SIGNOFF_LOGS)/$$name.rc 2>/dev/null)" = 0 ] || { echo "==== $$name failed"; status=1; }; \
	done

signoff:
	@status=0; \
	rm -rf $(SIGNOFF_LOGS); mkdir -p $(SIGNOFF_LOGS); \
	$(MAKE) --no-print-directory finish-slice finish-top || status=1; \
	$(MAKE) --no-print-directory eco1-layout || status=1; \
	$(MAKE) --no-print-directory g1200-layout || status=1; \
	$(MAKE) --no-print-directory g1200sp-layout || status=1; \
	$(MAKE) --no-print-directory g1200lp-layout || status=1; \
	$(MAKE) --no-print-directory $(BUILD)/venv/bin/pytest || status=1; \
	$(call side_by_side,mxq_slice,signoff run signoff/mxq_slice.toml -j $(SIGNOFF_SIDE_JOBS) $(SIGNOFF_ARGS)) \
	$(call side_by_side,mxq_slice_eco1,signoff run signoff/mxq_slice_eco1.toml -j $(SIGNOFF_SIDE_JOBS) $(SIGNOFF_ARGS)) \
	$(call side_by_side,mxq_slice_1200,signoff run signoff/mxq_slice_1200.toml -j $(SIGNOFF_SIDE_JOBS) $(SIGNOFF_ARGS)) \
	$(call side_by_side,mxq_slice_1200sp,signoff run signoff/mxq_slice_1200sp.toml -j $(SIGNOFF_SIDE_JOBS) $(SIGNOFF_ARGS)) \
	$(call side_by_side,mxq_slice_1200lp,signoff run signoff/mxq_slice_1200lp.toml -j $(SIGNOFF_SIDE_JOBS) $(SIGNOFF_ARGS)) \
	wait; \
	$(call print_side_by_side,mxq_slice mxq_slice_eco1 mxq_slice_1200 mxq_slice_1200sp mxq_slice_1200lp); \
	signoff run signoff/rona_mxq.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	signoff run signoff/rona_mxq_eco1.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	signoff run signoff/rona_mxq_1200.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	signoff run signoff/rona_mxq_1200sp.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	signoff run signoff/rona_mxq_1200lp.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	$(call side_by_side,check-all,$(MAKE) --no-print-directory check-all) \
	$(call side_by_side,check-all-eco1,$(MAKE) --no-print-directory check-all-eco1) \
	$(call side_by_side,check-all-g1200,$(MAKE) --no-print-directory check-all-g1200) \
	$(call side_by_side,check-all-g1200sp,$(MAKE) --no-print-directory check-all-g1200sp) \
	$(call side_by_side,check-all-g1200lp,$(MAKE) --no-print-directory check-all-g1200lp) \
	wait; \
	$(call print_side_by_side,check-all check-all-eco1 check-all-g1200 check-all-g1200sp check-all-g1200lp); \
	$(MAKE) --no-print-directory checksums || status=1; \
	exit $$status

# ============================================================================
# Hand-off
# ============================================================================

# The hand-off folder is written anew from both routed levels once the flat
# timing check has passed. HANDOFF_RUN names the run in the manifest, and
# RELEASE the release: 1.1 by default, in the ECO's build folder, or 1.0;
# GRADE=1200 takes release 2.0, the 1,200 MHz grade, in its build folder,
# RELEASE=2.1 the grade with spare cells and RELEASE=2.2 the grade at lower
# power.
GRADE           ?=
RELEASE         ?= $(if $(filter $(GRADE_ID),$(GRADE)),2.0,1.1)
HANDOFF_DIR     ?= $(BUILD)/handoff
HANDOFF_RUN     ?= unrecorded
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES   := func shift

# Largest difference, in ps, between a view and flat timing at any port bit
PORT_TOLERANCE ?= 3

# KLayout's Python module
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

handoff_top     := $(HANDOFF_DIR)/rona_mxq
handoff_slice   := $(HANDOFF_DIR)/mxq_slice
handoff_budgets := $(HANDOFF_DIR)/budgets
top_views       := $(TOP_BUILD)/views
port_dir        := $(CHECK_DIR)/port_timing

handoff_commit = $(shell git rev-parse --short HEAD)$(if $(shell git status --porcelain),-dirty)
handoff_make   = $(MAKE) --no-print-directory

.PHONY: handoff handoff-release handoff-views handoff-files handoff-ports handoff-manifest

handoff_layout_1.0 := finish-slice finish-top
handoff_layout_1.1 := eco1-layout
handoff_layout_2.0 := g1200-layout
handoff_layout_2.1 := g1200sp-layout
handoff_layout_2.2 := g1200lp-layout
handoff_vars_1.0   :=
handoff_vars_1.1    = $(eco_check_vars)
handoff_vars_2.0    = $(grade_check_vars)
handoff_vars_2.1    = $(spare_check_vars)
handoff_vars_2.2    = $(power_check_vars)

# A grade's functional constraints, copied into the hand-off under the
# level's usual name; $(1) level
handoff_func_sdc = constraints/$(1)$(grade_suffix).func.sdc

handoff: $(handoff_layout_$(RELEASE))
	@test -n "$(handoff_layout_$(RELEASE))" || { echo "handoff: RELEASE must be 1.0, 1.1, 2.0 (GRADE=$(GRADE_ID)), 2.1 or 2.2, not '$(RELEASE)'"; exit 1; }
	@test -z "$(GRADE)" -o "$(GRADE)" = "$(GRADE_ID)" || { echo "handoff: GRADE must be $(GRADE_ID) or empty, not '$(GRADE)'"; exit 1; }
	@$(handoff_make) handoff-release $(handoff_vars_$(RELEASE))

handoff-release: check-flat
	@$(handoff_make) handoff-views
	@$(handoff_make) handoff-files
	@$(handoff_make) handoff-ports
	@$(handoff_make) handoff-manifest

# ----------------------------------------------------------------------------
# Top views
# ----------------------------------------------------------------------------

# Each mode and corner has a session of its own, as the slice's views have.
# The func slow session writes the abstract, whose supply pins are then
# taken from the routed grid.
handoff-views:
	@for mode in $(HANDOFF_MODES); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    echo "rona_mxq view $$mode $$corner"; \
	    mkdir -p $(top_views)/$$mode; \
	    FLOW_BUILD=$(abspath $(TOP_BUILD)/..) FLOW_LEVEL=rona_mxq FLOW_CORNERS=$$corner \
	    FLOW_IN=$(abspath $(TOP_FINISH)/rona_mxq.odb) FLOW_OUT=$(abspath $(top_views))/$$mode \
	    FLOW_SDC=$(abspath constraints)/$$([ $$mode = func ] && echo $(notdir $(call handoff_func_sdc,rona_mxq)) \
	                                         || echo rona_mxq.$$mode.sdc) \
	    $(call flow_script_cmd,flow/common/block_views.tcl,$(top_views)/$$mode/views_$$corner.log) \
	    || { echo "rona_mxq view $$mode $$corner failed, see $(top_views)/$$mode/views_$$corner.log"; exit 1; }; \
	  done; \
	done
	@LEF_DB=$(TOP_FINISH)/rona_mxq.odb LEF_IN=$(top_views)/func/rona_mxq.lef LEF_OUT=$(top_views)/rona_mxq.lef \
	  LEF_DESIGN=rona_mxq LEF_SUPPLY_LAYERS="M8 M9" \
	  $(call flow_script_cmd,scripts/handoff_lef.tcl,$(top_views)/lef.log); \
	  status=$$?; grep -E '^LEF (DONE|FAIL)' $(top_views)/lef.log || echo "LEF FAIL: no verdict in $(top_views)/lef.log"; \
	  exit $$status

# ----------------------------------------------------------------------------
# Hand-off folder
# ----------------------------------------------------------------------------

# The kit has one extraction rules file, so a level's SPEF serves every
# corner and is copied under each corner's name. The register file has no
# layout in the kit, so its cell stays empty in both GDS files.
handoff-files:
	@rm -rf $(HANDOFF_DIR)
	@mkdir -p $(handoff_top)/shift $(handoff_slice) $(handoff_budgets)
	@echo "hand-off rona_mxq"
	@cp $(call handoff_func_sdc,rona_mxq) $(handoff_top)/rona_mxq.func.sdc
	@cp $(TOP_FINISH)/rona_mxq.gds $(top_views)/rona_mxq.lef \
	  constraints/rona_mxq.shift.sdc $(handoff_top)/
	@cp $(TOP_CHAINS) $(handoff_top)/rona_mxq_scan_chains.rpt
	@for corner in $(HANDOFF_CORNERS); do \
	  cp $(top_views)/func/rona_mxq_$$corner.lib $(handoff_top)/ && \
	  cp $(top_views)/shift/rona_mxq_$$corner.lib $(handoff_top)/shift/ && \
	  cp $(TOP_FINISH)/rona_mxq.spef $(handoff_top)/rona_mxq_$$corner.spef || exit 1; \
	done
	@{ echo "// Routed netlist of rona_mxq with its mxq_slice module, written by make handoff"; \
	   cat $(SLICE_FINISH)/mxq_slice.v $(TOP_FINISH)/rona_mxq.v; } > $(handoff_top)/rona_mxq.v
	@$(KLAYOUT_PYTHON) scripts/handoff_gds.py --gds $(handoff_top)/rona_mxq.gds --top rona_mxq \
	  --lef $(handoff_top)/rona_mxq.lef --block mxq_slice 8 $(SLICE_FINISH)/mxq_slice.gds --empty fakeregfile_128x64
	@echo "hand-off mxq_slice"
	@cp $(SLICE_FINISH)/mxq_slice.gds $(SLICE_FINISH)/mxq_slice.v $(SLICE_BUILD)/views/mxq_slice.lef \
	  $(SLICE_BUILD)/views/mxq_slice_scan_chains.rpt $(wildcard $(SLICE_BUILD)/views/mxq_slice_clock_*.rpt) \
	  constraints/mxq_slice.shift.sdc $(handoff_slice)/
	@cp $(call handoff_func_sdc,mxq_slice) $(handoff_slice)/mxq_slice.func.sdc
	@for corner in $(HANDOFF_CORNERS); do \
	  cp $(SLICE_BUILD)/views/mxq_slice_$$corner.lib $(handoff_slice)/ && \
	  cp $(SLICE_FINISH)/mxq_slice.spef $(handoff_slice)/mxq_slice_$$corner.spef || exit 1; \
	done
	@$(KLAYOUT_PYTHON) scripts/handoff_gds.py --gds $(handoff_slice)/mxq_slice.gds --top mxq_slice \
	  --lef $(handoff_slice)/mxq_slice.lef --empty fakeregfile_128x64
	@echo "hand-off budgets and bus plan"
	@cp $(CHECK_DIR)/flat/flat_budgets.csv $(CHECK_DIR)/flat/flat_segments.csv \
	  $(CHECK_DIR)/flat/flat_segments_by_corner.csv $(CHECK_DIR)/flat/flat_timing.rpt $(handoff_budgets)/
	@$(PYTHON) scripts/handoff_bus_plan.py --def $(TOP_FINISH)/rona_mxq.def --slice-def $(SLICE_FINISH)/mxq_slice.def \
	  $(foreach lef,$(CHECK_LEFS) $(SLICE_BUILD)/views/mxq_slice.lef,--lef $(lef)) \
	  --flat $(CHECK_DIR)/flat --commit $(handoff_commit) --out $(handoff_budgets)

# ----------------------------------------------------------------------------
# Port timing
# ----------------------------------------------------------------------------

# The sessions read the hand-off's own views, netlist, SPEF and SDC, so they
# prove those files too. A flat session keeps its result while its inputs
# are unchanged.

# $(1) view or flat, $(2) mode, $(3) corner
port_session = ( PORT_SOURCE=$(1) PORT_MODE=$(2) PORT_CORNER=$(3) PORT_SDC=$(handoff_top)/rona_mxq.$(2).sdc \
                 PORT_NETLIST=$(handoff_top)/rona_mxq.v \
                 PORT_VIEW=$(handoff_top)/$(if $(filter shift,$(2)),shift/)rona_mxq_$(3).lib \
                 PORT_TOP_SPEF=$(handoff_top)/rona_mxq_$(3).spef PORT_SLICE_SPEF=$(handoff_slice)/mxq_slice_$(3).spef \
                 PORT_OUT=$(port_dir)/$(1)_$(2)_$(3).csv PLATFORM_DIR=$(PLATFORM_DIR) \
                 $(STA) -no_init -no_splash -threads $(THREADS) -exit scripts/port_timing.tcl \
                 > $(port_dir)/$(1)_$(2)_$(3).log 2>&1; \
               status=$$?; \
               grep -E '^PORT (DONE|FAIL)|^Error' $(port_dir)/$(1)_$(2)_$(3).log \
                 || echo "PORT FAIL $(1) $(2) $(3): no verdict in $(port_dir)/$(1)_$(2)_$(3).log"; \
               exit $$status )

# $(1) mode, $(2) corner
port_flat_inputs = $(handoff_top)/rona_mxq.v $(handoff_top)/rona_mxq_$(2).spef $(handoff_slice)/mxq_slice_$(2).spef \
                   $(handoff_top)/rona_mxq.$(1).sdc scripts/port_timing.tcl

# $(1) mode, $(2) corner
define port_rule
.PHONY: handoff-ports-$(1)-$(2)
handoff-ports-$(1)-$(2):
	@mkdir -p $(port_dir)
	$$(call stage,rona_mxq,flat ports $(1) $(2),$$(call port_flat_inputs,$(1),$(2)),$(port_dir)/flat_$(1)_$(2).csv, \
	  $$(call port_session,flat,$(1),$(2)))
	@$$(call port_session,view,$(1),$(2))
endef

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call port_rule,$(mode),$(corner)))))

handoff-ports: $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),handoff-ports-$(mode)-$(corner)))
	@$(PYTHON) scripts/port_timing.py --sessions $(port_dir) $(foreach mode,$(HANDOFF_MODES),--mode $(mode)) \
	  $(foreach corner,$(HANDOFF_CORNERS),--corner $(corner)) --tolerance $(PORT_TOLERANCE) \
	  --csv $(handoff_top)/port_timing.csv --rst $(handoff_top)/port_timing.rst \
	  --label "make handoff at commit $(handoff_commit), run $(HANDOFF_RUN)"

# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------

handoff-manifest:
	@$(PYTHON) scripts/handoff_manifest.py --folder $(HANDOFF_DIR) --run $(HANDOFF_RUN) \
	  --note '*.spef=The kit has one extraction rules file, so the SPEF of every corner is the same.' \
	  --note '*.gds=fakeregfile_128x64 is an empty cell, because the kit has no layout for it.' \
	  --note 'rona_mxq/shift/*.lib=Shift mode view (scan_en high).'
