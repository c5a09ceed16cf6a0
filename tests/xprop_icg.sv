// Clock gate cell for the four-state start of bpu_top
package xprop_pkg;
  bit checking;
  int unknown_enables;
  string first_unknown;
endpackage

// A four-state model of the kit's cell clocks every register behind an
// unknown enable, so a register whose gate leaves out the reset still takes
// its reset value. Here an unknown enable holds the clock low instead, and
// once the bench checks, each rising edge under an unknown enable is counted.
module ICGx1_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  logic enabled;

  always @(CLK or ENA or SE) begin
    if (CLK === 1'b0) begin
      enabled = ENA | SE;
    end
  end

  assign GCLK = CLK & (enabled === 1'b1);

  always @(posedge CLK) begin
    if (xprop_pkg::checking && $isunknown(enabled)) begin
      if (xprop_pkg::unknown_enables == 0) begin
        xprop_pkg::first_unknown = $sformatf("%m");
      end
      xprop_pkg::unknown_enables++;
    end
  end

endmodule
