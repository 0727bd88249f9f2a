# ============================================================================
# checks.mk : scan shift, reset X and SLVT share checks
# ============================================================================

CHECKS_DIR      := $(BUILD)/checks
SCAN_NETLIST    ?= $(PNR_DIR)/3_place.v
SLVT_NETLIST    ?= $(PNR_DIR)/3_place.v
XCHECK_NETLISTS ?= $(BUILD)/syn/mfe.v $(PNR_DIR)/3_place.v
XCHECK_DESIGN   ?= design.json

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

scan-sim: $(SCAN_NETLIST)
	python3 scripts/scan_shift_sim.py --netlist $(SCAN_NETLIST) \
	  --out $(CHECKS_DIR)/scan --simulator $(CHECK_SIM)

# ----------------------------------------------------------------------------
# Reset X
# ----------------------------------------------------------------------------
# The RTL and every netlist run, even after a failure.

xcheck: $(XCHECK_NETLISTS)
	@status=0; \
	python3 scripts/reset_x_check.py --design $(XCHECK_DESIGN) --out $(CHECKS_DIR)/xcheck/rtl \
	  --simulator $(CHECK_SIM) || status=1; \
	for netlist in $(XCHECK_NETLISTS); do \
	  name=$$(basename $$(dirname $$netlist))_$$(basename $$netlist .v); \
	  python3 scripts/reset_x_check.py --netlist $$netlist \
	    --out $(CHECKS_DIR)/xcheck/$$name --simulator $(CHECK_SIM) || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------

slvt-share: $(SLVT_NETLIST)
	python3 scripts/slvt_share.py --netlist $(SLVT_NETLIST)

# ----------------------------------------------------------------------------
# Internal paths and crosstalk
# ----------------------------------------------------------------------------

# The budgets of the specification, section 8.3, and the bank read path that
# revision B lengthens, at SS with sign-off's parasitics
PATH_DEF    ?= $(PNR_DIR)/final.def
PATH_SPEF   ?= $(BUILD)/signoff/mfe/parasitics/SS.spef
PATH_REPORT ?= $(CHECKS_DIR)/path_budgets.rpt

path-budgets: $(PATH_DEF) $(PATH_SPEF)
	@mkdir -p $(dir $(PATH_REPORT))
	PATH_DEF=$(PATH_DEF) PATH_SPEF=$(PATH_SPEF) PATH_REPORT=$(PATH_REPORT) \
	  openroad -exit -no_splash -threads 4 flow/path_budgets.tcl > $(PATH_REPORT:.rpt=.log) 2>&1
	cat $(PATH_REPORT)

# Proofs that the two surviving control mutants change no output
mutant-proofs:
	python3 scripts/mutant_proof.py --out $(CHECKS_DIR)/mutant_proofs

# Routed timing with the router's coupling model, an estimate only, of
# revision A unless another routed folder is given
XTALK_RESULTS ?= $(PNR_DIR)
XTALK_OUT     ?= $(CHECKS_DIR)/crosstalk.rpt

crosstalk: $(XTALK_RESULTS)/6_final.odb
	@mkdir -p $(dir $(XTALK_OUT))
	$(call crosstalk_run,$(XTALK_RESULTS),$(XTALK_OUT))

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------

# The chip balances its clock against revision B's timing views, so a
# metal-only revision must leave the arrival of clk and hclk at every sink as
# it is. Each folder and corner is timed in a session of its own, every time
# the target runs, and a session that fails leaves no table. The spare
# flip-flops that the fix clocks are excepted.
ARRIVAL_REFERENCE ?=
ARRIVAL_COMPARED  ?= $(ECO_B1_DIR)
ARRIVAL_SPARES    ?= $(ARRIVAL_COMPARED)/spare_registers.txt
ARRIVAL_OUT       ?= $(BUILD)/checks_revb1
ARRIVAL_CORNERS   := SS FF
ARRIVAL_CLOCKS    := clk hclk
ARRIVAL_LIMIT     := 0.5
ARRIVAL_TABLES     = $(ARRIVAL_OUT)/clock_arrivals

# Revision B is the reference unless another folder is given. own-checks
# compares clock arrivals only where the reference is given.
arrival_reference  = $(or $(ARRIVAL_REFERENCE),$(ECO_DIR))

clock-arrivals: private PNR_THREADS := 4
clock-arrivals:
	@rm -rf $(ARRIVAL_TABLES) $(ARRIVAL_OUT)/clock_arrivals.rpt
	@mkdir -p $(ARRIVAL_TABLES)
	@for corner in $(ARRIVAL_CORNERS); do \
	  for side in reference:$(arrival_reference) compared:$(ARRIVAL_COMPARED); do \
	    name=$${side%%:*}_$$corner; \
	    ARRIVAL_CORNER=$$corner RESULTS=$${side#*:} ARRIVAL_TABLE=$(ARRIVAL_TABLES)/$$name.tsv \
	      $(call pnr_run,flow/clock_arrivals.tcl,$(ARRIVAL_TABLES)/$$name.log) > /dev/null \
	      || echo "clock arrivals: the $${side%%:*} session at $$corner failed ($(ARRIVAL_TABLES)/$$name.log)"; \
	    grep '^clock arrivals:' $(ARRIVAL_TABLES)/$$name.log || true; \
	  done; \
	done
	python3 scripts/clock_arrivals.py --tables $(ARRIVAL_TABLES) --corners $(ARRIVAL_CORNERS) \
	  --clocks $(ARRIVAL_CLOCKS) --limit $(ARRIVAL_LIMIT) $(if $(ARRIVAL_SPARES),--spares $(ARRIVAL_SPARES)) \
	  --out $(ARRIVAL_OUT)/clock_arrivals.rpt

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

own-checks:
	@status=0; \
	for check in scan-sim xcheck slvt-share $(if $(ARRIVAL_REFERENCE),clock-arrivals); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || status=1; \
	done; \
	exit $$status

.PHONY: scan-sim xcheck slvt-share own-checks path-budgets crosstalk mutant-proofs clock-arrivals
