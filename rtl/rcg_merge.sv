module rcg_merge
  import rcg_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  logic                   purge,
  input  logic                   flush,
  input  core_cfg_t              core_cfg,
  input  cam_cfg_t [CAMERAS-1:0] cam_cfg,
  input  logic                   in_valid,
  output logic                   in_ready,
  input  box_t                   in_box,
  output logic                   out_valid,
  input  logic                   out_ready,
  output crop_req_t              out_req,
  output logic [CAMERAS-1:0]     busy,
  output logic                   ev_box,
  output logic                   ev_fold
);

  localparam int ENTRIES = 16;

  function automatic logic [ENTRIES-1:0] lowest(input logic [ENTRIES-1:0] bits);
    for (int k = 0; k < ENTRIES; k++) begin
      lowest[k] = bits[k] & ~|(bits & ((ENTRIES'(1) << k) - 1'b1));
    end
  endfunction

  function automatic logic [3:0] index_of(input logic [ENTRIES-1:0] onehot);
    index_of = '0;
    for (int k = 0; k < ENTRIES; k++) begin
      if (onehot[k]) begin
        index_of = index_of | 4'(k);
      end
    end
  endfunction

  // window state
  logic [ENTRIES-1:0]                    valid;
  logic [ENTRIES-1:0]                    due;
  box_t [ENTRIES-1:0]                    entry;
  logic [ENTRIES-1:0][23:0]              threshold_sum;
  logic [ENTRIES-1:0][23:0]              threshold_carry;
  logic [ENTRIES-1:0]                    threshold_low;
  logic [ENTRIES-1:0]                    fold;
  logic [ENTRIES-1:0][COORD_W-1:0]       union_x0;
  logic [ENTRIES-1:0][COORD_W-1:0]       union_y0;
  logic [ENTRIES-1:0][COORD_W-1:0]       union_x1;
  logic [ENTRIES-1:0][COORD_W-1:0]       union_y1;
  logic [ENTRIES-1:0]                    open;
  logic [ENTRIES-1:0]                    fold_write;
  logic [ENTRIES-1:0]                    evict;
  logic [ENTRIES-1:0]                    threshold_write;
  logic [23:0]                           union_sum;
  logic [23:0]                           union_carry;
  logic                                  union_low;
  logic [23:0]                           next_sum;
  logic [23:0]                           next_carry;
  logic                                  next_low;
  logic [17:0]                           now;
  logic [17:0]                           deadline;
  logic                                  age_on;

  // order of opening, oldest in slot 0
  logic [ENTRIES-1:0][3:0] order;
  logic [4:0]              count;
  logic [3:0]              head;
  logic [ENTRIES-1:0]      head_onehot;
  logic                    full;

  assign head = order[0];
  assign head_onehot = ENTRIES'(1) << head;
  assign full = &valid;

  // loop steps: overlap, product, select
  logic  step_overlap;
  logic  step_product;
  logic  step_select;
  logic  loop_busy;
  logic  accept;
  logic  flushing;
  logic  slot_free;
  logic  select_done;
  logic  box_clk;
  box_t  box_q;

  assign loop_busy = step_overlap | step_product | step_select;
  assign in_ready = ~purge & ~flushing & ~step_overlap & ~step_product & (~step_select | ~full | slot_free);
  assign accept = in_valid & in_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || purge) begin
      step_overlap <= 1'b0;
      step_product <= 1'b0;
      step_select <= 1'b0;
    end else begin
      step_overlap <= accept;
      step_product <= step_overlap;
      step_select <= step_product | (step_select & ~select_done);
    end
  end

  rcg_clock_gate u_box_gate (
    .clk       (clk),
    .enable    (accept),
    .test_mode (test_mode),
    .gclk      (box_clk)
  );

  always_ff @(posedge box_clk) begin
    box_q <= in_box;
  end

  // area threshold of the new box
  logic        box_threshold_clk;
  logic [23:0] box_area_sum;
  logic [23:0] box_area_carry;
  logic        box_area_low;
  logic [23:0] box_sum;
  logic [23:0] box_carry;
  logic        box_low;

  rcg_merge_area u_box_area (
    .clk             (clk),
    .test_mode       (test_mode),
    .load            (step_overlap),
    .fraction        (core_cfg.fold_frac),
    .x0              (box_q.x0),
    .y0              (box_q.y0),
    .x1              (box_q.x1),
    .y1              (box_q.y1),
    .threshold_sum   (box_area_sum),
    .threshold_carry (box_area_carry),
    .threshold_low   (box_area_low)
  );

  rcg_clock_gate u_box_threshold_gate (
    .clk       (clk),
    .enable    (step_product),
    .test_mode (test_mode),
    .gclk      (box_threshold_clk)
  );

  always_ff @(posedge box_threshold_clk) begin
    box_sum <= box_area_sum;
    box_carry <= box_area_carry;
    box_low <= box_area_low;
  end

  // entries and their compares
  for (genvar k = 0; k < ENTRIES; k++) begin : g_entry
    rcg_merge_compare u_compare (
      .clk             (clk),
      .test_mode       (test_mode),
      .load_overlap    (step_overlap),
      .load_product    (step_product),
      .box             (box_q),
      .box_sum         (box_sum),
      .box_carry       (box_carry),
      .box_low         (box_low),
      .entry_valid     (valid[k]),
      .entry           (entry[k]),
      .entry_sum       (threshold_sum[k]),
      .entry_carry     (threshold_carry[k]),
      .entry_low       (threshold_low[k]),
      .fold            (fold[k]),
      .union_x0        (union_x0[k]),
      .union_y0        (union_y0[k]),
      .union_x1        (union_x1[k]),
      .union_y1        (union_y1[k])
    );

    rcg_merge_entry u_entry (
      .clk             (clk),
      .rst_n           (rst_n),
      .purge           (purge),
      .test_mode       (test_mode),
      .open            (open[k]),
      .fold            (fold_write[k]),
      .fold_match      (fold[k]),
      .evict           (evict[k]),
      .threshold_write (threshold_write[k]),
      .box             (box_q),
      .deadline        (deadline),
      .union_x0        (union_x0[k]),
      .union_y0        (union_y0[k]),
      .union_x1        (union_x1[k]),
      .union_y1        (union_y1[k]),
      .next_sum        (next_sum),
      .next_carry      (next_carry),
      .next_low        (next_low),
      .age_on          (age_on),
      .now             (now),
      .valid           (valid[k]),
      .due             (due[k]),
      .entry           (entry[k]),
      .threshold_sum   (threshold_sum[k]),
      .threshold_carry (threshold_carry[k]),
      .threshold_low   (threshold_low[k])
    );
  end

  // select: lowest fold, else lowest free entry, else the oldest
  logic [ENTRIES-1:0] fold_first;
  logic [ENTRIES-1:0] free_first;
  logic               any_fold;
  logic               replace;
  logic               open_any;
  logic [3:0]         open_index;

  assign fold_first = lowest(fold);
  assign free_first = lowest(~valid);
  assign any_fold = |fold;
  assign select_done = step_select & (any_fold | ~full | slot_free);
  assign open_any = select_done & ~any_fold;
  assign replace = open_any & full;
  assign open = open_any ? (full ? head_onehot : free_first) : '0;
  assign fold_write = step_select ? fold_first : '0;
  assign open_index = full ? head : index_of(free_first);

  // age and flush evict the oldest entry while no select is pending
  logic pop;
  logic pop_any;

  assign pop = ~step_select & slot_free & (count != '0) & (due[head] | (flushing & ~loop_busy));
  assign pop_any = pop | replace;
  assign evict = pop_any ? head_onehot : '0;

  // flush holds new boxes until the window is empty
  always_ff @(posedge clk) begin
    if (!rst_n || purge) begin
      flushing <= 1'b0;
    end else if (flush) begin
      flushing <= 1'b1;
    end else if (~loop_busy & (count == '0)) begin
      flushing <= 1'b0;
    end
  end

  // opening order
  logic order_clk;

  always_ff @(posedge clk) begin
    if (!rst_n || purge) begin
      count <= '0;
    end else begin
      count <= count + open_any - pop_any;
    end
  end

  rcg_clock_gate u_order_gate (
    .clk       (clk),
    .enable    (open_any | pop_any),
    .test_mode (test_mode),
    .gclk      (order_clk)
  );

  always_ff @(posedge order_clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (open_any && !pop_any && i == count) begin
        order[i] <= open_index;
      end else if (open_any && pop_any && i + 1 == count) begin
        order[i] <= open_index;
      end else if (pop_any && i < ENTRIES - 1) begin
        order[i] <= order[i+1];
      end
    end
  end

  // age
  assign age_on = core_cfg.age_limit != '0;
  assign deadline = {now[17:10] + core_cfg.age_limit, now[9:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now <= '0;
    end else begin
      now <= now + 1'b1;
    end
  end

  // union area, written two cycles after the corners
  logic                    union_load;
  logic                    union_write;
  logic                    fold_clk;
  logic [ENTRIES-1:0]      fold_sel;
  logic [COORD_W-1:0]      fold_x0;
  logic [COORD_W-1:0]      fold_y0;
  logic [COORD_W-1:0]      fold_x1;
  logic [COORD_W-1:0]      fold_y1;

  always_ff @(posedge clk) begin
    if (!rst_n || purge) begin
      union_load <= 1'b0;
      union_write <= 1'b0;
    end else begin
      union_load <= select_done & any_fold;
      union_write <= union_load;
    end
  end

  rcg_clock_gate u_fold_gate (
    .clk       (clk),
    .enable    (select_done & any_fold),
    .test_mode (test_mode),
    .gclk      (fold_clk)
  );

  always_ff @(posedge fold_clk) begin
    fold_sel <= fold_first;
  end

  always_comb begin
    fold_x0 = '0;
    fold_y0 = '0;
    fold_x1 = '0;
    fold_y1 = '0;
    for (int k = 0; k < ENTRIES; k++) begin
      fold_x0 = fold_x0 | (entry[k].x0 & {COORD_W{fold_sel[k]}});
      fold_y0 = fold_y0 | (entry[k].y0 & {COORD_W{fold_sel[k]}});
      fold_x1 = fold_x1 | (entry[k].x1 & {COORD_W{fold_sel[k]}});
      fold_y1 = fold_y1 | (entry[k].y1 & {COORD_W{fold_sel[k]}});
    end
  end

  rcg_merge_area u_union_area (
    .clk             (clk),
    .test_mode       (test_mode),
    .load            (union_load),
    .fraction        (core_cfg.fold_frac),
    .x0              (fold_x0),
    .y0              (fold_y0),
    .x1              (fold_x1),
    .y1              (fold_y1),
    .threshold_sum   (union_sum),
    .threshold_carry (union_carry),
    .threshold_low   (union_low)
  );

  // a union write never meets an open, which comes at least three cycles after the fold
  assign threshold_write = union_write ? fold_sel : '0;
  assign next_sum = union_write ? union_sum : box_sum;
  assign next_carry = union_write ? union_carry : box_carry;
  assign next_low = union_write ? union_low : box_low;

  // level and source region of the evicted entry
  logic [CAMERAS-1:0] request_busy;

  rcg_merge_region u_region (
    .clk       (clk),
    .rst_n     (rst_n),
    .purge     (purge),
    .test_mode (test_mode),
    .cam_cfg   (cam_cfg),
    .load      (pop_any),
    .entry     (entry[head]),
    .slot_free (slot_free),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_req   (out_req),
    .busy      (request_busy)
  );

  // events
  always_ff @(posedge clk) begin
    if (!rst_n || purge) begin
      ev_box <= 1'b0;
      ev_fold <= 1'b0;
    end else begin
      ev_box <= select_done;
      ev_fold <= select_done & any_fold;
    end
  end

  // cameras with an entry or a box in flight
  always_comb begin
    for (int c = 0; c < CAMERAS; c++) begin
      busy[c] = (loop_busy & (box_q.cam == c)) | request_busy[c];
      for (int k = 0; k < ENTRIES; k++) begin
        busy[c] = busy[c] | (valid[k] & (entry[k].cam == c));
      end
    end
  end

endmodule
