# ============================================================================
# flow.mk : layout stages from floorplan to GDS
# ============================================================================

PNR_DIR     := $(BUILD)/pnr
PNR_THREADS := 6
PNR_NETLIST ?= $(BUILD)/syn/mfe.v
PNR_SDC     ?= constraints/mfe_func.sdc
PNR_ENV      = NETLIST=$(PNR_NETLIST) SDC_FILES="$(PNR_SDC)" RESULTS=$(PNR_DIR)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# Stages 1 to 5. Arguments: results folder, netlist, environment of the
# stage scripts, and further inputs of every stage. The clock tree, routing
# and finishing stages run on 4 threads.

define layout_stages
$$(eval $$(call content_stamp,$(1)/1_floorplan.sha256,$(2) $(4) flow/settings.tcl flow/floorplan.tcl flow/scan_swap.tcl))
$(1)/1_floorplan.sha256: $(2)

$(1)/1_floorplan.odb: $(1)/1_floorplan.sha256
	$(3) $$(call pnr_run,flow/floorplan.tcl,$(1)/1_floorplan.log)

$$(eval $$(call content_stamp,$(1)/2_pdn.sha256,$(1)/1_floorplan.odb $(4) flow/settings.tcl flow/pdn.tcl))
$(1)/2_pdn.sha256: $(1)/1_floorplan.odb

$(1)/2_pdn.odb: $(1)/2_pdn.sha256
	$(3) $$(call pnr_run,flow/pdn.tcl,$(1)/2_pdn.log)

$$(eval $$(call content_stamp,$(1)/3_place.sha256,$(1)/2_pdn.odb $(4) $(PNR_SDC) flow/settings.tcl flow/place.tcl $(PNR_HOOKS)))
$(1)/3_place.sha256: $(1)/2_pdn.odb

$(1)/3_place.odb: $(1)/3_place.sha256
	$(3) $$(call pnr_run,flow/place.tcl,$(1)/3_place.log)

$(1)/3_place.def $(1)/3_place.v: $(1)/3_place.odb

$$(eval $$(call content_stamp,$(1)/4_cts.sha256,$(1)/3_place.odb $(4) $(PNR_SDC) flow/settings.tcl flow/cts.tcl flow/stage_procs.tcl $(PNR_HOOKS)))
$(1)/4_cts.sha256: $(1)/3_place.odb

$(1)/4_cts.odb: private PNR_THREADS := 4
$(1)/4_cts.odb: $(1)/4_cts.sha256
	$(3) $$(call pnr_run,flow/cts.tcl,$(1)/4_cts.log)

$$(eval $$(call content_stamp,$(1)/5_route.sha256,$(1)/4_cts.odb $(4) $(PNR_SDC) flow/settings.tcl flow/route.tcl flow/stage_procs.tcl $(PNR_HOOKS)))
$(1)/5_route.sha256: $(1)/4_cts.odb

$(1)/5_route.odb: private PNR_THREADS := 4
$(1)/5_route.odb: $(1)/5_route.sha256
	$(3) $$(call pnr_run,flow/route.tcl,$(1)/5_route.log)

endef

# The final stage: fill, final views and GDS from RESULTS/5_route.odb.
# Arguments: results folder, environment of the stage script, and further
# inputs.
define layout_finish
$$(eval $$(call content_stamp,$(1)/6_final.sha256,$(1)/5_route.odb $(3) $(PNR_SDC) flow/settings.tcl flow/finish.tcl flow/stage_procs.tcl flow/gds_merge.py $(PNR_HOOKS)))
$(1)/6_final.sha256: $(1)/5_route.odb

$(1)/6_final.odb: private PNR_THREADS := 4
$(1)/6_final.odb: $(1)/6_final.sha256
	$(2) $$(call pnr_run,flow/finish.tcl,$(1)/6_final.log)

$(1)/final.def $(1)/final.v $(1)/final.gds: $(1)/6_final.odb
endef

$(eval $(call layout_stages,$(PNR_DIR),$(PNR_NETLIST),$(PNR_ENV)))
$(eval $(call layout_finish,$(PNR_DIR),$(PNR_ENV)))

floorplan: $(PNR_DIR)/1_floorplan.odb
pdn:       $(PNR_DIR)/2_pdn.odb
place:     $(PNR_DIR)/3_place.odb
cts:       $(PNR_DIR)/4_cts.odb
route:     $(PNR_DIR)/5_route.odb
finish:    $(PNR_DIR)/6_final.odb
gds:       $(PNR_DIR)/final.gds

# The placement stage stops on an unconstrained endpoint, a constraint that
# matches nothing, an illegal macro or an unconnected supply.
ci-flow: place

# ----------------------------------------------------------------------------
# Checks and pictures
# ----------------------------------------------------------------------------

check-floorplan: $(PNR_DIR)/3_place.def
	python3 scripts/check_floorplan.py --def $(PNR_DIR)/3_place.def --netlist $(PNR_NETLIST)

doc/figures/placement.png: $(PNR_DIR)/3_place.def flow/picture.tcl
	@mkdir -p $(@D)
	RESULTS=$(PNR_DIR) QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/picture.tcl

doc/figures/routed.png: $(PNR_DIR)/final.def flow/picture.tcl
	@mkdir -p $(@D)
	FIGURE=routed RESULTS=$(PNR_DIR) QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/picture.tcl

doc/figures/congestion.png: $(PNR_DIR)/5_route.odb flow/picture.tcl
	@mkdir -p $(@D)
	FIGURE=congestion RESULTS=$(PNR_DIR) QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/picture.tcl

picture: doc/figures/placement.png doc/figures/routed.png doc/figures/congestion.png

# The 950 MHz grade's placement from its layout folder, and its routed layout
# from the folder it is delivered from
define grade_pictures
doc/figures/$(1)_placement.png: $(2)/final.def flow/picture.tcl
	@mkdir -p $$(@D)
	FIGURE=placement FIGURE_FILE=$$@ RESULTS=$(2) QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/picture.tcl
doc/figures/$(1)_routed.png: $(3)/final.def flow/picture.tcl
	@mkdir -p $$(@D)
	FIGURE=routed FIGURE_FILE=$$@ RESULTS=$(3) QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/picture.tcl
endef

.PHONY: floorplan pdn place cts route finish gds ci-flow check-floorplan picture
