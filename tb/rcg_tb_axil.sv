`timescale 1ns/1ps

module rcg_tb_axil
  import rcg_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  output logic        awvalid,
  input  logic        awready,
  output logic [11:0] awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [11:0] araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  localparam int ABORTED = -1;

  typedef struct {
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
  } request_t;

  // set by the runs
  int ready_percent = 100;
  int skew_percent = 0;
  bit synchronous_reset = 1'b0;

  // requests in order, results by index
  request_t write_queue[$];
  request_t read_queue[$];
  int       writes_issued;
  int       writes_done;
  int       reads_issued;
  int       reads_done;
  int       write_resp[int];
  int       read_resp[int];
  logic [31:0] read_data[int];
  longint   write_accept[int];
  longint   data_accept[int];
  longint   read_accept[int];

  logic     write_active;
  logic     aw_done;
  logic     w_done;
  logic     read_active;
  request_t write_current;
  logic     b_pending;
  logic     r_pending;
  logic [1:0]  last_bresp;
  logic [1:0]  last_rresp;
  logic [31:0] last_rdata;

  // A master that resets at a clock edge, as the slave does, still offers its valids at the first edge of the
  // reset and drops them after it.
  logic sampled_rst_n;
  logic reset_n;

  always_ff @(posedge clk)
    sampled_rst_n <= rst_n;

  assign reset_n = synchronous_reset ? sampled_rst_n : rst_n;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      // the master is reset with the slave, so every request in flight or queued is abandoned
      while (writes_done < writes_issued) begin
        write_resp[writes_done] = ABORTED;
        writes_done++;
      end
      while (reads_done < reads_issued) begin
        read_resp[reads_done] = ABORTED;
        reads_done++;
      end
      write_queue.delete();
      read_queue.delete();
      awvalid <= 1'b0;
      wvalid <= 1'b0;
      bready <= 1'b0;
      arvalid <= 1'b0;
      rready <= 1'b0;
      write_active <= 1'b0;
      aw_done <= 1'b0;
      w_done <= 1'b0;
      read_active <= 1'b0;
      b_pending <= 1'b0;
      r_pending <= 1'b0;
    end else begin
      logic aw_now;
      logic w_now;

      // responses stay until taken
      if (b_pending && !(bvalid && bresp === last_bresp))
        fail("s_axil_bvalid fell or BRESP changed before BREADY");
      if (r_pending && !(rvalid && rresp === last_rresp && rdata === last_rdata))
        fail("s_axil_rvalid fell or the read data changed before RREADY");
      b_pending <= bvalid && !bready;
      r_pending <= rvalid && !rready;
      last_bresp <= bresp;
      last_rresp <= rresp;
      last_rdata <= rdata;
      if (bvalid && !write_active)
        fail("s_axil_bvalid with no write outstanding");
      if (rvalid && !read_active)
        fail("s_axil_rvalid with no read outstanding");

      // write channel
      aw_now = aw_done || (awvalid && awready);
      w_now = w_done || (wvalid && wready);
      if (awvalid && awready) begin
        awvalid <= 1'b0;
        aw_done <= 1'b1;
        write_accept[writes_done] = cycle;
      end
      if (wvalid && wready) begin
        wvalid <= 1'b0;
        w_done <= 1'b1;
        data_accept[writes_done] = cycle;
      end
      if (write_active && bvalid && !(aw_done && w_done))
        fail("s_axil_bvalid before both the address and the data were taken");
      if (write_active && bvalid && bready) begin
        write_resp[writes_done] = int'(bresp);
        if (bresp == RESP_OKAY)
          regs_write(write_current.address, write_current.data, write_current.strobe);
        writes_done++;
        write_active <= 1'b0;
        aw_done <= 1'b0;
        w_done <= 1'b0;
        bready <= 1'b0;
      end else if (write_active) begin
        bready <= aw_now && w_now && $urandom_range(99) < ready_percent;
        if (!wvalid && !w_now && $urandom_range(99) >= skew_percent)
          wvalid <= 1'b1;
      end
      if (!write_active && write_queue.size() > 0) begin
        write_current = write_queue.pop_front();
        write_active <= 1'b1;
        awvalid <= 1'b1;
        awaddr <= write_current.address;
        wvalid <= $urandom_range(99) >= skew_percent;
        wdata <= write_current.data;
        wstrb <= write_current.strobe;
      end

      // read channel
      if (arvalid && arready) begin
        arvalid <= 1'b0;
        read_accept[reads_done] = cycle;
      end
      if (read_active && rvalid && rready) begin
        read_resp[reads_done] = int'(rresp);
        read_data[reads_done] = rdata;
        reads_done++;
        read_active <= 1'b0;
        rready <= 1'b0;
      end else if (read_active) begin
        rready <= $urandom_range(99) < ready_percent;
      end
      if (!read_active && read_queue.size() > 0) begin
        request_t r;
        r = read_queue.pop_front();
        read_active <= 1'b1;
        arvalid <= 1'b1;
        araddr <= r.address;
      end
    end
  end

  task automatic write(input logic [11:0] address, input logic [31:0] data, output int resp,
                       input logic [3:0] strobe = 4'hF);
    request_t r;
    int index;
    r.address = address;
    r.data = data;
    r.strobe = strobe;
    index = writes_issued;
    writes_issued++;
    write_queue.push_back(r);

    // Wait on the counter, not on the comparison. Verilator makes every inlined wait expression a trigger
    // of its own, evaluated at every step, and those triggers took a third of the bench's time.
    while (writes_done <= index)
      @(writes_done);
    resp = write_resp[index];
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output int resp);
    request_t r;
    int index;
    r.address = address;
    r.data = '0;
    r.strobe = '0;
    index = reads_issued;
    reads_issued++;
    read_queue.push_back(r);
    while (reads_done <= index)
      @(reads_done);
    resp = read_resp[index];
    data = resp == ABORTED ? 32'h0 : read_data[index];
  endtask

endmodule
