// Copy of one domain's reset for logic of the other clock domain that the
// reset does not clear. The first stage clears asynchronously, so that a pulse
// of any length is caught, and is released after an edge as in
// stq_reset_sync. The second stage has no clear, so the copy rises and falls
// only at edges of the receiving clock, and every flop that it steers sees one
// value at each edge.
module stq_reset_cross (
  input  logic clk,
  input  logic reset_n_in,
  input  logic scan_mode,
  output logic reset_out,
  output logic released
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge reset_n_in) begin
    if (!reset_n_in) begin
      stage1 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    stage2 <= stage1;
  end

  // In scan mode the port drives the reset directly, so the tester controls it.
  assign reset_out = scan_mode ? !reset_n_in : !stage2;
  assign released = stage2;

endmodule
