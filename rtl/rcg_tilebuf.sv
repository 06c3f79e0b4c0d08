module rcg_tilebuf (
  input  logic              clk,
  input  logic              test_mode,
  input  logic              wr_en,
  input  logic              wr_buf,
  input  logic [1:0]        wr_bank,
  input  logic [7:0]        wr_addr,
  input  logic [127:0]      wr_data,
  input  logic              rd_en,
  input  logic              rd_buf,
  input  logic [3:0][7:0]   rd_addr,
  output logic [3:0][127:0] rd_data
);

  logic [127:0]       bank_wr_data [4];
  logic [127:0]       sram_rd_data [2][4];

  // read request through the SRAM input register and the SRAM
  logic read_sampled;
  logic read_buf_sampled;
  logic read_out;
  logic read_buf_out;

  always_ff @(posedge clk) begin
    read_sampled <= rd_en;
    read_buf_sampled <= rd_buf;
    read_out <= read_sampled;
    read_buf_out <= read_buf_sampled;
  end

  // write data and channel registers of each bank, common to both buffers
  for (genvar k = 0; k < 4; k++) begin : g_channel
    logic         write_enable;
    logic         write_clk;
    logic [127:0] write_data;
    logic         read_clk;
    logic [127:0] read_data;

    assign write_enable = wr_en & (wr_bank == 2'(k));

    rcg_clock_gate u_write_gate (
      .clk       (clk),
      .enable    (write_enable),
      .test_mode (test_mode),
      .gclk      (write_clk)
    );

    always_ff @(posedge write_clk) begin
      write_data <= wr_data;
    end

    assign bank_wr_data[k] = write_data;

    rcg_clock_gate u_read_gate (
      .clk       (clk),
      .enable    (read_out),
      .test_mode (test_mode),
      .gclk      (read_clk)
    );

    always_ff @(posedge read_clk) begin
      read_data <= read_buf_out ? sram_rd_data[1][k] : sram_rd_data[0][k];
    end

    assign rd_data[k] = read_data;
  end

  // SRAM input registers, selected by the owner of the buffer
  for (genvar b = 0; b < 2; b++) begin : g_buf
    for (genvar k = 0; k < 4; k++) begin : g_bank
      logic       write_select;
      logic       read_select;
      logic       sram_ce;
      logic       sram_we;
      logic [7:0] sram_addr;

      assign write_select = wr_en & (wr_buf == 1'(b)) & (wr_bank == 2'(k));
      assign read_select = rd_en & (rd_buf == 1'(b));

      always_ff @(posedge clk) begin
        sram_ce <= write_select | read_select;
        sram_we <= write_select;
        sram_addr <= write_select ? wr_addr : rd_addr[k];
      end

      rcg_sram_256x128 u_sram (
        .clk     (clk),
        .ce      (sram_ce),
        .we      (sram_we),
        .addr    (sram_addr),
        .wr_data (bank_wr_data[k]),
        .rd_data (sram_rd_data[b][k])
      );
    end
  end

endmodule
