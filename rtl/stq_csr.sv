// Register slice. An AXI4-Lite slave on aclk takes one access at a time and
// passes it to the core clock by a toggle request and acknowledge, each through
// a two-flop synchronizer, while the address, data and read value it carries
// stay still in their registers. The registers and counters live on the core
// clock. Each half of the crossing is held in reset by either reset, and the
// slave answers SLVERR itself while the core half is not up. The other
// domain's reset reaches each half as a copy that changes only at that half's
// clock edges.
module stq_csr
  import stq_pkg::*;
(
  input  logic                   clk,
  input  logic                   aclk,
  input  logic                   scan_en,
  input  logic                   core_reset,
  input  logic                   axi_reset_core,
  input  logic                   axi_reset,
  input  logic                   core_reset_axi,
  input  logic                   core_released_axi,

  // Only byte 0 of the registers is writable, and the low two address bits
  // are ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                   s_axi_awvalid,
  output logic                   s_axi_awready,
  input  logic [11:0]            s_axi_awaddr,
  input  logic                   s_axi_wvalid,
  output logic                   s_axi_wready,
  input  logic [31:0]            s_axi_wdata,
  input  logic [3:0]             s_axi_wstrb,
  output logic                   s_axi_bvalid,
  input  logic                   s_axi_bready,
  output logic [1:0]             s_axi_bresp,
  input  logic                   s_axi_arvalid,
  output logic                   s_axi_arready,
  input  logic [11:0]            s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                   s_axi_rvalid,
  input  logic                   s_axi_rready,
  output logic [31:0]            s_axi_rdata,
  output logic [1:0]             s_axi_rresp,

  output logic                   fwd_disable,
  output logic                   perr_inject,
  input  logic                   inject_used,
  input  logic [CREDIT_W-1:0]    credits,

  input  logic [LOAD_PORTS-1:0]  event_search,
  input  logic [LOAD_PORTS-1:0]  event_fwd,
  input  logic [LOAD_PORTS-1:0]  event_ld_replay_bank,
  input  logic [LOAD_PORTS-1:0]  event_ld_replay_partial,
  input  logic [LOAD_PORTS-1:0]  event_fwd_parity,
  input  logic [STORE_PORTS-1:0] event_st_written,
  input  logic [STORE_PORTS-1:0] event_st_replay_bank,
  input  logic [STORE_PORTS-1:0] event_st_replay_full,
  input  logic                   event_drain,
  input  logic                   event_drain_parity,
  input  logic                   event_unmatched_commit,
  input  logic                   event_credit_overrun
);

  localparam int INDEX_BITS = 4;

  //--------------------------------------------------------------------------
  // AXI side
  //--------------------------------------------------------------------------

  logic axi_crossing_reset;
  logic request_toggle;
  logic ack_seen;
  logic core_up;

  assign axi_crossing_reset = axi_reset || core_reset_axi;

  // request fields, held still while they cross
  logic                  cross_write;
  logic [INDEX_BITS-1:0] cross_index;
  logic [3:0]            cross_wdata;
  logic                  cross_wstrb;

  // read value, held still by the core side once acknowledged
  logic [31:0]           read_value;
  logic                  ack_toggle;
  logic                  armed;

  stq_sync u_ack_sync (
    .clk      (aclk),
    .data_in  (ack_toggle),
    .data_out (ack_seen)
  );

  stq_sync u_up_sync (
    .clk      (aclk),
    .data_in  (armed),
    .data_out (core_up)
  );

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    RESPOND
  } state_t;

  // Kept in its binary encoding: recoded one-hot, synthesis folded the synchronous reset into next-state logic
  // that reads a flop and its inverse, so a four-state simulation kept the handshake outputs unknown after reset.
  (* fsm_encoding = "none" *)
  state_t      state;
  state_t      state_next;
  logic        aw_have;
  logic        w_have;
  logic        ar_have;
  logic [9:0]  aw_word;
  logic [9:0]  ar_word;
  logic [3:0]  w_data;
  logic        w_strb;
  logic        access_write;

  logic        aw_take;
  logic        w_take;
  logic        ar_take;
  logic        start_write;
  logic        start_read;
  logic        start;
  logic [9:0]  start_word;
  logic        blocked;
  logic        issue;
  logic        abort;
  logic        finish;
  logic        answer_take;
  logic        answer_write;
  logic        aw_have_next;
  logic        w_have_next;
  logic        ar_have_next;
  logic        write_met;
  logic        read_met;
  logic        start_met;

  assign aw_take = s_axi_awvalid && s_axi_awready;
  assign w_take = s_axi_wvalid && s_axi_wready;
  assign ar_take = s_axi_arvalid && s_axi_arready;
  assign answer_take = (s_axi_bvalid && s_axi_bready) || (s_axi_rvalid && s_axi_rready);

  // a complete write goes before a waiting read
  assign start_write = (state == IDLE) && aw_have && w_have;
  assign start_read = (state == IDLE) && ar_have && !(aw_have && w_have);
  assign start = start_write || start_read;
  assign start_word = start_write ? aw_word : ar_word;
  assign start_met = start_write ? write_met : read_met;
  assign blocked = axi_crossing_reset || !core_up || start_met || (start_word > REG_LAST);
  assign issue = start && !blocked;
  assign abort = (state == WAIT) && (axi_crossing_reset || !core_up);
  assign finish = (state == WAIT) && !abort && (ack_seen == request_toggle);
  assign answer_write = start ? start_write : access_write;

  assign aw_have_next = (aw_have && !start_write) || aw_take;
  assign w_have_next = (w_have && !start_write) || w_take;
  assign ar_have_next = (ar_have && !start_read) || ar_take;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (issue) begin
          state_next = WAIT;
        end else if (start) begin
          state_next = RESPOND;
        end
      end
      WAIT: begin
        if (abort || finish) begin
          state_next = RESPOND;
        end
      end
      default: begin
        if (answer_take) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  // A complete access that waits behind another one remembers a core reset
  // that meets it, from the cycle of its last handshake until it starts, and
  // is then answered SLVERR, since the core half may be up again by then.
  always_ff @(posedge aclk) begin
    if (axi_reset) begin
      write_met <= 1'b0;
      read_met <= 1'b0;
    end else begin
      write_met <= (write_met || core_reset_axi) && aw_have_next && w_have_next;
      read_met <= (read_met || core_reset_axi) && ar_have_next;
    end
  end

  always_ff @(posedge aclk) begin
    if (axi_reset) begin
      state <= IDLE;
      aw_have <= 1'b0;
      w_have <= 1'b0;
      ar_have <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      state <= state_next;
      aw_have <= aw_have_next;
      w_have <= w_have_next;
      ar_have <= ar_have_next;
      s_axi_awready <= (state_next == IDLE) && !aw_have_next;
      s_axi_wready <= (state_next == IDLE) && !w_have_next;
      s_axi_arready <= (state_next == IDLE) && !ar_have_next;
      if ((state_next == RESPOND) && (state != RESPOND)) begin
        s_axi_bvalid <= answer_write;
        s_axi_rvalid <= !answer_write;
      end else if (answer_take) begin
        s_axi_bvalid <= 1'b0;
        s_axi_rvalid <= 1'b0;
      end
    end
  end

  // captured channels
  always_ff @(posedge aclk) begin
    if (aw_take) begin
      aw_word <= s_axi_awaddr[11:2];
    end
    if (w_take) begin
      w_data <= s_axi_wdata[3:0];
      w_strb <= s_axi_wstrb[0];
    end
    if (ar_take) begin
      ar_word <= s_axi_araddr[11:2];
    end
    if (start) begin
      access_write <= start_write;
    end
  end

  // answer
  always_ff @(posedge aclk) begin
    if (axi_reset) begin
      s_axi_bresp <= AXI_OKAY;
      s_axi_rresp <= AXI_OKAY;
    end else if ((start && !issue) || abort) begin
      s_axi_bresp <= AXI_SLVERR;
      s_axi_rresp <= AXI_SLVERR;
    end else if (finish) begin
      s_axi_bresp <= AXI_OKAY;
      s_axi_rresp <= AXI_OKAY;
    end
  end

  always_ff @(posedge aclk) begin
    if ((start && !issue) || abort) begin
      s_axi_rdata <= '0;
    end else if (finish) begin
      s_axi_rdata <= read_value;
    end
  end

  always_ff @(posedge aclk) begin
    if (issue) begin
      cross_write <= start_write;
      cross_index <= start_word[INDEX_BITS-1:0];
      cross_wdata <= w_data;
      cross_wstrb <= w_strb;
    end
  end

  // An aborted request is withdrawn to the reset level, which the core half,
  // reset as well, then sees as idle.
  always_ff @(posedge aclk) begin
    if (axi_crossing_reset) begin
      request_toggle <= 1'b0;
    end else if (issue) begin
      request_toggle <= !request_toggle;
    end else if (abort) begin
      request_toggle <= 1'b0;
    end
  end

  //--------------------------------------------------------------------------
  // core side
  //--------------------------------------------------------------------------

  logic core_crossing_reset;
  logic request_seen;
  logic release_seen;
  logic core_down;
  logic axi_down;
  logic arm;
  logic access;
  logic write_ctrl;
  logic write_err;

  assign core_crossing_reset = core_reset || axi_reset_core;

  stq_sync u_request_sync (
    .clk      (clk),
    .data_in  (request_toggle),
    .data_out (request_seen)
  );

  // 1 while the AXI half is out of the core reset
  stq_sync u_release_sync (
    .clk      (clk),
    .data_in  (core_released_axi),
    .data_out (release_seen)
  );

  // After a reset the core half waits until the request line is back at its
  // reset level, so that a toggle issued before the reset is never served.
  // After a core reset it also waits until the AXI half has been through that
  // reset and left it: the AXI half learns of the reset only at an aclk edge,
  // and a request that it launched before then is withdrawn by that time.
  // core_down records the core reset and axi_down the AXI half's, each until
  // the next arming, so that neither order of the two is lost.
  assign arm = !request_seen && release_seen && (!core_down || axi_down);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      core_down <= 1'b1;
    end else if (armed) begin
      core_down <= 1'b0;
    end
    if (!release_seen) begin
      axi_down <= 1'b1;
    end else if (armed) begin
      axi_down <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (core_crossing_reset) begin
      armed <= 1'b0;
      ack_toggle <= 1'b0;
    end else begin
      if (arm) begin
        armed <= 1'b1;
      end
      if (access) begin
        ack_toggle <= request_seen;
      end
    end
  end

  // The AXI reset's copy changes only at clk edges and stops an access in the
  // cycle in which it rises, so that the withdrawal of a request that the AXI
  // reset causes never reaches an armed core half.
  assign access = armed && !axi_reset_core && (request_seen != ack_toggle);
  assign write_ctrl = access && cross_write && (cross_index == REG_CTRL[INDEX_BITS-1:0]) && cross_wstrb;
  assign write_err = access && cross_write && (cross_index == REG_ERR[INDEX_BITS-1:0]) && cross_wstrb;

  // control and errors
  logic [3:0] err;
  logic [3:0] err_set;
  logic [3:0] err_clear;

  assign err_set[ERR_FWD_PARITY] = |event_fwd_parity;
  assign err_set[ERR_DRAIN_PARITY] = event_drain_parity;
  assign err_set[ERR_UNMATCHED_COMMIT] = event_unmatched_commit;
  assign err_set[ERR_CREDIT_OVERRUN] = event_credit_overrun;
  assign err_clear = write_err ? cross_wdata : '0;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      fwd_disable <= 1'b0;
      perr_inject <= 1'b0;
      err <= '0;
    end else begin
      if (write_ctrl) begin
        fwd_disable <= cross_wdata[0];
        perr_inject <= cross_wdata[1];
      end else if (inject_used) begin
        perr_inject <= 1'b0;
      end
      err <= (err & ~err_clear) | err_set;
    end
  end

  // event counters, one clock gate each
  logic [COUNTERS-1:0][1:0]  increment;
  logic [COUNTERS-1:0][31:0] counter;

  assign increment[CNT_SEARCH] = count_ones(event_search);
  assign increment[CNT_FWD] = count_ones(event_fwd);
  assign increment[CNT_LD_REPLAY_BANK] = count_ones(event_ld_replay_bank);
  assign increment[CNT_LD_REPLAY_PARTIAL] = count_ones(event_ld_replay_partial);
  assign increment[CNT_ST_WRITTEN] = count_ones({1'b0, event_st_written});
  assign increment[CNT_ST_REPLAY_BANK] = count_ones({1'b0, event_st_replay_bank});
  assign increment[CNT_ST_REPLAY_FULL] = count_ones({1'b0, event_st_replay_full});
  assign increment[CNT_DRAIN] = {1'b0, event_drain};

  function automatic logic [1:0] count_ones(logic [2:0] bits);
    return 2'(bits[0]) + 2'(bits[1]) + 2'(bits[2]);
  endfunction

  for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
    logic        counter_clk;
    logic [31:0] value;

    // The gate also opens during reset, so that the counter clears.
    stq_clock_gate u_gate (
      .clk       (clk),
      .enable    (core_reset || (increment[c] != '0)),
      .scan_en   (scan_en),
      .gated_clk (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (core_reset) begin
        value <= '0;
      end else begin
        value <= value + 32'(increment[c]);
      end
    end

    assign counter[c] = value;
  end

  // read value
  logic [31:0] register_value;

  always_comb begin
    case (cross_index)
      REG_ID[INDEX_BITS-1:0]: register_value = ID_VALUE;
      REG_CTRL[INDEX_BITS-1:0]: register_value = {30'd0, perr_inject, fwd_disable};
      REG_ERR[INDEX_BITS-1:0]: register_value = {28'd0, err};
      REG_CREDITS[INDEX_BITS-1:0]: register_value = {{(32 - CREDIT_W){1'b0}}, credits};
      default: register_value = counter[3'(cross_index - REG_CNT_FIRST[INDEX_BITS-1:0])];
    endcase
  end

  always_ff @(posedge clk) begin
    if (access && !cross_write) begin
      read_value <= register_value;
    end
  end

endmodule
