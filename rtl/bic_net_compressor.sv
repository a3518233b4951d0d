// Carry-save adder tree, reducing COUNT operands to a sum and a carry vector
module bic_net_compressor #(
  parameter int COUNT = 3,
  parameter int WIDTH = 23
) (
  input  logic [WIDTH-1:0] operands [COUNT],
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  // Rows left after a number of 3:2 levels
  function automatic int rows(input int level);
    int count;
    count = COUNT;
    for (int l = 0; l < level; l++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int depth();
    for (int l = 0; l < COUNT; l++) begin
      if (rows(l) <= 2) begin
        return l;
      end
    end
    return COUNT;
  endfunction

  localparam int LEVELS = depth();

  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int IN     = rows(l);
    localparam int GROUPS = IN / 3;

    logic [WIDTH-1:0] current [IN];
    logic [WIDTH-1:0] next    [IN-GROUPS];

    if (l == 0) begin : g_first
      assign current = operands;
    end else begin : g_later
      assign current = g_level[l-1].next;
    end

    for (genvar g = 0; g < GROUPS; g++) begin : g_adder
      logic [WIDTH-1:0] x;
      logic [WIDTH-1:0] y;
      logic [WIDTH-1:0] z;
      logic [WIDTH-1:0] majority;

      assign x        = current[3*g];
      assign y        = current[3*g+1];
      assign z        = current[3*g+2];
      assign majority = (x & y) | (x & z) | (y & z);

      assign next[2*g]   = x ^ y ^ z;
      assign next[2*g+1] = {majority[WIDTH-2:0], 1'b0};
    end

    for (genvar r = 3 * GROUPS; r < IN; r++) begin : g_pass
      assign next[r-GROUPS] = current[r];
    end
  end

  assign sum   = g_level[LEVELS-1].next[0];
  assign carry = g_level[LEVELS-1].next[1];

endmodule
