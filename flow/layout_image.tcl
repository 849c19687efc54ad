# Layout picture

read_db $::env(DB_IN)

# Write about 1,000 pixels across unless told otherwise, showing cells, pins
# and the M4 and M5 layers without the row rails
set width 1000
if {[info exists ::env(IMAGE_WIDTH)]} {
  set width $::env(IMAGE_WIDTH)
}
save_image -width $width \
  -display_option {Layers/M1 false} \
  -display_option {Layers/M2 false} \
  -display_option {Layers/M3 false} \
  $::env(IMAGE)
puts "image: wrote $::env(IMAGE)"
