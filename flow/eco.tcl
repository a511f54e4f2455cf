# ============================================================================
# eco.tcl : incremental timing repair on the routed database
# ============================================================================

source flow/common.tcl

set ::clock_tree_built 1
open_corner_stage $build_dir/5_route.odb
source flow/routed.tcl

set block [ord::get_db_block]
set summary [open $build_dir/5_eco_summary.txt w]
set_routing_layers -signal $route_min_layer-$route_max_layer -clock $clock_layers

# ----------------------------------------------------------------------------
# Timing on extracted parasitics
# ----------------------------------------------------------------------------

extract_corners $build_dir/5_eco_before.spef
report_corner_timing $build_dir/5_eco_before_timing.txt

# Repair runs with the test inputs free, as every earlier stage did
set setup_wns [sta::worst_slack -max -corner slow]
set hold_wns  [sta::worst_slack -min -corner fast]
puts $summary [format "before: setup WNS %.1f ps (slow), hold WNS %.1f ps (fast)" $setup_wns $hold_wns]

if {$setup_wns >= $setup_margin && $hold_wns >= 0.0} {
    puts "eco: nothing to repair"
    puts $summary "nothing to repair"
    file delete $build_dir/5_eco_drc.rpt
} else {
    # ------------------------------------------------------------------------
    # Repair
    # ------------------------------------------------------------------------

    # Pin swaps, buffer removal and gate cloning rewire cells that keep their
    # place, which the changed-net search below would miss, so all three are
    # left out.
    set snapshot [placement_snapshot]
    remove_fill
    global_route -start_incremental
    if {$setup_wns < $setup_margin} {
        repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_pct \
            -skip_pin_swap -skip_buffer_removal -skip_gate_cloning -verbose
    }
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $max_buffer_pct \
        -skip_pin_swap -skip_buffer_removal -skip_gate_cloning -verbose
    legalize

    set touched [changed_nets $snapshot]
    foreach net $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental -congestion_report_file $build_dir/5_eco_congestion.rpt
    puts $summary "repair changed the nets of [llength $touched] cells' pins"

    # ------------------------------------------------------------------------
    # Detailed route and fill
    # ------------------------------------------------------------------------

    # A repair that changed nothing leaves the routing as it was. The router
    # keeps every wire that it finds clean and routes the destroyed nets.
    if {[llength $touched]} {
        detailed_route \
            -output_drc $build_dir/5_eco_drc.rpt \
            -droute_end_iter $drt_end_iteration \
            -verbose 1
        puts $summary "detailed route markers [count_drc_markers $build_dir/5_eco_drc.rpt]"
    } else {
        file delete $build_dir/5_eco_drc.rpt
    }
    filler_placement [fill_masters]
    global_connect
    check_placement -verbose

    extract_corners $build_dir/5_eco.spef
}

# ----------------------------------------------------------------------------
# Reports and save
# ----------------------------------------------------------------------------

write_db $build_dir/5_eco.odb
report_corner_timing $build_dir/5_eco_timing.txt
report_clock_arrivals $build_dir/5_eco_clock.txt
report_utilization $build_dir/5_eco_util.txt
puts $summary [string trim [read_file $build_dir/5_eco_clock.txt]]
puts $summary [string trim [read_file $build_dir/5_eco_util.txt]]
close $summary
