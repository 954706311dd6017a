// Bank arbitration of the load port registers, cycle 1
module stq_load_arb
  import stq_pkg::*;
(
  input  logic [LOAD_PORTS-1:0]             load_valid,
  input  logic [LOAD_PORTS-1:0][ADDR_W-1:0] load_addr,
  input  logic [LOAD_PORTS-1:0][MASK_W-1:0] load_mask,
  input  logic [LOAD_PORTS-1:0][SEQ_W-1:0]  load_seq,
  output logic [LOAD_PORTS-1:0]             load_grant,

  output logic [BANKS-1:0]                  search_valid,
  output logic [BANKS-1:0][TAG_W-1:0]       search_tag,
  output logic [BANKS-1:0][MASK_W-1:0]      search_mask,
  output logic [BANKS-1:0][SEQ_W-1:0]       search_seq
);

  logic [LOAD_PORTS-1:0][BANK_W-1:0] load_bank;
  logic [LOAD_PORTS-1:0][TAG_W-1:0]  load_tag;

  for (genvar p = 0; p < LOAD_PORTS; p++) begin : g_split
    assign load_bank[p] = load_addr[p][BANK_W-1:0];
    assign load_tag[p] = load_addr[p][ADDR_W-1:BANK_W];
  end

  // Port p beats port q when its load is older, the lower port winning a tie.
  // The relation is antisymmetric, so no bank ever has two winners.
  always_comb begin
    for (int p = 0; p < LOAD_PORTS; p++) begin
      load_grant[p] = load_valid[p];
      for (int q = 0; q < LOAD_PORTS; q++) begin
        if (q != p && load_valid[q] && (load_bank[q] == load_bank[p])) begin
          if (q > p) begin
            if (seq_before(load_seq[q], load_seq[p])) begin
              load_grant[p] = 1'b0;
            end
          end else begin
            if (!seq_before(load_seq[p], load_seq[q])) begin
              load_grant[p] = 1'b0;
            end
          end
        end
      end
    end
  end

  // winner of each bank
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      search_valid[b] = 1'b0;
      search_tag[b] = '0;
      search_mask[b] = '0;
      search_seq[b] = '0;
      for (int p = 0; p < LOAD_PORTS; p++) begin
        if (load_grant[p] && (load_bank[p] == BANK_W'(b))) begin
          search_valid[b] = 1'b1;
          search_tag[b] = search_tag[b] | load_tag[p];
          search_mask[b] = search_mask[b] | load_mask[p];
          search_seq[b] = search_seq[b] | load_seq[p];
        end
      end
    end
  end

endmodule
