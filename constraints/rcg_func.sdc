set core_period 943
set port_max_skew 20

# core_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# cfg_clk
# The SoC divides core_clk by two with rising edges aligned, so cfg_clk is a
# generated clock and paths between the two are timed over one core period.
create_generated_clock -name cfg_clk -source [get_ports core_clk] -divide_by 2 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# Add the skew allowed between the core_clk and cfg_clk ports, which the SoC's
# divider and routing introduce outside the block.
set_clock_uncertainty -setup [expr {30 + $port_max_skew}] -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_clock_uncertainty -setup [expr {30 + $port_max_skew}] -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_clock_uncertainty -hold [expr {8 + $port_max_skew}] -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_clock_uncertainty -hold [expr {8 + $port_max_skew}] -from [get_clocks cfg_clk] -to [get_clocks core_clk]

# rdr_clk
create_clock -name rdr_clk -period 2500 [get_ports rdr_clk]
set_clock_uncertainty -setup 30 [get_clocks rdr_clk]
set_clock_uncertainty -hold 8 [get_clocks rdr_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# functional mode
# test_mode bypasses the reset synchronizers and opens every clock gate, and
# scan_en selects the shift path. Both are held low in this mode.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 5 [all_outputs]
set_load 5 [all_inputs]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has a typical view only, so it gets twice the cell derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

source /opt/signoff/sdc.tcl

# detection stream
set rdr_outside [at_mean_arrival rdr_clk]
set det_inputs [get_ports {det_valid det_data[*]}]
set det_outputs [get_ports det_ready]
set_input_delay {*}$rdr_outside -max 1000 $det_inputs
set_input_delay {*}$rdr_outside -min 0 $det_inputs
set_output_delay {*}$rdr_outside -max 1000 $det_outputs
set_output_delay {*}$rdr_outside -min 0 $det_outputs

# crop stream
set core_outside [at_mean_arrival core_clk]
set crop_inputs [get_ports crop_tready]
set crop_outputs [get_ports {crop_tvalid crop_tdata[*] crop_tlast crop_tuser[*]}]
set_input_delay {*}$core_outside -max 380 $crop_inputs
set_input_delay {*}$core_outside -min 0 $crop_inputs
set_output_delay {*}$core_outside -max 380 $crop_outputs
set_output_delay {*}$core_outside -min 0 $crop_outputs

# axi4 read master
set axi_inputs [get_ports {m_axi_arready m_axi_rvalid m_axi_rdata[*] m_axi_rresp[*] m_axi_rlast}]
set axi_outputs [get_ports {m_axi_arvalid m_axi_araddr[*] m_axi_arlen[*] m_axi_rready}]
set_input_delay {*}$core_outside -max 520 $axi_inputs
set_input_delay {*}$core_outside -min 0 $axi_inputs
set_output_delay {*}$core_outside -max 520 $axi_outputs
set_output_delay {*}$core_outside -min 0 $axi_outputs

# axi4-lite slave and interrupt
set cfg_outside [at_mean_arrival cfg_clk]
set axil_inputs [get_ports {s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*] s_axil_wstrb[*]
  s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*] s_axil_arready
  s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*] irq}]
set_input_delay {*}$cfg_outside -max 940 $axil_inputs
set_input_delay {*}$cfg_outside -min 0 $axil_inputs
set_output_delay {*}$cfg_outside -max 940 $axil_outputs
set_output_delay {*}$cfg_outside -min 0 $axil_outputs

# scan ports
# The chains are idle in this mode; their ports get the shift mode's budget
# against core_clk so that every endpoint stays constrained.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core_outside -max 400 $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_output_delay {*}$core_outside -max 400 $scan_outputs
set_output_delay {*}$core_outside -min 0 $scan_outputs

# resets
# Each reset gets a zero input delay in its own domain only so that it counts
# as constrained. The bound below replaces the setup check.
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$cfg_outside 0 [get_ports cfg_rst_n]
set_input_delay {*}$rdr_outside 0 [get_ports rdr_rst_n]
set reset_ports [get_ports {core_rst_n cfg_rst_n rdr_rst_n}]
# Resets are asserted asynchronously, so their paths to the synchronizers
# and to the registers behind them are bounded to one core period.
set_max_delay $core_period -ignore_clock_latency -from $reset_ports -to [all_registers]
set_false_path -hold -from $reset_ports -to [all_registers]

# ingress fifo crossing
# The Gray pointers and the FIFO words are the only paths between rdr_clk and
# core_clk, each read through a synchronizer or after one, so they are bounded
# to one core period in both directions.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks rdr_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rdr_clk]
set_false_path -hold -from [get_clocks rdr_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rdr_clk]
