# ============================================================================
# cell_list.tcl : derive the approved ASAP7 cell list
# ============================================================================
#
# Usage: tclsh scripts/cell_list.tcl LIBERTY_DIR LEF_DIR OUT_DIR
#
# Writes dont_use.txt (removed cells), dont_use_reasons.txt and
# cell_list.txt (approved cells). Taps, fillers and decaps have no Liberty
# view and are judged by name under the same rules.

if {[llength $argv] != 3} {
    puts stderr "usage: tclsh cell_list.tcl LIBERTY_DIR LEF_DIR OUT_DIR"
    exit 2
}
lassign $argv liberty_dir lef_dir out_dir

proc read_text {path} {
    set channel [open $path rb]
    if {[string match *.gz $path]} {
        zlib push gunzip $channel
    }
    fconfigure $channel -translation auto
    set text [read $channel]
    close $channel
    return $text
}

# Liberty cells
set cells [dict create]

set liberty_files [lsort [glob -nocomplain -directory $liberty_dir asap7sc7p5t_*.lib asap7sc7p5t_*.lib.gz]]
if {![llength $liberty_files]} {
    puts stderr "cell_list: no ASAP7 standard-cell Liberty in $liberty_dir"
    exit 1
}
foreach path $liberty_files {
    set found 0
    foreach {match name} [regexp -all -inline -line {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} [read_text $path]] {
        dict set cells $name liberty
        incr found
    }
    if {!$found} {
        puts stderr "cell_list: no cells read from $path"
        exit 1
    }
}
set liberty_count [dict size $cells]

# Cells without signal pins exist only in the LEF
set lef_files [lsort [glob -nocomplain -directory $lef_dir asap7sc7p5t_28_*_1x_*.lef]]
foreach path $lef_files {
    set name ""
    foreach line [split [read_text $path] \n] {
        if {[regexp {^MACRO\s+(\S+)} $line -> name]} {
            set signal 0
        } elseif {$name ne "" && [regexp {^\s*PIN\s+(\S+)} $line -> pin] && $pin ni {VDD VSS}} {
            set signal 1
        } elseif {$name ne "" && [string trim $line] eq "END $name"} {
            if {!$signal && ![dict exists $cells $name]} {
                dict set cells $name lef
            }
            set name ""
        }
    }
}

# Yield rules
# DFFHQx4 stays approved here. Synthesis leaves it out because it has no
# scan twin, which is a choice of the flow and not a rule of the list.
proc removal_reason {name} {
    if {![regexp {^(.+)_ASAP7_75t_(R|L|SL|SRAM)$} $name -> base flavour]} {
        return "not an ASAP7 standard cell name"
    }
    set drive ""
    regexp {x(\d*p\d+|\d+)[A-Za-z]*$} $base -> drive

    if {[string first p $drive] >= 0} {
        return "fractional drive x$drive"
    }
    if {[regexp {^(AOI|OAI|AO|OA)(333|332|331|33)x} $base -> kind family]} {
        return "$kind$family family"
    }
    if {$flavour eq "SL" && $drive ne "" && $drive < 2} {
        return "SLVT below x2"
    }
    return ""
}

set removed {}
set approved {}
foreach name [lsort [dict keys $cells]] {
    set reason [removal_reason $name]
    if {$reason eq ""} {
        lappend approved $name
    } else {
        lappend removed [format "%-32s %s" $name $reason]
    }
}

# Sanity on the result
if {[llength $approved] == 0 || [llength $removed] == 0} {
    puts stderr "cell_list: rules left [llength $approved] approved and [llength $removed] removed cells"
    exit 1
}
foreach required {BUFx2_ASAP7_75t_R ICGx2_ASAP7_75t_R TAPCELL_ASAP7_75t_R SDFHx1_ASAP7_75t_L} {
    if {$required ni $approved} {
        puts stderr "cell_list: $required is needed by the flow but is off the list"
        exit 1
    }
}

file mkdir $out_dir
set channel [open [file join $out_dir dont_use.txt] w]
foreach line $removed {
    puts $channel [lindex $line 0]
}
close $channel
set channel [open [file join $out_dir dont_use_reasons.txt] w]
puts $channel [join $removed \n]
close $channel
set channel [open [file join $out_dir cell_list.txt] w]
puts $channel [join $approved \n]
close $channel

puts [format "cell_list: %d cells (%d in Liberty), %d removed, %d approved" \
    [dict size $cells] $liberty_count [llength $removed] [llength $approved]]
