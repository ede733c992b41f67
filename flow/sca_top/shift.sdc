# CLOCKS
# The tester shifts both domains at 100 MHz, from unrelated sources.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# SHIFT MODE
# scan_en is high through the whole shift, so every flop takes its scan input
# and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# test_mode holds the reset synchronizer in bypass, so that rst_n acts on the
# compute domain straight from the pin.
set_case_analysis 1 [get_ports test_mode]

# The tester holds rst_n high while the chains shift. Otherwise it would reach
# the ready and valid outputs through the bypass in the same cycle.
set_case_analysis 1 [get_ports rst_n]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they carry 10% at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT DELAYS
# The tester drives and samples every port on the clock of its domain, with
# half of the period on either side.
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set hclk_outside [at_mean_arrival hclk]

# compute domain
set clk_scan_inputs {}
set clk_scan_outputs {}
for {set chain 0} {$chain < 35} {incr chain} {
  lappend clk_scan_inputs "scan_in\[$chain\]"
  lappend clk_scan_outputs "scan_out\[$chain\]"
}
set clk_inputs [get_ports [concat {act_valid act_phase act_first act_data[*]} \
  {wgt_valid wgt_first wgt_bank wgt_data[*] res_ready} $clk_scan_inputs]]
set clk_outputs [get_ports [concat {act_ready wgt_ready res_valid res_last res_data[*]} $clk_scan_outputs]]
set_input_delay {*}$clk_outside -max 5000 $clk_inputs
set_input_delay {*}$clk_outside -min 0 $clk_inputs
set_output_delay {*}$clk_outside -max 5000 $clk_outputs
set_output_delay {*}$clk_outside -min 0 $clk_outputs

# register domain
set hclk_inputs [get_ports {hresetn ahb_sel ahb_addr[*] ahb_trans[*] ahb_write ahb_size[*] ahb_wdata[*] ahb_ready scan_in[35]}]
set hclk_outputs [get_ports {ahb_readyout ahb_resp ahb_rdata[*] irq scan_out[35]}]
set_input_delay {*}$hclk_outside -max 5000 $hclk_inputs
set_input_delay {*}$hclk_outside -min 0 $hclk_inputs
set_output_delay {*}$hclk_outside -max 5000 $hclk_outputs
set_output_delay {*}$hclk_outside -min 0 $hclk_outputs

# CROSSINGS
# The functional crossings keep the bound of the functional mode, one compute
# period into the first synchronizer stage or the configuration copy.
set_max_delay 938 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]

# Unrelated clocks have no hold relation, from hclk to clk.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# hresetn also enters a synchronizer of the compute side, which clears the
# reset handshake while both domains are in reset. Its first stage gets one
# compute period of the functional mode (938 ps) after the pin's input delay
# in this mode (5000 ps), the same wire as the functional bound allows.
set_max_delay 5938 -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk]

# The engine state reaches hclk through synchronizers only, bounded as above.
set_max_delay 938 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]

# Unrelated clocks have no hold relation, from clk to hclk.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
