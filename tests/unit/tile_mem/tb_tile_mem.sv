// Unit testbench of the tile memory on the kit's memory models, driven from a file

module tb_tile_mem;

  localparam int MACROS = 3;
  localparam int WORDS = 1024;
  localparam int COEFFICIENTS = 512;

  typedef struct {
    bit         valid;
    bit         write;
    bit         optional;
    logic [9:0] address;
    logic [63:0] data;
  } access_t;

  string            folder;
  int               stimulus_file;
  int               cycle;
  int               errors;
  bit               done;

  logic             clk;
  logic             rst_n_int;
  logic             scan_en;
  logic             st_write;
  logic [1:0]       st_macro;
  logic [8:0]       st_address;
  logic [63:0]      st_data;
  logic             sh_read;
  logic [8:0]       sh_address;
  logic [1:0]       sh_macro_a;
  logic [1:0]       sh_macro_b;
  logic             sh_same;
  logic [63:0]      sh_data_a;
  logic [63:0]      sh_data_b;
  logic [2:0]       solver_read_enable;
  logic [8:0]       solver_read_address;
  logic [2:0]       solver_read_valid;
  logic [2:0][63:0] solver_read_data;
  logic             solver_write;
  logic [1:0]       solver_write_macro;
  logic [8:0]       solver_write_address;
  logic [63:0]      solver_write_data;

  // Next stimulus record
  string            kind;
  int               record_cycle;
  int               field_1;
  int               field_2;
  int               field_3;
  int               field_4;
  logic [63:0]      field_data;
  int               reset_until;
  int               scan_until;

  dmsc_tile_mem u_tile_mem (
    .clk                  (clk),
    .rst_n_int            (rst_n_int),
    .scan_en              (scan_en),
    .st_write             (st_write),
    .st_macro             (st_macro),
    .st_address           (st_address),
    .st_data              (st_data),
    .sh_read              (sh_read),
    .sh_address           (sh_address),
    .sh_macro_a           (sh_macro_a),
    .sh_macro_b           (sh_macro_b),
    .sh_same              (sh_same),
    .sh_data_a            (sh_data_a),
    .sh_data_b            (sh_data_b),
    .solver_read_enable   (solver_read_enable),
    .solver_read_address  (solver_read_address),
    .solver_read_valid    (solver_read_valid),
    .solver_read_data     (solver_read_data),
    .solver_write         (solver_write),
    .solver_write_macro   (solver_write_macro),
    .solver_write_address (solver_write_address),
    .solver_write_data    (solver_write_data)
  );

  // Macro pins and wrapper requests
  wire [MACROS-1:0] macro_clk = {u_tile_mem.u_tile2.u_macro.A_CLK, u_tile_mem.u_tile1.u_macro.A_CLK,
                                 u_tile_mem.u_tile0.u_macro.A_CLK};
  wire [MACROS-1:0] macro_men = {u_tile_mem.u_tile2.u_macro.A_MEN, u_tile_mem.u_tile1.u_macro.A_MEN,
                                 u_tile_mem.u_tile0.u_macro.A_MEN};
  wire [MACROS-1:0] macro_wen = {u_tile_mem.u_tile2.u_macro.A_WEN, u_tile_mem.u_tile1.u_macro.A_WEN,
                                 u_tile_mem.u_tile0.u_macro.A_WEN};
  wire [MACROS-1:0] macro_ren = {u_tile_mem.u_tile2.u_macro.A_REN, u_tile_mem.u_tile1.u_macro.A_REN,
                                 u_tile_mem.u_tile0.u_macro.A_REN};
  wire [9:0]        macro_address [MACROS];
  wire [63:0]       macro_din [MACROS];
  wire [MACROS-1:0] wrapper_request = {u_tile_mem.u_tile2.request, u_tile_mem.u_tile1.request,
                                       u_tile_mem.u_tile0.request};
  wire [MACROS-1:0] wrapper_write = {u_tile_mem.u_tile2.write, u_tile_mem.u_tile1.write,
                                     u_tile_mem.u_tile0.write};

  assign macro_address[0] = u_tile_mem.u_tile0.u_macro.A_ADDR;
  assign macro_address[1] = u_tile_mem.u_tile1.u_macro.A_ADDR;
  assign macro_address[2] = u_tile_mem.u_tile2.u_macro.A_ADDR;
  assign macro_din[0] = u_tile_mem.u_tile0.u_macro.A_DIN;
  assign macro_din[1] = u_tile_mem.u_tile1.u_macro.A_DIN;
  assign macro_din[2] = u_tile_mem.u_tile2.u_macro.A_DIN;

  // Pins as the coming edge sees them, and whether the edge reached the pin
  logic [MACROS-1:0] pin_men;
  logic [MACROS-1:0] pin_wen;
  logic [MACROS-1:0] pin_ren;
  logic [MACROS-1:0] pin_request;
  logic [MACROS-1:0] pin_write;
  logic [9:0]        pin_address [MACROS];
  logic [63:0]       pin_din [MACROS];
  logic              pin_scan;
  logic [MACROS-1:0] clock_seen;
  logic [MACROS-1:0] read_before;

  for (genvar m = 0; m < MACROS; m++) begin : g_clock
    always @(posedge macro_clk[m]) begin
      clock_seen[m] = 1'b1;
    end
  end

`ifdef CHECK_CAPTURE_CLOCK
  // Read capture clock of each wrapper
  wire [MACROS-1:0] capture_clk = {u_tile_mem.u_tile2.u_capture_gate.gated_clk,
                                   u_tile_mem.u_tile1.u_capture_gate.gated_clk,
                                   u_tile_mem.u_tile0.u_capture_gate.gated_clk};
  logic [MACROS-1:0] capture_seen;

  for (genvar m = 0; m < MACROS; m++) begin : g_capture
    always @(posedge capture_clk[m]) begin
      capture_seen[m] = 1'b1;
    end
  end
`endif

  // Reference memory: the words, and whether each is known
  logic [63:0]      memory [MACROS][WORDS];
  bit               known [MACROS][WORDS];

  // Solver accesses that wait a clock behind a statistics write or a
  // sharpener read
  bit               held [MACROS];
  access_t          held_access [MACROS];

  // Accesses of the coming edge
  access_t          expected [MACROS];
  bit               expected_scan;

  // Solver read returns by macro and parity of the due clock, because a
  // waiting access and the next one can return on consecutive clocks
  bit               return_due [MACROS][2];
  int               return_cycle [MACROS][2];
  logic [9:0]       return_address [MACROS][2];
  logic [63:0]      return_word [MACROS][2];
  bit               return_known [MACROS][2];

  // Sharpener words: the pair in flight and the pair on the port
  bit               sharpen_due;
  int               sharpen_cycle;
  logic [63:0]      sharpen_next [2];
  bit               sharpen_next_known [2];
  int               sharpen_next_read;
  logic [8:0]       sharpen_next_column;
  logic [63:0]      sharpen_shown [2];
  bit               sharpen_shown_known [2];
  int               sharpen_shown_read;
  logic [8:0]       sharpen_shown_column;

  // Counts
  int               reads [MACROS];
  int               writes [MACROS];
  int               required_reads [MACROS];
  int               required_writes [MACROS];
  int               suppressed [MACROS];
  int               waited_reads;
  int               waited_writes;
  int               waited_same_word;
  int               solver_returns;
  int               sharpen_words;
  int               encoding_clocks [MACROS];
  int               encoding_first [MACROS];
  int               encoding_last [MACROS];

  function automatic void error(string text);
    if (errors < 20) begin
      $display("ERROR clock %0d: %s", cycle, text);
    end
    errors++;
  endfunction

  function automatic string access_text(access_t access);
    if (access.write) begin
      return $sformatf("write of %016h to address %0d", access.data, access.address);
    end
    return $sformatf("read of address %0d", access.address);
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
      "S", "W": count = $fscanf(stimulus_file, "%d %d %h", field_1, field_2, field_data);
      "H": count = $fscanf(stimulus_file, "%d %d %d %d", field_1, field_2, field_3, field_4);
      "R": count = $fscanf(stimulus_file, "%d %d", field_1, field_2);
      "X", "E": count = $fscanf(stimulus_file, "%d", field_1);
      default: count = 0;
    endcase
  endtask

  // Reference model of one edge
  // Statistics writes and sharpener reads take their macro at once. A solver
  // access to a macro that one of them takes waits exactly one clock, and
  // otherwise goes at once. A read returns the word as it stands after every
  // access of earlier clocks.
  task automatic model_edge();
    bit      priority_hit [MACROS];
    access_t priority_access [MACROS];
    access_t solver_access [MACROS];
    bit      in_reset;

    in_reset = !rst_n_int;
    expected_scan = scan_en;
    for (int m = 0; m < MACROS; m++) begin
      priority_hit[m] = 1'b0;
      priority_access[m] = '{default: '0};
      solver_access[m] = '{default: '0};
      expected[m] = '{default: '0};
    end

    if (st_write) begin
      priority_hit[st_macro] = 1'b1;
      priority_access[st_macro] = '{valid: 1'b1, write: 1'b1, optional: 1'b0,
                                    address: {1'b0, st_address}, data: st_data};
    end
    if (sh_read) begin
      priority_hit[sh_macro_a] = 1'b1;
      priority_access[sh_macro_a] = '{valid: 1'b1, write: 1'b0, optional: 1'b0,
                                      address: {1'b1, sh_address}, data: '0};
      if (!sh_same) begin
        priority_hit[sh_macro_b] = 1'b1;
        priority_access[sh_macro_b] = '{valid: 1'b1, write: 1'b0, optional: 1'b0,
                                        address: {1'b1, sh_address}, data: '0};
      end
    end
    if (sh_read && sharpen_due) begin
      error("bench sent sharpener reads on consecutive clocks");
    end
    if (st_write && sh_read && (st_macro == sh_macro_a || (!sh_same && st_macro == sh_macro_b))) begin
      error($sformatf("bench sent a statistics write and a sharpener read to u_tile%0d on one clock", st_macro));
    end
    for (int m = 0; m < MACROS; m++) begin
      if (solver_read_enable[m] && solver_write && solver_write_macro == 2'(m)) begin
        error($sformatf("bench sent a solver read and write to u_tile%0d on one clock", m));
      end
      if (solver_read_enable[m]) begin
        solver_access[m] = '{valid: 1'b1, write: 1'b0, optional: 1'b0,
                             address: {1'b0, solver_read_address}, data: '0};
      end
      if (solver_write && solver_write_macro == 2'(m)) begin
        solver_access[m] = '{valid: 1'b1, write: 1'b1, optional: 1'b0,
                             address: {1'b1, solver_write_address}, data: solver_write_data};
      end
    end

    for (int m = 0; m < MACROS; m++) begin
      if (in_reset) begin
        // A waiting access may or may not be made as the reset falls.
        if (held[m]) begin
          expected[m] = held_access[m];
          expected[m].optional = 1'b1;
          if (held_access[m].write) begin
            known[m][held_access[m].address] = 1'b0;
          end
        end
        held[m] = 1'b0;
        if (priority_hit[m] || solver_access[m].valid) begin
          error("bench drove an access during reset");
        end
      end else if (priority_hit[m]) begin
        if (held[m]) begin
          error($sformatf("bench broke the one-clock wait on u_tile%0d", m));
        end
        expected[m] = priority_access[m];
        if (solver_access[m].valid) begin
          held[m] = 1'b1;
          held_access[m] = solver_access[m];
          if (solver_access[m].write) begin
            waited_writes++;
          end else begin
            waited_reads++;
            if (st_write && st_macro == 2'(m) && {1'b0, st_address} == solver_access[m].address) begin
              waited_same_word++;
            end
          end
        end
      end else if (held[m]) begin
        if (solver_access[m].valid) begin
          error($sformatf("bench sent a solver access to u_tile%0d while one waits", m));
        end
        expected[m] = held_access[m];
        held[m] = 1'b0;
      end else begin
        expected[m] = solver_access[m];
      end
    end

    // Solver returns and sharpener words of this edge's reads
    for (int m = 0; m < MACROS; m++) begin
      if (expected[m].valid && !expected[m].optional && !expected[m].write && !expected[m].address[9]) begin
        return_due[m][(cycle + 1) % 2] = 1'b1;
        return_cycle[m][(cycle + 1) % 2] = cycle + 1;
        return_address[m][(cycle + 1) % 2] = expected[m].address;
        return_word[m][(cycle + 1) % 2] = memory[m][expected[m].address];
        return_known[m][(cycle + 1) % 2] = known[m][expected[m].address] && !scan_en;
      end
    end
    if (sh_read && !in_reset) begin
      sharpen_due = 1'b1;
      sharpen_cycle = cycle + 1;
      sharpen_next_read = cycle;
      sharpen_next_column = sh_address;
      sharpen_next[0] = memory[sh_macro_a][{1'b1, sh_address}];
      sharpen_next_known[0] = known[sh_macro_a][{1'b1, sh_address}] && !scan_en;
      if (sh_same) begin
        sharpen_next[1] = sharpen_next[0];
        sharpen_next_known[1] = sharpen_next_known[0];
      end else begin
        sharpen_next[1] = memory[sh_macro_b][{1'b1, sh_address}];
        sharpen_next_known[1] = known[sh_macro_b][{1'b1, sh_address}] && !scan_en;
      end
    end

    // Writes land at the end of the edge, and scan_en holds every access off.
    for (int m = 0; m < MACROS; m++) begin
      if (expected[m].valid && expected[m].write && !expected[m].optional) begin
        memory[m][expected[m].address] = expected[m].data;
        known[m][expected[m].address] = !scan_en;
      end
    end
  endtask

  // Inputs of the coming edge
  task automatic drive();
    st_write = 1'b0;
    sh_read = 1'b0;
    solver_read_enable = '0;
    solver_write = 1'b0;
    if (cycle >= reset_until && !rst_n_int) begin
      rst_n_int = 1'b1;
    end
    if (cycle >= scan_until) begin
      scan_en = 1'b0;
    end
    while (record_cycle == cycle && !done) begin
      case (kind)
        "S": begin
          st_write = 1'b1;
          st_macro = 2'(field_1);
          st_address = 9'(field_2);
          st_data = field_data;
        end
        "H": begin
          sh_read = 1'b1;
          sh_address = 9'(field_1);
          sh_macro_a = 2'(field_2);
          sh_macro_b = 2'(field_3);
          sh_same = 1'(field_4);
        end
        "R": begin
          solver_read_enable = 3'(field_1);
          solver_read_address = 9'(field_2);
        end
        "W": begin
          solver_write = 1'b1;
          solver_write_macro = 2'(field_1);
          solver_write_address = 9'(field_2);
          solver_write_data = field_data;
        end
        "X": begin
          rst_n_int = 1'b0;
          reset_until = field_1;
          // The reset drops what is in flight.
          for (int m = 0; m < MACROS; m++) begin
            return_due[m] = '{1'b0, 1'b0};
          end
          sharpen_due = 1'b0;
          sharpen_shown_known = '{1'b0, 1'b0};
        end
        "E": begin
          scan_en = 1'b1;
          scan_until = field_1;
          // The sharpener's hold register is clocked throughout.
          sharpen_shown_known = '{1'b0, 1'b0};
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
    if (!st_write) begin
      st_macro = 2'($urandom);
      st_address = 9'($urandom);
      st_data = {$urandom, $urandom};
    end
    if (!sh_read) begin
      sh_address = 9'($urandom);
      sh_macro_a = 2'($urandom);
      sh_macro_b = 2'($urandom);
      sh_same = 1'($urandom);
    end
    model_edge();
  endtask

  // Pins just before the edge
  task automatic sample();
    pin_men = macro_men;
    pin_wen = macro_wen;
    pin_ren = macro_ren;
    pin_request = wrapper_request;
    pin_write = wrapper_write;
    pin_scan = scan_en;
    for (int m = 0; m < MACROS; m++) begin
      pin_address[m] = macro_address[m];
      pin_din[m] = macro_din[m];
      if (scan_en && macro_men[m]) begin
        error($sformatf("A_MEN high while scan_en is high at u_tile%0d before the edge", m));
      end
    end
  endtask

  task automatic check_accesses();
    access_t seen;
    for (int m = 0; m < MACROS; m++) begin
      seen = '{valid: pin_men[m] && clock_seen[m], write: pin_wen[m], optional: 1'b0,
               address: pin_address[m], data: pin_din[m]};
      // Pin encoding on every edge: A_MEN the request with scan_en low,
      // A_WEN the write bit and A_REN its complement, so a write never reads
      if (pin_men[m] !== (pin_request[m] & ~pin_scan) || pin_wen[m] !== pin_write[m]
          || pin_ren[m] !== ~pin_write[m]) begin
        if (encoding_clocks[m] == 0) begin
          encoding_first[m] = cycle;
        end
        encoding_clocks[m]++;
        encoding_last[m] = cycle;
        error($sformatf("u_tile%0d pins A_MEN %0d A_WEN %0d A_REN %0d with request %0d write %0d scan_en %0d",
                        m, pin_men[m], pin_wen[m], pin_ren[m], pin_request[m], pin_write[m], pin_scan));
      end
      if (seen.valid) begin
        if (seen.write) begin
          writes[m]++;
        end else begin
          reads[m]++;
        end
      end
      if (pin_scan && pin_request[m]) begin
        suppressed[m]++;
      end
      if (expected[m].valid && !expected[m].optional && !pin_scan) begin
        if (expected[m].write) begin
          required_writes[m]++;
        end else begin
          required_reads[m]++;
        end
      end

      if (seen.valid && !expected[m].valid) begin
        error($sformatf("extra access: u_tile%0d %s with none due", m, access_text(seen)));
      end else if (!seen.valid && expected[m].valid && !expected[m].optional && !pin_scan) begin
        error($sformatf("missing access: u_tile%0d %s was due", m, access_text(expected[m])));
      end else if (seen.valid && expected[m].valid) begin
        if (seen.write != expected[m].write || seen.address != expected[m].address
            || (seen.write && seen.data !== expected[m].data)) begin
          error($sformatf("wrong access: u_tile%0d %s, expected %s", m, access_text(seen), access_text(expected[m])));
        end
      end
      if (scan_en && macro_men[m]) begin
        error($sformatf("A_MEN high while scan_en is high at u_tile%0d after the edge", m));
      end
    end

`ifdef CHECK_CAPTURE_CLOCK
    // The capture clock rises exactly on the clocks after a read, unless
    // scan_en forces it on. The first edge has no clock before it.
    for (int m = 0; m < MACROS; m++) begin
      if (cycle > 0 && !pin_scan && capture_seen[m] != read_before[m]) begin
        if (capture_seen[m]) begin
          error($sformatf("capture clock of u_tile%0d rose with no read on the clock before", m));
        end else begin
          error($sformatf("capture clock of u_tile%0d did not rise after a read", m));
        end
      end
    end
    capture_seen = '0;
`endif
    read_before = pin_men & ~pin_wen & clock_seen;
    clock_seen = '0;
  endtask

  task automatic check_outputs();
    // Solver returns
    for (int m = 0; m < MACROS; m++) begin
      int slot;
      slot = cycle % 2;
      if (return_due[m][slot] && return_cycle[m][slot] == cycle) begin
        return_due[m][slot] = 1'b0;
        solver_returns++;
        if (!solver_read_valid[m]) begin
          error($sformatf("solver_read_valid of u_tile%0d low where the read of address %0d returns",
                          m, return_address[m][slot]));
        end else if (return_known[m][slot] && solver_read_data[m] !== return_word[m][slot]) begin
          error($sformatf("solver read data of u_tile%0d address %0d: %016h, expected %016h",
                          m, return_address[m][slot], solver_read_data[m], return_word[m][slot]));
        end
      end else if (solver_read_valid[m]) begin
        error($sformatf("solver_read_valid of u_tile%0d high with no read returning", m));
      end
    end

    // Sharpener words, held until the next pair arrives
    if (sharpen_due && sharpen_cycle == cycle) begin
      sharpen_due = 1'b0;
      sharpen_words++;
      sharpen_shown = sharpen_next;
      sharpen_shown_known = sharpen_next_known;
      sharpen_shown_read = sharpen_next_read;
      sharpen_shown_column = sharpen_next_column;
    end
    if (sharpen_shown_known[0] && sh_data_a !== sharpen_shown[0]) begin
      error($sformatf("sharpener data a of column %0d (read at clock %0d): %016h, expected %016h",
                      sharpen_shown_column, sharpen_shown_read, sh_data_a, sharpen_shown[0]));
    end
    if (sharpen_shown_known[1] && sh_data_b !== sharpen_shown[1]) begin
      error($sformatf("sharpener data b of column %0d (read at clock %0d): %016h, expected %016h",
                      sharpen_shown_column, sharpen_shown_read, sh_data_b, sharpen_shown[1]));
    end
  endtask

  initial begin
    clk = 1'b0;
    rst_n_int = 1'b0;
    scan_en = 1'b0;
    solver_read_address = '0;
    solver_write_macro = 2'd3;
    solver_write_address = '0;
    solver_write_data = '0;
    cycle = 0;
    errors = 0;
    reset_until = 0;
    scan_until = 0;
    done = 1'b0;
    clock_seen = '0;
    read_before = '0;
`ifdef CHECK_CAPTURE_CLOCK
    capture_seen = '0;
`endif
    for (int m = 0; m < MACROS; m++) begin
      held[m] = 1'b0;
      return_due[m] = '{1'b0, 1'b0};
      reads[m] = 0;
      writes[m] = 0;
      required_reads[m] = 0;
      required_writes[m] = 0;
      suppressed[m] = 0;
      encoding_clocks[m] = 0;
      encoding_first[m] = 0;
      encoding_last[m] = 0;
      for (int word = 0; word < WORDS; word++) begin
        known[m][word] = 1'b0;
        memory[m][word] = '0;
      end
    end
    sharpen_due = 1'b0;
    sharpen_shown_known = '{1'b0, 1'b0};
    waited_reads = 0;
    waited_writes = 0;
    waited_same_word = 0;
    solver_returns = 0;
    sharpen_words = 0;
    if (!$value$plusargs("case=%s", folder)) begin
      $fatal(1, "no +case=FOLDER");
    end
    stimulus_file = $fopen({folder, "/stimulus.txt"}, "r");
    if (stimulus_file == 0) begin
      $fatal(1, "cannot open the stimulus of %s", folder);
    end
    next_record();

    drive();
    #4;
    sample();
    while (!done) begin
      #1;
      clk = 1'b1;
      #5;
      clk = 1'b0;
      check_outputs();
      check_accesses();
      cycle++;
      drive();
      #4;
      sample();
    end

    for (int m = 0; m < MACROS; m++) begin
      for (int slot = 0; slot < 2; slot++) begin
        if (return_due[m][slot]) begin
          error($sformatf("solver read of u_tile%0d address %0d never returned", m, return_address[m][slot]));
        end
      end
    end
    for (int m = 0; m < MACROS; m++) begin
      if (encoding_clocks[m] != 0) begin
        $display("ERROR u_tile%0d pins off the encoding on %0d clocks, from clock %0d to %0d",
                 m, encoding_clocks[m], encoding_first[m], encoding_last[m]);
      end
    end
    for (int m = 0; m < MACROS; m++) begin
      $display("ACCESSES u_tile%0d reads %0d writes %0d required reads %0d writes %0d scan_held %0d",
               m, reads[m], writes[m], required_reads[m], required_writes[m], suppressed[m]);
    end
    $display("WAITS solver reads %0d, of them on the word being written %0d, solver writes %0d",
             waited_reads, waited_same_word, waited_writes);
    $display("RESULT clocks %0d solver returns %0d sharpener pairs %0d errors %0d",
             cycle, solver_returns, sharpen_words, errors);
    if (errors != 0) begin
      $fatal(1, "FAIL");
    end
    $finish;
  end

endmodule
