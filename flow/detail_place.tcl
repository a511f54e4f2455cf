# ============================================================================
# detail_place.tcl : electrical repair and legal placement
# ============================================================================

source flow/common.tcl

open_stage $build_dir/3_gpl.odb

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 1 [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation 1 [lindex $tie_high 0]/[lindex $tie_high 1]

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

# FILLERxp5 is off the cell list, so a single-site gap could never be filled.
set block [ord::get_db_block]
set site  [dbu $site_width]
set spans [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
}
set gaps 0
dict for {y list} $spans {
    set previous {}
    foreach span [lsort -integer -index 0 $list] {
        if {$previous ne "" && [lindex $span 0] - $previous == $site} {
            incr gaps
        }
        set previous [lindex $span 1]
    }
}
if {$gaps} {
    error "$gaps single-site gaps left by detailed placement"
}

report_placed_timing $build_dir/3_place_timing.txt
report_utilization $build_dir/3_place_util.txt
write_db $build_dir/3_place.odb
