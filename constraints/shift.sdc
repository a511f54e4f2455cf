# ============================================================================
# shift.sdc : scan shift mode constraints, ps and fF
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name cfg_clk  -period 10000 [get_ports cfg_clk]

set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are typical only, so their arcs take 10% each way.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_2048x39}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift selects the scan input of every scan flop
set_case_analysis 1 [get_ports scan_en]
# Test mode opens every clock gate and drives the resets from their ports
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# core_clk: every core port at 30% of the shift period
# ----------------------------------------------------------------------------

set core_edge [at_mean_arrival core_clk]

set core_inputs [get_ports {
    pln0_hdr_valid pln0_hdr_data[*] pln1_hdr_valid pln1_hdr_data[*]
    dma_plc_ready
    sch_rd_valid sch_rd_desc[*] sch_req_ready sch_cpl_ready sch_rtx_ready
    scan_en test_mode
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
    core_rst_n
}]
set core_outputs [get_ports {
    pln0_hdr_ready pln1_hdr_ready
    dma_plc_valid dma_plc_desc[*]
    sch_rd_ready sch_req_valid sch_req_hdr[*]
    sch_cpl_valid sch_cpl_data[*] sch_rtx_valid sch_rtx_data[*]
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
}]
set_input_delay  {*}$core_edge -max 3000 $core_inputs
set_input_delay  {*}$core_edge -min 0    $core_inputs
set_output_delay {*}$core_edge -max 3000 $core_outputs
set_output_delay {*}$core_edge -min 0    $core_outputs

# ----------------------------------------------------------------------------
# cfg_clk: register port at 30% of the shift period
# ----------------------------------------------------------------------------

set cfg_edge [at_mean_arrival cfg_clk]

# Chain 7 holds the cfg_clk registers
set register_inputs  [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] cfg_rst_n scan_in[7]}]
set register_outputs [get_ports {reg_ack reg_rdata[*] scan_out[7]}]
set_input_delay  {*}$cfg_edge -max 3000 $register_inputs
set_input_delay  {*}$cfg_edge -min 0    $register_inputs
set_output_delay {*}$cfg_edge -max 3000 $register_outputs
set_output_delay {*}$cfg_edge -min 0    $register_outputs

# ----------------------------------------------------------------------------
# Crossings between core_clk and cfg_clk
# ----------------------------------------------------------------------------

# The tester runs the two clocks from separate sources, so a crossing is
# bounded at one shift period instead of timed.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
# The clocks are asynchronous, so a crossing has no hold relation
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
# Crossings into the core domain, as above
set_max_delay 10000 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# The clocks are asynchronous, so a crossing has no hold relation
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
