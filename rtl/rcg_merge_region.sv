module rcg_merge_region
  import rcg_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   purge,
  input  logic                   test_mode,
  input  cam_cfg_t [CAMERAS-1:0] cam_cfg,
  input  logic                   load,
  input  box_t                   entry,
  output logic                   slot_free,
  output logic                   out_valid,
  input  logic                   out_ready,
  output crop_req_t              out_req,
  output logic [CAMERAS-1:0]     busy
);

  // level from the larger span
  logic [COORD_W-1:0] span_x;
  logic [COORD_W-1:0] span_y;
  logic [COORD_W-1:0] spans;
  logic [2:0]         level;
  cam_cfg_t           camera;

  assign span_x = entry.x1 - entry.x0;
  assign span_y = entry.y1 - entry.y0;
  assign spans = span_x | span_y;
  assign camera = cam_cfg[entry.cam];

  always_comb begin
    if (spans[11:7] == '0) begin
      level = 3'd0;
    end else if (spans[11:8] == '0) begin
      level = 3'd1;
    end else if (spans[11:9] == '0) begin
      level = 3'd2;
    end else if (spans[11:10] == '0) begin
      level = 3'd3;
    end else if (!spans[11]) begin
      level = 3'd4;
    end else begin
      level = 3'd5;
    end
  end

  // level stage
  logic               level_valid;
  logic               level_clk;
  logic [1:0]         cam_q;
  logic [3:0]         cls_q;
  logic [11:0]        id_q;
  logic [COORD_W-1:0] x0_q;
  logic [COORD_W-1:0] y0_q;
  logic [COORD_W-1:0] span_x_q;
  logic [COORD_W-1:0] span_y_q;
  logic [2:0]         level_q;
  logic               oversize_q;
  logic               advance;

  assign advance = level_valid & (~out_valid | out_ready);
  assign slot_free = ~level_valid | ~out_valid;

  always_ff @(posedge clk) begin
    if (!rst_n || purge) begin
      level_valid <= 1'b0;
    end else if (load) begin
      level_valid <= 1'b1;
    end else if (advance) begin
      level_valid <= 1'b0;
    end
  end

  rcg_clock_gate u_level_gate (
    .clk       (clk),
    .enable    (load),
    .test_mode (test_mode),
    .gclk      (level_clk)
  );

  always_ff @(posedge level_clk) begin
    cam_q <= entry.cam;
    cls_q <= entry.cls;
    id_q <= entry.id;
    x0_q <= entry.x0;
    y0_q <= entry.y0;
    span_x_q <= span_x;
    span_y_q <= span_y;
    level_q <= level;
    oversize_q <= level >= camera.levels;
  end

  // source region at the chosen level
  logic [COORD_W-1:0] scaled_span_x;
  logic [COORD_W-1:0] scaled_span_y;

  assign scaled_span_x = span_x_q >> level_q;
  assign scaled_span_y = span_y_q >> level_q;

  // request register
  logic    request_clk;
  tuser_t  user;

  always_ff @(posedge clk) begin
    if (!rst_n || purge) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= 1'b1;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

  rcg_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (advance),
    .test_mode (test_mode),
    .gclk      (request_clk)
  );

  assign user.box_h = {1'b0, span_y_q} + 1'b1;
  assign user.box_w = {1'b0, span_x_q} + 1'b1;
  assign user.box_y = y0_q;
  assign user.box_x = x0_q;
  assign user.id = id_q;
  assign user.cls = cls_q;
  assign user.level = level_q;
  assign user.cam = cam_q;
  assign user.error = 1'b0;
  assign user.start = 1'b0;

  always_ff @(posedge request_clk) begin
    out_req.oversize <= oversize_q;
    out_req.level <= level_q;
    out_req.src_x <= x0_q >> level_q;
    out_req.src_y <= y0_q >> level_q;
    out_req.src_w <= 8'(scaled_span_x + 1'b1);
    out_req.src_h <= 8'(scaled_span_y + 1'b1);
    out_req.user <= user;
  end

  // cameras with a request in flight
  always_comb begin
    for (int c = 0; c < CAMERAS; c++) begin
      busy[c] = (level_valid & (cam_q == c)) | (out_valid & (out_req.user.cam == c));
    end
  end

endmodule
