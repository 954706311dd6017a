# stq functional mode, in ps and fF
set scan_input_delay 530
set scan_output_delay 470

# Clocks
create_clock -name clk -period 1176 [get_ports clk]
create_clock -name aclk -period 2352 [get_ports aclk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -setup 70 [get_clocks aclk]
set_clock_uncertainty -hold 8 [get_clocks {clk aclk}]

# Test inputs
# scan_mode only selects the raw resets for test, so it is 0 in this mode.
set_case_analysis 0 [get_ports scan_mode]
# The shift paths are repaired for hold in the shift mode's own view, and the enable net is buffered by its own
# tree, so scan_en is 0 here for the flow as for sign-off.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The register file has a typical view only, so it takes twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_32x46]

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival aclk]

# Load ports, west edge
set load_inputs [get_ports {ld*_req_valid ld*_req_addr* ld*_req_mask* ld*_req_seq* ld*_rsp_ready}]
set load_outputs [get_ports {ld*_req_ready ld*_rsp_valid ld*_rsp_seq* ld*_rsp_status* ld*_rsp_data* ld*_rsp_perr}]
set_input_delay {*}$core -max 530 $load_inputs
set_input_delay {*}$core -min 0 $load_inputs
set_output_delay {*}$core -max 470 $load_outputs
set_output_delay {*}$core -min 0 $load_outputs

# Store ports and drain, south edge
set store_inputs [get_ports {st*_req_valid st*_req_addr* st*_req_mask* st*_req_data* st*_req_seq* st*_rsp_ready dr_ready}]
set store_outputs [get_ports {st*_req_ready st*_rsp_valid st*_rsp_seq* st*_rsp_status* dr_valid dr_addr* dr_mask* dr_data* dr_perr}]
set_input_delay {*}$core -max 530 $store_inputs
set_input_delay {*}$core -min 0 $store_inputs
set_output_delay {*}$core -max 470 $store_outputs
set_output_delay {*}$core -min 0 $store_outputs

# Commit, flush and dispatch credits, north edge
set core_control [get_ports {rob_cmt_valid* rob_cmt_seq0* rob_cmt_seq1* rob_flush_valid rob_flush_seq* disp_take* disp_return*}]
set_input_delay {*}$core -max 650 $core_control
set_input_delay {*}$core -min 0 $core_control
set_output_delay {*}$core -max 470 [get_ports disp_credits*]
set_output_delay {*}$core -min 0 [get_ports disp_credits*]

# Resets and test controls, north edge
set_input_delay {*}$core -max 530 [get_ports {rst_n scan_en scan_mode}]
set_input_delay {*}$core -min 0 [get_ports {rst_n scan_en scan_mode}]
set_input_delay {*}$axi -max 530 [get_ports aresetn]
set_input_delay {*}$axi -min 0 [get_ports aresetn]

# Register slice, north edge, on aclk
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rresp* s_axi_rdata*}]
set_input_delay {*}$axi -max 1180 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 1180 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# Asynchronous resets
# Both resets clear the first flop of their two-flop reset synchronizers in each clock asynchronously and are
# released only through them, so their paths get a bound of one core period in place of setup, and no hold or
# removal check.
set_max_delay 1176 -ignore_clock_latency -from [get_ports {rst_n aresetn}]
set_false_path -hold -from [get_ports {rst_n aresetn}]

# Crossing between clk and aclk
# The register slice crosses by a toggle request and acknowledge through two-flop synchronizers, with address, data
# and read value held stable until the far side has seen the toggle. A toggle takes at least one period of the
# receiving clock to pass its synchronizer, so the held buses are bounded by one core period, the shorter of the two.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks aclk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks aclk] -to [get_clocks clk]
# The two clocks have no phase relation, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks clk] -to [get_clocks aclk]
set_false_path -hold -from [get_clocks aclk] -to [get_clocks clk]
