# ============================================================================
# settings.tcl : flow settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Platform and views
# ----------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef
set build_dir    [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set top          rdt_tracker
set threads      [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

# LVT comes first because it gives the flops and clock buffers.
set vt_order     {L R SL}
set vt_names     {L LVT R RVT SL SLVT}

proc corner_libs {corner} {
    global lib_dir vt_order vt_names
    set files {}
    foreach vt $vt_order {
        set name [dict get $vt_names $vt]
        lappend files \
            $lib_dir/asap7sc7p5t_AO_${name}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_INVBUF_${name}_${corner}_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${name}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SIMPLE_${name}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SEQ_${name}_${corner}_nldm_220123.lib
    }
    return $files
}

set slow_libs    [corner_libs SS]
set fast_libs    [corner_libs FF]
set flop_lib     $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

set macro_names  {fakeram_256x64 fakeram_256x128 fakeram7_2048x39}
set macro_libs   {}
set macro_lefs   {}
foreach macro $macro_names {
    lappend macro_libs $lib_dir/$macro.lib
    lappend macro_lefs $lef_dir/$macro.lef
}

set tech_lef     $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs    {}
foreach vt $vt_order {
    lappend cell_lefs $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

set dont_use_file $build_dir/dont_use.txt

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

set clock_period_ps   1250
set clock_gate_cell   ICGx2_ASAP7_75t_R
set clock_gate_min    3
# Enables of stacked clock gates are merged by this cell (flow/floorplan.tcl)
set clock_gate_and    AND2x2_ASAP7_75t_R
set tie_high          {TIEHIx1_ASAP7_75t_L H}
set tie_low           {TIELOx1_ASAP7_75t_L L}
set pass_buffer       {BUFx2_ASAP7_75t_L A Y}
set abc_driver        BUFx2_ASAP7_75t_R
set abc_load_ff       4.0

# DFFHQx4 has no scan twin, so it is kept out of synthesis. This is a choice
# of the flow and not part of the cell-list rule.
set flow_dont_use     {DFFHQx4_ASAP7_75t_*}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set site             asap7sc7p5t
set site_width       0.054
set row_snap         0.27
set start_util       0.53
set aspect           1.5
set core_margin      2.16
# The outline fixed at RTL freeze (specification, section 7.1.1): a core of
# 2,850 sites by 863 rows, 153.900 x 233.010 um in a 158.220 x 237.330 um die
set outline_sites    2850
set outline_rows     863
set macro_y_grid     0.048
set channel_min      14.0
set update_channel   40.0
set east_channel     16.0
set match_min        20.0
set macro_halo       2.0
# Abutted SRAMs left the lowest read-data pin of the upper one 0 nm from the
# lower one's M4 blockage, and detailed routing kept an M4 spacing marker at
# each of the five abutments (r08). A gap of 20 M4 tracks opens them.
set macro_gap        0.96
set tap_cell         TAPCELL_ASAP7_75t_R
set tap_distance     25

# Each flop becomes its scan twin before placement
set scan_twins {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
    DFFLQNx1 SDFLx1
    DFFLQNx2 SDFLx2
    DFFLQNx3 SDFLx3
}

# Pin layers by edge
set pin_layer {west M6 east M6 north M5 south M5}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width       0.018
set rail_pitch       0.54
set m5_width         0.12
set m5_spacing       0.072
set m5_pitch         5.4
set m5_offset        0.3
set sram_m5_pitch    2.16
set sram_m5_offset   0.4
set m8_width         1.6
set m8_spacing       2.0
set m8_pitch         10.8
set m8_offset        2.0
set m9_width         1.6
set m9_spacing       2.0
set m9_pitch         10.8
set m9_offset        2.0

# V6 cuts need 45 nm spacing and the M8/M9 vias a wider pitch than pdngen
# picks by default.
set m5_m8_cut_pitch  {0.34 0.08}
# Across a 1.6 um M8 strap the M5 to M8 stacks left M6 pads 1.15 to 1.41 um
# tall, over the 640 nm width limit of M6 (M6.W.2 on 299 shapes, r08), so
# each stack takes at most this many rows of cuts.
set m5_m8_max_rows   6
set m8_m9_cut_pitch  0.114

# ----------------------------------------------------------------------------
# Placement and routing layers
# ----------------------------------------------------------------------------

set signal_layers    M2-M7
set clock_layers     M4-M7
set power_layers     {M8 M9}
# At 0.65 the placer packed the logic between the window pairs to a local
# density of 0.65 to 0.74 (r07), and detailed routing left 3,738 markers
# there after two passes; at 0.50 the densest bins hold 0.54.
set place_density    0.50

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Chains by clock domain, each list naming its scan_in and scan_out bits
set scan_chains {
    core_clk {0 1 2 3 4 5 6}
    cfg_clk  {7}
}
# A clock net's flops are ordered as a path improved by 2-opt up to this
# many flops, and a hookup longer than scan_long_hop um is counted.
set scan_two_opt_limit 400
set scan_long_hop      25.0
# First stage of each synchronizer kind, and how its second stage is named
set scan_sync_stages {
    {*_sync.meta*     _sync.meta _sync.q}
    {*_rst.stage1_n*  stage1_n   stage2_n}
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# One buffer size only. At the 10 to 25 fF that a tree stage drives,
# BUFx12f is about 5 ps faster than BUFx24, which the tree builder otherwise
# picks for every stage, and a path crosses eleven stages.
set cts_root_buffer  BUFx12f_ASAP7_75t_SL
set cts_buffers      {BUFx12f_ASAP7_75t_SL}
# Buffers ahead of the gates, which run while the block is idle
set cts_trunk_buffer BUFx6f_ASAP7_75t_SL
set cts_gate_vt      SL
set cts_wire_layer   M5
set cts_cluster_size 50
set cts_cluster_um   70
# The tree builder takes the clock gates for macro sinks and clusters them
# four to a buffer by default: 108 of the 226 buffers ahead of the gates
# drove exactly four gates in a build of 3a9def4, and those buffers ran at
# idle. Eight to a cluster took the buffers ahead of the gates from 264 to
# 169 on one placement. At 16 the tree builder stops on an assertion in
# SinkClustering::findBestMatching, with or without a cluster diameter.
set cts_gate_cluster_size 8
# A clock gate that drives more registers is cloned per placement cluster.
# Every copy adds to the tree ahead of the gates, which runs at idle: at 32
# registers a gate (521 gates) idle power measured 17.79% of full load at
# the tree stage, at 64 (310 gates) 14.73%.
set cts_gate_fanout  64
# A buffer that drives only registers moves to their middle when farther
set cts_leaf_pull    15.0
# A buffer that drives only registers spread wider than this is split in two
set cts_leaf_span    40.0

# Delay chains of the tree builder are trimmed toward the latest register
# that no chain feeds, or toward the cap if that is earlier, keeping each
# chain's earliest register in the window. The cap stays under the 350 ps
# insertion limit.
set cts_trim_rounds  8
set cts_trim_slack   5.0
set cts_trim_window  60.0
set cts_trim_cap     345.0
# Register arrivals are held from this far below their mean to this far
# above it, and a buffer on a gate's output is taken as this long
set cts_balance_early  35.0
set cts_balance_late   25.0
set cts_balance_step   20.0
set cts_balance_rounds 4

# SRAM clock pins lead the mean register arrival
set sram_clock_lead      40.0
set sram_clock_reach     60.0
set sram_clock_rounds    8
# A macro off its lead tries this many of the nearest taps that arrive
# within the window of the tap that it needs, in at most this many rounds
set sram_tap_tries       6
set sram_tap_window      15.0
set sram_tap_rounds      3
set sram_clock_tolerance 5.0
set sram_delay_buffer    BUFx4_ASAP7_75t_L
# Delay of one such buffer at a macro gate's clock pin (SS, tree stage)
set sram_delay_step      29.0
set sram_tap_buffer      BUFx12f_ASAP7_75t_SL
set sram_gate_size       ICGx5

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

set setup_margin     0.0
set hold_margin      10.0
set hold_buffer      BUFx2_ASAP7_75t_R
set repair_tns_pct   100
set max_buffer_pct   20
# The ECO's hold pass, with the fast corner alone as sign-off reads it,
# repairs to this margin so that its own detailed route cannot undo it.
set eco_hold_margin  4.0

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set route_min_layer  M2
set route_max_layer  M7
# With 0.30 on M2 down to 0.10 on M7, global routing of r07 passed while
# its detailed routing did not converge; at 0.5 on every layer the same
# placement overflowed. Placement reads these too.
set grt_adjustment   {M2 0.50 M3 0.50 M4 0.40 M5 0.40 M6 0.30 M7 0.30}
set antenna_rounds   3
# The router stops early once no marker is left. On the congested
# placement of r07 its first two passes took 100 minutes and left 3,738
# markers, so the bound keeps a run that does not converge finite. In r08
# the count reached 8 at pass 6 and stayed there through pass 30, 84 more
# minutes for nothing, so the bound is 12.
set drt_end_iteration 12

# M8 and M9 carry no resistance in the platform's RC table, so reports that
# walk the grid take the extraction rules' values.
set upper_layer_rc   {M8 8.4e-3 M9 8.9e-3}

# ----------------------------------------------------------------------------
# Fill and stream
# ----------------------------------------------------------------------------

# Each threshold needs its own fill, and off-list sizes are dropped at use
set fill_cells {}
foreach vt $vt_order {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 TAPCELL_WITH_FILLER FILLER} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}
set gds_files {}
foreach vt $vt_order {
    lappend gds_files $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
set layer_map    $platform_dir/KLayout/asap7.lyt
set layer_props  $platform_dir/KLayout/asap7.lyp
