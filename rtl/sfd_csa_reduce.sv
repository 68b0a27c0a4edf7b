// ============================================================================
// sfd_csa_reduce.sv : carry-save reduction of rows by 3:2 levels
// ============================================================================

module sfd_csa_reduce #(
  parameter int INPUTS  = 3,
  parameter int OUTPUTS = 2,
  parameter int WIDTH   = 8
) (
  input  logic [INPUTS*WIDTH-1:0]  operands,
  output logic [OUTPUTS*WIDTH-1:0] rows
);

  function automatic int next_count(input int count);
    next_count = 2 * (count / 3) + count % 3;
  endfunction

  function automatic int count_at(input int count, input int depth);
    count_at = count;
    for (int l = 0; l < depth; l = l + 1) begin
      count_at = next_count(count_at);
    end
  endfunction

  function automatic int level_count(input int count, input int target);
    int remaining;
    remaining   = count;
    level_count = 0;
    while (remaining > target && remaining > 2) begin
      remaining   = next_count(remaining);
      level_count = level_count + 1;
    end
  endfunction

  localparam int LEVELS = level_count(INPUTS, OUTPUTS);

  logic [WIDTH-1:0] row [LEVELS+1][INPUTS];

  for (genvar i = 0; i < INPUTS; i++) begin : g_input
    assign row[0][i] = operands[WIDTH*i +: WIDTH];
  end

  // ==========================================================================
  // 3:2 levels
  // ==========================================================================

  // Sums go first and carries after them, so the next level mostly groups
  // rows of equal bit span and needs few half adders. Carries out of the top
  // bit are dropped, the result is exact modulo 2**WIDTH.
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int COUNT  = count_at(INPUTS, l);
    localparam int GROUPS = COUNT / 3;
    localparam int NEXT   = next_count(COUNT);

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      logic [WIDTH-2:0] majority;

      assign a                    = row[l][3*g];
      assign b                    = row[l][3*g+1];
      assign c                    = row[l][3*g+2];
      assign majority             = (WIDTH-1)'((a & b) | (a & c) | (b & c));
      assign row[l+1][g]          = a ^ b ^ c;
      assign row[l+1][GROUPS + g] = {majority, 1'b0};
    end

    for (genvar r = 0; r < COUNT % 3; r++) begin : g_pass
      assign row[l+1][2*GROUPS + r] = row[l][3*GROUPS + r];
    end

    for (genvar i = NEXT; i < INPUTS; i++) begin : g_unused
      assign row[l+1][i] = '0;
    end
  end

  // ==========================================================================
  // Output rows
  // ==========================================================================

  for (genvar o = 0; o < OUTPUTS; o++) begin : g_output
    if (o < INPUTS) begin : g_row
      assign rows[WIDTH*o +: WIDTH] = row[LEVELS][o];
    end else begin : g_zero
      assign rows[WIDTH*o +: WIDTH] = '0;
    end
  end

endmodule
