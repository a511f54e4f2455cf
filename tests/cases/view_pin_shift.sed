# ============================================================================
# view_pin_shift.sed : abstract with pln0_hdr_valid off the west edge
# ============================================================================

# Moves the pin 0.5 um into the block
/^  PIN pln0_hdr_valid$/,/^  END pln0_hdr_valid$/s/RECT  0 \([0-9.]*\) 0\.069 /RECT  0.5 \1 0.569 /
