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
# All three
# ----------------------------------------------------------------------------

own-checks:
	@status=0; \
	for check in scan-sim xcheck slvt-share; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || status=1; \
	done; \
	exit $$status

.PHONY: scan-sim xcheck slvt-share own-checks path-budgets crosstalk mutant-proofs
