# ============================================================================
# audit_cells.tcl : cell-list and SLVT audit of a netlist
# ============================================================================
#
# Usage: AUDIT_INPUT=FILE [AUDIT_TOP=NAME] [CELL_LIST=FILE] \
#            openroad -no_init -exit scripts/audit_cells.tcl
#
# FILE is a Verilog netlist or an OpenROAD database.

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set input        $::env(AUDIT_INPUT)
set top          [expr {[info exists ::env(AUDIT_TOP)] ? $::env(AUDIT_TOP) : "rdt_tracker"}]
set cell_list    [expr {[info exists ::env(CELL_LIST)] ? $::env(CELL_LIST) : "build/flow/cell_list.txt"}]
set slvt_limit   32.0
set sram_masters {fakeram_256x64 fakeram_256x128 fakeram7_2048x39}

# ----------------------------------------------------------------------------
# Approved list
# ----------------------------------------------------------------------------

set channel [open $cell_list r]
set approved [dict create]
foreach name [split [string trim [read $channel]] \n] {
    dict set approved $name 1
}
close $channel
if {[dict size $approved] < 100} {
    error "audit: $cell_list holds only [dict size $approved] cells"
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

if {[string match *.odb $input]} {
    read_db $input
} else {
    # Every flavour's LEF is read, so that an off-list cell links and is
    # reported by name instead of stopping the read.
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach flavour {R L SL SRAM} {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach macro $sram_masters {
        read_lef $platform_dir/lef/$macro.lef
    }
    read_verilog $input
    link_design $top
}

# ----------------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------------

set counts   [dict create]
set off_list [dict create]
set total    0
set logic    0
set slvt     0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    dict incr counts $master
    incr total
    if {[[$inst getMaster] isBlock]} {
        if {$master ni $sram_masters} {
            dict incr off_list $master
        }
        continue
    }
    if {![dict exists $approved $master]} {
        dict incr off_list $master
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        continue
    }
    incr logic
    if {[string match *_ASAP7_75t_SL $master]} {
        incr slvt
    }
}

if {!$total} {
    error "audit: $input has no instances"
}
set share [expr {$logic ? 100.0 * $slvt / $logic : 0.0}]

puts [format "audit: %s" $input]
puts [format "  %-34s %8s" master instances]
foreach master [lsort [dict keys $counts]] {
    set mark [expr {[dict exists $off_list $master] ? "  OFF LIST" : ""}]
    puts [format "  %-34s %8d%s" $master [dict get $counts $master] $mark]
}
puts [format "  instances                          %8d" $total]
puts [format "  logic instances (no tap or fill)   %8d" $logic]
puts [format "  SLVT share of logic instances      %7.2f%% (limit %.0f%%)" $share $slvt_limit]

set failed 0
if {[dict size $off_list]} {
    set names {}
    dict for {master count} $off_list {
        lappend names "$master ($count)"
    }
    puts "AUDIT FAIL: off-list masters: [join $names {, }]"
    set failed 1
}
if {$share > $slvt_limit} {
    puts [format "AUDIT FAIL: SLVT share %.2f%% exceeds %.0f%%" $share $slvt_limit]
    set failed 1
}
if {$failed} {
    exit 1
}
puts "AUDIT PASS"
