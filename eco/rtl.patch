--- a/rtl/dmsc_seq.sv
+++ b/rtl/dmsc_seq.sv
@@ -20,6 +20,7 @@
 
   output logic [13:0] frame_lines,
   output logic [15:0] var_epsilon,
+  output logic        colour_off,
 
   output logic        line_start,
   output logic [13:0] line_index,
@@ -45,6 +46,7 @@
   localparam logic [7:0] ADDRESS_LINE_PERIOD = 8'h02;
   localparam logic [7:0] ADDRESS_BLACK_LEVEL = 8'h03;
   localparam logic [7:0] ADDRESS_VAR_EPSILON = 8'h04;
+  localparam logic [7:0] ADDRESS_COLOUR_OFF = 8'h05;
 
   // Input registers at the pins
   logic        pin_valid;
@@ -89,6 +91,7 @@
   logic [15:0] shadow_line_period;
   logic [11:0] shadow_black_level;
   logic [15:0] shadow_var_epsilon;
+  logic        shadow_colour_off;
 
   // Position of this clock in the frame
   logic       frame_start;
@@ -163,6 +166,7 @@
       period_last <= 16'd1023;
       last_line <= 14'd15;
       final_line <= 14'(16 + FLUSH_LINES - 1);
+      colour_off <= 1'b0;
     end else if (frame_start) begin
       frame_lines <= shadow_frame_lines;
       black_level <= shadow_black_level;
@@ -170,6 +174,7 @@
       period_last <= shadow_line_period - 16'd1;
       last_line <= shadow_frame_lines - 14'd1;
       final_line <= shadow_frame_lines + 14'(FLUSH_LINES - 1);
+      colour_off <= shadow_colour_off;
     end
   end
 
@@ -178,8 +183,8 @@
   logic        packet_bad;
   logic [3:0]  packet_count;
   logic        follows_boundary;
-  logic [4:1]  staged_written;
-  logic [15:0] staged_value [1:4];
+  logic [5:1]  staged_written;
+  logic [15:0] staged_value [1:5];
 
   logic [7:0]  write_address;
   logic [15:0] write_value;
@@ -205,6 +210,7 @@
       ADDRESS_LINE_PERIOD: write_legal = write_value[15:10] != 6'd0;
       ADDRESS_BLACK_LEVEL: write_legal = write_value[15:12] == 4'd0;
       ADDRESS_VAR_EPSILON: write_legal = 1'b1;
+      ADDRESS_COLOUR_OFF:  write_legal = write_value[15:1] == 15'd0;
       default:             write_legal = 1'b0;
     endcase
   end
@@ -237,7 +243,7 @@
         packet_active <= packet_beat & ~pin_last & packet_count != 4'd15;
         packet_bad <= packet_bad | ~write_legal;
         packet_count <= packet_count + 4'd1;
-        for (int r = 1; r <= 4; r++) begin
+        for (int r = 1; r <= 5; r++) begin
           if (packet_beat & write_address == 8'(r)) begin
             staged_written[r] <= 1'b1;
           end
@@ -247,7 +253,7 @@
   end
 
   always_ff @(posedge clk) begin
-    for (int r = 1; r <= 4; r++) begin
+    for (int r = 1; r <= 5; r++) begin
       if (packet_beat & write_address == 8'(r)) begin
         staged_value[r] <= write_value;
       end
@@ -255,11 +261,11 @@
   end
 
   // Commit at TLAST, the last write to an address winning
-  logic [4:1]  commit_select;
-  logic [15:0] commit_value [1:4];
+  logic [5:1]  commit_select;
+  logic [15:0] commit_value [1:5];
 
   always_comb begin
-    for (int r = 1; r <= 4; r++) begin
+    for (int r = 1; r <= 5; r++) begin
       commit_select[r] = packet_commit & (staged_written[r] | write_address == 8'(r));
       commit_value[r] = write_address == 8'(r) ? write_value : staged_value[r];
     end
@@ -271,6 +277,7 @@
       shadow_line_period <= 16'd1024;
       shadow_black_level <= '0;
       shadow_var_epsilon <= 16'd64;
+      shadow_colour_off <= 1'b0;
     end else begin
       if (commit_select[1]) begin
         shadow_frame_lines <= commit_value[1][13:0];
@@ -284,6 +291,9 @@
       if (commit_select[4]) begin
         shadow_var_epsilon <= commit_value[4];
       end
+      if (commit_select[5]) begin
+        shadow_colour_off <= commit_value[5][0];
+      end
     end
   end
 
--- a/rtl/dmsc.sv
+++ b/rtl/dmsc.sv
@@ -53,6 +53,7 @@
   // Decoder and sequencer
   logic [13:0] frame_lines;
   logic [15:0] var_epsilon;
+  logic        colour_off;
   logic        line_start;
   logic [13:0] line_index;
   logic        pix_valid;
@@ -68,6 +69,7 @@
     .s_axis_tlast  (s_axis_tlast),
     .frame_lines   (frame_lines),
     .var_epsilon   (var_epsilon),
+    .colour_off    (colour_off),
     .line_start    (line_start),
     .line_index    (line_index),
     .pix_valid     (pix_valid),
@@ -256,6 +258,20 @@
     .sh_out_data   (sh_out_data)
   );
 
+  // Colour-off flag beside the output registers
+  // The active copy changes only at a start of frame, at least two clocks
+  // after the previous frame's last output beat, so this extra clock
+  // never lets a row see its neighbour frame's setting.
+  logic colour_off_out;
+
+  always_ff @(posedge clk or negedge rst_n_int) begin
+    if (!rst_n_int) begin
+      colour_off_out <= 1'b0;
+    end else begin
+      colour_off_out <= colour_off;
+    end
+  end
+
   // Output registers
   always_ff @(posedge clk or negedge rst_n_int) begin
     if (!rst_n_int) begin
@@ -271,10 +287,21 @@
     end
   end
 
+  logic [95:0] shown_data;
+
+  always_comb begin
+    shown_data = sh_out_data;
+    if (colour_off_out) begin
+      for (int pixel = 0; pixel < 2; pixel++) begin
+        shown_data[48 * pixel + 12 +: 36] = 36'd0;
+      end
+    end
+  end
+
   // The data register has no reset. It loads 0 at the first edge in reset
   // because the sharpener's valid is cleared at once.
   always_ff @(posedge clk) begin
-    m_axis_tdata <= sh_out_valid ? sh_out_data : 96'd0;
+    m_axis_tdata <= sh_out_valid ? shown_data : 96'd0;
   end
 
   assign scan_out = '0;
