// Global histories and shift totals of both threads, with the partitions' taps.
// A block shifts its thread's history in S3, a cycle after its end slot left
// the S2 loop, because 768 muxes per thread on the end slot would not fit the
// loop's budget. The S1 taps of that thread in the same cycle are read from the
// unshifted history, moved by the registered count. A flush moves the history
// back through a shared shifter in a+3 and shifts in its own bits in a+4.
module top_history
  import bpu_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       block_valid,
  input  logic                       block_thread,
  input  logic [2:0]                 block_count,
  input  logic                       block_last,
  input  logic                       restore_valid,
  input  logic                       restore_thread,
  input  logic [ShiftTotalWidth-1:0] restore_distance,
  input  logic [ShiftTotalWidth-1:0] restore_total,
  input  logic                       flush_shift_valid,
  input  logic                       flush_shift_thread,
  input  logic [2:0]                 flush_shift_count,
  input  logic                       flush_shift_last,
  input  logic                       s1_thread,
  output logic [4*Tables-1:0]        s1_taps,
  output logic [4*Tables-1:0]        fs_taps,
  output logic [ShiftTotalWidth-1:0] shift_total [Threads]
);

  logic [HistoryWidth-1:0] history [Threads];
  logic [HistoryWidth-1:0] restore_source;
  logic [HistoryWidth-1:0] restored;
  logic                    catch_up;
  logic [2:0]              tap_shift;

  // restore shifter
  assign restore_source = history[restore_thread];
  assign restored = restore_source >> restore_distance;

  // per-thread registers
  for (genvar thread = 0; thread < Threads; thread++) begin : g_thread
    logic                       own_block;
    logic                       own_flush;
    logic                       own_restore;
    logic [2:0]                 count;
    logic                       last;
    logic                       shifting;
    logic                       thread_clk;
    logic [HistoryWidth-1:0]    bits;
    logic [HistoryWidth-1:0]    shifted;
    logic [ShiftTotalWidth-1:0] total;

    assign own_block = block_valid && (block_thread == 1'(thread));
    assign own_flush = flush_shift_valid && (flush_shift_thread == 1'(thread));
    assign own_restore = restore_valid && (restore_thread == 1'(thread));
    assign count = own_flush ? flush_shift_count : block_count;
    assign last = own_flush ? flush_shift_last : block_last;
    assign shifting = (own_block || own_flush) && (count != 3'd0);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (shifting || own_restore || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (thread_clk)
    );

    // Only the last bit in can be a 1, so the bits between are zeros.
    always_comb begin
      case (count)
        3'd1: shifted = {bits[HistoryWidth-2:0], last};
        3'd2: shifted = {bits[HistoryWidth-3:0], 1'b0, last};
        3'd3: shifted = {bits[HistoryWidth-4:0], 2'b0, last};
        default: shifted = {bits[HistoryWidth-5:0], 3'b0, last};
      endcase
    end

    always_ff @(posedge thread_clk) begin
      if (!rst_n) begin
        bits <= '0;
        total <= '0;
      end else if (own_restore) begin
        bits <= restored;
        total <= restore_total;
      end else begin
        bits <= shifted;
        total <= total + ShiftTotalWidth'(count);
      end
    end

    assign history[thread] = bits;
    assign shift_total[thread] = total;
  end

  // taps
  function automatic logic tap_after(input logic [Slots:0] moved, input logic [2:0] shift);
    case (shift)
      3'd1: return moved[1];
      3'd2: return moved[2];
      3'd3: return moved[3];
      3'd4: return moved[4];
      default: return moved[0];
    endcase
  endfunction

  assign catch_up = block_valid && (block_thread == s1_thread);
  assign tap_shift = catch_up ? block_count : 3'd0;

  for (genvar table_number = 0; table_number < Tables; table_number++) begin : g_table
    for (genvar tap = 0; tap < 4; tap++) begin : g_tap
      localparam int Position = history_length(table_number) - 1 - tap;
      logic [Slots:0] moved;

      // Positions are at least 2 and only h[0] takes the block's last bit.
      for (genvar shift = 0; shift <= Slots; shift++) begin : g_shift
        if (Position >= shift) begin : g_old
          assign moved[shift] = history[s1_thread][Position-shift];
        end else begin : g_new
          assign moved[shift] = 1'b0;
        end
      end

      assign s1_taps[4*table_number+tap] = tap_after(moved, tap_shift);
      assign fs_taps[4*table_number+tap] = history[flush_shift_thread][Position];
    end
  end

endmodule
