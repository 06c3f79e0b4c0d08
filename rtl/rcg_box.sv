module rcg_box
  import rcg_pkg::*;
(
  input  logic               clk,
  input  logic               load_size,

  input  logic [13:0]        w_scaled,
  input  logic               w_saturated,
  input  logic [13:0]        h_scaled,
  input  logic               h_saturated,

  input  logic [COORD_W-1:0] u,
  input  logic [COORD_W-1:0] v,
  input  logic [SIZE_W-1:0]  img_w,
  input  logic [SIZE_W-1:0]  img_h,

  output logic [COORD_W-1:0] x0,
  output logic [COORD_W-1:0] y0,
  output logic [COORD_W-1:0] x1,
  output logic [COORD_W-1:0] y1
);

  localparam logic [SIZE_W-1:0] SIZE_MAX = SIZE_W'(4096);

  logic [SIZE_W-1:0] width;
  logic [SIZE_W-1:0] height;

  // round half up, then clamp to 1 .. 4096
  function automatic logic [SIZE_W-1:0] clamp_size(logic [13:0] scaled, logic saturated);
    logic [14:0] rounded;
    rounded = ({1'b0, scaled} + 15'd1) >> 1;
    if (saturated || rounded > 15'(SIZE_MAX)) begin
      return SIZE_MAX;
    end
    if (rounded == '0) begin
      return SIZE_W'(1);
    end
    return rounded[SIZE_W-1:0];
  endfunction

  always_ff @(posedge clk) begin
    if (load_size) begin
      width <= clamp_size(w_scaled, w_saturated);
      height <= clamp_size(h_scaled, h_saturated);
    end
  end

  // centred on the point, cut at the image edges
  function automatic logic [2*COORD_W-1:0] corners(logic [COORD_W-1:0] centre, logic [SIZE_W-1:0] size,
                                                   logic [SIZE_W-1:0] limit);
    logic signed [14:0] first;
    logic signed [14:0] last;
    logic [COORD_W-1:0] low;
    logic [COORD_W-1:0] high;
    first = $signed({3'b0, centre}) - $signed({3'b0, size[SIZE_W-1:1]});
    last = first + $signed({2'b0, size}) - 15'sd1;
    low = first < 0 ? '0 : first[COORD_W-1:0];
    high = last >= $signed({2'b0, limit}) ? COORD_W'(limit - 1'b1) : last[COORD_W-1:0];
    return {low, high};
  endfunction

  assign {x0, x1} = corners(u, width, img_w);
  assign {y0, y1} = corners(v, height, img_h);

endmodule
