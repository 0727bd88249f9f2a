# ============================================================================
# tools.mk : tool commands used by the make flow
# ============================================================================

SYNTH_TOOL := gatesyn
PNR_TOOL   := laypnr
SIM_TOOL   := poppy
EQUIV_TOOL := eqcheck

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# Arguments: output folder, top module, sources. Threads are pinned to 4 in
# the script.

define synth_run
	@mkdir -p $(1)
	$(SYNTH_TOOL) --run-record $(1)/synth.run.json tools/synth.tcl $(1) $(2) $(3) 2>&1 | tee $(1)/synth.log
endef

# ----------------------------------------------------------------------------
# Placement and routing
# ----------------------------------------------------------------------------
# Arguments: stage script, log file. The stage scripts source PNR_HOOKS for
# the router's own commands.

PNR       = $(PNR_TOOL) -exit -no_splash -threads $(PNR_THREADS)
PNR_HOOKS = tools/pnr_hooks.tcl

define pnr_run
	STAGE_HOOKS=$(PNR_HOOKS) $(PNR) $(1) 2>&1 | tee $(2)
endef

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# Arguments: netlist, synthesis folder, output folder, top module, sources.
# Scan is compared in functional mode, with the scan outputs left out of both
# designs.

EQUIV_FLAGS := --remove-port scan_out
EQUIV_FLAGS += --constant scan_en=0 --constant test_mode=0
EQUIV_FLAGS += --clock clk --clock hclk
EQUIV_FLAGS += --threads 4 --budget 1800

define equiv_run
	python3 tools/equiv.py --top $(4) --netlist $(1) --stages $(2)/stages \
	  --libraries $(2)/libraries.txt --out $(3) $(EQUIV_FLAGS) $(5)
endef

# The same for a netlist whose spare flip-flops keep their spare names: a
# file of 'INSTANCE REGISTER' lines renames them in the compared copy.
define equiv_run_renamed
	python3 tools/equiv.py --top $(4) --netlist $(1) --stages $(2)/stages \
	  --libraries $(2)/libraries.txt --out $(3) $(EQUIV_FLAGS) --rename $(6) $(5)
endef

