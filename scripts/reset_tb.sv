// Four-state reset check of stq: once both resets are released, no control output may be unknown
`timescale 1ns/1ps

`define CONTROL(signal) \
  if ($isunknown(signal)) begin \
    $display("%t: control output %s is %b", $realtime, `"signal`", signal); \
    failures++; \
  end

`define DATA(valid, signal) \
  if (valid === 1'b1 && $isunknown(signal)) begin \
    $display("%t: %s is %b while %s is high", $realtime, `"signal`", signal, `"valid`"); \
    failures++; \
  end

module reset_tb;

  localparam int CHECKED_CYCLES = 32;

  // Clocks at their functional periods
  logic clk = 1'b0;
  logic aclk = 1'b0;
  always #0.588 clk = !clk;
  always #1.176 aclk = !aclk;

  // Resets and test inputs
  logic rst_n = 1'b0;
  logic aresetn = 1'b0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // Control inputs are idle, and every data input stays unknown.
  logic ld0_req_valid = 1'b0;
  logic ld1_req_valid = 1'b0;
  logic ld2_req_valid = 1'b0;
  logic ld0_rsp_ready = 1'b1;
  logic ld1_rsp_ready = 1'b1;
  logic ld2_rsp_ready = 1'b1;
  logic [47:3] ld0_req_addr = 'x;
  logic [47:3] ld1_req_addr = 'x;
  logic [47:3] ld2_req_addr = 'x;
  logic [7:0] ld0_req_mask = 'x;
  logic [7:0] ld1_req_mask = 'x;
  logic [7:0] ld2_req_mask = 'x;
  logic [9:0] ld0_req_seq = 'x;
  logic [9:0] ld1_req_seq = 'x;
  logic [9:0] ld2_req_seq = 'x;

  logic st0_req_valid = 1'b0;
  logic st1_req_valid = 1'b0;
  logic st0_rsp_ready = 1'b1;
  logic st1_rsp_ready = 1'b1;
  logic [47:3] st0_req_addr = 'x;
  logic [47:3] st1_req_addr = 'x;
  logic [7:0] st0_req_mask = 'x;
  logic [7:0] st1_req_mask = 'x;
  logic [63:0] st0_req_data = 'x;
  logic [63:0] st1_req_data = 'x;
  logic [9:0] st0_req_seq = 'x;
  logic [9:0] st1_req_seq = 'x;

  logic dr_ready = 1'b1;
  logic [1:0] rob_cmt_valid = '0;
  logic [9:0] rob_cmt_seq0 = 'x;
  logic [9:0] rob_cmt_seq1 = 'x;
  logic rob_flush_valid = 1'b0;
  logic [9:0] rob_flush_seq = 'x;
  logic [1:0] disp_take = '0;
  logic [7:0] disp_return = '0;

  logic s_axi_awvalid = 1'b0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_bready = 1'b1;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_rready = 1'b1;
  logic [11:0] s_axi_awaddr = 'x;
  logic [11:0] s_axi_araddr = 'x;
  logic [31:0] s_axi_wdata = 'x;
  logic [3:0] s_axi_wstrb = 'x;

  // Outputs
  logic ld0_req_ready;
  logic ld1_req_ready;
  logic ld2_req_ready;
  logic ld0_rsp_valid;
  logic ld1_rsp_valid;
  logic ld2_rsp_valid;
  logic [9:0] ld0_rsp_seq;
  logic [9:0] ld1_rsp_seq;
  logic [9:0] ld2_rsp_seq;
  logic [1:0] ld0_rsp_status;
  logic [1:0] ld1_rsp_status;
  logic [1:0] ld2_rsp_status;
  logic [63:0] ld0_rsp_data;
  logic [63:0] ld1_rsp_data;
  logic [63:0] ld2_rsp_data;
  logic ld0_rsp_perr;
  logic ld1_rsp_perr;
  logic ld2_rsp_perr;
  logic st0_req_ready;
  logic st1_req_ready;
  logic st0_rsp_valid;
  logic st1_rsp_valid;
  logic [9:0] st0_rsp_seq;
  logic [9:0] st1_rsp_seq;
  logic [1:0] st0_rsp_status;
  logic [1:0] st1_rsp_status;
  logic dr_valid;
  logic [47:3] dr_addr;
  logic [7:0] dr_mask;
  logic [63:0] dr_data;
  logic dr_perr;
  logic [7:0] disp_credits;
  logic s_axi_awready;
  logic s_axi_wready;
  logic s_axi_bvalid;
  logic s_axi_arready;
  logic s_axi_rvalid;
  logic [1:0] s_axi_bresp;
  logic [1:0] s_axi_rresp;
  logic [31:0] s_axi_rdata;

  stq dut (.*);

  int failures = 0;

  initial begin
    // Both resets are low from the start, with every flop unknown, and rise between edges.
    repeat (8) @(posedge aclk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge aclk);
    aresetn = 1'b1;

    // Each domain runs from the third edge after its reset is seen high, so six aclk edges cover both.
    repeat (6) @(posedge aclk);

    for (int cycle = 0; cycle < CHECKED_CYCLES; cycle++) begin
      @(negedge clk);
      `CONTROL(ld0_req_ready)
      `CONTROL(ld1_req_ready)
      `CONTROL(ld2_req_ready)
      `CONTROL(ld0_rsp_valid)
      `CONTROL(ld1_rsp_valid)
      `CONTROL(ld2_rsp_valid)
      `CONTROL(st0_req_ready)
      `CONTROL(st1_req_ready)
      `CONTROL(st0_rsp_valid)
      `CONTROL(st1_rsp_valid)
      `CONTROL(dr_valid)
      `CONTROL(disp_credits)
      `CONTROL(s_axi_awready)
      `CONTROL(s_axi_wready)
      `CONTROL(s_axi_bvalid)
      `CONTROL(s_axi_arready)
      `CONTROL(s_axi_rvalid)

      `DATA(ld0_rsp_valid, {ld0_rsp_seq, ld0_rsp_status, ld0_rsp_data, ld0_rsp_perr})
      `DATA(ld1_rsp_valid, {ld1_rsp_seq, ld1_rsp_status, ld1_rsp_data, ld1_rsp_perr})
      `DATA(ld2_rsp_valid, {ld2_rsp_seq, ld2_rsp_status, ld2_rsp_data, ld2_rsp_perr})
      `DATA(st0_rsp_valid, {st0_rsp_seq, st0_rsp_status})
      `DATA(st1_rsp_valid, {st1_rsp_seq, st1_rsp_status})
      `DATA(dr_valid, {dr_addr, dr_mask, dr_data, dr_perr})
      `DATA(s_axi_bvalid, s_axi_bresp)
      `DATA(s_axi_rvalid, {s_axi_rresp, s_axi_rdata})
    end

    if (failures > 0) begin
      $fatal(1, "RESET FAIL: %0d unknown outputs", failures);
    end
    $display("RESET PASS: 17 control outputs known for %0d cycles after reset", CHECKED_CYCLES);
    $finish;
  end

endmodule
