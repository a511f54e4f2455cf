# ============================================================================
# final.tcl : final database, netlist, parasitics and reports
# ============================================================================

source flow/common.tcl

# The constraints are read after extraction, as in the ECO and in sign-off,
# since the port delays refer to a register chosen from the clock arrivals
# at the time the SDC is read.
source flow/routed.tcl
read_db $build_dir/5_eco.odb
read_corner_views
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

global_connect
check_placement -verbose
if {[count_site_gaps]} {
    error "[count_site_gaps] single-site gaps in the final placement"
}

set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        incr unrouted
    }
}
if {$unrouted} {
    error "$unrouted signal nets have no wire"
}

# The last detailed route is that of the latest ECO pass that ran one
set drc_report $build_dir/5_route_drc.rpt
foreach report [list $build_dir/5_eco_setup_drc.rpt $build_dir/5_eco_drc.rpt] {
    if {[file exists $report]} {
        set drc_report $report
    }
}
set markers [count_drc_markers $drc_report]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db  $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

# M8 and M9 take the extraction rules' resistance for any report on the grid
set_upper_layer_rc
extract_corners $build_dir/6_final.spef
set ::clock_tree_built 1
read_stage_constraints
set_upper_layer_rc

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_corner_timing $build_dir/6_final_timing.txt
report_clock_arrivals $build_dir/6_final_clock.txt
report_utilization $build_dir/6_final_util.txt

set summary [open $build_dir/6_final_summary.txt w]
puts $summary "detailed route markers $markers ([file tail $drc_report])"
puts $summary [string trim [read_file $build_dir/6_final_clock.txt]]
puts $summary [string trim [read_file $build_dir/6_final_util.txt]]
close $summary
