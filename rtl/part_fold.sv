// Folded histories of one table for both threads. In S1 we take the thread's
// folds, apply up to four history shifts with the leaving bits from the taps,
// and register each of the five end-slot outcomes as its difference from the
// current folds. In S2 the end-slot one-hot picks one difference and XORs it
// onto the folds, so an all-zero one-hot keeps them without a keep term on the
// late path. Flush loads and flush shifts write the same registers.
module part_fold
  import bpu_pkg::*;
(
  input  logic [Threads-1:0]          fold_clk,
  input  logic                        s2_clk,
  input  logic [LengthWidth-1:0]      length,

  input  logic                        s1_thread,
  input  logic [Slots-1:0]            s1_slot_valid,
  input  logic [Slots-1:0]            s1_taps,
  output logic [IndexWidth-1:0]       s1_index_fold,

  input  logic                        s2_thread,
  input  logic [Threads-1:0]          s2_select,
  input  logic [Threads-1:0][Slots:0] end_select,
  output logic [FoldWidth-1:0]        s2_fold,

  input  logic [Threads-1:0]          load_select,
  input  logic [FoldWidth-1:0]        load_fold,

  input  logic [Threads-1:0]          shift_select,
  input  logic                        shift_thread,
  input  logic [2:0]                  shift_count,
  input  logic                        shift_last,
  input  logic [Slots-1:0]            shift_taps
);

  // new history bit lands at bit 0 of both folds
  localparam logic [FoldWidth-1:0] Entering = FoldWidth'(1) | (FoldWidth'(1) << IndexWidth);

  // rotate the index and tag folds left, each within its own width
  function automatic logic [FoldWidth-1:0] rotated(
    input logic [FoldWidth-1:0] fold,
    input int                   amount
  );
    logic [FoldWidth-1:0] result;
    result = fold;
    for (int i = 0; i < amount; i++) begin
      result[IndexWidth-1:0] = {result[IndexWidth-2:0], result[IndexWidth-1]};
      result[FoldWidth-1:IndexWidth] = {result[FoldWidth-2:IndexWidth], result[FoldWidth-1]};
    end
    return result;
  endfunction

  // Fold after a number of zero bits entered. The leaving bit of shift i
  // lands at the leaving position and rotates with the later shifts, so each
  // tap meets a fixed, rotated copy of the position.
  function automatic logic [FoldWidth-1:0] after_zeros(
    input logic [FoldWidth-1:0] fold,
    input logic [Slots-1:0]     taps,
    input logic [FoldWidth-1:0] position,
    input int                   count
  );
    logic [FoldWidth-1:0] result;
    result = rotated(fold, count);
    for (int i = 0; i < count; i++) begin
      result = result ^ (rotated(position, count - 1 - i) & {FoldWidth{taps[i]}});
    end
    return result;
  endfunction

  logic [FoldWidth-1:0] fold [Threads];
  logic [FoldWidth-1:0] fold_next [Threads];

  // leaving bit position, L mod W
  logic [LengthWidth-1:0] index_place;
  logic [LengthWidth-1:0] tag_place;
  logic [FoldWidth-1:0]   position;

  assign index_place = length % LengthWidth'(IndexWidth);
  assign tag_place = length % LengthWidth'(TagWidth);
  assign position[IndexWidth-1:0] = IndexWidth'(1) << index_place;
  assign position[FoldWidth-1:IndexWidth] = TagWidth'(1) << tag_place;

  // S1 changes of the thread's folds after zero to four shifts
  logic [FoldWidth-1:0] s1_fold;
  logic [FoldWidth-1:0] s1_change [Slots+1];

  assign s1_fold = fold[s1_thread];
  assign s1_index_fold = s1_fold[IndexWidth-1:0];

  always_comb begin
    s1_change[0] = '0;
    for (int k = 1; k <= Slots; k++) begin
      s1_change[k] = after_zeros(s1_fold, s1_taps, position, k) ^ s1_fold;
    end
  end

  // End slot e shifts a zero for each valid slot below it, then a one. With
  // no taken slot every valid slot shifts a zero.
  logic [Slots:0][Slots:0] zeros;
  logic [FoldWidth-1:0]    outcome [Slots+1];
  logic [FoldWidth-1:0]    difference [Slots+1];

  always_comb begin
    logic [Slots:0] count;
    count = (Slots+1)'(1);
    for (int e = 0; e <= Slots; e++) begin
      zeros[e] = count;
      if (e < Slots && s1_slot_valid[e]) begin
        count = count << 1;
      end
    end
  end

  always_comb begin
    for (int e = 0; e < Slots; e++) begin
      outcome[e] = '0;
      for (int k = 0; k < Slots; k++) begin
        outcome[e] = outcome[e] | (s1_change[k+1] & {FoldWidth{zeros[e][k]}});
      end
      outcome[e] = outcome[e] ^ Entering;
    end
    outcome[Slots] = '0;
    for (int k = 0; k <= Slots; k++) begin
      outcome[Slots] = outcome[Slots] | (s1_change[k] & {FoldWidth{zeros[Slots][k]}});
    end
  end

  always_ff @(posedge s2_clk) begin
    difference <= outcome;
  end

  assign s2_fold = fold[s2_thread];

  // flush shift, zeros then the last bit
  logic [FoldWidth-1:0] shift_start;
  logic [FoldWidth-1:0] shift_fold;

  assign shift_start = fold[shift_thread];

  always_comb begin
    case (shift_count)
      3'd1: shift_fold = after_zeros(shift_start, shift_taps, position, 1);
      3'd2: shift_fold = after_zeros(shift_start, shift_taps, position, 2);
      3'd3: shift_fold = after_zeros(shift_start, shift_taps, position, 3);
      default: shift_fold = after_zeros(shift_start, shift_taps, position, 4);
    endcase
    shift_fold = shift_fold ^ (Entering & {FoldWidth{shift_last}});
  end

  // Next folds per thread. The kept fold in S2 or the restored one after a
  // flush is ready early, and only the difference waits for the end slot.
  always_comb begin
    for (int t = 0; t < Threads; t++) begin
      logic [FoldWidth-1:0] early;
      logic [FoldWidth-1:0] chosen;
      early = (fold[t] & {FoldWidth{s2_select[t]}}) | (load_fold & {FoldWidth{load_select[t]}}) | (shift_fold & {FoldWidth{shift_select[t]}});
      chosen = '0;
      for (int e = 0; e <= Slots; e++) begin
        chosen = chosen | (difference[e] & {FoldWidth{end_select[t][e]}});
      end
      fold_next[t] = early ^ chosen;
    end
  end

  for (genvar t = 0; t < Threads; t++) begin : g_thread
    logic [FoldWidth-1:0] value;

    always_ff @(posedge fold_clk[t]) begin
      value <= fold_next[t];
    end

    assign fold[t] = value;
  end

endmodule
