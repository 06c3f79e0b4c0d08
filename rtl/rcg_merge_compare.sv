module rcg_merge_compare
  import rcg_pkg::*;
(
  input  logic               clk,
  input  logic               test_mode,
  input  logic               load_overlap,
  input  logic               load_product,
  input  box_t               box,
  input  logic [23:0]        box_threshold,
  input  logic               entry_valid,
  input  box_t               entry,
  input  logic [23:0]        entry_threshold,
  output logic               fold,
  output logic [COORD_W-1:0] union_x0,
  output logic [COORD_W-1:0] union_y0,
  output logic [COORD_W-1:0] union_x1,
  output logic [COORD_W-1:0] union_y1
);

  localparam int AREA_W = 2 * COORD_W;

  function automatic logic [AREA_W-1:0] sum3(input logic [AREA_W-1:0] a, input logic [AREA_W-1:0] b, input logic [AREA_W-1:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [AREA_W-1:0] carry3(input logic [AREA_W-1:0] a, input logic [AREA_W-1:0] b, input logic [AREA_W-1:0] c);
    return {(a[AREA_W-2:0] & b[AREA_W-2:0]) | (a[AREA_W-2:0] & c[AREA_W-2:0]) | (b[AREA_W-2:0] & c[AREA_W-2:0]), 1'b0};
  endfunction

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
  localparam int ROWS = COORD_W + 2;
  localparam int STAGES = 7;
  localparam int STAGE_ROWS [STAGES] = '{ROWS, 10, 7, 5, 4, 3, 2};

  logic [AREA_W-1:0] tree [STAGES][ROWS];

  for (genvar j = 0; j < COORD_W; j++) begin : g_partial
    assign tree[0][j] = AREA_W'(span_w_q & {COORD_W{span_h_q[j]}}) << j;
  end

  assign tree[0][COORD_W] = AREA_W'(span_w_q);
  assign tree[0][COORD_W+1] = AREA_W'(span_h_q);

  // 3:2 tree, rows taken three at a time and the rest passed down
  for (genvar s = 0; s + 1 < STAGES; s++) begin : g_stage
    localparam int GROUPS = STAGE_ROWS[s] / 3;

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      assign tree[s+1][2*g] = sum3(tree[s][3*g], tree[s][3*g+1], tree[s][3*g+2]);
      assign tree[s+1][2*g+1] = carry3(tree[s][3*g], tree[s][3*g+1], tree[s][3*g+2]);
    end

    for (genvar r = 3 * GROUPS; r < STAGE_ROWS[s]; r++) begin : g_pass
      assign tree[s+1][r-GROUPS] = tree[s][r];
    end
  end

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
    sum_q <= tree[STAGES-1][0];
    carry_q <= tree[STAGES-1][1];
  end

  // overlap > threshold is sum + carry + ~threshold + 1 reaching 2^24
  function automatic logic beats(input logic [AREA_W-1:0] sum, input logic [AREA_W-1:0] carry, input logic [AREA_W-1:0] threshold);
    logic [AREA_W-1:0] row_sum;
    logic [AREA_W-1:0] row_carry;
    logic [AREA_W:0]   total;
    row_sum = sum ^ carry ^ ~threshold;
    row_carry = (sum & carry) | (sum & ~threshold) | (carry & ~threshold);
    total = {1'b0, row_sum} + {1'b0, row_carry[AREA_W-2:0], 1'b1};
    return total[AREA_W] | row_carry[AREA_W-1];
  endfunction

  // fold when the overlap beats either threshold
  assign fold = candidate_q & entry_valid & (beats(sum_q, carry_q, entry_threshold) | beats(sum_q, carry_q, box_threshold));

  // union corners
  assign union_x0 = keep_x0_q ? entry.x0 : box.x0;
  assign union_y0 = keep_y0_q ? entry.y0 : box.y0;
  assign union_x1 = keep_x1_q ? entry.x1 : box.x1;
  assign union_y1 = keep_y1_q ? entry.y1 : box.y1;

endmodule
