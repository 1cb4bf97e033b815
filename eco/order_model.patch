--- a/model/dmdn_model.sv
+++ b/model/dmdn_model.sv
@@ -34,8 +34,11 @@
   endfunction
 
   // FRAME PARAMETERS
+  // One set serves the whole frame. The back set copies the front set at the priming pass,
+  // which always comes before the next start of frame can reload the front set.
   class dmdn_params;
     int cfa_phase;
+    int order;                  // 1 puts blue in the top field of each pixel
     int height;
     int shot;
     int read;
@@ -43,6 +46,7 @@
 
     function new();
       cfa_phase = 0;
+      order     = 0;
       height    = 32;
       shot      = 0;
       read      = 0;
@@ -54,6 +58,7 @@
                        logic [31:0] gain_reg [6]);
       int rows_div8 = int'(height_reg[8:0]);
       cfa_phase = int'(ctrl[1:0]);
+      order     = int'(ctrl[2]);
       height    = (rows_div8 < 4 ? 4 : rows_div8) * 8;
       read      = int'(noise[15:0]);
       shot      = int'(noise[31:16]);
@@ -67,6 +72,7 @@
     function dmdn_params copy();
       dmdn_params twin = new();
       twin.cfa_phase = cfa_phase;
+      twin.order     = order;
       twin.height    = height;
       twin.shot      = shot;
       twin.read      = read;
@@ -333,7 +339,11 @@
           logic [11:0] red   = 12'(clamp12(luma + chroma2 + chroma1));
           logic [11:0] green = 12'(clamp12(luma - chroma2));
           logic [11:0] blue  = 12'(clamp12(luma + chroma2 - chroma1));
-          beat[h * COLUMNS + k] = {red, green, blue, red, green, blue};
+          if (params.order != 0) begin
+            beat[h * COLUMNS + k] = {blue, green, red, blue, green, red};
+          end else begin
+            beat[h * COLUMNS + k] = {red, green, blue, red, green, blue};
+          end
         end
       end
     endfunction
