module rcg_box
  import rcg_pkg::*;
(
  input  logic               clk,
  input  logic               test_mode,
  input  logic               load_size,

  input  logic [13:0]        w_rounded,
  input  logic               w_saturated,
  input  logic [13:0]        h_rounded,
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

  logic              size_clk;
  logic [SIZE_W-1:0] width;
  logic [SIZE_W-1:0] height;

  // clamp to 1 .. 4096
  function automatic logic [SIZE_W-1:0] clamp_size(logic [13:0] rounded, logic saturated);
    if (saturated || rounded > 14'(SIZE_MAX)) begin
      return SIZE_MAX;
    end
    if (rounded == '0) begin
      return SIZE_W'(1);
    end
    return rounded[SIZE_W-1:0];
  endfunction

  rcg_clock_gate u_size_gate (
    .clk       (clk),
    .enable    (load_size),
    .test_mode (test_mode),
    .gclk      (size_clk)
  );

  always_ff @(posedge size_clk) begin
    width <= clamp_size(w_rounded, w_saturated);
    height <= clamp_size(h_rounded, h_saturated);
  end

  // Centred on the point and cut at the image edges. The far corner and its test against the
  // edge are separate sums of the same operands, so that neither waits for the near corner.
  function automatic logic [2*COORD_W-1:0] corners(logic [COORD_W-1:0] centre, logic [SIZE_W-1:0] size,
                                                   logic [SIZE_W-1:0] limit);
    logic signed [14:0] first;
    logic signed [14:0] last;
    logic signed [14:0] beyond;
    logic [COORD_W-1:0] low;
    logic [COORD_W-1:0] high;
    first = $signed({3'b0, centre}) - $signed({3'b0, size[SIZE_W-1:1]});
    last = $signed({3'b0, centre}) + $signed({3'b0, size[SIZE_W-1:1]}) + $signed({14'b0, size[0]}) - 15'sd1;
    beyond = $signed({3'b0, centre}) + $signed({3'b0, size[SIZE_W-1:1]}) + $signed({14'b0, size[0]}) + $signed(~{2'b0, limit});
    low = first < 0 ? '0 : first[COORD_W-1:0];
    high = beyond >= 0 ? COORD_W'(limit - 1'b1) : last[COORD_W-1:0];
    return {low, high};
  endfunction

  assign {x0, x1} = corners(u, width, img_w);
  assign {y0, y1} = corners(v, height, img_h);

endmodule
