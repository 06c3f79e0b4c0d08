package rcg_pkg;

  // sizes
  localparam int CAMERAS = 4;
  localparam int CLASSES = 16;
  localparam int LEVELS = 6;
  localparam int COORD_W = 12;
  localparam int SIZE_W = 13;
  localparam int ADDR_W = 40;
  localparam int SRC_MAX = 128;
  localparam int CROP_SIDE = 64;
  localparam int CROP_BEATS = 512;

  // projection formats, fixed by the bit-exact model
  localparam int COEF_W = 32;
  localparam int COEF_UV_POINT = 14;
  localparam int COEF_DEPTH_POINT = 26;
  localparam int COEF_TOP = 27;
  localparam int COEF_LOW = 0;
  localparam int DET_FRAC = 7;
  localparam int SUM_W = 45;
  localparam int MANT_W = 17;
  localparam int SEED_INDEX_W = 8;
  localparam int SEED_W = 10;
  localparam int RECIP_W = 17;
  localparam int COORD_GUARD = 5;
  localparam int SIZE_GUARD = 5;

  // detection word, bit 0 is x[0]
  typedef struct packed {
    logic [11:0]        id;
    logic [3:0]         cls;
    logic signed [15:0] z;
    logic signed [15:0] y;
    logic signed [15:0] x;
  } det_t;

  typedef struct packed {
    logic [1:0] cam;
    det_t       det;
  } pair_t;

  // level-0 box, corners inclusive
  typedef struct packed {
    logic [1:0]         cam;
    logic [3:0]         cls;
    logic [11:0]        id;
    logic [COORD_W-1:0] x0;
    logic [COORD_W-1:0] y0;
    logic [COORD_W-1:0] x1;
    logic [COORD_W-1:0] y1;
  } box_t;

  // crop descriptor as carried on TUSER
  typedef struct packed {
    logic [SIZE_W-1:0]  box_h;
    logic [SIZE_W-1:0]  box_w;
    logic [COORD_W-1:0] box_y;
    logic [COORD_W-1:0] box_x;
    logic [11:0]        id;
    logic [3:0]         cls;
    logic [2:0]         level;
    logic [1:0]         cam;
    logic               error;
    logic               start;
  } tuser_t;

  localparam int TUSER_W = $bits(tuser_t);

  // crop request from merge eviction to fetch
  typedef struct packed {
    logic               oversize;
    logic [2:0]         level;
    logic [COORD_W-1:0] src_x;
    logic [COORD_W-1:0] src_y;
    logic [7:0]         src_w;
    logic [7:0]         src_h;
    tuser_t             user;
  } crop_req_t;

  // region handed from fetch to the resampler with a filled buffer
  typedef struct packed {
    logic [7:0] src_w;
    logic [7:0] src_h;
    tuser_t     user;
  } tile_t;

  // per-camera configuration
  typedef struct packed {
    logic [LEVELS-1:0][15:0]     stride;
    logic [LEVELS-1:0][ADDR_W-1:0] base;
    logic [2:0]                  levels;
    logic [15:0]                 near;
    logic [15:0]                 fy;
    logic [15:0]                 fx;
    logic [SIZE_W-1:0]           img_h;
    logic [SIZE_W-1:0]           img_w;
    logic [11:0][COEF_W-1:0]     p;
  } cam_cfg_t;

  typedef struct packed {
    logic [CLASSES-1:0][15:0] class_h;
    logic [CLASSES-1:0][15:0] class_w;
    logic [7:0]               fold_frac;
    logic [7:0]               age_limit;
    logic [9:0]               ar_lead;
    logic [CAMERAS-1:0]       enable;
  } core_cfg_t;

  // core events, one bit each, counted and made sticky in the core domain
  typedef struct packed {
    logic read_error;
    logic region_error;
    logic crop_done;
    logic fold;
    logic box;
    logic reject;
    logic pair;
    logic detection;
  } events_t;

endpackage
