# ============================================================================
# scan.tcl : scan chains stitched by placement
# ============================================================================

source flow/common.tcl

read_db $build_dir/3_gpl.odb

set block [ord::get_db_block]

# Gates are cloned before the chains are stitched, so that each chain keeps
# the registers of one gate copy together: cloned at the clock tree stage,
# after stitching, they put 1,770 links between two gate outputs where 409
# had been, and 1,043 hold buffers on them.
lassign [clone_clock_gates $cts_gate_fanout] cloned gate_count clones
puts "scan: $cloned of $gate_count register clock gates cloned into $clones more, at most $cts_gate_fanout registers a gate"

# ----------------------------------------------------------------------------
# Clock domain of each scan flop
# ----------------------------------------------------------------------------

# Walks from a clock pin back through buffers, inverters and clock gates to
# the clock port.
proc clock_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver $pin
                break
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
            continue
        }
        set inputs {}
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal]} {
                lappend inputs $pin
            }
        }
        if {[llength $inputs] != 1} {
            return ""
        }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

set domain_of_net [dict create]
set flops [dict create]
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL"} {
        continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL"} {
        error "scan flop [$inst getName] has no clock"
    }
    set key [$clock_net getName]
    if {![dict exists $domain_of_net $key]} {
        dict set domain_of_net $key [clock_port $clock_net]
    }
    set domain [dict get $domain_of_net $key]
    if {![dict exists $scan_chains $domain]} {
        error "scan flop [$inst getName] is clocked from '$domain', which has no chains"
    }
    dict lappend flops $domain $inst
}

# ----------------------------------------------------------------------------
# Units of placement
# ----------------------------------------------------------------------------

# A synchronizer's first stage is followed on its chain by its own second
# stage, so it never ends a chain and feeds no other register.
proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc second_stage {name} {
    foreach stage $::scan_sync_stages {
        lassign $stage pattern first second
        if {[string match $pattern [string map {\\ {}} $name]]} {
            return [string map [list $first $second] $name]
        }
    }
    return ""
}

proc build_units {insts} {
    set names [dict create]
    foreach inst $insts {
        dict set names [$inst getName] $inst
    }
    set taken [dict create]
    set units {}
    foreach inst $insts {
        set name [$inst getName]
        if {[dict exists $taken $name]} {
            continue
        }
        set members [list $inst]
        set second [second_stage $name]
        if {$second ne ""} {
            if {![dict exists $names $second]} {
                error "synchronizer stage $name has no second stage $second in its domain"
            }
            lappend members [dict get $names $second]
            dict set taken $second 1
        }
        dict set taken $name 1
        lassign [center $inst] x y
        lappend units [list $x $y $members]
    }
    return $units
}

proc unit_flops {units} {
    set total 0
    foreach unit $units {
        incr total [llength [lindex $unit 2]]
    }
    return $total
}

# Splits units sorted by x into parts of nearly equal flop count
proc split_by_x {units parts} {
    set sorted [lsort -integer -index 0 $units]
    set total [unit_flops $sorted]
    set groups {}
    set group {}
    set count 0
    set part 1
    foreach unit $sorted {
        lappend group $unit
        incr count [llength [lindex $unit 2]]
        if {$part < $parts && $count >= round(double($total) * $part / $parts)} {
            lappend groups $group
            set group {}
            incr part
        }
    }
    lappend groups $group
    return $groups
}

# Orders one group as a path that leaves the south edge in its west half
# and comes back to it in its east half, where the scan pins are. Flops
# behind one clock net follow each other, because a link between two clock
# branches pays the clock path's derates in hold and would need a delay.
# Each clock net's flops form a short path of their own, and the paths are
# chained end to nearest end and then improved by 2-opt, so that long
# hookups, each of which hangs on a functional output, are few: on one
# global placement of the flow at 8812711, the banded serpentine that came
# before left 163 hookups over 25 um and up to 163 um, this order 92 and up
# to 153 um, the longest within a clock net, and 15% less wire (43,253
# against 50,758 um).
proc order_group {units} {
    set nets [dict create]
    foreach unit $units {
        set clock [[[lindex $unit 2 0] findITerm CLK] getNet]
        dict lappend nets [$clock getName] $unit
    }
    set clusters {}
    dict for {name members} $nets {
        set members [nearest_path $members]
        set x 0.0
        set y 0.0
        foreach unit $members {
            set x [expr {$x + [lindex $unit 0]}]
            set y [expr {$y + [lindex $unit 1]}]
        }
        set count [llength $members]
        lappend clusters [list [expr {round($x / $count)}] [expr {round($y / $count)}] $members]
    }
    lassign [split_by_x $clusters 2] west east
    set bottom [tcl::mathfunc::min {*}[lmap cluster $clusters {lindex $cluster 1}]]
    set anchors {}
    set halves {}
    foreach half [list $west $east] direction {forward backward} {
        set x 0
        foreach cluster $half {
            incr x [lindex $cluster 0]
        }
        set start [list [expr {$x / max([llength $half], 1)}] $bottom]
        lappend anchors [list $start $start]
        set paths [chain_paths [lmap cluster $half {lindex $cluster 2}] $start]
        if {$direction eq "backward"} {
            set paths [lreverse [lmap path $paths {lreverse $path}]]
        }
        lappend halves $paths
    }
    set seq [two_opt [concat [lrange $anchors 0 0] {*}$halves [lrange $anchors 1 1]]]
    set ordered {}
    foreach path [lrange $seq 1 end-1] {
        lappend ordered {*}$path
    }
    return $ordered
}

# Chains the paths of one half from a start point at its south edge: each
# step takes the path with the end nearest the last flop, entered at that
# end. The east half is chained from its own start and then reversed, so
# that the chain leaves and returns at the south edge where the scan pins
# are.
proc chain_paths {paths start} {
    set chained {}
    set here $start
    while {[llength $paths]} {
        set best 0
        set best_d -1
        set flip 0
        set i 0
        foreach path $paths {
            set d0 [distance [lindex $path 0] $here]
            set d1 [distance [lindex $path end] $here]
            if {$best_d < 0 || min($d0, $d1) < $best_d} {
                set best_d [expr {min($d0, $d1)}]
                set best $i
                set flip [expr {$d1 < $d0}]
            }
            incr i
        }
        set path [lindex $paths $best]
        if {$flip} {
            set path [lreverse $path]
        }
        lappend chained $path
        set here [lindex $path end]
        set paths [lreplace $paths $best $best]
    }

    return $chained
}

# The greedy steps leave long jumps back to paths passed over, and the two
# halves meet where they happen to end. Runs of paths are then reversed,
# each path turned end for end, while that shortens the junctions (2-opt on
# paths). The first and last entries are the start points at the south
# edge and stay in place.
proc two_opt {seq} {
    set count [llength $seq]
    set improved 1
    set sweeps 0
    while {$improved && $sweeps < 30} {
        set improved 0
        incr sweeps
        for {set i 0} {$i < $count - 3} {incr i} {
            set a_end [lindex $seq $i end]
            set b_start [lindex $seq [expr {$i + 1}] 0]
            set ab [distance $a_end $b_start]
            for {set j [expr {$i + 1}]} {$j < $count - 1} {incr j} {
                set c_end [lindex $seq $j end]
                set d_start [lindex $seq [expr {$j + 1}] 0]
                set before [expr {$ab + [distance $c_end $d_start]}]
                set after [expr {[distance $a_end $c_end] + [distance $b_start $d_start]}]
                if {$after < $before} {
                    set run [lrange $seq [expr {$i + 1}] $j]
                    set run [lreverse [lmap path $run {lreverse $path}]]
                    set seq [lreplace $seq [expr {$i + 1}] $j {*}$run]
                    set b_start [lindex $seq [expr {$i + 1}] 0]
                    set ab [distance $a_end $b_start]
                    set improved 1
                }
            }
        }
    }
    return $seq
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Orders the units of one clock net as a path: it starts at the unit
# furthest from the net's centroid and steps to the nearest unit left, then
# takes out crossings by reversing segments (2-opt) while that shortens the
# path. The units of a clock net lie close together, so the path is short
# everywhere except where the net's registers stand apart.
proc nearest_path {units} {
    set count [llength $units]
    if {$count < 3} {
        return $units
    }
    set cx 0.0
    set cy 0.0
    foreach unit $units {
        set cx [expr {$cx + [lindex $unit 0]}]
        set cy [expr {$cy + [lindex $unit 1]}]
    }
    set centroid [list [expr {$cx / $count}] [expr {$cy / $count}]]
    set start 0
    set far -1
    for {set i 0} {$i < $count} {incr i} {
        set d [distance [lindex $units $i] $centroid]
        if {$d > $far} {
            set far $d
            set start $i
        }
    }
    set left [lreplace $units $start $start]
    set path [list [lindex $units $start]]
    while {[llength $left]} {
        set here [lindex $path end]
        set best 0
        set best_d -1
        set i 0
        foreach unit $left {
            set d [distance $unit $here]
            if {$best_d < 0 || $d < $best_d} {
                set best_d $d
                set best $i
            }
            incr i
        }
        lappend path [lindex $left $best]
        set left [lreplace $left $best $best]
    }
    if {$count > $::scan_two_opt_limit} {
        return $path
    }
    set improved 1
    set sweeps 0
    while {$improved && $sweeps < 20} {
        set improved 0
        incr sweeps
        for {set i 0} {$i < $count - 2} {incr i} {
            set a [lindex $path $i]
            set b [lindex $path [expr {$i + 1}]]
            set ab [distance $a $b]
            for {set j [expr {$i + 2}]} {$j < $count - 1} {incr j} {
                set c [lindex $path $j]
                set d [lindex $path [expr {$j + 1}]]
                if {[distance $a $c] + [distance $b $d] < $ab + [distance $c $d]} {
                    set path [concat [lrange $path 0 $i] \
                        [lreverse [lrange $path [expr {$i + 1}] $j]] \
                        [lrange $path [expr {$j + 1}] end]]
                    set b [lindex $path [expr {$i + 1}]]
                    set ab [distance $a $b]
                    set improved 1
                }
            }
        }
    }
    return $path
}

proc port_x {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

set chains [dict create]
dict for {domain indices} $scan_chains {
    if {![dict exists $flops $domain]} {
        error "no scan flop is clocked from $domain"
    }
    set groups [split_by_x [build_units [dict get $flops $domain]] [llength $indices]]

    # West groups take the chains whose pins lie furthest west
    set pins {}
    foreach index $indices {
        lappend pins [list $index [expr {([port_x scan_in\[$index\]] + [port_x scan_out\[$index\]]) / 2}]]
    }
    set pins [lsort -integer -index 1 $pins]

    foreach group $groups pin $pins {
        set index [lindex $pin 0]
        set units [order_group $group]
        if {[port_x scan_in\[$index\]] > [port_x scan_out\[$index\]]} {
            set units [lreverse $units]
        }
        set order {}
        foreach unit $units {
            lappend order {*}[lindex $unit 2]
        }
        dict set chains $index [list $domain $order]
    }
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc output_net {inst} {
    set pin [$inst findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $pin connect $net
    }
    return $net
}

foreach index [lsort -integer [dict keys $chains]] {
    lassign [dict get $chains $index] domain order

    set scan_in [$block findBTerm scan_in\[$index\]]
    set net [$scan_in getNet]
    foreach inst $order {
        set pin [$inst findITerm SI]
        if {[$pin getNet] ne "NULL"} {
            $pin disconnect
        }
        $pin connect $net
        set net [output_net $inst]
    }

    # The RTL ties every scan output low, so each port leaves the tie net
    # for the QN net of the last flop.
    set scan_out [$block findBTerm scan_out\[$index\]]
    set tie_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    if {$tie_net ne "NULL" && ![llength [$tie_net getBTerms]]} {
        set loads 0
        foreach pin [$tie_net getITerms] {
            if {[$pin isInputSignal]} {
                incr loads
            }
        }
        if {!$loads} {
            foreach pin [$tie_net getITerms] {
                odb::dbInst_destroy [$pin getInst]
            }
            odb::dbNet_destroy $tie_net
        }
    }
}

# ----------------------------------------------------------------------------
# Trace and chain file
# ----------------------------------------------------------------------------

# Every chain is walked again from its scan input through the SI pins, and
# must meet its flops in order and end on its scan output.
proc next_flop {net} {
    set found {}
    foreach pin [$net getITerms] {
        if {[[$pin getMTerm] getName] eq "SI"} {
            lappend found [$pin getInst]
        }
    }
    return $found
}

set lengths {}
set all_hops {}
set file [open $build_dir/scan_chains.txt w]
puts $file "# Scan chains of $top, one block per chain, from scan_in to scan_out."
puts $file "# chain INDEX CLOCK SCAN_IN SCAN_OUT LENGTH PARITY"
puts $file "# PARITY is LENGTH mod 2. Every SDFH flop drives its successor from QN, so"
puts $file "# a bit shifted in reaches scan_out after LENGTH clocks, inverted if PARITY"
puts $file "# is 1. Then one line per flop: POSITION INSTANCE INVERSION, where"
puts $file "# POSITION 1 is next to scan_in and INVERSION (POSITION - 1 mod 2) tells"
puts $file "# whether the flop stores the scan_in bit inverted. Names are the netlist's"
puts $file "# escaped identifiers without the backslash."
foreach index [lsort -integer [dict keys $chains]] {
    lassign [dict get $chains $index] domain order
    set net [[$block findBTerm scan_in\[$index\]] getNet]
    set position 0
    foreach inst $order {
        set found [next_flop $net]
        if {[llength $found] != 1 || [lindex $found 0] ne $inst} {
            error "chain $index breaks at position $position"
        }
        set net [[$inst findITerm QN] getNet]
        incr position
    }
    if {[[$block findBTerm scan_out\[$index\]] getNet] ne $net} {
        error "chain $index does not end on scan_out\[$index\]"
    }
    set last [string map {\\ {}} [[lindex $order end] getName]]
    if {[second_stage $last] ne ""} {
        error "chain $index ends on synchronizer stage $last"
    }

    set length [llength $order]
    lappend lengths $length
    puts $file [format "chain %d %s scan_in\[%d\] scan_out\[%d\] %d %d" \
        $index $domain $index $index $length [expr {$length % 2}]]
    set position 0
    foreach inst $order {
        incr position
        puts $file [format "%d %s %d" $position [string map {\\ {}} [$inst getName]] [expr {($position - 1) % 2}]]
    }
    puts $file "end"

    # Wire length of the chain by Manhattan steps between flop centers, and
    # its longest hookups, each of which hangs on a functional output
    set wire 0
    set previous ""
    set hops {}
    foreach inst $order {
        lassign [center $inst] x y
        if {$previous ne ""} {
            lassign $previous px py pname
            set step [expr {abs($x - $px) + abs($y - $py)}]
            set wire [expr {$wire + $step}]
            lappend hops [list $step $pname [$inst getName]]
        }
        set previous [list $x $y [$inst getName]]
    }
    set hops [lsort -integer -decreasing -index 0 $hops]
    set long 0
    foreach hop $hops {
        if {[microns [lindex $hop 0]] > $scan_long_hop} {
            incr long
        }
    }
    lassign [lindex $hops 0] step from to
    puts [format "scan: chain %d %-8s %5d flops, %8.1f um between flops, longest hookup %.1f um (%s to %s), %d over %.0f um" \
        $index $domain $length [microns $wire] [microns $step] $from $to $long $scan_long_hop]
    lappend all_hops {*}$hops
}
close $file
puts [format "scan: %d flops on %d chains, %d to %d a chain" \
    [tcl::mathop::+ {*}$lengths] [llength $lengths] [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths]]

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

write_db $build_dir/3_scan.odb
write_verilog $build_dir/4_scan.v
