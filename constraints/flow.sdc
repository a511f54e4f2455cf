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

# In test mode the reset ports drive the synchronized resets and the port
# gating directly. Those paths exist only in shift, where they have a whole
# shift period, and the ports' functional paths end at the synchronizers.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}]

# Implementation fanout limit
set_max_fanout 24 [current_design]

# The shift SDC times the reset ports against their clocks at the ports'
# minimum input delay, so the flow keeps their hold paths to be repaired.
unset_path_exceptions -hold -from [get_ports {core_rst_n cfg_rst_n}]
