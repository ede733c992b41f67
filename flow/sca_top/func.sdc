# CLOCKS
create_clock -name clk -period 938 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# FUNCTIONAL MODE
# The interface holds scan_en and test_mode low in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# PORT BUDGETS
# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set hclk_outside [at_mean_arrival hclk]

# activation port
set act_inputs [get_ports {act_valid act_phase act_first act_data[*]}]
set_input_delay {*}$clk_outside -max 330 $act_inputs
set_input_delay {*}$clk_outside -min 0 $act_inputs
set_output_delay {*}$clk_outside -max 330 [get_ports act_ready]
set_output_delay {*}$clk_outside -min 0 [get_ports act_ready]

# weight port
set wgt_inputs [get_ports {wgt_valid wgt_first wgt_bank wgt_data[*]}]
set_input_delay {*}$clk_outside -max 515 $wgt_inputs
set_input_delay {*}$clk_outside -min 0 $wgt_inputs
set_output_delay {*}$clk_outside -max 515 [get_ports wgt_ready]
set_output_delay {*}$clk_outside -min 0 [get_ports wgt_ready]

# result port
set res_outputs [get_ports {res_valid res_last res_data[*]}]
set_input_delay {*}$clk_outside -max 420 [get_ports res_ready]
set_input_delay {*}$clk_outside -min 0 [get_ports res_ready]
set_output_delay {*}$clk_outside -max 420 $res_outputs
set_output_delay {*}$clk_outside -min 0 $res_outputs

# register port
# hresetn is released on an hclk edge and is timed like the bus inputs.
set ahb_inputs [get_ports {hresetn ahb_sel ahb_addr[*] ahb_trans[*] ahb_write ahb_size[*] ahb_wdata[*] ahb_ready}]
set ahb_outputs [get_ports {ahb_readyout ahb_resp ahb_rdata[*] irq}]
set_input_delay {*}$hclk_outside -max 1000 $ahb_inputs
set_input_delay {*}$hclk_outside -min 0 $ahb_inputs
set_output_delay {*}$hclk_outside -max 1000 $ahb_outputs
set_output_delay {*}$hclk_outside -min 0 $ahb_outputs

# scan ports
# Chains 0 to 34 shift on clk and chain 35 on hclk. The ports get half of
# their clock's period on either side.
set clk_scan_inputs {}
set clk_scan_outputs {}
for {set chain 0} {$chain < 35} {incr chain} {
  lappend clk_scan_inputs "scan_in\[$chain\]"
  lappend clk_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$clk_outside -max 469 [get_ports $clk_scan_inputs]
set_input_delay {*}$clk_outside -min 0 [get_ports $clk_scan_inputs]
set_output_delay {*}$clk_outside -max 469 [get_ports $clk_scan_outputs]
set_output_delay {*}$clk_outside -min 0 [get_ports $clk_scan_outputs]
set_input_delay {*}$hclk_outside -max 1250 [get_ports {scan_in[35]}]
set_input_delay {*}$hclk_outside -min 0 [get_ports {scan_in[35]}]
set_output_delay {*}$hclk_outside -max 1250 [get_ports {scan_out[35]}]
set_output_delay {*}$hclk_outside -min 0 [get_ports {scan_out[35]}]

# The scan inputs are held low in functional operation, and the shift mode
# times them. The tile chains' inputs cross the die from the south edge.
set_case_analysis 0 [get_ports {scan_in[*]}]

# The scan outputs are sampled only while the chains shift, which the shift
# mode times. Here they keep their hold checks.
set_false_path -setup -to [get_ports {scan_out[*]}]

# CROSSINGS
# clk and hclk are asynchronous. A path from one to the other ends on the first
# stage of a two-flop synchronizer, or on the job configuration copy, which
# clk loads only in a cycle where the synchronized start request holds the
# hclk registers still. One compute period bounds each such path, well inside
# the two synchronizer stages that the request passes.
set_max_delay 938 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]

# Unrelated clocks have no hold relation, from hclk to clk.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# hresetn also enters a synchronizer of the compute side, which clears the
# reset handshake while both domains are in reset. Its first stage gets one
# compute period after the pin's own input delay of 1000 ps.
set_max_delay 1938 -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk]

# The engine state reaches hclk through synchronizers only, bounded as above.
set_max_delay 938 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]

# Unrelated clocks have no hold relation, from clk to hclk.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# RESET
# rst_n is asynchronous and enters the reset synchronizer only, whose first
# stage gets one compute period from the pin.
set_max_delay 938 -ignore_clock_latency -from [get_ports rst_n]

# An asynchronous pin has no hold relation to clk.
set_false_path -hold -from [get_ports rst_n]
