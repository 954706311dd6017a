// Store port. The request register at the south edge holds a store for exactly
// its write stage, with byte parity already generated, and the status that the
// route returns at the end of that cycle goes into a response queue of SQ_DEPTH
// stores whose head drives the outputs. The fields that the banks' entries
// load are also held in one copy per bank. The request ready counts stores taken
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
  output logic [BANK_W-1:0] store_bank,
  output logic [DATA_W-1:0] store_data,
  output logic [MASK_W-1:0] store_parity,
  output logic [SEQ_W-1:0]  store_seq,
  input  logic [1:0]        store_status,

  // the fields that every entry of a bank loads, in one copy per bank
  output logic [BANKS-1:0][TAG_W-1:0]  bank_tag,
  output logic [BANKS-1:0][MASK_W-1:0] bank_mask,
  output logic [BANKS-1:0][SEQ_W-1:0]  bank_seq,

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
    store_bank <= req_addr[BANK_W-1:0];
    store_data <= req_data;
    store_parity <= byte_parity(req_data);
    store_seq <= req_seq;
  end

  // Per-bank copies of the tag, mask and sequence number. Each bank compares
  // the sequence number with all its entries and loads all three into the
  // allocated entry, so one register a port would drive every entry of four
  // bank stripes. A copy is loaded only by a store to its bank, which is the
  // only store that its bank reads from this port.
  for (genvar b = 0; b < BANKS; b++) begin : g_bank_copy
    logic              copy_clk;
    logic [TAG_W-1:0]  copy_tag;
    logic [MASK_W-1:0] copy_mask;
    logic [SEQ_W-1:0]  copy_seq;

    stq_clock_gate u_copy_gate (
      .clk       (clk),
      .enable    (take && (req_addr[BANK_W-1:0] == BANK_W'(b))),
      .scan_en   (scan_en),
      .gated_clk (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
      copy_tag <= req_addr[ADDR_W-1:BANK_W];
      copy_mask <= req_mask;
      copy_seq <= req_seq;
    end

    assign bank_tag[b] = copy_tag;
    assign bank_mask[b] = copy_mask;
    assign bank_seq[b] = copy_seq;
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
