module rcg_recip
  import rcg_pkg::*;
(
  input  logic               clk,
  input  logic               load_seed,
  input  logic               load_product,
  input  logic               load_error,
  input  logic               load_recip,
  input  logic [MANT_W-1:0]  mantissa,
  output logic [RECIP_W-1:0] recip
);

  localparam int ENTRIES = 2 ** SEED_INDEX_W;
  localparam int ERROR_W = 10;
  localparam int PRODUCT_W = MANT_W + SEED_W;
  localparam int PRODUCT_SHIFT = MANT_W - 1 + SEED_W - RECIP_W;

  // seed = round(2^(SEED_W + SEED_INDEX_W + 1) / (2^(SEED_INDEX_W + 1) + 2 index + 1)), the
  // reciprocal at the middle of each mantissa interval
  typedef logic [SEED_W-1:0] seed_table_t [ENTRIES];

  function automatic seed_table_t seed_table();
    seed_table_t table_out;
    for (int index = 0; index < ENTRIES; index++) begin
      longint divisor;
      divisor = 2 * ENTRIES + 2 * index + 1;
      table_out[index] = SEED_W'((2 * (longint'(1) << (SEED_W + SEED_INDEX_W + 1)) + divisor) / (2 * divisor));
    end
    return table_out;
  endfunction

  localparam seed_table_t SEED = seed_table();

  logic [SEED_W-1:0]           seed;
  logic [PRODUCT_W-1:0]        product;
  logic [ERROR_W-1:0]          product_low;
  logic [ERROR_W-1:0]          error_biased;
  logic [SEED_W+ERROR_W-1:0]   seed_error;
  logic signed [SEED_W+ERROR_W:0] correction_full;
  logic signed [ERROR_W:0]     correction;

  // seed
  always_ff @(posedge clk) begin
    if (load_seed) begin
      seed <= SEED[mantissa[MANT_W-2 -: SEED_INDEX_W]];
    end
  end

  // m * seed, close to 1
  assign product = mantissa * seed;

  always_ff @(posedge clk) begin
    if (load_product) begin
      product_low <= product[PRODUCT_SHIFT +: ERROR_W];
    end
  end

  // The error 1 - m * seed is below 2^9 in magnitude for every mantissa, so its low ten bits
  // define it. It is multiplied unsigned with a bias of 2^9 that the next stage takes off.
  assign error_biased = (ERROR_W'(0) - product_low) ^ ERROR_W'(1 << (ERROR_W - 1));

  always_ff @(posedge clk) begin
    if (load_error) begin
      seed_error <= seed * error_biased;
    end
  end

  // r = seed + seed * error
  assign correction_full = $signed({1'b0, seed_error}) - $signed({1'b0, seed, (ERROR_W - 1)'(0)});
  assign correction = correction_full[SEED_W+ERROR_W -: ERROR_W + 1];

  always_ff @(posedge clk) begin
    if (load_recip) begin
      recip <= {seed, (RECIP_W - SEED_W)'(0)} + RECIP_W'(correction);
    end
  end

endmodule
