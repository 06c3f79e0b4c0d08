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
  localparam int GROUPS = 4;
  localparam int GROUP_SIZE = ENTRIES / GROUPS;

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
  logic [ENTRIES-1:0]                    evict;
  logic [ENTRIES-1:0]                    threshold_write;
  logic [23:0]                           union_sum;
  logic [23:0]                           union_carry;
  logic                                  union_low;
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

  // loop steps: start, overlap, product, fold, select, write
  logic  step_start;
  logic  step_overlap;
  logic  step_product;
  logic  step_fold;
  logic  step_select;
  logic  step_write;
  logic  loop_held;
  logic  loop_busy;
  logic  accept;
  logic  flushing;
  logic  slot_free;
  logic  select_done;
  logic  in_clk;
  box_t  box_in;

  assign loop_held = step_overlap | step_product | step_fold | step_select | step_write;
  assign loop_busy = step_start | loop_held;
  assign in_ready = ~purge & ~flushing & ~step_start & ~step_overlap & ~step_product & ~step_fold & (~step_select | ~full | slot_free);
  assign accept = in_valid & in_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || purge) begin
      step_start <= 1'b0;
      step_overlap <= 1'b0;
      step_product <= 1'b0;
      step_fold <= 1'b0;
      step_select <= 1'b0;
      step_write <= 1'b0;
    end else begin
      step_start <= accept;
      step_overlap <= step_start;
      step_product <= step_overlap;
      step_fold <= step_product;
      step_select <= step_fold | (step_select & ~select_done);
      step_write <= select_done;
    end
  end

  rcg_clock_gate u_in_gate (
    .clk       (clk),
    .enable    (accept),
    .test_mode (test_mode),
    .gclk      (in_clk)
  );

  always_ff @(posedge in_clk) begin
    box_in <= in_box;
  end

  // area threshold of the new box
  logic [23:0] box_area_sum;
  logic [23:0] box_area_carry;
  logic        box_area_low;

  rcg_merge_area u_box_area (
    .clk             (clk),
    .test_mode       (test_mode),
    .load_scaled     (step_start),
    .load_partial    (step_overlap),
    .fraction        (core_cfg.fold_frac),
    .x0              (box_in.x0),
    .y0              (box_in.y0),
    .x1              (box_in.x1),
    .y1              (box_in.y1),
    .threshold_sum   (box_area_sum),
    .threshold_carry (box_area_carry),
    .threshold_low   (box_area_low)
  );

  // one copy of the box and its threshold for every four entries, to keep the fanout low
  logic                      union_write;
  box_t [GROUPS-1:0]         box_q;
  logic [GROUPS-1:0][23:0]   box_sum;
  logic [GROUPS-1:0][23:0]   box_carry;
  logic [GROUPS-1:0]         box_low;
  logic [GROUPS-1:0][23:0]   next_sum;
  logic [GROUPS-1:0][23:0]   next_carry;
  logic [GROUPS-1:0]         next_low;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic        box_clk;
    logic        box_threshold_clk;
    box_t        copy_q;
    logic [23:0] sum_q;
    logic [23:0] carry_q;
    logic        low_q;

    rcg_clock_gate u_box_gate (
      .clk       (clk),
      .enable    (step_start),
      .test_mode (test_mode),
      .gclk      (box_clk)
    );

    always_ff @(posedge box_clk) begin
      copy_q <= box_in;
    end

    rcg_clock_gate u_box_threshold_gate (
      .clk       (clk),
      .enable    (step_product),
      .test_mode (test_mode),
      .gclk      (box_threshold_clk)
    );

    always_ff @(posedge box_threshold_clk) begin
      sum_q <= box_area_sum;
      carry_q <= box_area_carry;
      low_q <= box_area_low;
    end

    assign box_q[g] = copy_q;
    assign box_sum[g] = sum_q;
    assign box_carry[g] = carry_q;
    assign box_low[g] = low_q;

    // a union write never meets an open, because the next write step is five cycles after the fold
    assign next_sum[g] = union_write ? union_sum : box_sum[g];
    assign next_carry[g] = union_write ? union_carry : box_carry[g];
    assign next_low[g] = union_write ? union_low : box_low[g];
  end

  // select result, loaded at the end of the select step
  logic               select_clk;
  logic [ENTRIES-1:0] open_write;
  logic [ENTRIES-1:0] fold_write;
  logic [ENTRIES-1:0] fold_sel;
  logic [3:0]         open_index;
  logic               fold_any;
  logic               replace_sel;

  // entries and their compares
  for (genvar k = 0; k < ENTRIES; k++) begin : g_entry
    rcg_merge_compare u_compare (
      .clk             (clk),
      .test_mode       (test_mode),
      .load_overlap    (step_overlap),
      .load_product    (step_product),
      .box             (box_q[k/GROUP_SIZE]),
      .box_sum         (box_sum[k/GROUP_SIZE]),
      .box_carry       (box_carry[k/GROUP_SIZE]),
      .box_low         (box_low[k/GROUP_SIZE]),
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
      .open            (open_write[k]),
      .fold            (fold_write[k]),
      .fold_match      (fold_sel[k]),
      .evict           (evict[k]),
      .threshold_write (threshold_write[k]),
      .box             (box_q[k/GROUP_SIZE]),
      .deadline        (deadline),
      .union_x0        (union_x0[k]),
      .union_y0        (union_y0[k]),
      .union_x1        (union_x1[k]),
      .union_y1        (union_y1[k]),
      .next_sum        (next_sum[k/GROUP_SIZE]),
      .next_carry      (next_carry[k/GROUP_SIZE]),
      .next_low        (next_low[k/GROUP_SIZE]),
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

  // fold flags
  logic               fold_clk;
  logic [ENTRIES-1:0] fold_q;

  rcg_clock_gate u_fold_gate (
    .clk       (clk),
    .enable    (step_fold),
    .test_mode (test_mode),
    .gclk      (fold_clk)
  );

  always_ff @(posedge fold_clk) begin
    fold_q <= fold;
  end

  // select: lowest fold, else lowest free entry, else the oldest
  logic [ENTRIES-1:0] fold_valid;
  logic [ENTRIES-1:0] fold_first;
  logic [ENTRIES-1:0] free_first;
  logic [ENTRIES-1:0] open_next;
  logic               any_fold;

  assign fold_valid = fold_q & valid;
  assign fold_first = lowest(fold_valid);
  assign free_first = lowest(~valid);
  assign any_fold = |fold_valid;
  assign select_done = step_select & (any_fold | ~full | slot_free);
  assign open_next = any_fold ? '0 : (full ? head_onehot : free_first);

  // write enables, high for the write step only
  always_ff @(posedge clk) begin
    if (!rst_n || purge) begin
      open_write <= '0;
      fold_write <= '0;
    end else begin
      open_write <= select_done ? open_next : '0;
      fold_write <= select_done ? fold_first : '0;
    end
  end

  // fold_sel is held until the union threshold is written
  rcg_clock_gate u_select_gate (
    .clk       (clk),
    .enable    (select_done),
    .test_mode (test_mode),
    .gclk      (select_clk)
  );

  always_ff @(posedge select_clk) begin
    fold_sel <= fold_first;
    open_index <= full ? head : index_of(free_first);
    fold_any <= any_fold;
    replace_sel <= ~any_fold & full;
  end

  logic open_any;
  logic replace;

  assign open_any = step_write & ~fold_any;
  assign replace = step_write & replace_sel;

  // age and flush evict the oldest entry outside the select and write steps
  logic pop;
  logic pop_any;
  logic head_due;
  logic order_moved;

  assign pop = ~step_select & ~step_write & slot_free & (count != '0) & ((head_due & ~order_moved) | (flushing & ~loop_busy));
  assign pop_any = pop | replace;
  assign evict = pop_any ? head_onehot : '0;

  // head_due is one cycle late, so it is not used in the cycle after the list moved
  always_ff @(posedge clk) begin
    if (!rst_n || purge) begin
      head_due <= 1'b0;
      order_moved <= 1'b0;
    end else begin
      head_due <= |(due & head_onehot);
      order_moved <= open_any | pop_any;
    end
  end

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

  // union area, started from the compare's union corners in the write step
  logic               union_load;
  logic               union_partial;
  logic [COORD_W-1:0] fold_x0;
  logic [COORD_W-1:0] fold_y0;
  logic [COORD_W-1:0] fold_x1;
  logic [COORD_W-1:0] fold_y1;

  assign union_load = step_write & fold_any;

  always_ff @(posedge clk) begin
    if (!rst_n || purge) begin
      union_partial <= 1'b0;
      union_write <= 1'b0;
    end else begin
      union_partial <= union_load;
      union_write <= union_partial;
    end
  end

  always_comb begin
    fold_x0 = '0;
    fold_y0 = '0;
    fold_x1 = '0;
    fold_y1 = '0;
    for (int k = 0; k < ENTRIES; k++) begin
      fold_x0 = fold_x0 | (union_x0[k] & {COORD_W{fold_sel[k]}});
      fold_y0 = fold_y0 | (union_y0[k] & {COORD_W{fold_sel[k]}});
      fold_x1 = fold_x1 | (union_x1[k] & {COORD_W{fold_sel[k]}});
      fold_y1 = fold_y1 | (union_y1[k] & {COORD_W{fold_sel[k]}});
    end
  end

  rcg_merge_area u_union_area (
    .clk             (clk),
    .test_mode       (test_mode),
    .load_scaled     (union_load),
    .load_partial    (union_partial),
    .fraction        (core_cfg.fold_frac),
    .x0              (fold_x0),
    .y0              (fold_y0),
    .x1              (fold_x1),
    .y1              (fold_y1),
    .threshold_sum   (union_sum),
    .threshold_carry (union_carry),
    .threshold_low   (union_low)
  );

  assign threshold_write = union_write ? fold_sel : '0;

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
      ev_box <= step_write;
      ev_fold <= union_load;
    end
  end

  // cameras with an entry or a box in flight
  always_comb begin
    for (int c = 0; c < CAMERAS; c++) begin
      busy[c] = (step_start & (box_in.cam == c)) | (loop_held & (box_q[0].cam == c)) | request_busy[c];
      for (int k = 0; k < ENTRIES; k++) begin
        busy[c] = busy[c] | (valid[k] & (entry[k].cam == c));
      end
    end
  end

endmodule
