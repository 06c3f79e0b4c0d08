module rcg_recip
  import rcg_pkg::*;
(
  input  logic               clk,
  input  logic               test_mode,
  input  logic               load_seed,
  input  logic               load_product,
  input  logic               load_error,
  input  logic               load_recip,
  input  logic [MANT_W-1:0]  mantissa,
  output logic [RECIP_W-1:0] recip
);

  localparam int ENTRIES = 2 ** SEED_INDEX_W;
  localparam int ERROR_W = 10;
  localparam int PRODUCT_SHIFT = MANT_W - 1 + SEED_W - RECIP_W;
  localparam int PRODUCT_W = PRODUCT_SHIFT + ERROR_W;
  localparam int PRODUCT_ROWS = (SEED_W + 2) / 2 + 1;
  localparam int RECIP_FULL_W = RECIP_W + ERROR_W;
  localparam int RECIP_ROWS = (SEED_W + 2) / 2 + 3;

  // seed = round(2^(SEED_W + SEED_INDEX_W + 1) / (2^(SEED_INDEX_W + 1) + 2 index + 1)), the
  // reciprocal at the middle of each mantissa interval
  typedef logic [ENTRIES*SEED_W-1:0] seed_table_t;

  function automatic seed_table_t seed_table();
    seed_table_t table_out;
    for (int index = 0; index < ENTRIES; index++) begin
      longint divisor;
      divisor = 2 * ENTRIES + 2 * index + 1;
      table_out[index*SEED_W +: SEED_W] = SEED_W'((2 * (longint'(1) << (SEED_W + SEED_INDEX_W + 1)) + divisor) / (2 * divisor));
    end
    return table_out;
  endfunction

  localparam seed_table_t SEED = seed_table();

  // stage clocks
  logic seed_clk;
  logic product_clk;
  logic error_clk;
  logic recip_clk;

  rcg_clock_gate u_seed_gate (
    .clk       (clk),
    .enable    (load_seed),
    .test_mode (test_mode),
    .gclk      (seed_clk)
  );

  rcg_clock_gate u_product_gate (
    .clk       (clk),
    .enable    (load_product),
    .test_mode (test_mode),
    .gclk      (product_clk)
  );

  rcg_clock_gate u_error_gate (
    .clk       (clk),
    .enable    (load_error),
    .test_mode (test_mode),
    .gclk      (error_clk)
  );

  rcg_clock_gate u_recip_gate (
    .clk       (clk),
    .enable    (load_recip),
    .test_mode (test_mode),
    .gclk      (recip_clk)
  );

  // seed
  logic [SEED_W-1:0] seed;

  always_ff @(posedge seed_clk) begin
    seed <= SEED[mantissa[MANT_W-2 -: SEED_INDEX_W]*SEED_W +: SEED_W];
  end

  // m * seed, close to 1, kept only up to the ten bits that define the error
  logic [PRODUCT_ROWS-1:0][PRODUCT_W-1:0] product_rows;
  logic [PRODUCT_W-1:0]                   product_sum_next;
  logic [PRODUCT_W-1:0]                   product_carry_next;
  logic [PRODUCT_W-1:0]                   product_sum;
  logic [PRODUCT_W-1:0]                   product_carry;
  logic [PRODUCT_W-1:0]                   product;

  rcg_project_booth #(
    .A_W   (MANT_W + 1),
    .B_W   (SEED_W + 1),
    .WIDTH (PRODUCT_W)
  ) u_product_booth (
    .a    ({1'b0, mantissa}),
    .b    ({1'b0, seed}),
    .rows (product_rows)
  );

  rcg_project_tree #(
    .ROWS  (PRODUCT_ROWS),
    .WIDTH (PRODUCT_W)
  ) u_product_tree (
    .rows  (product_rows),
    .sum   (product_sum_next),
    .carry (product_carry_next)
  );

  always_ff @(posedge product_clk) begin
    product_sum <= product_sum_next;
    product_carry <= product_carry_next;
  end

  assign product = product_sum + product_carry;

  // The error e = 1 - m * seed is below 2^9 in magnitude for every mantissa, so its low ten bits
  // define it, and e = ~low + 1 never wraps. seed * e is formed as seed * ~low + seed.
  logic [ERROR_W:0]                          error_inverted;
  logic [RECIP_ROWS-1:0][RECIP_FULL_W-1:0]   recip_rows;
  logic [RECIP_FULL_W-1:0]                   recip_sum_next;
  logic [RECIP_FULL_W-1:0]                   recip_carry_next;
  logic [RECIP_FULL_W-1:0]                   recip_sum;
  logic [RECIP_FULL_W-1:0]                   recip_carry;
  logic [RECIP_FULL_W-1:0]                   recip_full;

  assign error_inverted = ~{product[PRODUCT_W-1], product[PRODUCT_W-1 -: ERROR_W]};

  rcg_project_booth #(
    .A_W   (ERROR_W + 1),
    .B_W   (SEED_W + 1),
    .WIDTH (RECIP_FULL_W)
  ) u_error_booth (
    .a    (error_inverted),
    .b    ({1'b0, seed}),
    .rows (recip_rows[RECIP_ROWS-3:0])
  );

  // r = seed + seed * e, with the seed placed at the weight of r
  assign recip_rows[RECIP_ROWS-2] = RECIP_FULL_W'(seed) << (RECIP_FULL_W - SEED_W);
  assign recip_rows[RECIP_ROWS-1] = RECIP_FULL_W'(seed);

  rcg_project_tree #(
    .ROWS  (RECIP_ROWS),
    .WIDTH (RECIP_FULL_W)
  ) u_error_tree (
    .rows  (recip_rows),
    .sum   (recip_sum_next),
    .carry (recip_carry_next)
  );

  always_ff @(posedge error_clk) begin
    recip_sum <= recip_sum_next;
    recip_carry <= recip_carry_next;
  end

  assign recip_full = recip_sum + recip_carry;

  always_ff @(posedge recip_clk) begin
    recip <= recip_full[RECIP_FULL_W-1 -: RECIP_W];
  end

endmodule
