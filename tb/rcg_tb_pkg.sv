`timescale 1ns/1ps

package rcg_tb_pkg;

  // global registers
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_CMD = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h010;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h014;
  localparam logic [11:0] REG_MERGE = 12'h018;
  localparam logic [11:0] REG_FETCH = 12'h01C;
  localparam logic [11:0] REG_COUNT = 12'h020;
  localparam logic [11:0] REG_CLASS = 12'h080;

  // counters, in register order from 0x020
  localparam int CNT_DET = 0;
  localparam int CNT_PAIR = 1;
  localparam int CNT_REJECT = 2;
  localparam int CNT_BOX = 3;
  localparam int CNT_FOLD = 4;
  localparam int CNT_CROP = 5;
  localparam int CNT_REGION_ERR = 6;
  localparam int CNT_READ_ERR = 7;

  // camera registers, offsets within the camera's block
  localparam int CAM_P = 'h00;
  localparam int CAM_IMG_SIZE = 'h30;
  localparam int CAM_FOCAL = 'h34;
  localparam int CAM_NEAR = 'h38;
  localparam int CAM_LEVELS = 'h3C;
  localparam int CAM_BASE_LO = 'h40;
  localparam int CAM_BASE_HI = 'h44;
  localparam int CAM_STRIDE = 'h48;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam int BEATS = 512;

  function automatic logic [11:0] cam_reg(int cam, int offset);
    return 12'((cam + 1) * 'h100 + offset);
  endfunction

  function automatic logic [11:0] level_reg(int cam, int offset, int level);
    return cam_reg(cam, offset + 16 * level);
  endfunction

  // core_clk cycle count, kept by the top
  longint cycle;

  // failures seen by any part of the bench
  int failures;

  function automatic void fail(string message);
    failures++;
    if (failures <= 20)
      $display("BENCH FAIL at %0t ns (cycle %0d): %s", $time, cycle, message);
  endfunction

  // register values as the block accepted them
  logic [31:0] regs_now [1024];
  logic [31:0] regs_old [1024];
  bit          regs_old_valid;

  function automatic logic [31:0] reset_value(int index);
    case (index)
      REG_MERGE >> 2: return 32'h80;
      REG_FETCH >> 2: return 32'd64;
      default:        return 32'h0;
    endcase
  endfunction

  function automatic void regs_reset(bit keep_old);
    if (keep_old) begin
      regs_old = regs_now;
      regs_old_valid = 1'b1;
    end
    for (int i = 0; i < 1024; i++)
      regs_now[i] = reset_value(i);
  endfunction

  function automatic void regs_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    for (int k = 0; k < 4; k++)
      if (strobe[k])
        regs_now[address[11:2]][8*k +: 8] = data[8*k +: 8];
  endfunction

  // camera geometry as the fetch and resample checks need it
  typedef struct {
    int      width;
    int      height;
    int      levels;
    longint  base [6];
    longint  stride [6];
  } geometry_t;

  function automatic geometry_t geometry(int cam, bit old);
    geometry_t g;
    logic [31:0] value;
    value = old ? regs_old[cam_reg(cam, CAM_IMG_SIZE) >> 2] : regs_now[cam_reg(cam, CAM_IMG_SIZE) >> 2];
    g.width = int'(value[12:0]);
    g.height = int'(value[28:16]);
    value = old ? regs_old[cam_reg(cam, CAM_LEVELS) >> 2] : regs_now[cam_reg(cam, CAM_LEVELS) >> 2];
    g.levels = int'(value[2:0]);
    for (int l = 0; l < 6; l++) begin
      logic [31:0] low;
      logic [31:0] high;
      logic [31:0] stride;
      low = old ? regs_old[level_reg(cam, CAM_BASE_LO, l) >> 2] : regs_now[level_reg(cam, CAM_BASE_LO, l) >> 2];
      high = old ? regs_old[level_reg(cam, CAM_BASE_HI, l) >> 2] : regs_now[level_reg(cam, CAM_BASE_HI, l) >> 2];
      stride = old ? regs_old[level_reg(cam, CAM_STRIDE, l) >> 2] : regs_now[level_reg(cam, CAM_STRIDE, l) >> 2];
      g.base[l] = longint'({high[7:0], low});
      g.stride[l] = longint'(stride[15:0]);
    end
    return g;
  endfunction

  function automatic int ceil_shift(int value, int shift);
    return (value + (1 << shift) - 1) >> shift;
  endfunction

  // memory contents, a function of the address alone
  function automatic logic [7:0] mem_byte(longint address);
    logic [63:0] product;
    product = 64'(address & 64'hFFFF_FFFF) * 64'h9E37_79B1;
    return product[31:24];
  endfunction

  function automatic logic [127:0] mem_word(longint address);
    logic [127:0] word;
    for (int k = 0; k < 16; k++)
      word[8*k +: 8] = mem_byte(address + k);
    return word;
  endfunction

  // crop descriptor on TUSER
  typedef struct {
    bit start;
    bit error;
    int cam;
    int level;
    int cls;
    int id;
    int box_x;
    int box_y;
    int box_w;
    int box_h;
  } tuser_t;

  function automatic tuser_t unpack_tuser(logic [72:0] user);
    tuser_t t;
    t.start = user[0];
    t.error = user[1];
    t.cam = int'(user[3:2]);
    t.level = int'(user[6:4]);
    t.cls = int'(user[10:7]);
    t.id = int'(user[22:11]);
    t.box_x = int'(user[34:23]);
    t.box_y = int'(user[46:35]);
    t.box_w = int'(user[59:47]);
    t.box_h = int'(user[72:60]);
    return t;
  endfunction

  function automatic string tuser_text(tuser_t t);
    return $sformatf("cam %0d id %0d cls %0d level %0d box %0d,%0d %0dx%0d error %0d",
                     t.cam, t.id, t.cls, t.level, t.box_x, t.box_y, t.box_w, t.box_h, t.error);
  endfunction

  // source region chosen from the final box
  typedef struct {
    int level;
    int sx;
    int sy;
    int sw;
    int sh;
  } region_t;

  function automatic region_t choose_region(int box_x, int box_y, int box_w, int box_h, geometry_t g);
    region_t r;
    r.level = 0;
    while (r.level < 5 && (ceil_shift(box_w, r.level) > 128 || ceil_shift(box_h, r.level) > 128))
      r.level++;
    r.sw = ceil_shift(box_w, r.level);
    r.sh = ceil_shift(box_h, r.level);
    r.sx = box_x >> r.level;
    if (r.sx > ceil_shift(g.width, r.level) - r.sw)
      r.sx = ceil_shift(g.width, r.level) - r.sw;
    r.sy = box_y >> r.level;
    if (r.sy > ceil_shift(g.height, r.level) - r.sh)
      r.sy = ceil_shift(g.height, r.level) - r.sh;
    return r;
  endfunction

  function automatic bit oversize(region_t r);
    return r.sw > 128 || r.sh > 128;
  endfunction

  function automatic longint row_address(region_t r, geometry_t g, int row);
    return g.base[r.level] + longint'(r.sy + row) * g.stride[r.level] + r.sx;
  endfunction

  // beats of the region as fetch must read them
  function automatic int region_beats(region_t r, geometry_t g);
    int beats;
    beats = 0;
    for (int row = 0; row < r.sh; row++) begin
      longint address;
      address = row_address(r, g, row);
      beats += (int'(address % 16) + r.sw + 15) / 16;
    end
    return beats;
  endfunction

  function automatic logic [7:0] source_pixel(region_t r, geometry_t g, int x, int y);
    return mem_byte(row_address(r, g, y) + x);
  endfunction

  // bilinear crop, packed into stream beats
  typedef logic [63:0] crop_beats_t [BEATS];

  function automatic void sample_axis(int index, int size, output int position, output int fraction);
    int n;
    n = (2 * index + 1) * size - 64;
    if (n < 0)
      n = 0;
    position = n >> 7;
    fraction = n % 128;
    if (position >= size - 1) begin
      position = size - 1;
      fraction = 0;
    end
  endfunction

  function automatic void expected_crop(region_t r, geometry_t g, output crop_beats_t beats);
    for (int i = 0; i < 64; i++) begin
      int yi;
      int fy;
      sample_axis(i, r.sh, yi, fy);
      for (int j = 0; j < 64; j++) begin
        int xi;
        int fx;
        int p00;
        int p01;
        int p10;
        int p11;
        int sum;
        sample_axis(j, r.sw, xi, fx);
        p00 = int'(source_pixel(r, g, xi, yi));
        p01 = fx != 0 ? int'(source_pixel(r, g, xi + 1, yi)) : 0;
        p10 = fy != 0 ? int'(source_pixel(r, g, xi, yi + 1)) : 0;
        p11 = fx != 0 && fy != 0 ? int'(source_pixel(r, g, xi + 1, yi + 1)) : 0;
        sum = p00 * (128 - fx) * (128 - fy) + p01 * fx * (128 - fy) + p10 * (128 - fx) * fy + p11 * fx * fy + 8192;
        beats[8 * i + j / 8][8 * (j % 8) +: 8] = 8'(sum >> 14);
      end
    end
  endfunction

  // beats that the memory answered with an error
  longint mem_error_words[$];

  // crops as the receiver took them
  typedef struct {
    logic [72:0] user;
    tuser_t      info;
    longint      first_valid;
    longint      start;
    longint      finish;
    crop_beats_t beats;
  } crop_t;

  crop_t crops[$];
  int    crops_cut;

  // crops that the bench's own stimulus must produce
  typedef struct {
    int cam;
    int id;
    int box_x;
    int box_y;
    int box_w;
    int box_h;
    bit may_be_lost;
  } expected_t;

  expected_t expected[$];

  function automatic void expect_crop(int cam, int id, int box_x, int box_y, int box_w, int box_h);
    expected_t e;
    e.cam = cam;
    e.id = id;
    e.box_x = box_x;
    e.box_y = box_y;
    e.box_w = box_w;
    e.box_h = box_h;
    e.may_be_lost = 1'b0;
    expected.push_back(e);
  endfunction

  // a reset made every crop still owed uncertain
  function automatic void expected_may_be_lost();
    foreach (expected[i])
      expected[i].may_be_lost = 1'b1;
  endfunction

  function automatic void match_expected(tuser_t t);
    foreach (expected[i]) begin
      if (expected[i].cam == t.cam && expected[i].id == t.id) begin
        if (expected[i].box_w > 0 &&
            (expected[i].box_x != t.box_x || expected[i].box_y != t.box_y ||
             expected[i].box_w != t.box_w || expected[i].box_h != t.box_h))
          fail($sformatf("crop box %0d,%0d %0dx%0d, expected %0d,%0d %0dx%0d (cam %0d id %0d)",
                         t.box_x, t.box_y, t.box_w, t.box_h, expected[i].box_x, expected[i].box_y,
                         expected[i].box_w, expected[i].box_h, t.cam, t.id));
        expected.delete(i);
        return;
      end
    end
    fail($sformatf("crop that no detection asked for, or a second copy: %s", tuser_text(t)));
  endfunction

  function automatic void check_all_delivered();
    foreach (expected[i])
      if (!expected[i].may_be_lost)
        fail($sformatf("crop never delivered: cam %0d id %0d", expected[i].cam, expected[i].id));
  endfunction

endpackage
