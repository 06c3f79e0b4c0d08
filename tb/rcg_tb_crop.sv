`timescale 1ns/1ps

module rcg_tb_crop
  import rcg_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tvalid,
  output logic        tready,
  input  logic [63:0] tdata,
  input  logic        tlast,
  input  logic [72:0] tuser
);

  // set by the runs
  int     ready_percent = 100;
  longint stall_after[$];
  int     stall_cycles = 1000;
  bit     score_expected;
  bit     allow_old_config;
  bit     hold;

  // seen by the runs
  longint beats_taken;
  longint stall_end;

  int          beat;
  crop_t       current;
  logic        pending;
  logic [63:0] last_data;
  logic        last_last;
  logic [72:0] last_user;
  int          stall_left;

  function automatic bit error_expected(region_t r, geometry_t g);
    foreach (mem_error_words[i]) begin
      for (int row = 0; row < r.sh; row++) begin
        longint first;
        first = row_address(r, g, row);
        if (mem_error_words[i] + 16 > first && mem_error_words[i] < first + r.sw)
          return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // what is wrong with a crop under one configuration, empty when nothing
  function automatic string crop_problem(ref crop_t crop, input bit old);
    tuser_t      t;
    geometry_t   g;
    region_t     r;
    crop_beats_t want;
    t = crop.info;
    g = geometry(t.cam, old);
    r = choose_region(t.box_x, t.box_y, t.box_w, t.box_h, g);
    if (r.level != t.level)
      return $sformatf("TUSER level %0d, the box needs level %0d: %s", t.level, r.level, tuser_text(t));
    if (oversize(r) || r.level >= g.levels)
      return $sformatf("oversize region delivered as a crop: %s", tuser_text(t));
    if (t.error != error_expected(r, g))
      return $sformatf("TUSER error %0d, but the memory answered %0s: %s", t.error,
                       t.error ? "OKAY on every beat of the region" : "an error in the region", tuser_text(t));
    if (t.error)
      return "";
    expected_crop(r, g, want);
    for (int i = 0; i < BEATS; i++)
      if (crop.beats[i] !== want[i])
        return $sformatf("crop pixels differ at beat %0d: %h, expected %h (region %0d,%0d %0dx%0d, %s)",
                         i, crop.beats[i], want[i], r.sx, r.sy, r.sw, r.sh, tuser_text(t));
    return "";
  endfunction

  function automatic void check_crop(ref crop_t crop);
    string problem;
    problem = crop_problem(crop, 1'b0);
    if (problem != "" && allow_old_config && regs_old_valid)
      if (crop_problem(crop, 1'b1) == "")
        problem = "";
    if (problem != "")
      fail(problem);
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tready <= 1'b0;
      pending <= 1'b0;
      stall_left <= 0;
      if (beat != 0)
        crops_cut++;
      beat <= 0;
    end else begin
      logic stall_now;
      stall_now = 1'b0;

      // AXI4-Stream stability
      if (pending && !(tvalid && tdata === last_data && tlast === last_last && tuser === last_user))
        fail("crop_tvalid fell or the beat changed before crop_tready");
      pending <= tvalid && !tready;
      last_data <= tdata;
      last_last <= tlast;
      last_user <= tuser;
      if (tvalid && beat == 0 && !pending)
        current.first_valid = cycle;

      if (tvalid && tready) begin
        tuser_t t;
        t = unpack_tuser(tuser);
        beats_taken++;
        if (beat == 0) begin
          if (!t.start)
            fail($sformatf("first beat of a crop without the start bit: %s", tuser_text(t)));
          current.user = tuser;
          current.info = t;
          current.start = cycle;
        end else begin
          if (t.start)
            fail($sformatf("start bit on beat %0d of a crop", beat));
          if (tuser[72:1] !== current.user[72:1])
            fail($sformatf("TUSER changed within a crop at beat %0d", beat));
        end
        if (tlast != (beat == BEATS - 1))
          fail($sformatf("TLAST %0d on beat %0d", tlast, beat));
        current.beats[beat] = tdata;
        if (beat == BEATS - 1) begin
          current.finish = cycle;
          check_crop(current);
          if (score_expected)
            match_expected(current.info);
          crops.push_back(current);
          beat <= 0;
        end else begin
          beat <= beat + 1;
        end
        if (stall_after.size() > 0 && beats_taken == stall_after[0]) begin
          void'(stall_after.pop_front());
          stall_now = 1'b1;
        end
      end

      // receiver readiness
      if (stall_now) begin
        tready <= 1'b0;
        stall_left <= stall_cycles - 1;
      end else if (stall_left > 0) begin
        tready <= 1'b0;
        stall_left <= stall_left - 1;
        if (stall_left == 1)
          stall_end = cycle + 1;
      end else begin
        tready <= !hold && $urandom_range(99) < ready_percent;
      end
    end
  end

endmodule
