module rcg_project_booth #(
  parameter int A_W = 8,
  parameter int B_W = 8,
  parameter int WIDTH = 16
) (
  input  logic signed [A_W-1:0]        a,
  input  logic signed [B_W-1:0]        b,
  output logic [(B_W+1)/2:0][WIDTH-1:0] rows
);

  localparam int DIGITS = (B_W + 1) / 2;

  // Each partial product keeps its sign bit inverted and the sum of the -2^(A_W + 2i) that this
  // leaves is added as one constant. The constant shares the last row with the last negation
  // bit, which needs B_W <= A_W to stay clear of it.
  function automatic logic [WIDTH-1:0] sign_constant();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int i = 0; i < DIGITS; i++) begin
      total = total - (WIDTH'(1) << (A_W + 2 * i));
    end
    return total;
  endfunction

  localparam logic [WIDTH-1:0] CONSTANT = sign_constant();

  logic [2*DIGITS:0] b_extended;
  logic [DIGITS-1:0] negative;

  assign b_extended = {(2 * DIGITS)'(b), 1'b0};

  always_comb begin
    for (int i = 0; i <= DIGITS; i++) begin
      rows[i] = '0;
    end
    for (int i = 0; i < DIGITS; i++) begin
      logic            one;
      logic            two;
      logic [A_W:0]    magnitude;
      logic [A_W:0]    partial;
      one = b_extended[2*i+1] ^ b_extended[2*i];
      two = (b_extended[2*i+2] & ~b_extended[2*i+1] & ~b_extended[2*i]) | (~b_extended[2*i+2] & b_extended[2*i+1] & b_extended[2*i]);
      negative[i] = b_extended[2*i+2];
      magnitude = one ? {a[A_W-1], a} : two ? {a, 1'b0} : '0;
      partial = magnitude ^ {(A_W + 1){negative[i]}};
      rows[i] = rows[i] | (WIDTH'({~partial[A_W], partial[A_W-1:0]}) << (2 * i));
      rows[i+1] = rows[i+1] | (WIDTH'(negative[i]) << (2 * i));
    end
    rows[DIGITS] = rows[DIGITS] | CONSTANT;
  end

endmodule
