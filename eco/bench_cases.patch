--- a/tb/herderite_pic_tb.sv
+++ b/tb/herderite_pic_tb.sv
@@ -83,6 +83,12 @@
     logic [92:0] llr_words [0:Depth-1];
     logic [36:0] ext_words [0:Depth-1];
 
+    // The ECO copy's bench runs in its own folder under make and from the project's root at
+    // sign-off, so its build can name the case folder.
+`ifndef CASE_ROOT
+`define CASE_ROOT "tests/cases"
+`endif
+
     string test_name = "";
     string case_folder = "";
     int    seed = 1;
@@ -235,7 +241,7 @@
             void'(draw());
         end
 
-        case_folder = {"tests/cases/", test_name};
+        case_folder = {`CASE_ROOT, "/", test_name};
         path = {case_folder, "/meta.hex"};
         for (int i = 0; i < 12; i++) begin
             meta[i] = '1;
