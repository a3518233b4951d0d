// Constant product CU*u + CV*v, rounded by 10 bits and left in carry-save form.
// The output is {carry into bit 10, carry vector [22:10], sum vector [22:10]}, and
// its value is the 13-bit sum of the three, which the next rank's adder takes.
module bic_net_product #(
  parameter int CU = 0,
  parameter int CV = 0
) (
  input  logic [12:0] u,
  input  logic [12:0] v,
  output logic [26:0] y
);

  localparam int WIDTH = 23;

  // Canonical signed digit i of c, -1, 0 or +1
  function automatic int digit(input int c, input int i);
    int rest;
    int d;
    rest = c;
    d    = 0;
    for (int k = 0; k <= i; k++) begin
      if (rest % 2 == 0) begin
        d = 0;
      end else begin
        d    = ((rest % 4 + 4) % 4 == 1) ? 1 : -1;
        rest = rest - d;
      end
      rest = rest / 2;
    end
    return d;
  endfunction

  function automatic int terms(input int c);
    int count;
    count = 0;
    for (int i = 0; i < 12; i++) begin
      if (digit(c, i) != 0) begin
        count++;
      end
    end
    return count;
  endfunction

  // Position of digit i of c among the operands that c contributes
  function automatic int slot(input int c, input int i);
    int count;
    count = 0;
    for (int k = 0; k < i; k++) begin
      if (digit(c, k) != 0) begin
        count++;
      end
    end
    return count;
  endfunction

  // Every operand is a 13-bit term with its sign bit flipped, which makes it
  // unsigned and keeps sign extension out of the tree. The corrections for
  // the flips and for the negated terms, and the rounding, form one constant.
  function automatic logic [WIDTH-1:0] bias();
    logic [WIDTH-1:0] total;
    total = WIDTH'(512);
    for (int i = 0; i < 12; i++) begin
      if (digit(CU, i) != 0) begin
        total = total - (WIDTH'(1) << (12 + i));
      end
      if (digit(CU, i) < 0) begin
        total = total + (WIDTH'(1) << i);
      end
      if (digit(CV, i) != 0) begin
        total = total - (WIDTH'(1) << (12 + i));
      end
      if (digit(CV, i) < 0) begin
        total = total + (WIDTH'(1) << i);
      end
    end
    return total;
  endfunction

  localparam int COUNT = terms(CU) + terms(CV) + 1;

  logic [WIDTH-1:0] operands [COUNT];
  logic [WIDTH-1:0] sum;
  logic [WIDTH-1:0] carry;
  logic [10:0]      low;

  for (genvar i = 0; i < 12; i++) begin : g_digit
    if (digit(CU, i) > 0) begin : g_u_plus
      assign operands[slot(CU, i)] = WIDTH'({~u[12], u[11:0]}) << i;
    end else if (digit(CU, i) < 0) begin : g_u_minus
      assign operands[slot(CU, i)] = WIDTH'({u[12], ~u[11:0]}) << i;
    end

    if (digit(CV, i) > 0) begin : g_v_plus
      assign operands[terms(CU) + slot(CV, i)] = WIDTH'({~v[12], v[11:0]}) << i;
    end else if (digit(CV, i) < 0) begin : g_v_minus
      assign operands[terms(CU) + slot(CV, i)] = WIDTH'({v[12], ~v[11:0]}) << i;
    end
  end

  assign operands[COUNT-1] = bias();

  bic_net_compressor #(
    .COUNT(COUNT),
    .WIDTH(WIDTH)
  ) u_tree (
    .operands(operands),
    .sum     (sum),
    .carry   (carry)
  );

  // Only the carry out of the ten dropped bits is resolved here
  assign low = {1'b0, sum[9:0]} + {1'b0, carry[9:0]};

  assign y = {low[10], carry[22:10], sum[22:10]};

endmodule
