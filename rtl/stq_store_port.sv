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

  localparam int RING = SQ_DEPTH - 1;
  localparam int RING_W = $clog2(RING);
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

  // response queue, head register plus a ring
  logic [RESPONSE_W-1:0]           response;
  logic [RING-1:0][RESPONSE_W-1:0] ring;
  logic [RING_W-1:0]               ring_read;
  logic [RING_W-1:0]               ring_write;
  logic [RING_W:0]                 ring_count;
  logic                            ring_empty;
  logic                            head_free;
  logic                            head_load;
  logic                            ring_push;
  logic                            ring_pop;
  logic                            head_clk;
  logic                            ring_clk;

  assign response = {store_seq, store_status};
  assign ring_empty = (ring_count == '0);
  assign head_free = !rsp_valid || rsp_ready;
  assign head_load = head_free && (push || !ring_empty);
  assign ring_push = push && !(head_free && ring_empty);
  assign ring_pop = head_free && !ring_empty;

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid <= 1'b0;
      ring_read <= '0;
      ring_write <= '0;
      ring_count <= '0;
    end else begin
      if (head_free) begin
        rsp_valid <= push || !ring_empty;
      end
      if (ring_pop) begin
        ring_read <= (ring_read == RING_W'(RING - 1)) ? '0 : ring_read + 1'b1;
      end
      if (ring_push) begin
        ring_write <= (ring_write == RING_W'(RING - 1)) ? '0 : ring_write + 1'b1;
      end
      ring_count <= ring_count + (RING_W + 1)'(ring_push) - (RING_W + 1)'(ring_pop);
    end
  end

  stq_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (ring_empty) begin
      {rsp_seq, rsp_status} <= response;
    end else begin
      {rsp_seq, rsp_status} <= ring[ring_read];
    end
  end

  stq_clock_gate u_ring_gate (
    .clk       (clk),
    .enable    (ring_push),
    .scan_en   (scan_en),
    .gated_clk (ring_clk)
  );

  always_ff @(posedge ring_clk) begin
    ring[ring_write] <= response;
  end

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
