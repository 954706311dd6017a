// Commit and flush registers and the drain-order queue. Commits and flushes are
// registered on arrival and broadcast to the banks, which match them against
// their entries. One cycle later each commit slot's matches, at most one per
// bank and two for a split store, are pushed into the queue, slot 0 first and
// the lower address of a split store first, so the drain follows commit order
// without comparing sequence numbers across banks.
module stq_commit
  import stq_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                scan_en,

  input  logic [1:0]                          rob_cmt_valid,
  input  logic [SEQ_W-1:0]                    rob_cmt_seq0,
  input  logic [SEQ_W-1:0]                    rob_cmt_seq1,
  input  logic                                rob_flush_valid,
  input  logic [SEQ_W-1:0]                    rob_flush_seq,

  output logic [1:0]                          commit_valid,
  output logic [1:0][SEQ_W-1:0]               commit_seq,
  output logic                                flush_valid,
  output logic [SEQ_W-1:0]                    flush_seq,

  input  logic [BANKS-1:0][1:0]               commit_hit,
  input  logic [BANKS-1:0][1:0][INDEX_W-1:0]  commit_index,

  output logic                                head_valid,
  output logic [BANK_W-1:0]                   head_bank,
  output logic [INDEX_W-1:0]                  head_index,
  input  logic                                head_pop,

  output logic                                event_unmatched_commit
);

  localparam int DEPTH = DRAIN_DEPTH;
  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam int REF_W = BANK_W + INDEX_W;

  // Inputs are ignored until the first edge after reset has passed.
  logic running;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  // commit and flush registers
  always_ff @(posedge clk) begin
    if (rst) begin
      commit_valid <= '0;
      flush_valid <= 1'b0;
    end else begin
      commit_valid <= running ? rob_cmt_valid : '0;
      flush_valid <= running && rob_flush_valid;
    end
  end

  always_ff @(posedge clk) begin
    commit_seq <= {rob_cmt_seq1, rob_cmt_seq0};
    flush_seq <= rob_flush_seq;
  end

  // Slots whose bank matches arrive now, and an empty slot is an error.
  logic [1:0] slot_valid;
  logic [1:0] slot_hit;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
      event_unmatched_commit <= 1'b0;
    end else begin
      slot_valid <= commit_valid;
      event_unmatched_commit <= |(slot_valid & ~slot_hit);
    end
  end

  // Per slot the first reference is the hit bank whose lower neighbour has no
  // hit (bank 3 before bank 0), and the second its upper neighbour.
  logic [1:0]            first_valid;
  logic [1:0]            second_valid;
  logic [1:0][REF_W-1:0] first_ref;
  logic [1:0][REF_W-1:0] second_ref;

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic [BANKS-1:0]              hits;
    logic [BANKS-1:0][INDEX_W-1:0] indexes;

    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      assign hits[b] = commit_hit[b][s];
      assign indexes[b] = commit_index[b][s];
    end

    assign slot_hit[s] = |hits;

    always_comb begin
      first_valid[s] = 1'b0;
      first_ref[s] = '0;
      second_valid[s] = 1'b0;
      second_ref[s] = '0;
      for (int b = BANKS - 1; b >= 0; b--) begin
        if (hits[b] && !hits[(b + BANKS - 1) % BANKS]) begin
          first_valid[s] = 1'b1;
          first_ref[s] = {BANK_W'(b), indexes[b]};
          second_valid[s] = hits[(b + 1) % BANKS];
          second_ref[s] = {BANK_W'((b + 1) % BANKS), indexes[(b + 1) % BANKS]};
        end
      end
    end
  end

  // up to four pushes, packed in order
  logic [3:0][REF_W-1:0] push_ref;
  logic [2:0]            push_count;

  assign push_ref[0] = first_valid[0] ? first_ref[0] : first_ref[1];
  assign push_ref[1] = first_valid[0] ? (second_valid[0] ? second_ref[0] : first_ref[1]) : second_ref[1];
  assign push_ref[2] = second_valid[0] ? first_ref[1] : second_ref[1];
  assign push_ref[3] = second_ref[1];
  assign push_count = 3'(first_valid[0]) + 3'(second_valid[0]) + 3'(first_valid[1]) + 3'(second_valid[1]);

  // drain-order queue with one-hot pointers
  logic [DEPTH-1:0][REF_W-1:0] queue;
  logic [DEPTH-1:0]            tail;
  logic [DEPTH-1:0]            head;
  logic [COUNT_W-1:0]          count;
  logic                        pop;
  logic                        queue_clk;

  assign pop = head_pop && head_valid;

  stq_clock_gate u_queue_gate (
    .clk       (clk),
    .enable    (push_count != '0),
    .scan_en   (scan_en),
    .gated_clk (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      for (int k = 0; k < 4; k++) begin
        if (tail[(i + DEPTH - k) % DEPTH] && (3'(k) < push_count)) begin
          queue[i] <= push_ref[k];
        end
      end
    end
  end

  function automatic logic [DEPTH-1:0] rotate(logic [DEPTH-1:0] pointer, logic [2:0] amount);
    logic [DEPTH-1:0] result;
    result = pointer;
    for (int k = 0; k < 4; k++) begin
      if (3'(k) < amount) begin
        result = {result[DEPTH-2:0], result[DEPTH-1]};
      end
    end
    return result;
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      tail <= DEPTH'(1);
      head <= DEPTH'(1);
      count <= '0;
    end else begin
      tail <= rotate(tail, push_count);
      head <= rotate(head, 3'(pop));
      count <= count + COUNT_W'(push_count) - COUNT_W'(pop);
    end
  end

  logic [REF_W-1:0] head_ref;

  always_comb begin
    head_ref = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (head[i]) begin
        head_ref = head_ref | queue[i];
      end
    end
  end

  assign head_valid = (count != '0);
  assign {head_bank, head_index} = head_ref;

endmodule
