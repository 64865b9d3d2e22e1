# Layout picture

# Read the kit's views and a stage's DEF, then draw the die without the
# supply straps, which would hide the cells
foreach lef [concat $::env(KIT_TECH_LEF) $::env(KIT_CELL_LEFS)] { read_lef $lef }
read_def $::env(IMAGE_DEF)
save_image -width $::env(IMAGE_WIDTH) \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(IMAGE_FILE)
puts "image: wrote $::env(IMAGE_FILE)"
