// Both ways of one tagged table and their shared write port
module part_table
  import bpu_pkg::*;
(
  input  logic                             clk,

  input  logic                             read_enable,
  input  logic [IndexWidth-1:0]            read_index,
  output logic [Ways-1:0][RowWidth-1:0]    read_data,

  input  logic                             walking,
  input  logic [IndexWidth-1:0]            walk_row,
  input  logic [IndexWidth-1:0]            write_index,
  input  logic [RowWidth-1:0]              write_entries,
  input  logic [Ways-1:0][Slots-1:0]       write_slots,
  input  logic                             write_age
);

  // The walk owns the port for its 128 cycles. The entries are zero then,
  // because the write stage is held at reset values until the first update.
  logic [IndexWidth-1:0] write_address;

  assign write_address = walking ? walk_row : write_index;

  for (genvar w = 0; w < Ways; w++) begin : g_way
    logic                write_enable;
    logic [RowWidth-1:0] write_mask;

    assign write_enable = walking | write_age | (|write_slots[w]);

    for (genvar s = 0; s < Slots; s++) begin : g_slot
      assign write_mask[EntryWidth*s+1 +: EntryWidth-1] = {(EntryWidth-1){walking | write_slots[w][s]}};
      assign write_mask[EntryWidth*s] = walking | write_age | write_slots[w][s];
    end

    sram_128x64 u_sram (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (read_index),
      .read_data     (read_data[w]),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_entries),
      .write_mask    (write_mask)
    );
  end

endmodule
