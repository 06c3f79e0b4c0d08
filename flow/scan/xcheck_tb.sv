`timescale 1ps/1ps
module xcheck_tb;

  reg core_clk = 0;
  reg cfg_clk = 0;
  reg rdr_clk = 0;
  reg core_rst_n = 0;
  reg cfg_rst_n = 0;
  reg rdr_rst_n = 0;
  reg s_axil_awvalid = 0;
  reg s_axil_wvalid = 0;
  reg s_axil_arvalid = 0;
  reg [11:0] s_axil_awaddr = 0;
  reg [11:0] s_axil_araddr = 0;
  reg [31:0] s_axil_wdata = 0;

  wire det_ready;
  wire crop_tvalid;
  wire crop_tlast;
  wire [63:0] crop_tdata;
  wire [72:0] crop_tuser;
  wire m_axi_arvalid;
  wire m_axi_rready;
  wire [39:0] m_axi_araddr;
  wire [7:0] m_axi_arlen;
  wire s_axil_awready;
  wire s_axil_wready;
  wire s_axil_bvalid;
  wire [1:0] s_axil_bresp;
  wire s_axil_arready;
  wire s_axil_rvalid;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire irq;
  wire [7:0] scan_out;

  rcg dut (
    .core_clk       (core_clk),
    .cfg_clk        (cfg_clk),
    .rdr_clk        (rdr_clk),
    .core_rst_n     (core_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .rdr_rst_n      (rdr_rst_n),
    .det_valid      (1'b0),
    .det_ready      (det_ready),
    .det_data       (64'd0),
    .crop_tvalid    (crop_tvalid),
    .crop_tready    (1'b1),
    .crop_tdata     (crop_tdata),
    .crop_tlast     (crop_tlast),
    .crop_tuser     (crop_tuser),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (1'b1),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_rvalid   (1'b0),
    .m_axi_rready   (m_axi_rready),
    .m_axi_rdata    (128'd0),
    .m_axi_rresp    (2'd0),
    .m_axi_rlast    (1'b0),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (4'hF),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b1),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b1),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .irq            (irq),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // cfg_clk is core_clk divided by two, rising edges aligned
  initial begin
    forever begin
      #472 core_clk = 1;
      cfg_clk = 1;
      #472 core_clk = 0;
      #472 core_clk = 1;
      cfg_clk = 0;
      #472 core_clk = 0;
    end
  end

  always #1250 rdr_clk = ~rdr_clk;

  wire [12:0] control = {det_ready, crop_tvalid, crop_tlast, m_axi_arvalid, m_axi_rready,
                         s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid,
                         irq, |scan_out, ^scan_out};

  integer cycle;
  integer errors = 0;

  // every control output is known from the fourth core cycle of the reset on
  always @(negedge core_clk) begin
    if (cycle >= 4 && ^control === 1'bx) begin
      if (errors < 10) $display("cycle %0d: control outputs %b", cycle, control);
      errors = errors + 1;
    end
  end

  initial begin
    for (cycle = 0; cycle < 40; cycle = cycle + 1) @(posedge core_clk);
    core_rst_n = 1;
    cfg_rst_n = 1;
    rdr_rst_n = 1;

    // one write and one read on the slave
    for (cycle = 40; cycle < 60; cycle = cycle + 1) @(posedge core_clk);
    @(posedge cfg_clk);
    s_axil_awvalid = 1;
    s_axil_wvalid = 1;
    s_axil_awaddr = 12'h014;
    s_axil_wdata = 32'hF;
    s_axil_arvalid = 1;
    s_axil_araddr = 12'h000;
    @(posedge cfg_clk);
    s_axil_awvalid = 0;
    s_axil_wvalid = 0;
    s_axil_arvalid = 0;

    for (cycle = 64; cycle < 400; cycle = cycle + 1) @(posedge core_clk);
    if (errors == 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL: %0d cycles with an unknown control output", errors);
    $finish;
  end

endmodule
