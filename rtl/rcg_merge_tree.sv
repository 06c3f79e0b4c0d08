module rcg_merge_tree #(
  parameter int ROWS  = 3,
  parameter int WIDTH = 8
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  function automatic int remaining(input int count);
    return count / 3 * 2 + count % 3;
  endfunction

  function automatic int depth(input int count);
    int stages;
    stages = 0;
    while (count > 2) begin
      count = remaining(count);
      stages++;
    end
    return stages;
  endfunction

  function automatic int rows_at(input int stage);
    int count;
    count = ROWS;
    for (int s = 0; s < stage; s++) begin
      count = remaining(count);
    end
    return count;
  endfunction

  localparam int STAGES = depth(ROWS);

  logic [WIDTH-1:0] tree [STAGES+1][ROWS];

  for (genvar r = 0; r < ROWS; r++) begin : g_input
    assign tree[0][r] = rows[r];
  end

  // rows taken three at a time and the rest passed down
  // a carry shifted out of the top bit is dropped, which is exact because every
  // caller's total fits in WIDTH bits
  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    localparam int COUNT = rows_at(s);
    localparam int GROUPS = COUNT / 3;

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;

      assign a = tree[s][3*g];
      assign b = tree[s][3*g+1];
      assign c = tree[s][3*g+2];
      assign tree[s+1][2*g] = a ^ b ^ c;
      assign tree[s+1][2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    for (genvar r = 3 * GROUPS; r < COUNT; r++) begin : g_pass
      assign tree[s+1][r-GROUPS] = tree[s][r];
    end
  end

  assign sum = tree[STAGES][0];
  assign carry = tree[STAGES][1];

endmodule
