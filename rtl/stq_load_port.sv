// Load port. The request register sits at the west edge, and a short pipeline
// carries each load's sequence number, bank and arbitration grant alongside the
// bank search, so that in cycle 5 the port picks its bank's result and forms the
// status. Every load takes six cycles to its result register, and a result queue
// of RQ_DEPTH loads, whose head drives the outputs, keeps them in request order.
module stq_load_port
  import stq_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,

  input  logic                         req_valid,
  output logic                         req_ready,
  input  logic [ADDR_W-1:0]            req_addr,
  input  logic [MASK_W-1:0]            req_mask,
  input  logic [SEQ_W-1:0]             req_seq,

  output logic                         rsp_valid,
  input  logic                         rsp_ready,
  output logic [SEQ_W-1:0]             rsp_seq,
  output logic [1:0]                   rsp_status,
  output logic [DATA_W-1:0]            rsp_data,
  output logic                         rsp_perr,

  output logic                         load_valid,
  output logic [ADDR_W-1:0]            load_addr,
  output logic [MASK_W-1:0]            load_mask,
  output logic [SEQ_W-1:0]             load_seq,
  input  logic                         load_grant,

  input  logic [BANKS-1:0][DATA_W-1:0] bank_data,
  input  logic [BANKS-1:0][MASK_W-1:0] bank_parity,
  input  logic [BANKS-1:0]             bank_hit,
  input  logic [BANKS-1:0]             bank_cover,
  input  logic                         fwd_disable,

  output logic                         searched,
  output logic                         event_fwd,
  output logic                         event_replay_bank,
  output logic                         event_replay_partial,
  output logic                         event_parity
);

  localparam int COUNT_W = $clog2(RQ_DEPTH + 1);
  localparam int RESULT_W = SEQ_W + 2 + DATA_W + 1;

  logic take;
  logic pop;
  logic push;

  assign take = req_valid && req_ready;
  assign pop = rsp_valid && rsp_ready;

  // port register, cycle 1
  logic port_clk;

  stq_clock_gate u_port_gate (
    .clk       (clk),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      load_valid <= 1'b0;
    end else begin
      load_valid <= take;
    end
  end

  always_ff @(posedge port_clk) begin
    load_addr <= req_addr;
    load_mask <= req_mask;
    load_seq <= req_seq;
  end

  // Cycles 2 to 5 follow the bank search. Stage 0 is the compare stage, 3 the
  // result stage.
  localparam int STAGES = 4;

  logic [STAGES-1:0]             stage_valid;
  logic [STAGES-1:0]             stage_grant;
  logic [STAGES-1:0][BANK_W-1:0] stage_bank;
  logic [STAGES-1:0][SEQ_W-1:0]  stage_seq;
  logic [STAGES-1:0]             stage_enable;
  logic [STAGES-1:0]             stage_clk;

  assign stage_enable = {stage_valid[STAGES-2:0], load_valid};

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= stage_enable;
    end
  end

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    stq_clock_gate u_stage_gate (
      .clk       (clk),
      .enable    (stage_enable[s]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk[s])
    );

    if (s == 0) begin : g_first
      always_ff @(posedge stage_clk[s]) begin
        stage_grant[s] <= load_grant;
        stage_bank[s] <= load_addr[BANK_W-1:0];
        stage_seq[s] <= load_seq;
      end
    end else begin : g_next
      always_ff @(posedge stage_clk[s]) begin
        stage_grant[s] <= stage_grant[s-1];
        stage_bank[s] <= stage_bank[s-1];
        stage_seq[s] <= stage_seq[s-1];
      end
    end
  end

  assign searched = stage_valid[0] && stage_grant[0];

  // result, cycle 5
  logic                result_grant;
  logic [BANK_W-1:0]   result_bank;
  logic [DATA_W-1:0]   word;
  logic [MASK_W-1:0]   word_parity;
  logic                hit;
  logic                forward;
  logic                parity_bad;
  logic [1:0]          status;
  logic [RESULT_W-1:0] result;

  assign push = stage_valid[STAGES-1];
  assign result_grant = stage_grant[STAGES-1];
  assign result_bank = stage_bank[STAGES-1];

  assign word = bank_data[result_bank];
  assign word_parity = bank_parity[result_bank];
  assign hit = bank_hit[result_bank];
  assign forward = result_grant && hit && bank_cover[result_bank] && !fwd_disable;
  assign parity_bad = |(byte_parity(word) ^ word_parity);

  always_comb begin
    if (!result_grant) begin
      status = LD_REPLAY_BANK;
    end else if (!hit) begin
      status = LD_MISS;
    end else if (forward) begin
      status = LD_FWD;
    end else begin
      status = LD_REPLAY_PARTIAL;
    end
  end

  assign result = {stage_seq[STAGES-1], status, forward ? word : '0, forward && parity_bad};

  always_ff @(posedge clk) begin
    if (rst) begin
      event_fwd <= 1'b0;
      event_replay_bank <= 1'b0;
      event_replay_partial <= 1'b0;
      event_parity <= 1'b0;
    end else begin
      event_fwd <= push && (status == LD_FWD);
      event_replay_bank <= push && (status == LD_REPLAY_BANK);
      event_replay_partial <= push && (status == LD_REPLAY_PARTIAL);
      event_parity <= push && forward && parity_bad;
    end
  end

  // result queue
  /* verilator lint_off PINCONNECTEMPTY */
  stq_out_queue #(
    .WIDTH (RESULT_W),
    .DEPTH (RQ_DEPTH)
  ) u_result_queue (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .push      (push),
    .item      (result),
    .out_valid (rsp_valid),
    .out_ready (rsp_ready),
    .out_item  ({rsp_seq, rsp_status, rsp_data, rsp_perr}),
    .count     ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ready counts loads taken and not yet handed over
  logic [COUNT_W-1:0] count;
  logic [COUNT_W-1:0] count_next;

  assign count_next = count + COUNT_W'(take) - COUNT_W'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      req_ready <= 1'b0;
    end else begin
      count <= count_next;
      req_ready <= (count_next < COUNT_W'(RQ_DEPTH));
    end
  end

endmodule
