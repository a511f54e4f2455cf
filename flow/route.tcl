# ============================================================================
# route.tcl : detailed route, antennas and fill
# ============================================================================

source flow/common.tcl

set ::clock_tree_built 1
open_corner_stage $build_dir/5_grt.odb
source flow/routed.tcl

set block [ord::get_db_block]
set summary [open $build_dir/5_route_summary.txt w]
set_routing_layers -signal $route_min_layer-$route_max_layer -clock $clock_layers

if {![grt::have_routes]} {
    error "$build_dir/5_grt.odb holds no global route"
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route \
    -output_drc $build_dir/5_route_drc.rpt \
    -droute_end_iter $drt_end_iteration \
    -save_guide_updates \
    -verbose 1
set markers [count_drc_markers $build_dir/5_route_drc.rpt]
puts $summary "detailed route markers $markers"

# A detailed route can break antenna rules again on long nets
if {[check_antennas]} {
    repair_antennas_checked $antenna_rounds
    detailed_route \
        -output_drc $build_dir/5_route_drc.rpt \
        -droute_end_iter $drt_end_iteration \
        -verbose 1
    set markers [count_drc_markers $build_dir/5_route_drc.rpt]
    puts $summary "detailed route markers $markers after antenna repair"
}

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------

filler_placement [fill_masters]
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports and save
# ----------------------------------------------------------------------------

write_db $build_dir/5_route.odb

extract_corners $build_dir/5_route.spef
report_corner_timing $build_dir/5_route_timing.txt
report_clock_arrivals $build_dir/5_route_clock.txt
report_utilization $build_dir/5_route_util.txt
puts $summary [string trim [read_file $build_dir/5_route_clock.txt]]
puts $summary [string trim [read_file $build_dir/5_route_util.txt]]
close $summary
