module rcg_resample_lane #(
  parameter int LANE = 0
) (
  input  logic                   select_clk,
  input  logic                   blend_clk,
  input  logic                   pixel_clk,
  input  logic [2*LANE+1:0][7:0] even_window,
  input  logic [2*LANE+1:0][7:0] odd_window,
  input  logic [3:0]             offset,
  input  logic [6:0]             frac_x,
  input  logic [7:0]             weight_odd,
  output logic [7:0]             pixel
);

  // neighborhood select
  logic [2*LANE:0][7:0] even_near;
  logic [2*LANE:0][7:0] even_far;
  logic [2*LANE:0][7:0] odd_near;
  logic [2*LANE:0][7:0] odd_far;
  logic [7:0]           even_left;
  logic [7:0]           even_right;
  logic [7:0]           odd_left;
  logic [7:0]           odd_right;
  logic [6:0]           select_frac_x;

  assign even_near = even_window[2*LANE:0];
  assign even_far = even_window[2*LANE+1:1];
  assign odd_near = odd_window[2*LANE:0];
  assign odd_far = odd_window[2*LANE+1:1];

  always_ff @(posedge select_clk) begin
    even_left <= even_near[offset];
    even_right <= even_far[offset];
    odd_left <= odd_near[offset];
    odd_right <= odd_far[offset];
    select_frac_x <= frac_x;
  end

  // horizontal weighting
  logic signed [8:0]  even_step;
  logic signed [8:0]  odd_step;
  logic signed [16:0] even_sum;
  logic signed [16:0] odd_sum;
  logic [14:0]        even_blend;
  logic [14:0]        odd_blend;

  assign even_step = $signed({1'b0, even_right}) - $signed({1'b0, even_left});
  assign odd_step = $signed({1'b0, odd_right}) - $signed({1'b0, odd_left});
  assign even_sum = $signed({2'b00, even_left, 7'd0}) + even_step * $signed({1'b0, select_frac_x});
  assign odd_sum = $signed({2'b00, odd_left, 7'd0}) + odd_step * $signed({1'b0, select_frac_x});

  always_ff @(posedge blend_clk) begin
    even_blend <= even_sum[14:0];
    odd_blend <= odd_sum[14:0];
  end

  // vertical weighting and rounding
  logic signed [15:0] vertical_step;
  logic signed [23:0] vertical_sum;

  assign vertical_step = $signed({1'b0, odd_blend}) - $signed({1'b0, even_blend});
  assign vertical_sum = $signed({2'b00, even_blend, 7'd0}) + vertical_step * $signed({1'b0, weight_odd}) + 24'sd8192;

  always_ff @(posedge pixel_clk) begin
    pixel <= vertical_sum[21:14];
  end

endmodule
