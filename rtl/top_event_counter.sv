// 32-bit event counter of the register map, cleared by a write
module top_event_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic [2:0]  increment,
  output logic [31:0] count
);

  logic counter_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (clear || (increment != 3'd0) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (counter_clk)
  );

  // An event in the clearing cycle is counted after the clear.
  always_ff @(posedge counter_clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (clear) begin
      count <= 32'(increment);
    end else begin
      count <= count + 32'(increment);
    end
  end

endmodule
