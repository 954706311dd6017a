// Two-flop synchronizer for one level or toggle signal
module stq_sync (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic stage1;
  logic stage2;

  // no reset, so a level that was set before a reset is still seen after it
  always_ff @(posedge clk) begin
    stage1 <= data_in;
    stage2 <= stage1;
  end

  assign data_out = stage2;

endmodule
