module rcg_project
  import rcg_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  logic                   purge,
  input  core_cfg_t              core_cfg,
  input  cam_cfg_t [CAMERAS-1:0] cam_cfg,

  input  logic                   in_valid,
  output logic                   in_ready,
  input  pair_t                  in_pair,

  output logic                   out_valid,
  input  logic                   out_ready,
  output box_t                   out_box,

  output logic [CAMERAS-1:0]     busy,
  output logic                   ev_pair,
  output logic                   ev_reject
);

  // A pair spends three cycles in each slot of ages 0-2, 3-5, 6-8 and 9-11, and every shared
  // multiplier, adder and shifter serves at most three consecutive ages. Pairs are taken at most
  // every third cycle and the whole pipeline stops together, so no two pairs meet in one unit and
  // a register is read at most three ages after it was loaded.
  localparam int AGES = 12;
  localparam int COEF_USED = COEF_TOP + 1 - COEF_LOW;
  localparam int OFFSET_USED = COEF_W - COEF_LOW;
  localparam int DOT_ROWS = 3 * ((16 + 1) / 2 + 1) + 1;
  localparam int DEPTH_TOP = SUM_W - 2;
  localparam int NEAR_SHIFT = COEF_DEPTH_POINT - COEF_LOW;
  localparam int COORD_SHIFT = COEF_DEPTH_POINT - COEF_UV_POINT + COORD_GUARD;
  localparam int SIZE_SHIFT = COEF_DEPTH_POINT - COEF_LOW + DET_FRAC - 12 + SIZE_GUARD;
  localparam int COORD_SCALED_W = 13 + COORD_GUARD;
  localparam int SIZE_SCALED_W = 13 + SIZE_GUARD;
  localparam int COORD_FRAC = COORD_GUARD + RECIP_W;
  localparam int SIZE_FRAC = SIZE_GUARD + RECIP_W;
  localparam int SCALE_W = SIZE_FRAC + 14;
  localparam int SCALE_ROWS = (RECIP_W + 2) / 2 + 2;
  localparam int FOCAL_ROWS = (17 + 1) / 2 + 1;

  logic [AGES-1:0] age;
  logic            advance;
  logic            accept;
  logic            reject_out;

  // pipeline control
  assign advance = ~(age[AGES-1] & ~reject_out & out_valid & ~out_ready);
  assign in_ready = advance & ~age[0] & ~age[1] & ~purge;
  assign accept = in_valid & in_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || purge) begin
      age <= '0;
    end else if (advance) begin
      age <= {age[AGES-2:0], accept};
    end
  end

  // stage clocks, one for the registers loaded at each age
  logic [10:1] stage_clk;

  for (genvar k = 1; k <= 10; k++) begin : g_stage
    rcg_clock_gate u_gate (
      .clk       (clk),
      .enable    (advance & age[k]),
      .test_mode (test_mode),
      .gclk      (stage_clk[k])
    );
  end

  // slot 0: detection and its camera
  logic       pair_clk;
  det_t       det0;
  logic [1:0] cam0;

  rcg_clock_gate u_pair_gate (
    .clk       (clk),
    .enable    (accept),
    .test_mode (test_mode),
    .gclk      (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    det0 <= in_pair.det;
    cam0 <= in_pair.cam;
  end

  // coefficients of the next row, registered ahead of the multipliers: depth first, then u and v
  logic                                 coef_clk;
  logic [1:0]                           row;
  logic [1:0]                           row_cam;
  logic [2:0][COEF_USED-1:0]            coef;
  logic [OFFSET_USED-1:0]               offset;

  assign row = age[0] ? 2'd0 : age[1] ? 2'd1 : 2'd2;
  assign row_cam = age[0] || age[1] ? cam0 : in_pair.cam;

  rcg_clock_gate u_coef_gate (
    .clk       (clk),
    .enable    (accept | (advance & (age[0] | age[1]))),
    .test_mode (test_mode),
    .gclk      (coef_clk)
  );

  cam_cfg_t                             row_camera;
  logic [2:0][4*COEF_W-1:0]             matrix;
  logic [4*COEF_W-1:0]                  matrix_row;

  assign row_camera = cam_cfg[row_cam];
  assign matrix = row_camera.p;
  assign matrix_row = matrix[row];

  always_ff @(posedge coef_clk) begin
    for (int j = 0; j < 3; j++) begin
      coef[j] <= matrix_row[j*COEF_W+COEF_LOW +: COEF_USED];
    end
    offset <= matrix_row[3*COEF_W+COEF_LOW +: OFFSET_USED];
  end

  // dot products, carry-save at ages 0 to 2 and added one age later
  logic [2:0][15:0]                     point;
  logic [DOT_ROWS-1:0][SUM_W-1:0]       dot_rows;
  logic [SUM_W-1:0]                     dot_sum_next;
  logic [SUM_W-1:0]                     dot_carry_next;
  logic                                 dot_clk;
  logic [SUM_W-1:0]                     dot_sum;
  logic [SUM_W-1:0]                     dot_carry;
  logic [SUM_W-1:0]                     row_sum;

  assign point[0] = det0.x;
  assign point[1] = det0.y;
  assign point[2] = det0.z;

  for (genvar j = 0; j < 3; j++) begin : g_dot
    rcg_project_booth #(
      .A_W   (COEF_USED),
      .B_W   (16),
      .WIDTH (SUM_W)
    ) u_booth (
      .a    (coef[j]),
      .b    (point[j]),
      .rows (dot_rows[9*j +: 9])
    );
  end

  assign dot_rows[DOT_ROWS-1] = SUM_W'($signed(offset)) << DET_FRAC;

  rcg_project_tree #(
    .ROWS  (DOT_ROWS),
    .WIDTH (SUM_W)
  ) u_dot_tree (
    .rows  (dot_rows),
    .sum   (dot_sum_next),
    .carry (dot_carry_next)
  );

  rcg_clock_gate u_dot_gate (
    .clk       (clk),
    .enable    (advance & (age[0] | age[1] | age[2])),
    .test_mode (test_mode),
    .gclk      (dot_clk)
  );

  always_ff @(posedge dot_clk) begin
    dot_sum <= dot_sum_next;
    dot_carry <= dot_carry_next;
  end

  assign row_sum = dot_sum + dot_carry;

  logic signed [SUM_W-1:0] depth;
  logic signed [SUM_W-1:0] u_sum;
  logic signed [SUM_W-1:0] v_sum;

  always_ff @(posedge stage_clk[1]) begin
    depth <= row_sum;
  end

  always_ff @(posedge stage_clk[2]) begin
    u_sum <= row_sum;
  end

  always_ff @(posedge stage_clk[3]) begin
    v_sum <= row_sum;
  end

  // near plane and exponent of the depth at age 2, mantissa at age 3
  logic       behind;
  logic [5:0] exponent;

  assign behind = depth <= $signed(SUM_W'({cam_cfg[cam0].near, NEAR_SHIFT'(0)}));

  always_comb begin
    exponent = '0;
    for (int i = 0; i <= DEPTH_TOP; i++) begin
      if (depth[i]) begin
        exponent = 6'(i);
      end
    end
  end

  // slot 1
  logic [1:0]  cam1;
  logic [3:0]  cls1;
  logic [11:0] id1;
  logic        behind1;
  logic [5:0]  exponent1;

  always_ff @(posedge stage_clk[2]) begin
    cam1 <= cam0;
    cls1 <= det0.cls;
    id1 <= det0.id;
    behind1 <= behind;
    exponent1 <= exponent;
  end

  logic [DEPTH_TOP:0]  depth_normal;
  logic [MANT_W-1:0]   mantissa;

  assign depth_normal = depth[DEPTH_TOP:0] << (6'(DEPTH_TOP) - exponent1);

  always_ff @(posedge stage_clk[3]) begin
    mantissa <= depth_normal[DEPTH_TOP -: MANT_W];
  end

  // class size times focal length: width at ages 2 and 3, height at ages 3 and 4
  logic                             focal_operand_clk;
  logic [15:0]                      class_size;
  logic [15:0]                      focal;
  logic [FOCAL_ROWS-1:0][31:0]      focal_rows;
  logic [31:0]                      focal_sum_next;
  logic [31:0]                      focal_carry_next;
  logic                             focal_clk;
  logic [31:0]                      focal_sum;
  logic [31:0]                      focal_carry;
  logic [31:0]                      size_focal;
  logic [31:0]                      width_focal;
  logic [31:0]                      height_focal;

  rcg_clock_gate u_focal_operand_gate (
    .clk       (clk),
    .enable    (advance & (age[1] | age[2])),
    .test_mode (test_mode),
    .gclk      (focal_operand_clk)
  );

  logic [3:0]                           size_class;
  logic [CLASSES-1:0][15:0]             class_widths;
  logic [CLASSES-1:0][15:0]             class_heights;
  cam_cfg_t                             focal_camera;

  assign size_class = det0.cls;
  assign class_widths = core_cfg.class_w;
  assign class_heights = core_cfg.class_h;
  assign focal_camera = cam_cfg[cam0];

  always_ff @(posedge focal_operand_clk) begin
    class_size <= age[1] ? class_widths[size_class] : class_heights[size_class];
    focal <= age[1] ? focal_camera.fx : focal_camera.fy;
  end

  rcg_project_booth #(
    .A_W   (17),
    .B_W   (17),
    .WIDTH (32)
  ) u_focal_booth (
    .a    ({1'b0, class_size}),
    .b    ({1'b0, focal}),
    .rows (focal_rows)
  );

  rcg_project_tree #(
    .ROWS  (FOCAL_ROWS),
    .WIDTH (32)
  ) u_focal_tree (
    .rows  (focal_rows),
    .sum   (focal_sum_next),
    .carry (focal_carry_next)
  );

  rcg_clock_gate u_focal_gate (
    .clk       (clk),
    .enable    (advance & (age[2] | age[3])),
    .test_mode (test_mode),
    .gclk      (focal_clk)
  );

  always_ff @(posedge focal_clk) begin
    focal_sum <= focal_sum_next;
    focal_carry <= focal_carry_next;
  end

  assign size_focal = focal_sum + focal_carry;

  always_ff @(posedge stage_clk[3]) begin
    width_focal <= size_focal;
  end

  always_ff @(posedge stage_clk[4]) begin
    height_focal <= size_focal;
  end

  // reciprocal of the depth mantissa, ready at age 8
  logic [RECIP_W-1:0] recip;

  rcg_recip u_recip (
    .clk          (clk),
    .test_mode    (test_mode),
    .load_seed    (advance & age[4]),
    .load_product (advance & age[5]),
    .load_error   (advance & age[6]),
    .load_recip   (advance & age[7]),
    .mantissa     (mantissa),
    .recip        (recip)
  );

  // slot 2
  logic [1:0]  cam2;
  logic [3:0]  cls2;
  logic [11:0] id2;
  logic        behind2;
  logic [5:0]  exponent2;

  always_ff @(posedge stage_clk[5]) begin
    cam2 <= cam1;
    cls2 <= cls1;
    id2 <= id1;
    behind2 <= behind1;
    exponent2 <= exponent1;
  end

  // scale by 2^-exponent: u at age 5, v and width at age 6, height at age 7
  logic [5:0]                      coord_shift;
  logic signed [SUM_W-1:0]         coord;
  logic [31:0]                     size;
  logic [DEPTH_TOP:0]              coord_upper;
  logic [31:0]                     size_upper;
  logic [DEPTH_TOP+COORD_SHIFT:0]  coord_shifted;
  logic [31+SIZE_SHIFT:0]          size_shifted;
  logic                            coord_off;
  logic                            size_saturated;

  assign coord_shift = age[5] ? exponent1 : exponent2;
  assign coord = age[5] ? u_sum : v_sum;
  assign size = age[6] ? width_focal : height_focal;

  // The scaled value fits its word exactly when no bit stands above the exponent, which is
  // cheaper to test than the shifted-out bits.
  always_comb begin
    for (int i = 0; i <= DEPTH_TOP; i++) begin
      coord_upper[i] = i > coord_shift;
    end
    for (int i = 0; i < 32; i++) begin
      size_upper[i] = i + SIZE_SHIFT - SIZE_SCALED_W >= exponent2;
    end
  end

  assign coord_shifted = {coord[DEPTH_TOP:0], COORD_SHIFT'(0)} >> coord_shift;
  assign size_shifted = {size, SIZE_SHIFT'(0)} >> exponent2;
  assign coord_off = coord[SUM_W-1] | (|(coord[DEPTH_TOP:0] & coord_upper));
  assign size_saturated = |(size & size_upper);

  logic [COORD_SCALED_W-1:0] u_scaled;
  logic [COORD_SCALED_W-1:0] v_scaled;
  logic [SIZE_SCALED_W-1:0]  w_scaled;
  logic [SIZE_SCALED_W-1:0]  h_scaled;
  logic                      u_off;
  logic                      v_off;
  logic                      w_saturated;
  logic                      h_saturated;

  always_ff @(posedge stage_clk[5]) begin
    u_scaled <= coord_shifted[COORD_SCALED_W-1:0];
    u_off <= coord_off;
  end

  always_ff @(posedge stage_clk[6]) begin
    v_scaled <= coord_shifted[COORD_SCALED_W-1:0];
    v_off <= coord_off;
    w_scaled <= size_shifted[SIZE_SCALED_W-1:0];
    w_saturated <= size_saturated;
  end

  always_ff @(posedge stage_clk[7]) begin
    h_scaled <= size_shifted[SIZE_SCALED_W-1:0];
    h_saturated <= size_saturated;
  end

  // slot 3, with the rejections known so far
  logic [1:0]  cam3;
  logic [3:0]  cls3;
  logic [11:0] id3;
  logic        reject3;

  always_ff @(posedge stage_clk[8]) begin
    cam3 <= cam2;
    cls3 <= cls2;
    id3 <= id2;
    reject3 <= behind2 | u_off | v_off;
  end

  // times the reciprocal: u and v at ages 8 and 9, width and height at ages 9 and 10
  logic [COORD_SCALED_W-1:0]          first_factor;
  logic [COORD_SCALED_W-1:0]          second_factor;
  logic [SCALE_W-1:0]                 rounding;
  logic [SCALE_ROWS-1:0][SCALE_W-1:0] first_rows;
  logic [SCALE_ROWS-1:0][SCALE_W-1:0] second_rows;
  logic [SCALE_W-1:0]                 first_sum_next;
  logic [SCALE_W-1:0]                 first_carry_next;
  logic [SCALE_W-1:0]                 second_sum_next;
  logic [SCALE_W-1:0]                 second_carry_next;

  assign first_factor = age[8] ? u_scaled : COORD_SCALED_W'(w_scaled);
  assign second_factor = age[8] ? v_scaled : COORD_SCALED_W'(h_scaled);

  // half of the last size bit, so that the sizes come out rounded
  assign rounding = age[9] ? SCALE_W'(1) << (SIZE_FRAC - 1) : '0;

  rcg_project_booth #(
    .A_W   (COORD_SCALED_W + 1),
    .B_W   (RECIP_W + 1),
    .WIDTH (SCALE_W)
  ) u_first_booth (
    .a    ({1'b0, first_factor}),
    .b    ({1'b0, recip}),
    .rows (first_rows[SCALE_ROWS-2:0])
  );

  rcg_project_booth #(
    .A_W   (COORD_SCALED_W + 1),
    .B_W   (RECIP_W + 1),
    .WIDTH (SCALE_W)
  ) u_second_booth (
    .a    ({1'b0, second_factor}),
    .b    ({1'b0, recip}),
    .rows (second_rows[SCALE_ROWS-2:0])
  );

  assign first_rows[SCALE_ROWS-1] = rounding;
  assign second_rows[SCALE_ROWS-1] = rounding;

  rcg_project_tree #(
    .ROWS  (SCALE_ROWS),
    .WIDTH (SCALE_W)
  ) u_first_tree (
    .rows  (first_rows),
    .sum   (first_sum_next),
    .carry (first_carry_next)
  );

  rcg_project_tree #(
    .ROWS  (SCALE_ROWS),
    .WIDTH (SCALE_W)
  ) u_second_tree (
    .rows  (second_rows),
    .sum   (second_sum_next),
    .carry (second_carry_next)
  );

  logic               scale_clk;
  logic [SCALE_W-1:0] first_sum;
  logic [SCALE_W-1:0] first_carry;
  logic [SCALE_W-1:0] second_sum;
  logic [SCALE_W-1:0] second_carry;
  logic [SCALE_W-1:0] first_product;
  logic [SCALE_W-1:0] second_product;

  rcg_clock_gate u_scale_gate (
    .clk       (clk),
    .enable    (advance & (age[8] | age[9])),
    .test_mode (test_mode),
    .gclk      (scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    first_sum <= first_sum_next;
    first_carry <= first_carry_next;
    second_sum <= second_sum_next;
    second_carry <= second_carry_next;
  end

  assign first_product = first_sum + first_carry;
  assign second_product = second_sum + second_carry;

  logic [12:0] u;
  logic [12:0] v;
  logic        w_saturated9;
  logic        h_saturated9;

  always_ff @(posedge stage_clk[9]) begin
    u <= first_product[COORD_FRAC +: 13];
    v <= second_product[COORD_FRAC +: 13];
    w_saturated9 <= w_saturated;
    h_saturated9 <= h_saturated;
  end

  // off-image rejection at age 10
  always_ff @(posedge stage_clk[10]) begin
    reject_out <= reject3 | (u >= cam_cfg[cam3].img_w) | (v >= cam_cfg[cam3].img_h);
  end

  // box size at age 10, corners at age 11
  logic [COORD_W-1:0] x0;
  logic [COORD_W-1:0] y0;
  logic [COORD_W-1:0] x1;
  logic [COORD_W-1:0] y1;

  rcg_box u_box (
    .clk         (clk),
    .test_mode   (test_mode),
    .load_size   (advance & age[10]),
    .w_rounded   (first_product[SIZE_FRAC +: 14]),
    .w_saturated (w_saturated9),
    .h_rounded   (second_product[SIZE_FRAC +: 14]),
    .h_saturated (h_saturated9),
    .u           (u[COORD_W-1:0]),
    .v           (v[COORD_W-1:0]),
    .img_w       (cam_cfg[cam3].img_w),
    .img_h       (cam_cfg[cam3].img_h),
    .x0          (x0),
    .y0          (y0),
    .x1          (x1),
    .y1          (y1)
  );

  // box register
  logic finish;
  logic box_clk;

  assign finish = advance & age[AGES-1] & ~purge;
  assign ev_pair = finish;
  assign ev_reject = finish & reject_out;

  always_ff @(posedge clk) begin
    if (!rst_n || purge) begin
      out_valid <= 1'b0;
    end else if (finish && !reject_out) begin
      out_valid <= 1'b1;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

  rcg_clock_gate u_box_gate (
    .clk       (clk),
    .enable    (finish & ~reject_out),
    .test_mode (test_mode),
    .gclk      (box_clk)
  );

  always_ff @(posedge box_clk) begin
    out_box.cam <= cam3;
    out_box.cls <= cls3;
    out_box.id <= id3;
    out_box.x0 <= x0;
    out_box.y0 <= y0;
    out_box.x1 <= x1;
    out_box.y1 <= y1;
  end

  // cameras with a pair or a box in the unit
  always_comb begin
    for (int c = 0; c < CAMERAS; c++) begin
      busy[c] = (|age[2:0] && cam0 == c[1:0])
             || (|age[5:3] && cam1 == c[1:0])
             || (|age[8:6] && cam2 == c[1:0])
             || (|age[11:9] && cam3 == c[1:0])
             || (out_valid && out_box.cam == c[1:0]);
    end
  end

endmodule
