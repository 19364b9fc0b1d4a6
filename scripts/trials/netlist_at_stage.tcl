# Netlist and placement-estimate parasitics of a stage database (typical
# corner), for scripts/trials/power_at_stage.sh
source flow/settings.tcl
source flow/common.tcl
define_corners typ
set ::session_corners typ
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}
read_db $::env(ODB)
set_wire_parasitics
estimate_parasitics -placement -spef_file $::env(OUT)/netlist.spef
write_verilog $::env(OUT)/netlist.v
