// Flush pipeline. The flush is accepted in a and reads the metadata and
// checkpoint rows in a+1; in a+2 the top registers how far the history moves
// back and how many bits the flush shifts in, the history is restored in a+3
// and the flush's own bits enter in a+4. fl_ready stays low until a+5.
module top_flush
  import bpu_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       fl_valid,
  output logic                       fl_ready,
  input  logic [IdWidth-1:0]         fl_id,
  input  logic [1:0]                 fl_slot,
  input  logic                       fl_taken,
  output logic                       flush_accept,
  input  logic                       walk_active,
  input  logic                       walk_last,
  input  logic [ShiftTotalWidth-1:0] block_total,
  input  logic [Slots-1:0]           block_slot_valid,
  input  logic [ShiftTotalWidth-1:0] shift_total [Threads],
  output logic                       restore_busy,
  output logic                       restore_valid,
  output logic                       restore_thread,
  output logic [ShiftTotalWidth-1:0] restore_distance,
  output logic [ShiftTotalWidth-1:0] restore_total,
  output logic                       fs_valid,
  output logic                       fs_thread,
  output logic [2:0]                 fs_count,
  output logic                       fs_last
);

  logic       read_stage;
  logic       load_stage;
  logic [1:0] slot;
  logic [2:0] count;

  assign flush_accept = fl_valid && fl_ready;

  // stages a+1 to a+4
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_stage <= 1'b0;
      load_stage <= 1'b0;
      restore_valid <= 1'b0;
      fs_valid <= 1'b0;
    end else begin
      read_stage <= flush_accept;
      load_stage <= read_stage;
      restore_valid <= load_stage;
      fs_valid <= restore_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (flush_accept) begin
      restore_thread <= fl_id[IdWidth-1];
      slot <= fl_slot;
      fs_last <= fl_taken;
    end
  end

  assign fs_thread = restore_thread;
  assign restore_busy = read_stage || load_stage || restore_valid;

  // valid slots below the flushed one, plus the flushed slot itself
  always_comb begin
    count = 3'd1;
    for (int lower = 0; lower < Slots; lower++) begin
      count = count + 3'(block_slot_valid[lower] && (lower < int'(slot)));
    end
  end

  always_ff @(posedge clk) begin
    if (load_stage) begin
      restore_distance <= shift_total[restore_thread] - block_total;
      restore_total <= block_total;
      fs_count <= count;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fl_ready <= 1'b0;
    end else begin
      fl_ready <= !(walk_active && !walk_last) && !flush_accept && !restore_busy;
    end
  end

endmodule
