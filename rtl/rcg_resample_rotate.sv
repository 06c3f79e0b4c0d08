module rcg_resample_rotate #(
  parameter int WINDOW = 16
) (
  input  logic [31:0][7:0]       ring,
  input  logic [4:0]             shift,
  output logic [WINDOW-1:0][7:0] window
);

  // 32-byte rotate, largest step first
  logic [5:0][31:0][7:0] stage;

  assign stage[5] = ring;

  for (genvar level = 4; level >= 0; level--) begin : g_level
    for (genvar k = 0; k < 32; k++) begin : g_byte
      assign stage[level][k] = shift[level] ? stage[level+1][(k + (1 << level)) % 32] : stage[level+1][k];
    end
  end

  assign window = stage[0][WINDOW-1:0];

endmodule
