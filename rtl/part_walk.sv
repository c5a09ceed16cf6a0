// Clearing walk over the table rows after reset
module part_walk
  import bpu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  output logic                  walking,
  output logic [IndexWidth-1:0] walk_row
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walking <= 1'b1;
      walk_row <= '0;
    end else if (walking) begin
      walking <= ~&walk_row;
      walk_row <= walk_row + 1'b1;
    end
  end

endmodule
