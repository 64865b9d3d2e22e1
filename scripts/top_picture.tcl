# Top level picture

# Read the kit's views, the tile's abstract and a stage's DEF
foreach lef [concat $::env(KIT_TECH_LEF) $::env(KIT_CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
read_def $::env(IMAGE_DEF)

# Draw the cells, tiles and blockages without the supply grid
save_image -width $::env(IMAGE_WIDTH) \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/* false} \
    $::env(IMAGE_FILE)
puts "image: wrote $::env(IMAGE_FILE)"
