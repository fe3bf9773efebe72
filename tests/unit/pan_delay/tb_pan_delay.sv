// Unit testbench of the pan delay on the kit's memory models, driven from files

module tb_pan_delay;

  localparam int MACROS = 4;

  typedef struct {
    int start;
    int finish;
    bit required;
  } need_t;

  string       folder;
  int          stimulus_file;
  int          expected_file;
  int          needs_file;
  int          cycle;
  int          errors;
  int          beat_count;
  int          checked_count;
  bit          done;

  logic        clk;
  logic        rst_n_int;
  logic        scan_en;
  logic        line_start;
  logic [13:0] line_index;
  logic        pan_valid;
  logic        pan_first;
  logic [13:0] pan_row;
  logic [23:0] pan_data;
  logic        delayed_valid;
  logic [23:0] delayed_data;

  // Next stimulus record
  string       kind;
  int          record_cycle;
  int          field_1;
  int          field_2;
  logic [23:0] field_data;
  int          reset_until;
  int          scan_until;

  // Next expected beat
  int          beat_cycle;
  int          beat_checked;
  logic [23:0] beat_data;

  // Next access need from the file
  int          need_macro;
  int          need_write;
  need_t       need_next;
  bit          needs_left;

  dmsc_pan_delay u_pan_delay (
    .clk           (clk),
    .rst_n_int     (rst_n_int),
    .scan_en       (scan_en),
    .line_start    (line_start),
    .line_index    (line_index),
    .pan_valid     (pan_valid),
    .pan_first     (pan_first),
    .pan_row       (pan_row),
    .pan_data      (pan_data),
    .delayed_valid (delayed_valid),
    .delayed_data  (delayed_data)
  );

  // Macro pins and wrapper requests
  wire [MACROS-1:0] macro_clk = {u_pan_delay.u_pan3.u_macro.A_CLK, u_pan_delay.u_pan2.u_macro.A_CLK,
                                 u_pan_delay.u_pan1.u_macro.A_CLK, u_pan_delay.u_pan0.u_macro.A_CLK};
  wire [MACROS-1:0] macro_men = {u_pan_delay.u_pan3.u_macro.A_MEN, u_pan_delay.u_pan2.u_macro.A_MEN,
                                 u_pan_delay.u_pan1.u_macro.A_MEN, u_pan_delay.u_pan0.u_macro.A_MEN};
  wire [MACROS-1:0] macro_wen = {u_pan_delay.u_pan3.u_macro.A_WEN, u_pan_delay.u_pan2.u_macro.A_WEN,
                                 u_pan_delay.u_pan1.u_macro.A_WEN, u_pan_delay.u_pan0.u_macro.A_WEN};
  wire [MACROS-1:0] macro_ren = {u_pan_delay.u_pan3.u_macro.A_REN, u_pan_delay.u_pan2.u_macro.A_REN,
                                 u_pan_delay.u_pan1.u_macro.A_REN, u_pan_delay.u_pan0.u_macro.A_REN};
  wire [MACROS-1:0] wrapper_request = {u_pan_delay.u_pan3.request, u_pan_delay.u_pan2.request,
                                       u_pan_delay.u_pan1.request, u_pan_delay.u_pan0.request};
  wire [MACROS-1:0] wrapper_write = {u_pan_delay.u_pan3.write, u_pan_delay.u_pan2.write,
                                     u_pan_delay.u_pan1.write, u_pan_delay.u_pan0.write};

  // Pins as the coming edge sees them, and whether the edge reached the pin
  logic [MACROS-1:0] pin_men;
  logic [MACROS-1:0] pin_wen;
  logic [MACROS-1:0] pin_ren;
  logic [MACROS-1:0] pin_request;
  logic [MACROS-1:0] pin_request_write;
  logic              pin_scan;
  logic [MACROS-1:0] clock_seen;
  logic [MACROS-1:0] read_before;

  // Access accounting
  need_t       active [2 * MACROS][$];
  int          reads [MACROS];
  int          writes [MACROS];
  int          required [2 * MACROS];
  int          optional [2 * MACROS];
  int          optional_taken [2 * MACROS];
  int          suppressed [2 * MACROS];

  for (genvar m = 0; m < MACROS; m++) begin : g_clock
    always @(posedge macro_clk[m]) begin
      clock_seen[m] = 1'b1;
    end
  end

`ifdef CHECK_CAPTURE_CLOCK
  // Read capture clock of each wrapper
  wire [MACROS-1:0] capture_clk = {u_pan_delay.u_pan3.u_capture_gate.gated_clk,
                                   u_pan_delay.u_pan2.u_capture_gate.gated_clk,
                                   u_pan_delay.u_pan1.u_capture_gate.gated_clk,
                                   u_pan_delay.u_pan0.u_capture_gate.gated_clk};
  logic [MACROS-1:0] capture_seen;

  for (genvar m = 0; m < MACROS; m++) begin : g_capture
    always @(posedge capture_clk[m]) begin
      capture_seen[m] = 1'b1;
    end
  end
`endif

  function automatic void error(string text);
    if (errors < 20) begin
      $display("ERROR clock %0d: %s", cycle, text);
    end
    errors++;
  endfunction

  function automatic string kind_name(int write);
    return write != 0 ? "write" : "read";
  endfunction

  task automatic next_record();
    int count;
    count = $fscanf(stimulus_file, "%s %d", kind, record_cycle);
    if (count != 2) begin
      error("stimulus ends without Q");
      kind = "Q";
      record_cycle = cycle;
      return;
    end
    case (kind)
      "L", "X", "E": count = $fscanf(stimulus_file, "%d", field_1);
      "P": count = $fscanf(stimulus_file, "%d %d %h", field_1, field_2, field_data);
      default: count = 0;
    endcase
  endtask

  task automatic next_beat();
    if ($fscanf(expected_file, "%d %d %h", beat_cycle, beat_checked, beat_data) != 3) begin
      beat_cycle = -1;
    end
  endtask

  task automatic next_need();
    int count;
    count = $fscanf(needs_file, "%d %d %d %d %d", need_macro, need_write, need_next.start,
                    need_next.finish, need_next.required);
    needs_left = count == 5;
  endtask

  // Inputs of the coming edge
  task automatic drive();
    line_start = 1'b0;
    line_index = 14'($urandom);
    pan_valid = 1'b0;
    pan_first = 1'b0;
    pan_row = 14'($urandom);
    pan_data = 24'($urandom);
    if (cycle >= reset_until) begin
      rst_n_int = 1'b1;
    end
    if (cycle >= scan_until) begin
      scan_en = 1'b0;
    end
    while (record_cycle == cycle && !done) begin
      case (kind)
        "L": begin
          line_start = 1'b1;
          line_index = 14'(field_1);
        end
        "P": begin
          pan_valid = 1'b1;
          pan_first = 1'(field_1);
          pan_row = 14'(field_2);
          pan_data = field_data;
        end
        "X": begin
          rst_n_int = 1'b0;
          reset_until = field_1;
        end
        "E": begin
          scan_en = 1'b1;
          scan_until = field_1;
        end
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

  // Pins just before the edge
  task automatic sample();
    pin_men = macro_men;
    pin_wen = macro_wen;
    pin_ren = macro_ren;
    pin_request = wrapper_request;
    pin_request_write = wrapper_write;
    pin_scan = scan_en;
    for (int m = 0; m < MACROS; m++) begin
      if (scan_en && macro_men[m]) begin
        error($sformatf("A_MEN high while scan_en is high at u_pan%0d before the edge", m));
      end
    end
  endtask

  // An access takes the open need of its macro and kind that closes first.
  task automatic account(int m, int write);
    int slot;
    int chosen;
    slot = 2 * m + write;
    chosen = -1;
    for (int i = 0; i < active[slot].size(); i++) begin
      if (active[slot][i].start <= cycle && cycle <= active[slot][i].finish
          && (chosen < 0 || active[slot][i].finish < active[slot][chosen].finish)) begin
        chosen = i;
      end
    end
    if (chosen < 0) begin
      error($sformatf("extra access: u_pan%0d %s with no word due", m, kind_name(write)));
      return;
    end
    if (!active[slot][chosen].required) begin
      optional_taken[slot]++;
    end
    active[slot].delete(chosen);
  endtask

  task automatic check_accesses();
    // Needs that open at this edge
    while (needs_left && need_next.start <= cycle) begin
      active[2 * need_macro + need_write].push_back(need_next);
      if (need_next.required) begin
        required[2 * need_macro + need_write]++;
      end else begin
        optional[2 * need_macro + need_write]++;
      end
      next_need();
    end

    for (int m = 0; m < MACROS; m++) begin
      if (pin_scan && pin_request[m]) begin
        suppressed[2 * m + int'(pin_request_write[m])]++;
      end
      if (pin_men[m] && clock_seen[m]) begin
        if (pin_wen[m] == pin_ren[m]) begin
          error($sformatf("u_pan%0d enabled with A_WEN %0d and A_REN %0d", m, pin_wen[m], pin_ren[m]));
        end
        if (pin_wen[m]) begin
          writes[m]++;
        end else begin
          reads[m]++;
        end
        account(m, int'(pin_wen[m]));
      end
      if (scan_en && macro_men[m]) begin
        error($sformatf("A_MEN high while scan_en is high at u_pan%0d after the edge", m));
      end
    end

    // Needs that close at this edge
    for (int slot = 0; slot < 2 * MACROS; slot++) begin
      for (int i = active[slot].size() - 1; i >= 0; i--) begin
        if (active[slot][i].finish <= cycle) begin
          if (active[slot][i].required) begin
            error($sformatf("missing access: u_pan%0d %s due in clocks %0d to %0d was not made",
                            slot / 2, kind_name(slot % 2), active[slot][i].start, active[slot][i].finish));
          end
          active[slot].delete(i);
        end
      end
    end

`ifdef CHECK_CAPTURE_CLOCK
    // The capture clock rises exactly on the clocks after a read, unless
    // scan_en forces it on. The first edge has no clock before it.
    for (int m = 0; m < MACROS; m++) begin
      if (cycle > 0 && !pin_scan && capture_seen[m] != read_before[m]) begin
        if (capture_seen[m]) begin
          error($sformatf("capture clock of u_pan%0d rose with no read on the clock before", m));
        end else begin
          error($sformatf("capture clock of u_pan%0d did not rise after a read", m));
        end
      end
    end
    capture_seen = '0;
`endif
    read_before = pin_men & ~pin_wen & clock_seen;
    clock_seen = '0;
  endtask

  task automatic check_output();
    if (delayed_valid) begin
      beat_count++;
      if (beat_cycle != cycle) begin
        error($sformatf("unexpected delayed beat (next one due at clock %0d)", beat_cycle));
      end else begin
        if (beat_checked != 0) begin
          checked_count++;
          if (delayed_data !== beat_data) begin
            error($sformatf("delayed data %06h, expected %06h", delayed_data, beat_data));
          end
        end
        next_beat();
      end
    end else if (beat_cycle == cycle) begin
      error("missing delayed beat");
      next_beat();
    end
  endtask

  initial begin
    clk = 1'b0;
    rst_n_int = 1'b0;
    scan_en = 1'b0;
    cycle = 0;
    errors = 0;
    beat_count = 0;
    checked_count = 0;
    reset_until = 0;
    scan_until = 0;
    done = 1'b0;
    clock_seen = '0;
    read_before = '0;
`ifdef CHECK_CAPTURE_CLOCK
    capture_seen = '0;
`endif
    for (int m = 0; m < MACROS; m++) begin
      reads[m] = 0;
      writes[m] = 0;
    end
    for (int slot = 0; slot < 2 * MACROS; slot++) begin
      required[slot] = 0;
      optional[slot] = 0;
      optional_taken[slot] = 0;
      suppressed[slot] = 0;
    end
    if (!$value$plusargs("case=%s", folder)) begin
      $fatal(1, "no +case=FOLDER");
    end
    stimulus_file = $fopen({folder, "/stimulus.txt"}, "r");
    expected_file = $fopen({folder, "/expected.txt"}, "r");
    needs_file = $fopen({folder, "/needs.txt"}, "r");
    if (stimulus_file == 0 || expected_file == 0 || needs_file == 0) begin
      $fatal(1, "cannot open the files of %s", folder);
    end
    next_record();
    next_beat();
    next_need();

    drive();
    #4;
    sample();
    while (!done) begin
      #1;
      clk = 1'b1;
      #5;
      clk = 1'b0;
      check_output();
      check_accesses();
      cycle++;
      drive();
      #4;
      sample();
    end

    if (beat_cycle != -1) begin
      error($sformatf("delayed beat due at clock %0d never came", beat_cycle));
    end
    for (int slot = 0; slot < 2 * MACROS; slot++) begin
      for (int i = 0; i < active[slot].size(); i++) begin
        if (active[slot][i].required) begin
          error($sformatf("missing access: u_pan%0d %s due by clock %0d was not made",
                          slot / 2, kind_name(slot % 2), active[slot][i].finish));
        end
      end
    end
    if (needs_left) begin
      error("access needs left after the last clock");
    end
    for (int m = 0; m < MACROS; m++) begin
      $display("%s%s",
               $sformatf("ACCESSES u_pan%0d reads %0d writes %0d required reads %0d writes %0d", m, reads[m],
                         writes[m], required[2 * m], required[2 * m + 1]),
               $sformatf(" optional reads %0d/%0d writes %0d/%0d scan_held %0d %0d", optional_taken[2 * m],
                         optional[2 * m], optional_taken[2 * m + 1], optional[2 * m + 1], suppressed[2 * m],
                         suppressed[2 * m + 1]));
    end
    $display("RESULT clocks %0d beats %0d checked %0d errors %0d", cycle, beat_count, checked_count, errors);
    if (errors != 0) begin
      $fatal(1, "FAIL");
    end
    $finish;
  end

endmodule
