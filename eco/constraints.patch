--- a/constraints/oxb_top.func.sdc
+++ b/constraints/oxb_top.func.sdc
@@ -98,7 +98,9 @@
 # Clock crossings
 # clk and ring_clk are asynchronous. The commit toggles and the ring-reset and core-ready
 # indications pass through synchronizers, and the shadow registers are copied only behind the
-# synchronized commit request. Each direction gets one core period on its wires.
+# synchronized commit request. The ring's output register samples the active configuration for a
+# read-back only while the synchronized acknowledge holds it still. Each direction gets one core
+# period on its wires, the read-back sample included.
 set_max_delay $period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
 
 # The acknowledge toggle and core-ready indication have no hold relation to ring_clk.
--- a/constraints/oxb_top.shift.sdc
+++ b/constraints/oxb_top.shift.sdc
@@ -86,7 +86,9 @@
 # Clock crossings
 # clk and ring_clk are asynchronous. The commit toggles and the ring-reset and core-ready
 # indications pass through synchronizers, and the shadow registers are copied only behind the
-# synchronized commit request. Each direction gets one core period on its wires.
+# synchronized commit request. The ring's output register samples the active configuration for a
+# read-back only while the synchronized acknowledge holds it still. Each direction gets one core
+# period on its wires, the read-back sample included.
 set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
 
 # The acknowledge toggle and core-ready indication have no hold relation to ring_clk.
