module rcg_ingress
  import rcg_pkg::*;
(
  input  logic        rdr_clk,
  input  logic        rdr_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        det_valid,
  output logic        det_ready,
  input  logic [63:0] det_data,
  output logic        out_valid,
  input  logic        out_ready,
  output det_t        out_det,
  output logic        empty
);

  localparam int DEPTH = 16;

  // rdr side, one-hot state
  logic       rdr_hold;
  logic       rdr_stopped;
  logic       rdr_run;
  logic       stop_seen;
  logic       rdr_clear;
  logic       rdr_write;
  logic       rdr_run_next;
  logic       take_q;
  logic [63:0] data_q;
  logic       ready_q;
  logic [4:0] wptr;
  logic [4:0] wptr_gray;
  logic [4:0] wptr_next;
  logic [4:0] wptr_inc;
  logic [4:0] rptr_seen_gray;
  logic [4:0] rptr_seen;
  logic [5:0] used_next;

  // core side, one-hot state
  logic       core_stop;
  logic       core_release;
  logic       core_run;
  logic       hold_seen;
  logic       ack_seen;
  logic       core_clear;
  logic       core_load;
  logic       words_empty;
  logic [4:0] rptr;
  logic [4:0] rptr_gray;
  logic [4:0] rptr_inc;
  logic [4:0] wptr_seen_gray;
  logic       out_valid_q;
  logic [63:0] out_data_q;

  logic [DEPTH-1:0]       word_enable;
  logic [DEPTH-1:0]       word_clk;
  logic [DEPTH-1:0][63:0] words;

  // detection port
  assign det_ready = ready_q & rdr_rst_n;

  always_ff @(posedge rdr_clk) begin
    data_q <= det_data;
  end

  always_ff @(posedge rdr_clk) begin
    if (!rdr_rst_n) begin
      take_q <= 1'b0;
    end else begin
      take_q <= det_valid & det_ready;
    end
  end

  // rdr state
  assign rdr_clear = rdr_rst_n & (rdr_hold | rdr_run) & stop_seen;
  assign rdr_run_next = ~rdr_hold & ~stop_seen;
  assign rdr_write = take_q & rdr_run & rdr_rst_n;

  always_ff @(posedge rdr_clk) begin
    if (!rdr_rst_n) begin
      rdr_hold <= 1'b1;
      rdr_stopped <= 1'b0;
      rdr_run <= 1'b0;
    end else begin
      rdr_hold <= rdr_hold & ~stop_seen;
      rdr_stopped <= stop_seen;
      rdr_run <= rdr_run_next;
    end
  end

  // write pointer
  // no reset here: the pointer is held through rdr_rst_n and cleared only
  // after the core side has stopped, so a running reader never sees it jump
  assign wptr_inc = wptr + 5'd1;
  assign wptr_next = rdr_clear ? 5'd0 : (rdr_write ? wptr_inc : wptr);

  always_ff @(posedge rdr_clk) begin
    wptr <= wptr_next;
    wptr_gray <= wptr_next ^ (wptr_next >> 1);
  end

  for (genvar i = 0; i < 5; i++) begin : g_rptr_sync
    rcg_sync u_sync (
      .clk   (rdr_clk),
      .rst_n (rdr_rst_n),
      .d     (rptr_gray[i]),
      .q     (rptr_seen_gray[i])
    );
  end

  assign rptr_seen[4] = rptr_seen_gray[4];

  for (genvar i = 3; i >= 0; i--) begin : g_rptr_bin
    assign rptr_seen[i] = rptr_seen[i+1] ^ rptr_seen_gray[i];
  end

  rcg_sync u_stop_sync (
    .clk   (rdr_clk),
    .rst_n (rdr_rst_n),
    .d     (core_stop),
    .q     (stop_seen)
  );

  // ready for the word after next
  // a word may be taken in this cycle unseen, so ready_q counts it when high
  assign used_next = {1'b0, wptr_next - rptr_seen} + {5'd0, ready_q};

  always_ff @(posedge rdr_clk) begin
    if (!rdr_rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= rdr_run_next & (used_next < 6'd16);
    end
  end

  // word store, one clock gate per word
  for (genvar i = 0; i < DEPTH; i++) begin : g_word
    assign word_enable[i] = rdr_write & (wptr[3:0] == i);

    rcg_clock_gate u_gate (
      .clk       (rdr_clk),
      .enable    (word_enable[i]),
      .test_mode (test_mode),
      .gclk      (word_clk[i])
    );

    always_ff @(posedge word_clk[i]) begin
      words[i] <= data_q;
    end
  end

  // core state
  assign core_clear = core_rst_n & core_stop & ack_seen;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_stop <= 1'b1;
      core_release <= 1'b0;
      core_run <= 1'b0;
    end else begin
      core_stop <= (core_stop & ~ack_seen) | ((core_release | core_run) & hold_seen);
      core_release <= (core_stop & ack_seen) | (core_release & ack_seen & ~hold_seen);
      core_run <= (core_release & ~ack_seen & ~hold_seen) | (core_run & ~hold_seen);
    end
  end

  rcg_sync u_hold_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (rdr_hold),
    .q     (hold_seen)
  );

  rcg_sync u_ack_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (rdr_stopped),
    .q     (ack_seen)
  );

  for (genvar i = 0; i < 5; i++) begin : g_wptr_sync
    rcg_sync u_sync (
      .clk   (core_clk),
      .rst_n (core_rst_n),
      .d     (wptr_gray[i]),
      .q     (wptr_seen_gray[i])
    );
  end

  // read pointer, held through core_rst_n like the write pointer
  assign words_empty = rptr_gray == wptr_seen_gray;
  assign core_load = core_run & core_rst_n & ~words_empty & (~out_valid_q | out_ready);
  assign rptr_inc = rptr + 5'd1;

  always_ff @(posedge core_clk) begin
    if (core_clear) begin
      rptr <= 5'd0;
      rptr_gray <= 5'd0;
    end else if (core_load) begin
      rptr <= rptr_inc;
      rptr_gray <= rptr_inc ^ (rptr_inc >> 1);
    end
  end

  // output register
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      out_valid_q <= 1'b0;
    end else if (core_load) begin
      out_valid_q <= 1'b1;
    end else if (out_ready) begin
      out_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_load) begin
      out_data_q <= words[rptr[3:0]];
    end
  end

  assign out_valid = out_valid_q;
  assign out_det = det_t'(out_data_q);
  assign empty = ~out_valid_q & (~core_run | words_empty);

endmodule
