module rcg_fetch_realign
  import rcg_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               crop_push,
  input  logic               crop_buf,
  input  logic [3:0]         crop_offset,
  input  logic [3:0]         crop_stride,
  input  tile_t              crop_tile,
  input  logic               crop_done,
  input  logic [10:0]        crop_beats,
  output logic               slot_free,
  input  logic               rel_valid,
  input  logic               rel_buf,
  output logic [1:0]         owned,
  input  logic               m_axi_rvalid,
  output logic               m_axi_rready,
  input  logic [127:0]       m_axi_rdata,
  input  logic [1:0]         m_axi_rresp,
  input  logic               m_axi_rlast,
  output logic               burst_done,
  output logic               wr_en,
  output logic               wr_buf,
  output logic [1:0]         wr_bank,
  output logic [7:0]         wr_addr,
  output logic [127:0]       wr_data,
  output logic               tile_valid,
  input  logic               tile_ready,
  output logic               tile_buf,
  output tile_t              tile,
  output logic [CAMERAS-1:0] busy
);

  typedef struct packed {
    logic        buffer;
    logic [3:0]  offset;
    logic [3:0]  stride;
    logic [3:0]  first_last;
    logic        first_tail;
    logic        single_row;
    logic        known;
    logic [10:0] beats;
    tile_t       tile;
  } crop_t;

  typedef struct packed {
    logic         buffer;
    logic [1:0]   bank;
    logic [7:0]   addr;
    logic [127:0] data;
  } word_t;

  crop_t [1:0]  crop;
  logic [1:0]   count;
  logic [1:0]   slot;
  logic         head_valid;
  logic         pop;

  logic         rready_q;
  logic         beat_valid_q;
  logic [127:0] beat_data_q;
  logic [1:0]   beat_resp_q;
  logic         beat_last_q;

  logic [6:0]   row;
  logic [3:0]   beat;
  logic [10:0]  processed;
  logic         error;
  logic [127:0] held;
  logic [1:0]   own;

  logic [3:0]   offset;
  logic [3:0]   last_beat;
  logic         row_tail;
  logic         row_aligned;
  logic         row_last;
  logic [3:0]   shift;

  logic         step;
  logic         beat_last;
  logic         beat_error;
  logic         load_push;
  logic         advance;
  logic         extra_next;
  logic [7:0]   push_width;
  logic [4:0]   push_sum;
  logic [3:0]   push_last;
  logic         push_tail;
  logic [3:0]   advance_offset;
  logic [7:0]   advance_width;
  logic [4:0]   advance_sum;
  logic [3:0]   advance_last;
  logic         advance_tail;
  logic         advance_row_last;
  logic [3:0]   next_offset;
  logic [3:0]   next_last;
  logic         next_tail;
  logic         next_row_last;
  logic [255:0] pair;
  logic [127:0] pair_shifted;
  logic         primary_valid;
  logic         extra_valid;
  logic         extra_buffer;
  logic [1:0]   extra_bank;
  logic [7:0]   extra_addr;
  word_t        primary;
  word_t        extra;
  word_t        skid;
  logic         skid_valid;
  word_t        write;

  logic [10:0]  left;
  logic         beyond;
  logic         last_possible;
  logic         head_owned;
  logic [1:0]   pending;
  logic         tile_valid_q;
  logic         tile_busy;

  // R port registers
  assign m_axi_rready = rready_q & rst_n;

  always_ff @(posedge clk) begin
    beat_data_q <= m_axi_rdata;
    beat_resp_q <= m_axi_rresp;
    beat_last_q <= m_axi_rlast;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid_q <= 1'b0;
    end else begin
      beat_valid_q <= m_axi_rvalid & m_axi_rready;
    end
  end

  assign burst_done = beat_valid_q & beat_last_q;

  // crops in flight, entry 0 is the one being written
  assign head_valid = count != 2'd0;
  assign slot_free = count != 2'd2;
  assign slot = count - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
    end else begin
      count <= slot + {1'b0, crop_push};
    end
  end

  // first-row figures of a new crop
  // last_beat is the row's beat count less one and a tail row ends in a word
  // that lies wholly in its last beat
  assign push_width = crop_tile.src_w - 8'd1;
  assign push_sum = {1'b0, crop_offset} + {1'b0, push_width[3:0]};
  assign push_last = {1'b0, push_width[6:4]} + {3'd0, push_sum[4]};
  assign push_tail = (crop_offset != 4'd0) & ~push_sum[4];

  always_ff @(posedge clk) begin
    if (crop_push && slot == 2'd0) begin
      crop[0].buffer <= crop_buf;
      crop[0].stride <= crop_stride;
      crop[0].tile <= crop_tile;
    end else if (pop) begin
      crop[0].buffer <= crop[1].buffer;
      crop[0].stride <= crop[1].stride;
      crop[0].tile <= crop[1].tile;
    end
  end

  always_ff @(posedge clk) begin
    if (crop_push && slot == 2'd1) begin
      crop[1].buffer <= crop_buf;
      crop[1].offset <= crop_offset;
      crop[1].stride <= crop_stride;
      crop[1].first_last <= push_last;
      crop[1].first_tail <= push_tail;
      crop[1].single_row <= crop_tile.src_h == 8'd1;
      crop[1].tile <= crop_tile;
    end
  end

  // beat total arrives when the last burst of the crop is queued
  always_ff @(posedge clk) begin
    if (crop_push && slot == 2'd0) begin
      crop[0].known <= 1'b0;
    end else if (crop_done && slot == 2'd1) begin
      crop[0].known <= 1'b1;
      crop[0].beats <= crop_beats;
    end else if (pop) begin
      crop[0].known <= crop[1].known;
      crop[0].beats <= crop[1].beats;
    end
  end

  always_ff @(posedge clk) begin
    if (crop_push && slot == 2'd1) begin
      crop[1].known <= 1'b0;
    end else if (crop_done && slot == 2'd2) begin
      crop[1].known <= 1'b1;
      crop[1].beats <= crop_beats;
    end
  end

  // realigner
  assign step = beat_valid_q & head_valid;
  assign beat_last = beat == last_beat;
  assign beat_error = beat_resp_q != 2'b00;
  assign pop = step & beat_last & row_last;
  assign advance = step & beat_last;
  assign load_push = crop_push & (slot == 2'd0);

  // figures of the row after this one
  assign advance_offset = offset + crop[0].stride;
  assign advance_width = crop[0].tile.src_w - 8'd1;
  assign advance_sum = {1'b0, advance_offset} + {1'b0, advance_width[3:0]};
  assign advance_last = {1'b0, advance_width[6:4]} + {3'd0, advance_sum[4]};
  assign advance_tail = (advance_offset != 4'd0) & ~advance_sum[4];
  assign advance_row_last = 8'(row) + 8'd2 == crop[0].tile.src_h;

  // every source is formed from flops, so the events only select one
  always_comb begin
    if (load_push) begin
      next_offset = crop_offset;
      next_last = push_last;
      next_tail = push_tail;
      next_row_last = crop_tile.src_h == 8'd1;
    end else if (pop) begin
      next_offset = crop[1].offset;
      next_last = crop[1].first_last;
      next_tail = crop[1].first_tail;
      next_row_last = crop[1].single_row;
    end else if (advance) begin
      next_offset = advance_offset;
      next_last = advance_last;
      next_tail = advance_tail;
      next_row_last = advance_row_last;
    end else begin
      next_offset = offset;
      next_last = last_beat;
      next_tail = row_tail;
      next_row_last = row_last;
    end
  end

  always_ff @(posedge clk) begin
    offset <= next_offset;
    last_beat <= next_last;
    row_tail <= next_tail;
    row_aligned <= next_offset == 4'd0;
    row_last <= next_row_last;
  end

  // the rotate amount has its own register to keep the select off the
  // 128-bit byte mux
  assign extra_next = step & row_tail & beat_last;

  always_ff @(posedge clk) begin
    shift <= extra_next ? offset : next_offset;
  end

  // a row's last word that lies wholly in its last beat is formed a cycle
  // later from the held beat, so one shifter serves both words
  assign primary_valid = step & (row_aligned | (beat != 4'd0));
  assign pair = {beat_data_q, held};
  assign pair_shifted = pair[{1'b0, shift, 3'd0} +: 128];

  assign primary.buffer = crop[0].buffer;
  assign primary.bank = row_aligned ? {row[0], beat[0]} : {row[0], ~beat[0]};
  assign primary.addr = row_aligned ? {row[6:1], beat[2:1]} : {row[6:1], 2'((beat - 4'd1) >> 1)};
  assign primary.data = row_aligned ? beat_data_q : pair_shifted;

  assign extra.buffer = extra_buffer;
  assign extra.bank = extra_bank;
  assign extra.addr = extra_addr;
  assign extra.data = pair_shifted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      extra_valid <= 1'b0;
    end else begin
      extra_valid <= extra_next;
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      held <= beat_data_q;
      extra_buffer <= crop[0].buffer;
      extra_bank <= {row[0], beat[0]};
      extra_addr <= {row[6:1], beat[2:1]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || pop) begin
      row <= 7'd0;
      beat <= 4'd0;
      processed <= 11'd0;
      error <= 1'b0;
    end else if (step) begin
      row <= beat_last ? row + 7'd1 : row;
      beat <= beat_last ? 4'd0 : beat + 4'd1;
      processed <= processed + 11'd1;
      error <= error | beat_error;
    end
  end

  // buffer writes, oldest first, with one word of skid
  always_comb begin
    if (skid_valid) begin
      write = skid;
    end else if (extra_valid) begin
      write = extra;
    end else begin
      write = primary;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_en <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      wr_en <= skid_valid | extra_valid | primary_valid;
      skid_valid <= (skid_valid & (extra_valid | primary_valid)) | (extra_valid & primary_valid);
    end
  end

  always_ff @(posedge clk) begin
    wr_buf <= write.buffer;
    wr_bank <= write.bank;
    wr_addr <= write.addr;
    wr_data <= write.data;
  end

  always_ff @(posedge clk) begin
    if (skid_valid && extra_valid) begin
      skid <= extra;
    end else if (primary_valid) begin
      skid <= primary;
    end
  end

  // ownership: from release to the crop's last beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      own <= 2'b11;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (pop && crop[0].buffer == 1'(b)) begin
          own[b] <= 1'b0;
        end else if (rel_valid && rel_buf == 1'(b)) begin
          own[b] <= 1'b1;
        end
      end
    end
  end

  assign owned = own;

  // ready for the beat after next
  // a beat may be arriving in this cycle unseen, so rready_q counts it when
  // high; near a crop's end rready falls, so the next crop's beats are checked
  // against their own buffer and the last beat waits for a free tile register
  assign left = crop[0].beats - processed - {10'd0, beat_valid_q};
  assign beyond = crop[0].known & (left <= {10'd0, rready_q});
  assign last_possible = crop[0].known & (left <= {9'd0, rready_q, ~rready_q});
  assign head_owned = own[crop[0].buffer] | (rel_valid & (rel_buf == crop[0].buffer));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rready_q <= 1'b0;
    end else begin
      rready_q <= head_valid & head_owned & ~beyond & ~(last_possible & tile_busy);
    end
  end

  // hand-over three cycles after the last beat, when its last word is written
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 2'b00;
      tile_valid_q <= 1'b0;
    end else begin
      pending <= {pending[0], pop};
      tile_valid_q <= pending[1] | (tile_valid_q & ~tile_ready);
    end
  end

  // the tile register follows the head crop until its hand-over starts
  // no crop can end while a tile is pending, so pop needs no part in the enable
  always_ff @(posedge clk) begin
    if (!tile_busy) begin
      tile_buf <= crop[0].buffer;
      tile.src_w <= crop[0].tile.src_w;
      tile.src_h <= crop[0].tile.src_h;
      tile.user <= crop[0].tile.user;
      tile.user.error <= error | beat_error;
    end
  end

  assign tile_valid = tile_valid_q;
  assign tile_busy = pending[0] | pending[1] | tile_valid_q;

  always_comb begin
    busy = '0;
    if (count != 2'd0) begin
      busy[crop[0].tile.user.cam] = 1'b1;
    end
    if (count == 2'd2) begin
      busy[crop[1].tile.user.cam] = 1'b1;
    end
    if (tile_busy) begin
      busy[tile.user.cam] = 1'b1;
    end
  end

endmodule
