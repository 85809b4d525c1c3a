module vred_rst_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_port_n,
  output logic rst_sync_n
);

  logic [2:0] stage;

  // Assertion passes the synchronizer as well as release, because a handshake output cleared
  // between edges would reach a running neighbour's input logic in mid-cycle. The clock must
  // therefore run during reset.
  always_ff @(posedge clk) begin
    stage <= {stage[1:0], rst_n};
  end

  // scan drives the reset straight from the port
  // The bypass is gated by scan_mode on a kept net. Left to itself, synthesis folds the port into
  // the reset mux as a redundant term, and the port then reaches every flop when scan_mode is 0.
  (* keep *) logic scan_reset_n;

  assign scan_reset_n = scan_mode && rst_n;

  // The handshake outputs clear one edge before the logic behind them, so a transfer on that
  // edge is still taken and then dropped. Both leave reset together on stage 2.
  assign rst_port_n = scan_reset_n || (!scan_mode && stage[1] && stage[2]);
  assign rst_sync_n = scan_reset_n || (!scan_mode && stage[2]);

endmodule
