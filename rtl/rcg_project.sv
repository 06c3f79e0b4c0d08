module rcg_project
  import rcg_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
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

  // A pair spends three cycles in each slot of ages 0-2, 3-5, 6-8 and 9-10, and each
  // multiplier and shifter serves the ages of one slot in turn. Pairs are taken at most every
  // third cycle and the whole pipeline stops together, so no two pairs meet in one unit.
  localparam int AGES = 11;
  localparam int COEF_USED = COEF_TOP + 1 - COEF_LOW;
  localparam int OFFSET_USED = COEF_W - COEF_LOW;
  localparam int PRODUCT_W = COEF_USED + 16;
  localparam int DEPTH_TOP = SUM_W - 2;
  localparam int NEAR_SHIFT = COEF_DEPTH_POINT - COEF_LOW;
  localparam int COORD_SHIFT = COEF_DEPTH_POINT - COEF_UV_POINT + COORD_GUARD;
  localparam int SIZE_SHIFT = COEF_DEPTH_POINT - COEF_LOW + DET_FRAC - 12 + SIZE_GUARD;
  localparam int COORD_SCALED_W = 13 + COORD_GUARD;
  localparam int SIZE_SCALED_W = 13 + SIZE_GUARD;
  localparam int COORD_FRAC = COORD_GUARD + RECIP_W;
  localparam int SIZE_FRAC = SIZE_GUARD + RECIP_W;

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

  // slot 0: detection and its camera
  det_t       det0;
  logic [1:0] cam0;

  always_ff @(posedge clk) begin
    if (accept) begin
      det0 <= in_pair.det;
      cam0 <= in_pair.cam;
    end
  end

  // coefficients of the next row, registered ahead of the multipliers: depth first, then u and v
  logic [1:0]                    row;
  logic [1:0]                    row_cam;
  logic                          load_row;
  logic [2:0][COEF_USED-1:0]     coef_biased;
  logic signed [OFFSET_USED-1:0] offset;

  assign load_row = accept | (advance & (age[0] | age[1]));
  assign row = age[0] ? 2'd0 : age[1] ? 2'd1 : 2'd2;
  assign row_cam = age[0] || age[1] ? cam0 : in_pair.cam;

  // Signed operands are offset by half their range, so that the multipliers are unsigned, and
  // the offsets are taken off in the row sum: c x = (c + 2^21)(x + 2^15) - 2^15 c' - 2^21 x' + 2^36.
  always_ff @(posedge clk) begin
    if (load_row) begin
      for (int j = 0; j < 3; j++) begin
        coef_biased[j] <= {~cam_cfg[row_cam].p[4 * row + j][COEF_TOP], cam_cfg[row_cam].p[4 * row + j][COEF_TOP-1:COEF_LOW]};
      end
      offset <= cam_cfg[row_cam].p[4 * row + 3][COEF_W-1:COEF_LOW];
    end
  end

  // dot products
  logic [2:0][15:0]              point_biased;
  logic [2:0][PRODUCT_W-1:0]     product;
  logic [2:0][PRODUCT_W-1:0]     product_q;
  logic [COEF_USED+1:0]          coef_sum_q;
  logic [17:0]                   point_sum_q;
  logic signed [OFFSET_USED-1:0] offset_q;
  logic [SUM_W-1:0]              row_sum;
  logic signed [SUM_W-1:0]       depth;
  logic signed [SUM_W-1:0]       u_sum;
  logic signed [SUM_W-1:0]       v_sum;

  assign point_biased[0] = {~det0.x[15], det0.x[14:0]};
  assign point_biased[1] = {~det0.y[15], det0.y[14:0]};
  assign point_biased[2] = {~det0.z[15], det0.z[14:0]};

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      product[j] = coef_biased[j] * point_biased[j];
    end
  end

  always_ff @(posedge clk) begin
    if (advance && (age[0] || age[1] || age[2])) begin
      product_q <= product;
      coef_sum_q <= (COEF_USED + 2)'(coef_biased[0]) + (COEF_USED + 2)'(coef_biased[1]) + (COEF_USED + 2)'(coef_biased[2]);
      point_sum_q <= 18'(point_biased[0]) + 18'(point_biased[1]) + 18'(point_biased[2]);
      offset_q <= offset;
    end
  end

  assign row_sum = SUM_W'(product_q[0]) + SUM_W'(product_q[1]) + SUM_W'(product_q[2])
                 - (SUM_W'(coef_sum_q) << 15) - (SUM_W'(point_sum_q) << 21)
                 + (SUM_W'(offset_q) << DET_FRAC) + (SUM_W'(3) << 36);

  always_ff @(posedge clk) begin
    if (advance && age[1]) begin
      depth <= row_sum;
    end
    if (advance && age[2]) begin
      u_sum <= row_sum;
    end
    if (advance && age[3]) begin
      v_sum <= row_sum;
    end
  end

  // near plane and normalization of the depth
  logic                    behind;
  logic [5:0]              exponent;
  logic [DEPTH_TOP:0]      depth_normal;

  assign behind = depth <= $signed(SUM_W'({cam_cfg[cam0].near, NEAR_SHIFT'(0)}));

  always_comb begin
    exponent = '0;
    for (int i = 0; i <= DEPTH_TOP; i++) begin
      if (depth[i]) begin
        exponent = 6'(i);
      end
    end
  end

  assign depth_normal = depth[DEPTH_TOP:0] << (6'(DEPTH_TOP) - exponent);

  // slot 1
  logic [1:0]         cam1;
  logic [3:0]         cls1;
  logic [11:0]        id1;
  logic               behind1;
  logic [5:0]         exponent1;
  logic [MANT_W-1:0]  mantissa1;

  always_ff @(posedge clk) begin
    if (advance && age[2]) begin
      cam1 <= cam0;
      cls1 <= det0.cls;
      id1 <= det0.id;
      behind1 <= behind;
      exponent1 <= exponent;
      mantissa1 <= depth_normal[DEPTH_TOP -: MANT_W];
    end
  end

  // class size times focal length: width at age 2, height at age 3
  logic [15:0] class_size;
  logic [15:0] focal;
  logic [31:0] size_focal;
  logic [31:0] width_focal;
  logic [31:0] height_focal;

  always_ff @(posedge clk) begin
    if (advance && age[1]) begin
      class_size <= core_cfg.class_w[det0.cls];
      focal <= cam_cfg[cam0].fx;
    end
    if (advance && age[2]) begin
      class_size <= core_cfg.class_h[det0.cls];
      focal <= cam_cfg[cam0].fy;
    end
  end

  assign size_focal = class_size * focal;

  always_ff @(posedge clk) begin
    if (advance && age[2]) begin
      width_focal <= size_focal;
    end
    if (advance && age[3]) begin
      height_focal <= size_focal;
    end
  end

  // reciprocal of the depth mantissa, ready at the end of age 6
  logic [RECIP_W-1:0] recip;

  rcg_recip u_recip (
    .clk          (clk),
    .load_seed    (advance & age[3]),
    .load_product (advance & age[4]),
    .load_error   (advance & age[5]),
    .load_recip   (advance & age[6]),
    .mantissa     (mantissa1),
    .recip        (recip)
  );

  // slot 2
  logic [1:0]  cam2;
  logic [3:0]  cls2;
  logic [11:0] id2;
  logic        behind2;
  logic [5:0]  exponent2;

  always_ff @(posedge clk) begin
    if (advance && age[5]) begin
      cam2 <= cam1;
      cls2 <= cls1;
      id2 <= id1;
      behind2 <= behind1;
      exponent2 <= exponent1;
    end
  end

  // scale by 2^-exponent: u and width at age 5, v and height at age 6
  logic [5:0]                 shift;
  logic signed [SUM_W-1:0]    coord;
  logic [31:0]                size;
  logic [DEPTH_TOP:0]         coord_upper;
  logic [31:0]                size_upper;
  logic [DEPTH_TOP+COORD_SHIFT:0] coord_shifted;
  logic [31+SIZE_SHIFT:0]     size_shifted;
  logic                       coord_off;
  logic                       size_saturated;

  assign shift = age[5] ? exponent1 : exponent2;
  assign coord = age[5] ? u_sum : v_sum;
  assign size = age[5] ? width_focal : height_focal;

  // The scaled value fits its word exactly when no bit stands above the exponent, which is
  // cheaper to test than the shifted-out bits.
  always_comb begin
    for (int i = 0; i <= DEPTH_TOP; i++) begin
      coord_upper[i] = i > shift;
    end
    for (int i = 0; i < 32; i++) begin
      size_upper[i] = i + 2 >= shift;
    end
  end

  assign coord_shifted = {coord[DEPTH_TOP:0], COORD_SHIFT'(0)} >> shift;
  assign size_shifted = {size, SIZE_SHIFT'(0)} >> shift;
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

  always_ff @(posedge clk) begin
    if (advance && age[5]) begin
      u_scaled <= coord_shifted[COORD_SCALED_W-1:0];
      u_off <= coord_off;
      w_scaled <= size_shifted[SIZE_SCALED_W-1:0];
      w_saturated <= size_saturated;
    end
    if (advance && age[6]) begin
      v_scaled <= coord_shifted[COORD_SCALED_W-1:0];
      v_off <= coord_off;
      h_scaled <= size_shifted[SIZE_SCALED_W-1:0];
      h_saturated <= size_saturated;
    end
  end

  // times the reciprocal: u and v at age 7, width and height at age 8
  logic [COORD_SCALED_W-1:0]          first_factor;
  logic [COORD_SCALED_W-1:0]          second_factor;
  logic [COORD_SCALED_W+RECIP_W-1:0]  first_product;
  logic [COORD_SCALED_W+RECIP_W-1:0]  second_product;

  assign first_factor = age[7] ? u_scaled : COORD_SCALED_W'(w_scaled);
  assign second_factor = age[7] ? v_scaled : COORD_SCALED_W'(h_scaled);
  assign first_product = first_factor * recip;
  assign second_product = second_factor * recip;

  logic [12:0] u;
  logic [12:0] v;
  logic [13:0] w_rounding;
  logic [13:0] h_rounding;
  logic        w_saturated8;
  logic        h_saturated8;

  always_ff @(posedge clk) begin
    if (advance && age[7]) begin
      u <= first_product[COORD_FRAC +: 13];
      v <= second_product[COORD_FRAC +: 13];
    end
    if (advance && age[8]) begin
      w_rounding <= first_product[SIZE_FRAC - 1 +: 14];
      h_rounding <= second_product[SIZE_FRAC - 1 +: 14];
      w_saturated8 <= w_saturated;
      h_saturated8 <= h_saturated;
    end
  end

  // rejection, and slot 3
  logic        off_image;
  logic [1:0]  cam3;
  logic [3:0]  cls3;
  logic [11:0] id3;

  assign off_image = u_off | v_off | (u >= cam_cfg[cam2].img_w) | (v >= cam_cfg[cam2].img_h);

  always_ff @(posedge clk) begin
    if (advance && age[8]) begin
      cam3 <= cam2;
      cls3 <= cls2;
      id3 <= id2;
      reject_out <= behind2 | off_image;
    end
  end

  // box size at age 9, corners at age 10
  logic [COORD_W-1:0] x0;
  logic [COORD_W-1:0] y0;
  logic [COORD_W-1:0] x1;
  logic [COORD_W-1:0] y1;

  rcg_box u_box (
    .clk         (clk),
    .load_size   (advance & age[9]),
    .w_scaled    (w_rounding),
    .w_saturated (w_saturated8),
    .h_scaled    (h_rounding),
    .h_saturated (h_saturated8),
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

  always_ff @(posedge clk) begin
    if (finish && !reject_out) begin
      out_box.cam <= cam3;
      out_box.cls <= cls3;
      out_box.id <= id3;
      out_box.x0 <= x0;
      out_box.y0 <= y0;
      out_box.x1 <= x1;
      out_box.y1 <= y1;
    end
  end

  // cameras with a pair or a box in the unit
  always_comb begin
    for (int c = 0; c < CAMERAS; c++) begin
      busy[c] = (|age[2:0] && cam0 == c[1:0])
             || (|age[5:3] && cam1 == c[1:0])
             || (|age[8:6] && cam2 == c[1:0])
             || (|age[10:9] && cam3 == c[1:0])
             || (out_valid && out_box.cam == c[1:0]);
    end
  end

endmodule
