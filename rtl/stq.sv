// Store queue top level, with the reset synchronizers and the wiring of the units
module stq
  import stq_pkg::*;
(
  input  logic        clk,
  input  logic        aclk,
  input  logic        rst_n,
  input  logic        aresetn,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  input  logic        ld0_req_valid,
  output logic        ld0_req_ready,
  input  logic [47:3] ld0_req_addr,
  input  logic [7:0]  ld0_req_mask,
  input  logic [9:0]  ld0_req_seq,
  output logic        ld0_rsp_valid,
  input  logic        ld0_rsp_ready,
  output logic [9:0]  ld0_rsp_seq,
  output logic [1:0]  ld0_rsp_status,
  output logic [63:0] ld0_rsp_data,
  output logic        ld0_rsp_perr,

  input  logic        ld1_req_valid,
  output logic        ld1_req_ready,
  input  logic [47:3] ld1_req_addr,
  input  logic [7:0]  ld1_req_mask,
  input  logic [9:0]  ld1_req_seq,
  output logic        ld1_rsp_valid,
  input  logic        ld1_rsp_ready,
  output logic [9:0]  ld1_rsp_seq,
  output logic [1:0]  ld1_rsp_status,
  output logic [63:0] ld1_rsp_data,
  output logic        ld1_rsp_perr,

  input  logic        ld2_req_valid,
  output logic        ld2_req_ready,
  input  logic [47:3] ld2_req_addr,
  input  logic [7:0]  ld2_req_mask,
  input  logic [9:0]  ld2_req_seq,
  output logic        ld2_rsp_valid,
  input  logic        ld2_rsp_ready,
  output logic [9:0]  ld2_rsp_seq,
  output logic [1:0]  ld2_rsp_status,
  output logic [63:0] ld2_rsp_data,
  output logic        ld2_rsp_perr,

  input  logic        st0_req_valid,
  output logic        st0_req_ready,
  input  logic [47:3] st0_req_addr,
  input  logic [7:0]  st0_req_mask,
  input  logic [63:0] st0_req_data,
  input  logic [9:0]  st0_req_seq,
  output logic        st0_rsp_valid,
  input  logic        st0_rsp_ready,
  output logic [9:0]  st0_rsp_seq,
  output logic [1:0]  st0_rsp_status,

  input  logic        st1_req_valid,
  output logic        st1_req_ready,
  input  logic [47:3] st1_req_addr,
  input  logic [7:0]  st1_req_mask,
  input  logic [63:0] st1_req_data,
  input  logic [9:0]  st1_req_seq,
  output logic        st1_rsp_valid,
  input  logic        st1_rsp_ready,
  output logic [9:0]  st1_rsp_seq,
  output logic [1:0]  st1_rsp_status,

  output logic        dr_valid,
  input  logic        dr_ready,
  output logic [47:3] dr_addr,
  output logic [7:0]  dr_mask,
  output logic [63:0] dr_data,
  output logic        dr_perr,

  input  logic [1:0]  rob_cmt_valid,
  input  logic [9:0]  rob_cmt_seq0,
  input  logic [9:0]  rob_cmt_seq1,
  input  logic        rob_flush_valid,
  input  logic [9:0]  rob_flush_seq,

  input  logic [1:0]  disp_take,
  input  logic [7:0]  disp_return,
  output logic [7:0]  disp_credits,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp
);

  // The flow stitches the scan chains and rewires these ports.
  assign scan_out = '0;

  // scan_in has no load before the chains are stitched
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SCAN_CHAINS-1:0] scan_in_unused;
  assign scan_in_unused = scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  // Resets, each synchronized into both clocks. Within its own clock a reset
  // asserts at once, since every flop that reads it is cleared by it; the copy
  // in the other clock asserts at an edge of that clock, since it also steers
  // flops of the register slice that it does not clear.
  logic core_reset;
  logic axi_reset_core;
  logic axi_reset;
  logic core_reset_axi;
  logic core_released_axi;

  stq_reset_sync u_core_reset (
    .clk        (clk),
    .reset_n_in (rst_n),
    .scan_mode  (scan_mode),
    .reset_out  (core_reset)
  );

  // The core half needs no word of the AXI reset's release.
  /* verilator lint_off PINCONNECTEMPTY */
  stq_reset_cross u_axi_reset_core (
    .clk        (clk),
    .reset_n_in (aresetn),
    .scan_mode  (scan_mode),
    .reset_out  (axi_reset_core),
    .released   ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  stq_reset_sync u_axi_reset (
    .clk        (aclk),
    .reset_n_in (aresetn),
    .scan_mode  (scan_mode),
    .reset_out  (axi_reset)
  );

  stq_reset_cross u_core_reset_axi (
    .clk        (aclk),
    .reset_n_in (rst_n),
    .scan_mode  (scan_mode),
    .reset_out  (core_reset_axi),
    .released   (core_released_axi)
  );

  // control registers
  logic fwd_disable;
  logic perr_inject;
  logic inject_used;

  // load ports
  logic [LOAD_PORTS-1:0]             ld_req_valid;
  logic [LOAD_PORTS-1:0]             ld_req_ready;
  logic [LOAD_PORTS-1:0][ADDR_W-1:0] ld_req_addr;
  logic [LOAD_PORTS-1:0][MASK_W-1:0] ld_req_mask;
  logic [LOAD_PORTS-1:0][SEQ_W-1:0]  ld_req_seq;
  logic [LOAD_PORTS-1:0]             ld_rsp_valid;
  logic [LOAD_PORTS-1:0]             ld_rsp_ready;
  logic [LOAD_PORTS-1:0][SEQ_W-1:0]  ld_rsp_seq;
  logic [LOAD_PORTS-1:0][1:0]        ld_rsp_status;
  logic [LOAD_PORTS-1:0][DATA_W-1:0] ld_rsp_data;
  logic [LOAD_PORTS-1:0]             ld_rsp_perr;

  assign ld_req_valid = {ld2_req_valid, ld1_req_valid, ld0_req_valid};
  assign ld_req_addr = {ld2_req_addr, ld1_req_addr, ld0_req_addr};
  assign ld_req_mask = {ld2_req_mask, ld1_req_mask, ld0_req_mask};
  assign ld_req_seq = {ld2_req_seq, ld1_req_seq, ld0_req_seq};
  assign ld_rsp_ready = {ld2_rsp_ready, ld1_rsp_ready, ld0_rsp_ready};
  assign {ld2_req_ready, ld1_req_ready, ld0_req_ready} = ld_req_ready;
  assign {ld2_rsp_valid, ld1_rsp_valid, ld0_rsp_valid} = ld_rsp_valid;
  assign {ld2_rsp_seq, ld1_rsp_seq, ld0_rsp_seq} = ld_rsp_seq;
  assign {ld2_rsp_status, ld1_rsp_status, ld0_rsp_status} = ld_rsp_status;
  assign {ld2_rsp_data, ld1_rsp_data, ld0_rsp_data} = ld_rsp_data;
  assign {ld2_rsp_perr, ld1_rsp_perr, ld0_rsp_perr} = ld_rsp_perr;

  logic [LOAD_PORTS-1:0]             load_valid;
  logic [LOAD_PORTS-1:0][ADDR_W-1:0] load_addr;
  logic [LOAD_PORTS-1:0][MASK_W-1:0] load_mask;
  logic [LOAD_PORTS-1:0][SEQ_W-1:0]  load_seq;
  logic [LOAD_PORTS-1:0]             load_grant;
  logic [LOAD_PORTS-1:0]             event_search;
  logic [LOAD_PORTS-1:0]             event_fwd;
  logic [LOAD_PORTS-1:0]             event_ld_replay_bank;
  logic [LOAD_PORTS-1:0]             event_ld_replay_partial;
  logic [LOAD_PORTS-1:0]             event_fwd_parity;

  logic [BANKS-1:0][DATA_W-1:0]      fwd_data;
  logic [BANKS-1:0][MASK_W-1:0]      fwd_parity;
  logic [BANKS-1:0]                  fwd_hit;
  logic [BANKS-1:0]                  fwd_cover;

  for (genvar p = 0; p < LOAD_PORTS; p++) begin : g_load
    stq_load_port u_port (
      .clk                  (clk),
      .rst                  (core_reset),
      .scan_en              (scan_en),
      .req_valid            (ld_req_valid[p]),
      .req_ready            (ld_req_ready[p]),
      .req_addr             (ld_req_addr[p]),
      .req_mask             (ld_req_mask[p]),
      .req_seq              (ld_req_seq[p]),
      .rsp_valid            (ld_rsp_valid[p]),
      .rsp_ready            (ld_rsp_ready[p]),
      .rsp_seq              (ld_rsp_seq[p]),
      .rsp_status           (ld_rsp_status[p]),
      .rsp_data             (ld_rsp_data[p]),
      .rsp_perr             (ld_rsp_perr[p]),
      .load_valid           (load_valid[p]),
      .load_addr            (load_addr[p]),
      .load_mask            (load_mask[p]),
      .load_seq             (load_seq[p]),
      .load_grant           (load_grant[p]),
      .bank_data            (fwd_data),
      .bank_parity          (fwd_parity),
      .bank_hit             (fwd_hit),
      .bank_cover           (fwd_cover),
      .fwd_disable          (fwd_disable),
      .searched             (event_search[p]),
      .event_fwd            (event_fwd[p]),
      .event_replay_bank    (event_ld_replay_bank[p]),
      .event_replay_partial (event_ld_replay_partial[p]),
      .event_parity         (event_fwd_parity[p])
    );
  end

  // bank arbitration
  logic [BANKS-1:0]             search_valid;
  logic [BANKS-1:0][TAG_W-1:0]  search_tag;
  logic [BANKS-1:0][MASK_W-1:0] search_mask;
  logic [BANKS-1:0][SEQ_W-1:0]  search_seq;

  stq_load_arb u_load_arb (
    .load_valid   (load_valid),
    .load_addr    (load_addr),
    .load_mask    (load_mask),
    .load_seq     (load_seq),
    .load_grant   (load_grant),
    .search_valid (search_valid),
    .search_tag   (search_tag),
    .search_mask  (search_mask),
    .search_seq   (search_seq)
  );

  // store ports
  logic [STORE_PORTS-1:0]             st_req_valid;
  logic [STORE_PORTS-1:0]             st_req_ready;
  logic [STORE_PORTS-1:0][ADDR_W-1:0] st_req_addr;
  logic [STORE_PORTS-1:0][MASK_W-1:0] st_req_mask;
  logic [STORE_PORTS-1:0][DATA_W-1:0] st_req_data;
  logic [STORE_PORTS-1:0][SEQ_W-1:0]  st_req_seq;
  logic [STORE_PORTS-1:0]             st_rsp_valid;
  logic [STORE_PORTS-1:0]             st_rsp_ready;
  logic [STORE_PORTS-1:0][SEQ_W-1:0]  st_rsp_seq;
  logic [STORE_PORTS-1:0][1:0]        st_rsp_status;

  assign st_req_valid = {st1_req_valid, st0_req_valid};
  assign st_req_addr = {st1_req_addr, st0_req_addr};
  assign st_req_mask = {st1_req_mask, st0_req_mask};
  assign st_req_data = {st1_req_data, st0_req_data};
  assign st_req_seq = {st1_req_seq, st0_req_seq};
  assign st_rsp_ready = {st1_rsp_ready, st0_rsp_ready};
  assign {st1_req_ready, st0_req_ready} = st_req_ready;
  assign {st1_rsp_valid, st0_rsp_valid} = st_rsp_valid;
  assign {st1_rsp_seq, st0_rsp_seq} = st_rsp_seq;
  assign {st1_rsp_status, st0_rsp_status} = st_rsp_status;

  logic [STORE_PORTS-1:0]             store_valid;
  logic [STORE_PORTS-1:0][BANK_W-1:0] store_bank;
  logic [STORE_PORTS-1:0][DATA_W-1:0] store_data;
  logic [STORE_PORTS-1:0][MASK_W-1:0] store_parity;
  logic [STORE_PORTS-1:0][SEQ_W-1:0]  store_seq;
  logic [STORE_PORTS-1:0][1:0]        store_status;
  logic [STORE_PORTS-1:0][BANKS-1:0][TAG_W-1:0]  bank_tag;
  logic [STORE_PORTS-1:0][BANKS-1:0][MASK_W-1:0] bank_mask;
  logic [STORE_PORTS-1:0][BANKS-1:0][SEQ_W-1:0]  bank_seq;
  logic [STORE_PORTS-1:0]             event_st_written;
  logic [STORE_PORTS-1:0]             event_st_replay_bank;
  logic [STORE_PORTS-1:0]             event_st_replay_full;

  for (genvar p = 0; p < STORE_PORTS; p++) begin : g_store
    stq_store_port u_port (
      .clk               (clk),
      .rst               (core_reset),
      .scan_en           (scan_en),
      .req_valid         (st_req_valid[p]),
      .req_ready         (st_req_ready[p]),
      .req_addr          (st_req_addr[p]),
      .req_mask          (st_req_mask[p]),
      .req_data          (st_req_data[p]),
      .req_seq           (st_req_seq[p]),
      .rsp_valid         (st_rsp_valid[p]),
      .rsp_ready         (st_rsp_ready[p]),
      .rsp_seq           (st_rsp_seq[p]),
      .rsp_status        (st_rsp_status[p]),
      .store_valid       (store_valid[p]),
      .store_bank        (store_bank[p]),
      .store_data        (store_data[p]),
      .store_parity      (store_parity[p]),
      .store_seq         (store_seq[p]),
      .store_status      (store_status[p]),
      .bank_tag          (bank_tag[p]),
      .bank_mask         (bank_mask[p]),
      .bank_seq          (bank_seq[p]),
      .event_written     (event_st_written[p]),
      .event_replay_bank (event_st_replay_bank[p]),
      .event_replay_full (event_st_replay_full[p])
    );

  end

  // route
  logic                   flush_valid;
  logic [SEQ_W-1:0]       flush_seq;
  logic [BANKS-1:0]       has_free;
  logic [BANKS-1:0]       write_go;
  logic [BANKS-1:0]       write_request;
  logic [BANKS-1:0]       write_port;
  logic [STORE_PORTS-1:0] parity_flip;

  stq_store_route u_store_route (
    .store_valid  (store_valid),
    .store_bank   (store_bank),
    .store_seq    (store_seq),
    .flush_valid  (flush_valid),
    .flush_seq    (flush_seq),
    .has_free     (has_free),
    .perr_inject  (perr_inject),
    .write_go     (write_go),
    .write_port   (write_port),
    .parity_flip  (parity_flip),
    .store_status (store_status),
    .inject_used  (inject_used)
  );

  // The register files' write clocks open for any store in its write stage to
  // their bank. That needs only the port registers, while the route's decision
  // comes late in the cycle and still drives the write enables.
  for (genvar b = 0; b < BANKS; b++) begin : g_write_request
    assign write_request[b] = (store_valid[0] && (store_bank[0] == BANK_W'(b)))
                           || (store_valid[1] && (store_bank[1] == BANK_W'(b)));
  end

  // commit and flush registers, drain order
  logic [1:0]                          commit_valid;
  logic [1:0][SEQ_W-1:0]               commit_seq;
  logic [BANKS-1:0][1:0]               commit_hit;
  logic [BANKS-1:0][1:0][INDEX_W-1:0]  commit_index;
  logic                                head_valid;
  logic [BANK_W-1:0]                   head_bank;
  logic [INDEX_W-1:0]                  head_index;
  logic                                head_pop;
  logic                                event_unmatched_commit;

  stq_commit u_commit (
    .clk                    (clk),
    .rst                    (core_reset),
    .scan_en                (scan_en),
    .rob_cmt_valid          (rob_cmt_valid),
    .rob_cmt_seq0           (rob_cmt_seq0),
    .rob_cmt_seq1           (rob_cmt_seq1),
    .rob_flush_valid        (rob_flush_valid),
    .rob_flush_seq          (rob_flush_seq),
    .commit_valid           (commit_valid),
    .commit_seq             (commit_seq),
    .flush_valid            (flush_valid),
    .flush_seq              (flush_seq),
    .commit_hit             (commit_hit),
    .commit_index           (commit_index),
    .head_valid             (head_valid),
    .head_bank              (head_bank),
    .head_index             (head_index),
    .head_pop               (head_pop),
    .event_unmatched_commit (event_unmatched_commit)
  );

  // banks
  logic [BANKS-1:0]               drain_read;
  logic [INDEX_W-1:0]             drain_index;
  logic [BANKS-1:0][TAG_W-1:0]    drain_tag;
  logic [BANKS-1:0][MASK_W-1:0]   drain_mask;
  logic [BANKS-1:0][DATA_W-1:0]   drain_data;
  logic [BANKS-1:0][MASK_W-1:0]   drain_parity;
  logic [BANKS-1:0]               release_valid;
  logic [INDEX_W-1:0]             release_index;
  logic [BANKS-1:0][ENTRIES-1:0]  freed;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    stq_bank u_bank (
      .clk           (clk),
      .rst           (core_reset),
      .scan_en       (scan_en),
      .search_valid  (search_valid[b]),
      .search_tag    (search_tag[b]),
      .search_mask   (search_mask[b]),
      .search_seq    (search_seq[b]),
      .fwd_data      (fwd_data[b]),
      .fwd_parity    (fwd_parity[b]),
      .fwd_hit       (fwd_hit[b]),
      .fwd_cover     (fwd_cover[b]),
      .write_request (write_request[b]),
      .write_go      (write_go[b]),
      .write_port    (write_port[b]),
      .store_tag     ({bank_tag[1][b], bank_tag[0][b]}),
      .store_mask    ({bank_mask[1][b], bank_mask[0][b]}),
      .store_data    (store_data),
      .store_parity  (store_parity),
      .store_seq     ({bank_seq[1][b], bank_seq[0][b]}),
      .parity_flip   (parity_flip),
      .has_free      (has_free[b]),
      .commit_valid  (commit_valid),
      .commit_seq    (commit_seq),
      .commit_hit    (commit_hit[b]),
      .commit_index  (commit_index[b]),
      .flush_valid   (flush_valid),
      .flush_seq     (flush_seq),
      .drain_read    (drain_read[b]),
      .drain_index   (drain_index),
      .drain_tag     (drain_tag[b]),
      .drain_mask    (drain_mask[b]),
      .drain_data    (drain_data[b]),
      .drain_parity  (drain_parity[b]),
      .release_valid (release_valid[b]),
      .release_index (release_index),
      .freed         (freed[b])
    );
  end

  // drain
  logic event_drain;
  logic event_drain_parity;

  stq_drain u_drain (
    .clk                (clk),
    .rst                (core_reset),
    .scan_en            (scan_en),
    .head_valid         (head_valid),
    .head_bank          (head_bank),
    .head_index         (head_index),
    .head_pop           (head_pop),
    .drain_read         (drain_read),
    .drain_index        (drain_index),
    .drain_tag          (drain_tag),
    .drain_mask         (drain_mask),
    .drain_data         (drain_data),
    .drain_parity       (drain_parity),
    .dr_valid           (dr_valid),
    .dr_ready           (dr_ready),
    .dr_addr            (dr_addr),
    .dr_mask            (dr_mask),
    .dr_data            (dr_data),
    .dr_perr            (dr_perr),
    .release_valid      (release_valid),
    .release_index      (release_index),
    .event_drain        (event_drain),
    .event_drain_parity (event_drain_parity)
  );

  // dispatch credits
  logic event_credit_overrun;

  stq_credit u_credit (
    .clk                  (clk),
    .rst                  (core_reset),
    .disp_take            (disp_take),
    .disp_return          (disp_return),
    .disp_credits         (disp_credits),
    .freed                (freed),
    .event_credit_overrun (event_credit_overrun)
  );

  // register slice
  stq_csr u_csr (
    .clk                     (clk),
    .aclk                    (aclk),
    .scan_en                 (scan_en),
    .core_reset              (core_reset),
    .axi_reset_core          (axi_reset_core),
    .axi_reset               (axi_reset),
    .core_reset_axi          (core_reset_axi),
    .core_released_axi       (core_released_axi),
    .s_axi_awvalid           (s_axi_awvalid),
    .s_axi_awready           (s_axi_awready),
    .s_axi_awaddr            (s_axi_awaddr),
    .s_axi_wvalid            (s_axi_wvalid),
    .s_axi_wready            (s_axi_wready),
    .s_axi_wdata             (s_axi_wdata),
    .s_axi_wstrb             (s_axi_wstrb),
    .s_axi_bvalid            (s_axi_bvalid),
    .s_axi_bready            (s_axi_bready),
    .s_axi_bresp             (s_axi_bresp),
    .s_axi_arvalid           (s_axi_arvalid),
    .s_axi_arready           (s_axi_arready),
    .s_axi_araddr            (s_axi_araddr),
    .s_axi_rvalid            (s_axi_rvalid),
    .s_axi_rready            (s_axi_rready),
    .s_axi_rdata             (s_axi_rdata),
    .s_axi_rresp             (s_axi_rresp),
    .fwd_disable             (fwd_disable),
    .perr_inject             (perr_inject),
    .inject_used             (inject_used),
    .credits                 (disp_credits),
    .event_search            (event_search),
    .event_fwd               (event_fwd),
    .event_ld_replay_bank    (event_ld_replay_bank),
    .event_ld_replay_partial (event_ld_replay_partial),
    .event_fwd_parity        (event_fwd_parity),
    .event_st_written        (event_st_written),
    .event_st_replay_bank    (event_st_replay_bank),
    .event_st_replay_full    (event_st_replay_full),
    .event_drain             (event_drain),
    .event_drain_parity      (event_drain_parity),
    .event_unmatched_commit  (event_unmatched_commit),
    .event_credit_overrun    (event_credit_overrun)
  );

endmodule
