// Best and second-best match and allocation candidate of one slot. The best
// match is the highest local table that hits, the second-best the next one
// below it. The allocation candidate is the lowest table above the best match
// (any table when nothing hits) with a way whose useful bit is clear, way 0
// first. Match hit and direction leave at once, the details a cycle later.
module part_match
  import bpu_pkg::*;
(
  input  logic                                             clk,

  input  logic [TablesPerPartition-1:0]                    hit,
  input  logic [TablesPerPartition-1:0]                    way,
  input  logic [TablesPerPartition-1:0][CounterWidth-1:0]  counter,
  input  logic [TablesPerPartition-1:0]                    useful,
  input  logic [TablesPerPartition-1:0]                    taken,
  input  logic [TablesPerPartition-1:0][Ways-1:0]          free,

  output logic                                             match_hit,
  output logic                                             match_dir,
  output logic [CandidateWidth-1:0]                        candidate,

  output logic                                             prov_hit,
  output logic [LocalTableWidth-1:0]                       prov_table,
  output logic                                             prov_way,
  output logic [CounterWidth-1:0]                          prov_ctr,
  output logic                                             prov_u,
  output logic                                             alt_hit,
  output logic                                             alt_dir
);

  localparam int T = TablesPerPartition;

  // hits in the tables above each table
  logic [T-1:0] hit_above;
  logic [T-1:0] two_hits_above;

  always_comb begin
    hit_above[T-1] = 1'b0;
    two_hits_above[T-1] = 1'b0;
    for (int j = T - 2; j >= 0; j--) begin
      hit_above[j] = hit_above[j+1] | hit[j+1];
      two_hits_above[j] = two_hits_above[j+1] | (hit_above[j+1] & hit[j+1]);
    end
  end

  logic [T-1:0] best;
  logic [T-1:0] second;
  logic [T-1:0] direction;

  for (genvar j = 0; j < T; j++) begin : g_table
    assign best[j] = hit[j] & ~hit_above[j];
    assign second[j] = hit[j] & hit_above[j] & ~two_hits_above[j];
    assign direction[j] = counter[j][CounterWidth-1];
  end

  // early outputs
  assign match_hit = |hit;
  assign match_dir = |(taken & ~hit_above);

  // provider details
  logic [LocalTableWidth-1:0] best_table;
  logic [CounterWidth-1:0]    best_counter;

  always_comb begin
    best_table = '0;
    best_counter = '0;
    for (int j = 0; j < T; j++) begin
      best_table = best_table | (LocalTableWidth'(j) & {LocalTableWidth{best[j]}});
      best_counter = best_counter | (counter[j] & {CounterWidth{best[j]}});
    end
  end

  always_ff @(posedge clk) begin
    prov_hit <= match_hit;
    prov_table <= best_table;
    prov_way <= |(best & way);
    prov_ctr <= best_counter;
    prov_u <= |(best & useful);
    alt_hit <= |second;
    alt_dir <= |(second & direction);
  end

  // allocation candidate
  logic [T-1:0]               eligible;
  logic [T-1:0]               lowest;
  logic [T-1:0]               candidate_way;
  logic [LocalTableWidth-1:0] lowest_table;

  for (genvar j = 0; j < T; j++) begin : g_candidate
    assign eligible[j] = ~hit[j] & ~hit_above[j] & (|free[j]);
    assign candidate_way[j] = ~free[j][0];
  end

  always_comb begin
    logic below;
    below = 1'b0;
    for (int j = 0; j < T; j++) begin
      lowest[j] = eligible[j] & ~below;
      below = below | eligible[j];
    end
  end

  always_comb begin
    lowest_table = '0;
    for (int j = 0; j < T; j++) begin
      lowest_table = lowest_table | (LocalTableWidth'(j) & {LocalTableWidth{lowest[j]}});
    end
  end

  assign candidate = {|eligible, lowest_table, |(lowest & candidate_way)};

endmodule
