# ============================================================================
# eco.mk : revision B sources, bench and ECO stage
# ============================================================================

REVB_DIR     := $(BUILD)/revb
REVB_SRC     := $(REVB_DIR)/src
REVB_PATCHES := $(sort $(wildcard eco/revb_*.patch))
REVB_DESIGN  := $(REVB_DIR)/design.json

# ----------------------------------------------------------------------------
# Patched copy of the sources
# ----------------------------------------------------------------------------

# Revision A's files stay as they are. The patches apply to a copy, and the
# copy's design file names the copy's files.
$(eval $(call content_stamp,$(REVB_DIR)/inputs.sha256,$(REVB_PATCHES) design.json $(RTL_FILES) $(wildcard tb/*.sv tb/models/*.sv model/*.py)))

$(REVB_DESIGN): $(REVB_DIR)/inputs.sha256 scripts/relocate_design.py
	rm -rf $(REVB_SRC)
	mkdir -p $(REVB_SRC)
	cp -r rtl tb model design.json $(REVB_SRC)/
	for patch in $(REVB_PATCHES); do \
	  patch -d $(REVB_SRC) -p1 --no-backup-if-mismatch --forward < $$patch || exit 1; \
	done
	python3 scripts/relocate_design.py --design $(REVB_SRC)/design.json --out $@

revb-src: $(REVB_DESIGN)

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------

# The same script as revision A. Its netlist is the reference of the ECO's
# equivalence proof and the source of the cones that the ECO copies.
REVB_SYN := $(REVB_DIR)/syn

# Synthesis is redone when the RTL or its patch changes, not when a test
# patch does.
$(eval $(call content_stamp,$(REVB_SYN)/inputs.sha256,$(RTL_FILES) eco/revb_rtl.patch constraints/mfe_func.sdc tools/synth.tcl))

$(REVB_SYN)/$(TOP).v: $(REVB_SYN)/inputs.sha256 | $(REVB_DESIGN)
	$(call synth_run,$(REVB_SYN),$(TOP),$$(python3 -c "import json;print(' '.join(json.load(open('$(REVB_DESIGN)'))['files']))"))

revb-synth: $(REVB_SYN)/$(TOP).v

# ----------------------------------------------------------------------------
# ECO stage
# ----------------------------------------------------------------------------

# The cones of the registers that the patch changes or adds, from the
# patched netlist, joined to the frozen netlist by register names
ECO_DIR       := $(BUILD)/eco
ECO_CONES     := $(REVB_DIR)/eco_cones.tcl
ECO_REGISTERS := $(shell echo 'source eco/settings.tcl; puts [join $$eco_registers]' | tclsh)

$(ECO_CONES): $(REVB_SYN)/$(TOP).v $(SYN_DIR)/$(TOP).v scripts/eco_cones.py eco/settings.tcl
	python3 scripts/eco_cones.py --netlist $(REVB_SYN)/$(TOP).v --base $(SYN_DIR)/$(TOP).v \
	  $(foreach register,$(ECO_REGISTERS),--register '$(register)') --out $@

$(eval $(call content_stamp,$(ECO_DIR)/inputs.sha256,$(PNR_DIR)/6_final.odb $(ECO_CONES) $(PNR_SDC) flow/settings.tcl eco/settings.tcl flow/eco.tcl flow/stage_procs.tcl flow/netlist_procs.tcl flow/gds_merge.py $(PNR_HOOKS)))
$(ECO_DIR)/inputs.sha256: $(PNR_DIR)/6_final.odb $(ECO_CONES)

$(ECO_DIR)/6_final.odb: private PNR_THREADS := 4
$(ECO_DIR)/6_final.odb: $(ECO_DIR)/inputs.sha256
	ECO_BASE=$(PNR_DIR) ECO_CONES=$(ECO_CONES) NETLIST=$(PNR_NETLIST) SDC_FILES="$(PNR_SDC)" \
	  RESULTS=$(ECO_DIR) $(call pnr_run,flow/eco.tcl,$(ECO_DIR)/eco.log)

$(ECO_DIR)/final.def $(ECO_DIR)/final.v $(ECO_DIR)/final.gds: $(ECO_DIR)/6_final.odb

eco: $(ECO_DIR)/final.gds

# ----------------------------------------------------------------------------
# Checks of revision B
# ----------------------------------------------------------------------------

revb-equiv: $(ECO_DIR)/final.v $(REVB_SYN)/$(TOP).v
	$(call equiv_run,$(ECO_DIR)/final.v,$(REVB_SYN),$(BUILD)/equiv_revb,$(TOP),$$(python3 -c "import json;print(' '.join(json.load(open('$(REVB_DESIGN)'))['files']))"))

revb-bench: $(REVB_DESIGN)
	signoff run signoff/mfe_revb.toml --only design,bench,mutants,coverage --out $(BUILD)/signoff/mfe_revb.bench -j $(THREADS)

# The testbench alone on the patched design, for CI
revb-ci-bench: $(REVB_DESIGN)
	signoff run signoff/mfe_revb.toml --only design,bench --out $(BUILD)/signoff/mfe_revb.ci -j $(THREADS)

# Rule B tests of the reference model, which the model patch adds to the copy
revb-pytest: $(REVB_DESIGN)
	python3 -m pytest -q $(REVB_SRC)/tests

.PHONY: revb-src revb-synth eco revb-equiv revb-bench revb-ci-bench revb-pytest

# ----------------------------------------------------------------------------
# Revision B1: patched sources and checks
# ----------------------------------------------------------------------------

# Revision B's patches first, then revision B1's, on a copy of the sources
REVB1_DIR     := $(BUILD)/revb1
REVB1_SRC     := $(REVB1_DIR)/src
REVB1_PATCHES := $(sort $(wildcard eco/revb1_*.patch))
REVB1_DESIGN  := $(REVB1_DIR)/design.json
REVB1_FILES    = $$(python3 -c "import json;print(' '.join(json.load(open('$(REVB1_DESIGN)'))['files']))")

$(eval $(call content_stamp,$(REVB1_DIR)/inputs.sha256,$(REVB_PATCHES) $(REVB1_PATCHES) design.json $(RTL_FILES) $(wildcard tb/*.sv tb/models/*.sv model/*.py)))

$(REVB1_DESIGN): $(REVB1_DIR)/inputs.sha256 scripts/relocate_design.py
	rm -rf $(REVB1_SRC)
	mkdir -p $(REVB1_SRC)
	cp -r rtl tb model design.json $(REVB1_SRC)/
	for patch in $(REVB_PATCHES) $(REVB1_PATCHES); do \
	  patch -d $(REVB1_SRC) -p1 --no-backup-if-mismatch --forward < $$patch || exit 1; \
	done
	python3 scripts/relocate_design.py --design $(REVB1_SRC)/design.json --out $@

revb1-src: $(REVB1_DESIGN)

REVB1_SYN := $(REVB1_DIR)/syn

$(eval $(call content_stamp,$(REVB1_SYN)/inputs.sha256,$(RTL_FILES) eco/revb_rtl.patch eco/revb1_rtl.patch constraints/mfe_func.sdc tools/synth.tcl))

$(REVB1_SYN)/$(TOP).v: $(REVB1_SYN)/inputs.sha256 | $(REVB1_DESIGN)
	$(call synth_run,$(REVB1_SYN),$(TOP),$(REVB1_FILES))

revb1-synth: $(REVB1_SYN)/$(TOP).v

revb1-bench: $(REVB1_DESIGN)
	signoff run signoff/mfe_revb1.toml --only design,bench,mutants,coverage --out $(BUILD)/signoff/mfe_revb1.bench -j $(THREADS)

revb1-ci-bench: $(REVB1_DESIGN)
	signoff run signoff/mfe_revb1.toml --only design,bench --out $(BUILD)/signoff/mfe_revb1.ci -j $(THREADS)

revb1-pytest: $(REVB1_DESIGN)
	python3 -m pytest -q $(REVB1_SRC)/tests

.PHONY: revb1-src revb1-synth revb1-bench revb1-ci-bench revb1-pytest

# ----------------------------------------------------------------------------
# Revision B1: ECO on revision B's routed database
# ----------------------------------------------------------------------------

# The change logic is mapped by hand onto the cell types of the spare
# islands. The mapped netlist must equal the change logic before the stage
# places it.
SPARE_TYPES  := $(shell echo 'set ::env(FLOW_HOME) /; source flow/settings.tcl; \
                  foreach {type count} $$spare_unit { puts $$type$$spare_flavour }; \
                  puts $$spare_buffer$$spare_flavour' | tclsh)
SPARE_LIBS   := $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_LVT_SS_nldm_2*.lib.gz))
ECO_B1_DIR   := $(BUILD)/eco_b1
B1_CONES_V   := eco/revb1_cones_mapped.v
B1_CONES_TCL := $(REVB1_DIR)/cones.tcl

B1_CONES_PROOF = read_verilog -sv eco/revb1_cones.sv; rename mfe_revb1_cones gold; \
                 $(foreach lib,$(SPARE_LIBS),read_liberty -ignore_miss_func $(lib);) \
                 read_verilog $(B1_CONES_V); rename mfe_revb1_cones gate; proc; flatten; opt_clean; \
                 miter -equiv -flatten -make_assert gold gate miter; hierarchy -top miter; \
                 sat -verify -prove-asserts miter

$(REVB1_DIR)/cones_equal.txt: eco/revb1_cones.sv $(B1_CONES_V)
	@mkdir -p $(@D)
	rm -f $@
	test -n "$(SPARE_LIBS)"
	yosys -q -l $(@:.txt=.log) -p '$(B1_CONES_PROOF)'
	echo "mapped change logic equal to mfe_revb1_cones" > $@

$(B1_CONES_TCL): $(B1_CONES_V) scripts/eco_spare_cones.py $(REVB1_DIR)/cones_equal.txt
	@mkdir -p $(@D)
	python3 scripts/eco_spare_cones.py --netlist $< --allowed "$(SPARE_TYPES)" --out $@

$(eval $(call content_stamp,$(ECO_B1_DIR)/inputs.sha256,$(ECO_DIR)/6_final.odb $(B1_CONES_TCL) $(PNR_SDC) flow/settings.tcl eco/settings_b1.tcl flow/eco_b1.tcl flow/eco_b1_cells.tcl flow/stage_procs.tcl flow/netlist_procs.tcl $(PNR_HOOKS)))
$(ECO_B1_DIR)/inputs.sha256: $(ECO_DIR)/6_final.odb $(B1_CONES_TCL)

# The change logic on new cells, legalized among the locked cells of
# revision B and routed by the router. The metal-only method on spares,
# with its routing rounds, ran at commit fa607eb and is not part of the
# build (record 019).
$(ECO_B1_DIR)/final.def: private PNR_THREADS := 4
$(ECO_B1_DIR)/final.def: $(ECO_B1_DIR)/inputs.sha256
	rm -f $@
	ECO_BASE=$(ECO_DIR) ECO_CONES=$(B1_CONES_TCL) NETLIST=$(PNR_NETLIST) SDC_FILES="$(PNR_SDC)" \
	  RESULTS=$(ECO_B1_DIR) $(call pnr_run,flow/eco_b1.tcl,$(ECO_B1_DIR)/eco_b1.log)
	test -f $@

$(ECO_B1_DIR)/6_final.odb: private PNR_THREADS := 4
$(ECO_B1_DIR)/6_final.odb: $(ECO_B1_DIR)/final.def flow/eco_b1_finish.tcl flow/gds_merge.py
	SDC_FILES="$(PNR_SDC)" RESULTS=$(ECO_B1_DIR) \
	  $(call pnr_run,flow/eco_b1_finish.tcl,$(ECO_B1_DIR)/eco_b1_finish.log)

$(ECO_B1_DIR)/final.v $(ECO_B1_DIR)/final.gds: $(ECO_B1_DIR)/6_final.odb

eco-b1: $(ECO_B1_DIR)/final.gds

revb1-equiv: $(ECO_B1_DIR)/final.v $(REVB1_SYN)/$(TOP).v
	$(call equiv_run_renamed,$(ECO_B1_DIR)/final.v,$(REVB1_SYN),$(BUILD)/equiv_revb1,$(TOP),$(REVB1_FILES),$(ECO_B1_DIR)/spare_registers.txt)

# Revision B1 of release 1.2 was laid out from the RTL before the mends of
# release 1.5. Its netlist, rebuilt from that release's commit in a folder of
# its own, must fail the proof against today's patched RTL: exit status 1 of
# the proof is the pass of this target, and any other status fails it.
B1_OLD_COMMIT := 5a43be7
B1_OLD_DIR    := $(BUILD)/revb1_release12

revb1-equiv-old: $(REVB1_SYN)/$(TOP).v
	rm -rf $(B1_OLD_DIR)/tree
	mkdir -p $(B1_OLD_DIR)/tree $(B1_OLD_DIR)/build
	git archive $(B1_OLD_COMMIT) | tar -x -C $(B1_OLD_DIR)/tree
	ln -s $(abspath $(B1_OLD_DIR)/build) $(B1_OLD_DIR)/tree/build
	$(MAKE) -C $(B1_OLD_DIR)/tree eco-b1 > $(B1_OLD_DIR)/build.log 2>&1
	status=0; \
	$(call equiv_run_renamed,$(B1_OLD_DIR)/build/eco_b1/final.v,$(REVB1_SYN),$(BUILD)/equiv_revb1_release12,$(TOP),$(REVB1_FILES),$(B1_OLD_DIR)/build/eco_b1/spare_registers.txt) \
	  || status=$$?; \
	if [ $$status -ne 1 ]; then echo "revb1-equiv-old: expected not equivalent, exit $$status"; exit 1; fi; \
	echo "revb1-equiv-old: release 1.2's revision B1 netlist is not equivalent to the mended RTL, as expected"

.PHONY: eco-b1 revb1-equiv revb1-equiv-old
