module rcg_regs_word #(
  parameter logic [31:0] MASK = '1,
  parameter logic [31:0] RESET = '0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        write,
  input  logic [3:0]  strobe,
  input  logic [31:0] data,
  output logic [31:0] q
);

  // one gate per byte lane, so a strobe needs no hold mux
  logic [3:0] gclk;

  for (genvar b = 0; b < 4; b++) begin : g_lane
    if (MASK[8*b +: 8] != 8'd0) begin : g_gate
      rcg_clock_gate u_gate (
        .clk       (clk),
        .enable    ((write & strobe[b]) | ~rst_n),
        .test_mode (test_mode),
        .gclk      (gclk[b])
      );
    end else begin : g_none
      assign gclk[b] = 1'b0;
    end
  end

  // defined bits only
  for (genvar i = 0; i < 32; i++) begin : g_bit
    if (MASK[i]) begin : g_stored
      logic stored;

      always_ff @(posedge gclk[i / 8]) begin
        if (!rst_n) begin
          stored <= RESET[i];
        end else begin
          stored <= data[i];
        end
      end

      assign q[i] = stored;
    end else begin : g_reserved
      assign q[i] = 1'b0;
    end
  end

endmodule
