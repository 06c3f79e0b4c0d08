module rcg_crop_port
  import rcg_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               desc_load,
  input  tuser_t             desc_user,
  input  logic               beat_valid,
  input  logic [63:0]        beat_data,
  output logic               taken,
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

  localparam int DEPTH = 8;

  logic               port_valid;
  logic [63:0]        port_data;
  logic               port_start;
  logic               port_last;
  tuser_t             port_user;
  logic               port_active;
  logic [8:0]         beat_index;
  tuser_t             pending_user;
  logic               pending_valid;
  logic [63:0]        fifo_data [DEPTH];
  logic [2:0]         write_pointer;
  logic [2:0]         read_pointer;
  logic [3:0]         fifo_count;
  logic               fifo_empty;
  logic               take;
  logic               load;
  logic               first;
  logic               bypass;
  logic               push;
  logic               pop;

  // port handshake, as the port shows it
  assign take = crop_tvalid & crop_tready;
  assign fifo_empty = fifo_count == 4'd0;
  assign load = (~port_valid | crop_tready) & (beat_valid | ~fifo_empty);
  assign bypass = beat_valid & fifo_empty & (~port_valid | crop_tready);
  assign push = beat_valid & ~bypass;
  assign pop = load & ~fifo_empty;
  assign first = beat_index == 9'd0;

  // output FIFO
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        entry_clk;
    logic [63:0] entry_data;

    rcg_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (push & (write_pointer == 3'(entry))),
      .test_mode (test_mode),
      .gclk      (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= beat_data;
    end

    assign fifo_data[entry] = entry_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      fifo_count <= fifo_count + 4'(push) - 4'(pop);
    end
  end

  // descriptor of the crop whose first beat has not reached the port
  logic pending_clk;

  rcg_clock_gate u_pending_gate (
    .clk       (clk),
    .enable    (desc_load),
    .test_mode (test_mode),
    .gclk      (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_user <= desc_user;
  end

  // port register
  logic data_clk;
  logic user_clk;

  rcg_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (load),
    .test_mode (test_mode),
    .gclk      (data_clk)
  );

  always_ff @(posedge data_clk) begin
    port_data <= fifo_empty ? beat_data : fifo_data[read_pointer];
  end

  rcg_clock_gate u_user_gate (
    .clk       (clk),
    .enable    (load & first),
    .test_mode (test_mode),
    .gclk      (user_clk)
  );

  always_ff @(posedge user_clk) begin
    port_user <= pending_user;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_start <= 1'b0;
      port_last <= 1'b0;
      beat_index <= '0;
    end else begin
      port_valid <= load | (port_valid & ~crop_tready);
      if (load) begin
        port_start <= first;
        port_last <= &beat_index;
        beat_index <= beat_index + 9'd1;
      end
    end
  end

  // crops held and events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      port_active <= 1'b0;
      taken <= 1'b0;
      ev_crop_done <= 1'b0;
      ev_read_error <= 1'b0;
    end else begin
      if (desc_load) begin
        pending_valid <= 1'b1;
      end else if (load & first) begin
        pending_valid <= 1'b0;
      end
      if (load & first) begin
        port_active <= 1'b1;
      end else if (take & port_last) begin
        port_active <= 1'b0;
      end
      taken <= take;
      ev_crop_done <= take & port_last;
      ev_read_error <= take & port_last & port_user.error;
    end
  end

  for (genvar camera = 0; camera < CAMERAS; camera++) begin : g_busy
    assign busy[camera] = (pending_valid & (pending_user.cam == 2'(camera))) | (port_active & (port_user.cam == 2'(camera)));
  end

  assign idle = ~pending_valid & ~port_active;

  // tvalid falls as soon as the reset is asserted
  assign crop_tvalid = port_valid & rst_n;
  assign crop_tdata = port_data;
  assign crop_tlast = port_last;
  assign crop_tuser = {port_user[TUSER_W-1:1], port_start};

endmodule
