module rcg_resample_lane #(
  parameter int LANE = 0
) (
  input  logic                   select_clk,
  input  logic                   blend_clk,
  input  logic                   pixel_clk,
  input  logic [2*LANE+1:0][7:0] top_window,
  input  logic [2*LANE+1:0][7:0] bottom_window,
  input  logic [3:0]             offset,
  input  logic [6:0]             frac_x,
  input  logic [6:0]             frac_y,
  output logic [7:0]             pixel
);

  // neighborhood select
  logic [2*LANE:0][7:0] top_near;
  logic [2*LANE:0][7:0] top_far;
  logic [2*LANE:0][7:0] bottom_near;
  logic [2*LANE:0][7:0] bottom_far;
  logic [7:0]           top_left;
  logic [7:0]           top_right;
  logic [7:0]           bottom_left;
  logic [7:0]           bottom_right;
  logic [6:0]           select_frac_x;

  assign top_near = top_window[2*LANE:0];
  assign top_far = top_window[2*LANE+1:1];
  assign bottom_near = bottom_window[2*LANE:0];
  assign bottom_far = bottom_window[2*LANE+1:1];

  always_ff @(posedge select_clk) begin
    top_left <= top_near[offset];
    top_right <= top_far[offset];
    bottom_left <= bottom_near[offset];
    bottom_right <= bottom_far[offset];
    select_frac_x <= frac_x;
  end

  // horizontal weighting
  logic signed [8:0]  top_step;
  logic signed [8:0]  bottom_step;
  logic signed [16:0] top_sum;
  logic signed [16:0] bottom_sum;
  logic [14:0]        top_blend;
  logic [14:0]        bottom_blend;

  assign top_step = $signed({1'b0, top_right}) - $signed({1'b0, top_left});
  assign bottom_step = $signed({1'b0, bottom_right}) - $signed({1'b0, bottom_left});
  assign top_sum = $signed({2'b00, top_left, 7'd0}) + top_step * $signed({1'b0, select_frac_x});
  assign bottom_sum = $signed({2'b00, bottom_left, 7'd0}) + bottom_step * $signed({1'b0, select_frac_x});

  always_ff @(posedge blend_clk) begin
    top_blend <= top_sum[14:0];
    bottom_blend <= bottom_sum[14:0];
  end

  // vertical weighting and rounding
  logic signed [15:0] vertical_step;
  logic signed [23:0] vertical_sum;

  assign vertical_step = $signed({1'b0, bottom_blend}) - $signed({1'b0, top_blend});
  assign vertical_sum = $signed({2'b00, top_blend, 7'd0}) + vertical_step * $signed({1'b0, frac_y}) + 24'sd8192;

  always_ff @(posedge pixel_clk) begin
    pixel <= vertical_sum[21:14];
  end

endmodule
