module rcg_pair
  import rcg_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               purge,
  input  logic [CAMERAS-1:0] enable,

  input  logic               in_valid,
  output logic               in_ready,
  input  det_t               in_det,

  output logic               out_valid,
  input  logic               out_ready,
  output pair_t              out_pair,

  output logic [CAMERAS-1:0] busy,
  output logic               ev_detection
);

  logic               held;
  det_t               det;
  logic [2:0]         next_cam;
  logic               found;
  logic [1:0]         found_cam;
  logic               take;
  logic               send;

  // lowest enabled camera not yet paired with the detection in hand
  always_comb begin
    found = 1'b0;
    found_cam = '0;
    for (int c = CAMERAS - 1; c >= 0; c--) begin
      if (enable[c] && c >= next_cam) begin
        found = 1'b1;
        found_cam = c[1:0];
      end
    end
  end

  assign in_ready = ~held & ~purge;
  assign take = in_valid & in_ready;
  assign send = held & found & (~out_valid | out_ready) & ~purge;
  assign ev_detection = take;

  always_ff @(posedge clk) begin
    if (!rst_n || purge) begin
      held <= 1'b0;
    end else if (take) begin
      held <= 1'b1;
    end else if (held && !found) begin
      held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      det <= in_det;
      next_cam <= '0;
    end else if (send) begin
      next_cam <= {1'b0, found_cam} + 3'd1;
    end
  end

  // pair register
  always_ff @(posedge clk) begin
    if (!rst_n || purge) begin
      out_valid <= 1'b0;
    end else if (send) begin
      out_valid <= 1'b1;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      out_pair.cam <= found_cam;
      out_pair.det <= det;
    end
  end

  always_comb begin
    for (int c = 0; c < CAMERAS; c++) begin
      busy[c] = out_valid && out_pair.cam == c[1:0];
    end
  end

endmodule
