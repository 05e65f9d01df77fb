read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# a small picture for the run records; the supply grid would hide the cells and signal wires
set hidden {Nets/Power Nets/Ground Layers/M8 Layers/M9}
save_image -width 600 {*}[concat {*}[lmap control $hidden {list -display_option [list $control false]}]] \
    $::env(PICTURE_FILE)
