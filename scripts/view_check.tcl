# ============================================================================
# view_check.tcl : hand-off views read back against the block
# ============================================================================
#
# Usage: VIEW_CHECK_LEVEL=block VIEW_CHECK_CORNER=slow|fast VIEW_CHECK_TABLE=FILE \
#            VIEW_ODB=FILE VIEW_SPEF=FILE VIEW_SDC=FILE \
#            openroad -no_init -exit scripts/view_check.tcl
#        VIEW_CHECK_LEVEL=top VIEW_CHECK_CORNER=slow|fast VIEW_CHECK_TABLE=FILE \
#            VIEW_LEF=FILE VIEW_LIB=FILE VIEW_SDC=FILE VIEW_TOLERANCE=PS [VIEW_CHECK_REPORT=FILE] \
#            openroad -no_init -exit scripts/view_check.tcl
#
# VIEW_SDC is the handed-over functional SDC. TABLE is written by the block
# level and read by the top level.

source flow/settings.tcl
suppress_message STA 1212
suppress_message ORD 2011

proc fail {message} {
    puts "VIEW CHECK FAIL: $message"
    exit 1
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name not set"
    }
    return $::env($name)
}

proc input_file {name} {
    set path [setting $name]
    if {![file readable $path] || [file size $path] == 0} {
        fail "$name: $path cannot be read"
    }
    return $path
}

set level  [setting VIEW_CHECK_LEVEL]
set corner [setting VIEW_CHECK_CORNER]
set table  [setting VIEW_CHECK_TABLE]
if {$level ni {block top}} {
    fail "unknown level $level"
}
if {$corner ni {slow fast}} {
    fail "unknown corner $corner"
}

# Setup at the slow corner, hold at the fast corner
set side [dict get {slow max fast min} $corner]
set libs [corner_libs [dict get {slow SS fast FF} $corner]]

proc signal_ports {} {
    set found {}
    foreach port [get_ports *] {
        if {[get_property $port direction] in {input output}} {
            lappend found $port
        }
    }
    return $found
}

proc clock_ports {} {
    set found {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend found [get_full_name $source]
        }
    }
    return $found
}

# A port from or to which no path is timed (no load, or a constant by case
# analysis) is INF: its slack property then reads the arrival alone
proc port_slack {port side} {
    set through [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    if {![llength [find_timing_paths $through $port -path_delay $side -group_path_count 1]]} {
        return INF
    }
    set slack [get_property $port slack_$side]
    if {$slack eq "INF" || abs($slack) > 1e20} {
        return INF
    }
    return $slack
}

# Written SDC commands, continuation lines joined
proc sdc_commands {path} {
    set channel [open $path r]
    set text [string map [list "\\\n" " "] [read $channel]]
    close $channel
    set commands {}
    foreach line [split $text \n] {
        set line [string trim $line]
        if {$line ne "" && ![string match #* $line]} {
            lappend commands $line
        }
    }
    return $commands
}

if {[catch {

# ----------------------------------------------------------------------------
# Block level
# ----------------------------------------------------------------------------

if {$level eq "block"} {
    set odb  [input_file VIEW_ODB]
    set spef [input_file VIEW_SPEF]
    set sdc  [input_file VIEW_SDC]

    read_db $odb
    foreach lib [concat $libs $macro_libs] {
        read_liberty $lib
    }
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc constraints/func.sdc

    set lines {}
    set clocks [clock_ports]
    foreach port [signal_ports] {
        set name [get_full_name $port]
        if {$name in $clocks} {
            continue
        }
        set slack [port_slack $port $side]
        if {$slack eq "INF"} {
            puts "$name has no timed path in the block"
        }
        lappend lines [list slack $name [get_property $port direction] $slack]
    }

    # Clock arrival of each reference register named by the handed-over SDC
    set references {}
    foreach command [sdc_commands $sdc] {
        if {[regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $command -> pin]} {
            dict set references $pin 1
        }
    }
    if {![dict size $references]} {
        fail "$sdc names no reference pin"
    }
    foreach pin [dict keys $references] {
        set found [get_pins -quiet $pin]
        if {![llength $found]} {
            fail "reference pin $pin of $sdc is not in $odb"
        }
        lappend lines [list reference $pin \
            [get_property $found arrival_max_rise] [get_property $found arrival_min_rise]]
    }

    # Pins by edge as placed in the database
    set block [ord::get_db_block]
    set die   [$block getDieArea]
    lappend lines [list outline [expr {[$die xMax] - [$die xMin]}] [expr {[$die yMax] - [$die yMin]}]]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend lines [list pin [$bterm getName] [[$box getTechLayer] getName] \
                    [expr {[$box xMin] - [$die xMin]}] [expr {[$box yMin] - [$die yMin]}] \
                    [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]]
            }
        }
    }

    file mkdir [file dirname $table]
    set channel [open $table w]
    puts $channel [join $lines \n]
    close $channel
    puts "block table: $table, [llength $lines] lines"
    exit 0
}

# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------

set lef       [input_file VIEW_LEF]
set lib       [input_file VIEW_LIB]
set sdc       [input_file VIEW_SDC]
set tolerance [setting VIEW_TOLERANCE]
set table     [input_file VIEW_CHECK_TABLE]
set work      [file dirname $table]

set block_slack [dict create]
set references  [dict create]
set block_pins  [dict create]
set channel [open $table r]
foreach line [split [read $channel] \n] {
    switch -- [lindex $line 0] {
        slack     { dict set block_slack [lindex $line 1] [lrange $line 2 3] }
        reference { dict set references [lindex $line 1] [lrange $line 2 3] }
        pin       { dict lappend block_pins [lindex $line 1] [lrange $line 2 6] }
        outline   { set outline [lrange $line 1 2] }
    }
}
close $channel
if {![dict size $block_slack] || ![dict size $block_pins] || ![info exists outline]} {
    fail "$table holds no block slacks, pins or outline"
}

read_lef $tech_lef
read_lef $lef
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
    fail "$lef holds no macro $top"
}
# Cell views for the port drivers of the SDC
foreach cell_lib $libs {
    read_liberty $cell_lib
}
read_liberty $lib
if {![llength [get_lib_cells -quiet */$top]]} {
    fail "$lib holds no cell $top"
}

# Top netlist, one port for every pin of the abstract
set directions [dict create]
set bits [dict create]
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$mterm getName]
    if {[regexp {^(.+)\[(\d+)\]$} $name -> name index]} {
        dict lappend bits $name $index
    }
    dict set directions $name [string tolower [$mterm getIoType]]
}
set declarations {}
set connections {}
dict for {name direction} $directions {
    set range ""
    if {[dict exists $bits $name]} {
        set indices [lsort -integer [dict get $bits $name]]
        set range "\[[lindex $indices end]:[lindex $indices 0]\] "
    }
    lappend declarations "    $direction $range$name;"
    lappend connections "        .$name\($name\)"
}
set netlist $work/view_check_top.v
set channel [open $netlist w]
puts $channel "module view_top ([join [dict keys $directions] {, }]);"
puts $channel [join $declarations \n]
puts $channel "    $top u_block (\n[join $connections ,\n]\n    );"
puts $channel "endmodule"
close $channel
read_verilog $netlist
link_design view_top

# Place the abstract
set block  [ord::get_db_block]
set margin [expr {10 * [$block getDbUnitsPerMicron]}]
set width  [$master getWidth]
set height [$master getHeight]
if {[list $width $height] ne $outline} {
    fail "abstract outline $width x $height differs from the block's $outline"
}
$block setDieArea [odb::new_Rect 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
set instance [$block findInst u_block]
$instance setOrient R0
$instance setLocation $margin $margin
$instance setPlacementStatus FIRM

# Pins by edge and layer
set edges {}
set failures {}
dict for {name boxes} $block_pins {
    lassign [lindex $boxes 0] layer x0 y0 x1 y1
    if {$x0 == 0} {
        set edge west
    } elseif {$x1 == $width} {
        set edge east
    } elseif {$y0 == 0} {
        set edge south
    } elseif {$y1 == $height} {
        set edge north
    } else {
        lappend failures "$name is on no edge of the block"
        continue
    }
    dict incr edges $edge
    set expected [dict get $pin_layer $edge]
    set iterm [$instance findITerm $name]
    if {$iterm eq "NULL"} {
        lappend failures "$name has no pin in the abstract"
        continue
    }
    set shapes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            set x0 [expr {[$box xMin] + $margin}]
            set y0 [expr {[$box yMin] + $margin}]
            set x1 [expr {[$box xMax] + $margin}]
            set y1 [expr {[$box yMax] + $margin}]
            set on_edge [dict get [dict create \
                west  [expr {$x0 == $margin}] \
                east  [expr {$x1 == $margin + $width}] \
                south [expr {$y0 == $margin}] \
                north [expr {$y1 == $margin + $height}]] $edge]
            set shape_layer [[$box getTechLayer] getName]
            if {!$on_edge} {
                lappend failures "$name is off the $edge edge ($x0 $y0 $x1 $y1)"
            } elseif {$shape_layer ne $expected} {
                lappend failures "$name is on $shape_layer, not $expected of the $edge edge"
            }
            lappend shapes [list $shape_layer [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
                [expr {$x1 - $margin}] [expr {$y1 - $margin}]]
        }
    }
    if {![llength $shapes]} {
        lappend failures "$name has no shape in the abstract"
    } elseif {[lsort $shapes] ne [lsort $boxes]} {
        lappend failures "$name in the abstract ($shapes) differs from the database ($boxes)"
    }
}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND} && ![dict exists $block_pins [$mterm getName]]} {
        lappend failures "[$mterm getName] of the abstract is not a pin of the block"
    }
}
set pin_summary [join [lmap {edge count} $edges {format "%d %s" $count $edge}] ", "]
puts "pins: [dict size $block_pins] checked ($pin_summary)"

# ----------------------------------------------------------------------------
# Port budgets at the top
# ----------------------------------------------------------------------------

# The handed-over SDC refers each port delay to a register clock pin inside
# the block, which the top cannot see. Its delays are moved by that pin's
# clock arrival in the block, later for inputs and earlier for outputs, and
# constraints that name other objects inside the block are left out.
set applied 0
set skipped 0
foreach command [sdc_commands $sdc] {
    if {[string match "current_design *" $command]} {
        continue
    }
    if {[regexp {^set_(input|output)_delay (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} \
            $command -> direction delay before pin after]} {
        if {![dict exists $references $pin]} {
            fail "reference pin $pin has no arrival in $table"
        }
        set arrival [lindex [dict get $references $pin] [expr {[string match *-min* $before] ? 1 : 0}]]
        set sign [expr {$direction eq "input" ? 1 : -1}]
        set command "set_${direction}_delay [expr {$delay + $sign * $arrival}] $before $after"
    } elseif {[regexp {get_(pins|cells|nets|lib_cells)} $command]} {
        incr skipped
        continue
    }
    eval $command
    incr applied
}
puts "budgets: $applied constraints of $sdc applied, $skipped naming the block's inside left out"

# ----------------------------------------------------------------------------
# Slack by port
# ----------------------------------------------------------------------------

set report_file $work/view_check_${corner}.txt
if {[info exists ::env(VIEW_CHECK_REPORT)] && $::env(VIEW_CHECK_REPORT) ne ""} {
    set report_file $::env(VIEW_CHECK_REPORT)
}
set channel [open $report_file w]
puts $channel [format "%-24s %-6s %10s %10s %8s" port dir block top diff]
set compared 0
set unconstrained 0
set largest 0.0
set largest_port ""
set top_ports {}
set clocks [clock_ports]
foreach port [signal_ports] {
    set name [get_full_name $port]
    if {$name in $clocks} {
        continue
    }
    lappend top_ports $name
    if {![dict exists $block_slack $name]} {
        lappend failures "$name has no slack in the block"
        continue
    }
    set block_value [lindex [dict get $block_slack $name] 1]
    set top_value [port_slack $port $side]
    if {$block_value eq "INF" && $top_value eq "INF"} {
        incr unconstrained
        puts $channel [format "%-24s %-6s %10s %10s %8s" $name [get_property $port direction] INF INF -]
        continue
    }
    if {$block_value eq "INF" || $top_value eq "INF"} {
        lappend failures "$name is timed at one level only (block $block_value, top $top_value)"
        continue
    }
    set difference [expr {$top_value - $block_value}]
    puts $channel [format "%-24s %-6s %10.1f %10.1f %8.1f" $name [get_property $port direction] \
        $block_value $top_value $difference]
    incr compared
    if {abs($difference) >= abs($largest)} {
        set largest $difference
        set largest_port $name
    }
    if {abs($difference) > $tolerance} {
        lappend failures [format "%s %s slack %.1f ps at the top, %.1f ps in the block" \
            $name $side $top_value $block_value]
    }
}
close $channel
dict for {name entry} $block_slack {
    if {$name ni $top_ports} {
        lappend failures "$name of the block is no port of the top"
    }
}
if {!$compared} {
    lappend failures "no port slack compared"
}
puts [format "%s %s: %d ports compared, %d unconstrained at both levels, largest difference %.1f ps at %s, tolerance %s ps" \
    $corner [dict get {max setup min hold} $side] $compared $unconstrained $largest $largest_port $tolerance]
puts "report: $report_file"

} message]} {
    fail $message
}

if {[llength $failures]} {
    foreach failure $failures {
        puts "VIEW CHECK FAIL: $failure"
    }
    exit 1
}
puts "VIEW CHECK PASS"
