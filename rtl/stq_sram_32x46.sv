// One 32x46 register file macro on the core clock. The macro's model charges
// every clock edge whatever its enables say, so its read clock and its write
// clock each pass through a clock gate of their own. The read gate opens with
// the read enable. The write gate opens with write_request, which must be set
// whenever write_enable is and settles earlier in the cycle. In shift mode the
// gates are open, as for every other gated register.
module stq_sram_32x46 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [4:0]  read_address,
  output logic [45:0] read_data,
  input  logic        write_request,
  input  logic        write_enable,
  input  logic [4:0]  write_address,
  input  logic [45:0] write_data
);

  logic read_clk;
  logic write_clk;

  stq_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_enable),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  stq_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (write_request),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  fakeregfile_32x46 u_macro (
    .rclk      (read_clk),
    .wclk      (write_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({46{1'b1}})
  );

endmodule
