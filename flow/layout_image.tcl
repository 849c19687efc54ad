# Layout picture

read_db $::env(DB_IN)

# Write about 1,000 pixels across, showing cells, pins and the M4 and M5
# layers without the row rails
save_image -width 1000 \
  -display_option {Layers/M1 false} \
  -display_option {Layers/M2 false} \
  -display_option {Layers/M3 false} \
  $::env(IMAGE)
puts "image: wrote $::env(IMAGE)"
