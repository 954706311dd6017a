// Reset synchronizer, asserted asynchronously and released after two edges
module stq_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic scan_mode,
  output logic reset_out
);

  logic stage1;
  logic stage2;

  // Both stages clear at once, so that the domain is already in reset at the
  // first edge after the port falls.
  always_ff @(posedge clk or negedge reset_n_in) begin
    if (!reset_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // In scan mode the port drives the reset directly, so the tester controls it.
  assign reset_out = scan_mode ? !reset_n_in : !stage2;

endmodule
