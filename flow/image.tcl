# Layout picture

source flow/settings.tcl

read_db $flow_dir/$::env(STAGE).odb
save_image -resolution $::env(RESOLUTION) $flow_dir/$::env(STAGE).png
