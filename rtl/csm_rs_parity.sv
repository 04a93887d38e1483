// Reed-Solomon remainder register of one codeword, four symbols a cycle.
module csm_rs_parity
  import csm_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        absorb,
  input  logic        first,                  // first word of a group
  input  logic [31:0] symbols,                // bits 7:0 first
  output logic [31:0] remainder               // coefficient of x^3 in bits 7:0
);

  // FIELD AND GENERATOR
  localparam logic [7:0] FIELD_REDUCTION = 8'h1D;    // x^8 = x^4 + x^3 + x^2 + 1
  localparam logic [7:0] ALPHA = 8'h02;

  function automatic logic [7:0] gf_multiply(logic [7:0] a, logic [7:0] b);
    logic [7:0] product;
    logic [7:0] term;
    product = '0;
    term = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) begin
        product = product ^ term;
      end
      term = {term[6:0], 1'b0} ^ (term[7] ? FIELD_REDUCTION : 8'h00);
    end
    return product;
  endfunction

  // Coefficient of x^k in bits 8k+7:8k, built as the product of (x + a^i)
  // for i = 0 to 3. The leading coefficient is 1 and is not returned, so the
  // result is 0x0F36_7840 for g(x) = x^4 + 0F x^3 + 36 x^2 + 78 x + 40.
  function automatic logic [31:0] generator();
    logic [39:0] g;
    logic [7:0]  root;
    g = 40'h1;
    root = 8'h01;
    for (int i = 0; i < 4; i++) begin
      for (int k = 4; k > 0; k--) begin
        g[8*k +: 8] = g[8*(k-1) +: 8] ^ gf_multiply(root, g[8*k +: 8]);
      end
      g[7:0] = gf_multiply(root, g[7:0]);
      root = gf_multiply(root, ALPHA);
    end
    return g[31:0];
  endfunction

  // UPDATE MATRIX
  // Four symbols d(x) move the remainder r(x) to (r(x) + d(x)) x^4 mod g(x),
  // a linear map of the 32 bits of r + d. Column b is the image of bit b,
  // found by shifting that bit through the division four times.
  function automatic logic [31:0] update_column(int bit_index);
    logic [31:0] g;
    logic [31:0] state;
    logic [7:0]  feedback;
    g = generator();
    state = 32'h1 << bit_index;
    for (int step = 0; step < 4; step++) begin
      feedback = state[7:0];
      state = {8'h00, state[31:8]};
      state[7:0] = state[7:0] ^ gf_multiply(g[31:24], feedback);
      state[15:8] = state[15:8] ^ gf_multiply(g[23:16], feedback);
      state[23:16] = state[23:16] ^ gf_multiply(g[15:8], feedback);
      state[31:24] = state[31:24] ^ gf_multiply(g[7:0], feedback);
    end
    return state;
  endfunction

  // Row i selects the bits of r + d whose images hold bit i.
  function automatic logic [31:0] update_row(logic [4:0] row_index);
    logic [31:0] row;
    logic [31:0] column;
    for (int b = 0; b < 32; b++) begin
      column = update_column(b);
      row[b] = column[row_index];
    end
    return row;
  endfunction

  // REMAINDER UPDATE
  // One cycle by architecture: every bit is the XOR of at most 40 bits, a
  // tree of six levels behind the group-start mask.
  logic [31:0] dividend;
  logic [31:0] remainder_next;

  assign dividend = (first ? 32'h0 : remainder) ^ symbols;

  for (genvar i = 0; i < 32; i++) begin : g_bit
    localparam logic [31:0] UPDATE_ROW = update_row(5'(i));
    assign remainder_next[i] = ^(dividend & UPDATE_ROW);
  end

  logic remainder_clk;

  csm_clock_gate u_remainder_gate (
    .clk         (clk),
    .enable      (absorb || reset),
    .test_enable (scan_en),
    .gated_clk   (remainder_clk)
  );

  always_ff @(posedge remainder_clk) begin
    remainder <= remainder_next;
  end

endmodule
