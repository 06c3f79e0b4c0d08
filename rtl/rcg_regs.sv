module rcg_regs
  import rcg_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                   cfg_clk,
  input  logic                   cfg_rst_n,
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   test_mode,

  input  logic                   s_axil_awvalid,
  output logic                   s_axil_awready,
  input  logic [11:0]            s_axil_awaddr,
  input  logic                   s_axil_wvalid,
  output logic                   s_axil_wready,
  input  logic [31:0]            s_axil_wdata,
  input  logic [3:0]             s_axil_wstrb,
  output logic                   s_axil_bvalid,
  input  logic                   s_axil_bready,
  output logic [1:0]             s_axil_bresp,
  input  logic                   s_axil_arvalid,
  output logic                   s_axil_arready,
  input  logic [11:0]            s_axil_araddr,
  output logic                   s_axil_rvalid,
  input  logic                   s_axil_rready,
  output logic [31:0]            s_axil_rdata,
  output logic [1:0]             s_axil_rresp,
  output logic                   irq,

  output core_cfg_t              core_cfg,
  output cam_cfg_t [CAMERAS-1:0] cam_cfg,
  output logic                   flush,
  input  events_t                events,
  input  logic [CAMERAS-1:0]     busy,
  input  logic                   idle
);

  localparam logic [31:0] ID_VALUE = {16'h5243, 8'h01, 8'(LANES)};

  // words of a camera block that hold a register
  localparam logic [63:0] CAMERA_WORDS = 64'h0000_0077_7777_FFFF;

  function automatic logic [31:0] camera_mask(int index);
    if (index < 12) begin
      return 32'hFFFF_FFFF;
    end
    case (index)
      12: return 32'h1FFF_1FFF;
      13: return 32'hFFFF_FFFF;
      14: return 32'h0000_FFFF;
      15: return 32'h0000_0007;
      default: begin
        case (index % 4)
          0: return 32'hFFFF_FFFF;
          1: return 32'h0000_00FF;
          2: return 32'h0000_FFFF;
          default: return 32'h0000_0000;
        endcase
      end
    endcase
  endfunction

  // write address and data channels
  logic        awready_q;
  logic        wready_q;
  logic        bvalid_q;
  logic        bresp_error_q;
  logic [9:0]  write_word;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        aw_take;
  logic        w_take;
  logic        b_done;
  logic        write_fire;
  logic        write_locked;
  logic        write_apply;

  assign s_axil_awready = awready_q & cfg_rst_n;
  assign s_axil_wready = wready_q & cfg_rst_n;
  assign s_axil_bvalid = bvalid_q & cfg_rst_n;
  assign s_axil_bresp = {bresp_error_q, 1'b0};

  assign aw_take = s_axil_awvalid & s_axil_awready;
  assign w_take = s_axil_wvalid & s_axil_wready;
  assign b_done = s_axil_bvalid & s_axil_bready;

  // the write acts one edge after both channels are held
  assign write_fire = ~awready_q & ~wready_q & ~bvalid_q;
  assign write_apply = write_fire & ~write_locked;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      awready_q <= 1'b1;
      wready_q <= 1'b1;
      bvalid_q <= 1'b0;
      bresp_error_q <= 1'b0;
    end else begin
      if (aw_take) begin
        awready_q <= 1'b0;
      end else if (b_done) begin
        awready_q <= 1'b1;
      end

      if (w_take) begin
        wready_q <= 1'b0;
      end else if (b_done) begin
        wready_q <= 1'b1;
      end

      if (write_fire) begin
        bvalid_q <= 1'b1;
        bresp_error_q <= write_locked;
      end else if (b_done) begin
        bvalid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (aw_take) begin
      write_word <= s_axil_awaddr[11:2];
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (w_take) begin
      write_data <= s_axil_wdata;
      write_strobe <= s_axil_wstrb;
    end
  end

  // write decode
  logic               write_global;
  logic               write_class;
  logic               write_locked_global;
  logic [CAMERAS-1:0] write_camera;
  logic [CAMERAS-1:0] camera_open;
  logic               global_open;

  assign write_global = write_word[9:4] == 6'd0;
  assign write_class = write_word[9:4] == 6'b000010;
  assign write_locked_global = write_class | (write_global & (write_word[3:0] == 4'd6 || write_word[3:0] == 4'd7));

  for (genvar c = 0; c < CAMERAS; c++) begin : g_camera_decode
    assign write_camera[c] = write_word[9:6] == 4'(c + 1) && CAMERA_WORDS[write_word[5:0]];
  end

  // camera registers take writes only when that camera is off and drained
  assign camera_open = ~core_cfg.enable & ~busy;
  assign global_open = ~|core_cfg.enable & idle;
  assign write_locked = |(write_camera & ~camera_open) | (write_locked_global & ~global_open);

  // global registers
  logic [31:0] ctrl_word;
  logic [31:0] irq_enable_word;
  logic [31:0] merge_word;
  logic [31:0] fetch_word;

  rcg_regs_word #(
    .MASK  (32'h0000_000F)
  ) u_ctrl (
    .clk       (cfg_clk),
    .rst_n     (cfg_rst_n),
    .test_mode (test_mode),
    .write     (write_apply & write_global & write_word[3:0] == 4'd1),
    .strobe    (write_strobe),
    .data      (write_data),
    .q         (ctrl_word)
  );

  rcg_regs_word #(
    .MASK  (32'h0000_000F)
  ) u_irq_enable (
    .clk       (cfg_clk),
    .rst_n     (cfg_rst_n),
    .test_mode (test_mode),
    .write     (write_apply & write_global & write_word[3:0] == 4'd5),
    .strobe    (write_strobe),
    .data      (write_data),
    .q         (irq_enable_word)
  );

  rcg_regs_word #(
    .MASK  (32'h0000_FFFF),
    .RESET (32'h0000_0080)
  ) u_merge (
    .clk       (cfg_clk),
    .rst_n     (cfg_rst_n),
    .test_mode (test_mode),
    .write     (write_apply & write_global & write_word[3:0] == 4'd6),
    .strobe    (write_strobe),
    .data      (write_data),
    .q         (merge_word)
  );

  rcg_regs_word #(
    .MASK  (32'h0000_03FF),
    .RESET (32'd64)
  ) u_fetch (
    .clk       (cfg_clk),
    .rst_n     (cfg_rst_n),
    .test_mode (test_mode),
    .write     (write_apply & write_global & write_word[3:0] == 4'd7),
    .strobe    (write_strobe),
    .data      (write_data),
    .q         (fetch_word)
  );

  // class table
  wire [CLASSES-1:0][31:0] class_word;
  wire [CLASSES-1:0][15:0] class_w;
  wire [CLASSES-1:0][15:0] class_h;

  for (genvar k = 0; k < CLASSES; k++) begin : g_class
    rcg_regs_word u_size (
      .clk       (cfg_clk),
      .rst_n     (cfg_rst_n),
      .test_mode (test_mode),
      .write     (write_apply & write_class & write_word[3:0] == 4'(k)),
      .strobe    (write_strobe),
      .data      (write_data),
      .q         (class_word[k])
    );

    assign class_w[k] = class_word[k][15:0];
    assign class_h[k] = class_word[k][31:16];
  end

  assign core_cfg = {class_h, class_w, merge_word[7:0], merge_word[15:8], fetch_word[9:0], ctrl_word[3:0]};

  // camera registers
  wire [CAMERAS*64-1:0][31:0]              camera_word;
  wire [CAMERAS-1:0][$bits(cam_cfg_t)-1:0] camera_cfg;

  for (genvar c = 0; c < CAMERAS; c++) begin : g_camera
    wire [LEVELS-1:0][15:0]       stride;
    wire [LEVELS-1:0][ADDR_W-1:0] base;

    for (genvar w = 0; w < 64; w++) begin : g_word
      if (CAMERA_WORDS[w]) begin : g_register
        rcg_regs_word #(
          .MASK  (camera_mask(w))
        ) u_word (
          .clk       (cfg_clk),
          .rst_n     (cfg_rst_n),
          .test_mode (test_mode),
          .write     (write_apply & write_camera[c] & write_word[5:0] == 6'(w)),
          .strobe    (write_strobe),
          .data      (write_data),
          .q         (camera_word[64 * c + w])
        );
      end else begin : g_hole
        assign camera_word[64 * c + w] = '0;
      end
    end

    for (genvar l = 0; l < LEVELS; l++) begin : g_level
      assign base[l] = {camera_word[64 * c + 17 + 4 * l][7:0], camera_word[64 * c + 16 + 4 * l]};
      assign stride[l] = camera_word[64 * c + 18 + 4 * l][15:0];
    end

    // fields in the order of cam_cfg_t, matrix last
    assign camera_cfg[c] = {
      stride,
      base,
      camera_word[64 * c + 15][2:0],
      camera_word[64 * c + 14][15:0],
      camera_word[64 * c + 13][31:16],
      camera_word[64 * c + 13][15:0],
      camera_word[64 * c + 12][28:16],
      camera_word[64 * c + 12][12:0],
      camera_word[64 * c + 11 -: 12]
    };
  end

  assign cam_cfg = camera_cfg;

  // commands, clears and the lock flag
  logic       flush_request;
  logic       clear_request;
  logic [2:0] status_clear;
  logic       lock_error;
  logic       write_irq_status;
  logic       write_cmd;

  assign write_irq_status = write_apply & write_global & write_word[3:0] == 4'd4 & write_strobe[0];
  assign write_cmd = write_apply & write_global & write_word[3:0] == 4'd2 & write_strobe[0];

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      flush_request <= 1'b0;
      clear_request <= 1'b0;
      status_clear <= '0;
      lock_error <= 1'b0;
    end else begin
      flush_request <= write_cmd & write_data[0];
      clear_request <= write_cmd & write_data[1];
      status_clear <= write_irq_status ? write_data[2:0] : 3'd0;
      if (write_fire & write_locked) begin
        lock_error <= 1'b1;
      end else if (write_irq_status & write_data[3]) begin
        lock_error <= 1'b0;
      end
    end
  end

  // core domain counters and sticky bits
  logic [7:0][31:0] count;
  logic [2:0]       core_status;

  rcg_regs_core u_core (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .events        (events),
    .flush_request (flush_request),
    .clear_request (clear_request),
    .status_clear  (status_clear),
    .flush         (flush),
    .count         (count),
    .status        (core_status)
  );

  // interrupt
  logic [3:0] irq_status;
  logic       irq_q;

  assign irq_status = {lock_error, core_status};

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      irq_q <= 1'b0;
    end else begin
      irq_q <= |(irq_status & irq_enable_word[3:0]);
    end
  end

  assign irq = irq_q;

  // read channel
  logic        arready_q;
  logic        rvalid_q;
  logic [9:0]  read_word;
  logic [31:0] read_value;
  logic [31:0] read_data;
  logic        ar_take;
  logic        r_done;
  logic [1:0]  read_camera;

  assign s_axil_arready = arready_q & cfg_rst_n;
  assign s_axil_rvalid = rvalid_q & cfg_rst_n;
  assign s_axil_rdata = read_data;
  assign s_axil_rresp = 2'b00;

  assign ar_take = s_axil_arvalid & s_axil_arready;
  assign r_done = s_axil_rvalid & s_axil_rready;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      arready_q <= 1'b1;
      rvalid_q <= 1'b0;
    end else begin
      if (ar_take) begin
        arready_q <= 1'b0;
      end else if (r_done) begin
        arready_q <= 1'b1;
      end

      if (~arready_q & ~rvalid_q) begin
        rvalid_q <= 1'b1;
      end else if (r_done) begin
        rvalid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (ar_take) begin
      read_word <= s_axil_araddr[11:2];
    end
  end

  // the register is sampled one edge after the address is taken
  always_ff @(posedge cfg_clk) begin
    if (~arready_q & ~rvalid_q) begin
      read_data <= read_value;
    end
  end

  assign read_camera = read_word[7:6] - 2'd1;

  always_comb begin
    read_value = '0;
    if (read_word[9:6] == 4'd0) begin
      case (read_word[5:3])
        3'd0: begin
          case (read_word[2:0])
            3'd0: read_value = ID_VALUE;
            3'd1: read_value = ctrl_word;
            3'd3: read_value = {27'd0, idle, busy};
            3'd4: read_value = {28'd0, irq_status};
            3'd5: read_value = irq_enable_word;
            3'd6: read_value = merge_word;
            3'd7: read_value = fetch_word;
            default: read_value = '0;
          endcase
        end
        3'd1: read_value = count[read_word[2:0]];
        3'd4: read_value = class_word[{1'b0, read_word[2:0]}];
        3'd5: read_value = class_word[{1'b1, read_word[2:0]}];
        default: read_value = '0;
      endcase
    end else if (read_word[9:6] <= 4'(CAMERAS)) begin
      read_value = camera_word[{read_camera, read_word[5:0]}];
    end
  end

endmodule
