// Scan shift through every chain of a placed or routed netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int MaxChains = 16;
  localparam real PeriodNs = 10.0;
  localparam int ExtraBits = 64;

  // Shift mode: both clocks at 10 ns, scan_en high throughout
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic scan_en = 1'b1;
  logic [MaxChains-1:0] scan_in = '0;
  wire [MaxChains-1:0] scan_out;

  always #(PeriodNs / 2) begin
    clk = ~clk;
    cfg_clk = ~cfg_clk;
  end

  `include "dut.svh"

  int chains;
  int length [MaxChains];
  int inversions [MaxChains];
  bit pattern [MaxChains][];
  logic observed [MaxChains][];

  // chain lengths and inversions, traced from the layout
  task automatic read_chains(input string path);
    int file;
    int index;
    int flops;
    int inverted;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open chain file %s", path);
    end
    chains = 0;
    while ($fscanf(file, "chain %d %d %d\n", index, flops, inverted) == 3) begin
      if (index != chains || index >= MaxChains || flops < 1) begin
        $fatal(1, "bad chain line %0d in %s", chains, path);
      end
      length[index] = flops;
      inversions[index] = inverted;
      chains++;
    end
    $fclose(file);
    if (chains == 0) begin
      $fatal(1, "no chain in %s", path);
    end
  endtask

  // A different pseudo-random stream for each chain, so that a chain of the
  // wrong length or a swapped pair of chains cannot match by chance.
  function automatic bit next_bit(inout logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state[0];
  endfunction

  initial begin
    string path;
    int cycles;
    int errors;
    int unknown;
    int checked;
    logic [31:0] state;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no +chains=FILE");
    end
    read_chains(path);

    cycles = 0;
    for (int c = 0; c < chains; c++) begin
      if (length[c] + ExtraBits > cycles) begin
        cycles = length[c] + ExtraBits;
      end
    end
    for (int c = 0; c < chains; c++) begin
      pattern[c] = new[cycles];
      observed[c] = new[cycles];
      state = 32'h9e37_79b9 ^ (c * 32'h0101_0101 + 1);
      for (int m = 0; m < cycles; m++) begin
        pattern[c][m] = next_bit(state);
      end
    end

    // Bit m goes in after the falling edge m and is taken at the next rising
    // edge. Each SDFH stage passes its input on inverted, from QN.
    for (int m = 0; m < cycles; m++) begin
      @(negedge clk);
      for (int c = 0; c < chains; c++) begin
        observed[c][m] = scan_out[c];
        scan_in[c] = pattern[c][m];
      end
    end

    errors = 0;
    for (int c = 0; c < chains; c++) begin
      unknown = 0;
      checked = 0;
      for (int m = length[c]; m < cycles; m++) begin
        logic expected;
        expected = pattern[c][m - length[c]] ^ inversions[c][0];
        checked++;
        if ($isunknown(observed[c][m])) begin
          unknown++;
        end
        if (observed[c][m] !== expected) begin
          if (errors < 10) begin
            $display("chain %0d: bit %0d out is %b, %b expected", c, m - length[c], observed[c][m], expected);
          end
          errors++;
        end
      end
      $display("chain %0d: %0d flops, %0d inversions, %0d bits checked, %0d unknown", c, length[c],
               inversions[c], checked, unknown);
    end

    if (errors != 0) begin
      $error("SCAN FAIL: %0d bits differ", errors);
    end else begin
      $display("SCAN PASS: %0d chains", chains);
    end
    $finish;
  end

endmodule
