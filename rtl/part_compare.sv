// Tag compare of both ways of one table, per slot
module part_compare
  import bpu_pkg::*;
(
  input  logic                                s2_lookup,
  input  logic [TagWidth-1:0]                 s2_tag_hash,
  input  logic [TagWidth-1:0]                 s2_tag_fold,
  input  logic [Slots*OffsetWidth-1:0]        s2_offset,
  input  logic [Ways-1:0][RowWidth-1:0]       lookup_data,

  output logic [Slots-1:0]                    hit,
  output logic [Slots-1:0]                    way,
  output logic [Slots-1:0][CounterWidth-1:0]  counter,
  output logic [Slots-1:0]                    useful,
  output logic [Slots-1:0]                    taken,
  output logic [Slots-1:0][Ways-1:0]          free
);

  for (genvar s = 0; s < Slots; s++) begin : g_slot
    logic [TagWidth-1:0]   tag;
    logic [Ways-1:0]       way_hit;
    logic [EntryWidth-1:0] entry [Ways];

    assign tag = s2_tag_hash ^ s2_tag_fold ^ {s2_offset[OffsetWidth*s +: OffsetWidth], (TagWidth-OffsetWidth)'(0)};

    for (genvar w = 0; w < Ways; w++) begin : g_way
      assign entry[w] = lookup_data[w][EntryWidth*s +: EntryWidth];
      assign way_hit[w] = s2_lookup & (entry[w][EntryWidth-1 -: TagWidth] == tag);
      assign free[s][w] = s2_lookup & ~entry[w][0];
    end

    // way 0 wins when both hit
    assign hit[s] = |way_hit;
    assign way[s] = ~way_hit[0];
    assign counter[s] = way_hit[0] ? entry[0][CounterWidth:1] : entry[1][CounterWidth:1];
    assign useful[s] = way_hit[0] ? entry[0][0] : entry[1][0];
    assign taken[s] = (way_hit[0] & entry[0][CounterWidth]) | (~way_hit[0] & way_hit[1] & entry[1][CounterWidth]);
  end

endmodule
