# ============================================================================
# check_floorplan.tcl : floorplan rules on the placed design
# ============================================================================
#
# Usage: FLOORPLAN_ODB=FILE PLACED_ODB=FILE [FLOW_SETTINGS=FILE] \
#            openroad -no_init -exit scripts/check_floorplan.tcl

set floorplan_odb $::env(FLOORPLAN_ODB)
set placed_odb    $::env(PLACED_ODB)
set settings      [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : "flow/settings.tcl"}]

# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------

set rule_util        53.0
set rule_util_band   1.0
set rule_aspect      1.5
set rule_aspect_band 0.01
set rule_channel     14.0
# Macros of one column or pair stand at most 1 um apart: a routing gap for
# the lowest pins of the upper one, inside both keep-outs
set rule_abut        1.0
set rule_signal_top  7
set rule_power       {M8 M9}

# Port prefix, edge, layer
set rule_pins {
    pln0_      west  M6
    pln1_      west  M6
    core_      west  M6
    dma_       east  M6
    sch_       north M5
    reg_       south M5
    cfg_       south M5
    scan_      south M5
    test_mode  south M5
}

# Macro instance suffix, master, orientation
set rule_macros {
    u_way0.u_ram  fakeram_256x64    MY
    u_way1.u_ram  fakeram_256x64    MY
    u_way2.u_ram  fakeram_256x64    MY
    u_way3.u_ram  fakeram_256x64    MY
    u_win0.u_ram  fakeram_256x128   MY
    u_win1.u_ram  fakeram_256x128   MY
    u_win2.u_ram  fakeram_256x128   R0
    u_win3.u_ram  fakeram_256x128   R0
    u_ctx.u_ram   fakeram7_2048x39  R0
}

set misses 0
proc miss {text} {
    puts "MISS  $text"
    incr ::misses
}
proc pass {text} {
    puts "ok    $text"
}

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

if {![info exists ::env(FLOW_HOME)]} {
    set ::env(FLOW_HOME) /opt/orfs/flow
}
source $settings

proc layer_number {name} {
    if {![regexp {^M(\d+)$} $name -> number]} {
        error "not a metal layer: $name"
    }
    return $number
}

if {abs(100.0 * $::start_util - $rule_util) > 1e-6} {
    miss [format "start utilization setting %.1f%%, rule %.1f%%" [expr {100.0 * $::start_util}] $rule_util]
} else {
    pass "start utilization setting $rule_util%"
}
if {abs($::aspect - $rule_aspect) > 1e-6} {
    miss "aspect setting $::aspect, rule $rule_aspect"
}
if {$::channel_min < $rule_channel} {
    miss "channel setting $::channel_min um is under $rule_channel um"
}
if {$::macro_halo <= 0} {
    miss "no macro keep-out in the settings"
}
foreach {label range} [list signal $::signal_layers clock $::clock_layers] {
    lassign [split $range -] bottom top_layer
    if {[layer_number $bottom] < 1 || [layer_number $top_layer] > $rule_signal_top} {
        miss "$label routing layers $range leave M1 to M$rule_signal_top"
    } else {
        pass "$label routing layers $range"
    }
}
if {[lsort $::power_layers] ne [lsort $rule_power]} {
    miss "power layers $::power_layers, rule $rule_power"
}
dict for {edge layer} $::pin_layer {
    set expected [expr {$edge in {west east} ? "M6" : "M5"}]
    if {$layer ne $expected} {
        miss "$edge pin layer setting $layer, rule $expected"
    }
}

# ----------------------------------------------------------------------------
# Starting utilization
# ----------------------------------------------------------------------------

proc area_um2 {block box} {
    set unit [$block getDbUnitsPerMicron]
    set width  [expr {double([$box xMax] - [$box xMin]) / $unit}]
    set height [expr {double([$box yMax] - [$box yMin]) / $unit}]
    return [expr {$width * $height}]
}

set start_db [odb::dbDatabase_create]
odb::read_db $start_db $floorplan_odb
set start_block [[$start_db getChip] getBlock]
set used 0.0
foreach inst [$start_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE"} {
        set used [expr {$used + [area_um2 $start_block [$inst getBBox]]}]
    }
}
set measured_util [expr {100.0 * $used / [area_um2 $start_block [$start_block getCoreArea]]}]
if {abs($measured_util - $rule_util) > $rule_util_band} {
    miss [format "starting utilization %.2f%%, rule %.1f%% +/- %.1f" $measured_util $rule_util $rule_util_band]
} else {
    pass [format "starting utilization %.2f%%" $measured_util]
}

# ----------------------------------------------------------------------------
# Placed design
# ----------------------------------------------------------------------------

read_db $placed_odb
set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]
proc um {value} {
    return [expr {double($value) / $::unit}]
}

set die  [$block getDieArea]
set core [$block getCoreArea]
set ratio [expr {double([$die dy]) / [$die dx]}]
if {abs($ratio - $rule_aspect) > $rule_aspect * $rule_aspect_band} {
    miss [format "outline %.2f x %.2f um is not portrait 2:3 (height/width %.4f)" [um [$die dx]] [um [$die dy]] $ratio]
} else {
    pass [format "outline %.2f x %.2f um, height/width %.4f" [um [$die dx]] [um [$die dy]] $ratio]
}
if {[$die dx] != [[$start_block getDieArea] dx] || [$die dy] != [[$start_block getDieArea] dy]} {
    miss "placed outline differs from the floorplan"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set macros {}
foreach {suffix master orient} $rule_macros {
    set found {}
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[[$inst getMaster] getName] eq $master && [string match *$suffix $name]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        miss "expected one $master ending in $suffix, found [llength $found]"
        continue
    }
    set inst [lindex $found 0]
    dict set macros $suffix $inst
    if {[$inst getOrient] ne $orient} {
        miss "$suffix is [$inst getOrient], rule $orient"
    } else {
        pass "$suffix $orient"
    }
}
set all_macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend all_macros $inst
    }
}
if {[llength $all_macros] != [llength $rule_macros] / 3} {
    miss "[llength $all_macros] macros in the design, rule [expr {[llength $rule_macros] / 3}]"
}

# A gap is either an abutment, with at most the routing gap between, or a
# channel of at least the rule width
proc gap_ok {gap} {
    return [expr {$gap <= $::rule_abut || $gap >= $::rule_channel - 1e-6}]
}

foreach inst $all_macros {
    set name [string map {\\ {}} [$inst getName]]
    set box [$inst getBBox]
    foreach {edge gap} [list \
            west  [um [expr {[$box xMin] - [$core xMin]}]] \
            east  [um [expr {[$core xMax] - [$box xMax]}]] \
            south [um [expr {[$box yMin] - [$core yMin]}]] \
            north [um [expr {[$core yMax] - [$box yMax]}]]] {
        if {$gap < -1e-6} {
            miss "$name crosses the $edge core edge"
        } elseif {![gap_ok $gap]} {
            miss [format "%s leaves a %.2f um channel to the %s core edge" $name $gap $edge]
        }
    }
}
for {set i 0} {$i < [llength $all_macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $all_macros]} {incr j} {
        set a [[lindex $all_macros $i] getBBox]
        set b [[lindex $all_macros $j] getBBox]
        set x_gap [um [expr {max([$a xMin] - [$b xMax], [$b xMin] - [$a xMax])}]]
        set y_gap [um [expr {max([$a yMin] - [$b yMax], [$b yMin] - [$a yMax])}]]
        set names "[[lindex $all_macros $i] getName] and [[lindex $all_macros $j] getName]"
        if {$x_gap < 0 && $y_gap < 0} {
            miss "$names overlap"
        } elseif {$y_gap < 0 && ![gap_ok $x_gap]} {
            miss [format "%s leave a %.2f um channel" $names $x_gap]
        } elseif {$x_gap < 0 && ![gap_ok $y_gap]} {
            miss [format "%s leave a %.2f um channel" $names $y_gap]
        }
    }
}

# Data-flow positions of the plan
if {[dict size $macros] == 9} {
    set box_of {}
    dict for {suffix inst} $macros {
        dict set box_of $suffix [$inst getBBox]
    }
    proc edge_of {suffix side} {
        return [um [[dict get $::box_of $suffix] $side]]
    }
    set core_x0 [um [$core xMin]]
    set core_x1 [um [$core xMax]]
    set core_y0 [um [$core yMin]]
    set core_y1 [um [$core yMax]]
    set placed_right 1
    for {set way 0} {$way < 4} {incr way} {
        if {[edge_of u_way$way.u_ram xMin] - $core_x0 > $rule_abut} {
            set placed_right 0
        }
        set below [expr {$way == 0 ? $core_y0 : [edge_of u_way[expr {$way - 1}].u_ram yMax]}]
        if {abs([edge_of u_way$way.u_ram yMin] - $below) > $rule_abut} {
            set placed_right 0
        }
    }
    if {$placed_right} {
        pass "ways abut in one column on the west edge"
    } else {
        miss "ways do not abut in one column on the west edge"
    }
    foreach {lower upper} {u_win0.u_ram u_win1.u_ram u_win2.u_ram u_win3.u_ram} {
        if {[edge_of $lower yMin] - $core_y0 > $rule_abut ||
            abs([edge_of $upper yMin] - [edge_of $lower yMax]) > $rule_abut ||
            [edge_of $upper xMin] != [edge_of $lower xMin]} {
            miss "$lower and $upper are not an abutting pair on the south edge"
        } else {
            pass "$lower and $upper abut on the south edge"
        }
    }
    if {[edge_of u_win2.u_ram xMin] <= [edge_of u_win0.u_ram xMax] ||
        [edge_of u_win0.u_ram xMin] <= [edge_of u_way0.u_ram xMax]} {
        miss "window pairs are not east of the ways in order"
    }
    if {$core_x1 - [edge_of u_ctx.u_ram xMax] > $rule_abut || $core_y1 - [edge_of u_ctx.u_ram yMax] > $rule_abut} {
        miss "context table is not in the north-east corner"
    } else {
        pass "context table flush north-east"
    }
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

set halo [expr {round($::macro_halo * $unit)}]
proc in_keep_out {box keep halo} {
    return [expr {[$box xMin] < [$keep xMax] + $halo && [$box xMax] > [$keep xMin] - $halo &&
                  [$box yMin] < [$keep yMax] + $halo && [$box yMax] > [$keep yMin] - $halo}]
}

# Rows and hard blockages hold the keep-outs for the placer
foreach macro $all_macros {
    set keep [$macro getBBox]
    set name [$macro getName]
    foreach row [$block getRows] {
        if {[in_keep_out [$row getBBox] $keep $halo]} {
            miss "row [$row getName] enters the keep-out of $name"
            break
        }
    }
    set covered 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {![$blockage isSoft] &&
            [$box xMin] <= [$keep xMin] - $halo && [$box xMax] >= [$keep xMax] + $halo &&
            [$box yMin] <= [$keep yMin] - $halo && [$box yMax] >= [$keep yMax] + $halo} {
            set covered 1
        }
    }
    if {!$covered} {
        miss "no hard placement blockage covers $name and its keep-out"
    }
}

# Cells are judged once they are legal, on a row and on the site grid
set site_width [expr {round($::site_width * $unit)}]
set row_height [expr {round($::row_snap * $unit)}]
set intruders 0
set unlegal 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
        incr unlegal
        continue
    }
    foreach macro $all_macros {
        if {[in_keep_out $box [$macro getBBox] $halo]} {
            incr intruders
            if {$intruders <= 5} {
                miss "[$inst getName] lies in the keep-out of [$macro getName]"
            }
        }
    }
}
if {$intruders} {
    miss "$intruders cells in macro keep-outs"
} elseif {$unlegal} {
    pass [format "rows and blockages keep %.1f um around every macro (%d cells not yet legal)" $::macro_halo $unlegal]
} else {
    pass [format "no cell within %.1f um of a macro" $::macro_halo]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_misses 0
set pin_count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set rule {}
    foreach {prefix edge layer} $rule_pins {
        if {[string match $prefix* $name]} {
            set rule [list $edge $layer]
            break
        }
    }
    if {$rule eq ""} {
        miss "port $name has no edge rule"
        continue
    }
    lassign $rule edge layer
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            incr pin_count
            set found {}
            if {[$shape xMin] <= [$die xMin]} { lappend found west }
            if {[$shape xMax] >= [$die xMax]} { lappend found east }
            if {[$shape yMin] <= [$die yMin]} { lappend found south }
            if {[$shape yMax] >= [$die yMax]} { lappend found north }
            set on [[$shape getTechLayer] getName]
            if {$found ne $edge || $on ne $layer} {
                incr pin_misses
                if {$pin_misses <= 10} {
                    miss "port $name on [join $found /] $on, rule $edge $layer"
                }
            }
            if {[layer_number $on] > $rule_signal_top} {
                miss "port $name on $on, above M$rule_signal_top"
            }
        }
    }
    if {![llength [$bterm getBPins]]} {
        miss "port $name is not placed"
    }
}
if {$pin_misses} {
    miss "$pin_misses pin shapes off their edge or layer"
} else {
    pass "$pin_count pin shapes on their edges and layers"
}

set clock [$block findBTerm core_clk]
if {$clock ne "NULL"} {
    set shape [lindex [[lindex [$clock getBPins] 0] getBoxes] 0]
    set offset [um [expr {([$shape yMin] + [$shape yMax]) / 2 - ([$die yMin] + [$die yMax]) / 2}]]
    if {abs($offset) > 1.0} {
        miss [format "core_clk is %.2f um from the middle of the west edge" $offset]
    } else {
        pass "core_clk in the middle of the west edge"
    }
}

# ----------------------------------------------------------------------------
# Routing and power layers
# ----------------------------------------------------------------------------

set high_wires 0
foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set shapes [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in $shapes} {
            set layer [$decoder getLayer]
            if {$layer ne "NULL" && [regexp {^M(\d+)$} [$layer getName] -> number] && $number > $rule_signal_top} {
                incr high_wires
                break
            }
        }
    }
}
if {$high_wires} {
    miss "$high_wires signal nets routed above M$rule_signal_top"
} else {
    pass "no signal wire above M$rule_signal_top"
}

foreach supply {VDD VSS} {
    set net [$block findNet $supply]
    if {$net eq "NULL"} {
        miss "no $supply net"
        continue
    }
    set layers {}
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia]} {
                dict set layers [[$shape getTechLayer] getName] 1
            }
        }
    }
    foreach layer $rule_power {
        if {![dict exists $layers $layer]} {
            miss "$supply has no straps on $layer"
        }
    }
    set pin_layers {}
    foreach pin [[$block findBTerm $supply] getBPins] {
        foreach shape [$pin getBoxes] {
            dict set pin_layers [[$shape getTechLayer] getName] 1
        }
    }
    if {[dict keys $pin_layers] ne [lindex $rule_power end]} {
        miss "$supply pins on [dict keys $pin_layers], rule [lindex $rule_power end]"
    } else {
        pass "$supply mesh on [join [lsort [dict keys $layers]] { }], pins on [lindex $rule_power end]"
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$misses} {
    puts "FLOORPLAN CHECK FAIL: $misses misses"
    exit 1
}
puts "FLOORPLAN CHECK PASS"
