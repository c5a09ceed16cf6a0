// Register map and event counters, in the clk domain
module top_config
  import bpu_pkg::*;
  import bpu_rev_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        access,
  input  logic        cfg_write,
  input  logic [5:0]  word,
  input  logic [15:0] write_data,
  output logic [31:0] read_value,
  input  logic        pred_event,
  input  logic        update_event,
  input  logic        mispredict_event,
  input  logic        flush_event,
  input  logic [2:0]  alloc_count,
  input  logic        alternation_event,
  input  logic        restore_event,
  input  logic        walk_done,
  output logic        tagged_enable,
  output logic        update_enable,
  output logic        age_enable,
  output logic [15:0] age_period
);

  localparam int Counters = 5;

  localparam logic [5:0] CtrlWord = 6'h00;
  localparam logic [5:0] AgePeriodWord = 6'h01;
  localparam logic [5:0] StatusWord = 6'h02;
  localparam logic [5:0] PredCountWord = 6'h03;
  localparam logic [5:0] UpdateCountWord = 6'h04;
  localparam logic [5:0] MispredictCountWord = 6'h05;
  localparam logic [5:0] FlushCountWord = 6'h06;
  localparam logic [5:0] AllocCountWord = 6'h07;
  localparam logic [5:0] RevisionWord = 6'h08;

  logic        write;
  logic        settings_clk;
  logic [2:0]  control;
  logic        alternation;
  logic        restore;
  logic [2:0]  increment [Counters];
  logic [31:0] count [Counters];

  assign write = access && cfg_write;

  // CTRL and AGE_PERIOD
  clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    if (!rst_n) begin
      control <= 3'b011;
      age_period <= '0;
    end else if (word == CtrlWord) begin
      control <= write_data[2:0];
    end else if (word == AgePeriodWord) begin
      age_period <= write_data[15:0];
    end
  end

  assign tagged_enable = control[0];
  assign update_enable = control[1];
  assign age_enable = control[2];

  // STATUS, sticky with write-one-to-clear; a new event wins over the clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alternation <= 1'b0;
      restore <= 1'b0;
    end else begin
      alternation <= alternation_event || (alternation && !(write && (word == StatusWord) && write_data[0]));
      restore <= restore_event || (restore && !(write && (word == StatusWord) && write_data[1]));
    end
  end

  // counters
  assign increment[0] = 3'(pred_event);
  assign increment[1] = 3'(update_event);
  assign increment[2] = 3'(mispredict_event);
  assign increment[3] = 3'(flush_event);
  assign increment[4] = alloc_count;

  for (genvar index = 0; index < Counters; index++) begin : g_counter
    top_event_counter u_counter (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .clear     (write && (word == PredCountWord + 6'(index))),
      .increment (increment[index]),
      .count     (count[index])
    );
  end

  // read data
  always_comb begin
    case (word)
      CtrlWord: read_value = {29'b0, control};
      AgePeriodWord: read_value = {16'b0, age_period};
      StatusWord: read_value = {29'b0, walk_done, restore, alternation};
      PredCountWord: read_value = count[0];
      UpdateCountWord: read_value = count[1];
      MispredictCountWord: read_value = count[2];
      FlushCountWord: read_value = count[3];
      AllocCountWord: read_value = count[4];
      RevisionWord: read_value = {20'b0, 4'(TablesPerPartition), 8'(Revision)};
      default: read_value = '0;
    endcase
  end

endmodule
