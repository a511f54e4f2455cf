# ============================================================================
# global_route.tcl : global route, repair on its parasitics, antennas
# ============================================================================

source flow/common.tcl

set ::clock_tree_built 1
open_corner_stage $build_dir/4_cts.odb
source flow/routed.tcl

set block [ord::get_db_block]
set summary [open $build_dir/5_grt_summary.txt w]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

set_routing_layers -signal $route_min_layer-$route_max_layer -clock $clock_layers
dict for {layer adjustment} $grt_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

global_route_checked $build_dir/5_grt_congestion.rpt $build_dir/5_grt_failed.odb
puts $summary "global route overflow 0 (first pass)"

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_corner_timing $build_dir/5_grt_before_repair_timing.txt

# Extraction of the routed wires raised 7 slews at SS past the Liberty's
# 320 ps by up to 6.1 ps (2%) in r11, so slew and load are repaired with a
# margin here. At 10% the routed database of r13 still had 9 clock gate
# enables over the limit, up to 370.9 ps, on 4 nets that repair had not
# touched: one AND gate driving eight cloned gates over 130 um and a NAND
# driving one gate 100 um away. At global route such enables read about
# 270 ps (a build of 6292646), so extraction raised them by up to 37%, and
# the margin is 30%.
set slew_margin_pct 30
set cap_margin_pct  10
repair_design -slew_margin $slew_margin_pct -cap_margin $cap_margin_pct
global_route -start_incremental
legalize
global_route -end_incremental -congestion_report_file $build_dir/5_grt_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_pct -verbose
# Hold at the functional inputs is repaired with extra margin. This stage
# reads the constraints before any parasitics, so the port delays refer to a
# register chosen from unloaded clock arrivals with both corners loaded,
# where sign-off and the ECO choose it on the routed wires at the fast
# corner alone. After a repair to 10 ps here, the routed hold at the fast
# corner missed on plane inputs in r15 (-0.5 ps) and r16 (-4.1 ps, -0.1 ps
# after the ECO's one threshold swap, with nothing else on the path that a
# swap could slow), and a miss that swaps cannot mend sends the ECO into a
# route of the whole design. The inputs' minimum delay is lowered by this
# much against the same reference register for the hold repair alone and
# set back to the specification's 0 ps afterwards.
set port_hold_extra 15.0
set port_hold_inputs [get_ports {
    pln0_hdr_valid pln0_hdr_data[*] pln1_hdr_valid pln1_hdr_data[*]
    dma_plc_ready
    sch_rd_valid sch_rd_desc[*] sch_req_ready sch_cpl_ready sch_rtx_ready
}]
set port_hold_refs [array names ::clock_arrival::chosen core_clk,*]
if {[llength $port_hold_refs] != 1} {
    error "expected one reference register for core_clk's port delays, found [llength $port_hold_refs]: $port_hold_refs"
}
set port_hold_ref $::clock_arrival::chosen([lindex $port_hold_refs 0])
puts $summary [format "input hold repair margin %.1f ps more on %d inputs, against %s" \
    $port_hold_extra [llength $port_hold_inputs] [lindex [split [lindex $port_hold_refs 0] ,] 1]]
set_input_delay -clock core_clk -reference_pin $port_hold_ref -min [expr {-$port_hold_extra}] $port_hold_inputs
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $max_buffer_pct -verbose
set_input_delay -clock core_clk -reference_pin $port_hold_ref -min 0 $port_hold_inputs
# Hold buffers take over the wires of the pins that they serve, so slew is
# repaired once more with the same margin
repair_design -slew_margin $slew_margin_pct -cap_margin $cap_margin_pct
global_route -start_incremental
legalize
global_route -end_incremental -congestion_report_file $build_dir/5_grt_congestion_timing.rpt

estimate_parasitics -global_routing
report_corner_timing $build_dir/5_grt_timing.txt
report_clock_arrivals $build_dir/5_grt_clock.txt
puts $summary "max slew violations [sta::max_slew_violation_count], max capacitance violations [sta::max_capacitance_violation_count]"

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

repair_antennas_checked $antenna_rounds

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

report_utilization $build_dir/5_grt_util.txt
puts $summary [string trim [read_file $build_dir/5_grt_clock.txt]]
puts $summary [string trim [read_file $build_dir/5_grt_util.txt]]
close $summary
write_db $build_dir/5_grt.odb

