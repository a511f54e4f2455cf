# ============================================================================
# cell_models.tcl : simulation models of a netlist's cells from Liberty
# ============================================================================
#
# Usage: MODELS_NETLIST=FILE MODELS_OUT=FILE yosys -c scripts/cell_models.tcl

yosys -import
source flow/settings.tcl

set netlist     $::env(MODELS_NETLIST)
set output      $::env(MODELS_OUT)
set gate_model  tests/models/ICGx2_ASAP7_75t_R.v

# ----------------------------------------------------------------------------
# Liberty functions at the typical corner
# ----------------------------------------------------------------------------

# Cells without a function (the clock gates, whose state is a statetable) are
# skipped here and given their models below.
foreach lib [corner_libs TT] {
    read_liberty -ignore_miss_func $lib
}
set raw [file rootname $output]_raw.v
write_verilog -noattr $raw

# Only the ports of a cell are traced. The activity reader matches pins, and
# tracing each model's inner wires would multiply the dump several times.
set models {}
set known [dict create]
set channel [open $raw r]
set name ""
while {[gets $channel line] >= 0} {
    if {[regexp {^module (\S+)\(([^)]*)\);$} $line -> name ports]} {
        set port_names [lmap port [split $ports ,] {string trim $port}]
        set kept [list $line]
        set marked 0
        continue
    }
    if {$name eq ""} {
        continue
    }
    if {$line eq "endmodule"} {
        if {$marked} {
            lappend kept "  /* verilator tracing_on */"
        }
        lappend kept $line
        lappend models [join $kept \n]
        dict set known $name 1
        set name ""
        continue
    }
    if {!$marked && [regexp {^\s*(wire|reg)\s+(?:\[[^]]*\]\s*)?(\S+);} $line -> kind signal] && $signal ni $port_names} {
        lappend kept "  /* verilator tracing_off */"
        set marked 1
    }
    if {$marked && [regexp {^\s*(input|output|inout)\s} $line]} {
        error "cell_models: $name declares a port after its inner signals"
    }
    lappend kept $line
}
close $channel
if {$name ne ""} {
    error "cell_models: $raw ends inside module $name"
}
if {[dict size $known] < 100} {
    error "cell_models: only [dict size $known] cells read from the Liberty"
}

# ----------------------------------------------------------------------------
# Cells of the netlist that Liberty does not model
# ----------------------------------------------------------------------------

set channel [open $gate_model r]
regexp {module .*endmodule} [read $channel] gate_text
close $channel

set channel [open $netlist r]
set masters [dict create]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)$} $line -> master instance rest]
        && $master ni {module input output inout wire reg assign}} {
        dict set masters $master [expr {[string trim $rest] eq ");"}]
    }
}
close $channel

set macros {fakeram_256x64 fakeram_256x128 fakeram7_2048x39}
set added {}
foreach master [lsort [dict keys $masters]] {
    if {[dict exists $known $master] || $master in $macros} {
        continue
    }
    if {[string match ICG* $master]} {
        lappend models [string map [list ICGx2_ASAP7_75t_R $master] $gate_text]
        lappend added $master
    } elseif {[dict get $masters $master]} {
        # Taps, fill and decaps have no signal pins
        lappend models "module $master ();\nendmodule"
        lappend added $master
    } else {
        error "cell_models: no model for $master"
    }
}

set channel [open $output w]
puts $channel [join $models \n\n]
close $channel
puts "cell_models: [dict size $known] Liberty cells, added [join $added {, }]"
