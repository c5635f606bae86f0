# ============================================================================
# picture.tcl
# Layout picture of a stage from its DEF
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $::env(PICTURE_DEF)

# Cells and macros only; the rails and straps would cover them
set hidden {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    lappend hidden -display_option [list Layers/$layer false]
}
save_image -width 800 {*}$hidden $::env(PICTURE_PNG)
