module rcg_resample
  import rcg_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               tile_valid,
  output logic               tile_ready,
  input  logic               tile_buf,
  input  tile_t              tile,
  output logic               rel_valid,
  output logic               rel_buf,
  output logic               rs_busy,
  output logic               rs_buf,
  output logic [9:0]         rs_remaining,
  output logic               rd_en,
  output logic               rd_buf,
  output logic [3:0][7:0]    rd_addr,
  input  logic [3:0][127:0]  rd_data,
  output logic               crop_tvalid,
  input  logic               crop_tready,
  output logic [63:0]        crop_tdata,
  output logic               crop_tlast,
  output logic [TUSER_W-1:0] crop_tuser,
  output logic [CAMERAS-1:0] busy,
  output logic               idle,
  output logic               ev_crop_done,
  output logic               ev_read_error
);

  localparam int GROUP_W = (LANES == 8) ? 3 : 4;
  localparam int INDEX_W = 6 + GROUP_W;
  localparam int WINDOW = 2 * LANES;

  // Nine beats cover the loop from a read to the return of its credit, so one beat
  // per cycle is sustained. The port register and the eight FIFO entries hold them all.
  localparam logic [3:0] CREDITS = 4'd9;

  // walk over the output, one read per lane group
  logic                     walk_active;
  logic                     walk_buf;
  logic [5:0]               walk_row;
  logic [GROUP_W-1:0]       walk_group;
  logic signed [14:0]       walk_row_position;
  logic signed [14:0]       walk_column_position;
  logic [7:0]               walk_width;
  logic [7:0]               walk_height;
  logic [6:0]               walk_width_limit;
  logic [6:0]               walk_height_limit;
  logic [3:0]               credits;
  logic                     taken;
  logic                     beat_start;
  logic                     walk_last;
  logic                     row_end;
  logic                     advance;
  logic                     accept;
  logic [INDEX_W-1:0]       reads_after;

  // at four lanes only the first read of a beat needs a credit
  assign beat_start = (LANES == 8) | ~walk_group[0];
  assign row_end = &walk_group;
  assign walk_last = row_end & (&walk_row);
  assign advance = walk_active & (~beat_start | taken | (credits != 4'd0));
  assign tile_ready = ~walk_active | (advance & walk_last);
  assign accept = tile_valid & tile_ready;
  assign reads_after = ~{walk_row, walk_group};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_active <= 1'b0;
      credits <= CREDITS;
    end else begin
      if (accept) begin
        walk_active <= 1'b1;
      end else if (advance & walk_last) begin
        walk_active <= 1'b0;
      end
      credits <= credits + 4'(taken) - 4'(advance & beat_start);
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      walk_buf <= tile_buf;
      walk_row <= '0;
      walk_group <= '0;
      walk_width <= tile.src_w;
      walk_height <= tile.src_h;
      walk_width_limit <= 7'(tile.src_w - 8'd1);
      walk_height_limit <= 7'(tile.src_h - 8'd1);
      walk_row_position <= $signed({7'd0, tile.src_h}) - 15'sd64;
      walk_column_position <= $signed({7'd0, tile.src_w}) - 15'sd64;
    end else if (advance & row_end) begin
      walk_row <= walk_row + 6'd1;
      walk_group <= '0;
      walk_row_position <= walk_row_position + $signed({6'd0, walk_height, 1'b0});
      walk_column_position <= $signed({7'd0, walk_width}) - 15'sd64;
    end else if (advance) begin
      walk_group <= walk_group + 1'b1;
      walk_column_position <= walk_column_position + $signed(15'(2 * LANES * walk_width));
    end
  end

  // read issue
  logic [6:0]         row_whole;
  logic [6:0]         row_fraction;
  logic [6:0]         first_whole;
  logic [6:0]         first_fraction;
  logic               issue_clk;
  logic               issue_buf;
  logic [6:0]         issue_row;
  logic [2:0]         issue_word;
  logic [7:0]         issue_weight_odd;
  logic signed [14:0] issue_column_position;
  logic [7:0]         issue_width;
  logic [6:0]         issue_width_limit;
  logic               issue_half;

  rcg_resample_axis u_row_axis (
    .position (walk_row_position),
    .limit    (walk_height_limit),
    .whole    (row_whole),
    .fraction (row_fraction)
  );

  rcg_resample_axis u_first_axis (
    .position (walk_column_position),
    .limit    (walk_width_limit),
    .whole    (first_whole),
    .fraction (first_fraction)
  );

  rcg_clock_gate u_issue_gate (
    .clk       (clk),
    .enable    (advance),
    .test_mode (test_mode),
    .gclk      (issue_clk)
  );

  // The lanes blend the even row with the odd row, so the odd row weighs fy when
  // the top row is even and 128 - fy when it is odd. No row swap is needed.
  always_ff @(posedge issue_clk) begin
    issue_buf <= walk_buf;
    issue_row <= row_whole;
    issue_word <= first_whole[6:4];
    issue_weight_odd <= row_whole[0] ? 8'd128 - 8'(row_fraction) : 8'(row_fraction);
    issue_column_position <= walk_column_position;
    issue_width <= walk_width;
    issue_width_limit <= walk_width_limit;
    issue_half <= ~beat_start;
  end

  // release and progress for fetch
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_en <= 1'b0;
      rel_valid <= 1'b0;
      rs_busy <= 1'b0;
      rs_remaining <= '0;
    end else begin
      rd_en <= advance;
      rel_valid <= advance & walk_last;
      if (advance) begin
        rs_busy <= 1'b1;
        rs_remaining <= 10'(reads_after);
      end else if (rs_remaining == 10'd0) begin
        rs_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      rel_buf <= walk_buf;
      rs_buf <= walk_buf;
    end
  end

  // Words w and w + 1 of rows y and y + 1 sit in four different banks. A bank of
  // the other parity gets the next row or word, which wraps past the region's end
  // only where the weight is 0.
  assign rd_buf = issue_buf;

  for (genvar k = 0; k < 4; k++) begin : g_address
    logic [5:0] row_high;
    logic [1:0] word_high;

    if (k >= 2) begin : g_row_odd
      assign row_high = issue_row[6:1];
    end else begin : g_row_even
      assign row_high = issue_row[6:1] + 6'(issue_row[0]);
    end

    if (k % 2 == 1) begin : g_word_odd
      assign word_high = issue_word[2:1];
    end else begin : g_word_even
      assign word_high = issue_word[2:1] + 2'(issue_word[0]);
    end

    assign rd_addr[k] = {row_high, word_high};
  end

  // sample positions follow the read through the SRAM
  logic               early_valid;
  logic               early_clk;
  logic signed [14:0] early_column_position;
  logic [7:0]         early_width;
  logic [6:0]         early_width_limit;
  logic [7:0]         early_weight_odd;
  logic               early_half;
  logic               late_valid;
  logic               late_clk;
  logic signed [14:0] late_column_position;
  logic [7:0]         late_width;
  logic [6:0]         late_width_limit;
  logic [7:0]         late_weight_odd;
  logic               late_half;

  rcg_clock_gate u_early_gate (
    .clk       (clk),
    .enable    (rd_en),
    .test_mode (test_mode),
    .gclk      (early_clk)
  );

  always_ff @(posedge early_clk) begin
    early_column_position <= issue_column_position;
    early_width <= issue_width;
    early_width_limit <= issue_width_limit;
    early_weight_odd <= issue_weight_odd;
    early_half <= issue_half;
  end

  rcg_clock_gate u_late_gate (
    .clk       (clk),
    .enable    (early_valid),
    .test_mode (test_mode),
    .gclk      (late_clk)
  );

  always_ff @(posedge late_clk) begin
    late_column_position <= early_column_position;
    late_width <= early_width;
    late_width_limit <= early_width_limit;
    late_weight_odd <= early_weight_odd;
    late_half <= early_half;
  end

  // lane sample positions, registered with the bank channel data
  logic [LANES-1:0][6:0] lane_whole;
  logic [LANES-1:0][6:0] lane_fraction;
  logic                  coord_valid;
  logic                  coord_clk;
  logic [4:0]            coord_shift;
  logic [LANES-1:0][3:0] coord_offset;
  logic [LANES-1:0][6:0] coord_frac_x;
  logic [7:0]            coord_weight_odd;
  logic                  coord_half;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_position
    logic signed [14:0] position;

    assign position = late_column_position + $signed(15'(2 * lane * late_width));

    rcg_resample_axis u_axis (
      .position (position),
      .limit    (late_width_limit),
      .whole    (lane_whole[lane]),
      .fraction (lane_fraction[lane])
    );
  end

  rcg_clock_gate u_coord_gate (
    .clk       (clk),
    .enable    (late_valid),
    .test_mode (test_mode),
    .gclk      (coord_clk)
  );

  always_ff @(posedge coord_clk) begin
    coord_shift <= lane_whole[0][4:0];
    for (int lane = 0; lane < LANES; lane++) begin
      coord_offset[lane] <= 4'(lane_whole[lane] - lane_whole[0]);
      coord_frac_x[lane] <= lane_fraction[lane];
    end
    coord_weight_odd <= late_weight_odd;
    coord_half <= late_half;
  end

  // Pixel x of a row lies in bank word parity x[4], byte x[3:0], so the two banks
  // of a row form one 32-byte ring indexed by x[4:0]. It is rotated by the first
  // lane's pixel, and each lane then picks within 2 x LANES bytes.
  logic [WINDOW-1:0][7:0] even_window;
  logic [WINDOW-1:0][7:0] odd_window;

  rcg_resample_rotate #(
    .WINDOW (WINDOW)
  ) u_even_rotate (
    .ring   ({rd_data[1], rd_data[0]}),
    .shift  (coord_shift),
    .window (even_window)
  );

  rcg_resample_rotate #(
    .WINDOW (WINDOW)
  ) u_odd_rotate (
    .ring   ({rd_data[3], rd_data[2]}),
    .shift  (coord_shift),
    .window (odd_window)
  );

  // lane pipeline
  logic             select_valid;
  logic             select_clk;
  logic [7:0]       select_weight_odd;
  logic             select_half;
  logic             blend_valid;
  logic             blend_clk;
  logic [7:0]       blend_weight_odd;
  logic             blend_half;
  logic [7:0]       blend_weight_even;
  logic             product_valid;
  logic             product_clk;
  logic             product_half;
  logic [LANES-1:0][7:0] pixels;

  rcg_clock_gate u_select_gate (
    .clk       (clk),
    .enable    (coord_valid),
    .test_mode (test_mode),
    .gclk      (select_clk)
  );

  rcg_clock_gate u_blend_gate (
    .clk       (clk),
    .enable    (select_valid),
    .test_mode (test_mode),
    .gclk      (blend_clk)
  );

  rcg_clock_gate u_product_gate (
    .clk       (clk),
    .enable    (blend_valid),
    .test_mode (test_mode),
    .gclk      (product_clk)
  );

  always_ff @(posedge select_clk) begin
    select_weight_odd <= coord_weight_odd;
    select_half <= coord_half;
  end

  always_ff @(posedge blend_clk) begin
    blend_weight_odd <= select_weight_odd;
    blend_weight_even <= 8'd128 - select_weight_odd;
    blend_half <= select_half;
  end

  always_ff @(posedge product_clk) begin
    product_half <= blend_half;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    rcg_resample_lane #(
      .LANE (lane)
    ) u_lane (
      .select_clk    (select_clk),
      .blend_clk     (blend_clk),
      .product_clk   (product_clk),
      .even_window   (even_window[2*lane+1:0]),
      .odd_window    (odd_window[2*lane+1:0]),
      .offset        (coord_offset[lane]),
      .frac_x        (coord_frac_x[lane]),
      .weight_even   (blend_weight_even),
      .weight_odd    (blend_weight_odd),
      .pixel         (pixels[lane])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      early_valid <= 1'b0;
      late_valid <= 1'b0;
      coord_valid <= 1'b0;
      select_valid <= 1'b0;
      blend_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      early_valid <= rd_en;
      late_valid <= early_valid;
      coord_valid <= late_valid;
      select_valid <= coord_valid;
      blend_valid <= select_valid;
      product_valid <= blend_valid;
    end
  end

  // pack beats, pixel 0 in the low byte
  logic        beat_valid;
  logic [63:0] beat_data;

  if (LANES == 8) begin : g_pack_full
    assign beat_valid = product_valid;
    assign beat_data = pixels;
  end else begin : g_pack_half
    logic       hold_clk;
    logic [31:0] hold;

    rcg_clock_gate u_hold_gate (
      .clk       (clk),
      .enable    (product_valid & ~product_half),
      .test_mode (test_mode),
      .gclk      (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      hold <= pixels;
    end

    assign beat_valid = product_valid & product_half;
    assign beat_data = {pixels, hold};
  end

  // output FIFO and crop stream
  rcg_crop_port u_port (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .desc_load     (accept),
    .desc_user     (tile.user),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .taken         (taken),
    .crop_tvalid   (crop_tvalid),
    .crop_tready   (crop_tready),
    .crop_tdata    (crop_tdata),
    .crop_tlast    (crop_tlast),
    .crop_tuser    (crop_tuser),
    .busy          (busy),
    .idle          (idle),
    .ev_crop_done  (ev_crop_done),
    .ev_read_error (ev_read_error)
  );

endmodule
