// Checkpoint rows, registered in S2 and written in S3
module part_checkpoint
  import bpu_pkg::*;
#(
  parameter int UsedWidth = FoldWidth * TablesPerPartition + CandidateWidth * Slots
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    s2_valid,
  input  logic [Slots:0]          s2_end,
  input  logic [IdWidth-1:0]      s2_id,
  input  logic [UsedWidth-1:0]    s2_row,

  input  logic                    read_valid,
  input  logic [IdWidth-1:0]      read_id,
  output logic [UsedWidth-1:0]    read_row
);

  localparam int Banks = 2;
  localparam int BankWidth = 64;

  // S2 row register
  logic                 row_clk;
  logic                 s3_write;
  logic [IdWidth-1:0]   s3_id;
  logic [UsedWidth-1:0] s3_row;

  clock_gate u_gate_row (
    .clk         (clk),
    .enable      (~rst_n | s2_valid),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    s3_id <= s2_id;
    s3_row <= s2_row;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_write <= 1'b0;
    end else begin
      s3_write <= |s2_end;
    end
  end

  // unused row bits are written as zeros
  logic [Banks*BankWidth-1:0] write_row;
  logic [Banks*BankWidth-1:0] stored_row;

  assign write_row = {{(Banks*BankWidth-UsedWidth){1'b0}}, s3_row};
  assign read_row = stored_row[UsedWidth-1:0];

  for (genvar k = 0; k < Banks; k++) begin : g_bank
    sram_64x64 u_sram (
      .clk           (clk),
      .read_enable   (read_valid),
      .read_address  (read_id),
      .read_data     (stored_row[BankWidth*k +: BankWidth]),
      .write_enable  (s3_write),
      .write_address (s3_id),
      .write_data    (write_row[BankWidth*k +: BankWidth]),
      .write_mask    ({BankWidth{1'b1}})
    );
  end

endmodule
