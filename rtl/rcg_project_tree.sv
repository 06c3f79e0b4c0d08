module rcg_project_tree #(
  parameter int ROWS = 3,
  parameter int WIDTH = 8
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  // rows left after a number of levels of 3:2 compressors
  function automatic int remaining(int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (remaining(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  logic [WIDTH-1:0] word [ROWS];

  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      word[row] = rows[row];
    end

    for (int level = 0; level < LEVELS; level++) begin
      for (int group = 0; group < remaining(level) / 3; group++) begin
        logic [WIDTH-1:0] first;
        logic [WIDTH-1:0] second;
        logic [WIDTH-1:0] third;
        first = word[3*group];
        second = word[3*group+1];
        third = word[3*group+2];
        word[2*group] = first ^ second ^ third;
        word[2*group+1] = ((first & second) | (first & third) | (second & third)) << 1;
      end
      for (int row = 3 * (remaining(level) / 3); row < remaining(level); row++) begin
        word[row-remaining(level)/3] = word[row];
      end
    end

    sum = word[0];
    carry = word[1];
  end

endmodule
