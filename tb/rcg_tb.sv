`timescale 1ns/1ps

module rcg_tb;
  import rcg_tb_pkg::*;

  // read latency bound, hand-over count and minimum reset lengths from the specification
  localparam int FETCH_LEAD = 64;
  localparam int READ_LATENCY = (905 + FETCH_LEAD) / 4;
  localparam int READ_LATENCY_EIGHT_LANES = FETCH_LEAD + 24;
  localparam int HANDOVER_EDGES = 6;
  localparam real CORE_RESET_NS = 7.6;
  localparam real CFG_RESET_NS = 3.8;
  localparam real RDR_RESET_NS = 5.0;
  localparam real RDR_PERIOD_NS = 2.5;
  localparam int PAIR_CYCLES = 3;
  localparam int UV_POINT = 14;
  localparam int DEPTH_POINT = 26;
  localparam real PROJECTION_CLEARANCE = 0.11;

  // bench camera geometry
  localparam int IMAGE_WIDTH = 1024;
  localparam int IMAGE_HEIGHT = 512;
  localparam int WIDE_WIDTH = 4096;
  localparam int WIDE_HEIGHT = 256;
  localparam int CENTER_X = 520;
  localparam int FOCAL_X = 272;
  localparam int FOCAL_Y = 256;
  localparam int DEPTH = 1024;

  // clocks
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rdr_clk = 1'b0;
  real  core_period = 0.943;

  // core_clk and cfg_clk come from one process, so their rising edges fall in one time step
  initial begin
    real high;
    if ($value$plusargs("period_ns=%f", core_period))
      $display("core_clk period %0.3f ns", core_period);
    high = $floor(core_period * 500.0) / 1000.0;
    forever begin
      #(core_period - high);
      core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #(high);
      core_clk = 1'b0;
    end
  end

  initial begin
    #0.37;
    forever #(RDR_PERIOD_NS / 2) rdr_clk = ~rdr_clk;
  end

  always_ff @(posedge core_clk)
    cycle <= cycle + 1;

  // resets
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic rdr_rst_n = 1'b0;

  // design
  logic         det_valid;
  logic         det_ready;
  logic [63:0]  det_data;
  logic         crop_tvalid;
  logic         crop_tready;
  logic [63:0]  crop_tdata;
  logic         crop_tlast;
  logic [72:0]  crop_tuser;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic [127:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [11:0]  s_axil_awaddr;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [11:0]  s_axil_araddr;
  logic         s_axil_rvalid;
  logic         s_axil_rready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         irq;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_out;

  rcg dut (
    .core_clk       (core_clk),
    .cfg_clk        (cfg_clk),
    .rdr_clk        (rdr_clk),
    .core_rst_n     (core_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .rdr_rst_n      (rdr_rst_n),
    .det_valid      (det_valid),
    .det_ready      (det_ready),
    .det_data       (det_data),
    .crop_tvalid    (crop_tvalid),
    .crop_tready    (crop_tready),
    .crop_tdata     (crop_tdata),
    .crop_tlast     (crop_tlast),
    .crop_tuser     (crop_tuser),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (m_axi_arready),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_rvalid   (m_axi_rvalid),
    .m_axi_rready   (m_axi_rready),
    .m_axi_rdata    (m_axi_rdata),
    .m_axi_rresp    (m_axi_rresp),
    .m_axi_rlast    (m_axi_rlast),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .irq            (irq),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  // partners
  rcg_tb_det u_det (
    .clk   (rdr_clk),
    .rst_n (rdr_rst_n),
    .valid (det_valid),
    .ready (det_ready),
    .data  (det_data)
  );

  rcg_tb_crop u_crop (
    .clk    (core_clk),
    .rst_n  (core_rst_n),
    .tvalid (crop_tvalid),
    .tready (crop_tready),
    .tdata  (crop_tdata),
    .tlast  (crop_tlast),
    .tuser  (crop_tuser)
  );

  rcg_tb_mem u_mem (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .arvalid (m_axi_arvalid),
    .arready (m_axi_arready),
    .araddr  (m_axi_araddr),
    .arlen   (m_axi_arlen),
    .rvalid  (m_axi_rvalid),
    .rready  (m_axi_rready),
    .rdata   (m_axi_rdata),
    .rresp   (m_axi_rresp),
    .rlast   (m_axi_rlast)
  );

  rcg_tb_axil u_axil (
    .clk     (cfg_clk),
    .rst_n   (cfg_rst_n),
    .awvalid (s_axil_awvalid),
    .awready (s_axil_awready),
    .awaddr  (s_axil_awaddr),
    .wvalid  (s_axil_wvalid),
    .wready  (s_axil_wready),
    .wdata   (s_axil_wdata),
    .wstrb   (s_axil_wstrb),
    .bvalid  (s_axil_bvalid),
    .bready  (s_axil_bready),
    .bresp   (s_axil_bresp),
    .arvalid (s_axil_arvalid),
    .arready (s_axil_arready),
    .araddr  (s_axil_araddr),
    .rvalid  (s_axil_rvalid),
    .rready  (s_axil_rready),
    .rdata   (s_axil_rdata),
    .rresp   (s_axil_rresp)
  );

  // no port takes a transfer while its domain is in reset
  task automatic check_core_quiet(string when);
    if (crop_tvalid || m_axi_arvalid || m_axi_rready)
      fail($sformatf("core port active %0s with core_rst_n low (tvalid %0d arvalid %0d rready %0d)",
                     when, crop_tvalid, m_axi_arvalid, m_axi_rready));
  endtask

  task automatic check_cfg_quiet(string when);
    if (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid)
      fail($sformatf("AXI4-Lite slave active %0s with cfg_rst_n low", when));
  endtask

  always @(posedge core_clk)
    if (!core_rst_n)
      check_core_quiet("at a core_clk edge");

  always @(posedge cfg_clk)
    if (!cfg_rst_n)
      check_cfg_quiet("at a cfg_clk edge");

  always @(posedge rdr_clk)
    if (!rdr_rst_n && det_ready)
      fail("det_ready high at an rdr_clk edge with rdr_rst_n low");

  always @(negedge core_rst_n) begin
    #0.01;
    if (!core_rst_n)
      check_core_quiet("as the reset is asserted");
  end

  always @(negedge cfg_rst_n) begin
    #0.01;
    if (!cfg_rst_n)
      check_cfg_quiet("as the reset is asserted");
  end

  always @(negedge rdr_rst_n) begin
    #0.01;
    if (!rdr_rst_n && det_ready)
      fail("det_ready high as rdr_rst_n is asserted");
  end

  // cfg reset release
  // u_cfg_hold and u_purge_sync have no hold check from the cfg reset synchronizer, so either may take its release
  // an edge early. That is harmless because the slave's outputs stay low at the first three cfg_clk edges after
  // cfg_rst_n rises, a whole cycle past the synchronizer's release at the second, so both have passed it before a
  // write can be taken.
  wire cfg_port_open = s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid || irq;

  cfg_release_closed: assert property (@(posedge cfg_clk)
    !(cfg_rst_n && $past(cfg_rst_n, 1) && $past(cfg_rst_n, 2) && $past(cfg_rst_n, 3)) |-> !cfg_port_open)
    else fail("AXI4-Lite slave open at one of the first three cfg_clk edges after cfg_rst_n rose");

  cfg_reset_refused: assert property (@(posedge cfg_clk)
    !cfg_rst_n |-> !(s_axil_awvalid && s_axil_awready) && !(s_axil_wvalid && s_axil_wready) &&
                   !(s_axil_arvalid && s_axil_arready))
    else fail("AXI4-Lite handshake at a cfg_clk edge with cfg_rst_n low");

  // register access
  task automatic reg_write(logic [11:0] address, logic [31:0] data, int want = RESP_OKAY,
                           logic [3:0] strobe = 4'hF);
    int resp;
    u_axil.write(address, data, resp, strobe);
    if (resp != want)
      fail($sformatf("write of %h to %h answered %0d, expected %0d", data, address, resp, want));
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    int resp;
    u_axil.read(address, data, resp);
    if (resp != RESP_OKAY)
      fail($sformatf("read of %h answered %0d", address, resp));
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] want, string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== want)
      fail($sformatf("%0s (%h) reads %h, expected %h", what, address, data, want));
  endtask

  task automatic read_counter(int index, output int value);
    logic [31:0] data;
    reg_read(REG_COUNT + 12'(4 * index), data);
    value = int'(data);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // bench stimulus: a pinhole camera whose depth row is z alone, so every box is exact
  int class_width[16] = '{0, 256, 256, 1024, 384, 640, 896, 256, 0, 0, 0, 0, 0, 0, 0, 0};
  int class_height[16] = '{0, 960, 256, 1024, 320, 320, 480, 232, 0, 0, 0, 0, 0, 0, 0, 0};

  // widened for the level tests, with the stride offset by half a word
  int image_width = IMAGE_WIDTH;
  int image_height = IMAGE_HEIGHT;
  int stride_skew = 0;

  function automatic int stride_of(int cam, int level);
    return (ceil_shift(image_width, level) + 15) / 16 * 16 + 16 * (cam + 1) + stride_skew;
  endfunction

  function automatic longint base_of(int cam, int level);
    return (cam == 3 ? 40'h5A_0000_0000 : 40'h0) + (longint'(cam + 1) << 24) + (longint'(level) << 21);
  endfunction

  task automatic configure_camera(int cam, int levels = 6);
    logic [31:0] p [12];
    p = '{default: 32'h0};
    p[0] = 32'(FOCAL_X << UV_POINT);
    p[2] = 32'(CENTER_X << UV_POINT);
    p[5] = 32'(FOCAL_Y << UV_POINT);
    p[10] = 32'(1 << DEPTH_POINT);
    for (int k = 0; k < 12; k++)
      reg_write(cam_reg(cam, CAM_P + 4 * k), p[k]);
    reg_write(cam_reg(cam, CAM_IMG_SIZE), 32'(image_width | image_height << 16));
    reg_write(cam_reg(cam, CAM_FOCAL), 32'((FOCAL_X * 16) | (FOCAL_Y * 16) << 16));
    reg_write(cam_reg(cam, CAM_NEAR), 32'd64);
    reg_write(cam_reg(cam, CAM_LEVELS), 32'(levels));
    for (int l = 0; l < 6; l++) begin
      longint base;
      base = base_of(cam, l);
      reg_write(level_reg(cam, CAM_BASE_LO, l), base[31:0]);
      reg_write(level_reg(cam, CAM_BASE_HI, l), 32'(base[39:32]));
      reg_write(level_reg(cam, CAM_STRIDE, l), 32'(stride_of(cam, l)));
    end
  endtask

  task automatic configure(logic [3:0] cameras, int age = 0, int lead = FETCH_LEAD, int fraction = 128);
    reg_write(REG_CTRL, 32'h0);
    for (int cam = 0; cam < 4; cam++)
      if (cameras[cam])
        configure_camera(cam);
    for (int k = 1; k < 16; k++)
      if (class_width[k] != 0)
        reg_write(REG_CLASS + 12'(4 * k), 32'(class_width[k] | class_height[k] << 16));
    reg_write(REG_MERGE, 32'(fraction | age << 8));
    reg_write(REG_FETCH, 32'(lead));
    reg_write(REG_IRQ_ENABLE, 32'hF);
    reg_write(REG_CTRL, 32'(cameras));
  endtask

  // detections: column m and row v give the pixel (528 + 17 m, v) plus half a pixel
  int next_id = 1;

  function automatic logic [63:0] det_word(int x, int y, int z, int cls, int id);
    return {12'(id), 4'(cls), 16'(z), 16'(y), 16'(x)};
  endfunction

  task automatic send_det(int column, int row, int cls, logic [3:0] cameras, bit wanted = 1'b1,
                          output int id);
    int u;
    int w;
    int h;
    id = next_id;
    next_id = next_id % 4095 + 1;
    u_det.words.push_back(det_word(64 * column + 32, 4 * row + 2, DEPTH, cls, id));
    u = CENTER_X + 17 * column + 8;
    w = class_width[cls] * FOCAL_X / (256 * 8);
    h = class_height[cls] * FOCAL_Y / (256 * 8);
    for (int cam = 0; cam < 4; cam++) begin
      if (cameras[cam]) begin
        int x0;
        int y0;
        int x1;
        int y1;
        x0 = u - w / 2 < 0 ? 0 : u - w / 2;
        y0 = row - h / 2 < 0 ? 0 : row - h / 2;
        x1 = u - w / 2 + w - 1 > image_width - 1 ? image_width - 1 : u - w / 2 + w - 1;
        y1 = row - h / 2 + h - 1 > image_height - 1 ? image_height - 1 : row - h / 2 + h - 1;
        if (wanted)
          expect_crop(cam, id, x0, y0, x1 - x0 + 1, y1 - y0 + 1);
      end
    end
  endtask

  task automatic send(int column, int row, int cls, logic [3:0] cameras);
    int id;
    send_det(column, row, cls, cameras, 1'b1, id);
  endtask

  // any depth, with the box worked out in real arithmetic and kept clear of every rounding step
  task automatic send_at_depth(int x, int y, int z, int cls, logic [3:0] cameras);
    real u_exact;
    real v_exact;
    real w_exact;
    real h_exact;
    int  u;
    int  v;
    int  w;
    int  h;
    int  id;
    u_exact = CENTER_X + real'(FOCAL_X) * x / z;
    v_exact = real'(FOCAL_Y) * y / z;
    w_exact = class_width[cls] / 256.0 * FOCAL_X * 128.0 / z;
    h_exact = class_height[cls] / 256.0 * FOCAL_Y * 128.0 / z;
    u = int'($floor(u_exact));
    v = int'($floor(v_exact));
    w = int'($floor(w_exact + 0.5));
    h = int'($floor(h_exact + 0.5));
    if (u_exact - u < 0.15 || u_exact - u > 0.85 || v_exact - v < 0.15 || v_exact - v > 0.85 ||
        w_exact - w > 0.35 || w - w_exact > 0.35 || h_exact - h > 0.35 || h - h_exact > 0.35)
      fail($sformatf("detection %0d,%0d,%0d lies within 0.15 pixel of a rounding step", x, y, z));
    id = next_id;
    next_id = next_id % 4095 + 1;
    u_det.words.push_back(det_word(x, y, z, cls, id));
    for (int cam = 0; cam < 4; cam++) begin
      if (cameras[cam]) begin
        int x0;
        int y0;
        int x1;
        int y1;
        x0 = u - w / 2 < 0 ? 0 : u - w / 2;
        y0 = v - h / 2 < 0 ? 0 : v - h / 2;
        x1 = u - w / 2 + w - 1 > image_width - 1 ? image_width - 1 : u - w / 2 + w - 1;
        y1 = v - h / 2 + h - 1 > image_height - 1 ? image_height - 1 : v - h / 2 + h - 1;
        expect_crop(cam, id, x0, y0, x1 - x0 + 1, y1 - y0 + 1);
      end
    end
  endtask

  // waits, each bounded
  task automatic wait_pairs(int pairs, int limit = 40000);
    int boxes;
    int rejects;
    longint deadline;
    deadline = cycle + limit;
    forever begin
      read_counter(CNT_BOX, boxes);
      read_counter(CNT_REJECT, rejects);
      if (boxes + rejects >= pairs)
        break;
      if (cycle > deadline) begin
        fail($sformatf("BOX_COUNT + REJECT_COUNT stays at %0d, %0d pairs sent", boxes + rejects, pairs));
        break;
      end
      wait_cycles(16);
    end
  endtask

  task automatic wait_crops(int count, int limit = 40000);
    longint deadline;
    deadline = cycle + limit;
    while (crops.size() < count && cycle <= deadline)
      @(posedge core_clk);
    if (crops.size() < count)
      fail($sformatf("%0d crops delivered, %0d expected", crops.size(), count));
  endtask

  task automatic wait_delivered(int limit = 40000);
    longint deadline;
    deadline = cycle + limit;
    forever begin
      int owed;
      owed = 0;
      foreach (expected[i])
        owed += expected[i].may_be_lost ? 0 : 1;
      if (owed == 0 || cycle > deadline)
        break;
      @(posedge core_clk);
    end
    check_all_delivered();
  endtask

  task automatic wait_idle(int limit = 40000);
    logic [31:0] status;
    longint deadline;
    deadline = cycle + limit;
    forever begin
      reg_read(REG_STATUS, status);
      if (status[4] && status[3:0] == 4'h0)
        break;
      if (cycle > deadline) begin
        fail($sformatf("STATUS stays at %h, the core never goes idle", status));
        break;
      end
      wait_cycles(16);
    end
  endtask

  task automatic flush();
    reg_write(REG_CMD, 32'h1);
  endtask

  // lane count from ID, and the crop interval of 4,096 / LANES cycles that follows from it
  int lanes;
  int crop_interval;

  task automatic read_lanes();
    logic [31:0] id_value;
    reg_read(REG_ID, id_value);
    lanes = int'(id_value[7:0]);
    if (id_value[31:8] != 24'h5243_01 || !(lanes == 4 || lanes == 8)) begin
      fail($sformatf("ID reads %h", id_value));
      lanes = 8;
    end
    crop_interval = 4096 / lanes;
  endtask

  task automatic check_counts(int want [8], string when);
    for (int k = 0; k < 8; k++) begin
      int value;
      read_counter(k, value);
      if (want[k] >= 0 && value != want[k])
        fail($sformatf("counter %0d (%h) reads %0d %0s, expected %0d", k, REG_COUNT + 12'(4 * k),
                       value, when, want[k]));
    end
  endtask

  // resets
  task automatic release_all();
    fork
      #(CORE_RESET_NS) core_rst_n = 1'b1;
      #(CFG_RESET_NS) cfg_rst_n = 1'b1;
      #(RDR_RESET_NS) rdr_rst_n = 1'b1;
    join
    wait_cycles(4);
  endtask

  // expected results written by the reference model
  // case_lead replaces the case's FETCH value when it is not negative
  int          case_lead = -1;
  logic [44:0] case_regs [4096];
  logic [64:0] case_dets [4096];
  logic [73:0] case_users [256];
  logic [64:0] case_pixels [256 * BEATS];
  logic [32:0] case_counts [9];

  task automatic replay_case(string name);
    string folder;
    int    fd;
    int    first;
    int    total;
    int    count_want [8];
    folder = {"tests/cases/", name, "/"};
    fd = $fopen({folder, "counts.hex"}, "r");
    if (fd == 0) begin
      fail($sformatf("case %0s has no expected results in %0s", name, folder));
      return;
    end
    $fclose(fd);
    foreach (case_regs[i])
      case_regs[i] = '1;
    foreach (case_dets[i])
      case_dets[i] = '1;
    foreach (case_users[i])
      case_users[i] = '1;
    foreach (case_pixels[i])
      case_pixels[i] = '1;
    foreach (case_counts[i])
      case_counts[i] = '1;
    $readmemh({folder, "regs.hex"}, case_regs);
    $readmemh({folder, "det.hex"}, case_dets);
    $readmemh({folder, "tuser.hex"}, case_users);
    $readmemh({folder, "pixels.hex"}, case_pixels);
    $readmemh({folder, "counts.hex"}, case_counts);

    // registers in file order, then the detections
    reg_write(REG_CMD, 32'h2);
    foreach (case_regs[i]) begin
      if (case_regs[i][44])
        break;
      if (case_regs[i][43:32] == REG_FETCH && case_lead >= 0)
        reg_write(REG_FETCH, 32'(case_lead));
      else
        reg_write(case_regs[i][43:32], case_regs[i][31:0]);
    end
    first = crops.size();
    total = 0;
    foreach (case_users[i])
      if (!case_users[i][73])
        total++;
    foreach (case_dets[i]) begin
      if (case_dets[i][64])
        break;
      u_det.words.push_back(case_dets[i][63:0]);
    end
    wait_pairs(int'(case_counts[8][31:0]));
    flush();
    wait_crops(first + total);

    // crops in model order
    for (int k = 0; k < total && first + k < crops.size(); k++) begin
      if (crops[first + k].user !== case_users[k][72:0])
        fail($sformatf("case %0s crop %0d: TUSER %h, model %h (%0s)", name, k, crops[first + k].user,
                       case_users[k][72:0], tuser_text(crops[first + k].info)));
      for (int b = 0; b < BEATS; b++) begin
        if (crops[first + k].beats[b] !== case_pixels[k * BEATS + b][63:0]) begin
          fail($sformatf("case %0s crop %0d beat %0d: %h, model %h", name, k, b, crops[first + k].beats[b],
                         case_pixels[k * BEATS + b][63:0]));
          break;
        end
      end
    end
    wait_idle();
    if (crops.size() != first + total)
      fail($sformatf("case %0s: %0d crops, model %0d", name, crops.size() - first, total));
    for (int k = 0; k < 8; k++)
      count_want[k] = int'(case_counts[k][31:0]);
    check_counts(count_want, {"after case ", name});
    $display("case %0s: %0d crops compared with the model", name, total);
  endtask

  // leave the block disabled, idle and with cleared counters
  task automatic quiesce();
    reg_write(REG_CTRL, 32'h0);
    flush();
    wait_idle();
    reg_write(REG_CMD, 32'h2);
  endtask

  task automatic run_case_only(string name);
    $display("covers R1 (banking over the case's region shapes) and R4 (levels of merged boxes)");
    replay_case(name);
  endtask

  // levels 0, 3 and 5 on a 4,096-pixel-wide image whose rows alternate between byte offsets 0 and 8
  task automatic run_levels();
    int first;
    bit seen [6];
    $display("covers R4 (levels 3 and 5) and rows realigned from alternating offsets");
    u_mem.latency = 20;
    u_crop.score_expected = 1'b1;
    image_width = WIDE_WIDTH;
    image_height = WIDE_HEIGHT;
    stride_skew = 8;

    // 18 x 1 m gives 612 x 32 pixels, 64 x 5 m gives 2,176 x 160
    class_width[8] = 4608;
    class_height[8] = 256;
    class_width[9] = 16384;
    class_height[9] = 1280;
    configure(4'h1);
    reg_write(REG_CMD, 32'h2);
    first = crops.size();

    // 34 x 32 from column 528, where every row at offset 8 ends in its last beat and the next row is aligned
    send(1, 64, 2, 4'h1);
    send(30, 40, 8, 4'h1);
    send(90, 160, 9, 4'h1);

    // at 9.41 m the reciprocal starts from seed 45 of the table, and the box is 29 x 27 at 520.45, 200.55
    send_at_depth(2, 944, 1205, 2, 4'h1);

    // seeds 579 (14.125 m) and 664 (12.3125 m) have the Booth digits 0 and +2 in seed bits 5:3 of the
    // correction product, and near column 3987 a reciprocal off by 1e-4 moves the box by a column
    send_at_depth(23044, 944, 1808, 2, 4'h1);
    send_at_depth(20090, 944, 1576, 2, 4'h1);
    wait_pairs(6);
    flush();
    wait_delivered();
    wait_idle();
    for (int k = first; k < crops.size(); k++)
      seen[crops[k].info.level] = 1'b1;
    foreach (seen[level])
      if ((level == 0 || level == 3 || level == 5) && !seen[level])
        fail($sformatf("no crop at level %0d", level));

    image_width = IMAGE_WIDTH;
    image_height = IMAGE_HEIGHT;
    stride_skew = 0;
  endtask

  // camera 0 with its own matrix, focal codes and a near plane of 0.25 m, on a square 4,096-pixel image
  task automatic configure_matrix(logic [31:0] matrix [12], int focal_x, int focal_y);
    configure(4'h0);
    configure_camera(0);
    for (int k = 0; k < 12; k++)
      reg_write(cam_reg(0, CAM_P + 4 * k), matrix[k]);
    reg_write(cam_reg(0, CAM_FOCAL), 32'(focal_x | focal_y << 16));
    reg_write(cam_reg(0, CAM_NEAR), 32'd32);
    reg_write(REG_CTRL, 32'h1);
  endtask

  // the box from the matrix's register values in real arithmetic, clear of every rounding step by more
  // than the projection's worst error
  task automatic send_projected(logic [31:0] matrix [12], int focal_x, int focal_y, int x, int y, int z, int cls);
    real row [3];
    real u_exact;
    real v_exact;
    real w_exact;
    real h_exact;
    int  u;
    int  v;
    int  w;
    int  h;
    int  id;
    int  x0;
    int  y0;
    int  x1;
    int  y1;
    for (int r = 0; r < 3; r++) begin
      row[r] = real'($signed(matrix[4 * r])) * x + real'($signed(matrix[4 * r + 1])) * y;
      row[r] = (row[r] + real'($signed(matrix[4 * r + 2])) * z) / 128.0 + real'($signed(matrix[4 * r + 3]));
      row[r] = row[r] / (r == 2 ? 2.0 ** DEPTH_POINT : 2.0 ** UV_POINT);
    end
    u_exact = row[0] / row[2];
    v_exact = row[1] / row[2];
    w_exact = class_width[cls] / 256.0 * focal_x / 16.0 / row[2];
    h_exact = class_height[cls] / 256.0 * focal_y / 16.0 / row[2];
    u = int'($floor(u_exact));
    v = int'($floor(v_exact));
    w = int'($floor(w_exact + 0.5));
    h = int'($floor(h_exact + 0.5));
    if (u_exact - u < PROJECTION_CLEARANCE || u_exact - u > 1.0 - PROJECTION_CLEARANCE ||
        v_exact - v < PROJECTION_CLEARANCE || v_exact - v > 1.0 - PROJECTION_CLEARANCE ||
        w_exact - w > 0.5 - PROJECTION_CLEARANCE || w - w_exact > 0.5 - PROJECTION_CLEARANCE ||
        h_exact - h > 0.5 - PROJECTION_CLEARANCE || h - h_exact > 0.5 - PROJECTION_CLEARANCE)
      fail($sformatf("detection %0d,%0d,%0d lies within %0.2f pixel of a rounding step", x, y, z, PROJECTION_CLEARANCE));
    if (row[2] <= 0.25 || u < 0 || u >= image_width || v < 0 || v >= image_height)
      fail($sformatf("detection %0d,%0d,%0d does not land on the image", x, y, z));
    id = next_id;
    next_id = next_id % 4095 + 1;
    u_det.words.push_back(det_word(x, y, z, cls, id));
    x0 = u - w / 2 < 0 ? 0 : u - w / 2;
    y0 = v - h / 2 < 0 ? 0 : v - h / 2;
    x1 = u - w / 2 + w - 1 > image_width - 1 ? image_width - 1 : u - w / 2 + w - 1;
    y1 = v - h / 2 + h - 1 > image_height - 1 ? image_height - 1 : v - h / 2 + h - 1;
    expect_crop(0, id, x0, y0, x1 - x0 + 1, y1 - y0 + 1);
  endtask

  // corner of the input range: a 150 degree lens 5 m from the radar and depths just beyond a 0.25 m near
  // plane, where the coefficients' low bits move u by a quarter pixel
  task automatic run_projection_accuracy();
    logic [31:0] composed [12];
    logic [31:0] written [12];
    $display("covers the projection's accuracy at the corner of its input range");
    u_mem.latency = 20;
    u_crop.score_expected = 1'b1;
    image_width = WIDE_WIDTH;
    image_height = WIDE_WIDTH;
    class_width[10] = 26;
    class_height[10] = 26;

    // composed from yaw 2.3073, pitch 0.3158 and roll -0.1964 rad, rounded to every register bit
    composed = '{32'hff130e60, 32'h01ce81a1, 32'hff785460, 32'hfc04f120,
                 32'hfeeee666, 32'h01555fdb, 32'hfee2c415, 32'hfc19aaef,
                 32'hfd7231e0, 32'h02d11620, 32'hfec1f5e0, 32'hfbd76b60};
    configure_matrix(composed, 8818, 8849);
    reg_write(REG_CMD, 32'h2);
    send_projected(composed, 8818, 8849, 476, 461, -467, 10);
    wait_pairs(1);
    flush();
    wait_delivered();
    wait_idle();

    // The second point lands 0.125 pixel left of a column boundary. Its box overlaps the first one's,
    // so it is sent after the first box has left the merge window.
    written = '{32'h01f6ba00, 32'h0079f63f, 32'h003901bf, 32'hfc68f440,
                32'h01cf3bbe, 32'h00f1d2f1, 32'hff9fb572, 32'hfc738727,
                32'h0379b83f, 32'h01f40b40, 32'h00534080, 32'hfca4a83f};
    configure_matrix(written, 9020, 8920);
    send_projected(written, 9020, 8920, 464, -464, -447, 10);
    wait_pairs(2);
    flush();
    wait_delivered();
    wait_idle();
    send_projected(written, 9020, 8920, 464, -464, -443, 10);
    wait_pairs(3);
    flush();
    wait_delivered();
    wait_idle();

    image_width = IMAGE_WIDTH;
    image_height = IMAGE_HEIGHT;
  endtask

  // sustained run: the workload case, with its 480-beat region, at the longest supported read latency
  task automatic run_workload();
    int          first;
    int          beats_before;
    longint      longest;
    longint      shortest;
    int          worst_regions;
    longint      last_beat;
    int          latency;
    $display("covers R1 lanes and banking, R2 480-beat fetch and read latency, R3 read-to-beat");
    read_lanes();

    // +latency and +lead move the run away from its defaults for latency measurements
    latency = lanes == 8 ? READ_LATENCY_EIGHT_LANES : READ_LATENCY;
    if ($value$plusargs("latency=%d", latency))
      $display("read latency %0d cycles from +latency", latency);
    if ($value$plusargs("lead=%d", case_lead))
      $display("FETCH.lead %0d from +lead", case_lead);
    u_mem.latency = latency;
    first = crops.size();
    beats_before = u_mem.beat_cycles.size();
    replay_case("workload");
    if (crops.size() < first + 3)
      return;

    // crop starts, skipping the first two while the pipeline fills
    longest = 0;
    shortest = 1 << 30;
    worst_regions = 0;
    for (int k = first; k < crops.size(); k++) begin
      geometry_t g;
      region_t   r;
      g = geometry(crops[k].info.cam, 1'b0);
      r = choose_region(crops[k].info.box_x, crops[k].info.box_y, crops[k].info.box_w, crops[k].info.box_h, g);
      if (region_beats(r, g) == 480)
        worst_regions++;
      if (k >= first + 2) begin
        longint gap;
        gap = crops[k].start - crops[k - 1].start;
        longest = gap > longest ? gap : longest;
        shortest = gap < shortest ? gap : shortest;
      end
    end
    $display("%0d regions of 480 beats among %0d crops, read latency %0d cycles", worst_regions,
             crops.size() - first, latency);
    if (worst_regions == 0)
      fail("the workload holds no 480-beat region");
    $display("crop starts %0d to %0d cycles apart", shortest, longest);
    $display("FIGURE crop_interval %0d", longest);
    $display("FIGURE lanes %0d", lanes);
    if (longest * lanes > 4096)
      fail($sformatf("crop interval %0d at %0d lanes is over 4096 / lanes", longest, lanes));

    // the first tile met an idle resampler with crop_tready high
    begin
      geometry_t g;
      region_t   r;
      g = geometry(crops[first].info.cam, 1'b0);
      r = choose_region(crops[first].info.box_x, crops[first].info.box_y, crops[first].info.box_w,
                        crops[first].info.box_h, g);
      last_beat = u_mem.beat_cycles[beats_before + region_beats(r, g) - 1];
      $display("last R beat of the first tile at cycle %0d, first crop_tvalid at %0d", last_beat,
               crops[first].first_valid);
      // less the edge at which the receiver samples crop_tvalid
      $display("FIGURE read_to_beat %0d", crops[first].first_valid - last_beat - HANDOVER_EDGES - 1);
    end
    $display("most outstanding bursts %0d, beats held by m_axi_rready %0d", u_mem.max_outstanding,
             u_mem.held_beats);
    $display("most beats due and not taken %0d", u_mem.max_waiting);
  endtask

  // crops owed by detections that a reset may have swallowed
  task automatic reset_happened(bit all = 1'b0);
    foreach (expected[i]) begin
      bit queued;
      queued = 1'b0;
      foreach (u_det.words[j])
        if (int'(u_det.words[j][63:52]) == expected[i].id)
          queued = 1'b1;
      if (all || !queued)
        expected[i].may_be_lost = 1'b1;
    end
  endtask

  // every detection taken has been paired and counted
  task automatic wait_settled(int cameras, int limit = 40000);
    longint deadline;
    int     stable;
    deadline = cycle + limit;
    stable = 0;
    forever begin
      int detections;
      int boxes;
      int rejects;
      wait_cycles(32);
      read_counter(CNT_DET, detections);
      read_counter(CNT_BOX, boxes);
      read_counter(CNT_REJECT, rejects);
      if (u_det.words.size() == 0 && !det_valid && boxes + rejects == cameras * detections)
        stable++;
      else
        stable = 0;
      if (stable == 3)
        break;
      if (cycle > deadline) begin
        fail($sformatf("pairs never settle: DET_COUNT %0d, BOX_COUNT %0d, REJECT_COUNT %0d", detections, boxes,
                       rejects));
        break;
      end
    end
  endtask

  task automatic wait_beat(int beat, int limit = 20000);
    longint deadline;
    deadline = cycle + limit;
    while (u_crop.beat < beat && cycle <= deadline)
      @(posedge core_clk);
  endtask

  task automatic pause_sub_cycle();
    #($urandom_range(0, 940) / 1000.0);
  endtask

  // core_rst_n alone, three times in mid-traffic
  task automatic run_reset_core();
    int taken;
    int delivered;
    int want [8];
    $display("covers R6 (FIFO reset from the core side) and R7 (handshakes at reset, outstanding reads, cut crops)");
    u_mem.latency = 40;
    u_crop.score_expected = 1'b1;
    u_det.gap_percent = 30;
    configure(4'hF);
    for (int round = 0; round < 3; round++) begin
      int pairs;
      read_counter(CNT_BOX, pairs);
      for (int k = 0; k < 4; k++)
        send(k < 3 ? 16 * (k - 1) : 0, k < 3 ? 64 : 160, 2, 4'hF);
      wait_pairs(pairs + 16);
      flush();
      wait_beat(100 + 200 * round);
      pause_sub_cycle();
      core_rst_n = 1'b0;

      // words offered through the reset are taken only after it
      for (int k = 0; k < 3; k++)
        send(16 * (k - 1), 400, 1, 4'hF);
      #(CORE_RESET_NS);
      core_rst_n = 1'b1;
      reset_happened();

      // words taken before det_ready falls may be cleared with the FIFO
      wait (det_ready == 1'b0);
      wait (det_ready == 1'b1);
      taken = u_det.taken;
      delivered = crops.size();
      wait_settled(4);
      flush();
      wait_delivered();
      wait_idle();
      want = '{u_det.taken - taken, 4 * (u_det.taken - taken), 0, 4 * (u_det.taken - taken), -1,
               crops.size() - delivered, 0, 0};
      check_counts(want, $sformatf("after core reset %0d", round));
      $display("core reset %0d: %0d crops after it, %0d crops cut", round, crops.size() - delivered, crops_cut);
    end
    if (crops_cut == 0)
      fail("no core reset cut a crop");
  endtask

  // cfg_rst_n alone while crops are in flight
  task automatic run_reset_cfg();
    int          delivered;
    int          resp;
    logic [31:0] data;
    int          pairs;
    int          boxes;
    int          rejects;
    int          detections;
    int          held [8];
    int          after [8];
    $display("covers R5 (a cfg reset seen by the core) and R7 (handshakes at reset, a cut AXI4-Lite write)");
    u_mem.latency = 40;
    u_crop.score_expected = 1'b1;
    configure(4'hF);
    for (int k = 0; k < 4; k++)
      send(16 * (k % 3 - 1), 64 + 128 * k, 1, 4'hF);
    wait_pairs(16);
    flush();
    wait_crops(2);
    wait_beat(200);

    // two more detections wait behind the flush, so pairs and a box are held when the reset drops them
    read_counter(CNT_DET, detections);
    for (int k = 0; k < 2; k++) begin
      int id;
      send_det(16 * k, 450, 2, 4'hF, 1'b0, id);
    end
    for (int attempt = 0; attempt < 40; attempt++) begin
      bit still;
      wait_cycles(32);
      still = 1'b1;
      for (int k = 0; k < 8; k++) begin
        read_counter(k, after[k]);
        if (k >= CNT_PAIR && k <= CNT_FOLD && after[k] != held[k])
          still = 1'b0;
      end
      if (after[CNT_DET] == detections + 2 && still)
        break;
      held = after;
    end
    if (after[CNT_DET] != detections + 2)
      fail($sformatf("DET_COUNT %0d, expected %0d with two detections held in the core", after[CNT_DET], detections + 2));

    // a write in flight when the reset arrives
    fork
      begin
        int cut;
        u_axil.write(REG_IRQ_ENABLE, 32'h3, cut);
      end
    join_none
    @(posedge cfg_clk);
    pause_sub_cycle();
    cfg_rst_n = 1'b0;
    regs_reset(1'b1);
    u_crop.allow_old_config = 1'b1;
    delivered = crops.size();
    #(CFG_RESET_NS);
    cfg_rst_n = 1'b1;
    reset_happened();

    // accesses from the first cfg_clk cycle after the reset
    fork
      u_axil.read(REG_ID, data, resp);
      reg_write(REG_IRQ_ENABLE, 32'h1);
    join
    if (resp != RESP_OKAY || data[31:8] != 24'h5243_01)
      fail($sformatf("ID read right after cfg_rst_n answered %0d with %h", resp, data));
    reg_expect(REG_IRQ_ENABLE, 32'h1, "IRQ_ENABLE written right after cfg_rst_n");
    wait_idle();
    $display("%0d crops finished after cfg_rst_n with the configuration they copied", crops.size() - delivered);
    reg_expect(REG_CTRL, 32'h0, "CTRL after cfg_rst_n");
    reg_expect(REG_MERGE, 32'h80, "MERGE after cfg_rst_n");
    reg_expect(REG_FETCH, 32'd64, "FETCH after cfg_rst_n");
    reg_expect(cam_reg(2, CAM_IMG_SIZE), 32'h0, "camera 2 IMG_SIZE after cfg_rst_n");
    u_crop.allow_old_config = 1'b0;
    for (int k = CNT_PAIR; k <= CNT_FOLD; k++) begin
      read_counter(k, after[k]);
      if (after[k] != held[k])
        fail($sformatf("counter %0d moved from %0d to %0d after cfg_rst_n dropped the held pairs and box", k, held[k],
                       after[k]));
    end

    // later crops need the configuration written again
    configure(4'hF);
    read_counter(CNT_BOX, boxes);
    read_counter(CNT_REJECT, rejects);
    pairs = boxes + rejects;
    for (int k = 0; k < 2; k++)
      send(16 * k, 300, 2, 4'hF);
    wait_pairs(pairs + 8);
    flush();
    wait_delivered();

    // every stored bit set, then a cfg reset must bring back each reset value
    quiesce();
    for (int index = 0; index < 320; index++)
      if (defined_register(index) && index != (REG_CTRL >> 2))
        reg_write(12'(4 * index), 32'hFFFF_FFFF);
    reg_write(REG_CTRL, 32'hF);
    @(posedge cfg_clk);
    pause_sub_cycle();
    cfg_rst_n = 1'b0;
    regs_reset(1'b0);
    #(CFG_RESET_NS);
    cfg_rst_n = 1'b1;
    for (int index = 0; index < 320; index++)
      if (defined_register(index))
        reg_expect(12'(4 * index), reset_value(index), "a register written with ones before cfg_rst_n");
  endtask

  // read-write registers that hold bits, by word index
  function automatic bit defined_register(int index);
    int offset;
    if (index < 64)
      return index == (REG_CTRL >> 2) || (index >= (REG_IRQ_ENABLE >> 2) && index <= (REG_FETCH >> 2)) ||
             (index >= (REG_CLASS >> 2) && index < (REG_CLASS >> 2) + 16);
    offset = 4 * (index % 64);
    return offset < 'h40 || (offset < 'hA0 && (offset % 16) != 'hC);
  endfunction

  // a write, and a read if asked, offered at the cfg_clk edge before cfg_rst_n falls and held through the next
  task automatic offer_through_cfg_reset(logic [11:0] address, logic [31:0] data, bit with_read, real fall_ns,
                                         string what);
    u_axil.synchronous_reset = 1'b1;
    @(posedge cfg_clk);
    #0.1;
    fork
      begin
        int cut;
        u_axil.write(address, data, cut);
      end
      begin
        int          cut;
        logic [31:0] value;
        if (with_read)
          u_axil.read(REG_COUNT, value, cut);
      end
    join_none

    // the master raises its valids at this edge, with the readies high
    @(posedge cfg_clk);
    #0.1;
    if (!s_axil_awvalid || !s_axil_wvalid || (with_read && !s_axil_arvalid))
      fail($sformatf("%0s: the request was not offered before cfg_rst_n", what));
    if (!s_axil_awready || !s_axil_wready || (with_read && !s_axil_arready))
      fail($sformatf("%0s: the slave was not ready before cfg_rst_n", what));
    #(fall_ns - 0.1);

    // first cfg_clk edge of the reset
    fork
      begin
        cfg_rst_n = 1'b0;
        regs_reset(1'b0);
        #(CFG_RESET_NS);
        cfg_rst_n = 1'b1;
      end
      begin
        @(posedge cfg_clk);
        if (!s_axil_awvalid || !s_axil_wvalid || (with_read && !s_axil_arvalid))
          fail($sformatf("%0s: the request was dropped before the first cfg_clk edge of cfg_rst_n", what));
        if (s_axil_awready || s_axil_wready || s_axil_arready)
          fail($sformatf("%0s: a ready high at the first cfg_clk edge of cfg_rst_n", what));
      end
    join

    // the refused request gets no response
    repeat (16) begin
      @(posedge cfg_clk);
      if (s_axil_bvalid || s_axil_rvalid)
        fail($sformatf("%0s: a response after cfg_rst_n to a request that the port never took", what));
    end
    u_axil.synchronous_reset = 1'b0;
  endtask

  // a counter clear and a W1C of IRQ_STATUS refused at the first cfg_clk edge of cfg_rst_n
  task automatic run_reset_cfg_refused();
    int          held [8];
    logic [31:0] status_held;
    int          want [8];
    int          id;
    $display("covers R5 and R7 (a command refused at the first edge of a cfg reset)");
    u_crop.score_expected = 1'b1;
    reg_write(REG_CMD, 32'h2);
    reg_write(REG_IRQ_STATUS, 32'hF);
    held = '{0, 0, 0, 0, 0, 0, 0, 0};
    for (int round = 0; round < 2; round++) begin
      string what;
      what = round == 0 ? "counter clear" : "W1C of IRQ_STATUS";

      // one crop, then in the second round a read error and a region error as well
      configure_camera(0, 1);
      configure(4'h0);
      reg_write(REG_CTRL, 32'h1);
      if (round == 0) begin
        send(0, 200, 2, 4'h1);
        want = '{1, 1, 0, 1, 0, 1, 0, 0};
      end else begin
        // a SLVERR beat in row 89 of the box at 783, 84
        u_mem.error_addresses.push_back((base_of(0, 0) + longint'(89) * stride_of(0, 0) + 791) & ~longint'(15));
        send(16, 100, 2, 4'h1);
        send_det(-16, 320, 3, 4'h1, 1'b0, id);
        want = '{2, 2, 0, 2, 0, 1, 1, 1};
      end
      for (int k = 0; k < 8; k++)
        want[k] += held[k];
      wait_pairs(want[CNT_BOX]);
      flush();
      wait_delivered();
      reg_write(REG_CTRL, 32'h0);
      wait_idle();
      check_counts(want, $sformatf("before the %0s", what));
      reg_read(REG_IRQ_STATUS, status_held);
      if (status_held[2:0] != (round == 0 ? 3'h1 : 3'h7))
        fail($sformatf("IRQ_STATUS reads %h before the %0s", status_held, what));

      // cfg_rst_n falls 200 ps after the edge at which the master raises its valids, then 100 ps before the next
      if (round == 0)
        offer_through_cfg_reset(REG_CMD, 32'h2, 1'b1, 0.2, what);
      else
        offer_through_cfg_reset(REG_IRQ_STATUS, 32'h7, 1'b0, 1.7, what);
      check_counts(want, $sformatf("after the %0s refused at cfg_rst_n", what));
      reg_expect(REG_IRQ_STATUS, {29'h0, status_held[2:0]}, {"IRQ_STATUS after the ", what, " refused at cfg_rst_n"});
      for (int k = 0; k < 8; k++)
        read_counter(k, held[k]);
    end

    // the same writes taken by the port clear
    reg_write(REG_IRQ_STATUS, 32'h7);
    reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after its W1C");
    reg_write(REG_CMD, 32'h2);
    want = '{0, 0, 0, 0, 0, 0, 0, 0};
    check_counts(want, "after CMD bit 1");
  endtask

  // rdr_rst_n alone while words are in the FIFO
  task automatic run_reset_rdr();
    int detections;
    $display("covers R6 (ingress FIFO reset from the radar side) and R7 (handshakes at reset)");
    u_mem.latency = 30;
    u_crop.score_expected = 1'b1;
    configure(4'h3);
    for (int round = 0; round < 3; round++) begin
      int taken;
      int first_taken;
      int old_value;
      read_counter(CNT_DET, old_value);
      u_det.gap_percent = 20 * round;
      for (int k = 0; k < 6; k++)
        send(16 * (k % 3 - 1), 64 + 128 * (k / 3), 2, 4'h3);
      taken = u_det.taken;
      first_taken = taken;
      while (u_det.taken < taken + 3 + round)
        @(posedge rdr_clk);
      #(0.2 + 0.7 * round);
      rdr_rst_n = 1'b0;
      #(RDR_RESET_NS);
      rdr_rst_n = 1'b1;
      reset_happened();
      taken = u_det.taken;
      wait_settled(2);
      read_counter(CNT_DET, detections);
      if (detections - old_value < u_det.taken - taken || detections - old_value > u_det.taken - first_taken)
        fail($sformatf("DET_COUNT grew by %0d around rdr reset %0d, %0d words taken after it",
                       detections - old_value, round, u_det.taken - taken));
      flush();
      wait_delivered();
      $display("rdr reset %0d: %0d words dropped by the partner, DET_COUNT grew by %0d", round, u_det.dropped,
               detections - old_value);
    end
  endtask

  // all three resets at once, at random points and in each cycle of a crossing
  task automatic run_reset_all();
    int          resp;
    logic [31:0] data;
    int          want [8];
    $display("covers R6 (both halves of the FIFO reset together) and R7, from random states");
    u_crop.score_expected = 1'b1;
    for (int round = 0; round < 12; round++) begin
      int taken;
      int delivered;
      int id;
      u_mem.latency = $urandom_range(10, 60);
      if (round == 0)
        configure(4'h1);
      for (int k = 0; k < 3; k++)
        send(16 * (k - 1), 100 + 100 * k, 2, 4'h1);
      if (round == 0) begin
        wait_cycles($urandom_range(0, 2000));
      end else if (round < 9) begin
        // each core cycle of a word crossing from rdr_clk
        taken = u_det.taken;
        while (u_det.taken == taken)
          @(posedge rdr_clk);
        wait_cycles(round - 1);
      end else begin
        // each core cycle of a command crossing from cfg_clk
        int index;
        index = u_axil.writes_issued;
        fork
          begin
            int cut;
            u_axil.write(REG_CMD, 32'h1, cut);
          end
        join_none
        while (!u_axil.data_accept.exists(index))
          @(posedge core_clk);
        wait_cycles(round - 9);
      end
      pause_sub_cycle();
      core_rst_n = 1'b0;
      cfg_rst_n = 1'b0;
      rdr_rst_n = 1'b0;
      regs_reset(1'b0);

      // shift mode inside the first reset, where every port must stay quiet as well
      if (round == 0) begin
        test_mode = 1'b1;
        scan_en = 1'b1;
        wait_cycles(4);
        pause_sub_cycle();
        test_mode = 1'b0;
        scan_en = 1'b0;
      end
      fork
        #(CORE_RESET_NS) core_rst_n = 1'b1;
        #(CFG_RESET_NS) cfg_rst_n = 1'b1;
        #(RDR_RESET_NS) rdr_rst_n = 1'b1;
      join

      // words still queued arrive with every camera disabled, so they are counted and dropped
      reset_happened(1'b1);
      delivered = crops.size();
      u_axil.read(REG_ID, data, resp);
      if (resp != RESP_OKAY || data[31:8] != 24'h5243_01)
        fail($sformatf("ID read right after the resets answered %0d with %h", resp, data));
      while (u_det.words.size() != 0 || det_valid)
        @(posedge core_clk);
      wait_cycles(40);
      read_counter(CNT_DET, taken);
      configure(4'h1);
      send_det(0, 400, 2, 4'h1, 1'b1, id);
      wait_pairs(1);
      flush();
      wait_delivered();
      wait_idle();
      want = '{taken + 1, 1, 0, 1, 0, crops.size() - delivered, 0, 0};
      check_counts(want, $sformatf("after reset round %0d", round));
    end
  endtask

  // crop_tready low for 1,000 cycles at each beat phase, at beat 511 and across a crop boundary
  longint flow_check_until;

  always @(posedge core_clk)
    if (cycle <= flow_check_until && crop_tready && !crop_tvalid && u_crop.beat != 0)
      fail("a gap in the crop stream after crop_tready returned");

  task automatic run_backpressure();
    int stalls_seen;
    $display("covers R8 (crop_tready backpressure)");
    u_mem.latency = 30;
    u_mem.arready_percent = 60;
    u_mem.rvalid_percent = 70;
    u_crop.score_expected = 1'b1;
    configure(4'hF);
    for (int k = 0; k < 8; k++)
      u_crop.stall_after.push_back(BEATS * k + 64 * k + k + 8);
    u_crop.stall_after.push_back(BEATS * 8 + BEATS - 1);
    u_crop.stall_after.push_back(BEATS * 10);
    u_crop.stall_cycles = 1000;
    for (int k = 0; k < 4; k++)
      send(16 * (k % 3 - 1), 64 + 128 * k, 2, 4'hF);
    wait_pairs(16);
    flush();
    stalls_seen = 0;
    while (u_crop.stall_after.size() > 0 || u_crop.stall_left > 0) begin
      longint last_end;
      last_end = u_crop.stall_end;
      @(posedge core_clk);
      if (u_crop.stall_end != last_end) begin
        stalls_seen++;
        flow_check_until = u_crop.stall_end + 8;
      end
      if (cycle > 60000) begin
        fail("stall plan never completed");
        break;
      end
    end
    $display("%0d stalls of %0d cycles", stalls_seen, u_crop.stall_cycles);
    u_crop.ready_percent = 50;
    wait_delivered();
    u_crop.ready_percent = 100;
  endtask

  // SLVERR on one beat, the 4 KB rule and an oversize region
  task automatic run_axi_errors();
    int          id;
    longint      error_address;
    logic [31:0] status;
    int          want [8];
    $display("covers R7 (a read error reaches TUSER and the counters) and R2 (bursts split at 4 KB)");
    u_mem.latency = 25;
    u_crop.score_expected = 1'b1;
    configure_camera(0, 1);
    configure(4'h8);
    reg_write(REG_CTRL, 32'h9);

    // camera 3's region of detection A holds one SLVERR beat, and its row 184 crosses 4 KB
    send(0, 200, 1, 4'h9);
    error_address = (base_of(3, 0) + longint'(147) * stride_of(3, 0) + 511) & ~longint'(15);
    u_mem.error_addresses.push_back(error_address);
    send(16, 64, 1, 4'h9);

    // a class-3 box needs level 1, which camera 0 does not store
    send_det(-16, 320, 3, 4'h8, 1'b1, id);
    wait_pairs(6);
    flush();
    wait_delivered();
    wait_idle();
    want = '{3, 6, 0, 6, 0, 5, 1, 1};
    check_counts(want, "after the error run");
    if (mem_error_words.size() != 1)
      fail("the SLVERR beat was never read");
    $display("%0d bursts ended on a 4 KB boundary", u_mem.page_ends);
    if (u_mem.page_ends == 0)
      fail("no burst was split at a 4 KB boundary");

    // interrupt
    reg_expect(REG_IRQ_STATUS, 32'h7, "IRQ_STATUS after crops, a region error and a read error");
    if (!irq)
      fail("irq low with IRQ_STATUS bits enabled");
    reg_write(REG_IRQ_STATUS, 32'h3);
    reg_expect(REG_IRQ_STATUS, 32'h4, "IRQ_STATUS after clearing bits 0 and 1");
    reg_write(REG_IRQ_ENABLE, 32'h3);
    wait_cycles(4);
    if (irq)
      fail("irq high with only disabled bits set");
    reg_write(REG_IRQ_ENABLE, 32'h4);
    wait_cycles(4);
    if (!irq)
      fail("irq low with the read error bit set and enabled");
    reg_write(REG_IRQ_STATUS, 32'h4);
    wait_cycles(4);
    reg_read(REG_IRQ_STATUS, status);
    if (status != 32'h0 || irq)
      fail($sformatf("IRQ_STATUS %h and irq %0d after clearing every bit", status, irq));
  endtask

  // crops of one camera and one of the bench's detection IDs
  function automatic int crops_of(int cam, int id, int from, output crop_t found);
    int count;
    count = 0;
    for (int k = from; k < crops.size(); k++) begin
      if (crops[k].info.cam == cam && crops[k].info.id == id) begin
        found = crops[k];
        count++;
      end
    end
    return count;
  endfunction

  task automatic run_merge();
    int     first;
    int     pairs;
    int     id_a;
    int     id_b;
    int     folds;
    crop_t  crop;
    longint taken_cycle;
    $display("covers R4 (a fold that moves the union to level 1), a flush during a fold and age eviction");
    replay_case("merge");
    quiesce();
    configure(4'h1);

    // two 34 x 120 boxes 12 rows apart fold into 34 x 132, which needs level 1
    first = crops.size();
    send_det(0, 200, 1, 4'h1, 1'b0, id_a);
    send_det(0, 212, 1, 4'h1, 1'b0, id_b);
    wait_pairs(2);
    flush();
    wait_crops(first + 1);
    wait_idle();
    if (crops_of(0, id_a, first, crop) != 1 || crops.size() != first + 1)
      fail("the folded pair did not leave as one crop");
    else if (crop.info.box_x != 511 || crop.info.box_y != 140 || crop.info.box_w != 34 || crop.info.box_h != 132 ||
             crop.info.level != 1)
      fail($sformatf("union crop %0s, expected box 511,140 34x132 at level 1", tuser_text(crop.info)));
    read_counter(CNT_FOLD, folds);
    if (folds != 1)
      fail($sformatf("FOLD_COUNT %0d after one fold", folds));

    // a flush written at several points around the second box's fold
    for (int delay = 0; delay < 10; delay += 2) begin
      int taken;
      int alone;
      int union_count;
      crop_t crop_b;
      first = crops.size();
      read_counter(CNT_BOX, pairs);
      send_det(-16, 100, 2, 4'h1, 1'b0, id_a);
      wait_pairs(pairs + 1);
      taken = u_det.taken;
      send_det(-16, 104, 2, 4'h1, 1'b0, id_b);
      while (u_det.taken == taken)
        @(posedge rdr_clk);
      wait_cycles(3 * delay);
      flush();
      wait_pairs(pairs + 2);
      flush();
      wait_idle();
      union_count = crops_of(0, id_a, first, crop);
      alone = crops_of(0, id_b, first, crop_b);
      if (union_count != 1 || crops.size() != first + 1 + alone)
        fail($sformatf("flush %0d cycles into a fold gave %0d crops", 3 * delay, crops.size() - first));
      else if (alone == 0 && (crop.info.box_y != 84 || crop.info.box_h != 36))
        fail($sformatf("flush during a fold: union %0s, expected rows 84 to 119", tuser_text(crop.info)));
      else if (alone == 1 && (crop.info.box_y != 84 || crop.info.box_h != 32 || crop_b.info.box_y != 88))
        fail($sformatf("flush before the fold: %0s then %0s", tuser_text(crop.info), tuser_text(crop_b.info)));
      $display("flush %0d cycles after the second word: %0s", 3 * delay,
               alone == 0 ? "folded, then evicted" : "evicted, then the second box opened its own entry");
    end

    // age limit of 1,024 cycles
    quiesce();
    reg_write(REG_MERGE, 32'h180);
    reg_write(REG_CTRL, 32'h1);
    first = crops.size();
    send_det(16, 300, 2, 4'h1, 1'b0, id_a);
    while (u_det.words.size() != 0 || det_valid)
      @(posedge core_clk);
    taken_cycle = cycle;
    wait_crops(first + 1, 5000);
    if (crops.size() > first) begin
      longint age;
      age = crops[first].first_valid - taken_cycle;
      $display("aged box left as a crop %0d cycles after its word was taken", age);
      if (age < 1024 || age > 1024 + 2000)
        fail($sformatf("age eviction after %0d cycles, limit 1,024", age));
    end
  endtask

  // merge window as the specification states it, for boxes that the bench places
  typedef struct {
    bit     valid;
    int     cam;
    int     id;
    int     x0;
    int     y0;
    int     x1;
    int     y1;
    longint opened;
  } window_entry_t;

  window_entry_t window[16];
  longint        window_opened;
  int            window_folds;

  function automatic longint box_area(int x0, int y0, int x1, int y1);
    return longint'(x1 - x0 + 1) * longint'(y1 - y0 + 1);
  endfunction

  function automatic void window_evict(int index);
    expect_crop(window[index].cam, window[index].id, window[index].x0, window[index].y0,
                window[index].x1 - window[index].x0 + 1, window[index].y1 - window[index].y0 + 1);
    window[index].valid = 1'b0;
  endfunction

  function automatic void window_box(int cam, int id, int x0, int y0, int x1, int y1, int fraction);
    int target;
    target = -1;
    for (int k = 0; k < 16 && target < 0; k++) begin
      longint ow;
      longint oh;
      longint smaller;
      if (!window[k].valid || window[k].cam != cam)
        continue;
      ow = longint'((window[k].x1 < x1 ? window[k].x1 : x1) - (window[k].x0 > x0 ? window[k].x0 : x0) + 1);
      oh = longint'((window[k].y1 < y1 ? window[k].y1 : y1) - (window[k].y0 > y0 ? window[k].y0 : y0) + 1);
      smaller = box_area(window[k].x0, window[k].y0, window[k].x1, window[k].y1);
      if (box_area(x0, y0, x1, y1) < smaller)
        smaller = box_area(x0, y0, x1, y1);
      if (ow > 0 && oh > 0 && 256 * ow * oh > longint'(fraction) * smaller)
        target = k;
    end
    if (target >= 0) begin
      window[target].x0 = window[target].x0 < x0 ? window[target].x0 : x0;
      window[target].y0 = window[target].y0 < y0 ? window[target].y0 : y0;
      window[target].x1 = window[target].x1 > x1 ? window[target].x1 : x1;
      window[target].y1 = window[target].y1 > y1 ? window[target].y1 : y1;
      window_folds++;
      return;
    end
    for (int k = 0; k < 16 && target < 0; k++)
      if (!window[k].valid)
        target = k;
    if (target < 0) begin
      target = 0;
      for (int k = 1; k < 16; k++)
        if (window[k].opened < window[target].opened)
          target = k;
      window_evict(target);
    end
    window[target] = '{1'b1, cam, id, x0, y0, x1, y1, window_opened++};
  endfunction

  function automatic void window_flush();
    forever begin
      int oldest;
      oldest = -1;
      for (int k = 0; k < 16; k++)
        if (window[k].valid && (oldest < 0 || window[k].opened < window[oldest].opened))
          oldest = k;
      if (oldest < 0)
        break;
      window_evict(oldest);
    end
  endfunction

  // a detection whose box in every enabled camera has its top left corner at (x0, y0)
  task automatic send_box(int x0, int y0, int cls, logic [3:0] cameras, int fraction, output int x1,
                          output int y1);
    int w;
    int h;
    int u;
    int v;
    int x;
    int id;
    w = class_width[cls] * FOCAL_X / (256 * 8);
    h = class_height[cls] * FOCAL_Y / (256 * 8);
    u = x0 + w / 2;
    v = y0 + h / 2;
    x1 = x0 + w - 1;
    y1 = y0 + h - 1;

    // u = 520 + 17 x / 64 with x in Q9.7, so aim a quarter pixel into the wanted column
    x = int'($ceil(real'(256 * (u - CENTER_X) + 64) / 68.0));
    id = next_id;
    next_id = next_id % 4095 + 1;
    u_det.words.push_back(det_word(x, 4 * v + 2, DEPTH, cls, id));
    for (int cam = 0; cam < 4; cam++)
      if (cameras[cam])
        window_box(cam, id, x0, y0, x1, y1, fraction);
  endtask

  // an overlap of exactly area pixels, no wider than width and no taller than height
  function automatic void overlap_shape(int area, int width, int height, output int ow, output int oh);
    ow = 0;
    oh = 0;
    for (int k = width; k > 0; k--) begin
      if (area % k == 0 && area / k <= height) begin
        ow = k;
        oh = area / k;
        return;
      end
    end
    fail($sformatf("no overlap of %0d pixels fits %0d x %0d", area, width, height));
  endfunction

  function automatic int threshold(int fraction, int x0, int y0, int x1, int y1);
    return int'(longint'(fraction) * box_area(x0, y0, x1, y1) / 256);
  endfunction

  // sixteen entries of all four cameras, with fold tests exactly at a threshold and one above it
  task automatic run_window();
    int fraction;
    int want [8];
    fraction = 'h5B;
    u_mem.latency = 20;
    u_crop.score_expected = 1'b1;
    for (int round = 0; round < 2; round++) begin
      int x [6];
      int y [6];
      int x1;
      int y1;
      int ow;
      int oh;
      int boxes;
      int limit;
      int folds;
      int second_x;
      int second_y;
      configure(4'hF, 0, FETCH_LEAD, fraction);
      reg_write(REG_CMD, 32'h2);
      window_folds = 0;

      // a chain of three 34 x 32 boxes, each 20 x 6 pixels into the one before, then the 51 x 40 entry E
      x[0] = 40;
      y[0] = 40;
      for (int k = 0; k < 4; k++) begin
        send_box(x[k], y[k], k < 3 ? 2 : 4, 4'hF, fraction, x1, y1);
        x[k + 1] = x1 - 19;
        y[k + 1] = y1 - 5;
      end
      second_x = x[1];
      second_y = y[1];
      x[0] = x[3];
      y[0] = y[3];
      x[1] = x1;
      y[1] = y1;
      $display("round %0d: entry E at %0d,%0d to %0d,%0d, F = %0d", round, x[0], y[0], x[1], y[1], fraction);

      if (round == 0) begin
        int ux0;
        int uy0;
        int ux1;
        int uy1;

        // 85 x 40 boxes decide on E's threshold: at it over E's top right corner, one above over its bottom right
        limit = threshold(fraction, x[0], y[0], x[1], y[1]);
        overlap_shape(limit, 51, 40, ow, oh);
        send_box(x[1] - ow + 1, y[0] + oh - 40, 5, 4'hF, fraction, x1, y1);
        overlap_shape(limit + 1, 51, 40, ow, oh);
        send_box(x[1] - ow + 1, y[1] - oh + 1, 5, 4'hF, fraction, x1, y1);
        ux0 = x[0];
        uy0 = y[0];
        ux1 = x1;
        uy1 = y1;

        // 119 x 60 boxes against the union, below its threshold at its bottom left, above it at its bottom right
        limit = threshold(fraction, ux0, uy0, ux1, uy1);
        overlap_shape(limit - 3, ux1 - ux0 + 1, uy1 - uy0 + 1, ow, oh);
        send_box(ux0 + ow - 119, uy1 - oh + 1, 6, 4'hF, fraction, x1, y1);
        overlap_shape(limit + 1, ux1 - ux0 + 1, uy1 - uy0 + 1, ow, oh);
        send_box(ux1 - ow + 1, uy1 - oh + 1, 6, 4'hF, fraction, x1, y1);
      end else begin
        // a 34 x 32 box over the second chain box's left edge folds into it and moves that edge 14 pixels left
        send_box(second_x - 14, second_y + 4, 2, 4'hF, fraction, x1, y1);

        // a 34 x 29 box decides on its own threshold, exactly at it, over E's bottom left corner
        limit = threshold(fraction, 0, 0, 33, 28);
        overlap_shape(limit, 34, 29, ow, oh);
        send_box(x[0] + ow - 34, y[1] - oh + 1, 7, 4'hF, fraction, x1, y1);
      end

      read_counter(CNT_BOX, boxes);
      wait_pairs(4 * (round == 0 ? 8 : 6));
      flush();
      window_flush();
      wait_delivered();
      wait_idle();
      read_counter(CNT_FOLD, folds);
      if (folds != window_folds)
        fail($sformatf("FOLD_COUNT %0d in window round %0d, expected %0d", folds, round, window_folds));
      $display("window round %0d: %0d folds", round, folds);
      quiesce();
    end
  endtask

  // pairs rejected behind the camera or off the image, so merge never holds the projection back
  localparam int RATE_WORDS = 160;
  localparam int RATE_FROM = 32;

  task automatic run_projection_rate();
    int  first;
    int  pairs;
    real span;
    real interval;
    int  want [8];
    $display("covers the projection rate of one pair every %0d cycles", PAIR_CYCLES);
    u_crop.score_expected = 1'b1;
    configure(4'hF);
    reg_write(REG_CMD, 32'h2);
    first = u_det.taken_at.size();
    for (int k = 0; k < RATE_WORDS; k++)
      if (k % 2 == 0)
        u_det.words.push_back(det_word(64 * (k % 16), 4 * k, -DEPTH, 2, k + 1));
      else
        u_det.words.push_back(det_word(-4000, 4 * k, DEPTH, 2, k + 1));
    wait_pairs(4 * RATE_WORDS);

    // the ingress FIFO is full from word RATE_FROM on, so det_ready follows the pairs taken by the projection
    pairs = 4 * (RATE_WORDS - 1 - RATE_FROM);
    span = (u_det.taken_at[first + RATE_WORDS - 1] - u_det.taken_at[first + RATE_FROM]) / core_period;
    interval = span / pairs;
    $display("%0d pairs in %0.1f core cycles", pairs, span);
    $display("FIGURE projection_interval %0.3f", interval);

    // one rdr_clk period is the resolution of the window's ends
    if (span > PAIR_CYCLES * pairs + RDR_PERIOD_NS / core_period)
      fail($sformatf("projection takes a pair every %0.3f cycles, at most %0d allowed", interval, PAIR_CYCLES));
    wait_idle();
    want = '{RATE_WORDS, 4 * RATE_WORDS, 4 * RATE_WORDS, 0, 0, 0, 0, 0};
    check_counts(want, "after the rejected burst");
    if (crops.size() != 0)
      fail($sformatf("%0d crops from pairs that were all rejected", crops.size()));
  endtask

  // camera 2 reconfigured while cameras 0, 1 and 3 run
  task automatic run_reconfig();
    logic [31:0] status;
    int          others;
    int          first;
    longint      deadline;
    $display("covers R9 (one camera reconfigured while the others run)");
    read_lanes();
    u_mem.latency = 30;
    u_axil.ready_percent = 60;
    u_axil.skew_percent = 40;
    u_crop.score_expected = 1'b1;
    configure(4'hF);
    for (int k = 0; k < 4; k++)
      send(16 * (k % 3 - 1), 64 + 128 * k, 2, 4'hF);
    wait_pairs(16);
    flush();
    wait_crops(1);
    reg_write(REG_CTRL, 32'hB);
    reg_read(REG_STATUS, status);
    if (!status[2])
      fail("camera 2 not busy with its crops queued");

    // refused while busy or enabled
    reg_write(REG_IRQ_STATUS, 32'h8);
    reg_write(cam_reg(2, CAM_IMG_SIZE), 32'h0100_0100, RESP_SLVERR);
    reg_write(level_reg(2, CAM_BASE_LO, 0), 32'h0, RESP_SLVERR);
    reg_write(cam_reg(1, CAM_NEAR), 32'd1, RESP_SLVERR);
    reg_expect(cam_reg(2, CAM_IMG_SIZE), 32'(IMAGE_WIDTH | IMAGE_HEIGHT << 16), "camera 2 IMG_SIZE after a refused write");
    reg_expect(cam_reg(1, CAM_NEAR), 32'd64, "camera 1 NEAR after a refused write");
    reg_read(REG_IRQ_STATUS, status);
    if (!status[3])
      fail("IRQ_STATUS bit 3 clear after refused writes");

    // the others keep going while camera 2 drains, behind at most 22 crops
    for (int k = 0; k < 2; k++)
      send(16 * (k - 1), 260, 2, 4'hB);
    first = crops.size();
    deadline = cycle + 24 * crop_interval;
    forever begin
      reg_read(REG_STATUS, status);
      if (!status[2])
        break;
      wait_cycles(32);
      if (cycle > deadline) begin
        fail("camera 2 stays busy");
        break;
      end
    end
    reg_write(level_reg(2, CAM_BASE_LO, 0), 32'(base_of(2, 0) + 'h4_0000));
    reg_write(level_reg(2, CAM_STRIDE, 0), 32'(stride_of(2, 0) + 16));
    reg_write(REG_CTRL, 32'hF);
    others = 0;
    for (int k = first; k < crops.size(); k++)
      others += crops[k].info.cam != 2 ? 1 : 0;
    $display("camera 2 rewritten and enabled again; %0d crops of other cameras meanwhile", others);

    for (int k = 0; k < 2; k++)
      send(16 * k, 300, 2, 4'hF);
    wait_pairs(16 + 6 + 8);
    flush();
    wait_delivered(24 * crop_interval);
    wait_idle();

    // one camera at a time, with its crop held in fetch by a slow ARREADY
    u_mem.arready_percent = 10;
    for (int cam = 0; cam < 4; cam++) begin
      int     boxes;
      int     seen;
      longint taken;
      reg_write(REG_CTRL, 32'(1 << cam));
      read_counter(CNT_BOX, boxes);
      send(0, 200, 1, 4'(1 << cam));
      wait_pairs(boxes + 1);
      flush();
      seen = 0;

      // at LANES = 4 crop_tvalid is high every other cycle, in step with cfg_clk, so the beat count ends the loop
      taken = u_crop.beats_taken;
      deadline = cycle + 8 * crop_interval;
      while (u_crop.beats_taken == taken && !crop_tvalid) begin
        if (cycle > deadline) begin
          fail($sformatf("camera %0d sends no crop with ARREADY high 10%% of the time", cam));
          break;
        end
        reg_read(REG_STATUS, status);
        if ((status[3:0] & ~(4'(1 << cam))) != 4'h0)
          fail($sformatf("STATUS %h with only camera %0d holding work", status, cam));
        seen += status[cam] ? 1 : 0;

        // the next camera is disabled and idle, so it takes writes
        if (seen == 2)
          reg_write(cam_reg((cam + 1) % 4, CAM_NEAR), 32'd64);
      end
      if (seen < 2)
        fail($sformatf("camera %0d read busy %0d times before its crop", cam, seen));
      wait_delivered(4 * crop_interval);
      wait_idle();
    end
    u_mem.arready_percent = 100;
  endtask

  // register rules, and events and commands in both core phases of a cfg_clk cycle
  task automatic run_registers();
    logic [31:0] data;
    int          resp;
    int          want [8];
    int          phases [2];
    int          id;
    int          cleared_at [int];
    $display("covers R5 (events and commands between core_clk and cfg_clk)");
    read_lanes();

    // reset values
    reg_expect(REG_CTRL, 32'h0, "CTRL");
    reg_expect(REG_STATUS, 32'h10, "STATUS");
    reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS");
    reg_expect(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE");
    reg_expect(REG_MERGE, 32'h80, "MERGE");
    reg_expect(REG_FETCH, 32'd64, "FETCH");
    for (int k = 0; k < 8; k++)
      reg_expect(REG_COUNT + 12'(4 * k), 32'h0, "a counter");
    reg_expect(REG_CLASS + 12'h3C, 32'h0, "CLASS_SIZE[15]");
    reg_expect(cam_reg(3, CAM_STRIDE + 16 * 5), 32'h0, "camera 3 STRIDE[5]");

    // a read and a write of MERGE taken at one edge
    for (int round = 0; round < 4; round++) begin
      int index_write;
      int index_read;
      logic [31:0] old_value;
      logic [31:0] after;
      longint written;
      longint read_at;
      old_value = round == 0 ? 32'h80 : 32'(16'h1000 + round - 1);
      after = 32'(16'h1000 + round);
      index_write = u_axil.writes_issued;
      index_read = u_axil.reads_issued;
      fork
        u_axil.write(REG_MERGE, after, resp);
        u_axil.read(REG_MERGE, data, resp);
      join
      written = u_axil.write_accept[index_write] > u_axil.data_accept[index_write] ?
                u_axil.write_accept[index_write] : u_axil.data_accept[index_write];
      read_at = u_axil.read_accept[index_read];
      if (written == read_at && data != old_value)
        fail($sformatf("read taken at the write's edge returned %h, the old value is %h", data, old_value));
      if (read_at < written && data != old_value)
        fail($sformatf("read taken before the write returned %h", data));
      if (read_at > written && data != after)
        fail($sformatf("read taken after the write returned %h", data));
      $display("MERGE write and read taken %0d core cycles apart", read_at - written);
    end

    // strobes, reserved bits and addresses without a register
    reg_write(REG_MERGE, 32'hFFFF_5AA5, RESP_OKAY, 4'h1);
    reg_expect(REG_MERGE, 32'h0000_10A5, "MERGE after a write of byte 0 alone");
    reg_write(REG_MERGE, 32'h80);
    reg_write(REG_FETCH, 32'hFFFF_FFFF);
    reg_expect(REG_FETCH, 32'h3FF, "FETCH after writing ones");
    reg_write(REG_FETCH, 32'd64);
    reg_write(REG_CTRL, 32'hFFFF_FFF0);
    reg_expect(REG_CTRL, 32'h0, "CTRL after writing reserved bits");
    reg_write(12'h044, 32'h1234_5678);
    reg_expect(12'h044, 32'h0, "an address without a register");
    reg_write(REG_ID, 32'h0);
    reg_read(REG_ID, data);
    if (data[31:8] != 24'h5243_01)
      fail($sformatf("ID reads %h after a write", data));

    // locks while a camera is enabled
    configure(4'h3);
    reg_write(REG_MERGE, 32'h40, RESP_SLVERR);
    reg_write(REG_CLASS + 12'h4, 32'h0, RESP_SLVERR);
    reg_write(cam_reg(0, CAM_NEAR), 32'h0, RESP_SLVERR);
    reg_expect(REG_MERGE, 32'h80, "MERGE after a refused write");
    reg_expect(REG_IRQ_STATUS, 32'h8, "IRQ_STATUS after refused writes");
    reg_write(REG_IRQ_STATUS, 32'h8);

    // addresses above the camera blocks hold nothing, even where camera 0 IMG_SIZE would alias without bits 11:10
    for (int k = 1; k < 4; k++)
      reg_write(12'(k * 'h400 + 'h130), 32'hFFFF_FFFF);
    reg_write(12'hFFC, 32'hFFFF_FFFF);
    for (int k = 1; k < 4; k++)
      reg_expect(12'(k * 'h400 + 'h130), 32'h0, "an address above the camera blocks");
    reg_expect(12'hFFC, 32'h0, "the last address");
    reg_expect(cam_reg(0, CAM_IMG_SIZE), 32'(IMAGE_WIDTH | IMAGE_HEIGHT << 16),
               "camera 0 IMG_SIZE after writes above the camera blocks");
    reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after writes above the camera blocks");

    // every event counted, with crops ending on both core phases
    u_crop.score_expected = 1'b1;
    u_crop.ready_percent = 70;
    for (int k = 0; k < 4; k++)
      send(16 * (k % 3 - 1), 64 + 128 * (k / 3), 2, 4'h3);
    send_det(-16, 68, 2, 4'h3, 1'b0, id);
    u_det.words.push_back(det_word(32, 32, -DEPTH, 2, 4000));
    u_det.words.push_back(det_word(64 * 40 + 32, 258, DEPTH, 2, 4001));
    foreach (expected[i])
      if (expected[i].box_y == 48 && expected[i].box_x == 239) begin
        expected[i].box_h = 36;
      end
    wait_pairs(14);
    flush();
    wait_delivered(16 * crop_interval);
    wait_idle();
    want = '{7, 14, 4, 10, 2, 8, 0, 0};
    check_counts(want, "after the counting traffic");
    phases = '{0, 0};
    foreach (crops[k])
      phases[crops[k].finish % 2]++;
    $display("crops ended on core phases 0 and 1: %0d and %0d", phases[0], phases[1]);
    if (phases[0] == 0 || phases[1] == 0)
      fail("crop ends did not fall on both core phases");
    reg_read(REG_IRQ_STATUS, data);
    if (data[0] != 1'b1)
      fail("IRQ_STATUS bit 0 clear after crops");

    // clear command
    reg_write(REG_CMD, 32'h2);
    want = '{0, 0, 0, 0, 0, 0, 0, 0};
    check_counts(want, "after CMD bit 1");
    reg_expect(REG_CMD, 32'h0, "CMD");

    // crop-done event against a W1C of its bit, the two moved apart two core cycles at a time
    // the last beats after the hold come a beat period apart, so the sweep reaches further at four lanes
    u_crop.ready_percent = 100;
    reg_write(REG_CTRL, 32'h1);
    for (int step = -4; step <= 12 + 8 * crop_interval / BEATS; step += 2) begin
      int     index;
      int     boxes;
      int     first;
      longint accepted;
      first = crops.size();
      reg_write(REG_IRQ_STATUS, 32'h1);
      reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS before the next crop");
      read_counter(CNT_BOX, boxes);
      send(0, 300, 2, 4'h1);
      wait_pairs(boxes + 1);
      flush();
      wait_beat(500, 4 * crop_interval);
      u_crop.hold = 1'b1;
      wait_cycles(10);
      index = u_axil.writes_issued;
      fork
        begin
          int cut;
          if (step > 0)
            wait_cycles(step);
          u_axil.write(REG_IRQ_STATUS, 32'h1, cut);
        end
      join_none
      if (step < 0)
        wait_cycles(-step);
      u_crop.hold = 1'b0;
      wait_crops(first + 1, crop_interval);
      while (!(u_axil.write_accept.exists(index) && u_axil.data_accept.exists(index)))
        @(posedge core_clk);
      accepted = u_axil.write_accept[index] > u_axil.data_accept[index] ? u_axil.write_accept[index] :
                 u_axil.data_accept[index];
      wait_cycles(40);
      reg_read(REG_IRQ_STATUS, data);
      cleared_at[int'(accepted - crops[first].finish)] = int'(data[0]);
    end
    begin
      int last_set;
      int first_clear;
      last_set = -1000;
      first_clear = 1000;
      foreach (cleared_at[d]) begin
        if (cleared_at[d] == 1 && d > last_set)
          last_set = d;
        if (cleared_at[d] == 0 && d < first_clear)
          first_clear = d;
      end
      $display("W1C taken d core cycles after the last beat: bit still set up to d = %0d, clear from d = %0d",
               last_set, first_clear);
      if (last_set > first_clear)
        fail("the crop-done bit depends on the clear's timing in no consistent order");

      // the clear acts and the event is raised a few cycles after their port handshakes, so only the far ends are fixed
      foreach (cleared_at[d]) begin
        if (d <= -10 && cleared_at[d] == 0)
          fail($sformatf("crop-done event lost to a clear taken %0d cycles before the last beat", -d));
        if (d >= 10 && cleared_at[d] == 1)
          fail($sformatf("crop-done bit still set after a clear %0d cycles after the last beat", d));
      end
      begin
        int    earliest;
        int    latest;
        string table_text;
        earliest = 1000;
        latest = -1000;
        table_text = "";
        foreach (cleared_at[d]) begin
          earliest = d < earliest ? d : earliest;
          latest = d > latest ? d : latest;
          table_text = {table_text, $sformatf(" %0d:%0d", d, cleared_at[d])};
        end
        $display("d:bit after the clear%0s", table_text);
        if (earliest > -10 || latest < 10)
          fail($sformatf("the clears spanned only d = %0d to %0d", earliest, latest));
      end
    end
  endtask

  // watchdog
  initial begin
    #200us;
    fail("watchdog: the run did not finish in 200 us");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    string name;
    regs_reset(1'b0);
    if (!$value$plusargs("test=%s", name))
      name = "workload";
    $display("run %0s", name);
    release_all();
    case (name)
      "workload":    run_workload();
      "reset_core":  run_reset_core();
      "reset_cfg":   begin run_reset_cfg(); quiesce(); run_reset_cfg_refused(); end
      "reset_cfg_refused": run_reset_cfg_refused();
      "reset_rdr":   run_reset_rdr();
      "reset_all":   run_reset_all();
      "backpressure": run_backpressure();
      "axi_errors":  run_axi_errors();
      "boxes":       begin run_case_only("boxes"); quiesce(); run_levels(); quiesce(); run_projection_accuracy(); end
      "merge":       begin run_merge(); quiesce(); run_window(); end
      "reconfig":    run_reconfig();
      "registers":   run_registers();
      "projection_rate": run_projection_rate();
      default:       fail($sformatf("no run named %0s", name));
    endcase
    wait_cycles(20);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d failures", failures);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
