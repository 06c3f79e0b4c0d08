module rcg_regs_core
  import rcg_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  events_t         events,
  input  logic            flush_request,
  input  logic            clear_request,
  input  logic [2:0]      status_clear,
  output logic            flush,
  output logic [7:0][31:0] count,
  output logic [2:0]      status
);

  // requests are cfg_clk levels two core cycles long
  logic       flush_seen;
  logic       clear_seen;
  logic [2:0] status_clear_seen;
  logic       clear_pulse;
  logic [2:0] status_clear_pulse;
  logic [2:0] status_set;

  assign clear_pulse = clear_request & ~clear_seen;
  assign status_clear_pulse = status_clear & ~status_clear_seen;
  assign status_set = {events.read_error, events.region_error, events.crop_done};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_seen <= 1'b0;
      clear_seen <= 1'b0;
      status_clear_seen <= '0;
      flush <= 1'b0;
    end else begin
      flush_seen <= flush_request;
      clear_seen <= clear_request;
      status_clear_seen <= status_clear;
      flush <= flush_request & ~flush_seen;
    end
  end

  // Events arrive from every unit across the die, so they and the clear are
  // registered here once before they reach the 256 counter bits.
  events_t events_q;
  logic    clear_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events_q <= '0;
      clear_q <= 1'b0;
    end else begin
      events_q <= events;
      clear_q <= clear_pulse;
    end
  end

  // event counters, a clear wins over an increment
  for (genvar i = 0; i < 8; i++) begin : g_counter
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count[i] <= '0;
      end else if (clear_q) begin
        count[i] <= '0;
      end else if (events_q[i]) begin
        count[i] <= count[i] + 32'd1;
      end
    end
  end

  // sticky status, an event wins over a clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status <= '0;
    end else begin
      status <= (status & ~status_clear_pulse) | status_set;
    end
  end

endmodule
