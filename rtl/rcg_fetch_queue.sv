module rcg_fetch_queue
  import rcg_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               purge,
  input  logic               in_valid,
  output logic               in_ready,
  input  crop_req_t          in_req,
  output logic               head_valid,
  input  logic               head_pop,
  output crop_req_t          head,
  output logic [CAMERAS-1:0] busy,
  output logic               ev_region_error
);

  localparam int DEPTH = 4;

  crop_req_t [DEPTH-1:0] entry;
  logic [DEPTH-1:0]      filled;
  logic [DEPTH-1:0]      filled_below;
  logic [DEPTH-1:0]      filled_above;
  logic [DEPTH-1:0]      free_hold;
  logic [DEPTH-1:0]      free_shift;
  logic                  accept;
  logic                  bad;
  logic                  push;
  logic                  pop;

  // requests that would give an empty or oversize region are dropped
  assign bad = in_req.oversize | (in_req.src_w == 8'd0) | (in_req.src_w > 8'(SRC_MAX)) | (in_req.src_h == 8'd0) | (in_req.src_h > 8'(SRC_MAX)) | (in_req.level >= 3'(LEVELS));

  assign in_ready = ~filled[DEPTH-1] | purge;
  assign accept = in_valid & in_ready;
  assign push = accept & ~bad & ~purge;
  assign pop = head_pop & head_valid;

  // occupancy as a thermometer, so the free slot is known before pop
  always_ff @(posedge clk) begin
    if (!rst_n || purge) begin
      filled <= '0;
    end else if (push && !pop) begin
      filled <= {filled[DEPTH-2:0], 1'b1};
    end else if (pop && !push) begin
      filled <= {1'b0, filled[DEPTH-1:1]};
    end
  end

  assign filled_below = {filled[DEPTH-2:0], 1'b1};
  assign filled_above = {1'b0, filled[DEPTH-1:1]};
  assign free_hold = filled_below & ~filled;
  assign free_shift = filled & ~filled_above;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_region_error <= 1'b0;
    end else begin
      ev_region_error <= accept & bad & ~purge;
    end
  end

  // entry 0 is the head
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    always_ff @(posedge clk) begin
      if (push && (pop ? free_shift[i] : free_hold[i])) begin
        entry[i] <= in_req;
      end else if (pop && i < DEPTH - 1) begin
        entry[i] <= entry[(i + 1) % DEPTH];
      end
    end
  end

  assign head_valid = filled[0] & ~purge;
  assign head = entry[0];

  always_comb begin
    busy = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (filled[i]) begin
        busy[entry[i].user.cam] = 1'b1;
      end
    end
  end

endmodule
