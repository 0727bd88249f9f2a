# ============================================================================
# mfe_950.mk : 950 MHz grade of revision B1, synthesis to GDS
# ============================================================================

G950_DIR    := $(BUILD)/mfe_950
G950_SYN    := $(G950_DIR)/syn
# A placement seed (PLACEMENT_SEED) builds the layout and its checks in
# folders of their own; synthesis is shared.
PLACEMENT_SEED ?=
G950_LAYOUT := $(G950_DIR)$(if $(PLACEMENT_SEED),/seed$(PLACEMENT_SEED))
G950_PNR    := $(G950_LAYOUT)/pnr
G950_LIMITS := signoff/mfe_950.limits.toml

# Core period in ps, from the functional clk of the grade's limits. The
# constraints and every stage take it from CORE_PERIOD.
G950_PERIOD := $(shell python3 -c "import tomllib; \
  clocks = tomllib.load(open('$(G950_LIMITS)', 'rb'))['timing']['clock']; \
  print(round(1000 * next(c['period_ns'] for c in clocks if c['name'] == 'clk' and 'func' in c['modes'])))")

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Revision B1's RTL, the frozen RTL with both patches
$(eval $(call content_stamp,$(G950_SYN)/inputs.sha256,$(RTL_FILES) eco/revb_rtl.patch eco/revb1_rtl.patch constraints/mfe_func.sdc tools/synth.tcl $(G950_LIMITS)))

$(G950_SYN)/$(TOP).v: private export CORE_PERIOD := $(G950_PERIOD)
$(G950_SYN)/$(TOP).v: private export SYNTH_KEEP_NETS := u_reset_sync.port_rst
$(G950_SYN)/$(TOP).v: $(G950_SYN)/inputs.sha256 | $(REVB1_DESIGN)
	$(call synth_run,$(G950_SYN),$(TOP),$(REVB1_FILES))

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The grade replaces the 850 MHz layout in place: the floorplan scripts give
# it the same outline, macro rows and grid, and its pins are copied from
# revision A's routed DEF.
# The grade's own settings are read last (flow/settings_950.tcl), and its
# stages take the hooks of tools/pnr_hooks_950.tcl. PLACEMENT_SEED, where
# given, draws the placement anew with other settings unchanged.
G950_REC   := $(G950_LAYOUT)/recovered
G950_HOOKS := tools/pnr_hooks_950.tcl
G950_ENV = NETLIST=$(G950_SYN)/$(TOP).v SDC_FILES="$(PNR_SDC)" RESULTS=$(G950_PNR) \
           CORE_PERIOD=$(G950_PERIOD) PIN_SOURCE=$(PNR_DIR)/final.def GRADE_SETTINGS=flow/settings_950.tcl \
           $(if $(PLACEMENT_SEED),PLACEMENT_SEED=$(PLACEMENT_SEED))
G950_INPUTS := $(G950_LIMITS) $(PNR_DIR)/final.def flow/settings_950.tcl flow/mfe_950.mk $(G950_HOOKS) \
               flow/victim_procs.tcl

$(G950_DIR)/%: private PNR_HOOKS := $(G950_HOOKS)
$(eval $(call layout_stages,$(G950_PNR),$(G950_SYN)/$(TOP).v,$(G950_ENV),$(G950_INPUTS)))
$(eval $(call layout_finish,$(G950_PNR),$(G950_ENV),$(G950_INPUTS)))
$(G950_PNR)/1_floorplan.sha256: $(PNR_DIR)/final.def

# Recovery on the routed database (flow/recover.tcl), in a folder of its
# own, where the final stage then runs. The recovered layout is the one
# delivered (G950_OUT), and every check of the grade reads it.
G950_OUT   := $(G950_REC)
G950_REC_ENV = $(subst RESULTS=$(G950_PNR),RESULTS=$(G950_REC),$(G950_ENV))

$(eval $(call content_stamp,$(G950_REC)/5_route.sha256,$(G950_PNR)/5_route.odb $(G950_INPUTS) $(PNR_SDC) constraints/mfe_shift.sdc flow/settings.tcl flow/recover.tcl flow/recover_procs.tcl flow/victim_procs.tcl flow/stage_procs.tcl tools/pnr_hooks.tcl))
$(G950_REC)/5_route.sha256: $(G950_PNR)/5_route.odb

$(G950_REC)/5_route.odb: private PNR_THREADS := 4
$(G950_REC)/5_route.odb: $(G950_REC)/5_route.sha256
	$(G950_REC_ENV) ROUTED_DB=$(G950_PNR)/5_route.odb $(call pnr_run,flow/recover.tcl,$(G950_REC)/5_recover.log)

$(eval $(call layout_finish,$(G950_REC),$(G950_REC_ENV),$(G950_INPUTS) tools/pnr_hooks.tcl))

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# The scripts that read the constraints or the layout settings take the
# grade's period and settings from the environment.

G950_CHECKS := $(BUILD)/checks_950$(if $(PLACEMENT_SEED),_seed$(PLACEMENT_SEED))
G950_SPEF   := $(BUILD)/signoff/mfe_950/parasitics/SS.spef
G950_STAGE  := CORE_PERIOD=$(G950_PERIOD) GRADE_SETTINGS=flow/settings_950.tcl

# Trial: path classes on global routes, with and without coupling
mfe-950-trial: $(G950_PNR)/5_route.odb
	$(G950_STAGE) TRIAL_DB=$(G950_PNR)/5_2_repair.odb TRIAL_REPORT=$(G950_CHECKS)/trial_classes.rpt \
	  $(call pnr_run,tools/trial_classes.tcl,$(G950_CHECKS)/trial_classes.log)

# Floorplan and scan, and the drop-in against revision A's routed layout
mfe-950-dropin: $(G950_OUT)/final.def $(PNR_DIR)/final.def
	python3 scripts/check_floorplan.py --def $(G950_OUT)/final.def --netlist $(G950_SYN)/$(TOP).v \
	  --reference $(PNR_DIR)/final.def

mfe-950-path-budgets: $(G950_OUT)/final.def $(G950_SPEF)
	$(G950_STAGE) $(MAKE) --no-print-directory path-budgets PATH_DEF=$(G950_OUT)/final.def \
	  PATH_SPEF=$(G950_SPEF) PATH_REPORT=$(G950_CHECKS)/path_budgets.rpt

# The grade closes with the coupling counted, so a coupled miss fails here.
mfe-950-crosstalk: $(G950_OUT)/6_final.odb
	$(G950_STAGE) XTALK_REQUIRED=1 $(MAKE) --no-print-directory crosstalk \
	  XTALK_RESULTS=$(G950_OUT) XTALK_OUT=$(G950_CHECKS)/crosstalk.rpt

# No SLVT or hold cell left that the recovery criteria would give back
# (flow/recover_check.tcl); RECOVER_CHECK_DB names another database, such as
# the routed one before the recovery, on which it must fail.
RECOVER_CHECK_DB ?= $(G950_OUT)/6_final.odb
mfe-950-recover-check: private PNR_HOOKS := $(G950_HOOKS)
mfe-950-recover-check: private PNR_THREADS := 4
mfe-950-recover-check: $(RECOVER_CHECK_DB)
	@mkdir -p $(G950_CHECKS)
	$(G950_STAGE) RESULTS=$(G950_CHECKS) CHECK_DB=$(RECOVER_CHECK_DB) CHECK_REPORT=$(G950_CHECKS)/recover_check.rpt \
	  $(call pnr_run,flow/recover_check.tcl,$(G950_CHECKS)/recover_check.log)

# Audit of the hold and SLVT cells by path class (tools/recovery_audit.tcl,
# scripts/recovery_audit.py): the stage that placed each hold cell, the
# hold slack of each class with and without its cells, uncoupled and
# coupled, the quick against the full extraction, and the coupled setup
# slack that each SLVT cell would keep as LVT. AUDIT_STAGES and AUDIT_DB
# name another build's stage folder and final database.
AUDIT_STAGES ?= $(G950_PNR)
AUDIT_DB     ?= $(G950_OUT)/6_final.odb
AUDIT_DIR    ?= $(G950_CHECKS)/audit
mfe-950-audit: private PNR_HOOKS := $(G950_HOOKS)
mfe-950-audit: private PNR_THREADS := 4
mfe-950-audit: $(AUDIT_DB)
	@mkdir -p $(AUDIT_DIR)
	for stage in 4_cts 5_2_repair 5_route; do \
	  AUDIT_DB=$(AUDIT_STAGES)/$$stage.odb AUDIT_LIST=$(AUDIT_DIR)/stage_$$stage.txt \
	    $(call pnr_run,tools/recovery_audit.tcl,$(AUDIT_DIR)/stage_$$stage.log); done
	$(G950_STAGE) AUDIT_DB=$(AUDIT_DB) AUDIT_OUT=$(AUDIT_DIR) AUDIT_MODE=func SDC_FILES=$(PNR_SDC) \
	  $(call pnr_run,tools/recovery_audit.tcl,$(AUDIT_DIR)/audit_func.log)
	$(G950_STAGE) AUDIT_DB=$(AUDIT_DB) AUDIT_OUT=$(AUDIT_DIR) AUDIT_MODE=shift AUDIT_SLVT=0 \
	  SDC_FILES=constraints/mfe_shift.sdc $(call pnr_run,tools/recovery_audit.tcl,$(AUDIT_DIR)/audit_shift.log)
	python3 scripts/recovery_audit.py --folder $(AUDIT_DIR) --out $(AUDIT_DIR)/audit.rpt

# Coupled and uncoupled setup of the worst endpoints of one build, with the
# places of their path cells (flow/spread_paths.tcl), for the comparison of
# builds with other placer seeds
SPREAD_ENDPOINTS ?= u_md_out.u_head_gate.u_icg/ENA md_valid
mfe-950-spread: private PNR_HOOKS := $(G950_HOOKS)
mfe-950-spread: private PNR_THREADS := 4
mfe-950-spread: $(G950_OUT)/6_final.odb
	@mkdir -p $(G950_CHECKS)
	$(G950_STAGE) SPREAD_DB=$(G950_OUT)/6_final.odb SPREAD_TABLE=$(G950_CHECKS)/spread.tsv \
	  SPREAD_ENDPOINTS="$(SPREAD_ENDPOINTS)" $(call pnr_run,flow/spread_paths.tcl,$(G950_CHECKS)/spread.log)

# Power of the workload by kind of cell, with leakage by threshold voltage,
# from sign-off's power of each instance (scripts/power_split.py); sign-off
# must have run on the layout first.
G950_SIGNOFF ?= $(BUILD)/signoff/mfe_950
mfe-950-power: $(G950_OUT)/final.def
	@mkdir -p $(G950_CHECKS)
	python3 scripts/power_split.py --instances $(G950_SIGNOFF)/power/instances.tsv \
	  --report $(G950_SIGNOFF)/report.json --def $(G950_OUT)/final.def \
	  --title "950 MHz grade, $(G950_OUT)" --out $(G950_CHECKS)/power_split.tsv

# Routed netlist against revision B1's RTL
mfe-950-equiv: $(G950_OUT)/final.v $(G950_SYN)/$(TOP).v | $(REVB1_DESIGN)
	$(call equiv_run,$(G950_OUT)/final.v,$(G950_SYN),$(BUILD)/equiv_950,$(TOP),$(REVB1_FILES))

mfe-950-own-checks: $(G950_OUT)/final.v $(G950_SYN)/$(TOP).v | $(REVB1_DESIGN)
	$(MAKE) --no-print-directory own-checks CHECKS_DIR=$(G950_CHECKS) SCAN_NETLIST=$(G950_OUT)/final.v \
	  SLVT_NETLIST=$(G950_OUT)/final.v XCHECK_DESIGN=$(REVB1_DESIGN) \
	  XCHECK_NETLISTS="$(G950_SYN)/$(TOP).v $(G950_OUT)/final.v"

# Hand-off views (flow/handoff.mk), which must keep revision A's pins and
# outline
HANDOFF_STAGE_mfe_950    := $(G950_STAGE)

mfe-950-synth: $(G950_SYN)/$(TOP).v
mfe-950-place: $(G950_PNR)/3_place.odb
mfe-950-route: $(G950_PNR)/5_route.odb
mfe-950-recover: $(G950_REC)/5_route.odb
mfe-950-unrecovered: $(G950_PNR)/final.def $(G950_PNR)/final.gds
mfe-950:       $(G950_OUT)/final.def $(G950_OUT)/final.gds

.PHONY: mfe-950-synth mfe-950-place mfe-950-route mfe-950-recover mfe-950 mfe-950-unrecovered mfe-950-trial \
        mfe-950-dropin mfe-950-path-budgets mfe-950-crosstalk mfe-950-recover-check \
        mfe-950-own-checks mfe-950-equiv mfe-950-audit mfe-950-spread mfe-950-power
