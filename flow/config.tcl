# PLATFORM

set design_name   axbridge_tlb
set platform_dir  $::env(FLOW_HOME)/platforms/asap7
set results_dir   [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "build/pnr"}]
set thread_count  [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 8}]

set tech_lef      $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs     [list \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs    [list \
  $platform_dir/lef/fakeram_256x64.lef \
  $platform_dir/lef/fakeram7_128x64.lef]

# Cell libraries come first because the first Liberty file read sets the time unit (ps).
set slow_libs {}
foreach vt {R L SL} {
  foreach group {AO_*VT_SS_nldm_211120.lib.gz INVBUF_*VT_SS_nldm_220122.lib.gz
                 OA_*VT_SS_nldm_211120.lib.gz SIMPLE_*VT_SS_nldm_211120.lib.gz
                 SEQ_*VT_SS_nldm_220123.lib} {
    lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_[string map [list * $vt] $group]
  }
}
lappend slow_libs \
  $platform_dir/lib/NLDM/fakeram_256x64.lib \
  $platform_dir/lib/NLDM/fakeram7_128x64.lib

# The clock inverters are barred from data nets, where repair took CKINVDCx20 for
# the station run drivers. The clock tree names its own buffers.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* SDFL* DFFHQx4* DFFLQx4* DFFASRHQN* CKINVDC*}

# FLOORPLAN

# The outline was fixed at RTL freeze from the frozen RTL's first synthesis at
# 62% utilization and 1.2:1, so a later netlist changes the utilization, not the die.
set site_name          asap7sc7p5t
set core_width         239.436          ;# 4,434 sites
set core_height        199.530          ;# 739 rows
set core_margin_y      1.08             ;# four rows
set core_margin_x      1.296            ;# 1.2 times the y margin keeps the die at 1.2:1

# MACROS

set sram_l2_master     fakeram_256x64
set sram_wc_master     fakeram7_128x64
set sram_l2_count      24
set sram_wc_count      8
set macro_halo         1.08             ;# row keep-out on every side of a macro
set macro_spacing      0.096            ;# between stacked or back-to-back macros
set channel_rows       14.04            ;# placeable width of each logic channel
set east_band_rows     16.2             ;# walk sequencer and walker pins
set way_strip_width    3.24             ;# way logic fenced along each column's pin edge
set min_band_rows      14.0             ;# narrower row pieces beside a macro get no tap

# Macro y positions snap to 2.16 um, the common multiple of the row height (0.27)
# and the M4 track pitch (0.048), so every macro pin lands on an M4 track.
set macro_y_grid       2.16

# PINS

set pin_layers_hor     {M4 M6}
set pin_layers_ver     {M5}
set feedthrough_layer  M7
set feedthrough_pitch  0.128            ;# every second M7 track
set feedthrough_margin 2.0              ;# pin-free space beside the bus
set feedthrough_clearance 0.1           ;# bus track centre to a power shape's edge on M7
set agu_span           100.0            ;# AGU pins within this middle stretch of the west edge
set station_north      {^u_feedthrough\.station1}
set station_south      {^u_feedthrough\.station2}

# POWER GRID

set rail_width         0.018
set m5_width           0.12
set m5_spacing         0.072
set m5_pitch           5.4
set m5_offset          0.3
set m6_width           0.288
set m6_spacing         0.096
set m6_pitch           10.8             ;# over the macros, where M6 is the only free horizontal layer
set m6_offset          1.0
set m7_width           0.544
set m7_spacing         0.096
set m7_pitch           10.8
set m7_offset          1.0
set mesh_width         1.6
set mesh_spacing       1.0
set m8_pitch           5.4
set m9_pitch           5.4
set mesh_offset        2.0

# The deck wants 45 nm between V6 cuts where pdngen packs them 34 nm apart,
# and V8 arrays at the default pitch fail the GDS wire check.
set v6_cut_pitch       0.08
set v8_cut_pitch       0.114

# A full-height via stack from M5 to the 1.6 um M8 straps leaves M6 pads 1.57 um
# tall, and the deck allows 0.64 um (M6.W.2). Six rows keep them near 0.5 um.
set stack_max_rows     6

# TAPS

set tap_cell           TAPCELL_ASAP7_75t_R
set tap_distance       25

# SCAN

set scan_chain_count   16
set scan_chain_limit   1000
set scan_exclude       {stage1}         ;# register name of the synchronizers' first stage
set scan_map {
  DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
  DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
  DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
  DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL
  DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL
  DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL
}
set scan_out_buffer    BUFx2_ASAP7_75t_R

# PLACEMENT

set place_density      0.60
set setup_margin       0

# PICTURE

set image_width        1200

# REPORTS

# Units by instance name
set report_units {
  lookup_port          {^port\[\d+\]\.u_lookup_port\.}
  l1_dtlb              {^u_l1_dtlb\.}
  miss_queue           {^u_miss_queue\.}
  l2_tlb               {^u_l2_tlb\.}
  walk_sequencer       {^u_walk_sequencer\.}
  token_sequencer      {^u_token_sequencer\.}
  return_check         {^u_return_check\.}
  feedthrough          {^u_feedthrough\.}
  apb_bridge           {^u_apb_bridge\.}
  config_regs          {^u_config_regs\.}
  invalidation_control {^u_invalidation_control\.}
  reset_stages         {^u_p?reset_stage\.}
}
set lookup_port_pattern  {^port\[%d\]\.u_lookup_port\.}
set l1_pattern           {^u_l1_dtlb\.}
set l2_capture_pattern   {^u_l2_tlb\.way\[\d+\]\.}

# CORNERS

# Hold is repaired at the fast corner from the clock tree on. The SRAMs have a
# typical view only, so the same macro views serve every corner.
proc corner_libs {corner} {
  global platform_dir
  set libs {}
  foreach vt {R L SL} {
    foreach group [list AO_*VT_${corner}_nldm_211120.lib.gz INVBUF_*VT_${corner}_nldm_220122.lib.gz \
                        OA_*VT_${corner}_nldm_211120.lib.gz SIMPLE_*VT_${corner}_nldm_211120.lib.gz \
                        SEQ_*VT_${corner}_nldm_220123.lib] {
      lappend libs $platform_dir/lib/NLDM/asap7sc7p5t_[string map [list * $vt] $group]
    }
  }
  return [concat $libs [lrange $::slow_libs end-1 end]]
}
set fast_libs    [corner_libs FF]
set typical_libs [corner_libs TT]

# CLOCK TREE

set clock_buffers      {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer  BUFx16f_ASAP7_75t_SL
set clock_cluster_size 24
set clock_slew_limit   70               ;# ps on every clock pin at the slow corner
set macro_clock_pin    clk
set macro_clock_buffer BUFx6f_ASAP7_75t_SL
set macro_clock_lead   90               ;# ps at the slow corner, from the tap to the register leaf
set station_clock_lead 50               ;# ps at the slow corner, station 1 ahead of its leaf
set station_clock_offset 28             ;# ps at the slow corner, station 1 ahead of the register mean at most
set station_clock_least 10              ;# ps at the slow corner; a leaf with less to gain stays
set station_delay_buffer BUFx2_ASAP7_75t_SL
set station_run_buffer BUFx12f_ASAP7_75t_SL  ;# drives a station run whose own driver is logic
set small_clock_limit  10               ;# registers; a clock this small is buffered by hand
set small_clock_buffer BUFx4_ASAP7_75t_SL
set hold_margin        -8               ;# ps at global route, where hold reads worse than extracted
set port_hold_margin   5                ;# ps more on port paths, for flat timing at the chip

# Placement estimates read up to 120 ps better than global routes on the long
# nets from the L2 macros' outputs, so repair after the tree keeps a margin.
set tree_setup_margin  30               ;# ps

# ROUTING

# M1 holds the cell pins and rails, so signal wiring starts on M2. M8 and M9
# carry the supply mesh alone.
set signal_layers         M2-M7
set clock_layers          M4-M7
set layer_adjustment      0.25
set congestion_iterations 100
set route_setup_limit     25            ;# ps; further behind at global route stops the stage

# The platform gives M8 and M9 no resistance, which stops extraction and the
# drop analysis. These are the extraction rules' values.
set m8_resistance         8.4e-3
set m9_resistance         8.9e-3

# ECO

set eco_setup_margin      0             ;# ps, on extracted wires
set eco_hold_margin       5             ;# ps, on extracted wires; sign-off read 3 ps less on a scan path
set port_buffer_cell      BUFx3_ASAP7_75t_SL

# THRESHOLD RECOVERY

# Cells move to a higher threshold while the slow corner keeps this much setup
# slack on extracted wires. It stays above the ECO margin to leave room for
# sign-off's own extraction.
set vt_setup_margin       15            ;# ps
set port_setup_margin     20            ;# ps more on port paths, for sign-off's slower pin wires
set vt_slack_floor        3             ;# ps above the margin before a cell is tried
set vt_batch_size         2000          ;# cells swapped between timing updates

# FINISH

# Each threshold flavor has its own implant, so each needs fillers of its own.
set fill_cells     {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set physical_cells [concat $tap_cell $fill_cells]
