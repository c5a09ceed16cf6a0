// Base predictor access: the clearing walk after reset, the update writes and
// the S2 counter select. The walk writes one row of weakly not-taken counters
// per cycle, and a request whose S1 fell in the walk reads every counter as 01
// because its row may not have been written yet.
module top_base
  import bpu_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [63:0]                  read_data [Slots],
  input  logic [ColumnWidth-1:0]       s2_column,
  input  logic                         s2_walk,
  output logic [Slots*BaseWidth-1:0]   s2_base,
  input  logic [Slots-1:0]             update_write,
  input  logic [IndexWidth-1:0]        update_row,
  input  logic [ColumnWidth-1:0]       update_column,
  input  logic [Slots*BaseWidth-1:0]   update_counter,
  output logic [Slots-1:0]             write_enable,
  output logic [IndexWidth-1:0]        write_address,
  output logic [63:0]                  write_data [Slots],
  output logic [63:0]                  write_mask,
  output logic                         walk_active,
  output logic                         walk_last
);

  localparam logic [BaseWidth-1:0] WeakNotTaken = 2'b01;

  logic [IndexWidth-1:0] walk_row;
  logic [63:0]           column_mask;

  // clearing walk
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_active <= 1'b1;
      walk_row <= '0;
    end else if (walk_active) begin
      walk_active <= !walk_last;
      walk_row <= walk_row + 1'b1;
    end
  end

  assign walk_last = walk_active && (walk_row == IndexWidth'(Rows - 1));

  // write port, shared by the four macros
  always_comb begin
    for (int column = 0; column < 32; column++) begin
      column_mask[BaseWidth*column+:BaseWidth] = {BaseWidth{update_column == ColumnWidth'(column)}};
    end
  end

  assign write_address = walk_active ? walk_row : update_row;
  assign write_mask = walk_active ? '1 : column_mask;

  for (genvar slot = 0; slot < Slots; slot++) begin : g_slot
    logic [BaseWidth-1:0] value;

    assign value = walk_active ? WeakNotTaken : update_counter[BaseWidth*slot+:BaseWidth];
    assign write_enable[slot] = walk_active ? rst_n : update_write[slot];
    assign write_data[slot] = {32{value}};

    // S2 counter select
    assign s2_base[BaseWidth*slot+:BaseWidth] = s2_walk ? WeakNotTaken : read_data[slot][BaseWidth*s2_column+:BaseWidth];
  end

endmodule
