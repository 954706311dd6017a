// Reference model of the store queue at its ports, stepped once per clk edge
package stq_ref_pkg;

  localparam int BANKS = 4;
  localparam int LOAD_PORTS = 3;
  localparam int STORE_PORTS = 2;
  localparam int MAX_ENTRIES = 32;
  localparam int RQ_DEPTH = 8;
  localparam int SQ_DEPTH = 4;
  localparam int REUSE_GUARD = 3;

  // With dr_ready held high, a store committed in cycle c is on the drain by cycle c+8, which is
  // six cycles after its push at edge c+2
  localparam int DRAIN_LATENCY = 6;

  localparam logic [1:0] LD_MISS = 2'd0;
  localparam logic [1:0] LD_FWD = 2'd1;
  localparam logic [1:0] LD_REPLAY_BANK = 2'd2;
  localparam logic [1:0] LD_REPLAY_PARTIAL = 2'd3;

  localparam logic [1:0] ST_WRITTEN = 2'd0;
  localparam logic [1:0] ST_REPLAY_BANK = 2'd1;
  localparam logic [1:0] ST_REPLAY_FULL = 2'd2;
  localparam logic [1:0] ST_DROPPED = 2'd3;

  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_ERR = 12'h008;
  localparam logic [11:0] REG_CREDITS = 12'h00C;
  localparam logic [11:0] REG_CNT_SEARCH = 12'h010;
  localparam logic [11:0] REG_CNT_ST_WRITTEN = 12'h020;
  localparam logic [11:0] REG_CNT_DRAIN = 12'h02C;
  localparam logic [31:0] ID_BASE = 32'h5351_0000;

  localparam int CTRL_FWD_DISABLE = 0;
  localparam int CTRL_PERR_INJECT = 1;

  localparam int ERR_FWD_PARITY = 0;
  localparam int ERR_DRAIN_PARITY = 1;
  localparam int ERR_UNMATCHED_COMMIT = 2;
  localparam int ERR_CREDIT_OVERRUN = 3;

  localparam int COUNTERS = 8;
  localparam int CNT_SEARCH = 0;
  localparam int CNT_FWD = 1;
  localparam int CNT_LD_REPLAY_BANK = 2;
  localparam int CNT_LD_REPLAY_PARTIAL = 3;
  localparam int CNT_ST_WRITTEN = 4;
  localparam int CNT_ST_REPLAY_BANK = 5;
  localparam int CNT_ST_REPLAY_FULL = 6;
  localparam int CNT_DRAIN = 7;

  // Register reads may sample this many clk cycles outside the handshakes
  localparam int READ_SLACK = 4;

  // a before b when (b - a) mod 1024 lies in 1..511
  function automatic bit seq_before(logic [9:0] a, logic [9:0] b);
    logic [9:0] distance;
    distance = b - a;
    return distance >= 10'd1 && distance <= 10'd511;
  endfunction

  // (s - f) mod 1024 in 0..511
  function automatic bit at_or_after(logic [9:0] s, logic [9:0] f);
    logic [9:0] distance;
    distance = s - f;
    return distance <= 10'd511;
  endfunction

  function automatic int bank_of(logic [44:0] addr);
    return int'(addr[1:0]);
  endfunction

  function automatic logic [42:0] tag_of(logic [44:0] addr);
    return addr[44:2];
  endfunction

  function automatic string load_status_name(logic [1:0] status);
    case (status)
      LD_MISS: return "MISS";
      LD_FWD: return "FWD";
      LD_REPLAY_BANK: return "REPLAY_BANK";
      default: return "REPLAY_PARTIAL";
    endcase
  endfunction

  function automatic string store_status_name(logic [1:0] status);
    case (status)
      ST_WRITTEN: return "WRITTEN";
      ST_REPLAY_BANK: return "REPLAY_BANK";
      ST_REPLAY_FULL: return "REPLAY_FULL";
      default: return "DROPPED";
    endcase
  endfunction

  // Queues of queues are avoided: a variable index into an array of queues mislinks in Verilator 5.046
  class fifo #(type T = int);
    T items[$];

    function void push(T item);
      items.push_back(item);
    endfunction

    function T pop();
      T item;
      item = items.pop_front();
      return item;
    endfunction

    function T peek();
      return items[0];
    endfunction

    function int size();
      return items.size();
    endfunction

    function void clear();
      items.delete();
    endfunction
  endclass

  typedef struct {
    logic [44:0] addr;
    logic [7:0] mask;
    logic [9:0] seq;
    longint taken;
  } load_t;

  typedef struct {
    logic [44:0] addr;
    logic [7:0] mask;
    logic [63:0] data;
    logic [9:0] seq;
    longint taken;
  } store_t;

  // A load searched while fwd_disable is unknown may come back as either LD_FWD or
  // LD_REPLAY_PARTIAL (either set), and its counter is charged by the status seen at its transfer.
  typedef struct {
    logic [9:0] seq;
    logic [1:0] status;
    logic [63:0] data;
    logic perr;
    bit either;
    longint taken;
    longint avail;
  } load_result_t;

  typedef struct {
    logic [9:0] seq;
    logic [1:0] status;
    longint taken;
    longint avail;
  } store_response_t;

  typedef struct {
    int bank;
    int entry;
    logic [44:0] addr;
    logic [7:0] mask;
    logic [63:0] data;
    logic perr;
    logic [9:0] seq;
    longint pushed;
  } drain_t;

  typedef struct {
    bit valid;
    bit committed;
    logic [42:0] tag;
    logic [7:0] mask;
    logic [63:0] data;
    bit bad_parity;
    logic [9:0] seq;
    longint freed;
    longint remove_at;
  } entry_t;

  typedef struct {
    int bank;
    int entry;
  } entry_ref_t;

  typedef struct {
    longint at;
    int counter;
    int err_bit;
  } event_t;

  typedef struct packed {
    bit active;
    logic [1:0] ctrl;
    logic [3:0] err;
    int pool;
    int credits_out;
    logic [COUNTERS-1:0][31:0] count;
  } snapshot_t;

  typedef struct {
    logic [11:0] addr;
    logic [31:0] data;
    longint from_cycle;
    longint to_cycle;
  } read_t;

  class stq_model;
    int entries;
    int credits;
    int errors;
    int max_messages;
    longint now;
    bit started;

    // Queue state
    entry_t ent[BANKS][MAX_ENTRIES];
    bit older[BANKS][MAX_ENTRIES][MAX_ENTRIES];
    drain_t drain_queue[$];
    int pool;
    int credits_out;
    int released_last;
    logic [1:0] ctrl;
    bit fwd_unsure;
    logic [3:0] err;
    int unsigned count[COUNTERS];
    event_t events[$];

    // Reset synchronizer, as seen at the port
    bit rst_low_1;
    bit rst_low_2;
    bit active;
    bit active_1;

    // Pipeline registers, each holding the transfers of the previous edge
    bit ld_stage_valid[LOAD_PORTS];
    load_t ld_stage[LOAD_PORTS];
    bit st_stage_valid[STORE_PORTS];
    store_t st_stage[STORE_PORTS];
    bit [1:0] cmt_stage_valid;
    logic [9:0] cmt_stage_seq[2];
    bit flush_stage_valid;
    logic [9:0] flush_stage_seq;
    entry_ref_t commit_matched[$];

    // Port queues
    fifo #(load_result_t) ld_results[LOAD_PORTS];
    int ld_outstanding[LOAD_PORTS];
    longint ld_last_pop[LOAD_PORTS];
    fifo #(store_response_t) st_responses[STORE_PORTS];
    int st_outstanding[STORE_PORTS];
    longint st_last_pop[STORE_PORTS];
    bit dr_valid_1;
    bit dr_pop_1;
    int dr_ready_run;

    // Predicted registered outputs for the next cycle
    bit exp_ld_ready[LOAD_PORTS];
    bit exp_st_ready[STORE_PORTS];
    int exp_credits;

    // Register history, one snapshot per edge
    snapshot_t history[$];
    longint history_base;
    read_t reads[$];

    // Inputs of the edge, as transfers. in_rst_low is rst_n as the edge samples it, and in_rst_fell a
    // fall since the edge before, which resets the domain even when rst_n is back high at this edge.
    bit in_rst_low;
    bit in_rst_fell;
    bit in_bypass;
    bit in_ld_take[LOAD_PORTS];
    load_t in_ld[LOAD_PORTS];
    bit in_ld_pop[LOAD_PORTS];
    bit in_st_take[STORE_PORTS];
    store_t in_st[STORE_PORTS];
    bit in_st_pop[STORE_PORTS];
    bit in_dr_pop;
    bit in_dr_ready;
    bit [1:0] in_cmt_valid;
    logic [9:0] in_cmt_seq[2];
    bit in_flush_valid;
    logic [9:0] in_flush_seq;
    int in_take;
    int in_return;

    // Outputs sampled just before the edge
    bit out_ld_req_ready[LOAD_PORTS];
    bit out_ld_rsp_valid[LOAD_PORTS];
    logic [9:0] out_ld_rsp_seq[LOAD_PORTS];
    logic [1:0] out_ld_rsp_status[LOAD_PORTS];
    logic [63:0] out_ld_rsp_data[LOAD_PORTS];
    logic out_ld_rsp_perr[LOAD_PORTS];
    bit out_st_req_ready[STORE_PORTS];
    bit out_st_rsp_valid[STORE_PORTS];
    logic [9:0] out_st_rsp_seq[STORE_PORTS];
    logic [1:0] out_st_rsp_status[STORE_PORTS];
    bit out_dr_valid;
    logic [44:0] out_dr_addr;
    logic [7:0] out_dr_mask;
    logic [63:0] out_dr_data;
    logic out_dr_perr;
    int out_credits;

    function new(int entries_per_bank);
      entries = entries_per_bank;
      credits = BANKS * entries_per_bank;
      errors = 0;
      max_messages = 30;
      now = 0;
      started = 0;
      rst_low_1 = 1;
      rst_low_2 = 1;
      active = 1;
      active_1 = 1;
      history_base = 0;
      foreach (ld_results[p])
        ld_results[p] = new();
      foreach (st_responses[p])
        st_responses[p] = new();
      clear_inputs();
      reset_state();
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= max_messages)
        $display("BENCH FAIL cycle %0d: %s", now, message);
    endfunction

    function void clear_inputs();
      in_rst_low = 0;
      in_rst_fell = 0;
      in_bypass = 0;
      for (int p = 0; p < LOAD_PORTS; p++) begin
        in_ld_take[p] = 0;
        in_ld_pop[p] = 0;
      end
      for (int p = 0; p < STORE_PORTS; p++) begin
        in_st_take[p] = 0;
        in_st_pop[p] = 0;
      end
      in_dr_pop = 0;
      in_dr_ready = 0;
      in_cmt_valid = 0;
      in_flush_valid = 0;
      in_take = 0;
      in_return = 0;
    endfunction

    function void reset_state();
      for (int b = 0; b < BANKS; b++) begin
        for (int i = 0; i < MAX_ENTRIES; i++) begin
          ent[b][i].valid = 0;
          ent[b][i].committed = 0;
          ent[b][i].bad_parity = 0;
          ent[b][i].freed = -1000;
          ent[b][i].remove_at = -1;
          for (int j = 0; j < MAX_ENTRIES; j++)
            older[b][i][j] = 0;
        end
      end
      drain_queue.delete();
      pool = credits;
      credits_out = 0;
      released_last = 0;
      ctrl = 0;
      fwd_unsure = 0;
      err = 0;
      for (int k = 0; k < COUNTERS; k++)
        count[k] = 0;
      events.delete();
      for (int p = 0; p < LOAD_PORTS; p++) begin
        ld_stage_valid[p] = 0;
        ld_results[p].clear();
        ld_outstanding[p] = 0;
        ld_last_pop[p] = now;
        exp_ld_ready[p] = 0;
      end
      for (int p = 0; p < STORE_PORTS; p++) begin
        st_stage_valid[p] = 0;
        st_responses[p].clear();
        st_outstanding[p] = 0;
        st_last_pop[p] = now;
        exp_st_ready[p] = 0;
      end
      cmt_stage_valid = 0;
      flush_stage_valid = 0;
      commit_matched.delete();
      dr_valid_1 = 0;
      dr_pop_1 = 0;
      dr_ready_run = 0;
      exp_credits = 0;
    endfunction

    function logic [44:0] entry_addr(int b, int i);
      return {ent[b][i].tag, 2'(b)};
    endfunction

    // Index of the youngest entry in a list, by the age matrix
    function int youngest(int b, int found[$]);
      int best;
      int best_score;
      best = found[0];
      best_score = -1;
      foreach (found[m]) begin
        int score;
        score = 0;
        foreach (found[k])
          if (k != m && older[b][found[k]][found[m]])
            score++;
        if (score > best_score) begin
          best_score = score;
          best = found[m];
        end
      end
      return best;
    endfunction

    function load_result_t search(load_t ld, bit lost);
      load_result_t r;
      int b;
      int found[$];
      int y;
      r.seq = ld.seq;
      r.status = LD_MISS;
      r.data = 0;
      r.perr = 0;
      r.either = 0;
      r.taken = ld.taken;
      r.avail = ld.taken + 5;
      if (lost) begin
        r.status = LD_REPLAY_BANK;
        return r;
      end
      b = bank_of(ld.addr);
      for (int i = 0; i < entries; i++) begin
        if (ent[b][i].valid && ent[b][i].tag == tag_of(ld.addr) && (ent[b][i].mask & ld.mask) != 0
            && (ent[b][i].committed || seq_before(ent[b][i].seq, ld.seq)))
          found.push_back(i);
      end
      if (found.size() == 0)
        return r;
      y = youngest(b, found);
      if ((ent[b][y].mask & ld.mask) == ld.mask && (fwd_unsure || !ctrl[CTRL_FWD_DISABLE])) begin
        r.status = LD_FWD;
        r.data = ent[b][y].data;
        r.perr = ent[b][y].bad_parity;
        r.either = fwd_unsure;
      end else begin
        r.status = LD_REPLAY_PARTIAL;
      end
      return r;
    endfunction

    function void add_event(longint at, int counter, int err_bit);
      event_t ev;
      ev.at = at;
      ev.counter = counter;
      ev.err_bit = err_bit;
      events.push_back(ev);
    endfunction

    function void apply_events();
      event_t keep[$];
      foreach (events[k]) begin
        if (events[k].at <= now) begin
          if (events[k].counter >= 0)
            count[events[k].counter]++;
          if (events[k].err_bit >= 0)
            err[events[k].err_bit] = 1;
        end else begin
          keep.push_back(events[k]);
        end
      end
      events = keep;
    endfunction

    // Compare the outputs of cycle now with the predictions of the previous edge
    function void check();
      if (!started)
        return;

      for (int p = 0; p < LOAD_PORTS; p++)
        if (out_ld_req_ready[p] != exp_ld_ready[p])
          fail($sformatf("ld%0d_req_ready is %0d, expected %0d (%0d loads outstanding)", p,
                         out_ld_req_ready[p], exp_ld_ready[p], ld_outstanding[p]));
      for (int p = 0; p < STORE_PORTS; p++)
        if (out_st_req_ready[p] != exp_st_ready[p])
          fail($sformatf("st%0d_req_ready is %0d, expected %0d (%0d stores outstanding)", p,
                         out_st_req_ready[p], exp_st_ready[p], st_outstanding[p]));
      if (out_credits != exp_credits)
        fail($sformatf("disp_credits is %0d, expected %0d", out_credits, exp_credits));

      for (int p = 0; p < LOAD_PORTS; p++)
        check_load_port(p);
      for (int p = 0; p < STORE_PORTS; p++)
        check_store_port(p);
      check_drain();
    endfunction

    function void check_load_port(int p);
      bit have;
      load_result_t head;
      have = ld_results[p].size() > 0 && !active_1;
      if (have) begin
        head = ld_results[p].peek();
        have = head.avail <= now - 1;
      end
      if (out_ld_rsp_valid[p]) begin
        if (!have) begin
          fail($sformatf("ld%0d_rsp_valid with no result due (seq %0d)", p, out_ld_rsp_seq[p]));
        end else if (!(head.either && out_ld_rsp_seq[p] == head.seq && out_ld_rsp_status[p] == LD_REPLAY_PARTIAL
                       && out_ld_rsp_data[p] == 0 && !out_ld_rsp_perr[p])
                     && (out_ld_rsp_seq[p] != head.seq || out_ld_rsp_status[p] != head.status
                         || out_ld_rsp_data[p] != head.data || out_ld_rsp_perr[p] != head.perr)) begin
          // One literal, since Verilator reads a concatenated format as a number.
          fail($sformatf("ld%0d result seq %0d %s data %h perr %0d, expected seq %0d %s data %h perr %0d (load taken in cycle %0d)",
                         p, out_ld_rsp_seq[p], load_status_name(out_ld_rsp_status[p]), out_ld_rsp_data[p],
                         out_ld_rsp_perr[p], head.seq, load_status_name(head.status), head.data, head.perr,
                         head.taken));
        end
      end else if (have) begin
        if (ld_last_pop[p] <= head.avail || now - 1 >= ld_last_pop[p] + 1)
          fail($sformatf("ld%0d_rsp_valid low, result of seq %0d (taken in cycle %0d) due from cycle %0d", p,
                         head.seq, head.taken, head.avail + 1));
      end
    endfunction

    function void check_store_port(int p);
      bit have;
      store_response_t head;
      have = st_responses[p].size() > 0 && !active_1;
      if (have) begin
        head = st_responses[p].peek();
        have = head.avail <= now - 1;
      end
      if (out_st_rsp_valid[p]) begin
        if (!have) begin
          fail($sformatf("st%0d_rsp_valid with no response due (seq %0d)", p, out_st_rsp_seq[p]));
        end else if (out_st_rsp_seq[p] != head.seq || out_st_rsp_status[p] != head.status) begin
          fail($sformatf("st%0d response seq %0d %s, expected seq %0d %s (store taken in cycle %0d)", p,
                         out_st_rsp_seq[p], store_status_name(out_st_rsp_status[p]), head.seq,
                         store_status_name(head.status), head.taken));
        end
      end else if (have) begin
        if (st_last_pop[p] <= head.avail || now - 1 >= st_last_pop[p] + 1)
          fail($sformatf("st%0d_rsp_valid low, response of seq %0d (taken in cycle %0d) due from cycle %0d", p,
                         head.seq, head.taken, head.avail + 1));
      end
    endfunction

    function void check_drain();
      drain_t head;
      bit have;
      have = drain_queue.size() > 0 && !active_1;
      if (have)
        head = drain_queue[0];
      if (out_dr_valid) begin
        if (!have || head.pushed > now - 2) begin
          fail("dr_valid with no committed store to drain");
        end else if (out_dr_addr != head.addr || out_dr_mask != head.mask || out_dr_data != head.data
                     || out_dr_perr != head.perr) begin
          fail($sformatf("drain addr %h mask %h data %h perr %0d, expected addr %h mask %h data %h perr %0d (seq %0d, bank %0d entry %0d)",
                         out_dr_addr, out_dr_mask, out_dr_data, out_dr_perr, head.addr, head.mask, head.data,
                         head.perr, head.seq, head.bank, head.entry));
        end
      end else if (have) begin
        if (dr_valid_1 && !dr_pop_1)
          fail("dr_valid dropped before its transfer");
        else if (head.pushed <= now - DRAIN_LATENCY && (dr_ready_run >= DRAIN_LATENCY || dr_pop_1))
          fail($sformatf("dr_valid low with dr_ready high and seq %0d waiting since cycle %0d", head.seq,
                         head.pushed));
      end
    endfunction

    // Advance the model over the clk edge that closes cycle now
    function void clock(longint edge_number);
      bit first_run;
      bit lost[LOAD_PORTS];
      bit dropped[STORE_PORTS];
      int write_index[STORE_PORTS];
      logic [1:0] st_status[STORE_PORTS];
      entry_ref_t matched[$];
      int released;
      int net;

      now = edge_number;
      if (history.size() == 0)
        history_base = now;

      // scan_mode takes rst_n straight to the logic, without the synchronizer's two edges. A pulse
      // that ends before the edge clears both stages all the same, as if the edge before had sampled
      // it low, so that R = A.
      active = in_rst_low || (!in_bypass && (in_rst_fell || rst_low_1 || rst_low_2));
      rst_low_2 = rst_low_1 || (in_rst_fell && !in_bypass);
      rst_low_1 = in_rst_low;
      first_run = !active && active_1;

      if (active) begin
        started = 1;
        reset_state();
        dr_valid_1 = 0;
        active_1 = 1;
        snapshot();
        check_reads();
        clear_inputs();
        return;
      end

      apply_events();

      // Output handshakes
      for (int p = 0; p < LOAD_PORTS; p++) begin
        if (in_ld_pop[p]) begin
          load_result_t r;
          r = ld_results[p].pop();
          if (r.either)
            add_event(now, out_ld_rsp_status[p] == LD_FWD ? CNT_FWD : CNT_LD_REPLAY_PARTIAL,
                      out_ld_rsp_status[p] == LD_FWD && r.perr ? ERR_FWD_PARITY : -1);
          ld_outstanding[p]--;
          ld_last_pop[p] = now;
        end
      end
      for (int p = 0; p < STORE_PORTS; p++) begin
        if (in_st_pop[p]) begin
          void'(st_responses[p].pop());
          st_outstanding[p]--;
          st_last_pop[p] = now;
        end
      end
      if (in_dr_pop && drain_queue.size() > 0) begin
        drain_t d;
        d = drain_queue.pop_front();
        ent[d.bank][d.entry].remove_at = now + 4;
          count[CNT_DRAIN]++;
        if (d.perr)
          err[ERR_DRAIN_PARITY] = 1;
      end
      dr_valid_1 = out_dr_valid;
      dr_pop_1 = in_dr_pop;
      dr_ready_run = in_dr_ready ? dr_ready_run + 1 : 0;

      // Write stage of the stores taken at the previous edge
      for (int p = 0; p < STORE_PORTS; p++)
        dropped[p] = st_stage_valid[p] && flush_stage_valid && at_or_after(st_stage[p].seq, flush_stage_seq);
      for (int p = 0; p < STORE_PORTS; p++) begin
        int q;
        int b;
        write_index[p] = -1;
        if (!st_stage_valid[p])
          continue;
        q = 1 - p;
        b = bank_of(st_stage[p].addr);
        if (dropped[p]) begin
          st_status[p] = ST_DROPPED;
        end else if (st_stage_valid[q] && bank_of(st_stage[q].addr) == b && !dropped[q]
                     && (seq_before(st_stage[q].seq, st_stage[p].seq)
                         || (st_stage[q].seq == st_stage[p].seq && q < p))) begin
          st_status[p] = ST_REPLAY_BANK;
          count[CNT_ST_REPLAY_BANK]++;
        end else begin
          for (int i = 0; i < entries; i++) begin
            if (!ent[b][i].valid && ent[b][i].freed + REUSE_GUARD + 1 <= now) begin
              write_index[p] = i;
              break;
            end
          end
          if (write_index[p] < 0) begin
            st_status[p] = ST_REPLAY_FULL;
            count[CNT_ST_REPLAY_FULL]++;
          end else begin
            st_status[p] = ST_WRITTEN;
            count[CNT_ST_WRITTEN]++;
          end
        end
      end

      // Commit match against the entries of this cycle. A store counts as committed from the cycle
      // after its commit is taken, so an entry matched at the edge before is no longer a candidate.
      for (int k = 0; k < 2; k++) begin
        entry_ref_t slot[$];
        if (!cmt_stage_valid[k])
          continue;
        for (int b = 0; b < BANKS; b++) begin
          for (int i = 0; i < entries; i++) begin
            bit pending;
            pending = 0;
            foreach (commit_matched[m])
              if (commit_matched[m].bank == b && commit_matched[m].entry == i)
                pending = 1;
            if (ent[b][i].valid && !ent[b][i].committed && !pending && ent[b][i].seq == cmt_stage_seq[k]) begin
              entry_ref_t r;
              r.bank = b;
              r.entry = i;
              slot.push_back(r);
            end
          end
        end
        if (slot.size() == 0)
          err[ERR_UNMATCHED_COMMIT] = 1;
        // lower address first
        for (int m = 0; m < slot.size(); m++)
          for (int n = m + 1; n < slot.size(); n++)
            if (entry_addr(slot[n].bank, slot[n].entry) < entry_addr(slot[m].bank, slot[m].entry)) begin
              entry_ref_t t;
              t = slot[m];
              slot[m] = slot[n];
              slot[n] = t;
            end
        foreach (slot[m])
          matched.push_back(slot[m]);
      end

      // Flush marks against the entries of this cycle; a commit of the same cycle wins
      if (flush_stage_valid) begin
        for (int b = 0; b < BANKS; b++) begin
          for (int i = 0; i < entries; i++) begin
            bit keep;
            keep = 0;
            foreach (matched[m])
              if (matched[m].bank == b && matched[m].entry == i)
                keep = 1;
            foreach (commit_matched[m])
              if (commit_matched[m].bank == b && commit_matched[m].entry == i)
                keep = 1;
            if (ent[b][i].valid && !ent[b][i].committed && ent[b][i].remove_at < 0 && !keep
                && at_or_after(ent[b][i].seq, flush_stage_seq))
              ent[b][i].remove_at = now + 1;
          end
        end
      end

      // Edge updates: commits registered at the previous edge
      foreach (commit_matched[m]) begin
        drain_t d;
        int b;
        int i;
        b = commit_matched[m].bank;
        i = commit_matched[m].entry;
        ent[b][i].committed = 1;
        d.bank = b;
        d.entry = i;
        d.addr = entry_addr(b, i);
        d.mask = ent[b][i].mask;
        d.data = ent[b][i].data;
        d.perr = ent[b][i].bad_parity;
        d.seq = ent[b][i].seq;
        d.pushed = now;
        drain_queue.push_back(d);
      end
      commit_matched = matched;

      // Edge updates: releases after drain and removals after flush
      released = 0;
      for (int b = 0; b < BANKS; b++) begin
        for (int i = 0; i < entries; i++) begin
          if (ent[b][i].valid && ent[b][i].remove_at == now) begin
            ent[b][i].valid = 0;
            ent[b][i].committed = 0;
              ent[b][i].remove_at = -1;
            ent[b][i].freed = now;
            released++;
          end
        end
      end

      // Edge updates: store writes
      for (int p = 0; p < STORE_PORTS; p++) begin
        store_response_t rsp;
        if (!st_stage_valid[p])
          continue;
        if (write_index[p] >= 0) begin
          int b;
          int n;
          b = bank_of(st_stage[p].addr);
          n = write_index[p];
          for (int j = 0; j < entries; j++) begin
            if (j != n && ent[b][j].valid) begin
              older[b][j][n] = ent[b][j].committed || seq_before(ent[b][j].seq, st_stage[p].seq);
              older[b][n][j] = !older[b][j][n];
            end
          end
          ent[b][n].valid = 1;
          ent[b][n].committed = 0;
          ent[b][n].remove_at = -1;
          ent[b][n].tag = tag_of(st_stage[p].addr);
          ent[b][n].mask = st_stage[p].mask;
          ent[b][n].data = st_stage[p].data;
          ent[b][n].seq = st_stage[p].seq;
          ent[b][n].bad_parity = 0;
          if (ctrl[CTRL_PERR_INJECT]) begin
            ent[b][n].bad_parity = 1;
            ctrl[CTRL_PERR_INJECT] = 0;
          end
        end
        rsp.seq = st_stage[p].seq;
        rsp.status = st_status[p];
        rsp.taken = st_stage[p].taken;
        rsp.avail = now;
        st_responses[p].push(rsp);
      end

      // Credit pool
      if (first_run) begin
        in_take = 0;
        in_return = 0;
      end
      net = pool - in_take + in_return + released_last;
      credits_out = pool;
      if (net < 0 || net > credits)
        err[ERR_CREDIT_OVERRUN] = 1;
      pool = net < 0 ? 0 : (net > credits ? credits : net);
      released_last = released;

      // Search of the loads taken at the previous edge, against the entries after this edge
      for (int p = 0; p < LOAD_PORTS; p++) begin
        lost[p] = 0;
        if (!ld_stage_valid[p])
          continue;
        for (int q = 0; q < LOAD_PORTS; q++) begin
          if (q == p || !ld_stage_valid[q] || bank_of(ld_stage[q].addr) != bank_of(ld_stage[p].addr))
            continue;
          if (seq_before(ld_stage[q].seq, ld_stage[p].seq) || (ld_stage[q].seq == ld_stage[p].seq && q < p))
            lost[p] = 1;
        end
      end
      for (int p = 0; p < LOAD_PORTS; p++) begin
        load_result_t r;
        if (!ld_stage_valid[p])
          continue;
        r = search(ld_stage[p], lost[p]);
        if (!lost[p])
          count[CNT_SEARCH]++;
        if (!r.either)
          case (r.status)
            LD_FWD: add_event(r.avail, CNT_FWD, r.perr ? ERR_FWD_PARITY : -1);
            LD_REPLAY_BANK: add_event(r.avail, CNT_LD_REPLAY_BANK, -1);
            LD_REPLAY_PARTIAL: add_event(r.avail, CNT_LD_REPLAY_PARTIAL, -1);
            default: ;
          endcase
        ld_results[p].push(r);
      end

      // Transfers of this edge enter the pipeline
      for (int p = 0; p < LOAD_PORTS; p++) begin
        ld_stage_valid[p] = in_ld_take[p];
        ld_stage[p] = in_ld[p];
        ld_stage[p].taken = now;
        ld_outstanding[p] += in_ld_take[p] ? 1 : 0;
        exp_ld_ready[p] = ld_outstanding[p] < RQ_DEPTH;
      end
      for (int p = 0; p < STORE_PORTS; p++) begin
        st_stage_valid[p] = in_st_take[p];
        st_stage[p] = in_st[p];
        st_stage[p].taken = now;
        st_outstanding[p] += in_st_take[p] ? 1 : 0;
        exp_st_ready[p] = st_outstanding[p] < SQ_DEPTH;
      end
      cmt_stage_valid = first_run ? 2'b00 : in_cmt_valid;
      cmt_stage_seq = in_cmt_seq;
      flush_stage_valid = first_run ? 1'b0 : in_flush_valid;
      flush_stage_seq = in_flush_seq;

      exp_credits = credits_out;
      active_1 = 0;
      snapshot();
      check_reads();
      clear_inputs();
    endfunction

    function void snapshot();
      snapshot_t s;
      s.active = active;
      s.ctrl = ctrl;
      s.err = err;
      s.pool = pool;
      s.credits_out = credits_out;
      for (int k = 0; k < COUNTERS; k++)
        s.count[k] = count[k];
      history.push_back(s);
    endfunction

    // Registers as the core domain holds them after an edge
    function snapshot_t snapshot_at(longint edge_number);
      int position;
      if (edge_number < history_base)
        position = 0;
      else if (edge_number - history_base >= history.size())
        position = history.size() - 1;
      else
        position = int'(edge_number - history_base);
      return history[position];
    endfunction

    function bit mapped(logic [11:0] addr);
      return addr[11:2] <= REG_CNT_DRAIN[11:2];
    endfunction

    // A write that the bench found answered OKAY with no core reset around it
    function void axi_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb);
      if (addr[11:2] == REG_CTRL[11:2] && strb[0])
        ctrl = data[1:0];
      if (addr[11:2] == REG_ERR[11:2] && strb[0])
        err = err & ~data[3:0];
    endfunction

    // A finished AXI read, checked once the window lies in the past
    function void axi_read(logic [11:0] addr, logic [31:0] data, longint from_cycle, longint to_cycle);
      read_t r;
      r.addr = addr;
      r.data = data;
      r.from_cycle = from_cycle;
      r.to_cycle = to_cycle;
      reads.push_back(r);
    endfunction

    function void check_reads();
      read_t keep[$];
      foreach (reads[k]) begin
        if (reads[k].to_cycle + READ_SLACK <= now)
          check_read(reads[k]);
        else
          keep.push_back(reads[k]);
      end
      reads = keep;
    endfunction

    // The value of an OKAY read lies among those the register held around the access
    function void check_read(read_t r);
      bit ok;
      logic [31:0] low;
      logic [31:0] high;
      int reg_index;
      ok = 0;
      reg_index = int'(r.addr[5:2]);
      low = '1;
      high = 0;
      for (longint c = r.from_cycle - READ_SLACK; c <= r.to_cycle + READ_SLACK; c++) begin
        snapshot_t s;
        s = snapshot_at(c);
        case (reg_index)
          0: ok = r.data == (ID_BASE | 32'(entries));
          1: ok = ok || r.data == {30'd0, s.ctrl};
          2: ok = ok || r.data == {28'd0, s.err};
          3: ok = ok || r.data == 32'(s.pool) || r.data == 32'(s.credits_out);
          default: begin
            if (s.count[reg_index - 4] < low)
              low = s.count[reg_index - 4];
            if (s.count[reg_index - 4] > high)
              high = s.count[reg_index - 4];
          end
        endcase
      end
      if (reg_index >= 4)
        ok = r.data >= low && r.data <= high;
      if (!ok) begin
        if (reg_index >= 4)
          fail($sformatf("read of %h gave %0d, expected %0d to %0d (cycles %0d to %0d)", r.addr, r.data, low,
                         high, r.from_cycle, r.to_cycle));
        else
          fail($sformatf("read of %h gave %h, now %h (cycles %0d to %0d)", r.addr, r.data,
                         reg_index == 0 ? (ID_BASE | 32'(entries)) : reg_index == 1 ? 32'(ctrl) :
                         reg_index == 2 ? 32'(err) : 32'(pool), r.from_cycle, r.to_cycle));
      end
    endfunction

    // Idle means nothing in flight and nothing left in the banks
    function bit idle();
      for (int p = 0; p < LOAD_PORTS; p++)
        if (ld_outstanding[p] != 0)
          return 0;
      for (int p = 0; p < STORE_PORTS; p++)
        if (st_outstanding[p] != 0)
          return 0;
      for (int b = 0; b < BANKS; b++)
        for (int i = 0; i < entries; i++)
          if (ent[b][i].valid)
            return 0;
      return drain_queue.size() == 0 && commit_matched.size() == 0 && released_last == 0;
    endfunction

  endclass

endpackage
