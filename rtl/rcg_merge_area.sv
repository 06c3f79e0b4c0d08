module rcg_merge_area
  import rcg_pkg::*;
(
  input  logic               clk,
  input  logic               test_mode,
  input  logic               load_scaled,
  input  logic               load_partial,
  input  logic [7:0]         fraction,
  input  logic [COORD_W-1:0] x0,
  input  logic [COORD_W-1:0] y0,
  input  logic [COORD_W-1:0] x1,
  input  logic [COORD_W-1:0] y1,
  output logic [23:0]        threshold_sum,
  output logic [23:0]        threshold_carry,
  output logic               threshold_low
);

  // F x 4096 is below 2^20, and F x 4096 x 4096 below 2^32
  localparam int SCALED_W = 20;
  localparam int PRODUCT_W = 32;

  logic [COORD_W-1:0] span_x;
  logic [COORD_W-1:0] span_y;

  assign span_x = x1 - x0;
  assign span_y = y1 - y0;

  // F x width = F x span + F
  logic [8:0][SCALED_W-1:0] scaled_rows;
  logic [SCALED_W-1:0]      scaled_sum;
  logic [SCALED_W-1:0]      scaled_carry;

  for (genvar j = 0; j < 8; j++) begin : g_scaled
    assign scaled_rows[j] = SCALED_W'(span_x & {COORD_W{fraction[j]}}) << j;
  end

  assign scaled_rows[8] = SCALED_W'(fraction);

  rcg_merge_tree #(
    .ROWS  (9),
    .WIDTH (SCALED_W)
  ) u_scaled_tree (
    .rows  (scaled_rows),
    .sum   (scaled_sum),
    .carry (scaled_carry)
  );

  logic                scaled_clk;
  logic [SCALED_W-1:0] scaled_sum_q;
  logic [SCALED_W-1:0] scaled_carry_q;
  logic [COORD_W-1:0]  span_y_q;

  rcg_clock_gate u_gate (
    .clk       (clk),
    .enable    (load_scaled),
    .test_mode (test_mode),
    .gclk      (scaled_clk)
  );

  always_ff @(posedge scaled_clk) begin
    scaled_sum_q <= scaled_sum;
    scaled_carry_q <= scaled_carry;
    span_y_q <= span_y;
  end

  // F x width x height = (sum + carry) x span + sum + carry
  logic [2*COORD_W+1:0][PRODUCT_W-1:0] product_rows;

  for (genvar j = 0; j < COORD_W; j++) begin : g_product
    assign product_rows[2*j] = (PRODUCT_W'(scaled_sum_q) << j) & {PRODUCT_W{span_y_q[j]}};
    assign product_rows[2*j+1] = (PRODUCT_W'(scaled_carry_q) << j) & {PRODUCT_W{span_y_q[j]}};
  end

  assign product_rows[2*COORD_W] = PRODUCT_W'(scaled_sum_q);
  assign product_rows[2*COORD_W+1] = PRODUCT_W'(scaled_carry_q);

  // the rows are reduced in two halves, so that the register holds four rows
  logic [PRODUCT_W-1:0] low_sum;
  logic [PRODUCT_W-1:0] low_carry;
  logic [PRODUCT_W-1:0] high_sum;
  logic [PRODUCT_W-1:0] high_carry;

  rcg_merge_tree #(
    .ROWS  (COORD_W + 1),
    .WIDTH (PRODUCT_W)
  ) u_low_tree (
    .rows  (product_rows[COORD_W:0]),
    .sum   (low_sum),
    .carry (low_carry)
  );

  rcg_merge_tree #(
    .ROWS  (COORD_W + 1),
    .WIDTH (PRODUCT_W)
  ) u_high_tree (
    .rows  (product_rows[2*COORD_W+1:COORD_W+1]),
    .sum   (high_sum),
    .carry (high_carry)
  );

  logic                      partial_clk;
  logic [3:0][PRODUCT_W-1:0] partial_q;

  rcg_clock_gate u_partial_gate (
    .clk       (clk),
    .enable    (load_partial),
    .test_mode (test_mode),
    .gclk      (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial_q[0] <= low_sum;
    partial_q[1] <= low_carry;
    partial_q[2] <= high_sum;
    partial_q[3] <= high_carry;
  end

  logic [PRODUCT_W-1:0] product_sum;
  logic [PRODUCT_W-1:0] product_carry;

  rcg_merge_tree #(
    .ROWS  (4),
    .WIDTH (PRODUCT_W)
  ) u_product_tree (
    .rows  (partial_q),
    .sum   (product_sum),
    .carry (product_carry)
  );

  // threshold = floor(product / 256), left as two rows and the carry out of the low byte
  logic [8:0] low_byte;

  assign low_byte = {1'b0, product_sum[7:0]} + {1'b0, product_carry[7:0]};
  assign threshold_low = low_byte[8];
  assign threshold_sum = product_sum[PRODUCT_W-1:8];
  assign threshold_carry = product_carry[PRODUCT_W-1:8];

endmodule
