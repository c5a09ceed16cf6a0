// S2 choice across partitions and the slot chain, and the S3 registers behind
// them. Each slot takes the direction of the highest partition that hits, else
// the base counter, and the block ends at the first valid slot predicted taken.
// This is the top's share of the S2 loop: the matches arrive late in the cycle
// and the end slot must leave for the partitions a few gates later.
module top_choice
  import bpu_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         tagged_enable,
  input  logic                         s2_live,
  input  logic [IdWidth-1:0]           s2_id,
  input  logic [Slots-1:0]             s2_slot_valid,
  input  logic [Slots*BaseWidth-1:0]   s2_base,
  input  logic [ShiftTotalWidth-1:0]   shift_total [Threads],
  input  logic [Slots-1:0]             match_hit [Partitions],
  input  logic [Slots-1:0]             match_dir [Partitions],
  output logic [Slots:0]               s2_end,
  output logic                         pred_valid,
  output logic [IdWidth-1:0]           pred_id,
  output logic [Slots-1:0]             pred_dir,
  output logic                         pred_taken,
  output logic [1:0]                   pred_slot,
  output logic [Slots-1:0]             s3_slot_valid,
  output logic [Slots*BaseWidth-1:0]   s3_base,
  output logic                         s3_tagged,
  output logic [ShiftTotalWidth-1:0]   s3_total,
  output logic [2:0]                   s3_count
);

  logic [Slots-1:0] base_taken;
  logic [Slots-1:0] tagged_taken;
  logic [Slots-1:0] taken;
  logic [Slots:0]   base_end;
  logic [Slots:0]   tagged_end;
  logic [Slots:0]   end_slot;
  logic [1:0]       taken_slot;
  logic             use_tagged;
  logic             use_base;
  logic             s3_clk;
  logic [Slots-1:0] shifted;

  function automatic logic [Slots:0] first_taken(input logic [Slots-1:0] taken_slots);
    logic [Slots:0] one_hot;

    one_hot = '0;
    one_hot[Slots] = 1'b1;
    for (int slot = Slots - 1; slot >= 0; slot--) begin
      if (taken_slots[slot]) begin
        one_hot = '0;
        one_hot[slot] = 1'b1;
      end
    end
    return one_hot;
  endfunction

  // choice: the highest partition that hits, else the base counter
  always_comb begin
    for (int slot = 0; slot < Slots; slot++) begin
      base_taken[slot] = s2_slot_valid[slot] && s2_base[BaseWidth*slot+1];
      tagged_taken[slot] = base_taken[slot];
      for (int part = 0; part < Partitions; part++) begin
        if (match_hit[part][slot]) begin
          tagged_taken[slot] = s2_slot_valid[slot] && match_dir[part][slot];
        end
      end
    end
  end

  // The chain runs on the tagged choice alone, and tagged_enable and the live
  // check, which are known early, only pick its result at the end.
  assign base_end = first_taken(base_taken);
  assign tagged_end = first_taken(tagged_taken);
  assign use_tagged = s2_live && tagged_enable;
  assign use_base = s2_live && !tagged_enable;
  assign s2_end = ({(Slots + 1){use_tagged}} & tagged_end) | ({(Slots + 1){use_base}} & base_end);

  assign taken = tagged_enable ? tagged_taken : base_taken;
  assign end_slot = tagged_enable ? tagged_end : base_end;

  always_comb begin
    taken_slot = '0;
    for (int slot = 0; slot < Slots; slot++) begin
      if (end_slot[slot]) begin
        taken_slot = 2'(slot);
      end
    end
  end

  // S3 registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pred_valid <= 1'b0;
    end else begin
      pred_valid <= s2_live;
    end
  end

  clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (s2_live || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    pred_id <= s2_id;
    pred_dir <= taken;
    pred_taken <= !end_slot[Slots];
    pred_slot <= taken_slot;
    s3_slot_valid <= s2_slot_valid;
    s3_base <= s2_base;
    s3_tagged <= tagged_enable;
    s3_total <= shift_total[s2_id[IdWidth-1]];
  end

  // bits the block shifts, up to and including the end slot
  always_comb begin
    s3_count = '0;
    for (int slot = 0; slot < Slots; slot++) begin
      shifted[slot] = s3_slot_valid[slot] && (!pred_taken || (2'(slot) <= pred_slot));
      s3_count = s3_count + 3'(shifted[slot]);
    end
  end

endmodule
