# ==============================================================================
# picture.tcl    PNG of a layout stage from its DEF
# ==============================================================================

source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells, macros and pins only; the grid would hide them.
set hidden {Nets/Power Nets/Ground Nets/Signal Nets/Clock Layers/M8 Layers/M9 Layers/V8 Layers/M7 Layers/V7 Layers/M6 Layers/V6 Layers/M5 Layers/V5}
set options {}
foreach control $hidden {
    lappend options -display_option [list $control false]
}
save_image -width 1280 {*}$options $::env(PICTURE_PNG)
