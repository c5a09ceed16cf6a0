// Pending-write forwarding for one table. In S1 the read index is compared
// with the two writes still ahead of the read: the one at the macro pins, which
// lands at the same edge as the read and so is not in the read data, and the
// one in the first write stage, which lands at the end of S2. In S2 each slot
// entry that a pending write covers replaces the read data ahead of the tag
// compare, the newer write first. An aging write covers the useful bit only.
module part_forward
  import bpu_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          s2_clk,

  input  logic [IndexWidth-1:0]         s1_index,

  input  logic [IndexWidth-1:0]         w1_index,
  input  logic [Ways-1:0][Slots-1:0]    w1_slots,
  input  logic                          w1_age,

  input  logic [IndexWidth-1:0]         w2_index,
  input  logic [Ways-1:0][Slots-1:0]    w2_slots,
  input  logic                          w2_age,
  input  logic [RowWidth-1:0]           w2_entries,

  input  logic [Ways-1:0][RowWidth-1:0] read_data,
  output logic [Ways-1:0][RowWidth-1:0] lookup_data
);

  // S1 index compare
  logic newer_match;
  logic older_match;

  assign newer_match = s1_index == w1_index;
  assign older_match = s1_index == w2_index;

  logic [Ways-1:0][Slots-1:0] newer_slots;
  logic                       newer_age;
  logic [Ways-1:0][Slots-1:0] older_slots;
  logic                       older_age;

  always_ff @(posedge s2_clk) begin
    newer_slots <= w1_slots & {(Ways*Slots){newer_match}};
    newer_age <= w1_age & newer_match;
    older_slots <= w2_slots & {(Ways*Slots){older_match}};
    older_age <= w2_age & older_match;
  end

  // Keep the entries of the write that lands at the end of S1, because the
  // macro returns the old row for a read at the same edge.
  logic                older_clk;
  logic [RowWidth-1:0] older_entries;

  clock_gate u_gate_older (
    .clk         (clk),
    .enable      (~rst_n | w2_age | (|w2_slots)),
    .test_enable (scan_en),
    .gated_clk   (older_clk)
  );

  always_ff @(posedge older_clk) begin
    older_entries <= w2_entries;
  end

  // S2 entry replacement. The newer write has moved to the macro pins by now.
  for (genvar w = 0; w < Ways; w++) begin : g_way
    for (genvar s = 0; s < Slots; s++) begin : g_slot
      logic                  covered;
      logic [EntryWidth-1:1] pending;
      logic [EntryWidth-1:0] stored;
      logic                  useful_newer;
      logic                  useful_older;

      assign covered = newer_slots[w][s] | older_slots[w][s];
      assign pending = newer_slots[w][s] ? w2_entries[EntryWidth*s+1 +: EntryWidth-1] : older_entries[EntryWidth*s+1 +: EntryWidth-1];
      assign stored = read_data[w][EntryWidth*s +: EntryWidth];
      assign useful_newer = newer_slots[w][s] | newer_age;
      assign useful_older = older_slots[w][s] | older_age;

      assign lookup_data[w][EntryWidth*s+1 +: EntryWidth-1] = covered ? pending : stored[EntryWidth-1:1];
      assign lookup_data[w][EntryWidth*s] = useful_newer ? w2_entries[EntryWidth*s] : (useful_older ? older_entries[EntryWidth*s] : stored[0]);
    end
  end

endmodule
