module rcg_merge_area
  import rcg_pkg::*;
(
  input  logic               clk,
  input  logic               test_mode,
  input  logic               load,
  input  logic [7:0]         fraction,
  input  logic [COORD_W-1:0] x0,
  input  logic [COORD_W-1:0] y0,
  input  logic [COORD_W-1:0] x1,
  input  logic [COORD_W-1:0] y1,
  output logic [23:0]        threshold
);

  logic [SIZE_W-1:0] width;
  logic [SIZE_W-1:0] height;

  assign width = {1'b0, x1} - {1'b0, x0} + 1'b1;
  assign height = {1'b0, y1} - {1'b0, y0} + 1'b1;

  // F x width first, so each cycle holds one short multiply
  logic              scaled_clk;
  logic [19:0]       scaled_width_q;
  logic [SIZE_W-1:0] height_q;

  rcg_clock_gate u_gate (
    .clk       (clk),
    .enable    (load),
    .test_mode (test_mode),
    .gclk      (scaled_clk)
  );

  always_ff @(posedge scaled_clk) begin
    scaled_width_q <= 20'(fraction * width);
    height_q <= height;
  end

  // at most 255 x 4096 x 4096, below 2^32, and only the bits above 2^8 are compared
  logic [31:0] product;

  assign product = 32'(scaled_width_q * height_q);
  assign threshold = product[31:8];

endmodule
