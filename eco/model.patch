--- a/model/gmp_model.sv
+++ b/model/gmp_model.sv
@@ -35,29 +35,37 @@
     return {z, 3'b000, s, m};
   endfunction
 
-  // d is max minus centroid, -255 to 255
-  function automatic logic [7:0] requantize(int d, logic [31:0] scale);
+  // shifted and rounded product, before the offset
+  function automatic longint scaled(int d, logic [31:0] scale);
     longint m;
     int s;
-    longint z;
     longint p;
     longint q;
     longint remainder;
     longint half;
-    longint y;
     m = longint'(scale[15:0]);
     s = int'(scale[20:16]);
-    z = longint'($signed(scale[31:24]));
     p = longint'(d) * m;
-    if (s == 0) begin
-      q = p;
-    end else begin
-      q = p >>> s;
-      remainder = p - (q <<< s);
-      half = longint'(1) <<< (s - 1);
-      if (remainder > half || (remainder == half && q[0]))
-        q = q + 1;
-    end
+    if (s == 0)
+      return p;
+    q = p >>> s;
+    remainder = p - (q <<< s);
+    half = longint'(1) <<< (s - 1);
+    if (remainder > half || (remainder == half && q[0]))
+      q = q + 1;
+    return q;
+  endfunction
+
+  // d is max minus centroid, -255 to 255
+  // relu gives max(sat(q + z), z), which is z exactly when q is negative
+  function automatic logic [7:0] requantize(int d, logic [31:0] scale, bit relu = 1'b0);
+    longint q;
+    longint z;
+    longint y;
+    q = scaled(d, scale);
+    z = longint'($signed(scale[31:24]));
+    if (relu && q < 0)
+      return z[7:0];
     y = q + z;
     if (y > 127)
       y = 127;
@@ -70,6 +78,7 @@
 
     logic [63:0] feature[$];
     logic [31:0] scale[CHANNELS];
+    bit relu;
     group_t pending[$];
     logic [63:0] words[SLICES];
     int slice;
@@ -78,16 +87,18 @@
     function new();
       slice = 0;
       groups_sent = 0;
+      relu = 1'b0;
       foreach (scale[c])
         scale[c] = '0;
     endfunction
 
-    // the scale table survives a core reset
+    // the scale table survives a core reset, ACTIVATION does not
     function void reset();
       feature.delete();
       pending.delete();
       slice = 0;
       groups_sent = 0;
+      relu = 1'b0;
     endfunction
 
     function int unsigned tiles();
@@ -118,7 +129,7 @@
               maximum = value;
           end
           value = maximum - int'(channel(group.tile, int'(group.centroid), c));
-          words[k][8 * i +: 8] = requantize(value, scale[c]);
+          words[k][8 * i +: 8] = requantize(value, scale[c], relu);
         end
       end
     endfunction
