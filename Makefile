# ============================================================================
# Makefile : build, check and sign-off targets of the sweep engine
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
BUILD       := build
THREADS     ?= 8

include tools/tools.mk
include tools/sim.mk
include tools/checks.mk

# Content stamps
# A stage is redone when the content of its inputs changes, not their dates:
# each stage depends on a stamp file that is rewritten only when the
# checksums of its inputs differ from the last run.
define content_stamp
$(1): FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@cmp -s $$@.new $$@ || mv $$@.new $$@
	@rm -f $$@.new
endef

RTL_FILES := $(shell python3 -c "import json;print(' '.join(json.load(open('design.json'))['files']))")

include flow/flow.mk
include flow/checks.mk

TOP     := $(shell python3 -c "import json;print(json.load(open('design.json'))['top'])")
SYN_DIR := $(BUILD)/syn

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(eval $(call content_stamp,$(SYN_DIR)/inputs.sha256,$(RTL_FILES) constraints/mfe_func.sdc tools/synth.tcl))

$(SYN_DIR)/$(TOP).v: $(SYN_DIR)/inputs.sha256
	$(call synth_run,$(SYN_DIR),$(TOP),$(RTL_FILES))

synth: $(SYN_DIR)/$(TOP).v

# Revision B: patched sources, ECO stage and its checks, then the hand-off
# views of both revisions
include eco/eco.mk
include flow/mfe_950.mk
include flow/handoff.mk

$(eval $(call grade_pictures,mfe_950,$(G950_PNR),$(G950_OUT)))
mfe-950-picture: doc/figures/mfe_950_placement.png doc/figures/mfe_950_routed.png
.PHONY: mfe-950-picture

# ----------------------------------------------------------------------------
# Equivalence and early sign-off
# ----------------------------------------------------------------------------
# Both take the placed design once the layout flow has written it, and the
# synthesized netlist before that.

EQUIV_NETLIST  ?= $(firstword $(wildcard $(BUILD)/pnr/3_place.v) $(SYN_DIR)/$(TOP).v)
EARLY_DATABASE ?= $(firstword $(wildcard $(BUILD)/pnr/3_place.def) $(SYN_DIR)/$(TOP).v)

equiv: $(EQUIV_NETLIST) $(SYN_DIR)/$(TOP).v
	$(call equiv_run,$(EQUIV_NETLIST),$(SYN_DIR),$(BUILD)/equiv,$(TOP),$(RTL_FILES))

early: $(EARLY_DATABASE)
	signoff run signoff/$(TOP).toml --early $(EARLY_DATABASE) --out $(BUILD)/signoff/$(TOP).early -j 4

.PHONY: synth equiv early

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

bench:
	signoff run signoff/$(TOP).toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/$(TOP).bench -j $(THREADS)

# The tests of the metal-only method's wiring scripts run with that method,
# at commit fa607eb.
pytest:
	python3 -m pytest -q tests --ignore=tests/test_eco_wiring.py

unit-ahb:
	tests/run_ahb_regs.sh

unit-credit:
	tests/run_credit_pulse.sh

ci-equiv:
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(BUILD)/pnr/3_place.v

ci-early:
	$(MAKE) --no-print-directory early EARLY_DATABASE=$(BUILD)/pnr/3_place.def

# The landing checks, in the order of the README
CI_STEPS := bench pytest unit-ahb unit-credit revb-ci-bench revb-pytest revb1-ci-bench revb1-pytest synth ci-flow check-floorplan ci-equiv ci-early

ci:
	scripts/ci_steps.sh $(CI_STEPS)

# ----------------------------------------------------------------------------
# Protocol models (outside CI)
# ----------------------------------------------------------------------------

model:
	$(MAKE) --no-print-directory -f murphi/handshake.mk handshake
	$(MAKE) --no-print-directory -f murphi/sweep.mk sweep

.PHONY: bench pytest unit-ahb unit-credit ci-equiv ci-early ci model

# ----------------------------------------------------------------------------
# Sign-off (outside CI)
# ----------------------------------------------------------------------------
# Every stage is rebuilt as needed from the committed files, then the
# sign-off command and the project's own checks run, all of them even after
# a failure. SIGNOFF_ARGS takes --record when the figures are to be kept.

SIGNOFF_ARGS ?=

# All three revisions and the 950 MHz grade, one sign-off run at a time:
# revision A, revision B on its ECO database, revision B1 on its
# ECO of revision B, then the grade on its recovered layout. Every check runs even
# after a failure.
signoff: $(PNR_DIR)/final.def $(PNR_DIR)/final.gds $(ECO_DIR)/final.def $(ECO_DIR)/final.gds $(REVB_SYN)/$(TOP).v \
         $(ECO_B1_DIR)/final.def $(ECO_B1_DIR)/final.gds $(REVB1_SYN)/$(TOP).v \
         $(G950_OUT)/final.def $(G950_OUT)/final.gds $(G950_SYN)/$(TOP).v
	@status=0; \
	signoff run signoff/$(TOP).toml -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory own-checks SCAN_NETLIST=$(PNR_DIR)/final.v \
	  SLVT_NETLIST=$(PNR_DIR)/final.v XCHECK_NETLISTS="$(SYN_DIR)/$(TOP).v $(PNR_DIR)/final.v" || status=1; \
	python3 scripts/check_floorplan.py --def $(PNR_DIR)/final.def --netlist $(SYN_DIR)/$(TOP).v || status=1; \
	$(MAKE) --no-print-directory path-budgets || status=1; \
	$(MAKE) --no-print-directory crosstalk || status=1; \
	signoff run signoff/$(TOP)_revb.toml -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory own-checks CHECKS_DIR=$(BUILD)/checks_revb SCAN_NETLIST=$(ECO_DIR)/final.v \
	  SLVT_NETLIST=$(ECO_DIR)/final.v XCHECK_DESIGN=$(REVB_DESIGN) \
	  XCHECK_NETLISTS="$(REVB_SYN)/$(TOP).v $(ECO_DIR)/final.v" || status=1; \
	python3 scripts/check_floorplan.py --def $(ECO_DIR)/final.def --netlist $(REVB_SYN)/$(TOP).v || status=1; \
	$(MAKE) --no-print-directory path-budgets PATH_DEF=$(ECO_DIR)/final.def \
	  PATH_SPEF=$(BUILD)/signoff/$(TOP)_revb/parasitics/SS.spef PATH_REPORT=$(BUILD)/checks_revb/path_budgets.rpt || status=1; \
	$(MAKE) --no-print-directory crosstalk XTALK_RESULTS=$(ECO_DIR) XTALK_OUT=$(BUILD)/checks_revb/crosstalk.rpt || status=1; \
	signoff run signoff/$(TOP)_revb1.toml -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory own-checks CHECKS_DIR=$(BUILD)/checks_revb1 SCAN_NETLIST=$(ECO_B1_DIR)/final.v \
	  SLVT_NETLIST=$(ECO_B1_DIR)/final.v XCHECK_DESIGN=$(REVB1_DESIGN) ARRIVAL_REFERENCE=$(ECO_DIR) \
	  XCHECK_NETLISTS="$(REVB1_SYN)/$(TOP).v $(ECO_B1_DIR)/final.v" || status=1; \
	python3 scripts/check_floorplan.py --def $(ECO_B1_DIR)/final.def --netlist $(REVB1_SYN)/$(TOP).v || status=1; \
	$(MAKE) --no-print-directory crosstalk XTALK_RESULTS=$(ECO_B1_DIR) XTALK_OUT=$(BUILD)/checks_revb1/crosstalk.rpt || status=1; \
	signoff run signoff/$(TOP)_950.toml -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	for check in mfe-950-own-checks mfe-950-dropin mfe-950-path-budgets mfe-950-crosstalk \
	             mfe-950-recover-check; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

.PHONY: signoff

.PHONY: FORCE
FORCE:
