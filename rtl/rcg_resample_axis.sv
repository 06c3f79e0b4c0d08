module rcg_resample_axis (
  input  logic signed [14:0] position,
  input  logic [6:0]         limit,
  output logic [6:0]         whole,
  output logic [6:0]         fraction
);

  logic [13:0] point;
  logic        clamp;

  // negative positions sample the first pixel
  assign point = position[14] ? '0 : position[13:0];

  assign clamp = point[13:7] >= limit;
  assign whole = clamp ? limit : point[13:7];
  assign fraction = clamp ? '0 : point[6:0];

endmodule
