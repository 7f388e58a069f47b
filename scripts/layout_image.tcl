set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
set build [file normalize $::env(BUILD_DIR)]
file mkdir $build/images

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $build/$stage.def

# whole block, without the supply mesh that hides the cells
save_image -resolution 0.2 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $build/images/$stage.png

# placement density
save_image -resolution 0.2 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Heat\ Maps/Placement\ Density true} \
    $build/images/${stage}_density.png
