module rcg_resample_lane #(
  parameter int LANE = 0
) (
  input  logic                   select_clk,
  input  logic                   blend_clk,
  input  logic                   product_clk,
  input  logic [2*LANE+1:0][7:0] even_window,
  input  logic [2*LANE+1:0][7:0] odd_window,
  input  logic [3:0]             offset,
  input  logic [6:0]             frac_x,
  input  logic [7:0]             weight_even,
  input  logic [7:0]             weight_odd,
  output logic [7:0]             pixel
);

  // neighborhood select
  logic [2*LANE:0][7:0] even_near;
  logic [2*LANE:0][7:0] even_far;
  logic [2*LANE:0][7:0] odd_near;
  logic [2*LANE:0][7:0] odd_far;
  logic [7:0]           even_left;
  logic [7:0]           odd_left;
  logic signed [8:0]    even_step;
  logic signed [8:0]    odd_step;
  logic [6:0]           select_frac_x;

  assign even_near = even_window[2*LANE:0];
  assign even_far = even_window[2*LANE+1:1];
  assign odd_near = odd_window[2*LANE:0];
  assign odd_far = odd_window[2*LANE+1:1];

  always_ff @(posedge select_clk) begin
    even_left <= even_near[offset];
    odd_left <= odd_near[offset];
    even_step <= $signed({1'b0, even_far[offset]}) - $signed({1'b0, even_near[offset]});
    odd_step <= $signed({1'b0, odd_far[offset]}) - $signed({1'b0, odd_near[offset]});
    select_frac_x <= frac_x;
  end

  // horizontal weighting
  logic signed [16:0] even_sum;
  logic signed [16:0] odd_sum;
  logic [14:0]        even_blend;
  logic [14:0]        odd_blend;

  assign even_sum = $signed({2'b00, even_left, 7'd0}) + even_step * $signed({1'b0, select_frac_x});
  assign odd_sum = $signed({2'b00, odd_left, 7'd0}) + odd_step * $signed({1'b0, select_frac_x});

  always_ff @(posedge blend_clk) begin
    even_blend <= even_sum[14:0];
    odd_blend <= odd_sum[14:0];
  end

  // vertical products, summed and rounded on the way to the port
  logic [21:0] even_product;
  logic [21:0] odd_product;
  logic [21:0] vertical_sum;

  always_ff @(posedge product_clk) begin
    even_product <= even_blend * weight_even;
    odd_product <= odd_blend * weight_odd;
  end

  assign vertical_sum = even_product + odd_product + 22'd8192;
  assign pixel = vertical_sum[21:14];

endmodule
