# ============================================================================
# routed.tcl : shared steps of the routing, ECO and final stages
# ============================================================================

proc read_file {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

# The router stops on any overflow. The congested database is kept for the
# congestion viewer before the stage fails.
proc global_route_checked {report failed} {
    if {[catch {global_route -congestion_report_file $report -verbose} message]} {
        write_db $failed
        error "global route did not converge: $message"
    }
}

# ASAP7's technology LEF states no antenna rule, so repair runs only when
# the checker finds a violation.
proc repair_antennas_checked {rounds} {
    set violations [check_antennas]
    puts "antennas: $violations violating nets"
    if {$violations} {
        repair_antennas -iterations $rounds
        puts "antennas: [check_antennas] violating nets after repair"
    }
}

proc fill_masters {} {
    set removed [read_dont_use]
    set masters {}
    foreach cell $::fill_cells {
        if {$cell ni $removed} {
            lappend masters $cell
        }
    }
    return $masters
}

# The three-site filler is a tap cell to the tools, so remove_fillers keeps
# it and a later fill would stack another on it.
proc remove_fill {} {
    remove_fillers
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match TAPCELL_WITH_FILLER* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
        }
    }
}

proc count_drc_markers {report} {
    if {![file exists $report]} {
        return 0
    }
    return [regexp -all -line {^\s*violation type:} [read_file $report]]
}

# One extraction, read into each corner by name so that the fast corner
# does not keep the slow corner's annotation.
proc extract_corners {spef} {
    if {![info exists ::process_corner]} {
        define_process_corner -ext_model_index 0 X
        set ::process_corner X
    }
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $spef
    foreach corner $::corners {
        read_spef -corner $corner $spef
    }
}

# Nets on the pins of every cell that was added, resized or moved since the
# snapshot, so their wires can be destroyed and routed again.
proc placement_snapshot {} {
    set snapshot [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set snapshot [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $snapshot
}

proc restore_orientations {snapshot} {
    set restored 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $snapshot $name]} {
            continue
        }
        lassign [dict get $snapshot $name] master location orient
        if {[$inst getLocation] eq $location && [$inst getOrient] ne $orient} {
            $inst setOrient $orient
            $inst setLocation {*}$location
            incr restored
        }
    }
    puts "eco: $restored cells back in their routed orientation"
    return $restored
}

proc changed_nets {snapshot} {
    set nets [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        set name [$inst getName]
        if {[dict exists $snapshot $name] && [dict get $snapshot $name] eq $state} {
            continue
        }
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] $net
            }
        }
    }
    return [dict values $nets]
}
