module rcg_fetch_ar
  import rcg_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  cam_cfg_t [CAMERAS-1:0]   cam_cfg,
  input  logic                     head_valid,
  input  crop_req_t                head,
  output logic                     head_pop,
  input  logic                     slot_free,
  input  logic [1:0]               buf_ready,
  output logic                     crop_push,
  output logic                     crop_buf,
  output logic [3:0]               crop_offset,
  output logic [3:0]               crop_stride,
  output tile_t                    crop_tile,
  output logic                     crop_done,
  output logic [10:0]              crop_beats,
  input  logic                     burst_done,
  output logic                     m_axi_arvalid,
  input  logic                     m_axi_arready,
  output logic [ADDR_W-1:0]        m_axi_araddr,
  output logic [7:0]               m_axi_arlen,
  output logic                     active,
  output logic [1:0]               active_cam
);

  typedef enum logic [1:0] {
    IDLE,
    MULTIPLY,
    ADD,
    ROWS
  } state_t;

  state_t            state;
  tile_t             region;
  logic              buf_q;
  logic              buf_next;
  logic [ADDR_W-1:0] base;
  logic [15:0]       stride;
  logic [27:0]       multiplicand;
  logic [11:0]       multiplier;
  logic [28:0]       product;
  logic [ADDR_W-1:0] start_sum;
  logic [ADDR_W-1:0] addr;
  logic [6:0]        row;
  logic              second;
  logic [10:0]       total;
  logic [5:0]        outstanding;

  logic              take;
  logic [8:0]        row_end_byte;
  logic [4:0]        beats;
  logic [8:0]        room;
  logic              split;
  logic              row_done;
  logic              last_row;
  logic              push;
  logic [ADDR_W-1:0] burst_addr;
  logic [7:0]        burst_len;

  logic              out_valid;
  logic [ADDR_W-1:0] out_addr;
  logic [7:0]        out_len;
  logic              skid_valid;
  logic [ADDR_W-1:0] skid_addr;
  logic [7:0]        skid_len;
  logic              taken;

  // take a request and copy its level's base and stride
  assign take = (state == IDLE) & head_valid & slot_free;
  assign head_pop = take;

  logic [2:0]                       head_level;
  cam_cfg_t                         head_camera;
  logic [LEVELS-1:0][ADDR_W-1:0]    head_bases;
  logic [LEVELS-1:0][15:0]          head_strides;

  assign head_level = head.level;
  assign head_camera = cam_cfg[head.user.cam];
  assign head_bases = head_camera.base;
  assign head_strides = head_camera.stride;

  always_ff @(posedge clk) begin
    if (take) begin
      region.src_w <= head.src_w;
      region.src_h <= head.src_h;
      region.user <= head.user;
      base <= head_bases[head_level];
      stride <= head_strides[head_level];
      multiplicand <= {12'd0, head_strides[head_level]};
      multiplier <= head.src_y;
    end else if (state == MULTIPLY) begin
      multiplicand <= multiplicand << 1;
      multiplier <= multiplier >> 1;
    end
  end

  // src_y x stride + src_x, one multiplier bit per cycle
  always_ff @(posedge clk) begin
    if (take) begin
      product <= {17'd0, head.src_x};
    end else if (state == MULTIPLY && multiplier[0]) begin
      product <= product + {1'b0, multiplicand};
    end
  end

  assign start_sum = base + {11'd0, product};

  // state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (take) begin
            state <= MULTIPLY;
          end
        end
        MULTIPLY: begin
          if (multiplier == 12'd0) begin
            state <= ADD;
          end
        end
        ADD: begin
          state <= ROWS;
        end
        default: begin
          if (push && row_done && last_row) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // buffers are filled in turn
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buf_next <= 1'b0;
    end else if (take) begin
      buf_next <= ~buf_next;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      buf_q <= buf_next;
    end
  end

  assign crop_push = state == ADD;
  assign crop_buf = buf_q;
  assign crop_offset = start_sum[3:0];
  assign crop_stride = stride[3:0];
  assign crop_tile = region;

  // row bursts, split where a row crosses 4 KB
  assign row_end_byte = {5'd0, addr[3:0]} + {1'b0, region.src_w} + 9'd15;
  assign beats = row_end_byte[8:4];
  assign room = 9'd256 - {1'b0, addr[11:4]};
  assign split = {4'd0, beats} > room;
  assign row_done = ~split | second;
  assign last_row = row == 7'(region.src_h - 8'd1);

  always_comb begin
    if (second) begin
      burst_addr = {addr[ADDR_W-1:12] + 28'd1, 12'd0};
      burst_len = 8'({4'd0, beats} - room - 9'd1);
    end else if (split) begin
      burst_addr = {addr[ADDR_W-1:4], 4'd0};
      burst_len = 8'(room - 9'd1);
    end else begin
      burst_addr = {addr[ADDR_W-1:4], 4'd0};
      burst_len = {3'd0, beats - 5'd1};
    end
  end

  assign push = (state == ROWS) & ~skid_valid & ~outstanding[5] & buf_ready[buf_q];

  always_ff @(posedge clk) begin
    if (state == ADD) begin
      addr <= start_sum;
      row <= 7'd0;
      second <= 1'b0;
      total <= 11'd0;
    end else if (push) begin
      second <= ~row_done;
      if (!second) begin
        total <= total + {6'd0, beats};
      end
      if (row_done) begin
        addr <= addr + {24'd0, stride};
        row <= row + 7'd1;
      end
    end
  end

  assign crop_done = push & row_done & last_row;
  assign crop_beats = second ? total : total + {6'd0, beats};

  // bursts in flight, counted from the skid input to RLAST
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= 6'd0;
    end else begin
      outstanding <= outstanding + {5'd0, push} - {5'd0, burst_done};
    end
  end

  // AR port register with a skid entry
  // m_axi_arready only selects what the port register loads next; the
  // generator sees the registered skid state
  assign taken = m_axi_arvalid & m_axi_arready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (!out_valid || taken) begin
      out_valid <= skid_valid | push;
      skid_valid <= 1'b0;
    end else if (push) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!out_valid || taken) begin
      out_addr <= skid_valid ? skid_addr : burst_addr;
      out_len <= skid_valid ? skid_len : burst_len;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      skid_addr <= burst_addr;
      skid_len <= burst_len;
    end
  end

  assign m_axi_arvalid = out_valid & rst_n;
  assign m_axi_araddr = out_addr;
  assign m_axi_arlen = out_len;

  assign active = state != IDLE;
  assign active_cam = region.user.cam;

endmodule
