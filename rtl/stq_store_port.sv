// Store port. The request register at the south edge holds a store for exactly
// its write stage, with byte parity already generated, and the status that the
// route returns at the end of that cycle goes into a response queue of SQ_DEPTH
// stores whose head drives the outputs. The request ready counts stores taken
// and not yet handed over, so the queue never overflows.
module stq_store_port
  import stq_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  input  logic              req_valid,
  output logic              req_ready,
  input  logic [ADDR_W-1:0] req_addr,
  input  logic [MASK_W-1:0] req_mask,
  input  logic [DATA_W-1:0] req_data,
  input  logic [SEQ_W-1:0]  req_seq,

  output logic              rsp_valid,
  input  logic              rsp_ready,
  output logic [SEQ_W-1:0]  rsp_seq,
  output logic [1:0]        rsp_status,

  output logic              store_valid,
  output logic [ADDR_W-1:0] store_addr,
  output logic [MASK_W-1:0] store_mask,
  output logic [DATA_W-1:0] store_data,
  output logic [MASK_W-1:0] store_parity,
  output logic [SEQ_W-1:0]  store_seq,
  input  logic [1:0]        store_status,

  output logic              event_written,
  output logic              event_replay_bank,
  output logic              event_replay_full
);

  localparam int COUNT_W = $clog2(SQ_DEPTH + 1);
  localparam int RESPONSE_W = SEQ_W + 2;

  logic take;
  logic pop;
  logic push;

  assign take = req_valid && req_ready;
  assign pop = rsp_valid && rsp_ready;
  assign push = store_valid;

  // port register, the write stage
  logic port_clk;

  stq_clock_gate u_port_gate (
    .clk       (clk),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      store_valid <= 1'b0;
    end else begin
      store_valid <= take;
    end
  end

  always_ff @(posedge port_clk) begin
    store_addr <= req_addr;
    store_mask <= req_mask;
    store_data <= req_data;
    store_parity <= byte_parity(req_data);
    store_seq <= req_seq;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      event_written <= 1'b0;
      event_replay_bank <= 1'b0;
      event_replay_full <= 1'b0;
    end else begin
      event_written <= push && (store_status == ST_WRITTEN);
      event_replay_bank <= push && (store_status == ST_REPLAY_BANK);
      event_replay_full <= push && (store_status == ST_REPLAY_FULL);
    end
  end

  // response queue
  logic [RESPONSE_W-1:0] response;

  assign response = {store_seq, store_status};

  /* verilator lint_off PINCONNECTEMPTY */
  stq_out_queue #(
    .WIDTH (RESPONSE_W),
    .DEPTH (SQ_DEPTH)
  ) u_response_queue (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .push      (push),
    .item      (response),
    .out_valid (rsp_valid),
    .out_ready (rsp_ready),
    .out_item  ({rsp_seq, rsp_status}),
    .count     ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ready counts stores taken and not yet handed over
  logic [COUNT_W-1:0] count;
  logic [COUNT_W-1:0] count_next;

  assign count_next = count + COUNT_W'(take) - COUNT_W'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      req_ready <= 1'b0;
    end else begin
      count <= count_next;
      req_ready <= (count_next < COUNT_W'(SQ_DEPTH));
    end
  end

endmodule
