// Core side of the testbench: a reorder buffer that issues legal traffic to the store queue
package stq_core_pkg;
  import stq_ref_pkg::*;

  localparam int PENDING = 0;
  localparam int PRESENTED = 1;
  localparam int WRITTEN = 2;
  localparam int DONE = 3;
  localparam int NO_CREDIT = 4;

  // One load or one store (with up to two parts) of the program
  class instruction;
    longint useq;
    bit is_store;
    int parts;
    logic [44:0] addr[2];
    logic [7:0] mask[2];
    logic [63:0] data[2];
    int state[2];
    longint retry_at[2];
    int full_replays;
    int credit_waits;
    bit discarded;
  endclass

  typedef struct {
    instruction op;
    int part;
    bit discarded;
    logic [63:0] l1_data;
    logic [63:0] drained_data;
  } flight_t;

  typedef struct {
    longint visible;
    logic [44:0] addr;
    logic [7:0] mask;
    logic [63:0] data;
  } l1_write_t;

  function automatic logic [63:0] merge_bytes(logic [63:0] old_data, logic [63:0] new_data, logic [7:0] mask);
    logic [63:0] result;
    result = old_data;
    for (int i = 0; i < 8; i++)
      if (mask[i])
        result[8*i +: 8] = new_data[8*i +: 8];
    return result;
  endfunction

  class stq_core;
    // Traffic shape
    int load_pct;
    int store_pct;
    int dispatch_max;
    int store_mix_pct;
    int split_pct;
    int late_split_pct;
    int address_delay;
    int split_flush_after;
    int flush_permille;
    int ld_rsp_ready_pct;
    int st_rsp_ready_pct;
    int dr_ready_pct;
    int tags;
    int bank_skew_pct;
    logic [42:0] tag_base;
    int rob_limit;
    int replay_delay;
    int partial_delay;
    int full_flush_after;
    int commit_pct;
    bit enabled;
    bit workload;
    int epoch;

    // Program state
    instruction rob[$];
    longint next_useq;
    longint now;
    fifo #(instruction) ld_queue[LOAD_PORTS];
    fifo #(flight_t) st_queue[STORE_PORTS];
    fifo #(flight_t) ld_flight[LOAD_PORTS];
    fifo #(flight_t) st_flight[STORE_PORTS];
    int return_pending;
    int take_1;
    int take_2;
    int credits_seen;
    longint workload_start;
    int workload_epochs;
    longint flush_useq;

    // The L1 shows a drained store from the third cycle after its transfer, the latest that the
    // hand-off allows. The drained image takes each store at its transfer, and it is what a load
    // that misses in the queue must read.
    logic [63:0] l1[logic [44:0]];
    logic [63:0] drained_image[logic [44:0]];
    l1_write_t l1_pending[$];

    // Statistics
    int loads_done;
    int stores_committed;
    int flushes;
    int full_flushes;
    int split_flushes;
    int late_splits;

    // Drive for the next cycle
    bit ld_valid[LOAD_PORTS];
    logic [44:0] ld_addr[LOAD_PORTS];
    logic [7:0] ld_mask[LOAD_PORTS];
    logic [9:0] ld_seq[LOAD_PORTS];
    bit ld_rsp_ready[LOAD_PORTS];
    bit st_valid[STORE_PORTS];
    logic [44:0] st_addr[STORE_PORTS];
    logic [7:0] st_mask[STORE_PORTS];
    logic [63:0] st_data[STORE_PORTS];
    logic [9:0] st_seq[STORE_PORTS];
    bit st_rsp_ready[STORE_PORTS];
    bit dr_ready;
    bit [1:0] cmt_valid;
    logic [9:0] cmt_seq[2];
    bit flush_valid;
    logic [9:0] flush_seq;
    int take;
    int give_back;

    function new();
      load_pct = 60;
      store_pct = 60;
      dispatch_max = 3;
      store_mix_pct = 45;
      split_pct = 10;
      late_split_pct = 50;
      address_delay = 8;
      split_flush_after = 8;
      flush_permille = 15;
      ld_rsp_ready_pct = 90;
      st_rsp_ready_pct = 90;
      dr_ready_pct = 85;
      tags = 3;
      bank_skew_pct = 0;
      tag_base = 43'h12_3456_7000;
      rob_limit = 96;
      replay_delay = 4;
      partial_delay = 16;
      full_flush_after = 3;
      commit_pct = 100;
      enabled = 0;
      workload = 0;
      epoch = 8;
      next_useq = 100;
      now = 0;
      foreach (ld_queue[p]) begin
        ld_queue[p] = new();
        ld_flight[p] = new();
      end
      foreach (st_queue[p]) begin
        st_queue[p] = new();
        st_flight[p] = new();
      end
      loads_done = 0;
      stores_committed = 0;
      flushes = 0;
      full_flushes = 0;
      split_flushes = 0;
      late_splits = 0;
      reset();
    endfunction

    // Everything in flight is lost with a core reset
    function void reset();
      rob.delete();
      for (int p = 0; p < LOAD_PORTS; p++) begin
        ld_queue[p].clear();
        ld_flight[p].clear();
        ld_valid[p] = 0;
        ld_rsp_ready[p] = 0;
      end
      for (int p = 0; p < STORE_PORTS; p++) begin
        st_queue[p].clear();
        st_flight[p].clear();
        st_valid[p] = 0;
        st_rsp_ready[p] = 0;
      end
      dr_ready = 0;
      cmt_valid = 0;
      flush_valid = 0;
      take = 0;
      give_back = 0;
      return_pending = 0;
      take_1 = 0;
      take_2 = 0;
      credits_seen = 0;
      workload_start = -1;
      workload_epochs = 0;
    endfunction

    function logic [9:0] seq_of(longint useq);
      return useq[9:0];
    endfunction

    function logic [7:0] random_mask();
      int kind;
      int offset;
      kind = $urandom_range(0, 9);
      case (kind)
        0, 1, 2: return 8'hFF;
        3, 4: return $urandom_range(0, 1) ? 8'h0F : 8'hF0;
        5, 6: begin
          offset = 2 * $urandom_range(0, 3);
          return 8'h03 << offset;
        end
        7, 8: return 8'h01 << $urandom_range(0, 7);
        default: return 8'($urandom_range(1, 255));
      endcase
    endfunction

    function logic [44:0] random_addr(bit skew = 0);
      logic [1:0] bank;
      bank = skew && $urandom_range(0, 99) < bank_skew_pct ? 2'd0 : 2'($urandom_range(0, 3));
      return {tag_base + 43'($urandom_range(0, tags - 1)), bank};
    endfunction

    function instruction new_load(logic [44:0] addr, logic [7:0] mask);
      instruction op;
      op = new();
      op.useq = next_useq++;
      op.is_store = 0;
      op.parts = 1;
      op.addr[0] = addr;
      op.mask[0] = mask;
      op.data[0] = 0;
      op.state[0] = PENDING;
      op.retry_at[0] = 0;
      op.full_replays = 0;
      op.discarded = 0;
      rob.push_back(op);
      return op;
    endfunction

    // A late split is found only once the address is known, some cycles after dispatch, and its
    // second part then waits for a credit of its own.
    function instruction new_store(logic [44:0] addr, logic [7:0] mask, bit split, bit late = 0);
      instruction op;
      op = new();
      op.useq = next_useq++;
      op.is_store = 1;
      op.parts = split ? 2 : 1;
      op.addr[0] = addr;
      op.mask[0] = mask;
      op.data[0] = {$urandom, $urandom};
      op.state[0] = PENDING;
      op.retry_at[0] = 0;
      op.addr[1] = addr + 45'd1;
      op.data[1] = {$urandom, $urandom};
      op.state[1] = split ? PENDING : DONE;
      op.retry_at[1] = 0;
      if (split) begin
        int high;
        int low;
        high = $urandom_range(1, 7);
        low = $urandom_range(1, 7);
        op.mask[0] = 8'hFF << (8 - high);
        op.mask[1] = 8'hFF >> (8 - low);
      end
      if (late) begin
        op.state[1] = NO_CREDIT;
        op.retry_at[0] = now + $urandom_range(1, address_delay);
        op.retry_at[1] = op.retry_at[0];
        late_splits++;
      end
      op.full_replays = 0;
      op.credit_waits = 0;
      op.discarded = 0;
      rob.push_back(op);
      return op;
    endfunction

    function int credit_view();
      return credits_seen - take_1 - take_2 - take;
    endfunction

    function void drained(longint at, logic [44:0] addr, logic [7:0] mask, logic [63:0] data);
      l1_write_t w;
      drained_image[addr] = merge_bytes(drained_image.exists(addr) ? drained_image[addr] : 64'd0, data, mask);
      w.visible = at + 3;
      w.addr = addr;
      w.mask = mask;
      w.data = data;
      l1_pending.push_back(w);
    endfunction

    // Reads come in cycle order
    function logic [63:0] l1_read(logic [44:0] addr, longint at);
      while (l1_pending.size() > 0 && l1_pending[0].visible <= at) begin
        l1_write_t w;
        w = l1_pending.pop_front();
        l1[w.addr] = merge_bytes(l1.exists(w.addr) ? l1[w.addr] : 64'd0, w.data, w.mask);
      end
      return l1.exists(addr) ? l1[addr] : 64'd0;
    endfunction

    // A second part whose address is known and that has no credit yet
    function bit needs_credit(instruction op);
      return op.is_store && op.parts == 2 && op.state[1] == NO_CREDIT && op.retry_at[1] <= now + 1;
    endfunction

    // Observations of the edge that closed the cycle. The L1 is read in the cycle of the transfer,
    // because a read before it can miss a store that drains while the load waits at the port.
    function void load_taken(int p, longint at);
      flight_t f;
      instruction op;
      op = ld_queue[p].pop();
      f.op = op;
      f.part = 0;
      f.discarded = op.discarded;
      f.l1_data = l1_read(op.addr[0], at);
      f.drained_data = drained_image.exists(op.addr[0]) ? drained_image[op.addr[0]] : 64'd0;
      ld_flight[p].push(f);
    endfunction

    // Returns 1 when a LD_MISS leaves the load with L1 bytes older than the drained stores
    function bit load_result(int p, logic [1:0] status, output logic [63:0] l1_data,
                             output logic [63:0] drained_data);
      flight_t f;
      logic [63:0] byte_mask;
      l1_data = 0;
      drained_data = 0;
      if (ld_flight[p].size() == 0)
        return 0;
      f = ld_flight[p].pop();
      if (f.discarded || f.op.discarded)
        return 0;
      for (int i = 0; i < 8; i++)
        byte_mask[8*i +: 8] = {8{f.op.mask[0][i]}};
      l1_data = f.l1_data & byte_mask;
      drained_data = f.drained_data & byte_mask;
      if (status == LD_MISS || status == LD_FWD || workload) begin
        f.op.state[0] = DONE;
        loads_done++;
      end else begin
        f.op.state[0] = PENDING;
        f.op.retry_at[0] = now + $urandom_range(1, status == LD_REPLAY_PARTIAL ? partial_delay : replay_delay);
      end
      return status == LD_MISS && l1_data != drained_data;
    endfunction

    function void store_taken(int p);
      flight_t f;
      f = st_queue[p].pop();
      f.discarded = f.op.discarded;
      st_flight[p].push(f);
    endfunction

    function void store_response(int p, logic [1:0] status);
      flight_t f;
      if (st_flight[p].size() == 0)
        return;
      f = st_flight[p].pop();
      if (f.discarded || f.op.discarded) begin
        // a written part belongs to the queue, which frees it at the flush
        if (status != ST_WRITTEN)
          return_pending++;
        return;
      end
      case (status)
        ST_WRITTEN: f.op.state[f.part] = WRITTEN;
        ST_REPLAY_FULL: begin
          f.op.state[f.part] = PENDING;
          f.op.retry_at[f.part] = now + $urandom_range(1, replay_delay);
          f.op.full_replays++;
        end
        default: begin
          f.op.state[f.part] = PENDING;
          f.op.retry_at[f.part] = now + $urandom_range(1, replay_delay);
        end
      endcase
    endfunction

    // A committed store must not be younger than a load still in flight
    function bit load_in_flight_up_to(longint useq);
      for (int p = 0; p < LOAD_PORTS; p++) begin
        fifo #(flight_t) flights;
        fifo #(instruction) waiting;
        flights = ld_flight[p];
        waiting = ld_queue[p];
        foreach (flights.items[k])
          if (flights.items[k].op.useq <= useq)
            return 1;
        foreach (waiting.items[k])
          if (waiting.items[k].useq <= useq)
            return 1;
      end
      return 0;
    endfunction

    function bit store_written(instruction op);
      for (int k = 0; k < op.parts; k++)
        if (op.state[k] != WRITTEN)
          return 0;
      return 1;
    endfunction

    // Retire in order; up to two stores commit per cycle
    function void retire();
      int slot;
      slot = 0;
      while (rob.size() > 0 && slot < 2) begin
        instruction head;
        head = rob[0];
        if (!head.is_store) begin
          if (head.state[0] != DONE)
            break;
          void'(rob.pop_front());
          continue;
        end
        if (!store_written(head) || load_in_flight_up_to(head.useq) || $urandom_range(0, 99) >= commit_pct)
          break;
        cmt_valid[slot] = 1;
        cmt_seq[slot] = seq_of(head.useq);
        stores_committed++;
        slot++;
        void'(rob.pop_front());
      end
    endfunction

    function void discard_flights(fifo #(flight_t) flights, longint useq);
      foreach (flights.items[k]) begin
        flight_t f;
        f = flights.items[k];
        if (f.op.useq >= useq) begin
          f.discarded = 1;
          flights.items[k] = f;
        end
      end
    endfunction

    // Flush every instruction at or after useq
    function void flush(longint useq);
      instruction keep[$];
      flush_valid = 1;
      flush_seq = seq_of(useq);
      flush_useq = useq;
      flushes++;
      foreach (rob[k]) begin
        instruction op;
        op = rob[k];
        if (op.useq < useq) begin
          keep.push_back(op);
          continue;
        end
        op.discarded = 1;
        if (op.is_store)
          for (int j = 0; j < op.parts; j++)
            if (op.state[j] == PENDING)
              return_pending++;
      end
      rob = keep;
      for (int p = 0; p < LOAD_PORTS; p++)
        discard_flights(ld_flight[p], useq);
      for (int p = 0; p < STORE_PORTS; p++)
        discard_flights(st_flight[p], useq);
      next_useq = useq;
    endfunction

    // Requests of discarded instructions leave the port queues. The head stays for the flush cycle,
    // so that a store taken with the flush answers DROPPED, and goes in the next.
    function void prune_queues(bit keep_head);
      for (int p = 0; p < LOAD_PORTS; p++) begin
        fifo #(instruction) waiting;
        instruction keep[$];
        waiting = ld_queue[p];
        foreach (waiting.items[k])
          if (!waiting.items[k].discarded || (keep_head && k == 0))
            keep.push_back(waiting.items[k]);
        waiting.items = keep;
      end
      for (int p = 0; p < STORE_PORTS; p++) begin
        fifo #(flight_t) waiting;
        flight_t keep[$];
        waiting = st_queue[p];
        foreach (waiting.items[k]) begin
          if (!waiting.items[k].op.discarded || (keep_head && k == 0))
            keep.push_back(waiting.items[k]);
          else
            return_pending++;
        end
        waiting.items = keep;
      end
    endfunction

    // Plan the inputs of the next cycle
    function void plan(longint edge_number);
      now = edge_number;
      take_2 = take_1;
      take_1 = take;
      take = 0;
      give_back = 0;
      cmt_valid = 0;
      flush_valid = 0;

      // withdraw what a flush of the previous cycle discarded
      prune_queues(0);

      if (!enabled) begin
        for (int p = 0; p < LOAD_PORTS; p++)
          ld_valid[p] = 0;
        for (int p = 0; p < STORE_PORTS; p++)
          st_valid[p] = 0;
        return;
      end

      if (workload)
        plan_workload();
      else
        plan_random();

      prune_queues(1);

      if (return_pending > 0) begin
        give_back = return_pending > 255 ? 255 : return_pending;
        return_pending -= give_back;
      end

      for (int p = 0; p < LOAD_PORTS; p++) begin
        ld_valid[p] = ld_queue[p].size() > 0;
        if (ld_valid[p]) begin
          instruction op;
          op = ld_queue[p].peek();
          ld_addr[p] = op.addr[0];
          ld_mask[p] = op.mask[0];
          ld_seq[p] = seq_of(op.useq);
        end
      end
      for (int p = 0; p < STORE_PORTS; p++) begin
        st_valid[p] = st_queue[p].size() > 0;
        if (st_valid[p]) begin
          flight_t f;
          f = st_queue[p].peek();
          st_addr[p] = f.op.addr[f.part];
          st_mask[p] = f.op.mask[f.part];
          st_data[p] = f.op.data[f.part];
          st_seq[p] = seq_of(f.op.useq);
        end
      end
    endfunction

    function void plan_random();
      int dispatched;
      int waiting;
      instruction oldest_store;

      for (int p = 0; p < LOAD_PORTS; p++)
        ld_rsp_ready[p] = $urandom_range(0, 99) < ld_rsp_ready_pct;
      for (int p = 0; p < STORE_PORTS; p++)
        st_rsp_ready[p] = $urandom_range(0, 99) < st_rsp_ready_pct;
      dr_ready = $urandom_range(0, 99) < dr_ready_pct;

      retire();

      // The oldest uncommitted store that keeps finding its bank full forces a flush of all younger
      oldest_store = null;
      foreach (rob[k])
        if (rob[k].is_store) begin
          oldest_store = rob[k];
          break;
        end
      if (oldest_store != null && oldest_store.full_replays >= full_flush_after) begin
        oldest_store.full_replays = 0;
        if (rob[rob.size() - 1].useq > oldest_store.useq) begin
          full_flushes++;
          flush(oldest_store.useq + 1);
          return;
        end
      end

      // When the oldest store waits for the credit of its second part, the credits may all be held by
      // younger stores, which cannot commit before it. After a few cycles without a credit the core
      // flushes everything younger, and no store is dispatched until that credit is taken.
      if (oldest_store != null && needs_credit(oldest_store) && credit_view() < 1) begin
        oldest_store.credit_waits++;
        if (oldest_store.credit_waits >= split_flush_after && rob[rob.size() - 1].useq > oldest_store.useq) begin
          oldest_store.credit_waits = 0;
          split_flushes++;
          flush(oldest_store.useq + 1);
          return;
        end
      end

      // a mispredict; some land on a store on its port, which then answers DROPPED
      if (rob.size() > 1 && $urandom_range(0, 999) < flush_permille) begin
        for (int p = 0; p < STORE_PORTS; p++) begin
          if (st_queue[p].size() == 0 && $urandom_range(0, 99) < 40) begin
            foreach (rob[k]) begin
              if (rob[k].is_store && rob[k].state[0] == PENDING && rob[k].retry_at[0] <= now + 1) begin
                flight_t f;
                f.op = rob[k];
                f.part = 0;
                f.discarded = 0;
                f.op.state[0] = PRESENTED;
                st_queue[p].push(f);
                flush(f.op.useq);
                return;
              end
            end
          end
        end
        flush(rob[$urandom_range(1, rob.size() - 1)].useq);
        return;
      end

      // second credits, oldest store first
      waiting = 0;
      foreach (rob[k]) begin
        if (!needs_credit(rob[k]))
          continue;
        if (take < 3 && credit_view() >= 1) begin
          take++;
          rob[k].state[1] = PENDING;
          rob[k].credit_waits = 0;
        end else begin
          waiting++;
        end
      end

      // dispatch
      dispatched = 0;
      while (dispatched < dispatch_max && rob.size() < rob_limit && $urandom_range(0, 99) < 70) begin
        if ($urandom_range(0, 99) < store_mix_pct) begin
          bit split;
          bit late;
          split = $urandom_range(0, 99) < split_pct;
          late = split && $urandom_range(0, 99) < late_split_pct;
          if (waiting > 0 || take + (split && !late ? 2 : 1) > 3 || credit_view() < (split && !late ? 2 : 1))
            break;
          take += split && !late ? 2 : 1;
          void'(new_store(random_addr(1), $urandom_range(0, 1) ? 8'hFF : random_mask(), split, late));
        end else begin
          void'(new_load(random_addr(), random_mask()));
        end
        dispatched++;
      end

      // issue, out of order among the oldest few
      for (int p = 0; p < LOAD_PORTS; p++) begin
        instruction choice[$];
        if (ld_queue[p].size() > 0 || $urandom_range(0, 99) >= load_pct)
          continue;
        foreach (rob[k]) begin
          if (!rob[k].is_store && rob[k].state[0] == PENDING && rob[k].retry_at[0] <= now + 1)
            choice.push_back(rob[k]);
          if (choice.size() >= 4)
            break;
        end
        if (choice.size() > 0) begin
          instruction op;
          op = choice[$urandom_range(0, choice.size() - 1)];
          op.state[0] = PRESENTED;
          ld_queue[p].push(op);
        end
      end
      for (int p = 0; p < STORE_PORTS; p++) begin
        flight_t choice[$];
        if (st_queue[p].size() > 0 || $urandom_range(0, 99) >= store_pct)
          continue;
        foreach (rob[k]) begin
          if (rob[k].is_store)
            for (int j = 0; j < rob[k].parts; j++)
              if (rob[k].state[j] == PENDING && rob[k].retry_at[j] <= now + 1) begin
                flight_t f;
                f.op = rob[k];
                f.part = j;
                f.discarded = 0;
                choice.push_back(f);
              end
          if (choice.size() >= 4)
            break;
        end
        if (choice.size() > 0) begin
          flight_t f;
          f = choice[$urandom_range(0, choice.size() - 1)];
          f.op.state[f.part] = PRESENTED;
          st_queue[p].push(f);
        end
      end
    endfunction

    // Full load in epochs of the given length. Each cycle carries three loads to three banks and
    // two stores to two banks. Half the stores of an epoch are on a wrong path and are flushed at
    // its last cycle, since drain takes one store a cycle and writes come two a cycle. The two
    // oldest stores of an epoch go last, so that no store of the flush cycle is dropped.
    function void plan_workload();
      longint cycle;
      int j;
      int first_bank;

      for (int p = 0; p < LOAD_PORTS; p++)
        ld_rsp_ready[p] = 1;
      for (int p = 0; p < STORE_PORTS; p++)
        st_rsp_ready[p] = 1;
      dr_ready = 1;

      retire();

      if (workload_start < 0)
        workload_start = now + 1;
      cycle = now + 1 - workload_start;
      j = int'(cycle % epoch);

      if (j == 0) begin
        for (int g = 0; g < epoch; g++) begin
          if (g == epoch / 2)
            flush_useq = next_useq;
          for (int k = 0; k < 5; k++) begin
            if (k % 2 == 0)
              void'(new_load(0, 8'hFF));
            else
              void'(new_store(0, 8'hFF, 0));
          end
        end
      end

      // loads of group j
      first_bank = int'(cycle % 4);
      for (int k = 0; k < 3; k++) begin
        instruction op;
        op = rob[rob.size() - 5 * epoch + 5 * j + 2 * k];
        op.addr[0] = {tag_base + 43'($urandom_range(0, tags - 1)), 2'((first_bank + k) % 4)};
        op.mask[0] = $urandom_range(0, 3) == 0 ? 8'hFF : 8'h0F << (4 * $urandom_range(0, 1));
        op.state[0] = PRESENTED;
        ld_queue[k].push(op);
      end

      // stores of group j+1, or of group 0 in the last cycle
      for (int k = 0; k < 2; k++) begin
        flight_t f;
        int g;
        g = j == epoch - 1 ? 0 : j + 1;
        f.op = rob[rob.size() - 5 * epoch + 5 * g + 2 * k + 1];
        f.part = 0;
        f.discarded = 0;
        f.op.addr[0] = {tag_base + 43'($urandom_range(0, tags - 1)), 2'((first_bank + 1 + 2 * k) % 4)};
        f.op.state[0] = PRESENTED;
        st_queue[k].push(f);
        take++;
      end

      // The first epochs keep every store, which leaves a standing drain backlog
      if (j == epoch - 1) begin
        workload_epochs++;
        if (workload_epochs > 2)
          flush(flush_useq);
      end
    endfunction

  endclass

endpackage
