# ============================================================================
# picture.tcl
# Layout picture of a stage from its DEF
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $::env(PICTURE_DEF)

# TopMetal1 straps would cover the rest. A picture that gets marks drawn
# over it names the die as its area, so that its pixels map to the die.
set area [expr {[info exists ::env(PICTURE_AREA)] ? [list -area $::env(PICTURE_AREA)] : {}}]
save_image {*}$area -width 900 -display_option {Layers/TopMetal1 false} $::env(PICTURE_PNG)
