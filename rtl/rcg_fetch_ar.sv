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
  logic [5:0]        credits;
  logic              credit_left;

  logic              take;
  logic              load_row;
  logic [7:0]        width;
  logic [11:0]       next_start;
  logic [8:0]        next_end;
  logic [3:0]        next_final;
  logic [8:0]        next_page_end;
  logic [7:0]        next_last;
  logic [27:0]       page_next;
  logic [4:0]        beats;
  logic              split;
  logic              last_row;
  logic [7:0]        first_len;
  logic [7:0]        second_len;
  logic              row_done;
  logic              push;
  logic              advance;
  logic [ADDR_W-1:0] burst_addr;
  logic [7:0]        burst_len;
  logic [5:0]        credits_kept;
  logic [5:0]        credits_used;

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
      width <= head.src_w - 8'd1;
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

  // row figures, registered one row ahead so push sees only flops
  // next_final is the row's last beat and next_page_end the position of that
  // beat in the page, which carries into bit 8 when the row crosses 4 KB
  assign load_row = (state == ADD) | advance;
  assign next_start = (state == ADD) ? start_sum[11:0] : addr[11:0] + stride[11:0];
  assign next_end = {5'd0, next_start[3:0]} + {1'b0, width};
  assign next_final = next_end[7:4];
  assign next_page_end = {1'b0, next_start[11:4]} + {5'd0, next_final};
  assign next_last = (state == ADD) ? 8'd1 : 8'(row) + 8'd2;

  always_ff @(posedge clk) begin
    if (load_row) begin
      beats <= {1'b0, next_final} + 5'd1;
      split <= next_page_end[8];
      last_row <= next_last == region.src_h;
      first_len <= next_page_end[8] ? ~next_start[11:4] : {4'd0, next_final};
      second_len <= next_page_end[7:0];
    end
  end

  // the next page is formed a cycle ahead, because a row's second burst never
  // leaves in the cycle after its address is loaded
  always_ff @(posedge clk) begin
    page_next <= addr[ADDR_W-1:12] + 28'd1;
  end

  // bursts of the current row
  assign row_done = ~split | second;
  assign advance = push & row_done;
  assign burst_addr = second ? {page_next, 12'd0} : {addr[ADDR_W-1:4], 4'd0};
  assign burst_len = second ? second_len : first_len;

  assign push = (state == ROWS) & ~skid_valid & credit_left & buf_ready[buf_q];

  always_ff @(posedge clk) begin
    if (state == ADD) begin
      addr <= start_sum;
      row <= 7'd0;
      second <= 1'b0;
      total <= 11'd0;
    end else if (push) begin
      second <= ~row_done;
      if (row_done) begin
        addr <= addr + {24'd0, stride};
        row <= row + 7'd1;
        total <= total + {6'd0, beats};
      end
    end
  end

  assign crop_done = push & row_done & last_row;
  assign crop_beats = total + {6'd0, beats};

  // burst credits, counted from the skid input to RLAST
  // both outcomes of push are formed from flops, so push only selects one
  assign credits_kept = credits + {5'd0, burst_done};
  assign credits_used = credits_kept - 6'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 6'd32;
      credit_left <= 1'b1;
    end else if (push) begin
      credits <= credits_used;
      credit_left <= credits_used != 6'd0;
    end else begin
      credits <= credits_kept;
      credit_left <= credits_kept != 6'd0;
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
