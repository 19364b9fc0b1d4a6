# Functional mode

# BIST engine idle
# In functional use no BIST run is in progress, so the engine's active and
# enable registers hold 0 and the memories' functional ports are timed alone.
set_case_analysis 0 [get_pins u_mbist.bist_active_reg/Q]
set_case_analysis 0 [get_pins u_mbist.bist_enable_reg/Q]
