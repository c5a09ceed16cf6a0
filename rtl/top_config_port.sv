// Register port crossing. The four-phase request is synchronised into clk, where
// the access is performed once with the address and data that the requester
// holds stable, and the acknowledge is synchronised back into cfg_clk. There it
// is masked by a copy of the core reset, so no access completes while the core
// is in reset, and registered once more, so that cfg_ack changes only at a
// cfg_clk edge, also when the core reset asserts. The read data come straight
// from the clk-domain holding register, which is loaded only before the
// acknowledge rises.
module top_config_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        core_rst_n,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [31:0] read_value,
  output logic        access,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata
);

  logic request_seen;
  logic done;
  logic read_clk;
  logic port_rst_n;
  logic core_running;
  logic acknowledge_rst_n;
  logic acknowledge_seen;
  logic acknowledge;

  // clk side
  sync_2ff u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (cfg_req),
    .sync_out (request_seen)
  );

  assign access = request_seen && !done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else if (access) begin
      done <= 1'b1;
    end else if (!request_seen) begin
      done <= 1'b0;
    end
  end

  // The holding register has no reset to take, so the core reset stays out
  // of this enable. Loaded in reset, it would change under an acknowledge
  // that the cfg_clk side has not yet dropped.
  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (access && !cfg_write),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  // no reset, so data under an acknowledge never change
  always_ff @(posedge read_clk) begin
    cfg_rdata <= read_value;
  end

  // cfg_clk side
  reset_sync u_port_reset (
    .clk         (cfg_clk),
    .async_rst_n (cfg_rst_n),
    .sync_rst_n  (port_rst_n)
  );

  reset_sync u_core_reset_copy (
    .clk         (cfg_clk),
    .async_rst_n (core_rst_n),
    .sync_rst_n  (core_running)
  );

  // The core-reset copy also clears the synchroniser, so an acknowledge
  // sampled before the core reset cannot appear once the mask releases.
  assign acknowledge_rst_n = port_rst_n && core_running;

  sync_2ff u_acknowledge_sync (
    .clk      (cfg_clk),
    .rst_n    (acknowledge_rst_n),
    .async_in (done),
    .sync_out (acknowledge_seen)
  );

  // The mask asserts at once, but only this register's D sees it, so cfg_ack
  // falls at the first cfg_clk edge after the core reset asserts and cannot
  // rise again until the reset has been released and a new access completes.
  always_ff @(posedge cfg_clk) begin
    acknowledge <= acknowledge_seen && core_running && port_rst_n;
  end

  assign cfg_ack = acknowledge;

endmodule
