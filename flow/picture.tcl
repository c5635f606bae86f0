# ============================================================================
# picture.tcl
# Layout picture of a stage from its DEF
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $::env(PICTURE_DEF)

# TopMetal1 straps would cover the rest
save_image -width 900 -display_option {Layers/TopMetal1 false} $::env(PICTURE_PNG)
