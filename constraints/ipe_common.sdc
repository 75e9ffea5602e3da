# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the macros ship a typical view only, so they take twice the cells' derate
foreach macro {fakeram_256x128 fakeram7_256x32} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# board
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# SCAN_EN is set only by the sign-off modes (0 func, 1 shift). the layout flow leaves scan_en
# free so that shift paths are timed there and get hold repair. scan_en has no input delay
# because it is static within a pattern, so its tree is sized for slew only.
if {[info exists ::SCAN_EN]} {
  set_case_analysis $::SCAN_EN [get_ports scan_en]
}

# port budgets count from the mean clock arrival, re-read after the tree is built
source /opt/signoff/sdc.tcl

# core_clk
set core_reference [at_mean_arrival core_clk]

# request and result
set host_inputs [get_ports {req_valid req_key[*] req_tag[*] res_ready}]
set host_outputs [get_ports {req_ready res_valid res_tag[*] res_found res_error res_ptr[*]}]
set_input_delay {*}$core_reference -max 500 $host_inputs
set_input_delay {*}$core_reference -min 0 $host_inputs
set_output_delay {*}$core_reference -max 450 $host_outputs
set_output_delay {*}$core_reference -min 0 $host_outputs

# AXI read master
set axi_inputs [get_ports {axi_arready axi_rvalid axi_rid[*] axi_rdata[*] axi_rresp[*] axi_rlast}]
set axi_outputs [get_ports {axi_arvalid axi_arid[*] axi_araddr[*] axi_arlen[*] axi_arsize[*] axi_arburst[*] axi_rready}]
set_input_delay {*}$core_reference -max 610 $axi_inputs
set_input_delay {*}$core_reference -min 0 $axi_inputs
set_output_delay {*}$core_reference -max 610 $axi_outputs
set_output_delay {*}$core_reference -min 0 $axi_outputs

# scan chains 0 to 14
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                                 scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                                  scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_reference -max $scan_delay $core_scan_inputs
set_input_delay {*}$core_reference -min 0 $core_scan_inputs
set_output_delay {*}$core_reference -max $scan_delay $core_scan_outputs
set_output_delay {*}$core_reference -min 0 $core_scan_outputs

# core_rst_n is asynchronous at the pin and passes a reset synchronizer. The bound keeps the
# pin's wire short, and its hold check is dropped because the synchronizer absorbs any arrival.
set_max_delay 1111 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# ring_clk
set ring_reference [at_mean_arrival ring_clk]

# register ring
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_reference -max 4000 $ring_inputs
set_input_delay {*}$ring_reference -min 0 $ring_inputs
set_output_delay {*}$ring_reference -max 4000 $ring_outputs
set_output_delay {*}$ring_reference -min 0 $ring_outputs

# scan chain 15
set_input_delay {*}$ring_reference -max $scan_delay [get_ports {scan_in[15]}]
set_input_delay {*}$ring_reference -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_reference -max $scan_delay [get_ports {scan_out[15]}]
set_output_delay {*}$ring_reference -min 0 [get_ports {scan_out[15]}]

# ring_rst_n is asynchronous at the pin, as core_rst_n is
set_max_delay 1111 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# crossings between core_clk and ring_clk
set to_core_first [get_cells {u_cdc.u_sync_to_core.meta*}]
set to_ring_first [get_cells {u_cdc.u_sync_to_ring.meta*}]
set apply_copy [get_cells {u_cdc.apply_order* u_cdc.apply_count* u_cdc.apply_desc_* u_cdc.apply_fence_* u_cdc.apply_filter_base* u_cdc.apply_index_base*}]

# the clocks are asynchronous. the apply toggles, the event toggles and each domain's reset state
# enter a two-flop synchronizer, whose first stage is bounded to one core period with no hold check.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks ring_clk] -to $to_core_first
set_false_path -hold -from [get_clocks ring_clk] -to $to_core_first
set_max_delay 1111 -ignore_clock_latency -from [get_clocks core_clk] -to $to_ring_first
set_false_path -hold -from [get_clocks core_clk] -to $to_ring_first

# the staged apply fields are held while the core copies them under the synchronized toggle.
# the same one-period bound lets them settle at least a cycle before the copy clock opens.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks ring_clk] -to $apply_copy
set_false_path -hold -from [get_clocks ring_clk] -to $apply_copy
