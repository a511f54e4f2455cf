# ============================================================================
# global_place.tcl : design checks and timing-driven global placement
# ============================================================================

source flow/common.tcl

read_db $build_dir/2_pdn.odb
read_timing_views

set block [ord::get_db_block]
set failures {}

# ----------------------------------------------------------------------------
# Constraints that match nothing
# ----------------------------------------------------------------------------

utl::teeStringBegin
read_flow_constraints
set sdc_log [utl::teeStringEnd]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach line [split $sdc_log \n] {
    if {[regexp {STA-(0363|0366|0364|0365|0367|0368|0471|0472|0473)|not found|no valid objects} $line]} {
        lappend failures "sdc: $line"
    }
}

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------

# Scan inputs are left open until the chains are stitched, so an open SI pin
# is counted apart. Every other unconstrained endpoint fails.
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -multiple_clock -loops -generated_clocks
set setup_log [utl::redirectStringEnd]
set open_scan 0
foreach line [split $setup_log \n] {
    set line [string trim $line]
    if {$line eq "" || [string match "Warning: There are *" $line]} {
        continue
    }
    if {[regexp {^(.*)/SI$} $line -> inst_name]} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
        if {$inst ne "NULL" && [[$inst findITerm SI] getNet] eq "NULL"} {
            incr open_scan
            continue
        }
    }
    lappend failures "constrained: $line"
}
puts "unstitched scan inputs: $open_scan"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros [macro_insts]
foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro: $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro: $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "macro: $name is off the manufacturing grid"
    }
    if {$y % [dbu $macro_y_grid]} {
        lappend failures "macro: $name pins are off the M4 tracks"
    }
    set symmetry [expr {[[$inst getMaster] getSymmetryY] ? "Y" : ""}]
    if {[$inst getOrient] in {MY R180} && $symmetry eq ""} {
        lappend failures "macro: $name is mirrored but its master has no Y symmetry"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set a [[lindex $macros $i] getBBox]
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend failures "macro: [[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
        }
    }
}

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------

foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
        set type [[$pin getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} {
            continue
        }
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend failures "supply: [$inst getName]/[[$pin getMTerm] getName] is not on a $type net"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "supply: $net grid: $message"
    }
}

if {[llength $failures]} {
    foreach failure [lrange $failures 0 49] {
        puts "FAIL $failure"
    }
    error "[llength $failures] design check failures before global placement"
}
puts "design checks: constraints, endpoints, macros and supplies clean"

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# A quick first pass without pins gives place_pins the cell positions.
global_placement -skip_io -density $place_density
place_io

# Scan enable, test mode and the resets reach thousands of pins. They are
# buffered on the first placement, because the timer slows to a crawl on
# nets that size in every timing-driven round.
estimate_parasitics -placement
repair_design

# Routability mode reads the global router's capacity, so it gets the
# same layer adjustments as the global route stage
dict for {layer adjustment} $grt_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_placement -timing_driven -routability_driven -density $place_density

report_placed_timing $build_dir/3_gpl_timing.txt
report_utilization $build_dir/3_gpl_util.txt
write_db $build_dir/3_gpl.odb
