// Store queue parameters, status codes and shared functions
package stq_pkg;

  // sizes
  localparam int ENTRIES = 16;
  localparam int BANKS = 4;
  localparam int LOAD_PORTS = 3;
  localparam int STORE_PORTS = 2;
  localparam int SEQ_W = 10;
  localparam int TAG_W = 43;
  localparam int DATA_W = 64;
  localparam int MASK_W = 8;
  localparam int RQ_DEPTH = 8;
  localparam int SQ_DEPTH = 4;
  localparam int SCAN_CHAINS = 16;
  localparam int REUSE_GUARD = 3;
  localparam int CREDITS = BANKS * ENTRIES;

  // derived widths
  localparam int BANK_W = $clog2(BANKS);
  localparam int ADDR_W = TAG_W + BANK_W;
  localparam int INDEX_W = 5;
  localparam int WORD_W = 46;
  localparam int HALF_W = DATA_W / 2;
  localparam int GUARD_W = $clog2(REUSE_GUARD + 1);
  localparam int CREDIT_W = 8;
  localparam int DRAIN_DEPTH = CREDITS;

  // Each copy of a bank's search register feeds this many entries.
  localparam int SEARCH_GROUP = 8;
  localparam int SEARCH_COPIES = (ENTRIES + SEARCH_GROUP - 1) / SEARCH_GROUP;

  // load status
  localparam logic [1:0] LD_MISS = 2'd0;
  localparam logic [1:0] LD_FWD = 2'd1;
  localparam logic [1:0] LD_REPLAY_BANK = 2'd2;
  localparam logic [1:0] LD_REPLAY_PARTIAL = 2'd3;

  // store status
  localparam logic [1:0] ST_WRITTEN = 2'd0;
  localparam logic [1:0] ST_REPLAY_BANK = 2'd1;
  localparam logic [1:0] ST_REPLAY_FULL = 2'd2;
  localparam logic [1:0] ST_DROPPED = 2'd3;

  // AXI responses
  localparam logic [1:0] AXI_OKAY = 2'b00;
  localparam logic [1:0] AXI_SLVERR = 2'b10;

  // register map, word index of the byte address
  localparam logic [9:0] REG_ID = 10'd0;
  localparam logic [9:0] REG_CTRL = 10'd1;
  localparam logic [9:0] REG_ERR = 10'd2;
  localparam logic [9:0] REG_CREDITS = 10'd3;
  localparam logic [9:0] REG_CNT_FIRST = 10'd4;
  localparam logic [9:0] REG_LAST = 10'd11;
  localparam int COUNTERS = 8;
  localparam logic [31:0] ID_VALUE = 32'h5351_0000 | 32'(ENTRIES);

  // error bits
  localparam int ERR_FWD_PARITY = 0;
  localparam int ERR_DRAIN_PARITY = 1;
  localparam int ERR_UNMATCHED_COMMIT = 2;
  localparam int ERR_CREDIT_OVERRUN = 3;

  // counter order, as in the register map
  localparam int CNT_SEARCH = 0;
  localparam int CNT_FWD = 1;
  localparam int CNT_LD_REPLAY_BANK = 2;
  localparam int CNT_LD_REPLAY_PARTIAL = 3;
  localparam int CNT_ST_WRITTEN = 4;
  localparam int CNT_ST_REPLAY_BANK = 5;
  localparam int CNT_ST_REPLAY_FULL = 6;
  localparam int CNT_DRAIN = 7;

  // Sequence a is before b when b - a, modulo 1024, lies in 1..511.
  function automatic logic seq_before(logic [SEQ_W-1:0] a, logic [SEQ_W-1:0] b);
    logic [SEQ_W-1:0] distance;
    distance = b - a;
    return (distance != '0) && !distance[SEQ_W-1];
  endfunction

  // Sequence s is at or after f when s - f, modulo 1024, lies in 0..511.
  function automatic logic seq_at_or_after(logic [SEQ_W-1:0] s, logic [SEQ_W-1:0] f);
    logic [SEQ_W-1:0] distance;
    distance = s - f;
    return !distance[SEQ_W-1];
  endfunction

  // even parity, one bit per byte
  function automatic logic [MASK_W-1:0] byte_parity(logic [DATA_W-1:0] data);
    logic [MASK_W-1:0] parity;
    for (int i = 0; i < MASK_W; i++) begin
      parity[i] = ^data[8*i +: 8];
    end
    return parity;
  endfunction

endpackage
