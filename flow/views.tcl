# ============================================================================
# views.tcl : hand-off abstract, timing models and constraints
# ============================================================================

source flow/common.tcl

set view   $::env(VIEW)
set output $::env(VIEW_OUT)
if {$view ni {abstract slow fast func shift}} {
    error "unknown view $view"
}
file mkdir [file dirname $output]

read_db $::env(VIEW_ODB)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Abstract LEF
# ----------------------------------------------------------------------------

if {$view eq "abstract"} {
    set draft $build_dir/views_abstract_draft.lef
    write_abstract_lef -bloat_occupied_layers $draft
    set channel [open $draft r]
    set lines [split [read $channel] \n]
    close $channel

    # Mesh straps on M8 as drawn
    set straps {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
                    lappend straps [format "     RECT  %.4f %.4f %.4f %.4f ;" \
                        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
                }
            }
        }
    }

    # The writer covers every occupied layer, the mesh too. M8 keeps only its
    # straps and M9 only the supply pins, so chip routing can cross the block
    # between them.
    set kept {}
    set section {}
    set layer {}
    set pin_layers [dict create]
    set obstructed {}
    foreach line $lines {
        if {[regexp {^  PIN\s+(\S+)} $line -> pin]} {
            set section pin
            set layer {}
        } elseif {[regexp {^  OBS\s*$} $line]} {
            set section obs
            set layer {}
        } elseif {$section eq "obs" && [regexp {^  END\s*$} $line]} {
            lappend kept "    LAYER M8 ;" {*}$straps
            set section {}
            set layer {}
        } elseif {[regexp {^\s+LAYER\s+(\S+)\s*;} $line -> layer]} {
            if {$section eq "pin"} {
                dict lappend pin_layers $pin $layer
            } elseif {$section eq "obs"} {
                lappend obstructed $layer
            }
        }
        if {$section ne "obs" || $layer ni {M8 M9}} {
            lappend kept $line
        }
    }

    # Guards
    foreach name {M1 M2 M3 M4 M5 M6 M7} {
        if {$name ni $obstructed} {
            error "abstract has no obstruction on $name"
        }
    }
    foreach supply {VDD VSS} {
        if {![dict exists $pin_layers $supply] || [lsort -unique [dict get $pin_layers $supply]] ne "M9"} {
            error "abstract has no $supply pin on M9 alone"
        }
    }
    if {![llength $straps]} {
        error "no M8 strap found for the abstract"
    }
    set text [join $kept \n]

    set channel [open $output w]
    puts -nonewline $channel $text
    close $channel
    puts "abstract: $output, [llength $straps] M8 straps"
}

# ----------------------------------------------------------------------------
# Timing model, one corner per session
# ----------------------------------------------------------------------------

# write_timing_model sets the SDC's derates aside while it traces the ports,
# keeps only the late clock-to-output, subtracts the capture clock's latency
# on paths that set_max_delay -ignore_clock_latency bounds, and sees an
# input port without its driver's slew. Each arc of its draft is therefore
# rewritten from the block's own timing at the loaded corner, with the
# derates, exceptions and driving cells of the SDC in force. The delay of
# the driver itself, which the chip supplies, leaves every arc: on a data
# input the data delay counts from the port's first load, and on a clock
# port the driver's delay up to its first load comes off the clock
# latency, while each driver's slew stays in.
# For each port edge, over the worst end of each path group:
#   setup   data delay - capture clock delay + setup time, where a path
#           delay end (latency ignored) takes no capture clock delay
#   hold    capture clock delay - data delay + hold time
#   output  clock-to-output: the late arrival at the slow corner and the
#           early arrival at the fast corner, at the SDC's port load, and
#           divided by the SDC's global derate of that side; the draft's
#           load table, whose axis also counts the model pin's capacitance,
#           is shifted to pass through it
# The input delays and their reference pins drop out with the driver.
# A derate acts on a delay arc at the chip but not on a check, so the
# checks keep the block's derate and the clock-to-output arcs leave it to
# the chip's SDC, which carries the same global derate. Times are in ps.

# The rewrite rests on these properties of the SDC, checked here. Returns
# the global derate of each side, one value for cells and nets.
proc check_model_sdc {sdc} {
    set channel [open $sdc r]
    set text [read $channel]
    close $channel
    set derates [dict create]
    foreach line [split [string map [list "\\\n" " "] $text] \n] {
        if {[regexp {^\s*set_timing_derate\s+-(early|late)\s+(\S+)\s+-(cell|net)_delay\s*$} $line -> side value kind]} {
            dict set derates $side $kind $value
        }
        if {[regexp {^\s*set_(max|min)_delay\s} $line] && ![regexp {\-ignore_clock_latency} $line]} {
            error "model: path delay without -ignore_clock_latency: $line"
        }
        if {[regexp {^\s*set_multicycle_path\s} $line]} {
            error "model: multicycle path, launch edges other than 0 are not measured: $line"
        }
        if {[regexp {^\s*create_clock\s.*-waveform\s+\{?\s*([^\s\}]+)} $line -> rise] && $rise != 0} {
            error "model: clock does not rise at 0: $line"
        }
    }
    set global [dict create]
    foreach side {early late} {
        if {![dict exists $derates $side cell] || ![dict exists $derates $side net]
                || [dict get $derates $side cell] != [dict get $derates $side net]} {
            error "model: no single global $side derate for cells and nets in $sdc"
        }
        dict set global $side [dict get $derates $side cell]
    }
    return $global
}

# Worst ends from or to one edge of a port, one end per path group
proc port_edge_ends {port direction rf side} {
    set through [expr {$direction eq "input" ? "${rf}_from" : "${rf}_to"}]
    return [find_timing_paths -$through $port -path_delay $side \
        -group_path_count 1 -endpoint_path_count 1]
}

# Returns a dict: {port kind clock rf} -> value in ps, kind in setup hold output
proc measure_port_arcs {view derates} {
    set measured [dict create]
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    # Delay of each clock port's driver, up to the port's first loads, late
    # and early. The chip supplies that driver, so it leaves every arc.
    set drivers [dict create]
    set block [ord::get_db_block]
    foreach clock [all_clocks] {
        set late 0.0
        set early Inf
        foreach source [get_property $clock sources] {
            set net [[$block findBTerm [get_full_name $source]] getNet]
            foreach iterm [$net getITerms] {
                set pin [get_pins [$iterm getName /]]
                set late [expr {max($late, [get_property $pin arrival_max_rise])}]
                set early [expr {min($early, [get_property $pin arrival_min_rise])}]
            }
        }
        if {$early == Inf} {
            error "model: clock [get_name $clock] reaches no load"
        }
        dict set drivers [get_name $clock] [dict create max $late min $early]
        puts [format "model: %s port driver %.1f ps late, %.1f ps early" [get_name $clock] $late $early]
    }
    set output_side [dict get {slow max fast min} $view]
    set output_derate [dict get $derates [dict get {slow late fast early} $view]]
    set queries 0
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set direction [get_property $port direction]
        if {$name in $clock_ports || $direction ni {input output}} {
            continue
        }
        foreach rf {rise fall} {
            if {$direction eq "input"} {
                foreach side {max min} kind {setup hold} {
                    incr queries
                    foreach end [port_edge_ends $port input $rf $side] {
                        # The driver's delay lies on the arc into the port's
                        # first load, so the data delay counts from there
                        set points [get_property $end points]
                        if {[llength $points] < 2} {
                            error "model: path from $name has no load"
                        }
                        set start [get_property [lindex $points 1] arrival]
                        set data [expr {[$end data_arrival_time] * 1e12 - $start}]
                        set clock [get_name [get_property $end endpoint_clock]]
                        set driver [dict get $drivers $clock [dict get {setup min hold max} $kind]]
                        set latency [expr {[$end is_path_delay] ? 0.0 : [$end target_clk_delay] * 1e12 - $driver}]
                        set margin [expr {[$end margin] * 1e12}]
                        set value [expr {$kind eq "setup" ? $data - $latency + $margin : $latency - $data + $margin}]
                        set key [list $name $kind $clock $rf]
                        if {![dict exists $measured $key] || $value > [dict get $measured $key]} {
                            dict set measured $key $value
                        }
                    }
                }
            } else {
                incr queries
                foreach end [port_edge_ends $port output $rf $output_side] {
                    set clock [get_property $end startpoint_clock]
                    if {$clock eq "" || $clock eq "NULL"} {
                        continue
                    }
                    set driver [dict get $drivers [get_name $clock] $output_side]
                    set value [expr {([$end data_arrival_time] * 1e12 - $driver) / $output_derate}]
                    set key [list $name output [get_name $clock] $rf]
                    if {![dict exists $measured $key]
                            || ($output_side eq "max" && $value > [dict get $measured $key])
                            || ($output_side eq "min" && $value < [dict get $measured $key])} {
                        dict set measured $key $value
                    }
                }
                set load [expr {([sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]) * 1e15}]
                dict set measured [list $name load] $load
            }
        }
    }
    puts "model: $queries port edges traced, [dict size $measured] values"
    return $measured
}

# Linear interpolation of a load table, extrapolated at its ends
proc table_at {index values load} {
    set last [expr {[llength $index] - 1}]
    set i 0
    while {$i < $last - 1 && $load > [lindex $index [expr {$i + 1}]]} {
        incr i
    }
    set x0 [lindex $index $i]
    set x1 [lindex $index [expr {$i + 1}]]
    set y0 [lindex $values $i]
    set y1 [lindex $values [expr {$i + 1}]]
    return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

proc number_list {text} {
    return [lmap item [split [string map {\" ""} $text] ,] {string trim $item}]
}

# Copies the draft with each constraint value and clock-to-output table
# taken from the measurement; fails on an arc without a measurement and on a
# measurement without an arc
proc rewrite_model {draft output measured view} {
    set channel [open $draft r]
    set lines [split [read $channel] \n]
    close $channel

    set used [dict create]
    set changes [dict create setup {} hold {} output {}]
    set kept {}
    set pin {}
    set kind {}
    set clock {}
    set table {}
    set index {}
    foreach line $lines {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            set kind {}
            set pin_cap 0.0
        } elseif {[regexp {^\s*capacitance\s*:\s*(\S+)\s*;} $line -> pin_cap]} {
        } elseif {[regexp {^\s*timing\(\)} $line]} {
            set kind {}
            set clock {}
        } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> clock]} {
        } elseif {[regexp {^\s*timing_type\s*:\s*(\S+)\s*;} $line -> type]} {
            set kind [dict get {setup_rising setup hold_rising hold rising_edge output
                min_clock_tree_path tree max_clock_tree_path tree} $type]
        } elseif {[regexp {^\s*(rise|fall)_constraint\(} $line -> rf]
                  || [regexp {^\s*cell_(rise|fall)\(} $line -> rf]} {
            set table $rf
            set index {}
        } elseif {[regexp {^\s*(rise|fall)_transition\(} $line]} {
            set table {}
        } elseif {$table ne "" && [regexp {^(\s*)index_1\((.*)\);} $line -> indent text]} {
            set index [number_list $text]
        } elseif {$table ne "" && [regexp {^(\s*)values\((.*)\);} $line -> indent text]} {
            if {$kind in {setup hold output}} {
                set key [list $pin $kind $clock $table]
                if {![dict exists $measured $key]} {
                    error "model: $pin $kind arc to $clock ($table) has no measured end"
                }
                dict set used $key 1
                set value [dict get $measured $key]
                set values [number_list $text]
                if {$kind eq "output"} {
                    # The table's axis is the whole net load, the model
                    # pin's own capacitance (the block's wire) included
                    set load [expr {[dict get $measured [list $pin load]] + $pin_cap}]
                    set shift [expr {$value - [table_at $index $values $load]}]
                    set values [lmap item $values {expr {$item + $shift}}]
                } else {
                    if {[llength $values] != 1} {
                        error "model: $pin $kind arc ($table) is not scalar"
                    }
                    set shift [expr {$value - [lindex $values 0]}]
                    set values [list $value]
                }
                dict lappend changes $kind [list $shift $pin $table]
                set line "${indent}values(\"[join [lmap item $values {format %.5f $item}] ,]\");"
            }
            set table {}
        }
        lappend kept $line
    }
    dict for {key value} $measured {
        if {[lindex $key 1] ne "load" && ![dict exists $used $key]} {
            error "model: measured [join $key] has no arc in the draft"
        }
    }
    foreach kind {setup hold output} {
        set list [lsort -real -index 0 [dict get $changes $kind]]
        if {![llength $list]} {
            error "model: no $kind arc rewritten"
        }
        puts [format "model: %d %s values rewritten, shift %.1f ps (%s %s) to %+.1f ps (%s %s)" \
            [llength $list] $kind [lindex $list 0 0] [lindex $list 0 1] [lindex $list 0 2] \
            [lindex $list end 0] [lindex $list end 1] [lindex $list end 2]]
    }
    set channel [open $output w]
    puts -nonewline $channel [join $kept \n]
    close $channel
}

# With both corners loaded the fast model gets the slow corner's
# clock-to-output, so each session reads only its own corner.
if {$view in {slow fast}} {
    foreach lib [concat [corner_libs [dict get {slow SS fast FF} $view]] $macro_libs] {
        read_liberty $lib
    }
    read_spef $::env(VIEW_SPEF)

    # The draft is written without the SDC's driving cell. A driver on the
    # clock port would add its delay to every arc, which hides hold at the
    # chip level. The arcs that replace the draft's take the driver's slew
    # but not its delay.
    set channel [open constraints/func.sdc r]
    set kept {}
    set drivers {}
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*set_driving_cell\s+(.*\S)\s+\[all_inputs\]\s*$} $line -> options]} {
            lappend drivers $options
        } elseif {[regexp {^\s*set_driving_cell\s} $line]} {
            error "model: driving cell not on all inputs: $line"
        } else {
            lappend kept $line
        }
    }
    close $channel
    set sdc $build_dir/views_model_$view.sdc
    set channel [open $sdc w]
    puts $channel [join $kept \n]
    close $channel

    set ::clock_tree_built 1
    read_sdc $sdc
    report_parasitic_annotation

    set draft $build_dir/views_model_${view}_draft.lib
    write_timing_model -library_name ${top}_$view -cell_name $top $draft
    set derates [check_model_sdc $sdc]
    # The SDC's drivers on every input, as in the block's own timing
    foreach options $drivers {
        set_driving_cell {*}$options [all_inputs]
    }
    puts [format "%s setup WNS %.1f ps, hold WNS %.1f ps" $view [sta::worst_slack -max] [sta::worst_slack -min]]
    set measured [measure_port_arcs $view $derates]
    rewrite_model $draft $output $measured $view
    puts "model: $output"
}

# ----------------------------------------------------------------------------
# Constraints by mode
# ----------------------------------------------------------------------------

# The port delays refer to the register nearest the mean clock arrival, so
# the tree is marked built and the extracted parasitics of both corners are
# read before the mode's SDC. The file written resolves those references and
# sets propagated clocks.
if {$view in {func shift}} {
    read_corner_views
    read_spef -corner slow $::env(VIEW_SPEF)
    read_spef -corner fast $::env(VIEW_SPEF)
    set ::clock_tree_built 1
    read_sdc constraints/$view.sdc
    write_sdc -no_timestamp $output
    puts "constraints: $output"
}
