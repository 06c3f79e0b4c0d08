`timescale 1ns/1ps

module rcg_tb_mem
  import rcg_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         arvalid,
  output logic         arready,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  output logic         rvalid,
  input  logic         rready,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast
);

  // set by the runs
  int     latency = 20;
  int     arready_percent = 100;
  int     rvalid_percent = 100;
  longint error_addresses[$];

  // seen by the runs
  longint beat_cycles[$];
  int     max_outstanding;
  int     held_beats;
  int     max_waiting;
  int     page_ends;

  typedef struct {
    longint address;
    int     length;
    longint due;
  } burst_t;

  burst_t bursts[$];
  int     beat_index;
  logic   ar_pending;
  logic [39:0] ar_last_address;
  logic [7:0]  ar_last_length;

  function automatic bit inside_image(longint first, longint last);
    for (int old = 0; old < 2; old++) begin
      if (old == 1 && !regs_old_valid)
        continue;
      for (int cam = 0; cam < 4; cam++) begin
        geometry_t g;
        g = geometry(cam, old[0]);
        for (int l = 0; l < g.levels && l < 6; l++) begin
          longint low;
          longint high;
          low = g.base[l] & ~longint'(15);
          high = g.base[l] + g.stride[l] * (ceil_shift(g.height, l) - 1) + ceil_shift(g.width, l);
          if (first >= low && last < high + 16)
            return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  function automatic void check_request(logic [39:0] address, logic [7:0] length);
    longint first;
    longint last;
    first = longint'(address);
    last = first + 16 * (longint'(length) + 1) - 1;
    if (address[3:0] != 4'h0)
      fail($sformatf("ARADDR %h not 16-byte aligned", address));
    if (length > 8)
      fail($sformatf("ARLEN %0d over 8", length));
    if ((first >> 12) != (last >> 12))
      fail($sformatf("burst at %h of %0d beats crosses a 4 KB boundary", address, length + 1));
    if ((last + 1) % 4096 == 0)
      page_ends++;
    if (!inside_image(first, last))
      fail($sformatf("burst at %h of %0d beats reads outside every configured image", address, length + 1));
  endfunction

  function automatic bit take_error(longint address);
    foreach (error_addresses[i]) begin
      if (error_addresses[i] == address) begin
        error_addresses.delete(i);
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arready <= 1'b0;
      ar_pending <= 1'b0;
      rvalid <= 1'b0;
      rlast <= 1'b0;
      rresp <= RESP_OKAY;
      rdata <= '0;
      bursts.delete();
      beat_index <= 0;
    end else begin
      int index;

      // AR channel
      if (ar_pending && !(arvalid && araddr == ar_last_address && arlen == ar_last_length))
        fail("ARVALID fell or AR payload changed before ARREADY");
      ar_pending <= arvalid && !arready;
      ar_last_address <= araddr;
      ar_last_length <= arlen;
      if (arvalid && arready) begin
        burst_t b;
        check_request(araddr, arlen);
        b.address = longint'(araddr);
        b.length = int'(arlen) + 1;
        b.due = cycle + longint'(latency) - 1;
        bursts.push_back(b);
        if (bursts.size() > max_outstanding)
          max_outstanding = bursts.size();
        if (bursts.size() > 32)
          fail($sformatf("%0d bursts outstanding, over 32", bursts.size()));
      end
      arready <= $urandom_range(99) < arready_percent;

      // R channel, a beat is held until taken
      index = beat_index;
      if (rvalid && rready) begin
        beat_cycles.push_back(cycle);
        index = beat_index + 1;
        if (rlast) begin
          void'(bursts.pop_front());
          index = 0;
        end
      end
      if (rvalid && !rready)
        held_beats++;

      // beats the interconnect would hold, those of due bursts less the ones taken
      begin
        int waiting;
        waiting = -index;
        foreach (bursts[i])
          if (bursts[i].due <= cycle)
            waiting += bursts[i].length;
        if (waiting > max_waiting)
          max_waiting = waiting;
      end
      if (!rvalid || rready) begin
        beat_index <= index;
        rvalid <= 1'b0;
        if (bursts.size() > 0 && bursts[0].due <= cycle && $urandom_range(99) < rvalid_percent) begin
          longint address;
          address = bursts[0].address + 16 * index;
          rvalid <= 1'b1;
          rdata <= mem_word(address);
          rlast <= index == bursts[0].length - 1;
          if (take_error(address)) begin
            rresp <= RESP_SLVERR;
            mem_error_words.push_back(address);
          end else begin
            rresp <= RESP_OKAY;
          end
        end
      end
    end
  end

endmodule
