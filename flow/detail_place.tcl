# ============================================================================
# detail_place.tcl : port buffers, electrical repair and legal placement
# ============================================================================

source flow/common.tcl

open_stage $build_dir/3_scan.odb

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Every port that switches gets its own buffer beside the pin
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell [lindex $pass_buffer 0]
repair_design
repair_tie_fanout -separation 1 [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation 1 [lindex $tie_high 0]/[lindex $tie_high 1]

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

legalize

report_placed_timing $build_dir/3_place_timing.txt
report_utilization $build_dir/3_place_util.txt
write_db $build_dir/3_place.odb
