// One bank of the store queue. Each entry keeps its tag, mask and sequence
// number in flops and its data with parity in two macro copies, one read by
// load searches and one by the drain. The age matrix, written when an entry is
// allocated, orders the entries, so the search stages compare every entry with
// the load, pick the youngest older match and read its word. The bank also
// matches commits and flushes by sequence number, and frees entries behind a
// reuse guard.
module stq_bank
  import stq_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                scan_en,

  input  logic                                search_valid,
  input  logic [TAG_W-1:0]                    search_tag,
  input  logic [MASK_W-1:0]                   search_mask,
  input  logic [SEQ_W-1:0]                    search_seq,

  output logic [DATA_W-1:0]                   fwd_data,
  output logic [MASK_W-1:0]                   fwd_parity,
  output logic                                fwd_hit,
  output logic                                fwd_cover,

  input  logic                                write_request,
  input  logic                                write_go,
  input  logic                                write_port,
  input  logic [STORE_PORTS-1:0][TAG_W-1:0]   store_tag,
  input  logic [STORE_PORTS-1:0][MASK_W-1:0]  store_mask,
  input  logic [STORE_PORTS-1:0][DATA_W-1:0]  store_data,
  input  logic [STORE_PORTS-1:0][MASK_W-1:0]  store_parity,
  input  logic [STORE_PORTS-1:0][SEQ_W-1:0]   store_seq,
  input  logic [STORE_PORTS-1:0]              parity_flip,
  output logic                                has_free,

  input  logic [1:0]                          commit_valid,
  input  logic [1:0][SEQ_W-1:0]               commit_seq,
  output logic [1:0]                          commit_hit,
  output logic [1:0][INDEX_W-1:0]             commit_index,

  input  logic                                flush_valid,
  input  logic [SEQ_W-1:0]                    flush_seq,

  input  logic                                drain_read,
  input  logic [INDEX_W-1:0]                  drain_index,
  output logic [TAG_W-1:0]                    drain_tag,
  output logic [MASK_W-1:0]                   drain_mask,
  output logic [DATA_W-1:0]                   drain_data,
  output logic [MASK_W-1:0]                   drain_parity,

  input  logic                                release_valid,
  input  logic [INDEX_W-1:0]                  release_index,
  output logic [ENTRIES-1:0]                  freed
);

  localparam int PAIRS = ENTRIES * (ENTRIES - 1) / 2;

  // Bit pair_bit(i, j) of the age matrix, for i < j, is set when entry i is
  // older than entry j.
  function automatic int pair_bit(int i, int j);
    return j * (j - 1) / 2 + i;
  endfunction

  function automatic logic [INDEX_W-1:0] encode(logic [ENTRIES-1:0] onehot);
    logic [INDEX_W-1:0] index;
    index = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (onehot[e]) begin
        index = index | INDEX_W'(e);
      end
    end
    return index;
  endfunction

  // entry state
  logic [ENTRIES-1:0]              valid;
  logic [ENTRIES-1:0]              committed;
  logic [ENTRIES-1:0][GUARD_W-1:0] guard;
  logic [ENTRIES-1:0][TAG_W-1:0]   tag;
  logic [ENTRIES-1:0][MASK_W-1:0]  mask;
  logic [ENTRIES-1:0][SEQ_W-1:0]   seq;
  logic [PAIRS-1:0]                age;

  // entry i older than entry j
  function automatic logic older(logic [PAIRS-1:0] matrix, int i, int j);
    if (i < j) begin
      return matrix[pair_bit(i, j)];
    end
    return !matrix[pair_bit(j, i)];
  endfunction

  //--------------------------------------------------------------------------
  // allocation, the write stage
  //--------------------------------------------------------------------------

  logic [ENTRIES-1:0] free;
  logic [ENTRIES-1:0] first_free;
  logic [ENTRIES-1:0] alloc;
  logic               written;
  logic [INDEX_W-1:0] write_index;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      free[e] = !valid[e] && (guard[e] == '0);
    end
  end

  always_comb begin
    first_free = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (free[e]) begin
        first_free = '0;
        first_free[e] = 1'b1;
      end
    end
  end

  assign has_free = |free;
  assign written = write_go && has_free;
  assign alloc = write_go ? first_free : '0;
  assign write_index = encode(first_free);

  // Both ports are compared against every entry at once, and the route's port
  // choice only selects the finished vector. An entry whose commit lands at
  // this edge (committing) already counts as committed: its commit was taken
  // two cycles ago, so the new store may lie more than 511 numbers after it.
  logic [STORE_PORTS-1:0][ENTRIES-1:0] older_than_store;
  logic [ENTRIES-1:0]                  older_than_new;
  logic [ENTRIES-1:0]                  committing;

  for (genvar p = 0; p < STORE_PORTS; p++) begin : g_older
    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
      assign older_than_store[p][e] = committed[e] || committing[e] || seq_before(seq[e], store_seq[p]);
    end
  end

  assign older_than_new = older_than_store[write_port];

  // entry fields, one clock gate per entry
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic              entry_clk;
    logic [TAG_W-1:0]  entry_tag;
    logic [MASK_W-1:0] entry_mask;
    logic [SEQ_W-1:0]  entry_seq;

    stq_clock_gate u_gate (
      .clk       (clk),
      .enable    (alloc[e]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_tag <= store_tag[write_port];
      entry_mask <= store_mask[write_port];
      entry_seq <= store_seq[write_port];
    end

    assign tag[e] = entry_tag;
    assign mask[e] = entry_mask;
    assign seq[e] = entry_seq;
  end

  // age matrix, rewritten in the row and column of the new entry
  logic age_clk;

  stq_clock_gate u_age_gate (
    .clk       (clk),
    .enable    (write_go),
    .scan_en   (scan_en),
    .gated_clk (age_clk)
  );

  for (genvar j = 1; j < ENTRIES; j++) begin : g_age_column
    for (genvar i = 0; i < j; i++) begin : g_age_row
      always_ff @(posedge age_clk) begin
        if (alloc[j]) begin
          age[pair_bit(i, j)] <= older_than_new[i];
        end else if (alloc[i]) begin
          age[pair_bit(i, j)] <= !older_than_new[j];
        end
      end
    end
  end

  // macro words, data in bits 31:0 and byte parity in 35:32
  logic [WORD_W-1:0] word_low;
  logic [WORD_W-1:0] word_high;
  logic [DATA_W-1:0] new_data;
  logic [MASK_W-1:0] new_parity;

  assign new_data = store_data[write_port];
  assign new_parity = store_parity[write_port] ^ {{(MASK_W - 1){1'b0}}, parity_flip[write_port]};
  assign word_low = {{(WORD_W - HALF_W - 4){1'b0}}, new_parity[3:0], new_data[HALF_W-1:0]};
  assign word_high = {{(WORD_W - HALF_W - 4){1'b0}}, new_parity[7:4], new_data[DATA_W-1:HALF_W]};

  //--------------------------------------------------------------------------
  // commit match and flush
  //--------------------------------------------------------------------------

  logic [1:0][ENTRIES-1:0] commit_match;
  logic [1:0][ENTRIES-1:0] commit_match_q;
  logic [ENTRIES-1:0]      flush_mark;
  logic [ENTRIES-1:0]      flush_mark_q;
  logic [ENTRIES-1:0]      removed;
  logic [ENTRIES-1:0]      released;

  assign committing = commit_match_q[0] | commit_match_q[1];

  // An entry whose commit lands at this edge is no longer uncommitted, so a
  // second commit of its number does not match it.
  for (genvar s = 0; s < 2; s++) begin : g_commit
    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
      assign commit_match[s][e] = commit_valid[s] && valid[e] && !committed[e] && !committing[e]
          && (seq[e] == commit_seq[s]);
    end
  end

  // A commit taken one cycle ahead of the flush is still in commit_match_q
  // here and is kept. An entry that the previous flush removes at this edge is
  // not marked again, so that its credit returns once.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      flush_mark[e] = flush_valid && valid[e] && !committed[e] && !committing[e] && !flush_mark_q[e]
          && seq_at_or_after(seq[e], flush_seq);
    end
  end

  // A commit taken in the same cycle as the flush acts first.
  assign removed = flush_mark_q & ~committing;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      released[e] = release_valid && (release_index == INDEX_W'(e));
    end
  end

  assign freed = removed | released;

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_match_q <= '0;
      commit_hit <= '0;
      flush_mark_q <= '0;
    end else begin
      commit_match_q <= commit_match;
      for (int s = 0; s < 2; s++) begin
        commit_hit[s] <= |commit_match[s];
      end
      flush_mark_q <= flush_mark;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      commit_index[s] <= encode(commit_match[s]);
    end
  end

  // entry control
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
      committed <= '0;
      guard <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (alloc[e]) begin
          valid[e] <= 1'b1;
        end else if (freed[e]) begin
          valid[e] <= 1'b0;
        end
        if (freed[e]) begin
          committed[e] <= 1'b0;
        end else if (committing[e]) begin
          committed[e] <= 1'b1;
        end
        if (freed[e]) begin
          guard[e] <= GUARD_W'(REUSE_GUARD);
        end else if (guard[e] != '0) begin
          guard[e] <= guard[e] - 1'b1;
        end
      end
    end
  end

  //--------------------------------------------------------------------------
  // load search
  //--------------------------------------------------------------------------

  // search register, cycle 1, one copy per group of SEARCH_GROUP entries
  logic                                search_valid_q;
  logic [SEARCH_COPIES-1:0][TAG_W-1:0]  search_tag_q;
  logic [SEARCH_COPIES-1:0][MASK_W-1:0] search_mask_q;
  logic [SEARCH_COPIES-1:0][SEQ_W-1:0]  search_seq_q;

  for (genvar g = 0; g < SEARCH_COPIES; g++) begin : g_search
    logic              search_clk;
    logic [TAG_W-1:0]  copy_tag;
    logic [MASK_W-1:0] copy_mask;
    logic [SEQ_W-1:0]  copy_seq;

    stq_clock_gate u_gate (
      .clk       (clk),
      .enable    (search_valid),
      .scan_en   (scan_en),
      .gated_clk (search_clk)
    );

    always_ff @(posedge search_clk) begin
      copy_tag <= search_tag;
      copy_mask <= search_mask;
      copy_seq <= search_seq;
    end

    assign search_tag_q[g] = copy_tag;
    assign search_mask_q[g] = copy_mask;
    assign search_seq_q[g] = copy_seq;
  end

  // compare, cycle 2
  logic [ENTRIES-1:0][MASK_W-1:0] overlap;
  logic [ENTRIES-1:0]             match;
  logic [ENTRIES-1:0]             covered;
  logic                           compare_valid_q;
  logic [ENTRIES-1:0]             match_q;
  logic [ENTRIES-1:0]             covered_q;
  logic                           compare_clk;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      overlap[e] = mask[e] & search_mask_q[e / SEARCH_GROUP];
      match[e] = valid[e] && (tag[e] == search_tag_q[e / SEARCH_GROUP]) && (overlap[e] != '0)
          && (committed[e] || seq_before(seq[e], search_seq_q[e / SEARCH_GROUP]));
      covered[e] = (overlap[e] == search_mask_q[e / SEARCH_GROUP]);
    end
  end

  stq_clock_gate u_compare_gate (
    .clk       (clk),
    .enable    (search_valid_q),
    .scan_en   (scan_en),
    .gated_clk (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    match_q <= match;
    covered_q <= covered;
  end

  // select, cycle 3, youngest match
  logic [ENTRIES-1:0] select;
  logic [ENTRIES-1:0] select_q;
  logic               select_hit_q;
  logic               select_cover_q;
  logic               select_clk;

  always_comb begin
    for (int m = 0; m < ENTRIES; m++) begin
      select[m] = match_q[m];
      for (int j = 0; j < ENTRIES; j++) begin
        if (j != m && match_q[j] && older(age, m, j)) begin
          select[m] = 1'b0;
        end
      end
    end
  end

  stq_clock_gate u_select_gate (
    .clk       (clk),
    .enable    (compare_valid_q),
    .scan_en   (scan_en),
    .gated_clk (select_clk)
  );

  always_ff @(posedge select_clk) begin
    select_q <= select;
    select_cover_q <= |(select & covered_q);
  end

  // read, cycle 4
  // Only a found match reads the forwarding copy, so that a freed word that is
  // being written again is never read.
  logic               fwd_read;
  logic [INDEX_W-1:0] fwd_index;

  assign fwd_read = select_hit_q;
  assign fwd_index = encode(select_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      search_valid_q <= 1'b0;
      compare_valid_q <= 1'b0;
      select_hit_q <= 1'b0;
      fwd_hit <= 1'b0;
      fwd_cover <= 1'b0;
    end else begin
      search_valid_q <= search_valid;
      compare_valid_q <= search_valid_q;
      select_hit_q <= compare_valid_q && (match_q != '0);
      fwd_hit <= fwd_read;
      fwd_cover <= fwd_read && select_cover_q;
    end
  end

  //--------------------------------------------------------------------------
  // macros
  //--------------------------------------------------------------------------

  // bits 45:36 of a word are written as zero and never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WORD_W-1:0] fwd_low;
  logic [WORD_W-1:0] fwd_high;
  logic [WORD_W-1:0] drain_low;
  logic [WORD_W-1:0] drain_high;
  /* verilator lint_on UNUSEDSIGNAL */

  stq_sram_32x46 u_fwd_low (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (fwd_read),
    .read_address  (fwd_index),
    .read_data     (fwd_low),
    .write_request (write_request),
    .write_enable  (written),
    .write_address (write_index),
    .write_data    (word_low)
  );

  stq_sram_32x46 u_fwd_high (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (fwd_read),
    .read_address  (fwd_index),
    .read_data     (fwd_high),
    .write_request (write_request),
    .write_enable  (written),
    .write_address (write_index),
    .write_data    (word_high)
  );

  stq_sram_32x46 u_drain_low (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (drain_read),
    .read_address  (drain_index),
    .read_data     (drain_low),
    .write_request (write_request),
    .write_enable  (written),
    .write_address (write_index),
    .write_data    (word_low)
  );

  stq_sram_32x46 u_drain_high (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (drain_read),
    .read_address  (drain_index),
    .read_data     (drain_high),
    .write_request (write_request),
    .write_enable  (written),
    .write_address (write_index),
    .write_data    (word_high)
  );

  assign fwd_data = {fwd_high[HALF_W-1:0], fwd_low[HALF_W-1:0]};
  assign fwd_parity = {fwd_high[HALF_W+3:HALF_W], fwd_low[HALF_W+3:HALF_W]};
  assign drain_data = {drain_high[HALF_W-1:0], drain_low[HALF_W-1:0]};
  assign drain_parity = {drain_high[HALF_W+3:HALF_W], drain_low[HALF_W+3:HALF_W]};

  // tag and mask of the entry the drain reads
  assign drain_tag = tag[drain_index];
  assign drain_mask = mask[drain_index];

endmodule
