# ============================================================================
# flow.sdc : implementation constraints, test inputs free
# ============================================================================

source constraints/func.sdc

# Leave the test inputs free so that repair also sees the scan shift paths,
# which the functional case analysis would hide from hold repair.
unset_case_analysis [get_ports {scan_en test_mode}]

# Test mode holds still within each mode, so its paths are bounded at one
# shift period instead of being timed against a core_clk cycle.
set_max_delay 10000 -ignore_clock_latency -from [get_ports test_mode]

# In test mode the reset ports reach the port gating directly. That path
# exists only in shift, where it has a whole shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}] -to [all_outputs]

# Implementation fanout limit
set_max_fanout 24 [current_design]
