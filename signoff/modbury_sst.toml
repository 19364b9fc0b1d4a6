include = "signoff/modbury_sst.limits.toml"
design = "design.json"
# A flat block of 110,000 instances and 12 memories: each tool gets twelve
# times its usual time. The RTL proof takes about 500 s alone, but in a whole
# run it shares the machine with DRC, LVS, gate simulation and the mutants.
# At four times, in eco_eighth's make run, the proof on the plain reading of
# the RTL was still going 58 minutes in when the check moved to an optimised
# reading (rtl/read_slang-optimised in its folder), whose merged BIST
# registers have no partner (168), and rtl failed; alone, on the same build,
# it passed in 519 s. The time-out is inferred from those folder times.
patience = 12

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/common.sdc", "constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/common.sdc", "constraints/mbist.sdc"]

# Memories from the kit
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Crossings from desp_clk into clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.write_pointer_gray*", "u_ingress.link_request*"]
to = ["u_ingress.u_sync_write_pointer.stage1*", "u_ingress.u_sync_request.stage1*"]
reason = "Gray-coded FIFO write pointer and the link reset request, each through two flops on clk"

[[crossing]]
scheme = "qualified"
from = ["u_ingress.g_entry*"]
reason = "FIFO words are read on clk only once the synchronized write pointer shows them written, and they are held until the read pointer passes them"

# Crossings from clk into desp_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.read_pointer_gray*", "u_ingress.read_pointer[3]", "u_ingress.acknowledge"]
to = ["u_ingress.u_sync_read_pointer.stage1*", "u_ingress.u_sync_acknowledge.stage1"]
reason = "Gray-coded FIFO read pointer (its top bit is shared with the binary pointer) and the link reset acknowledge, each through two flops on desp_clk"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "desp_rst_n"]
modes = ["func", "mbist"]
reason = "outside pins, asserted at any time and released through reset_sync in each clock domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "desp_rst_n"]
modes = ["shift"]
reason = "in test mode the reset synchronizers pass the pins straight through, and the tester holds them released during shift"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops before the power grid, and the eight chains are stitched by location after placement"

# Power on the sustained acquisition run with the bus toggling, over three
# whole blocks (the start of block 2 to the start of block 5); supply taps on
# the east-west centreline
[power]
workload = "test=acquisition"
from_ns = "power_window_start_ns"
to_ns = "power_window_end_ns"
sources.VDD = [["TopMetal1", 266.04, 986.58], ["TopMetal1", 816.12, 986.58], ["TopMetal1", 1366.20, 986.58], ["TopMetal1", 1916.28, 986.58], ["TopMetal1", 2466.36, 986.58]]
sources.VSS = [["TopMetal1", 284.04, 986.58], ["TopMetal1", 834.12, 986.58], ["TopMetal1", 1384.20, 986.58], ["TopMetal1", 1934.28, 986.58], ["TopMetal1", 2484.36, 986.58]]
