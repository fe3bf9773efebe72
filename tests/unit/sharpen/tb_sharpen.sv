// Unit testbench of the pan delay and the sharpener, driven from files

module tb_sharpen;

  string       folder;
  int          stimulus_file;
  int          reads_file;
  int          beats_file;
  int          trace_file;
  int          cycle;
  int          errors;
  int          read_count;
  int          beat_count;
  bit          done;

  logic        clk;
  logic        rst_n_int;
  logic        scan_en;
  logic        line_start;
  logic [13:0] line_index;
  logic [13:0] frame_lines;
  logic        pan_valid;
  logic        pan_first;
  logic [13:0] pan_row;
  logic [23:0] pan_data;
  logic        delayed_valid;
  logic [23:0] delayed_data;
  logic        sh_read;
  logic [8:0]  sh_address;
  logic [1:0]  sh_macro_a;
  logic [1:0]  sh_macro_b;
  logic        sh_same;
  logic [63:0] sh_data_a;
  logic [63:0] sh_data_b;
  logic        sh_out_valid;
  logic        sh_out_first;
  logic        sh_out_last;
  logic [95:0] sh_out_data;

  // Next expected records
  int          read_cycle;
  int          read_address;
  int          read_macro_a;
  int          read_macro_b;
  int          read_same;
  int          beat_cycle;
  int          beat_first;
  int          beat_last;
  logic [95:0] beat_data;

  // Next stimulus record
  string       kind;
  int          record_cycle;
  int          field_1;
  int          field_2;
  int          field_3;
  logic [63:0] field_data;
  int          reset_until;
  int          scan_edges;

  // Tile memory port: coefficient half of the three macros
  logic [63:0] coefficients [3][512];
  logic        tile_pending;
  logic [63:0] tile_word_a;
  logic [63:0] tile_word_b;

  // The pan delay keeps scan_en low, because it would hold off the pan
  // macros and lose the rows that the sharpener takes.
  dmsc_pan_delay u_pan_delay (
    .clk           (clk),
    .rst_n_int     (rst_n_int),
    .scan_en       (1'b0),
    .line_start    (line_start),
    .line_index    (line_index),
    .pan_valid     (pan_valid),
    .pan_first     (pan_first),
    .pan_row       (pan_row),
    .pan_data      (pan_data),
    .delayed_valid (delayed_valid),
    .delayed_data  (delayed_data)
  );

  dmsc_sharpen u_sharpen (
    .clk           (clk),
    .rst_n_int     (rst_n_int),
`ifdef SHARPEN_SCAN_EN
    .scan_en       (scan_en),
`endif
    .line_start    (line_start),
    .line_index    (line_index),
    .frame_lines   (frame_lines),
    .delayed_valid (delayed_valid),
    .delayed_data  (delayed_data),
    .sh_read       (sh_read),
    .sh_address    (sh_address),
    .sh_macro_a    (sh_macro_a),
    .sh_macro_b    (sh_macro_b),
    .sh_same       (sh_same),
    .sh_data_a     (sh_data_a),
    .sh_data_b     (sh_data_b),
    .sh_out_valid  (sh_out_valid),
    .sh_out_first  (sh_out_first),
    .sh_out_last   (sh_out_last),
    .sh_out_data   (sh_out_data)
  );

`ifdef SHARPEN_SCAN_EN
  // Gated clocks of the column pipeline
  localparam int GATES = 7;
  localparam string GATE_NAMES [GATES] = '{"u_slope_vertical_gate", "u_slope_column_gate",
                                           "u_offset_vertical_gate", "u_offset_column_gate",
                                           "u_beat_gate", "u_blend_gate", "u_product_gate"};

  wire [GATES-1:0] gated_clock = {u_sharpen.u_product_gate.gated_clk, u_sharpen.u_blend_gate.gated_clk,
                                  u_sharpen.u_beat_gate.gated_clk, u_sharpen.u_offset_column_gate.gated_clk,
                                  u_sharpen.u_offset_vertical_gate.gated_clk, u_sharpen.u_slope_column_gate.gated_clk,
                                  u_sharpen.u_slope_vertical_gate.gated_clk};
  logic [GATES-1:0] gated_seen = '0;

  for (genvar g = 0; g < GATES; g++) begin : g_gated
    always @(posedge gated_clock[g]) begin
      gated_seen[g] = 1'b1;
    end
  end
`endif

  // Where both rows are the same row the b port carries a scrambled word, so
  // a sharpener that used it would fail.
  always @(posedge clk) begin
    tile_pending <= sh_read;
    if (sh_read) begin
      tile_word_a <= coefficients[sh_macro_a][sh_address];
      tile_word_b <= sh_same ? ~coefficients[sh_macro_a][sh_address] : coefficients[sh_macro_b][sh_address];
    end
    if (tile_pending) begin
      sh_data_a <= tile_word_a;
      sh_data_b <= tile_word_b;
    end
  end

  task automatic next_read();
    if ($fscanf(reads_file, "%d %d %d %d %d", read_cycle, read_address, read_macro_a, read_macro_b, read_same) != 5) begin
      read_cycle = -1;
    end
  endtask

  task automatic next_beat();
    if ($fscanf(beats_file, "%d %d %d %h", beat_cycle, beat_first, beat_last, beat_data) != 4) begin
      beat_cycle = -1;
    end
  endtask

  task automatic next_record();
    int count;
    count = $fscanf(stimulus_file, "%s %d", kind, record_cycle);
    if (count != 2) begin
      $display("ERROR stimulus ends without Q");
      errors++;
      kind = "Q";
      record_cycle = cycle;
      return;
    end
    case (kind)
      "S", "F": count = $fscanf(stimulus_file, "%d", field_1);
      "P": count = $fscanf(stimulus_file, "%d %d %h", field_1, field_2, field_data);
      "W": count = $fscanf(stimulus_file, "%d %d %h", field_1, field_2, field_data);
      "X", "E": count = $fscanf(stimulus_file, "%d", field_1);
      default: count = 0;
    endcase
  endtask

  function automatic void error(string text);
    if (errors < 20) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
    errors++;
  endfunction

  // Compare at cycle k, then drive the inputs of cycle k
  task automatic step();
    // scan_en still holds the level that the gates latched before edge k.
    if (scan_en) begin
      scan_edges++;
`ifdef SHARPEN_SCAN_EN
      for (int g = 0; g < GATES; g++) begin
        if (!gated_seen[g]) begin
          error($sformatf("gated clock of %s did not rise with scan_en high", GATE_NAMES[g]));
        end
      end
`endif
    end
`ifdef SHARPEN_SCAN_EN
    gated_seen = '0;
`endif

    if (sh_read) begin
      read_count++;
      if (read_cycle != cycle) begin
        error($sformatf("unexpected read of column %0d (next expected at %0d)", sh_address, read_cycle));
      end else begin
        if (sh_address != 9'(read_address) || sh_macro_a != 2'(read_macro_a) || sh_macro_b != 2'(read_macro_b) || sh_same != 1'(read_same)) begin
          error($sformatf("read %0d/%0d/%0d/%0d, expected %0d/%0d/%0d/%0d", sh_address, sh_macro_a, sh_macro_b, sh_same, read_address, read_macro_a, read_macro_b, read_same));
        end
        next_read();
      end
    end else if (read_cycle == cycle) begin
      error($sformatf("missing read of column %0d", read_address));
      next_read();
    end

    if (sh_out_valid) begin
      beat_count++;
      if (beat_cycle != cycle) begin
        error($sformatf("unexpected output beat (next expected at %0d)", beat_cycle));
      end else begin
        if (sh_out_data != beat_data || sh_out_first != 1'(beat_first) || sh_out_last != 1'(beat_last)) begin
          error($sformatf("beat %h first %0d last %0d, expected %h first %0d last %0d", sh_out_data, sh_out_first, sh_out_last, beat_data, beat_first, beat_last));
        end
        next_beat();
      end
    end else if (beat_cycle == cycle) begin
      error("missing output beat");
      next_beat();
    end

    for (int m = 0; m < 4; m++) begin
      if (u_pan_delay.macro_request[m]) begin
        $fdisplay(trace_file, "A %0d %0d %0d %0d", cycle, m, u_pan_delay.write_pending, u_pan_delay.macro_address);
      end
    end

    line_start = 1'b0;
    pan_valid = 1'b0;
    pan_first = 1'b0;
    if (cycle >= reset_until) begin
      rst_n_int = 1'b1;
    end
    while (record_cycle == cycle && !done) begin
      case (kind)
        "S": begin
          line_start = 1'b1;
          line_index = 14'(field_1);
        end
        "F": frame_lines = 14'(field_1);
        "P": begin
          pan_valid = 1'b1;
          pan_first = 1'(field_1);
          pan_row = 14'(field_2);
          pan_data = field_data[23:0];
        end
        "W": coefficients[field_1][field_2] = field_data;
        "X": begin
          rst_n_int = 1'b0;
          reset_until = field_1;
        end
        "E": scan_en = 1'(field_1);
        "Q": done = 1'b1;
        default: error($sformatf("unknown stimulus record %s", kind));
      endcase
      if (!done) begin
        next_record();
      end
    end
    if (record_cycle < cycle && !done) begin
      error("stimulus out of order");
      done = 1'b1;
    end
  endtask

  initial begin
    clk = 1'b0;
    rst_n_int = 1'b0;
    scan_en = 1'b0;
    line_start = 1'b0;
    line_index = '0;
    frame_lines = 14'd16;
    pan_valid = 1'b0;
    pan_first = 1'b0;
    pan_row = '0;
    pan_data = '0;
    cycle = 0;
    errors = 0;
    read_count = 0;
    beat_count = 0;
    reset_until = 0;
    scan_edges = 0;
    done = 1'b0;
    if (!$value$plusargs("case=%s", folder)) begin
      $fatal(1, "no +case=FOLDER");
    end
    stimulus_file = $fopen({folder, "/stimulus.txt"}, "r");
    reads_file = $fopen({folder, "/reads.txt"}, "r");
    beats_file = $fopen({folder, "/beats.txt"}, "r");
    trace_file = $fopen({folder, "/trace.txt"}, "w");
    if (stimulus_file == 0 || reads_file == 0 || beats_file == 0 || trace_file == 0) begin
      $fatal(1, "cannot open the files of %s", folder);
    end
    next_read();
    next_beat();
    next_record();

    while (!done) begin
      #5;
      clk = 1'b1;
      #5;
      clk = 1'b0;
      cycle++;
      step();
    end

    if (read_cycle != -1) begin
      error($sformatf("expected read at %0d never came", read_cycle));
    end
    if (beat_cycle != -1) begin
      error($sformatf("expected beat at %0d never came", beat_cycle));
    end
    $fclose(trace_file);
    $display("RESULT %s cycles %0d reads %0d beats %0d scan edges %0d errors %0d", folder, cycle, read_count, beat_count,
             scan_edges, errors);
    if (errors != 0) begin
      $fatal(1, "FAIL");
    end
    $finish;
  end

endmodule
