diff --git a/tb/goulburn_fmt_tb.sv b/tb/goulburn_fmt_tb.sv
index 8e4d087..0535c0e 100644
--- a/tb/goulburn_fmt_tb.sv
+++ b/tb/goulburn_fmt_tb.sv
@@ -222,7 +222,7 @@ module goulburn_fmt_tb;
   // FILE READING
   task automatic open_vectors(string name, output int fd, output string path);
     string line;
-    path = {"tests/cases/", test_name, "/", name};
+    path = {"build/eco/m1/tests/cases/", test_name, "/", name};
     fd = $fopen(path, "r");
     if (fd == 0)
       finish_fail({"cannot open ", path});
