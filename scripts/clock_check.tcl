# ============================================================================
# clock_check.tcl : clock skew, insertion delay and macro clock lead
# ============================================================================
#
# Usage: CLOCK_ODB=FILE [CLOCK_SPEF=FILE] [CLOCK_REPORT=FILE] \
#            openroad -no_init -exit scripts/clock_check.tcl
#
# FILE is a database after clock tree synthesis.

source flow/settings.tcl
suppress_message STA 1212

proc fail {message} {
    puts "CLOCK CHECK FAIL: $message"
    exit 1
}

if {![info exists ::env(CLOCK_ODB)] || $::env(CLOCK_ODB) eq ""} {
    fail "CLOCK_ODB not set"
}
set odb         $::env(CLOCK_ODB)
set spef        [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
set report_file [expr {[info exists ::env(CLOCK_REPORT)] ? $::env(CLOCK_REPORT) : ""}]
if {$report_file ne ""} {
    file delete -force $report_file
}
foreach file [list $odb {*}$spef] {
    if {![file exists $file]} {
        fail "$file not found"
    }
}

# Limits in ps
set skew_limit      80.0
set insertion_limit 350.0
set macro_lead      40.0
# The lead is a design value, not a limit of the specification. A lead far
# above it takes setup time from the paths into the macros beyond their
# budget, and one far below it leaves more hold repair than budgeted.
set lead_tolerance  20.0

# ----------------------------------------------------------------------------
# Design at the slow corner
# ----------------------------------------------------------------------------

read_db $odb
foreach lib [concat $slow_libs $macro_libs] {
    read_liberty $lib
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc

set block [ord::get_db_block]
set repeaters [dict create]
foreach cell [get_lib_cells */*] {
    if {[sta::LibertyCell_is_buffer $cell] || [sta::LibertyCell_is_inverter $cell]} {
        dict set repeaters [get_name $cell] 1
    }
}

# ----------------------------------------------------------------------------
# Clock tree present
# ----------------------------------------------------------------------------

# A built tree drives its root net into buffers or inverters only. Before
# clock tree synthesis the port net reaches the gates and registers itself.
set missing {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "clock $name has no port net"
    }
    set direct 0
    set loads  0
    foreach pin [[$bterm getNet] getITerms] {
        if {[$pin isInputSignal]} {
            incr loads
            if {![dict exists $repeaters [[[$pin getInst] getMaster] getName]]} {
                incr direct
            }
        }
    }
    if {$direct} {
        lappend missing "$name drives $direct of its $loads loads without a tree buffer"
    }
}
if {[llength $missing]} {
    fail "no clock tree in $odb: [join $missing {; }]"
}

# ----------------------------------------------------------------------------
# Arrivals at every register clock pin
# ----------------------------------------------------------------------------

# Estimated clock wires use the flow's clock layer, as in tree synthesis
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

# Late rising arrivals from the clock edge at the port driver, so the 5%
# derate of the constraints is included
set arrivals [dict create]
foreach clock [all_clocks] {
    foreach pin [all_registers -clock_pins -clock $clock] {
        set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
        set kind [expr {[$master isBlock] ? "macro" : "register"}]
        dict lappend arrivals [get_name $clock] [list [get_property $pin arrival_max_rise] $kind [get_full_name $pin]]
    }
}

set lines [list "clock check: $odb, slow corner, parasitics $parasitics"]
set failures {}
foreach clock [lsort [dict keys $arrivals]] {
    set sinks [lsort -real -index 0 [dict get $arrivals $clock]]
    set earliest [lindex $sinks 0]
    set latest   [lindex $sinks end]
    set skew      [expr {[lindex $latest 0] - [lindex $earliest 0]}]
    set insertion [lindex $latest 0]

    set register_sum 0.0
    set registers 0
    set macros {}
    foreach sink $sinks {
        if {[lindex $sink 1] eq "register"} {
            set register_sum [expr {$register_sum + [lindex $sink 0]}]
            incr registers
        } else {
            lappend macros $sink
        }
    }
    set mean [expr {$registers ? $register_sum / $registers : 0.0}]

    lappend lines "  $clock: [llength $sinks] clock pins, [llength $macros] of them macros"
    lappend lines [format "    %-26s %8.1f ps (the specification's limit: %.0f ps)" "insertion delay" $insertion $insertion_limit]
    lappend lines [format "    %-26s %8.1f ps (the specification's limit: %.0f ps)" "skew" $skew $skew_limit]
    lappend lines [format "    %-26s %8.1f ps" "mean register arrival" $mean]
    lappend lines [format "    %-26s %8.1f ps  %s" "earliest" [lindex $earliest 0] [lindex $earliest 2]]
    lappend lines [format "    %-26s %8.1f ps  %s" "latest" [lindex $latest 0] [lindex $latest 2]]
    if {$insertion > $insertion_limit} {
        lappend failures [format "%s insertion delay %.1f ps over the specification's %.0f ps" $clock $insertion $insertion_limit]
    }
    if {$skew > $skew_limit} {
        lappend failures [format "%s skew %.1f ps over the specification's %.0f ps" $clock $skew $skew_limit]
    }

    # Each macro clock pin leads the mean register arrival
    foreach sink $macros {
        set lead [expr {$mean - [lindex $sink 0]}]
        lappend lines [format "    %-26s %8.1f ps  %s" "macro lead" $lead [lindex $sink 2]]
        if {abs($lead - $macro_lead) > $lead_tolerance} {
            lappend failures [format "%s leads the mean register arrival by %.1f ps, not %.0f +/- %.0f ps" \
                [lindex $sink 2] $lead $macro_lead $lead_tolerance]
        }
    }
}
if {![dict size $arrivals]} {
    fail "no register clock pin is reached by a clock"
}

foreach line $lines {
    puts $line
}
if {$report_file ne ""} {
    set channel [open $report_file w]
    puts $channel [join $lines \n]
    close $channel
}
if {[llength $failures]} {
    foreach failure $failures {
        puts "CLOCK CHECK FAIL: $failure"
    }
    exit 1
}
puts "CLOCK CHECK PASS"
