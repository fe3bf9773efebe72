// Reciprocal seed table, floor(2^23 / (129 + 2 index))

module dmsc_solver_seed (
  input  logic [5:0]  index,
  output logic [15:0] seed
);

  // The loop index is a constant in each branch, so every entry folds to a
  // constant and no divider is built.
  function automatic logic [15:0] seed_entry(input int entry);
    return 16'(32'd8388608 / (32'd129 + 32'(2 * entry)));
  endfunction

  always_comb begin
    seed = '0;
    for (int entry = 0; entry < 64; entry++) begin
      if (index == 6'(entry)) begin
        seed = seed_entry(entry);
      end
    end
  end

endmodule
