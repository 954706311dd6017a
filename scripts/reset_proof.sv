// Two copies of the AXI handshake cone, each from its own initial flop values, held in reset and then left free
module reset_proof (
  input logic clk_free,
  input logic aclk_free,
  input logic rst_n_free,
  input logic aresetn_free
);

  // One step is a quarter of the aclk period, so 32 steps are eight aclk cycles.
  localparam int RESET_STEPS = 32;

  logic [5:0] step = '0;
  logic reset_done;

  assign reset_done = step == RESET_STEPS;

  always @($global_clock) begin
    if (!reset_done) begin
      step <= step + 6'd1;
    end
  end

  // Reset sequence
  // Both clocks run at their functional ratio with both resets low. After that every input is free, including the
  // clocks and resets, and both copies share it. Inputs not named here are left open and are free at every step.
  // Scan stays off, as in the four-state reset testbench.
  logic clk;
  logic aclk;
  logic rst_n;
  logic aresetn;
  logic outputs_differ;

  assign clk = reset_done ? clk_free : step[0];
  assign aclk = reset_done ? aclk_free : step[1];
  assign rst_n = reset_done && rst_n_free;
  assign aresetn = reset_done && aresetn_free;

  miter u_miter (
    .in_clk(clk),
    .in_aclk(aclk),
    .in_rst_n(rst_n),
    .in_aresetn(aresetn),
    .in_scan_en(1'b0),
    .in_scan_mode(1'b0),
    .trigger(outputs_differ)
  );

  always_comb begin
    if (reset_done) begin
      assert (!outputs_differ);
    end
  end

endmodule
