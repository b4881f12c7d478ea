# Layout picture

# Read the views and the layout
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Drop the supply wires so that the cells show
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}

# Write the picture
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_OUTPUT)
puts "picture: wrote $::env(PICTURE_OUTPUT)"
