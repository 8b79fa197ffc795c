--- a/tb/mct_tb.sv
+++ b/tb/mct_tb.sv
@@ -78,6 +78,7 @@
   real         period_ns = 1.0;
   string       test_name = "";
   string       case_name = "";
+  string       case_dir = "tests/cases/";
   int unsigned seed = 1;
   int          max_cycles = 2000000;
 
@@ -423,6 +424,9 @@
     end
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("max_cycles=%d", max_cycles));
+    if ($value$plusargs("cases=%s", case_dir) && case_dir.len() > 0 && case_dir[case_dir.len() - 1] != "/") begin
+      case_dir = {case_dir, "/"};
+    end
     if (!$value$plusargs("test=%s", test_name)) begin
       test_name = "workload";
     end
@@ -434,11 +438,11 @@
     if (random_state == 0) begin
       random_state = 32'h1;
     end
-    $readmemh({"tests/cases/", case_name, ".in.hex"}, in_mem);
-    $readmemh({"tests/cases/", case_name, ".out.hex"}, out_mem);
+    $readmemh({case_dir, case_name, ".in.hex"}, in_mem);
+    $readmemh({case_dir, case_name, ".out.hex"}, out_mem);
     enter_egress_repeat();
     keep_log(test_name == "writeback");
-    $display("test %s, case %s, seed %0d", test_name, case_name, seed);
+    $display("test %s, case %s%s, seed %0d", test_name, case_dir, case_name, seed);
     if (&in_mem[0] || &out_mem[0]) begin
       fail($sformatf("case files for %s are missing or empty", case_name));
       finish_run();
@@ -506,9 +510,9 @@
       result_packet = out_tdata[3:0] == 4'd3;
     end
     if (packet_beat == 0 && out_tdata[3:0] == 4'd4) begin
-      $display("cycle %0d: STATUS wrap %0d current %0d valid %0d%0d groups %0d errors %0d %0d %0d", cycle,
-               out_tdata[4], out_tdata[5], out_tdata[7], out_tdata[6], out_tdata[23:8], out_tdata[31:24],
-               out_tdata[39:32], out_tdata[47:40]);
+      $display("cycle %0d: STATUS wrap %0d wraps %0d current %0d valid %0d%0d groups %0d errors %0d %0d %0d", cycle,
+               out_tdata[4], out_tdata[55:48], out_tdata[5], out_tdata[7], out_tdata[6], out_tdata[23:8],
+               out_tdata[31:24], out_tdata[39:32], out_tdata[47:40]);
     end
     advance_egress();
     segment_received++;
