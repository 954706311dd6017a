// Copies of each reset in the other clock's half of the register slice, which may change only at a
// rising edge of that half's clock
`timescale 1ns/1ps

package stq_reset_copy_pkg;
  int checkers = 0;
  longint changes = 0;
  longint errors = 0;
  bit scan_mode = 0;
endpackage

module stq_reset_copy_check (
  input logic clk,
  input logic aclk,
  input logic core_reset_axi,
  input logic axi_reset_core
);

  realtime clk_edge = -1.0;
  realtime aclk_edge = -1.0;

  initial stq_reset_copy_pkg::checkers++;

  always @(posedge clk)
    clk_edge = $realtime;

  always @(posedge aclk)
    aclk_edge = $realtime;

  // A copy that a flop drives changes after the edge's own processes have run, so at an edge the
  // time is already recorded. scan_mode takes the ports straight to the logic and is left out.
  function automatic void check(string copy, string clock, realtime edge_at);
    if (edge_at < 0.0 || stq_reset_copy_pkg::scan_mode)
      return;
    stq_reset_copy_pkg::changes++;
    if ($realtime != edge_at) begin
      stq_reset_copy_pkg::errors++;
      $error("%s changed at %.3f ns, %.3f ns after the last rising edge of %s", copy, $realtime,
             $realtime - edge_at, clock);
    end
  endfunction

  always @(core_reset_axi)
    check("core_reset_axi", "aclk", aclk_edge);

  always @(axi_reset_core)
    check("axi_reset_core", "clk", clk_edge);

endmodule

// scan_mode for the checks, and the summary at the end of the run
module stq_reset_copy_report (
  input logic scan_mode
);

  always @(scan_mode)
    stq_reset_copy_pkg::scan_mode = scan_mode;

  final begin
    if (stq_reset_copy_pkg::checkers == 0)
      $display("RESET COPY CHECK SKIPPED: the design has no stq_csr instance to bind to, as in a flat netlist");
    else if (stq_reset_copy_pkg::changes == 0)
      $error("reset copy check bound to %0d instances saw no change", stq_reset_copy_pkg::checkers);
    else
      $display("reset copy check: %0d changes, %0d away from their clock's edges", stq_reset_copy_pkg::changes,
               stq_reset_copy_pkg::errors);
  end

endmodule

bind stq_csr stq_reset_copy_check u_reset_copy_check (
  .clk            (clk),
  .aclk           (aclk),
  .core_reset_axi (core_reset_axi),
  .axi_reset_core (axi_reset_core)
);

bind stq_tb stq_reset_copy_report u_reset_copy_report (
  .scan_mode (scan_mode)
);
