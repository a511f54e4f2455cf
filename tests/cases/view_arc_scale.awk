# ============================================================================
# view_arc_scale.awk : timing model with one output arc scaled
# ============================================================================
#
# Usage: awk -v pin=dma_plc_valid -v factor=1.1 -f tests/cases/view_arc_scale.awk MODEL > BAD_MODEL
BEGIN {
    if (pin == "") pin = "dma_plc_valid"
    if (factor == "") factor = 1.1
}

$0 ~ "pin\\(\"" pin "\"\\)" {
    inside = 1
}

inside && /cell_(rise|fall)\(/ {
    delay = 1
}

inside && delay && /values\(/ {
    match($0, /"[^"]*"/)
    count = split(substr($0, RSTART + 1, RLENGTH - 2), numbers, ",")
    scaled = ""
    for (i = 1; i <= count; i++) {
        scaled = scaled (i > 1 ? "," : "") sprintf("%.5f", numbers[i] * factor)
    }
    $0 = substr($0, 1, RSTART) scaled substr($0, RSTART + RLENGTH - 1)
    delay = 0
}

inside && /^    }/ {
    inside = 0
}

{
    print
}
