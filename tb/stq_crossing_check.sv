// Request fields of the register slice's crossing, held from launch until the acknowledge returns
`timescale 1ns/1ps

package stq_crossing_pkg;
  int checkers = 0;
  longint requests = 0;
  longint errors = 0;
endpackage

module stq_crossing_check (
  input logic       aclk,
  input logic       axi_crossing_reset,
  input logic       request_toggle,
  input logic       ack_seen,
  input logic       cross_write,
  input logic [3:0] cross_index,
  input logic [3:0] cross_wdata,
  input logic       cross_wstrb
);

  logic [9:0] fields;
  logic [9:0] launched;
  logic       held = 1'b0;
  logic       level;
  logic       last_request = 1'b0;

  assign fields = {cross_write, cross_index, cross_wdata, cross_wstrb};

  initial stq_crossing_pkg::checkers++;

  // Every value is read as it stood before the edge. A request seen to toggle at this edge was
  // launched at the one before, so the fields read now are the launched ones. A change of the
  // request line while one is held is a withdrawal, which the reset of both halves follows.
  always @(posedge aclk) begin
    if (axi_crossing_reset) begin
      held = 1'b0;
    end else if (held) begin
      if (fields !== launched) begin
        stq_crossing_pkg::errors++;
        $error("crossing request fields changed from %h to %h at %.3f ns, before the acknowledge", launched, fields,
               $realtime);
      end
      if (request_toggle != level || ack_seen == level)
        held = 1'b0;
    end else if (request_toggle != last_request) begin
      held = 1'b1;
      level = request_toggle;
      launched = fields;
      stq_crossing_pkg::requests++;
    end
    last_request = request_toggle;
  end

endmodule

// Summary at the end of the run
module stq_crossing_report;
  final begin
    if (stq_crossing_pkg::checkers == 0)
      $display("CROSSING CHECK SKIPPED: the design has no stq_csr instance to bind to, as in a flat netlist");
    else if (stq_crossing_pkg::requests == 0)
      $error("crossing check bound to %0d instances saw no request", stq_crossing_pkg::checkers);
    else
      $display("crossing check: %0d requests, %0d changed before the acknowledge", stq_crossing_pkg::requests,
               stq_crossing_pkg::errors);
  end
endmodule

bind stq_csr stq_crossing_check u_crossing_check (
  .aclk               (aclk),
  .axi_crossing_reset (axi_crossing_reset),
  .request_toggle     (request_toggle),
  .ack_seen           (ack_seen),
  .cross_write        (cross_write),
  .cross_index        (cross_index),
  .cross_wdata        (cross_wdata),
  .cross_wstrb        (cross_wstrb)
);

bind stq_tb stq_crossing_report u_crossing_report ();
