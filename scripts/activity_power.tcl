# ============================================================================
# activity_power.tcl : standard-cell power from simulated activity
# ============================================================================
#
# Usage: POWER_ODB=FILE POWER_VCD=FILE POWER_OUT=FILE [POWER_SPEF=FILE] \
#            [POWER_SCOPE=PATH] openroad -no_init -exit scripts/activity_power.tcl
#
# POWER_OUT receives one figure a line, name then value in mW.

source flow/settings.tcl
suppress_message STA 1212

proc fail {message} {
    puts "ACTIVITY POWER FAIL: $message"
    exit 1
}

foreach name {POWER_ODB POWER_VCD POWER_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name not set"
    }
}
set odb    $::env(POWER_ODB)
set vcd    $::env(POWER_VCD)
set output $::env(POWER_OUT)
set spef   [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : ""}]
set scope  [expr {[info exists ::env(POWER_SCOPE)] ? $::env(POWER_SCOPE) : "rdt_activity_tb/bench/dut"}]

# Activity must reach nearly every pin, and the rest is propagated
set annotation_floor 95.0

foreach file [list $odb $vcd {*}$spef] {
    if {![file exists $file]} {
        fail "$file not found"
    }
}

# ----------------------------------------------------------------------------
# Design at the typical corner
# ----------------------------------------------------------------------------

read_db $odb
foreach lib [concat [corner_libs TT] $macro_libs] {
    read_liberty $lib
}

# Clocks propagate once a tree drives the core_clk port net into buffers
# and inverters only, so the clock pins see the tree's own slews
set repeaters [dict create]
foreach cell [get_lib_cells */*] {
    if {[sta::LibertyCell_is_buffer $cell] || [sta::LibertyCell_is_inverter $cell]} {
        dict set repeaters [get_name $cell] 1
    }
}
set ::clock_tree_built 1
foreach pin [[[[ord::get_db_block] findBTerm core_clk] getNet] getITerms] {
    if {[$pin isInputSignal] && ![dict exists $repeaters [[[$pin getInst] getMaster] getName]]} {
        set ::clock_tree_built 0
    }
}
read_sdc constraints/func.sdc
set clocks [expr {$::clock_tree_built ? "propagated" : "ideal"}]

if {$spef ne ""} {
    read_spef $spef
    set parasitics "SPEF $spef"
} else {
    source $platform_dir/setRC.tcl
    if {[info exists cts_wire_layer]} {
        set_wire_rc -clock -layer $cts_wire_layer
    }
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

utl::redirectStringBegin
read_vcd -scope $scope $vcd
report_activity_annotation
set annotation [utl::redirectStringEnd]
if {![regexp {vcd\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> missing]} {
    fail "no activity annotation reported for $vcd"
}

set coverage [expr {$annotated + $missing > 0 ? 100.0 * $annotated / ($annotated + $missing) : 0.0}]
puts [format "activity: %d pins from %s, %d without (%.2f%%)" $annotated [file tail $vcd] $missing $coverage]
if {$coverage < $annotation_floor} {
    fail [format "activity reaches %.2f%% of pins, under %.0f%%" $coverage $annotation_floor]
}

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# design_power gives internal, switching, leakage and total for the whole
# design, then for sequential, combinational, clock, macro and pad cells
set power [sta::design_power [sta::cmd_scene]]
if {[llength $power] != 24} {
    fail "unexpected design_power result: $power"
}
set sequential    [expr {1e3 * [lindex $power 7]}]
set combinational [expr {1e3 * [lindex $power 11]}]
set clock         [expr {1e3 * [lindex $power 15]}]
set macro         [expr {1e3 * [lindex $power 19]}]
set cells         [expr {$sequential + $combinational + $clock}]

set channel [open $output w]
foreach {name value} [list \
        cell_power_mw          $cells \
        sequential_power_mw    $sequential \
        combinational_power_mw $combinational \
        clock_power_mw         $clock \
        macro_power_mw         $macro \
        activity_coverage_pct  $coverage] {
    puts $channel [format "%-24s %.6f" $name $value]
}
puts $channel "parasitics               $parasitics"
puts $channel "clocks                   $clocks"
close $channel

puts [format "power: cells %.4f mW (sequential %.4f, combinational %.4f, clock %.4f), macros %.4f mW left out, %s clocks" \
    $cells $sequential $combinational $clock $macro $clocks]
