# ============================================================================
# settings.tcl
# Layout settings of revision 1.6, over those of the 125 MHz grade
# ============================================================================

source [file join [file dirname [info script]] .. grade_125 settings.tcl]

# ----------------------------------------------------------------------------
# Clock plan
# ----------------------------------------------------------------------------

# Each SRAM's test clock pins share its functional clock pins' net
set sram_clock_pins {A_CLK B_CLK A_BIST_CLK B_BIST_CLK}
