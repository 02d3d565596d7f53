set build_dir $::env(BANK_GROUP_BUILD)

read_db $build_dir/final.odb

# The signal and supply wiring would hide the cells, so the picture shows cells, macros, pins and
# the clock nets
save_image -width 1000 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Instances/Physical/Fill cell false} \
  $build_dir/final.png
