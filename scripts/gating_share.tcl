# ============================================================================
# gating_share.tcl : share of flip-flops behind clock gates
# ============================================================================
#
# Usage: GATING_INPUT=FILE [GATING_TOP=NAME] [GATING_REPORT=FILE] \
#            openroad -no_init -exit scripts/gating_share.tcl
#
# FILE is an OpenROAD database or a Verilog netlist.

source flow/settings.tcl

proc read_slow_views {} {
    foreach lib [concat $::slow_libs $::macro_libs] {
        read_liberty $lib
    }
}

proc fail {message} {
    puts "GATING SHARE FAIL: $message"
    exit 1
}

if {![info exists ::env(GATING_INPUT)] || $::env(GATING_INPUT) eq ""} {
    fail "GATING_INPUT not set"
}
set input       $::env(GATING_INPUT)
set report_file [expr {[info exists ::env(GATING_REPORT)] ? $::env(GATING_REPORT) : ""}]
set share_limit 90.0
if {$report_file ne ""} {
    file delete -force $report_file
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

suppress_message STA 1212

if {![file exists $input]} {
    fail "$input not found"
}
if {[string match *.odb $input]} {
    read_db $input
    read_slow_views
} else {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    read_slow_views
    read_verilog $input
    link_design [expr {[info exists ::env(GATING_TOP)] ? $::env(GATING_TOP) : $top}]
}
set block [ord::get_db_block]
if {$block eq "NULL" || ![llength [$block getInsts]]} {
    fail "$input holds no design"
}

# Buffers and inverters pass the clock on, and any other cell ends the search
set repeaters [dict create]
foreach cell [get_lib_cells */*] {
    if {[sta::LibertyCell_is_buffer $cell] || [sta::LibertyCell_is_inverter $cell]} {
        dict set repeaters [get_name $cell] 1
    }
}
if {![dict size $repeaters]} {
    fail "no buffer or inverter found in the Liberty"
}

# ----------------------------------------------------------------------------
# Clock path of each flop
# ----------------------------------------------------------------------------

# Walks from a net to its driver, through buffers and inverters, and returns
# the first clock gate found, "port", or the first other cell. Results are
# kept by net, because thousands of flops share each gated net.
set net_source [dict create]
proc clock_source {net} {
    global net_source repeaters
    set name [$net getName]
    if {[dict exists $net_source $name]} {
        return [dict get $net_source $name]
    }
    set source "undriven"
    if {[llength [$net getBTerms]]} {
        set source "port [[lindex [$net getBTerms] 0] getName]"
    }
    foreach pin [$net getITerms] {
        if {![$pin isOutputSignal]} {
            continue
        }
        set inst   [$pin getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set source "gate [$inst getName]"
        } elseif {[dict exists $repeaters $master]} {
            set source "undriven"
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    set source [clock_source [$input getNet]]
                }
            }
        } else {
            set source "cell $master [$inst getName]"
        }
        break
    }
    dict set net_source $name $source
    return $source
}

set flops    0
set gated    0
set ungated  [dict create]
foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst  [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    incr flops
    set net [$iterm getNet]
    set source [expr {$net eq "NULL" ? "undriven" : [clock_source $net]}]
    if {[string match "gate *" $source]} {
        incr gated
    } else {
        # Group ungated flops by their first name level, which is the unit
        set unit [lindex [split [string map {\\ {}} [$inst getName]] .] 0]
        dict lappend ungated "$unit, from [lindex $source 0] [lindex $source end]" [$inst getName]
    }
}
if {!$flops} {
    fail "no flip-flop found in $input"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set share [expr {100.0 * $gated / $flops}]
set lines {}
lappend lines "gating share: $input"
lappend lines [format "  %-40s %8d" "flip-flops" $flops]
lappend lines [format "  %-40s %8d" "behind a clock gate" $gated]
lappend lines [format "  %-40s %7.2f%% (the specification's limit: at least %.0f%%)" "share" $share $share_limit]
lappend lines "  ungated flip-flops by unit and clock source:"
foreach group [lsort [dict keys $ungated]] {
    lappend lines [format "    %-56s %6d" $group [llength [dict get $ungated $group]]]
}
foreach line $lines {
    puts $line
}
if {$report_file ne ""} {
    set channel [open $report_file w]
    puts $channel [join $lines \n]
    close $channel
}

if {$share < $share_limit} {
    fail [format "%.2f%% of flip-flops behind a clock gate, under the specification's %.0f%%" $share $share_limit]
}
puts "GATING SHARE PASS"
