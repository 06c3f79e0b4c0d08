module rcg
  import rcg_pkg::*;
#(
  // 4 or 8 (specification, resampler). 4 is the count whose synthesis comes
  // nearest the planned size of about 50,000 placed cells (size report).
  parameter int LANES = 4
) (
  input  logic                core_clk,
  input  logic                cfg_clk,
  input  logic                rdr_clk,
  input  logic                core_rst_n,
  input  logic                cfg_rst_n,
  input  logic                rdr_rst_n,

  input  logic                det_valid,
  output logic                det_ready,
  input  logic [63:0]         det_data,

  output logic                crop_tvalid,
  input  logic                crop_tready,
  output logic [63:0]         crop_tdata,
  output logic                crop_tlast,
  output logic [TUSER_W-1:0]  crop_tuser,

  output logic                m_axi_arvalid,
  input  logic                m_axi_arready,
  output logic [ADDR_W-1:0]   m_axi_araddr,
  output logic [7:0]          m_axi_arlen,
  input  logic                m_axi_rvalid,
  output logic                m_axi_rready,
  input  logic [127:0]        m_axi_rdata,
  input  logic [1:0]          m_axi_rresp,
  input  logic                m_axi_rlast,

  input  logic                s_axil_awvalid,
  output logic                s_axil_awready,
  input  logic [11:0]         s_axil_awaddr,
  input  logic                s_axil_wvalid,
  output logic                s_axil_wready,
  input  logic [31:0]         s_axil_wdata,
  input  logic [3:0]          s_axil_wstrb,
  output logic                s_axil_bvalid,
  input  logic                s_axil_bready,
  output logic [1:0]          s_axil_bresp,
  input  logic                s_axil_arvalid,
  output logic                s_axil_arready,
  input  logic [11:0]         s_axil_araddr,
  output logic                s_axil_rvalid,
  input  logic                s_axil_rready,
  output logic [31:0]         s_axil_rdata,
  output logic [1:0]          s_axil_rresp,
  output logic                irq,

  input  logic                test_mode,
  input  logic                scan_en,
  input  logic [7:0]          scan_in,
  output logic [7:0]          scan_out
);

  // reset synchronizers
  logic core_rst_sync_n;
  logic cfg_rst_sync_n;
  logic rdr_rst_sync_n;

  rcg_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_sync_n)
  );

  rcg_reset_sync u_cfg_reset (
    .clk       (cfg_clk),
    .rst_n_in  (cfg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (cfg_rst_sync_n)
  );

  rcg_reset_sync u_rdr_reset (
    .clk       (rdr_clk),
    .rst_n_in  (rdr_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rdr_rst_sync_n)
  );

  // The register file enters reset two cfg_clk edges after the cfg reset
  // asserts, so the core has stopped taking new crops by the time the
  // configuration returns to its reset values.
  logic cfg_regs_rst_n;

  rcg_sync u_cfg_hold (
    .clk   (cfg_clk),
    .rst_n (1'b1),
    .d     (cfg_rst_sync_n),
    .q     (cfg_regs_rst_n)
  );

  // cfg reset seen by the core: drop queued work
  logic cfg_run;
  logic purge;

  rcg_sync u_purge_sync (
    .clk   (core_clk),
    .rst_n (core_rst_sync_n),
    .d     (cfg_rst_sync_n),
    .q     (cfg_run)
  );

  assign purge = ~cfg_run;

  // configuration
  core_cfg_t           core_cfg;
  cam_cfg_t [CAMERAS-1:0] cam_cfg;
  logic                flush;
  events_t             events;
  logic [CAMERAS-1:0]  busy;
  logic                idle;

  // ingress
  logic ingress_valid;
  logic ingress_ready;
  det_t ingress_det;
  logic ingress_empty;

  rcg_ingress u_ingress (
    .rdr_clk    (rdr_clk),
    .rdr_rst_n  (rdr_rst_sync_n),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_sync_n),
    .test_mode  (test_mode),
    .det_valid  (det_valid),
    .det_ready  (det_ready),
    .det_data   (det_data),
    .out_valid  (ingress_valid),
    .out_ready  (ingress_ready),
    .out_det    (ingress_det),
    .empty      (ingress_empty)
  );

  // pairing
  logic               pair_valid;
  logic               pair_ready;
  pair_t              pair;
  logic [CAMERAS-1:0] pair_busy;

  rcg_pair u_pair (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .purge        (purge),
    .enable       (core_cfg.enable),
    .in_valid     (ingress_valid),
    .in_ready     (ingress_ready),
    .in_det       (ingress_det),
    .out_valid    (pair_valid),
    .out_ready    (pair_ready),
    .out_pair     (pair),
    .busy         (pair_busy),
    .ev_detection (events.detection)
  );

  // projection and boxes
  logic               box_valid;
  logic               box_ready;
  box_t               box;
  logic [CAMERAS-1:0] project_busy;

  rcg_project u_project (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .test_mode (test_mode),
    .purge     (purge),
    .core_cfg  (core_cfg),
    .cam_cfg   (cam_cfg),
    .in_valid  (pair_valid),
    .in_ready  (pair_ready),
    .in_pair   (pair),
    .out_valid (box_valid),
    .out_ready (box_ready),
    .out_box   (box),
    .busy      (project_busy),
    .ev_pair   (events.pair),
    .ev_reject (events.reject)
  );

  // merge window
  logic               req_valid;
  logic               req_ready;
  crop_req_t          req;
  logic [CAMERAS-1:0] merge_busy;

  rcg_merge u_merge (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .test_mode (test_mode),
    .purge     (purge),
    .flush     (flush),
    .core_cfg  (core_cfg),
    .cam_cfg   (cam_cfg),
    .in_valid  (box_valid),
    .in_ready  (box_ready),
    .in_box    (box),
    .out_valid (req_valid),
    .out_ready (req_ready),
    .out_req   (req),
    .busy      (merge_busy),
    .ev_box    (events.box),
    .ev_fold   (events.fold)
  );

  // fetch
  logic               wr_en;
  logic               wr_buf;
  logic [1:0]         wr_bank;
  logic [7:0]         wr_addr;
  logic [127:0]       wr_data;
  logic               tile_valid;
  logic               tile_ready;
  logic               tile_buf;
  tile_t              tile;
  logic               rel_valid;
  logic               rel_buf;
  logic               rs_busy;
  logic               rs_buf;
  logic [9:0]         rs_remaining;
  logic [CAMERAS-1:0] fetch_busy;

  rcg_fetch u_fetch (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .purge           (purge),
    .cam_cfg         (cam_cfg),
    .ar_lead         (core_cfg.ar_lead),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .req             (req),
    .m_axi_arvalid   (m_axi_arvalid),
    .m_axi_arready   (m_axi_arready),
    .m_axi_araddr    (m_axi_araddr),
    .m_axi_arlen     (m_axi_arlen),
    .m_axi_rvalid    (m_axi_rvalid),
    .m_axi_rready    (m_axi_rready),
    .m_axi_rdata     (m_axi_rdata),
    .m_axi_rresp     (m_axi_rresp),
    .m_axi_rlast     (m_axi_rlast),
    .wr_en           (wr_en),
    .wr_buf          (wr_buf),
    .wr_bank         (wr_bank),
    .wr_addr         (wr_addr),
    .wr_data         (wr_data),
    .tile_valid      (tile_valid),
    .tile_ready      (tile_ready),
    .tile_buf        (tile_buf),
    .tile            (tile),
    .rel_valid       (rel_valid),
    .rel_buf         (rel_buf),
    .rs_busy         (rs_busy),
    .rs_buf          (rs_buf),
    .rs_remaining    (rs_remaining),
    .busy            (fetch_busy),
    .ev_region_error (events.region_error)
  );

  // tile buffer
  logic                   rd_en;
  logic                   rd_buf;
  logic [3:0][7:0]        rd_addr;
  logic [3:0][127:0]      rd_data;

  rcg_tilebuf u_tilebuf (
    .clk       (core_clk),
    .test_mode (test_mode),
    .wr_en     (wr_en),
    .wr_buf    (wr_buf),
    .wr_bank   (wr_bank),
    .wr_addr   (wr_addr),
    .wr_data   (wr_data),
    .rd_en     (rd_en),
    .rd_buf    (rd_buf),
    .rd_addr   (rd_addr),
    .rd_data   (rd_data)
  );

  // resampler and crop stream
  logic [CAMERAS-1:0] resample_busy;
  logic               resample_idle;

  rcg_resample #(
    .LANES (LANES)
  ) u_resample (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .test_mode     (test_mode),
    .tile_valid    (tile_valid),
    .tile_ready    (tile_ready),
    .tile_buf      (tile_buf),
    .tile          (tile),
    .rel_valid     (rel_valid),
    .rel_buf       (rel_buf),
    .rs_busy       (rs_busy),
    .rs_buf        (rs_buf),
    .rs_remaining  (rs_remaining),
    .rd_en         (rd_en),
    .rd_buf        (rd_buf),
    .rd_addr       (rd_addr),
    .rd_data       (rd_data),
    .crop_tvalid   (crop_tvalid),
    .crop_tready   (crop_tready),
    .crop_tdata    (crop_tdata),
    .crop_tlast    (crop_tlast),
    .crop_tuser    (crop_tuser),
    .busy          (resample_busy),
    .idle          (resample_idle),
    .ev_crop_done  (events.crop_done),
    .ev_read_error (events.read_error)
  );

  // status
  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      busy <= '0;
      idle <= 1'b0;
    end else begin
      busy <= pair_busy | project_busy | merge_busy | fetch_busy | resample_busy;
      idle <= ingress_empty & ~|pair_busy & ~|project_busy & ~|merge_busy & ~|fetch_busy & resample_idle;
    end
  end

  // register file
  logic regs_awready;
  logic regs_wready;
  logic regs_bvalid;
  logic regs_arready;
  logic regs_rvalid;
  logic regs_irq;

  // No AXI4-Lite handshake or interrupt while the cfg domain is in reset. The
  // register file's own reset follows two cfg_clk edges later, so its valid
  // and ready inputs are masked in the same way: it completes a handshake
  // only at an edge at which the port shows one.
  logic regs_awvalid;
  logic regs_wvalid;
  logic regs_bready;
  logic regs_arvalid;
  logic regs_rready;

  assign regs_awvalid = s_axil_awvalid & cfg_rst_sync_n;
  assign regs_wvalid = s_axil_wvalid & cfg_rst_sync_n;
  assign regs_bready = s_axil_bready & cfg_rst_sync_n;
  assign regs_arvalid = s_axil_arvalid & cfg_rst_sync_n;
  assign regs_rready = s_axil_rready & cfg_rst_sync_n;
  assign s_axil_awready = regs_awready & cfg_rst_sync_n;
  assign s_axil_wready = regs_wready & cfg_rst_sync_n;
  assign s_axil_bvalid = regs_bvalid & cfg_rst_sync_n;
  assign s_axil_arready = regs_arready & cfg_rst_sync_n;
  assign s_axil_rvalid = regs_rvalid & cfg_rst_sync_n;
  assign irq = regs_irq & cfg_rst_sync_n;

  rcg_regs #(
    .LANES (LANES)
  ) u_regs (
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_regs_rst_n),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_sync_n),
    .test_mode      (test_mode),
    .s_axil_awvalid (regs_awvalid),
    .s_axil_awready (regs_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (regs_wvalid),
    .s_axil_wready  (regs_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (regs_bvalid),
    .s_axil_bready  (regs_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (regs_arvalid),
    .s_axil_arready (regs_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (regs_rvalid),
    .s_axil_rready  (regs_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .irq            (regs_irq),
    .core_cfg       (core_cfg),
    .cam_cfg        (cam_cfg),
    .flush          (flush),
    .events         (events),
    .busy           (busy),
    .idle           (idle)
  );

  // scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
