# Layout picture

source flow/settings.tcl

read_db $flow_dir/$::env(STAGE).odb

# Draw cells, macros and pins without the rails and straps
save_image -resolution $::env(RESOLUTION) \
  -display_option {Layers/Metal1 false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $flow_dir/$::env(STAGE).png
