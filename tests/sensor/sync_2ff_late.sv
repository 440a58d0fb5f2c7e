module sync_2ff #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1_q;
  logic [WIDTH-1:0] stage2_q;
  logic [WIDTH-1:0] held_q = '0;
  int unsigned late = 0;
  int unsigned random_state = 1;

  // each instance draws from its own sequence, seeded by +seed and its path
  initial begin
    string path;
    int unsigned seed;
    seed = 1;
    path = $sformatf("%m");
    void'($value$plusargs("late_sync=%d", late));
    void'($value$plusargs("seed=%d", seed));
    random_state = seed * 32'h9E37_79B9;
    for (int i = 0; i < path.len(); i++) random_state = (random_state ^ path[i]) * 32'h0100_0193;
    if (random_state == 0) random_state = 1;
  end

  // a change that the first stage misses stands for a flop that resolves
  // late after metastability, and is always taken at the next edge
  always @(posedge clk) begin
    logic [WIDTH-1:0] miss;
    for (int i = 0; i < WIDTH; i++) begin
      random_state ^= random_state << 13;
      random_state ^= random_state >> 17;
      random_state ^= random_state << 5;
      miss[i] = late != 0 && d[i] != stage1_q[i] && !held_q[i] && random_state[0];
    end
    held_q <= miss;
    stage1_q <= (d & ~miss) | (stage1_q & miss);
    stage2_q <= stage1_q;
  end

  assign q = stage2_q;

endmodule
