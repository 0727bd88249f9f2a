# ============================================================================
# settings.tcl : platform and layout stage settings
# ============================================================================

proc setting_from_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# ----------------------------------------------------------------------------
# Platform
# ----------------------------------------------------------------------------

set platform_dir  [setting_from_env PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set tech_lef      $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs     [list \
                     $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                     $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs    [list \
                     $platform_dir/lef/fakeram_256x64.lef \
                     $platform_dir/lef/fakeram7_64x28.lef]

# Cell libraries come ahead of the memories, whose files are in ns and pF.
set lib_dir       $platform_dir/lib/NLDM
set slow_libs     {}
foreach vt {LVT SLVT} {
  lappend slow_libs \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend slow_libs $lib_dir/fakeram_256x64.lib $lib_dir/fakeram7_64x28.lib

# Hold is also repaired at FF from the clock tree on. The memories have one
# typical view, which serves both corners.
set fast_libs     {}
foreach vt {LVT SLVT} {
  lappend fast_libs \
    $lib_dir/asap7sc7p5t_AO_${vt}_FF_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_FF_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_FF_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
}
lappend fast_libs $lib_dir/fakeram_256x64.lib $lib_dir/fakeram7_64x28.lib
set rc_script     $platform_dir/setRC.tcl
set rcx_rules     $platform_dir/rcx_patterns.rules

set site          asap7sc7p5t
set row_height    0.270
set site_width    0.054
set tap_cell      TAPCELL_ASAP7_75t_L
set tap_distance  25

# ----------------------------------------------------------------------------
# Design inputs and results
# ----------------------------------------------------------------------------

set top_module    mfe
set netlist       [setting_from_env NETLIST   build/syn/mfe.v]
set sdc_files     [setting_from_env SDC_FILES constraints/mfe_func.sdc]
set results_dir   [setting_from_env RESULTS   build/pnr]

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Utilization counts synthesized cells and macros against the core.
set target_utilization  0.48
set die_aspect          1.5
set core_margin         2.16

# Outline fixed at RTL freeze from the synthesized area of the frozen RTL
# (7,099.3 um2 of cells and 11,411.4 um2 of macros at 48%): 596 rows give a
# die of 247.86 x 165.24 um. Zero sizes the core from the netlist instead.
set frozen_core_rows    596

set bank_master         fakeram_256x64
set banks_per_row       8
set directory_master    fakeram7_64x28

# Strip of rows kept between the outer banks and the west and east edges,
# for the port registers that sit beside the bank rows.
set edge_strip          12.0
set min_channel         15.0
set directory_gap       10.0
set macro_halo          1.0

# The bank port is the hierarchy two levels above the bank macro
# (bank port, memory wrapper, macro).
set bank_port_levels    2

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set west_ports  {clk rst_n ord_valid ord_data* ord_ready hclk hresetn hsel haddr*
                 htrans* hwrite hsize* hwdata* hready hrdata* hreadyout hresp
                 test_mode scan_en scan_in*}
set east_ports  {fill_valid* fill_data* fill_credit md_valid md_data* md_ready
                 scan_out*}
set pin_layers  {M4 M6}

# Port whose redundant pairs in the reset synchronizer's scan bypass are
# dropped at the floorplan (floorplan.tcl); none.
set bypass_port {}

# A speed grade that replaces a layout in place takes every signal pin from
# that layout's routed DEF, with its layer and shape.
set pin_source  [setting_from_env PIN_SOURCE ""]

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set signal_layers     M2-M7
set clock_layers      M4-M7

# Every third M7 track is held for the chip's order spine. The obstruction is
# one wire wide, so the two tracks beside it stay usable.
set spine_layer       M7
set spine_offset      0.016
set spine_pitch       0.192
set spine_width       0.032

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set power_net         VDD
set ground_net        VSS
set rail_width        0.018

# M5 and M6 repeat every 28 reserved-track pitches (84 M6 tracks), so that
# every M5 strap can stand midway between two reserved tracks and every M6
# strap on an M6 track.
set m5_width          0.120
set m5_spacing        0.072
set m5_pitch          5.376
set m6_width          0.288
set m6_spacing        0.096
set m6_pitch          5.376
set m6_track_offset   0.016
set m6_track_pitch    0.064

# M8 is kept under the 0.64 um that the M6 landing of a via stack may span.
set m8_width          0.544
set m8_pitch          10.752

set m9_width          1.600
set m9_spacing        6.400
set m9_pitch          16.000
set m9_offset         4.000

set stack_cut_pitch   0.078
set top_cut_pitch     0.114

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density     0.60
set dont_use_cells    {*x1p*_ASAP7* *xp*_ASAP7*}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Every flip-flop takes its scan twin of the same threshold voltage. The
# ASAP7 scan flops have QN only, so a flop with Q gets an inverter behind its
# new QN.
set scan_twins {
  DFFHQNx1_ASAP7_75t_  SDFHx1_ASAP7_75t_
  DFFHQNx2_ASAP7_75t_  SDFHx2_ASAP7_75t_
  DFFHQNx3_ASAP7_75t_  SDFHx3_ASAP7_75t_
  DFFHQx4_ASAP7_75t_   SDFHx4_ASAP7_75t_
  DFFLQNx1_ASAP7_75t_  SDFLx1_ASAP7_75t_
  DFFLQNx2_ASAP7_75t_  SDFLx2_ASAP7_75t_
  DFFLQNx3_ASAP7_75t_  SDFLx3_ASAP7_75t_
  DFFLQx4_ASAP7_75t_   SDFLx4_ASAP7_75t_
}
set scan_inverter     INVx2_ASAP7_75t_
set scan_enable_port  scan_en
set scan_in_port      scan_in
set scan_out_port     scan_out
set scan_chains       {clk 15 hclk 1}
set scan_in_pin       SI
set scan_out_pin      QN
set async_inputs      {rst_n}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# One unit of spare gates follows the gate counts of the synthesized control
# logic, in sizes that repair may use, with more OA21, AND2 and OR2 because a
# metal fix most often gates or forces an existing signal, and OA21 holds a
# register's data input to a condition in one stage.
set spare_prefix      spare
set spare_flavour     _ASAP7_75t_L
set spare_unit        {INVx1 2 NAND2x1 2 NOR2x1 2 AND2x2 2 OA21x2 3 OR2x2 2
                       AOI21x1 2 OAI21x1 1 OAI22x1 1 AOI22x1 1}
set spare_flop        SDFHx1
set spare_buffer      BUFx4
set spare_tie         TIELOx1
set spare_tie_loads   20
set spare_row_width   6.0

# Islands of the centre band: name, units, flip-flops, buffers, and the
# registers whose mean place is the island's. The walker's island stands by
# its level search and control, east of the step pipeline, which the
# datapath island serves. Each bank-port channel gets an island of its own.
set spare_islands {
  registers 3 2 2 {u_ahb u_regs}
  sequencer 6 2 4 {u_order_in u_sequencer}
  walker    4 4 4 {u_walker.range_q u_walker.limit_mask_q}
  datapath  3 2 4 {u_window u_running_total u_cut}
  east      3 2 4 {u_fill_out u_md_out}
}
set spare_channel     {2 2 0}

# ----------------------------------------------------------------------------
# Clock tree and timing repair
# ----------------------------------------------------------------------------

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M5
# and above, so its estimate takes M5 (19 ohm/um).
set clock_wire_layer    M5
set clock_buffers       {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer   BUFx16f_ASAP7_75t_L
set port_buffer         BUFx4_ASAP7_75t_L

# A memory is driven from a branch whose leaves arrive within this many ps
# of the register mean at SS; the memories named hang one level higher.
set memory_clock_pin    clk
set memory_clock_window 10
set memory_clock_raised_cells {}

# Hold is repaired to 10 ps above the 8 ps uncertainty, which leaves room for
# the gap between the router's extraction and sign-off at FF.
set hold_margin         10

# Coupling hastens the slow early edges of delay cells by about a third of
# their delay at FF, and the largest cell loses least for each ps it gives.
# It is the only one used, and one of them covers a bank input.
set hold_cells          {HB4xp67_ASAP7_75t_L}

# Bank inputs are padded with delay cells alone. Their hold repair takes
# this uncertainty in place of the 8 ps of the constraints, and the 22 ps
# more cover the coupled early edges of the paths into the memories.
set memory_hold_uncertainty 30

# Hold repair may pad a memory input pin itself. Where this is 1, the net
# into each memory input that a logic gate drives is held during hold repair,
# so that the delay cells go on the gate's inputs that need them, ahead of the
# point where a late path joins: the slot bit from the directories at the
# bank address multiplexer, or the order and walker logic at the directory
# address.
set memory_hold_ahead   0

# Setup slack that repair keeps in hand in the clock tree and routing
# stages, for the coupling that the detailed routes will add; none.
set repair_setup_margin 0

# Setup repair on global routes may give long late nets a rule that keeps the
# tracks beside them free, where this is 1.
set wide_late_nets      0

# Non-default rule of the clock nets beyond the tree builder's own, for
# clock_tree_synthesis -apply_ndr: none added.
set clock_ndr           ""

# A repaired scan enable tree drives up to about 100 loads a net, a bare
# port over 11,000.
set scan_enable_fanout  256

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# Hold repair on global routes, rounds of timing repair on the extracted,
# detailed routes, none by default,
# the setup and hold slack that they aim to keep in hand for the gap between
# the router's quick extraction and the crosstalk estimate's full one, and
# the hold that the outputs named keep in hand beyond that.
set routed_repair_rounds 0
set global_route_hold_repair 1
set routed_setup_margin  5
set routed_hold_margin   10
set routed_port_hold_margin 0
set routed_port_hold_ports  {}

# The slot-bit path from the directories to the bank address pins keeps this
# much of its cycle for clock skew between directories and banks and for OCV
# (specification, section 8.3).
set slot_bit_reserve    146

# Detailed routing starts only when setup at SS misses by less than 5% of the
# core period on global routes.
set route_setup_limit   60

# Slow late edges on data nets take most of the delay that coupling adds to
# a path: about 60 ps a stage from 120 ps of slew at SS, against 10 ps under
# 80 ps. Drivers of nets over the slew limit on paths within the slack limit
# are resized to the smallest cell of their kind that brings the slew under
# the limit. No cell is added.
set edge_slew_limit     80
set edge_slack_limit    400

# A larger driver loads its own input net, and a weak cell in front of it
# (NOR5xp2 or AOI32xp33, each of one size) then took 450 to 530 ps of slew
# (record 018). A size is taken only where each input of the driver stays
# under the slew limit, or at its slew before.
set edge_input_guard    1

# A frozen net that the ECO extends to new cells this far from its driver
# reaches them through a buffer placed beside the driver.
set edge_tap_distance   20
set edge_tap_buffer     BUFx4_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Fill and GDS
# ----------------------------------------------------------------------------

# Each threshold voltage takes fillers of its own implant.
set fill_cells        {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                       FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# The kit ships no layout of the memories, which stay empty cells in the GDS.
set cell_gds          [list \
                         $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds \
                         $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds]
set layout_tech       $platform_dir/KLayout/asap7.lyt
set gds_allow_empty   {fakeram.*}

# ----------------------------------------------------------------------------
# Speed grade
# ----------------------------------------------------------------------------

# A speed grade changes some of the settings above in a file of its own, which
# GRADE_SETTINGS names. Its period comes from CORE_PERIOD in the constraints.
set grade_settings [setting_from_env GRADE_SETTINGS ""]
if {$grade_settings ne ""} {
  source $grade_settings
}
