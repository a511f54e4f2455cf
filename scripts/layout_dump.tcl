# ============================================================================
# layout_dump.tcl : boxes of a database for the layout picture
# ============================================================================
# Environment: DUMP_ODB (input database), DUMP_OUT (text file)

read_db $::env(DUMP_ODB)
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set out [open $::env(DUMP_OUT) w]

proc box_um {box scale} {
    return [format "%.3f %.3f %.3f %.3f" \
        [expr {[$box xMin] / double($scale)}] [expr {[$box yMin] / double($scale)}] \
        [expr {[$box xMax] / double($scale)}] [expr {[$box yMax] / double($scale)}]]
}

# Outline
puts $out "die [box_um [$block getDieArea] $scale]"

# Instances by kind
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set kind tap
    } elseif {[string match "ICG*" $name]} {
        set kind gate
    } elseif {[string match "SDF*" $name] || [string match "DFF*" $name]} {
        set kind flop
    } elseif {[string match "FILL*" $name] || [string match "DECAP*" $name]} {
        continue
    } elseif {[string match "BUF*" $name] || [string match "INV*" $name] || [string match "CKINV*" $name]} {
        set kind buffer
    } else {
        set kind logic
    }
    puts $out "$kind [box_um [$inst getBBox] $scale] [$inst getName]"
}

# Pins
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            puts $out "pin [box_um $box $scale] [$bterm getName]"
        }
    }
}
close $out
