# ============================================================================
# checks.mk : simulator command of the project's own checks
# ============================================================================

# Arguments of the command: file list, top module, work folder, and "gates"
# for a netlist. It runs on 4 threads.
CHECK_SIM := tools/check_sim.sh

# ----------------------------------------------------------------------------
# Crosstalk estimate
# ----------------------------------------------------------------------------
# Arguments: results folder, report file. An estimate only: sign-off times
# without coupling.

define crosstalk_run
	@mkdir -p $(dir $(2))
	RESULTS=$(1) XTALK_REPORT=$(2) $(PNR_TOOL) -exit -no_splash -threads 4 tools/crosstalk.tcl 2>&1 | tee $(2:.rpt=.log)
endef
