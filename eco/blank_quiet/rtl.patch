--- a/rtl/dmsc_seq.sv
+++ b/rtl/dmsc_seq.sv
@@ -47,6 +47,7 @@
   localparam logic [7:0] ADDRESS_BLACK_LEVEL = 8'h03;
   localparam logic [7:0] ADDRESS_VAR_EPSILON = 8'h04;
   localparam logic [7:0] ADDRESS_COLOUR_OFF = 8'h05;
+  localparam logic [7:0] ADDRESS_BLANK_QUIET = 8'h06;
 
   // Input registers at the pins
   logic        pin_valid;
@@ -92,6 +93,10 @@
   logic [11:0] shadow_black_level;
   logic [15:0] shadow_var_epsilon;
   logic        shadow_colour_off;
+  logic        shadow_blank_quiet;
+
+  // Active copy of BLANK_QUIET, which governs the frame errors between frames
+  logic        blank_quiet;
 
   // Position of this clock in the frame
   logic       frame_start;
@@ -167,6 +172,7 @@
       last_line <= 14'd15;
       final_line <= 14'(16 + FLUSH_LINES - 1);
       colour_off <= 1'b0;
+      blank_quiet <= 1'b0;
     end else if (frame_start) begin
       frame_lines <= shadow_frame_lines;
       black_level <= shadow_black_level;
@@ -175,6 +181,7 @@
       last_line <= shadow_frame_lines - 14'd1;
       final_line <= shadow_frame_lines + 14'(FLUSH_LINES - 1);
       colour_off <= shadow_colour_off;
+      blank_quiet <= shadow_blank_quiet;
     end
   end
 
@@ -183,8 +190,8 @@
   logic        packet_bad;
   logic [3:0]  packet_count;
   logic        follows_boundary;
-  logic [5:1]  staged_written;
-  logic [15:0] staged_value [1:5];
+  logic [6:1]  staged_written;
+  logic [15:0] staged_value [1:6];
 
   logic [7:0]  write_address;
   logic [15:0] write_value;
@@ -211,6 +218,7 @@
       ADDRESS_BLACK_LEVEL: write_legal = write_value[15:12] == 4'd0;
       ADDRESS_VAR_EPSILON: write_legal = 1'b1;
       ADDRESS_COLOUR_OFF:  write_legal = write_value[15:1] == 15'd0;
+      ADDRESS_BLANK_QUIET: write_legal = 1'b1;
       default:             write_legal = 1'b0;
     endcase
   end
@@ -220,8 +228,12 @@
                        | (packet_beat & pin_last & (packet_bad | ~write_legal))
                        | (packet_beat & ~pin_last & packet_count == 4'd15);
 
+  // With BLANK_QUIET active, a beat between frames that is neither a packet
+  // beat nor a packet start gives a frame error only on the packet-start
+  // boundary, the first beat after an idle clock or a TLAST beat
   assign frame_error = pin_valid & ((pin_user & ~frame_start)
-                                  | (~span & ~pin_user & ~packet_active & ~packet_open));
+                                  | (~span & ~pin_user & ~packet_active & ~packet_open
+                                     & (~blank_quiet | follows_boundary)));
 
   always_ff @(posedge clk or negedge rst_n_int) begin
     if (!rst_n_int) begin
@@ -243,7 +255,7 @@
         packet_active <= packet_beat & ~pin_last & packet_count != 4'd15;
         packet_bad <= packet_bad | ~write_legal;
         packet_count <= packet_count + 4'd1;
-        for (int r = 1; r <= 5; r++) begin
+        for (int r = 1; r <= 6; r++) begin
           if (packet_beat & write_address == 8'(r)) begin
             staged_written[r] <= 1'b1;
           end
@@ -253,7 +265,7 @@
   end
 
   always_ff @(posedge clk) begin
-    for (int r = 1; r <= 5; r++) begin
+    for (int r = 1; r <= 6; r++) begin
       if (packet_beat & write_address == 8'(r)) begin
         staged_value[r] <= write_value;
       end
@@ -261,11 +273,11 @@
   end
 
   // Commit at TLAST, the last write to an address winning
-  logic [5:1]  commit_select;
-  logic [15:0] commit_value [1:5];
+  logic [6:1]  commit_select;
+  logic [15:0] commit_value [1:6];
 
   always_comb begin
-    for (int r = 1; r <= 5; r++) begin
+    for (int r = 1; r <= 6; r++) begin
       commit_select[r] = packet_commit & (staged_written[r] | write_address == 8'(r));
       commit_value[r] = write_address == 8'(r) ? write_value : staged_value[r];
     end
@@ -278,6 +290,7 @@
       shadow_black_level <= '0;
       shadow_var_epsilon <= 16'd64;
       shadow_colour_off <= 1'b0;
+      shadow_blank_quiet <= 1'b0;
     end else begin
       if (commit_select[1]) begin
         shadow_frame_lines <= commit_value[1][13:0];
@@ -294,6 +307,9 @@
       if (commit_select[5]) begin
         shadow_colour_off <= commit_value[5][0];
       end
+      if (commit_select[6]) begin
+        shadow_blank_quiet <= commit_value[6][0];
+      end
     end
   end
 
