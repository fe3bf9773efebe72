// Pan delay
//
// Dense pan rows are packed 16 pixels (8 beats) to three words in four
// single-port macros used as one ring of 341 blocks of 4 groups, so every row
// starts on a block and the words of consecutive groups rotate over the
// macros. Writes take a clock each as a group fills and always win. Reads run
// one group ahead of the output from the recorded start of the row, and each
// macro's read register holds its word until the output has used it.

module dmsc_pan_delay (
  input  logic        clk,
  input  logic        rst_n_int,
  input  logic        scan_en,
  input  logic        line_start,
  input  logic [13:0] line_index,
  input  logic        pan_valid,
  input  logic        pan_first,
  /* verilator lint_off UNUSEDSIGNAL */
  // Rows in flight are told apart by the low four bits.
  input  logic [13:0] pan_row,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [23:0] pan_data,
  output logic        delayed_valid,
  output logic [23:0] delayed_data
);

  localparam int K = 58;

  // Beat j of a row is taken from the read registers at K - 6 + j after its
  // line start and leaves this unit a clock later. The reads of a group are
  // decided 9, 6 and 4 clocks before its first beat.
  localparam int BEAT_LEAD = K - 6;
  localparam int SCHEDULE_LEAD = BEAT_LEAD - 9;
  localparam logic [9:0] LAST_BLOCK = 10'd1020;

  logic [4:0]   write_position;
  logic [9:0]   write_base;
  logic [4:0]   beat_position;
  logic [9:0]   beat_base;
  logic         beat_completes;
  logic [1:0]   beat_word;
  logic [7:0]   slot_enable;
  logic [7:0]   slot_clock;
  logic [23:0]  slot [8];
  logic         write_pending;
  logic [1:0]   write_word;
  logic [1:0]   write_macro;
  logic [9:0]   write_row;
  logic [9:0]   start_table [16];
  logic         row_go;
  logic [5:0]   lead_count;
  logic [9:0]   pending_base;
  logic         schedule_start;
  logic         read_running;
  logic [2:0]   read_phase;
  logic [6:0]   read_group;
  logic [9:0]   read_base;
  logic         schedule_read;
  logic [1:0]   schedule_word;
  logic         read_wanted;
  logic         read_held;
  logic         read_issue;
  logic [1:0]   read_macro;
  logic [9:0]   read_row;
  logic [3:0]   macro_request;
  logic [9:0]   macro_address;
  logic [63:0]  macro_write_data;
  logic [63:0]  read_data [4];
  logic         beat_start;
  logic         beat_running;
  logic [9:0]   beat_index;
  logic [2:0]   beat_slot;
  logic [1:0]   beat_group;
  logic [47:0]  whole_word;
  logic [23:0]  whole_beat;
  logic [15:0]  split_low;
  logic [15:0]  middle_word;
  logic [23:0]  split_beat;
  logic         output_clock;

  function automatic logic [9:0] next_block(input logic [9:0] base);
    return (base == LAST_BLOCK) ? '0 : base + 10'd3;
  endfunction

  // Word w of group g in a block lies in macro (w - g) mod 4, at the block's
  // first macro row plus (3g + w) / 4.
  function automatic logic [1:0] word_macro(input logic [1:0] group, input logic [1:0] word);
    return word - group;
  endfunction

  function automatic logic [9:0] word_row(input logic [1:0] group, input logic [1:0] word);
    logic [3:0] place;
    place = 4'({group, 1'b0}) + 4'(group) + 4'(word);
    return 10'(place >> 2);
  endfunction

  // Write position
  // A row that follows a partial block starts on the next block.
  assign beat_position = pan_first ? '0 : write_position;
  assign beat_base = (pan_first && write_position != '0) ? next_block(write_base) : write_base;
  assign beat_completes = (beat_position[2:0] == 3'd3) | (beat_position[2:0] == 3'd5) | (beat_position[2:0] == 3'd7);
  assign beat_word = (beat_position[2:0] == 3'd3) ? 2'd0 : ((beat_position[2:0] == 3'd5) ? 2'd1 : 2'd2);

  always_ff @(posedge clk or negedge rst_n_int) begin
    if (!rst_n_int) begin
      write_position <= '0;
      write_base <= '0;
      write_pending <= 1'b0;
    end else begin
      write_pending <= pan_valid & beat_completes;
      if (pan_valid) begin
        write_position <= beat_position + 5'd1;
        write_base <= (beat_position == 5'd31) ? next_block(beat_base) : beat_base;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pan_valid && beat_completes) begin
      write_word <= beat_word;
      write_macro <= word_macro(beat_position[4:3], beat_word);
      write_row <= beat_base + word_row(beat_position[4:3], beat_word);
    end
  end

  always_ff @(posedge clk) begin
    if (pan_valid && pan_first) begin
      start_table[pan_row[3:0]] <= beat_base;
    end
  end

  // Write staging
  for (genvar k = 0; k < 8; k++) begin : g_slot
    logic [23:0] beat;

    assign slot_enable[k] = pan_valid & (beat_position[2:0] == 3'(k));

    dmsc_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_enable[k]),
      .test_enable (scan_en),
      .gated_clk   (slot_clock[k])
    );

    always_ff @(posedge slot_clock[k]) begin
      beat <= pan_data;
    end

    assign slot[k] = beat;
  end

  // Group words
  // Beats 2 to 7 lie whole in bits 63:16 of the three words, and beats 0 and
  // 1 are split over bits 15:0, so a word is complete after beat 3, 5 or 7
  // and two writes are never on consecutive clocks.
  always_comb begin
    case (write_word)
      2'd0: macro_write_data = {slot[3], slot[2], slot[0][15:0]};
      2'd1: macro_write_data = {slot[5], slot[4], slot[1][7:0], slot[0][23:16]};
      default: macro_write_data = {slot[7], slot[6], slot[1][23:8]};
    endcase
  end

  // Row start
  // Row y = line_index - 12 is read in line time y + 12, from the start that
  // was recorded when it was written.
  assign row_go = line_start & (line_index >= 14'd12);

  always_ff @(posedge clk or negedge rst_n_int) begin
    if (!rst_n_int) begin
      lead_count <= '0;
    end else if (row_go) begin
      lead_count <= 6'd1;
    end else if (lead_count == 6'(BEAT_LEAD - 1)) begin
      lead_count <= '0;
    end else if (lead_count != '0) begin
      lead_count <= lead_count + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (row_go) begin
      pending_base <= start_table[line_index[3:0] + 4'd4];
    end
  end

  // Read schedule
  // Reads of a group are decided at phases 0, 3 and 5, and a read that meets
  // a write goes a clock later. Writes are never on consecutive clocks, so a
  // read never waits twice and never meets the next decision.
  assign schedule_start = lead_count == 6'(SCHEDULE_LEAD - 1);
  assign schedule_read = read_running & ((read_phase == 3'd0) | (read_phase == 3'd3) | (read_phase == 3'd5));
  assign schedule_word = (read_phase == 3'd0) ? 2'd0 : ((read_phase == 3'd3) ? 2'd1 : 2'd2);

  always_ff @(posedge clk or negedge rst_n_int) begin
    if (!rst_n_int) begin
      read_running <= 1'b0;
      read_phase <= '0;
      read_group <= '0;
    end else if (schedule_start) begin
      read_running <= 1'b1;
      read_phase <= '0;
      read_group <= '0;
    end else if (read_running) begin
      read_phase <= read_phase + 3'd1;
      if (read_phase == 3'd7) begin
        read_group <= read_group + 7'd1;
        read_running <= read_group != 7'd127;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (schedule_start) begin
      read_base <= pending_base;
    end else if (schedule_read && schedule_word == 2'd2 && read_group[1:0] == 2'd3) begin
      read_base <= next_block(read_base);
    end
  end

  always_ff @(posedge clk) begin
    if (schedule_read) begin
      read_macro <= word_macro(read_group[1:0], schedule_word);
      read_row <= read_base + word_row(read_group[1:0], schedule_word);
    end
  end

  always_ff @(posedge clk or negedge rst_n_int) begin
    if (!rst_n_int) begin
      read_wanted <= 1'b0;
      read_held <= 1'b0;
    end else begin
      read_wanted <= schedule_read | (read_wanted & write_pending);
      read_held <= read_wanted & write_pending;
    end
  end

  assign read_issue = read_wanted & ~write_pending;

  // Macros
  for (genvar m = 0; m < 4; m++) begin : g_request
    assign macro_request[m] = (write_pending & (write_macro == 2'(m))) | (read_issue & (read_macro == 2'(m)));
  end

  assign macro_address = write_pending ? write_row : read_row;

  dmsc_sram_1024x64 u_pan0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .request    (macro_request[0]),
    .write      (write_pending),
    .address    (macro_address),
    .write_data (macro_write_data),
    .write_mask ('1),
    .read_data  (read_data[0])
  );

  dmsc_sram_1024x64 u_pan1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .request    (macro_request[1]),
    .write      (write_pending),
    .address    (macro_address),
    .write_data (macro_write_data),
    .write_mask ('1),
    .read_data  (read_data[1])
  );

  dmsc_sram_1024x64 u_pan2 (
    .clk        (clk),
    .scan_en    (scan_en),
    .request    (macro_request[2]),
    .write      (write_pending),
    .address    (macro_address),
    .write_data (macro_write_data),
    .write_mask ('1),
    .read_data  (read_data[2])
  );

  dmsc_sram_1024x64 u_pan3 (
    .clk        (clk),
    .scan_en    (scan_en),
    .request    (macro_request[3]),
    .write      (write_pending),
    .address    (macro_address),
    .write_data (macro_write_data),
    .write_mask ('1),
    .read_data  (read_data[3])
  );

  // Output beats
  assign beat_start = lead_count == 6'(BEAT_LEAD - 1);

  always_ff @(posedge clk or negedge rst_n_int) begin
    if (!rst_n_int) begin
      beat_running <= 1'b0;
      beat_index <= '0;
      delayed_valid <= 1'b0;
    end else begin
      delayed_valid <= beat_running;
      if (beat_start) begin
        beat_running <= 1'b1;
        beat_index <= '0;
      end else if (beat_running) begin
        beat_running <= beat_index != 10'd1023;
        beat_index <= beat_index + 10'd1;
      end
    end
  end

  assign beat_slot = beat_index[2:0];
  assign beat_group = beat_index[4:3];
  assign whole_word = read_data[word_macro(beat_group, beat_slot[2:1] - 2'd1)][63:16];
  assign whole_beat = beat_slot[0] ? whole_word[47:24] : whole_word[23:0];
  assign split_low = read_data[word_macro(beat_group, beat_slot[0] ? 2'd2 : 2'd0)][15:0];
  assign middle_word = read_data[word_macro(beat_group, 2'd1)][15:0];
  assign split_beat = beat_slot[0] ? {split_low, middle_word[15:8]} : {middle_word[7:0], split_low};

  dmsc_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (beat_running),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    delayed_data <= (beat_slot[2:1] == 2'd0) ? split_beat : whole_beat;
  end

  // Checks
  // A read waits at most one clock. Reset only disables these checks, which
  // are no synchronous use of it.
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n_int) !(schedule_read && read_wanted && write_pending));
  assert property (@(posedge clk) disable iff (!rst_n_int) !(read_held && read_wanted && write_pending));
  /* verilator lint_on SYNCASYNCNET */

endmodule
