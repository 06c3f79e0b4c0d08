module rcg_fetch
  import rcg_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   purge,
  input  cam_cfg_t [CAMERAS-1:0] cam_cfg,
  input  logic [9:0]             ar_lead,
  input  logic                   req_valid,
  output logic                   req_ready,
  input  crop_req_t              req,
  output logic                   m_axi_arvalid,
  input  logic                   m_axi_arready,
  output logic [ADDR_W-1:0]      m_axi_araddr,
  output logic [7:0]             m_axi_arlen,
  input  logic                   m_axi_rvalid,
  output logic                   m_axi_rready,
  input  logic [127:0]           m_axi_rdata,
  input  logic [1:0]             m_axi_rresp,
  input  logic                   m_axi_rlast,
  output logic                   wr_en,
  output logic                   wr_buf,
  output logic [1:0]             wr_bank,
  output logic [7:0]             wr_addr,
  output logic [127:0]           wr_data,
  output logic                   tile_valid,
  input  logic                   tile_ready,
  output logic                   tile_buf,
  output tile_t                  tile,
  input  logic                   rel_valid,
  input  logic                   rel_buf,
  input  logic                   rs_busy,
  input  logic                   rs_buf,
  input  logic [9:0]             rs_remaining,
  output logic [CAMERAS-1:0]     busy,
  output logic                   ev_region_error
);

  logic               head_valid;
  logic               head_pop;
  crop_req_t          head;
  logic [CAMERAS-1:0] queue_busy;

  logic               slot_free;
  logic [1:0]         owned;
  logic [1:0]         buf_ready;
  logic               crop_push;
  logic               crop_buf;
  logic [3:0]         crop_offset;
  logic [3:0]         crop_stride;
  tile_t              crop_tile;
  logic               crop_done;
  logic [10:0]        crop_beats;
  logic               burst_done;
  logic               ar_active;
  logic [1:0]         ar_cam;
  logic [CAMERAS-1:0] realign_busy;

  // crop queue
  rcg_fetch_queue u_queue (
    .clk             (clk),
    .rst_n           (rst_n),
    .purge           (purge),
    .in_valid        (req_valid),
    .in_ready        (req_ready),
    .in_req          (req),
    .head_valid      (head_valid),
    .head_pop        (head_pop),
    .head            (head),
    .busy            (queue_busy),
    .ev_region_error (ev_region_error)
  );

  // reads may start on a buffer that the resampler is about to release
  for (genvar b = 0; b < 2; b++) begin : g_ready
    assign buf_ready[b] = owned[b] | (rel_valid & (rel_buf == 1'(b))) | (rs_busy & (rs_buf == 1'(b)) & (rs_remaining <= ar_lead));
  end

  // AR generator
  rcg_fetch_ar u_ar (
    .clk           (clk),
    .rst_n         (rst_n),
    .cam_cfg       (cam_cfg),
    .head_valid    (head_valid),
    .head          (head),
    .head_pop      (head_pop),
    .slot_free     (slot_free),
    .buf_ready     (buf_ready),
    .crop_push     (crop_push),
    .crop_buf      (crop_buf),
    .crop_offset   (crop_offset),
    .crop_stride   (crop_stride),
    .crop_tile     (crop_tile),
    .crop_done     (crop_done),
    .crop_beats    (crop_beats),
    .burst_done    (burst_done),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .active        (ar_active),
    .active_cam    (ar_cam)
  );

  // read data, realignment, buffer writes and hand-over
  rcg_fetch_realign u_realign (
    .clk          (clk),
    .rst_n        (rst_n),
    .crop_push    (crop_push),
    .crop_buf     (crop_buf),
    .crop_offset  (crop_offset),
    .crop_stride  (crop_stride),
    .crop_tile    (crop_tile),
    .crop_done    (crop_done),
    .crop_beats   (crop_beats),
    .slot_free    (slot_free),
    .rel_valid    (rel_valid),
    .rel_buf      (rel_buf),
    .owned        (owned),
    .m_axi_rvalid (m_axi_rvalid),
    .m_axi_rready (m_axi_rready),
    .m_axi_rdata  (m_axi_rdata),
    .m_axi_rresp  (m_axi_rresp),
    .m_axi_rlast  (m_axi_rlast),
    .burst_done   (burst_done),
    .wr_en        (wr_en),
    .wr_buf       (wr_buf),
    .wr_bank      (wr_bank),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .tile_valid   (tile_valid),
    .tile_ready   (tile_ready),
    .tile_buf     (tile_buf),
    .tile         (tile),
    .busy         (realign_busy)
  );

  always_comb begin
    busy = queue_busy | realign_busy;
    if (ar_active) begin
      busy[ar_cam] = 1'b1;
    end
  end

endmodule
