// Store route, the write stage. Each store goes to the bank of its address bits
// 4:3. When both stores hit one bank the older writes and the younger replays,
// and a flush in its write cycle drops every store at or after the flush. The
// banks compare both ports' sequence numbers against their entries in parallel,
// so the route only names the writing port and turns has_free into a status.
module stq_store_route
  import stq_pkg::*;
(
  input  logic [STORE_PORTS-1:0]             store_valid,
  input  logic [STORE_PORTS-1:0][BANK_W-1:0] store_bank,
  input  logic [STORE_PORTS-1:0][SEQ_W-1:0]  store_seq,

  input  logic                               flush_valid,
  input  logic [SEQ_W-1:0]                   flush_seq,
  input  logic [BANKS-1:0]                   has_free,
  input  logic                               perr_inject,

  output logic [BANKS-1:0]                   write_go,
  output logic [BANKS-1:0]                   write_port,
  output logic [STORE_PORTS-1:0]             parity_flip,
  output logic [STORE_PORTS-1:0][1:0]        store_status,
  output logic                               inject_used
);

  logic [STORE_PORTS-1:0] dropped;
  logic [STORE_PORTS-1:0] loser;
  logic [STORE_PORTS-1:0] full;
  logic [STORE_PORTS-1:0] go;
  logic [STORE_PORTS-1:0] written;
  logic                   same_bank;
  logic                   port1_older;

  for (genvar p = 0; p < STORE_PORTS; p++) begin : g_port
    assign dropped[p] = flush_valid && seq_at_or_after(store_seq[p], flush_seq);
    assign full[p] = !has_free[store_bank[p]];
  end

  // port 0 wins a tie
  assign same_bank = store_valid[0] && store_valid[1] && (store_bank[0] == store_bank[1]);
  assign port1_older = seq_before(store_seq[1], store_seq[0]);
  assign loser[0] = same_bank && port1_older && !dropped[1];
  assign loser[1] = same_bank && !port1_older && !dropped[0];

  assign go = store_valid & ~dropped & ~loser;
  assign written = go & ~full;

  always_comb begin
    for (int p = 0; p < STORE_PORTS; p++) begin
      if (dropped[p]) begin
        store_status[p] = ST_DROPPED;
      end else if (loser[p]) begin
        store_status[p] = ST_REPLAY_BANK;
      end else if (full[p]) begin
        store_status[p] = ST_REPLAY_FULL;
      end else begin
        store_status[p] = ST_WRITTEN;
      end
    end
  end

  // at most one port passes to a bank
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      write_go[b] = 1'b0;
      write_port[b] = 1'b0;
      for (int p = 0; p < STORE_PORTS; p++) begin
        if (go[p] && (store_bank[p] == BANK_W'(b))) begin
          write_go[b] = 1'b1;
          write_port[b] = (p == 1);
        end
      end
    end
  end

  // error injection marks the first store written, port 0 first
  assign parity_flip[0] = perr_inject && written[0];
  assign parity_flip[1] = perr_inject && written[1] && !written[0];
  assign inject_used = perr_inject && (written != '0);

endmodule
