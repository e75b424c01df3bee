diff --git a/constraints/func.sdc b/constraints/func.sdc
index 74ebd0f..d7ba321 100644
--- a/constraints/func.sdc
+++ b/constraints/func.sdc
@@ -120,8 +120,10 @@ proc crossing_registers {clock patterns} {
     }
     return $found
 }
-set register_side [crossing_registers reg_clk {u_reg_block[./]* u_config_sync[./]*}]
-set core_side     [crossing_registers clk {u_config_sync[./]*}]
+# Release 1.2.1 builds the clear of the error count on spare flops: its
+# toggle on reg_clk and its synchronizer and edge register on clk
+set register_side [crossing_registers reg_clk {u_reg_block[./]* u_config_sync[./]* spare_*}]
+set core_side     [crossing_registers clk {u_config_sync[./]* spare_*}]
 
 # Configuration and handshake request, reg_clk to clk
 set_max_delay 1000 -ignore_clock_latency -from $register_side -to $core_side
diff --git a/constraints/shift.sdc b/constraints/shift.sdc
index fcd67af..52f5209 100644
--- a/constraints/shift.sdc
+++ b/constraints/shift.sdc
@@ -115,8 +115,10 @@ proc crossing_registers {clock patterns} {
     }
     return $found
 }
-set register_side [crossing_registers reg_clk {u_reg_block[./]* u_config_sync[./]*}]
-set core_side     [crossing_registers clk {u_config_sync[./]*}]
+# Release 1.2.1 builds the clear of the error count on spare flops: its
+# toggle on reg_clk and its synchronizer and edge register on clk
+set register_side [crossing_registers reg_clk {u_reg_block[./]* u_config_sync[./]* spare_*}]
+set core_side     [crossing_registers clk {u_config_sync[./]* spare_*}]
 
 # Configuration and handshake request, reg_clk to clk
 set_max_delay 1000 -ignore_clock_latency -from $register_side -to $core_side
