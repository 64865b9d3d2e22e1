# Kept setup beyond the layout

# Ask for more setup through every changed cell than any path of the tile has
set recover_keep_ps 500.0
puts "recover: test edit asks for $recover_keep_ps ps of setup through the changed cells"
