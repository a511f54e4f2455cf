# ============================================================================
# floorplan.tcl : outline, macros, pins, taps and scan flops
# ============================================================================

source flow/common.tcl

read_physical_views
read_timing_views
read_verilog $build_dir/1_synth.v
link_design $top
read_flow_constraints

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Netlist checks
# ----------------------------------------------------------------------------

# Every clock gate must open in test mode
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set pin [$inst findITerm SE]
        if {[$pin getNet] eq "NULL" || [[$pin getNet] getName] ne "test_mode"} {
            error "clock gate [$inst getName] has SE off test_mode"
        }
    }
}

# ----------------------------------------------------------------------------
# Stacked clock gates merged
# ----------------------------------------------------------------------------

# A clock gate whose clock comes from another gate's output (a register
# bank's gate inferred by synthesis behind its unit's gate, or an SRAM's
# gate behind its unit's) takes the upper gate's clock instead, and its
# enable becomes the AND of both enables. Every gate opens on test_mode
# (checked above), so the merged gate opens when (E1 | T) & (E2 | T) =
# (E1 & E2) | T, as the stacked pair did: each register keeps its clock
# cycles and passes exactly one gate. An upper gate left without loads is
# removed.
proc gate_of_net {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            set inst [$pin getInst]
            if {[string match ICG* [[$inst getMaster] getName]]} {
                return $inst
            }
            return ""
        }
    }
    return ""
}

set and_master [$db findMaster $clock_gate_and]
if {$and_master eq "NULL"} {
    error "no cell $clock_gate_and for merged clock gate enables"
}
set merged 0
set uppers [dict create]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set upper [gate_of_net [[$inst findITerm CLK] getNet]]
    if {$upper eq ""} {
        continue
    }
    set upper_clock [[$upper findITerm CLK] getNet]
    if {[gate_of_net $upper_clock] ne ""} {
        error "clock gate [$upper getName] is itself behind a clock gate"
    }
    set name gate_merge_[incr merged]
    set and [odb::dbInst_create $block $and_master $name]
    set enable [odb::dbNet_create $block ${name}_en]
    [$and findITerm A] connect [[$upper findITerm ENA] getNet]
    [$and findITerm B] connect [[$inst findITerm ENA] getNet]
    [$and findITerm Y] connect $enable
    [$inst findITerm ENA] disconnect
    [$inst findITerm ENA] connect $enable
    [$inst findITerm CLK] disconnect
    [$inst findITerm CLK] connect $upper_clock
    dict set uppers [$upper getName] $upper
}
set removed 0
dict for {name upper} $uppers {
    set net [[$upper findITerm GCLK] getNet]
    if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        odb::dbInst_destroy $upper
        odb::dbNet_destroy $net
        incr removed
    }
}
puts "floorplan: $merged stacked clock gates merged with the gate above, $removed upper gates left without loads removed"

# ----------------------------------------------------------------------------
# Synthesis buffers
# ----------------------------------------------------------------------------

# ABC buffers without knowing the placement, so its buffers are removed and
# repair_design buffers again once cells have positions.
remove_buffers

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

# Each flop becomes its scan twin so that placement and sizing see the real
# cell. Scan enable is joined now and the chains are stitched later.
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^([A-Z]+x\d)_(ASAP7_75t_.+)$} [[$inst getMaster] getName] -> base suffix]} {
        continue
    }
    if {![dict exists $scan_twins $base]} {
        continue
    }
    set twin [$db findMaster [dict get $scan_twins $base]_$suffix]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flops replaced by scan twins"

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The outline was sized at RTL freeze from the frozen netlist's cells and
# macros at the starting utilization (2:3 die, core inset by the margin) and
# is fixed since; the locked limits hold its area. A later netlist only
# reports the utilization that it reaches in it.
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set margin      $core_margin
set core_width  [expr {$outline_sites * $site_width}]
set core_height [expr {$outline_rows * $row_snap}]
set die_width   [expr {$core_width + 2.0 * $margin}]
set die_height  [expr {$core_height + 2.0 * $margin}]
set start_fill  [expr {$cell_area / ($core_width * $core_height)}]
if {$start_fill > $start_util + 0.01} {
    error [format "cells and macros fill %.1f%% of the fixed core, over the starting %.0f%%" \
        [expr {100.0 * $start_fill}] [expr {100.0 * $start_util}]]
}

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um, cells and macros %.1f um2, %.2f%% of the core" \
    $die_width $die_height $core_width $core_height $cell_area [expr {100.0 * $start_fill}]]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set core   [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]

# Pins of every macro sit 12 nm above a multiple of 48 nm, the M4 track
# grid, so each macro origin goes on a multiple of 48 nm in y.
proc on_track_y {y} {
    return [expr {floor($y / $::macro_y_grid + 1e-6) * $::macro_y_grid}]
}
proc on_site_x {x} {
    return [expr {floor($x / $::site_width + 1e-6) * $::site_width}]
}
proc place_fixed {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
    puts [format "macro %-28s %-3s at %8.3f %8.3f" [string map {\\ {}} [$inst getName]] $orient $x $y]
}

set way_width  [microns [[$db findMaster fakeram_256x64] getWidth]]
set way_height [microns [[$db findMaster fakeram_256x64] getHeight]]
set win_width  [microns [[$db findMaster fakeram_256x128] getWidth]]
set win_height [microns [[$db findMaster fakeram_256x128] getHeight]]
set ctx_width  [microns [[$db findMaster fakeram7_2048x39] getWidth]]
set ctx_height [microns [[$db findMaster fakeram7_2048x39] getHeight]]

# Ways: one column on the west edge, a small gap apart, pins facing the
# match logic
set gap [expr {ceil($macro_gap / $macro_y_grid - 1e-6) * $macro_y_grid}]
for {set way 0} {$way < 4} {incr way} {
    set inst [find_macro fakeram_256x64 u_way$way.u_ram]
    place_fixed $inst $core_x0 [on_track_y [expr {$core_y0 + $way * ($way_height + $gap)}]] MY
}

# Widths across the core: ways, match region, window pair, update channel,
# window pair, east channel, context table.
set free   [expr {$core_x1 - $core_x0 - $way_width - 2.0 * $win_width - $ctx_width}]
set update [expr {min($update_channel, $free - $east_channel - $match_min)}]
set match  [expr {$free - $update - $east_channel}]
foreach {label span} [list match $match update $update east $east_channel] {
    if {$span < $channel_min} {
        error [format "%s region %.2f um is under the %.1f um channel rule" $label $span $channel_min]
    }
}

# Windows: two pairs on the south edge, a small gap apart, pins facing the
# update channel
set west_pair [on_site_x [expr {$core_x0 + $way_width + $match}]]
set east_pair [on_site_x [expr {$west_pair + $win_width + $update}]]
for {set win 0} {$win < 4} {incr win} {
    set inst [find_macro fakeram_256x128 u_win$win.u_ram]
    set y [on_track_y [expr {$core_y0 + ($win % 2) * ($win_height + $gap)}]]
    if {$win < 2} {
        place_fixed $inst $west_pair $y MY
    } else {
        place_fixed $inst $east_pair $y R0
    }
}

# Context table: east edge, flush with the north edge, pins facing west
set inst [find_macro fakeram7_2048x39 u_ctx.u_ram]
set ctx_x [on_site_x [expr {$core_x1 - $ctx_width}]]
set ctx_y [on_track_y [expr {$core_y1 - $ctx_height}]]
place_fixed $inst $ctx_x $ctx_y R0

if {[llength [macro_insts]] != 9} {
    error "expected nine macros, found [llength [macro_insts]]"
}

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------

tapcell \
    -distance $tap_distance \
    -tapcell_master $tap_cell \
    -endcap_master $tap_cell \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

# Hard keep-outs over each macro and its halo
foreach inst [macro_insts] {
    set box [$inst getBBox]
    set halo [dbu $macro_halo]
    odb::dbBlockage_create $block \
        [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

place_io

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

report_utilization $build_dir/2_floorplan_util.txt
write_db $build_dir/2_floorplan.odb
