# ============================================================================
# tools.mk : tool names and command lines for the Makefile
# ============================================================================

SYNTH := gatesyn
PNR   := laypnr
SIM   := poppy
EQUIV := eqcheck

# ============================================================================
# Synthesis
# ============================================================================

# $(1) level, $(2) output folder
synth_cmd = ( $(SYNTH) --run-record $(2)/$(1).run.json tools/synth.tcl $(1) $(2) > $(2)/$(1).log 2>&1; \
              status=$$?; \
              grep -E 'generated-by|FLOW-04[0-9]|PROOF-001|ERROR|Warning' $(2)/$(1).log > $(2)/$(1).excerpt.txt; \
              cat $(2)/$(1).excerpt.txt; \
              exit $$status )

# ============================================================================
# Layout stages
# ============================================================================

# $(1) level, $(2) stage, $(3) input database or netlist, $(4) output database
pnr_cmd = FLOW_BUILD=$(abspath $(BUILD)) FLOW_LEVEL=$(1) FLOW_IN=$(abspath $(3)) FLOW_OUT=$(abspath $(4)) \
          $(PNR) -no_init -threads $(THREADS) -exit flow/$(1)/$(2).tcl 2>&1 | tee $(basename $(4)).log

# Netlist of a layout database; $(1) database, $(2) netlist
netlist_cmd = DB_IN=$(abspath $(1)) NETLIST_OUT=$(abspath $(2)) \
              $(PNR) -no_init -threads $(THREADS) -exit tools/write_netlist.tcl > $(basename $(2)).log 2>&1

# Flow script outside the stages, its settings in the environment; $(1)
# script, $(2) log
flow_script_cmd = $(PNR) -no_init -threads $(THREADS) -exit $(1) > $(2) 2>&1

# ============================================================================
# Equivalence
# ============================================================================

# $(1) level, $(2) synthesized netlist, $(3) layout netlist or nothing, $(4) work folder
equiv_cmd = SYNTH=$(SYNTH) EQUIV=$(EQUIV) EQUIV_DIR=$(4) EQUIV_WALL_S=$(EQUIV_WALL_S) \
            tools/equiv.sh $(1) $(2) $(3)

EQUIV_WALL_S ?= 3600

# ============================================================================
# Simulation
# ============================================================================

# $(1) file list, $(2) top, $(3) seed
sim_cmd = $(SIM) sim -f $(1) --top $(2) --seed $(3)
