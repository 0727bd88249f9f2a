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
# Revision B1: metal-only ECO on revision B's routed database
# ----------------------------------------------------------------------------

# The change logic is mapped by hand onto the cell types of the spare
# islands, then each gate takes a free spare near its registers. The mapped
# netlist must equal the change logic before any spare is taken.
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

# Spares whose pins have a free track above them in revision B's wiring
B1_ISLAND_PATTERN = ^$(shell echo 'set ::env(FLOW_HOME) /; source flow/settings.tcl; puts $$spare_prefix' | tclsh)_($(shell echo 'source eco/settings_b1.tcl; puts [join $$b1_islands |]' | tclsh))_[0-9]+$$

$(ECO_B1_DIR)/spare_access.txt: $(ECO_DIR)/final.def scripts/spare_access.py scripts/eco_wiring.py scripts/def_wiring.py eco/settings_b1.tcl
	@mkdir -p $(@D)
	openroad -python -exit scripts/spare_access.py $(addprefix --lef ,$(B1_LEFS)) --def $< \
	  --pattern '$(B1_ISLAND_PATTERN)' --out $@.new 2>&1 | tail -1
	mv $@.new $@

$(eval $(call content_stamp,$(ECO_B1_DIR)/inputs.sha256,$(ECO_DIR)/6_final.odb $(B1_CONES_TCL) $(ECO_B1_DIR)/spare_access.txt $(PNR_SDC) flow/settings.tcl eco/settings_b1.tcl flow/eco_b1.tcl flow/stage_procs.tcl flow/netlist_procs.tcl $(PNR_HOOKS)))
$(ECO_B1_DIR)/inputs.sha256: $(ECO_DIR)/6_final.odb $(B1_CONES_TCL) $(ECO_B1_DIR)/spare_access.txt

# Netlist edits on the spares, with the changed nets left unrouted
$(ECO_B1_DIR)/1_patched.def: private PNR_THREADS := 4
$(ECO_B1_DIR)/1_patched.def: $(ECO_B1_DIR)/inputs.sha256
	ECO_BASE=$(ECO_DIR) ECO_CONES=$(B1_CONES_TCL) NETLIST=$(PNR_NETLIST) SDC_FILES="$(PNR_SDC)" \
	  RESULTS=$(ECO_B1_DIR) $(call pnr_run,flow/eco_b1.tcl,$(ECO_B1_DIR)/eco_b1.log)

# A net of revision B that loses a pin loses that pin's stub alone, and one
# that gains pins keeps its wires and gets a scratch net from the new pins to
# its nearest pin. The routing session holds every other wire as special
# wiring and keeps new wires a track off long clock wires.
B1_LEFS = $(shell echo 'set ::env(FLOW_HOME) $(FLOW_HOME); source flow/settings.tcl; \
            puts [join [concat [list $$tech_lef] $$cell_lefs $$macro_lefs]]' | tclsh)
B1_SETTING = $(shell echo 'source eco/settings_b1.tcl; puts $$$(1)' | tclsh)

B1_ROUNDS      := 10

$(ECO_B1_DIR)/2_trimmed.def $(ECO_B1_DIR)/3_scratch.def $(ECO_B1_DIR)/branches.txt &: \
    $(ECO_B1_DIR)/1_patched.def eco/settings_b1.tcl scripts/eco_wiring.py scripts/def_wiring.py
	rm -f $(ECO_B1_DIR)/3_scratch.def
	openroad -python -exit scripts/eco_wiring.py $(addprefix --lef ,$(B1_LEFS)) \
	  --def $< --changed $(ECO_B1_DIR)/nets_rerouted.txt --joined $(ECO_B1_DIR)/nets_joined.txt \
	  --route-layers $(call B1_SETTING,b1_route_layers) --clock-keep-off $(call B1_SETTING,b1_clock_keep_off) \
	  --settings eco/settings_b1.tcl \
	  --trimmed $(ECO_B1_DIR)/2_trimmed.def --scratch $(ECO_B1_DIR)/3_scratch.def \
	  --branches $(ECO_B1_DIR)/branches.txt --report $(ECO_B1_DIR)/eco_wiring.rpt 2>&1 | tee $(ECO_B1_DIR)/eco_wiring.log
	test -f $(ECO_B1_DIR)/3_scratch.def

# Rounds of routing, splicing and checking. A violation between a new wire
# and a held one becomes a blockage of the next round, and the new wires that
# it names are routed again while every other wire, the new ones of earlier
# rounds included, is held: the new wire moves and the held one stays.
# Unchanged nets never move in a round. Of two new wires that meet at pins
# side by side, one is routed again and the other held; where the router
# finds no way into a pin that way, the round is routed again with the other
# one.
#
# The rounds stop at a clean splice, at the first round that leaves more
# violations than the best round before it, or after B1_ROUNDS. The router of
# a round sees held wiring as separate rectangles and does not apply every
# end-of-line rule against it, so in crowded places a few violations between
# new and held wires come back round after round. The best splice then goes
# through one pass of the router with every net regular, which may move a
# held wire near a violation. The nets that it moves are listed and count
# among the nets that the fix rewires.
B1_SPLICE = python3 scripts/splice_nets.py --trimmed $(ECO_B1_DIR)/2_trimmed.def \
              --changed $(ECO_B1_DIR)/nets_rerouted.txt --joined $(ECO_B1_DIR)/nets_joined.txt \
              --branches $(ECO_B1_DIR)/branches.txt --out $(ECO_B1_DIR)/4_spliced.def
B1_BLOCKAGES = python3 scripts/eco_blockages.py --count $(ECO_B1_DIR)/4_splice_count.txt \
                 --drc $(ECO_B1_DIR)/4_splice_drc.rpt --changed $(ECO_B1_DIR)/nets_rerouted.txt \
                 --joined $(ECO_B1_DIR)/nets_joined.txt --branches $(ECO_B1_DIR)/branches.txt
B1_REROUND = openroad -python -exit scripts/eco_reround.py $(addprefix --lef ,$(B1_LEFS)) \
               --changed $(ECO_B1_DIR)/nets_rerouted.txt --joined $(ECO_B1_DIR)/nets_joined.txt \
               --branches $(ECO_B1_DIR)/branches.txt

$(ECO_B1_DIR)/final.def: private PNR_THREADS := 4
$(ECO_B1_DIR)/final.def: $(ECO_B1_DIR)/3_scratch.def flow/eco_b1_route.tcl flow/eco_b1_check.tcl \
                         flow/eco_b1_clear.tcl scripts/splice_nets.py scripts/eco_blockages.py \
                         scripts/eco_reround.py
	rm -f $@ $(ECO_B1_DIR)/3_session_*.def $(ECO_B1_DIR)/3_routed_*.def $(ECO_B1_DIR)/4_splice_drc_*.rpt \
	  $(ECO_B1_DIR)/route_blockages_*.txt $(ECO_B1_DIR)/route_again_*.txt $(ECO_B1_DIR)/4_spliced_best.def
	routed=""; best=-1; best_round=0; \
	for round in $$(seq 1 $(B1_ROUNDS)); do \
	  echo "eco b1: routing round $$round"; \
	  session=$(ECO_B1_DIR)/3_scratch.def; last=$$((round - 1)); \
	  for turn in 1 2; do \
	    if [ $$round -gt 1 ]; then \
	      if [ $$turn -eq 2 ]; then \
	        echo "eco b1: round $$round routed again with the other wire of each pair at pins"; \
	        rm -f $(ECO_B1_DIR)/route_blockages_$$last.txt; touch $(ECO_B1_DIR)/route_blockages_$$last.txt; \
	        $(B1_BLOCKAGES) --round $$round --out $(ECO_B1_DIR)/route_blockages_$$last.txt \
	          --rip $(ECO_B1_DIR)/route_again_$$last.txt || true; \
	      fi; \
	      session=$(ECO_B1_DIR)/3_session_$$round.def; rm -f $$session; \
	      $(B1_REROUND) --routed $(ECO_B1_DIR)/3_routed_$$last.def --rip $(ECO_B1_DIR)/route_again_$$last.txt \
	        --blockages $(ECO_B1_DIR)/route_blockages_$$last.txt --out $$session 2>&1 | tail -3; \
	      test -f $$session || exit 1; \
	    fi; \
	    rm -f $(ECO_B1_DIR)/4_spliced.def $(ECO_B1_DIR)/3_routed_$$round.def; \
	    B1_SESSION=$$session B1_ROUTED=$(ECO_B1_DIR)/3_routed_$$round.def RESULTS=$(ECO_B1_DIR) \
	      $(call pnr_run,flow/eco_b1_route.tcl,$(ECO_B1_DIR)/eco_b1_route_$$round.log) || true; \
	    if [ -f $(ECO_B1_DIR)/3_routed_$$round.def ]; then break; fi; \
	    if [ $$round -eq 1 ] || [ $$turn -eq 2 ]; then exit 1; fi; \
	  done; \
	  routed="$$routed --routed $(ECO_B1_DIR)/3_routed_$$round.def"; \
	  rm -f $(ECO_B1_DIR)/4_splice_count.txt; \
	  $(B1_SPLICE) $$routed || exit 1; \
	  RESULTS=$(ECO_B1_DIR) $(call pnr_run,flow/eco_b1_check.tcl,$(ECO_B1_DIR)/eco_b1_check_$$round.log); \
	  cp $(ECO_B1_DIR)/4_splice_drc.rpt $(ECO_B1_DIR)/4_splice_drc_$$round.rpt; \
	  count=$$(cat $(ECO_B1_DIR)/4_splice_count.txt) || exit 1; \
	  if [ $$count -eq 0 ]; then mv $(ECO_B1_DIR)/4_spliced.def $@; exit 0; fi; \
	  if [ $$best -ge 0 ] && [ $$count -gt $$best ]; then \
	    echo "eco b1: round $$round leaves $$count violations, more than round $$best_round's $$best"; break; \
	  fi; \
	  best=$$count; best_round=$$round; mv $(ECO_B1_DIR)/4_spliced.def $(ECO_B1_DIR)/4_spliced_best.def; \
	  touch $(ECO_B1_DIR)/route_blockages_$$round.txt; \
	  status=0; $(B1_BLOCKAGES) --round $$round --out $(ECO_B1_DIR)/route_blockages_$$round.txt \
	    --rip $(ECO_B1_DIR)/route_again_$$round.txt || status=$$?; \
	  if [ $$status -eq 2 ]; then break; fi; \
	  if [ $$status -ne 1 ]; then exit 1; fi; \
	done; \
	echo "eco b1: round $$best_round's splice with $$best violations goes to the clearing pass"; \
	B1_SPLICED=$(ECO_B1_DIR)/4_spliced_best.def B1_CLEARED=$@ RESULTS=$(ECO_B1_DIR) \
	  $(call pnr_run,flow/eco_b1_clear.tcl,$(ECO_B1_DIR)/eco_b1_clear.log); \
	test -f $@

$(ECO_B1_DIR)/6_final.odb: private PNR_THREADS := 4
$(ECO_B1_DIR)/6_final.odb: $(ECO_B1_DIR)/final.def flow/eco_b1_finish.tcl flow/gds_merge.py
	SDC_FILES="$(PNR_SDC)" RESULTS=$(ECO_B1_DIR) \
	  $(call pnr_run,flow/eco_b1_finish.tcl,$(ECO_B1_DIR)/eco_b1_finish.log)

$(ECO_B1_DIR)/final.v $(ECO_B1_DIR)/final.gds: $(ECO_B1_DIR)/6_final.odb

# The wiring that the fix changed: new nets, branches and stubs alone. The
# stage fails where an unchanged net moved or a joined net lost more than
# its stubs.
$(ECO_B1_DIR)/nets_moved.txt: $(ECO_B1_DIR)/final.def scripts/moved_nets.py
	spliced=""; if [ -f $(ECO_B1_DIR)/4_spliced_best.def ]; then spliced="--spliced $(ECO_B1_DIR)/4_spliced_best.def"; fi; \
	python3 scripts/moved_nets.py --before $(ECO_B1_DIR)/1_patched.def --trimmed $(ECO_B1_DIR)/2_trimmed.def \
	  --after $(ECO_B1_DIR)/final.def --changed $(ECO_B1_DIR)/nets_rerouted.txt $$spliced \
	  --joined $(ECO_B1_DIR)/nets_joined.txt --out $@.new --report $(ECO_B1_DIR)/wiring_change.rpt
	mv $@.new $@

eco-b1: $(ECO_B1_DIR)/final.gds $(ECO_B1_DIR)/nets_moved.txt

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
