# Picture of a placed or routed database for the run records: cells, macros and pins, without the
# supply and signal wiring that would hide them
read_db $::env(IMAGE_DB)

save_image -width $::env(IMAGE_WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {Blockages/Routing false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  $::env(IMAGE_PNG)
