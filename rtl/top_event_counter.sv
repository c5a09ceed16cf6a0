// 32-bit event counter of the register map, cleared by a write
module top_event_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic [2:0]  increment,
  output logic [31:0] count
);

  logic        counter_clk;
  logic [31:0] next_count;

  // The events come late from the ports, so every sum is formed ahead and
  // the increment only selects one.
  always_comb begin
    case (increment)
      3'd0: next_count = count;
      3'd1: next_count = count + 32'd1;
      3'd2: next_count = count + 32'd2;
      3'd3: next_count = count + 32'd3;
      default: next_count = count + 32'd4;
    endcase
  end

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
      count <= next_count;
    end
  end

endmodule
