# ============================================================================
# mfe_func_950.sdc : functional exception of the 950 MHz grade's netlist
# ============================================================================
# Read after mfe_func.sdc.

# ----------------------------------------------------------------------------
# Reset bypass
# ----------------------------------------------------------------------------

# Synthesis builds the scan bypass of each reset (test_mode ? ~rst_n : the
# synchronized reset) with a consensus term, through which rst_n reaches the
# bypass outputs even with test_mode held at 0, so case analysis leaves a
# path from the port to every reset load and clock gate. In functional mode
# the outputs equal the synchronized resets, which scripts/bypass_proof.py
# proves on the routed netlist (make mfe-950-bypass-proof). rst_n stays timed
# to the first stage of its synchronizer.
set_false_path -from [get_ports rst_n] -through [get_nets {u_reset_sync.rst u_reset_sync.port_rst}]
