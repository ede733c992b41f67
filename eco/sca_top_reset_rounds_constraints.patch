--- a/flow/sca_top/func.sdc
+++ b/flow/sca_top/func.sdc
@@ -98,11 +98,6 @@
 # Unrelated clocks have no hold relation, from hclk to clk.
 set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
 
-# hresetn also enters a synchronizer of the compute side, which clears the
-# reset handshake while both domains are in reset. Its first stage gets one
-# compute period after the pin's own input delay of 1000 ps.
-set_max_delay 1938 -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk]
-
 # The engine state reaches hclk through synchronizers only, bounded as above.
 set_max_delay 938 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
 
--- a/flow/sca_top/shift.sdc
+++ b/flow/sca_top/shift.sdc
@@ -72,12 +72,6 @@
 # Unrelated clocks have no hold relation, from hclk to clk.
 set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
 
-# hresetn also enters a synchronizer of the compute side, which clears the
-# reset handshake while both domains are in reset. Its first stage gets one
-# compute period of the functional mode (938 ps) after the pin's input delay
-# in this mode (5000 ps), the same wire as the functional bound allows.
-set_max_delay 5938 -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk]
-
 # The engine state reaches hclk through synchronizers only, bounded as above.
 set_max_delay 938 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
 
