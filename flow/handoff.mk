# ============================================================================
# handoff.mk : integration views of each routed revision
# ============================================================================

HANDOFF_DIR       := $(BUILD)/handoff
HANDOFF_CORNERS   := SS TT FF
HANDOFF_MODES     := func shift
HANDOFF_SCRIPTS   := flow/settings.tcl flow/handoff.tcl flow/handoff_sdc.tcl $(PNR_HOOKS)
HANDOFF_COMPARED  := SS FF
HANDOFF_VIEWS     := mfe.gds mfe.lef mfe.v \
                     $(foreach corner,$(HANDOFF_CORNERS),mfe_$(corner).lib mfe_$(corner).spef) \
                     $(foreach mode,$(HANDOFF_MODES),mfe_$(mode).sdc)

# Revision B is the functional ECO on revision A's routed database, and its
# stage leaves the same file names in its own folder.

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The driving cell of the clock port would be counted into every arc of the
# timing models, and the chip drives the ports with its own cells.
$(HANDOFF_DIR)/constraints/mfe_%.sdc: constraints/mfe_%.sdc
	@mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@

HANDOFF_CONSTRAINTS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/constraints/mfe_$(mode).sdc)

# ----------------------------------------------------------------------------
# Views of one revision
# ----------------------------------------------------------------------------
# Arguments: revision, routed database folder, revision whose pins and
# outline this one must keep (may be empty). A revision may give the
# environment of its sessions in HANDOFF_STAGE_<revision>.

define handoff_revision
HANDOFF_VIEWS_$(1)   := $(addprefix $(HANDOFF_DIR)/$(1)/,$(HANDOFF_VIEWS))
HANDOFF_WRITTEN_$(1) := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/written/mfe_$(corner).lib)
HANDOFF_ENV_$(1)     := RESULTS=$(2) HANDOFF_DIR=$(HANDOFF_DIR)/$(1) $(HANDOFF_STAGE_$(1))

$(call content_stamp,$(HANDOFF_DIR)/$(1)/inputs.sha256,$(2)/6_final.odb $(HANDOFF_CONSTRAINTS) $(HANDOFF_SCRIPTS))
$(HANDOFF_DIR)/$(1)/inputs.sha256: $(2)/6_final.odb $(HANDOFF_CONSTRAINTS)

$$(HANDOFF_VIEWS_$(1)) $$(HANDOFF_WRITTEN_$(1)) handoff-$(1): private PNR_THREADS := 4

# Constraints are resolved with all corners loaded, so that each reference
# register lies near the mean arrival at every corner. The functional
# session also extracts the parasitics that every later session reads.
$(HANDOFF_DIR)/$(1)/mfe_func.sdc $(HANDOFF_DIR)/$(1)/clock_latency.txt $(addprefix $(HANDOFF_DIR)/$(1)/mfe_,$(addsuffix .spef,$(HANDOFF_CORNERS))) &: $(HANDOFF_DIR)/$(1)/inputs.sha256
	HANDOFF_MODE=func HANDOFF_SDC=$(HANDOFF_DIR)/constraints/mfe_func.sdc $$(HANDOFF_ENV_$(1)) \
	  $$(call pnr_run,flow/handoff_sdc.tcl,$(HANDOFF_DIR)/$(1)/handoff_func.log)

$(HANDOFF_DIR)/$(1)/mfe_shift.sdc: $(HANDOFF_DIR)/$(1)/mfe_func.sdc
	HANDOFF_MODE=shift HANDOFF_SDC=$(HANDOFF_DIR)/constraints/mfe_shift.sdc $$(HANDOFF_ENV_$(1)) \
	  $$(call pnr_run,flow/handoff_sdc.tcl,$(HANDOFF_DIR)/$(1)/handoff_shift.log)

# Each corner's model is written in a session of its own. With several
# corners loaded, every model takes the slow clock-to-output. The TT session
# also writes the abstract and the netlist.
$(HANDOFF_DIR)/$(1)/mfe.lef $(HANDOFF_DIR)/$(1)/mfe.v $(HANDOFF_DIR)/$(1)/written/mfe_TT.lib &: $(HANDOFF_DIR)/$(1)/mfe_func.sdc
	HANDOFF_CORNER=TT $$(HANDOFF_ENV_$(1)) $$(call pnr_run,flow/handoff.tcl,$(HANDOFF_DIR)/$(1)/handoff_TT.log)

$(HANDOFF_DIR)/$(1)/written/mfe_%.lib: $(HANDOFF_DIR)/$(1)/mfe_func.sdc
	HANDOFF_CORNER=$$* $$(HANDOFF_ENV_$(1)) $$(call pnr_run,flow/handoff.tcl,$(HANDOFF_DIR)/$(1)/handoff_$$*.log)

# The writer leaves out the arcs from one cell output to another and the
# case-held arcs, which chip timing of the netlist follows. Each arc of the
# written model is moved by what they add in flat timing, in the pessimistic
# direction only (Sweep engine integration notes, section 10.2).
$(HANDOFF_DIR)/$(1)/mfe_%.lib: $(HANDOFF_DIR)/$(1)/written/mfe_%.lib $(HANDOFF_DIR)/$(1)/compare/flat_%.txt \
                               $(HANDOFF_DIR)/$(1)/compare/writer_%.txt scripts/handoff_correct.py scripts/handoff_compare.py
	python3 scripts/handoff_correct.py --written $$< --flat $(HANDOFF_DIR)/$(1)/compare/flat_$$*.txt \
	  --writer $(HANDOFF_DIR)/$(1)/compare/writer_$$*.txt --report $(HANDOFF_DIR)/$(1)/compare/correction_$$*.txt --out $$@

# The written models and the flat tables of every corner stay for the record
.SECONDARY: $$(HANDOFF_WRITTEN_$(1)) $(foreach corner,$(HANDOFF_CORNERS),$(foreach view,flat writer, \
              $(HANDOFF_DIR)/$(1)/compare/$(view)_$(corner).txt))

$(HANDOFF_DIR)/$(1)/mfe.gds: $(2)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

# Read-back check
handoff-$(1): $$(HANDOFF_VIEWS_$(1)) $(if $(3),handoff-$(3))
	HANDOFF_REFERENCE=$(if $(3),$(HANDOFF_DIR)/$(3)) $$(HANDOFF_ENV_$(1)) \
	  $$(call pnr_run,flow/handoff_check.tcl,$(HANDOFF_DIR)/$(1)/check.log)

# Flat timing in the chip's view (flat) and in the writer's (writer), and
# the models as corrected (model) and as written (written). Each table is
# rebuilt with the report removed first, so that a session that fails leaves
# no report behind.
$(HANDOFF_DIR)/$(1)/compare/flat_%.txt: $(HANDOFF_DIR)/$(1)/mfe.v $(HANDOFF_DIR)/$(1)/mfe_%.spef \
                                        $(HANDOFF_DIR)/$(1)/mfe_func.sdc flow/settings.tcl flow/handoff_compare.tcl flow/handoff_arcs.tcl
	@mkdir -p $$(@D)
	rm -f $$@ $(HANDOFF_DIR)/$(1)/model_compare.rpt
	HANDOFF_DIR=$(HANDOFF_DIR)/$(1) HANDOFF_CORNER=$$* COMPARE_VIEW=flat COMPARE_TABLE=$$@ \
	  sta -no_splash -threads 4 -exit flow/handoff_compare.tcl > $$(@:.txt=.log) 2>&1

$(HANDOFF_DIR)/$(1)/compare/writer_%.txt: $(HANDOFF_DIR)/$(1)/mfe.v $(HANDOFF_DIR)/$(1)/mfe_%.spef \
                                          $(HANDOFF_DIR)/$(1)/mfe_func.sdc flow/settings.tcl flow/handoff_compare.tcl flow/handoff_arcs.tcl
	@mkdir -p $$(@D)
	rm -f $$@ $(HANDOFF_DIR)/$(1)/model_compare.rpt
	HANDOFF_DIR=$(HANDOFF_DIR)/$(1) HANDOFF_CORNER=$$* COMPARE_VIEW=writer COMPARE_TABLE=$$@ \
	  sta -no_splash -threads 4 -exit flow/handoff_compare.tcl > $$(@:.txt=.log) 2>&1

$(HANDOFF_DIR)/$(1)/compare/model_%.txt: $(HANDOFF_DIR)/$(1)/mfe.v $(HANDOFF_DIR)/$(1)/mfe_%.lib \
                                         $(HANDOFF_DIR)/$(1)/mfe_func.sdc flow/settings.tcl flow/handoff_compare.tcl flow/handoff_arcs.tcl
	@mkdir -p $$(@D)
	rm -f $$@ $(HANDOFF_DIR)/$(1)/model_compare.rpt
	HANDOFF_DIR=$(HANDOFF_DIR)/$(1) HANDOFF_CORNER=$$* COMPARE_VIEW=model COMPARE_TABLE=$$@ \
	  COMPARE_LIB=$(HANDOFF_DIR)/$(1)/mfe_$$*.lib sta -no_splash -threads 4 -exit flow/handoff_compare.tcl > $$(@:.txt=.log) 2>&1

$(HANDOFF_DIR)/$(1)/compare/written_%.txt: $(HANDOFF_DIR)/$(1)/mfe.v $(HANDOFF_DIR)/$(1)/written/mfe_%.lib \
                                           $(HANDOFF_DIR)/$(1)/mfe_func.sdc flow/settings.tcl flow/handoff_compare.tcl flow/handoff_arcs.tcl
	@mkdir -p $$(@D)
	rm -f $$@ $(HANDOFF_DIR)/$(1)/model_compare.rpt
	HANDOFF_DIR=$(HANDOFF_DIR)/$(1) HANDOFF_CORNER=$$* COMPARE_VIEW=model COMPARE_TABLE=$$@ \
	  COMPARE_LIB=$(HANDOFF_DIR)/$(1)/written/mfe_$$*.lib sta -no_splash -threads 4 -exit flow/handoff_compare.tcl > $$(@:.txt=.log) 2>&1

# Chip timing of the netlist as delivered, and with the arcs that the model
# writer leaves out disabled: which of the two views a chip sees.
$(HANDOFF_DIR)/$(1)/chip_view_%.rpt: $(HANDOFF_DIR)/$(1)/mfe.v $(HANDOFF_DIR)/$(1)/mfe_%.spef \
                                     $(HANDOFF_DIR)/$(1)/mfe_func.sdc flow/settings.tcl flow/handoff_chip_view.tcl flow/handoff_arcs.tcl
	rm -f $$@
	HANDOFF_DIR=$(HANDOFF_DIR)/$(1) HANDOFF_CORNER=$$* CHIP_VIEW_REPORT=$$@ \
	  sta -no_splash -threads 4 -exit flow/handoff_chip_view.tcl > $$(@:.rpt=.log) 2>&1
	test -f $$@

handoff-chip-view-$(1): $(foreach corner,$(HANDOFF_COMPARED),$(HANDOFF_DIR)/$(1)/chip_view_$(corner).rpt)

# The corrected models are checked against the chip's view, and the models as
# written against the writer's, which shows that nothing else is left out.
handoff-compare-$(1): $(foreach corner,$(HANDOFF_COMPARED),$(foreach view,flat writer model written, \
                        $(HANDOFF_DIR)/$(1)/compare/$(view)_$(corner).txt))
	python3 scripts/handoff_compare.py --revision $(1) --tables $(HANDOFF_DIR)/$(1)/compare \
	  --corners $(HANDOFF_COMPARED) --out $(HANDOFF_DIR)/$(1)/model_compare.rpt

handoff: handoff-$(1) handoff-compare-$(1) handoff-chip-view-$(1)
handoff-compare: handoff-compare-$(1)

.PHONY: handoff-$(1) handoff-compare-$(1) handoff-chip-view-$(1)
endef

# ----------------------------------------------------------------------------
# Revisions
# ----------------------------------------------------------------------------

# One word a revision: name, routed database folder and, where it must keep
# another revision's pins and outline, that revision's name.
HANDOFF_REVISIONS ?= revA:$(PNR_DIR) \
                     revB:$(ECO_DIR):revA \
                     revB1:$(ECO_B1_DIR):revA \
                     mfe_950:$(G950_OUT):revA

handoff_words = $(call handoff_revision,$(word 1,$(1)),$(word 2,$(1)),$(word 3,$(1)))

$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_words,$(subst :, ,$(revision)))))

.PHONY: handoff handoff-compare
