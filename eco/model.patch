--- a/model/gmp_model.sv
+++ b/model/gmp_model.sv
@@ -74,6 +74,17 @@
     return y[7:0];
   endfunction
 
+  // a channel is clipped when q + z lies outside -128 .. 127, but never under relu with q negative
+  function automatic bit clipped(int d, logic [31:0] scale, bit relu = 1'b0);
+    longint q;
+    longint y;
+    q = scaled(d, scale);
+    if (relu && q < 0)
+      return 1'b0;
+    y = q + longint'($signed(scale[31:24]));
+    return y > 127 || y < -128;
+  endfunction
+
   class gmp_reference;
 
     logic [63:0] feature[$];
@@ -81,13 +92,24 @@
     bit relu;
     group_t pending[$];
     logic [63:0] words[SLICES];
+    logic [7:0] clips[SLICES];
     int slice;
     int unsigned groups_sent;
 
+    // STATUS saturated as the output shows it
+    // A clipped slice of a group accepted before the last clear was requested may have been
+    // written before the clear took effect, so it sets saturated_maybe instead.
+    bit saturated;
+    bit saturated_maybe;
+    int unsigned groups_before_clear;
+
     function new();
       slice = 0;
       groups_sent = 0;
       relu = 1'b0;
+      saturated = 1'b0;
+      saturated_maybe = 1'b0;
+      groups_before_clear = 0;
       foreach (scale[c])
         scale[c] = '0;
     endfunction
@@ -99,6 +121,21 @@
       slice = 0;
       groups_sent = 0;
       relu = 1'b0;
+      saturated = 1'b0;
+      saturated_maybe = 1'b0;
+      groups_before_clear = 0;
+    endfunction
+
+    // called before the CONTROL write with clear is requested
+    function void clear_saturated();
+      saturated = 1'b0;
+      saturated_maybe = 1'b0;
+      groups_before_clear = pending.size();
+    endfunction
+
+    // bit 14 of STATUS is known once no slice from before the last clear can have set it
+    function bit saturated_known();
+      return saturated || !saturated_maybe;
     endfunction
 
     function int unsigned tiles();
@@ -115,25 +152,48 @@
       return $signed(word[8 * (c % 8) +: 8]);
     endfunction
 
-    function void compute(group_t group);
+    // max over the neighbors minus the centroid
+    function int difference(group_t group, int c);
       int maximum;
       int value;
+      maximum = -129;
+      for (int n = 0; n < NEIGHBORS; n++) begin
+        value = int'(channel(group.tile, int'(group.neighbor[n]), c));
+        if (value > maximum)
+          maximum = value;
+      end
+      return maximum - int'(channel(group.tile, int'(group.centroid), c));
+    endfunction
+
+    function void compute(group_t group);
+      int value;
       int c;
       for (int k = 0; k < SLICES; k++) begin
         for (int i = 0; i < 8; i++) begin
           c = 8 * k + i;
-          maximum = -129;
-          for (int n = 0; n < NEIGHBORS; n++) begin
-            value = int'(channel(group.tile, int'(group.neighbor[n]), c));
-            if (value > maximum)
-              maximum = value;
-          end
-          value = maximum - int'(channel(group.tile, int'(group.centroid), c));
+          value = difference(group, c);
           words[k][8 * i +: 8] = requantize(value, scale[c], relu);
+          clips[k][i] = clipped(value, scale[c], relu);
         end
       end
     endfunction
 
+    // clipped lanes of each slice of a group under the present scales and relu
+    function logic [SLICES-1:0][7:0] clip_lanes(group_t group);
+      logic [SLICES-1:0][7:0] lanes;
+      for (int c = 0; c < CHANNELS; c++)
+        lanes[c / 8][c % 8] = clipped(difference(group, c), scale[c], relu);
+      return lanes;
+    endfunction
+
+    // some group accepted and not yet sent may clip, so its slices may set the flag
+    function bit pending_clips();
+      foreach (pending[g])
+        if (pending[g].tile < tiles() && clip_lanes(pending[g]) != '0)
+          return 1'b1;
+      return 1'b0;
+    endfunction
+
     function bit busy();
       return pending.size() != 0;
     endfunction
@@ -154,11 +214,19 @@
         reason = $sformatf("group %0d (tile %0d) slice %0d: got %h, expected %h", groups_sent, group.tile, slice, data, words[slice]);
       else if (last !== (slice == SLICES - 1))
         reason = $sformatf("group %0d slice %0d: out_last %b", groups_sent, slice, last);
+      if (clips[slice] != '0) begin
+        if (groups_before_clear > 0)
+          saturated_maybe = 1'b1;
+        else
+          saturated = 1'b1;
+      end
       slice++;
       if (slice == SLICES) begin
         slice = 0;
         void'(pending.pop_front());
         groups_sent++;
+        if (groups_before_clear > 0)
+          groups_before_clear--;
       end
       return reason;
     endfunction
