# Scan flops

source flow/settings.tcl
source flow/common.tcl

open_stage floorplan
set block [ord::get_db_block]

# Replace every flop by its scan twin
# This must run before the power grid, since scan_replace fails on this kit
# once the grid exists. The chains are stitched by location after placement,
# so scan_in and scan_out stay as the RTL left them.
set_dft_config -max_chains 8 -clock_mixing clock_mix
scan_replace

# Count flops and scan flops
set flops 0
set scan_flops 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $name]} {
    incr scan_flops
  } elseif {[string match sg13g2_df* $name]} {
    incr flops
  }
}
puts "Scan flops: $scan_flops, other flops: $flops"
if {$flops > 0} {
  error "$flops flops have no scan twin"
}

save_stage scan
