# Simulation models of the kit's cells from their Liberty functions
yosys read_liberty -ignore_miss_func $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
yosys delete sg13g2_slgcp_1 sg13g2_mux2_2 sg13g2_lgcp_1
yosys write_verilog -noattr $::env(CELL_MODELS)
