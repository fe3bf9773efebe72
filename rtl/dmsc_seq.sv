// Packet decoder and frame sequencer
//
// The input stream is registered at the pins, and every clock is then judged
// as part of a frame window, a configuration packet or neither. An accepted
// start of frame copies the shadow registers to the active set and starts a
// line counter that makes FRAME_LINES + 12 line starts, one every LINE_PERIOD
// clocks. Each input line opens a window of exactly 1,024 clocks whose beats
// are taken, filled or cut at TLAST, so the pixel bus never slips against the
// line starts whatever the stream does. Packet writes are staged and reach the
// shadow registers only when the packet ends with TLAST.

module dmsc_seq (
  input  logic        clk,
  input  logic        rst_n_int,

  input  logic        s_axis_tvalid,
  input  logic [23:0] s_axis_tdata,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,

  output logic [13:0] frame_lines,
  output logic [15:0] var_epsilon,

  output logic        line_start,
  output logic [13:0] line_index,

  output logic        pix_valid,
  output logic [23:0] pix_data,
  output logic [9:0]  pix_beat,
  output logic [13:0] pix_line,

  output logic [2:0]  err
);

  localparam logic [23:0] KEY = 24'hC5A3E9;
  localparam int FLUSH_LINES = 12;
  localparam int K = 58;

  // The next start of frame may come (FRAME_LINES + 11) line periods plus
  // 1,024 + K clocks after the last one, that is 1,024 + K clocks into the
  // last flush line, which therefore counts on past its period.
  localparam logic [15:0] TAIL_LAST = 16'(1024 + K - 1);

  localparam logic [7:0] ADDRESS_FRAME_LINES = 8'h01;
  localparam logic [7:0] ADDRESS_LINE_PERIOD = 8'h02;
  localparam logic [7:0] ADDRESS_BLACK_LEVEL = 8'h03;
  localparam logic [7:0] ADDRESS_VAR_EPSILON = 8'h04;

  // Input registers at the pins
  logic        pin_valid;
  logic        pin_user;
  logic        pin_last;
  logic [23:0] pin_data;
  logic        pin_taken;

  always_ff @(posedge clk or negedge rst_n_int) begin
    if (!rst_n_int) begin
      pin_valid <= 1'b0;
      pin_user <= 1'b0;
      pin_last <= 1'b0;
      pin_taken <= 1'b0;
    end else begin
      pin_valid <= s_axis_tvalid;
      pin_user <= s_axis_tuser;
      pin_last <= s_axis_tlast;
      pin_taken <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    pin_data <= s_axis_tdata;
  end

  // Frame state, describing the clock now in the pin registers
  logic        running;
  logic        pixel_line;
  logic        line_cut;
  logic [15:0] offset;
  logic [13:0] line;

  // Active registers, loaded at each accepted start of frame
  logic [11:0] black_level;
  logic [15:0] period_last;
  logic [13:0] last_line;
  logic [13:0] final_line;

  // Shadow registers, written by packets
  logic [13:0] shadow_frame_lines;
  logic [15:0] shadow_line_period;
  logic [11:0] shadow_black_level;
  logic [15:0] shadow_var_epsilon;

  // Position of this clock in the frame
  logic       frame_start;
  logic       line_is_last;
  logic       line_is_final;
  logic       first_beats;
  logic       window;
  logic       span;
  logic [9:0] beat_now;
  logic [13:0] line_now;
  logic       line_begin;

  assign frame_start = pin_valid & pin_user & ~running;
  assign line_is_last = line == last_line;
  assign line_is_final = line == final_line;
  assign first_beats = offset[15:10] == 6'd0;
  assign window = frame_start | (running & pixel_line & first_beats);
  assign span = frame_start | (running & pixel_line & (~line_is_last | first_beats));
  assign beat_now = frame_start ? 10'd0 : offset[9:0];
  assign line_now = frame_start ? 14'd0 : line;
  assign line_begin = frame_start | (running & offset == 16'd0);

  // Window rules
  logic taken;
  logic filled;
  logic line_error;

  assign taken = window & ~line_cut & pin_valid;
  assign filled = window & ~taken;
  assign line_error = filled
                    | (taken & beat_now == 10'd1023 & ~pin_last)
                    | (span & ~window & pin_valid);

  // Frame counters
  always_ff @(posedge clk or negedge rst_n_int) begin
    if (!rst_n_int) begin
      running <= 1'b0;
      pixel_line <= 1'b0;
      line_cut <= 1'b0;
      offset <= '0;
      line <= '0;
    end else begin
      line_cut <= window & beat_now != 10'd1023 & (line_cut | (pin_valid & pin_last));
      if (frame_start) begin
        running <= 1'b1;
        pixel_line <= 1'b1;
        offset <= 16'd1;
        line <= '0;
      end else if (running) begin
        if (line_is_final) begin
          running <= offset != TAIL_LAST;
          offset <= offset + 16'd1;
        end else if (offset == period_last) begin
          offset <= '0;
          line <= line + 14'd1;
          if (line_is_last) begin
            pixel_line <= 1'b0;
          end
        end else begin
          offset <= offset + 16'd1;
        end
      end
    end
  end

  // Active register set
  always_ff @(posedge clk or negedge rst_n_int) begin
    if (!rst_n_int) begin
      frame_lines <= 14'd16;
      black_level <= '0;
      var_epsilon <= 16'd64;
      period_last <= 16'd1023;
      last_line <= 14'd15;
      final_line <= 14'(16 + FLUSH_LINES - 1);
    end else if (frame_start) begin
      frame_lines <= shadow_frame_lines;
      black_level <= shadow_black_level;
      var_epsilon <= shadow_var_epsilon;
      period_last <= shadow_line_period - 16'd1;
      last_line <= shadow_frame_lines - 14'd1;
      final_line <= shadow_frame_lines + 14'(FLUSH_LINES - 1);
    end
  end

  // Packet decode
  logic        packet_active;
  logic        packet_bad;
  logic [3:0]  packet_count;
  logic        follows_boundary;
  logic [4:1]  staged_written;
  logic [15:0] staged_value [1:4];

  logic [7:0]  write_address;
  logic [15:0] write_value;
  logic        packet_open;
  logic        packet_beat;
  logic        write_legal;
  logic        packet_commit;
  logic        packet_reject;
  logic        frame_error;

  assign write_address = pin_data[23:16];
  assign write_value = pin_data[15:0];
  assign packet_open = ~span & pin_valid & ~pin_user & ~packet_active & follows_boundary
                     & pin_data == KEY;
  assign packet_beat = packet_active & pin_valid & ~pin_user;

  always_comb begin
    case (write_address)
      ADDRESS_FRAME_LINES: write_legal = write_value[15:14] == 2'd0
                                       & write_value[13:4] != 10'd0
                                       & (~write_value[13] | write_value[12:0] == 13'd0)
                                       & write_value[1:0] == 2'd0;
      ADDRESS_LINE_PERIOD: write_legal = write_value[15:10] != 6'd0;
      ADDRESS_BLACK_LEVEL: write_legal = write_value[15:12] == 4'd0;
      ADDRESS_VAR_EPSILON: write_legal = 1'b1;
      default:             write_legal = 1'b0;
    endcase
  end

  assign packet_commit = packet_beat & pin_last & ~packet_bad & write_legal;
  assign packet_reject = (packet_active & (~pin_valid | pin_user))
                       | (packet_beat & pin_last & (packet_bad | ~write_legal))
                       | (packet_beat & ~pin_last & packet_count == 4'd15);

  assign frame_error = pin_valid & ((pin_user & ~frame_start)
                                  | (~span & ~pin_user & ~packet_active & ~packet_open));

  always_ff @(posedge clk or negedge rst_n_int) begin
    if (!rst_n_int) begin
      packet_active <= 1'b0;
      packet_bad <= 1'b0;
      packet_count <= '0;
      staged_written <= '0;
      follows_boundary <= 1'b0;
    end else begin
      // The input registers' reset values are no idle clock, because reset
      // may end in mid-line, so the first beat taken never opens a packet
      follows_boundary <= pin_taken & (~pin_valid | pin_last);
      if (packet_open) begin
        packet_active <= ~pin_last;
        packet_bad <= 1'b0;
        packet_count <= 4'd1;
        staged_written <= '0;
      end else if (packet_active) begin
        packet_active <= packet_beat & ~pin_last & packet_count != 4'd15;
        packet_bad <= packet_bad | ~write_legal;
        packet_count <= packet_count + 4'd1;
        for (int r = 1; r <= 4; r++) begin
          if (packet_beat & write_address == 8'(r)) begin
            staged_written[r] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 1; r <= 4; r++) begin
      if (packet_beat & write_address == 8'(r)) begin
        staged_value[r] <= write_value;
      end
    end
  end

  // Commit at TLAST, the last write to an address winning
  logic [4:1]  commit_select;
  logic [15:0] commit_value [1:4];

  always_comb begin
    for (int r = 1; r <= 4; r++) begin
      commit_select[r] = packet_commit & (staged_written[r] | write_address == 8'(r));
      commit_value[r] = write_address == 8'(r) ? write_value : staged_value[r];
    end
  end

  always_ff @(posedge clk or negedge rst_n_int) begin
    if (!rst_n_int) begin
      shadow_frame_lines <= 14'd16;
      shadow_line_period <= 16'd1024;
      shadow_black_level <= '0;
      shadow_var_epsilon <= 16'd64;
    end else begin
      if (commit_select[1]) begin
        shadow_frame_lines <= commit_value[1][13:0];
      end
      if (commit_select[2]) begin
        shadow_line_period <= commit_value[2];
      end
      if (commit_select[3]) begin
        shadow_black_level <= commit_value[3][11:0];
      end
      if (commit_select[4]) begin
        shadow_var_epsilon <= commit_value[4];
      end
    end
  end

  // Decoded beat
  logic        beat_window;
  logic        beat_taken;
  logic        beat_line_start;
  logic [2:0]  beat_errors;
  logic [23:0] beat_data;
  logic [9:0]  beat_number;
  logic [13:0] beat_line;

  always_ff @(posedge clk or negedge rst_n_int) begin
    if (!rst_n_int) begin
      beat_window <= 1'b0;
      beat_taken <= 1'b0;
      beat_line_start <= 1'b0;
      beat_errors <= '0;
    end else begin
      beat_window <= window;
      beat_taken <= taken;
      beat_line_start <= line_begin;
      beat_errors <= {packet_reject, frame_error, line_error};
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= pin_data;
    beat_number <= beat_now;
    beat_line <= line_now;
  end

  // Black level
  logic [23:0] corrected;

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      if (beat_data[12 * half +: 12] > black_level) begin
        corrected[12 * half +: 12] = beat_data[12 * half +: 12] - black_level;
      end else begin
        corrected[12 * half +: 12] = 12'd0;
      end
    end
  end

  // Output registers
  always_ff @(posedge clk or negedge rst_n_int) begin
    if (!rst_n_int) begin
      pix_valid <= 1'b0;
      line_start <= 1'b0;
      err <= '0;
    end else begin
      pix_valid <= beat_window;
      line_start <= beat_line_start;
      err <= beat_errors;
    end
  end

  always_ff @(posedge clk) begin
    pix_data <= beat_taken ? corrected : 24'd0;
    pix_beat <= beat_number;
    line_index <= beat_line;
  end

  assign pix_line = line_index;

endmodule
