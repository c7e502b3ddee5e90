diff --git a/constraints/gmp_fast_func.sdc b/constraints/gmp_fast_func.sdc
index ea1dc17..dd971d7 100644
--- a/constraints/gmp_fast_func.sdc
+++ b/constraints/gmp_fast_func.sdc
@@ -50,14 +50,17 @@ set cfg_outputs [get_ports {cfg_ack cfg_rdata*}]
 set_output_delay {*}$cfg_outside -max 2250 $cfg_outputs
 set_output_delay {*}$cfg_outside -min 0 $cfg_outputs
 
-# resets, cfg_rst_n with the budget of the register port
-set_input_delay {*}$cfg_outside -max 2250 [get_ports cfg_rst_n]
-set_input_delay {*}$cfg_outside -min 0 [get_ports cfg_rst_n]
+# resets
 # core_rst_n is asynchronous and enters a two-flop synchronizer, so it is bounded by one
 # period from the pin instead of being timed to an edge
 set_max_delay 833 -ignore_clock_latency -from [get_ports core_rst_n]
 # no hold check on the asynchronous reset, which the synchronizer samples
 set_false_path -hold -from [get_ports core_rst_n]
+# cfg_rst_n is asynchronous too and enters its own synchronizer on cfg_clk, so it is
+# bounded by one cfg_clk period from the pin
+set_max_delay 5000 -ignore_clock_latency -from [get_ports cfg_rst_n]
+# no hold check on cfg_rst_n, for the same reason
+set_false_path -hold -from [get_ports cfg_rst_n]
 
 # test ports
 set test_inputs [get_ports {scan_en test_mode scan_in*}]
diff --git a/constraints/gmp_func.sdc b/constraints/gmp_func.sdc
index dc24ac1..be18609 100644
--- a/constraints/gmp_func.sdc
+++ b/constraints/gmp_func.sdc
@@ -50,14 +50,17 @@ set cfg_outputs [get_ports {cfg_ack cfg_rdata*}]
 set_output_delay {*}$cfg_outside -max 2250 $cfg_outputs
 set_output_delay {*}$cfg_outside -min 0 $cfg_outputs
 
-# resets, cfg_rst_n with the budget of the register port
-set_input_delay {*}$cfg_outside -max 2250 [get_ports cfg_rst_n]
-set_input_delay {*}$cfg_outside -min 0 [get_ports cfg_rst_n]
+# resets
 # core_rst_n is asynchronous and enters a two-flop synchronizer, so it is bounded by one
 # period from the pin instead of being timed to an edge
 set_max_delay 943 -ignore_clock_latency -from [get_ports core_rst_n]
 # no hold check on the asynchronous reset, which the synchronizer samples
 set_false_path -hold -from [get_ports core_rst_n]
+# cfg_rst_n is asynchronous too and enters its own synchronizer on cfg_clk, so it is
+# bounded by one cfg_clk period from the pin
+set_max_delay 5000 -ignore_clock_latency -from [get_ports cfg_rst_n]
+# no hold check on cfg_rst_n, for the same reason
+set_false_path -hold -from [get_ports cfg_rst_n]
 
 # test ports
 set test_inputs [get_ports {scan_en test_mode scan_in*}]
