read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(SRAM_LEFS)] {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# The supply grid, the fillers and the cells' own metal are hidden, so that
# the macros and the signal wires show.
save_image -width $::env(IMAGE_WIDTH) \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option [list "Instances/Physical/Fill cell" false] \
    -display_option {Layers/M1 false} \
    -display_option {Layers/V1 false} \
    $::env(IMAGE_FILE)
