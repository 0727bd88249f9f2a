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

# ----------------------------------------------------------------------------
# Change logic on spare cells
# ----------------------------------------------------------------------------
# Arguments: output netlist, top module, cell types allowed, constraints,
# sources. Every other cell of the slow LVT libraries is left out, so that
# the logic maps onto the types of the spare islands alone.

SPARE_LIB_DIR  := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SPARE_LIBS     := $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(SPARE_LIB_DIR)/asap7sc7p5t_$(group)_LVT_SS_nldm_2*.lib.gz))

define spare_synth_run
	@mkdir -p $(dir $(1))
	$(SYNTH_TOOL) --top $(2) $(addprefix --lib ,$(SPARE_LIBS)) \
	  $$(zcat $(SPARE_LIBS) | sed -n 's/^ *cell *( *\([A-Za-z0-9_]*\).*/\1/p' | \
	     grep -v -x -F $(foreach type,$(3),-e $(type)) | sed 's/^/--dont-use /') \
	  --sdc $(4) --same-polarity -o $(1) $(5) 2>&1 | tee $(basename $(1)).log
endef
