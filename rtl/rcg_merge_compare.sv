module rcg_merge_compare
  import rcg_pkg::*;
(
  input  logic               clk,
  input  logic               test_mode,
  input  logic               load_overlap,
  input  logic               load_product,
  input  box_t               box,
  input  logic [23:0]        box_sum,
  input  logic [23:0]        box_carry,
  input  logic               box_low,
  input  logic               entry_valid,
  input  box_t               entry,
  input  logic [23:0]        entry_sum,
  input  logic [23:0]        entry_carry,
  input  logic               entry_low,
  output logic               fold,
  output logic [COORD_W-1:0] union_x0,
  output logic [COORD_W-1:0] union_y0,
  output logic [COORD_W-1:0] union_x1,
  output logic [COORD_W-1:0] union_y1
);

  localparam int AREA_W = 2 * COORD_W;

  // overlap edges
  logic               keep_x0;
  logic               keep_y0;
  logic               keep_x1;
  logic               keep_y1;
  logic [COORD_W-1:0] left;
  logic [COORD_W-1:0] top;
  logic [COORD_W-1:0] right;
  logic [COORD_W-1:0] bottom;
  logic [COORD_W:0]   span_w;
  logic [COORD_W:0]   span_h;
  logic               candidate;

  assign keep_x0 = entry.x0 <= box.x0;
  assign keep_y0 = entry.y0 <= box.y0;
  assign keep_x1 = entry.x1 >= box.x1;
  assign keep_y1 = entry.y1 >= box.y1;

  assign left = keep_x0 ? box.x0 : entry.x0;
  assign top = keep_y0 ? box.y0 : entry.y0;
  assign right = keep_x1 ? box.x1 : entry.x1;
  assign bottom = keep_y1 ? box.y1 : entry.y1;

  // the overlap is one pixel wider than the span, and an empty overlap borrows
  assign span_w = {1'b0, right} - {1'b0, left};
  assign span_h = {1'b0, bottom} - {1'b0, top};
  assign candidate = entry_valid & (entry.cam == box.cam) & ~span_w[COORD_W] & ~span_h[COORD_W];

  // first step registers
  logic               overlap_clk;
  logic               candidate_q;
  logic               keep_x0_q;
  logic               keep_y0_q;
  logic               keep_x1_q;
  logic               keep_y1_q;
  logic [COORD_W-1:0] span_w_q;
  logic [COORD_W-1:0] span_h_q;

  rcg_clock_gate u_overlap_gate (
    .clk       (clk),
    .enable    (load_overlap),
    .test_mode (test_mode),
    .gclk      (overlap_clk)
  );

  always_ff @(posedge overlap_clk) begin
    candidate_q <= candidate;
    keep_x0_q <= keep_x0;
    keep_y0_q <= keep_y0;
    keep_x1_q <= keep_x1;
    keep_y1_q <= keep_y1;
    span_w_q <= span_w[COORD_W-1:0];
    span_h_q <= span_h[COORD_W-1:0];
  end

  // overlap - 1 = sw x sh + sw + sh, as partial products and both spans
  logic [COORD_W+1:0][AREA_W-1:0] rows;
  logic [AREA_W-1:0]              tree_sum;
  logic [AREA_W-1:0]              tree_carry;

  for (genvar j = 0; j < COORD_W; j++) begin : g_partial
    assign rows[j] = AREA_W'(span_w_q & {COORD_W{span_h_q[j]}}) << j;
  end

  assign rows[COORD_W] = AREA_W'(span_w_q);
  assign rows[COORD_W+1] = AREA_W'(span_h_q);

  rcg_merge_tree #(
    .ROWS  (COORD_W + 2),
    .WIDTH (AREA_W)
  ) u_tree (
    .rows  (rows),
    .sum   (tree_sum),
    .carry (tree_carry)
  );

  // overlap area in carry-save form, only where it can fold
  logic              product_clk;
  logic [AREA_W-1:0] sum_q;
  logic [AREA_W-1:0] carry_q;

  rcg_clock_gate u_product_gate (
    .clk       (clk),
    .enable    (load_product & candidate_q),
    .test_mode (test_mode),
    .gclk      (product_clk)
  );

  always_ff @(posedge product_clk) begin
    sum_q <= tree_sum;
    carry_q <= tree_carry;
  end

  // the overlap beats a threshold t = ts + tc + low when sum + carry >= t, which
  // is bit 25 of sum + carry + ~ts + ~tc + 2 - low
  function automatic logic beats(input logic [AREA_W-1:0] threshold_sum, input logic [AREA_W-1:0] threshold_carry, input logic threshold_low);
    logic [AREA_W+1:0] row_a;
    logic [AREA_W+1:0] row_b;
    logic [AREA_W+1:0] row_c;
    logic [AREA_W+1:0] row_d;
    logic [AREA_W+1:0] first_sum;
    logic [AREA_W+1:0] first_carry;
    logic [AREA_W+1:0] second_sum;
    logic [AREA_W+1:0] second_carry;
    logic [AREA_W+1:0] total;

    row_a = {2'b00, sum_q};
    row_b = {2'b00, carry_q};
    row_c = {2'b00, ~threshold_sum};
    row_d = {2'b00, ~threshold_carry};

    first_sum = row_a ^ row_b ^ row_c;
    first_carry = {(row_a[AREA_W:0] & row_b[AREA_W:0]) | (row_a[AREA_W:0] & row_c[AREA_W:0]) | (row_b[AREA_W:0] & row_c[AREA_W:0]), ~threshold_low};

    second_sum = first_sum ^ first_carry ^ row_d;
    second_carry = {(first_sum[AREA_W:0] & first_carry[AREA_W:0]) | (first_sum[AREA_W:0] & row_d[AREA_W:0]) | (first_carry[AREA_W:0] & row_d[AREA_W:0]), 1'b1};

    total = second_sum + second_carry;
    return total[AREA_W+1];
  endfunction

  // fold when the overlap beats either threshold
  assign fold = candidate_q & entry_valid & (beats(entry_sum, entry_carry, entry_low) | beats(box_sum, box_carry, box_low));

  // union corners
  assign union_x0 = keep_x0_q ? entry.x0 : box.x0;
  assign union_y0 = keep_y0_q ? entry.y0 : box.y0;
  assign union_x1 = keep_x1_q ? entry.x1 : box.x1;
  assign union_y1 = keep_y1_q ? entry.y1 : box.y1;

endmodule
