module rcg_merge_entry
  import rcg_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               purge,
  input  logic               test_mode,
  input  logic               open,
  input  logic               fold,
  input  logic               fold_match,
  input  logic               evict,
  input  logic               threshold_write,
  input  box_t               box,
  input  logic [17:0]        deadline,
  input  logic [COORD_W-1:0] union_x0,
  input  logic [COORD_W-1:0] union_y0,
  input  logic [COORD_W-1:0] union_x1,
  input  logic [COORD_W-1:0] union_y1,
  input  logic [23:0]        next_sum,
  input  logic [23:0]        next_carry,
  input  logic               next_low,
  input  logic               age_on,
  input  logic [17:0]        now,
  output logic               valid,
  output logic               due,
  output box_t               entry,
  output logic [23:0]        threshold_sum,
  output logic [23:0]        threshold_carry,
  output logic               threshold_low
);

  // state
  logic [1:0]         cam_q;
  logic [3:0]         cls_q;
  logic [11:0]        id_q;
  logic [17:0]        deadline_q;
  logic [COORD_W-1:0] x0_q;
  logic [COORD_W-1:0] y0_q;
  logic [COORD_W-1:0] x1_q;
  logic [COORD_W-1:0] y1_q;

  always_ff @(posedge clk) begin
    if (!rst_n || purge) begin
      valid <= 1'b0;
      due <= 1'b0;
    end else begin
      if (open) begin
        valid <= 1'b1;
      end else if (evict) begin
        valid <= 1'b0;
      end
      if (open) begin
        due <= 1'b0;
      end else if (valid && age_on && now == deadline_q) begin
        due <= 1'b1;
      end
    end
  end

  // fields set when the entry opens
  logic open_clk;

  rcg_clock_gate u_open_gate (
    .clk       (clk),
    .enable    (open),
    .test_mode (test_mode),
    .gclk      (open_clk)
  );

  always_ff @(posedge open_clk) begin
    cam_q <= box.cam;
    cls_q <= box.cls;
    id_q <= box.id;
    deadline_q <= deadline;
  end

  // corners, with the data select taken from this entry's own compare to keep the priority tree off it
  logic corner_clk;

  rcg_clock_gate u_corner_gate (
    .clk       (clk),
    .enable    (open | fold),
    .test_mode (test_mode),
    .gclk      (corner_clk)
  );

  always_ff @(posedge corner_clk) begin
    if (!fold_match) begin
      x0_q <= box.x0;
      y0_q <= box.y0;
      x1_q <= box.x1;
      y1_q <= box.y1;
    end else begin
      x0_q <= union_x0;
      y0_q <= union_y0;
      x1_q <= union_x1;
      y1_q <= union_y1;
    end
  end

  // threshold, two cycles behind the corners after a fold
  logic threshold_clk;

  rcg_clock_gate u_threshold_gate (
    .clk       (clk),
    .enable    (open | threshold_write),
    .test_mode (test_mode),
    .gclk      (threshold_clk)
  );

  always_ff @(posedge threshold_clk) begin
    threshold_sum <= next_sum;
    threshold_carry <= next_carry;
    threshold_low <= next_low;
  end

  assign entry.cam = cam_q;
  assign entry.cls = cls_q;
  assign entry.id = id_q;
  assign entry.x0 = x0_q;
  assign entry.y0 = y0_q;
  assign entry.x1 = x1_q;
  assign entry.y1 = y1_q;

endmodule
