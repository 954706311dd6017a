// Self-checking top-level testbench of the store queue
`timescale 1ns/1ps

module stq_tb;
  import stq_ref_pkg::*;
  import stq_core_pkg::*;

  localparam int ENTRIES = stq_pkg::ENTRIES;
  localparam int CREDITS = BANKS * ENTRIES;

  // Ports
  logic clk;
  logic aclk;
  wire rst_n;
  wire aresetn;
  logic scan_en;
  logic scan_mode;
  logic [15:0] scan_in;
  wire [15:0] scan_out;

  logic ld_req_valid[LOAD_PORTS];
  wire ld_req_ready[LOAD_PORTS];
  logic [47:3] ld_req_addr[LOAD_PORTS];
  logic [7:0] ld_req_mask[LOAD_PORTS];
  logic [9:0] ld_req_seq[LOAD_PORTS];
  wire ld_rsp_valid[LOAD_PORTS];
  logic ld_rsp_ready[LOAD_PORTS];
  wire [9:0] ld_rsp_seq[LOAD_PORTS];
  wire [1:0] ld_rsp_status[LOAD_PORTS];
  wire [63:0] ld_rsp_data[LOAD_PORTS];
  wire ld_rsp_perr[LOAD_PORTS];

  logic st_req_valid[STORE_PORTS];
  wire st_req_ready[STORE_PORTS];
  logic [47:3] st_req_addr[STORE_PORTS];
  logic [7:0] st_req_mask[STORE_PORTS];
  logic [63:0] st_req_data[STORE_PORTS];
  logic [9:0] st_req_seq[STORE_PORTS];
  wire st_rsp_valid[STORE_PORTS];
  logic st_rsp_ready[STORE_PORTS];
  wire [9:0] st_rsp_seq[STORE_PORTS];
  wire [1:0] st_rsp_status[STORE_PORTS];

  wire dr_valid;
  logic dr_ready;
  wire [47:3] dr_addr;
  wire [7:0] dr_mask;
  wire [63:0] dr_data;
  wire dr_perr;

  logic [1:0] rob_cmt_valid;
  logic [9:0] rob_cmt_seq0;
  logic [9:0] rob_cmt_seq1;
  logic rob_flush_valid;
  logic [9:0] rob_flush_seq;
  logic [1:0] disp_take;
  logic [7:0] disp_return;
  wire [7:0] disp_credits;

  logic s_axi_awvalid;
  wire s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic s_axi_wvalid;
  wire s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  wire s_axi_bvalid;
  logic s_axi_bready;
  wire [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  wire s_axi_arready;
  logic [11:0] s_axi_araddr;
  wire s_axi_rvalid;
  logic s_axi_rready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;

  stq dut (
    .clk(clk),
    .aclk(aclk),
    .rst_n(rst_n),
    .aresetn(aresetn),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .ld0_req_valid(ld_req_valid[0]),
    .ld0_req_ready(ld_req_ready[0]),
    .ld0_req_addr(ld_req_addr[0]),
    .ld0_req_mask(ld_req_mask[0]),
    .ld0_req_seq(ld_req_seq[0]),
    .ld0_rsp_valid(ld_rsp_valid[0]),
    .ld0_rsp_ready(ld_rsp_ready[0]),
    .ld0_rsp_seq(ld_rsp_seq[0]),
    .ld0_rsp_status(ld_rsp_status[0]),
    .ld0_rsp_data(ld_rsp_data[0]),
    .ld0_rsp_perr(ld_rsp_perr[0]),
    .ld1_req_valid(ld_req_valid[1]),
    .ld1_req_ready(ld_req_ready[1]),
    .ld1_req_addr(ld_req_addr[1]),
    .ld1_req_mask(ld_req_mask[1]),
    .ld1_req_seq(ld_req_seq[1]),
    .ld1_rsp_valid(ld_rsp_valid[1]),
    .ld1_rsp_ready(ld_rsp_ready[1]),
    .ld1_rsp_seq(ld_rsp_seq[1]),
    .ld1_rsp_status(ld_rsp_status[1]),
    .ld1_rsp_data(ld_rsp_data[1]),
    .ld1_rsp_perr(ld_rsp_perr[1]),
    .ld2_req_valid(ld_req_valid[2]),
    .ld2_req_ready(ld_req_ready[2]),
    .ld2_req_addr(ld_req_addr[2]),
    .ld2_req_mask(ld_req_mask[2]),
    .ld2_req_seq(ld_req_seq[2]),
    .ld2_rsp_valid(ld_rsp_valid[2]),
    .ld2_rsp_ready(ld_rsp_ready[2]),
    .ld2_rsp_seq(ld_rsp_seq[2]),
    .ld2_rsp_status(ld_rsp_status[2]),
    .ld2_rsp_data(ld_rsp_data[2]),
    .ld2_rsp_perr(ld_rsp_perr[2]),
    .st0_req_valid(st_req_valid[0]),
    .st0_req_ready(st_req_ready[0]),
    .st0_req_addr(st_req_addr[0]),
    .st0_req_mask(st_req_mask[0]),
    .st0_req_data(st_req_data[0]),
    .st0_req_seq(st_req_seq[0]),
    .st0_rsp_valid(st_rsp_valid[0]),
    .st0_rsp_ready(st_rsp_ready[0]),
    .st0_rsp_seq(st_rsp_seq[0]),
    .st0_rsp_status(st_rsp_status[0]),
    .st1_req_valid(st_req_valid[1]),
    .st1_req_ready(st_req_ready[1]),
    .st1_req_addr(st_req_addr[1]),
    .st1_req_mask(st_req_mask[1]),
    .st1_req_data(st_req_data[1]),
    .st1_req_seq(st_req_seq[1]),
    .st1_rsp_valid(st_rsp_valid[1]),
    .st1_rsp_ready(st_rsp_ready[1]),
    .st1_rsp_seq(st_rsp_seq[1]),
    .st1_rsp_status(st_rsp_status[1]),
    .dr_valid(dr_valid),
    .dr_ready(dr_ready),
    .dr_addr(dr_addr),
    .dr_mask(dr_mask),
    .dr_data(dr_data),
    .dr_perr(dr_perr),
    .rob_cmt_valid(rob_cmt_valid),
    .rob_cmt_seq0(rob_cmt_seq0),
    .rob_cmt_seq1(rob_cmt_seq1),
    .rob_flush_valid(rob_flush_valid),
    .rob_flush_seq(rob_flush_seq),
    .disp_take(disp_take),
    .disp_return(disp_return),
    .disp_credits(disp_credits),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp)
  );

  // Each reset port is the cycle drive with an optional pulse laid over it
  logic rst_n_drive;
  logic aresetn_drive;
  logic rst_pulse;
  logic areset_pulse;

  assign rst_n = rst_n_drive && !rst_pulse;
  assign aresetn = aresetn_drive && !areset_pulse;

  // Run control
  string test;
  int seed;
  real period;
  real aperiod;
  longint cycle;
  longint acycle;
  bit drive_open;
  event tick;
  event atick;
  stq_model model;
  stq_core core;

  // Drive of the next clk cycle
  bit d_rst_n;
  bit d_scan_mode;
  bit d_ld_valid[LOAD_PORTS];
  bit d_ld_core[LOAD_PORTS];
  logic [44:0] d_ld_addr[LOAD_PORTS];
  logic [7:0] d_ld_mask[LOAD_PORTS];
  logic [9:0] d_ld_seq[LOAD_PORTS];
  bit d_ld_rsp_ready[LOAD_PORTS];
  bit d_st_valid[STORE_PORTS];
  bit d_st_core[STORE_PORTS];
  logic [44:0] d_st_addr[STORE_PORTS];
  logic [7:0] d_st_mask[STORE_PORTS];
  logic [63:0] d_st_data[STORE_PORTS];
  logic [9:0] d_st_seq[STORE_PORTS];
  bit d_st_rsp_ready[STORE_PORTS];
  bit d_dr_ready;
  bit [1:0] d_cmt_valid;
  logic [9:0] d_cmt_seq[2];
  bit d_flush_valid;
  logic [9:0] d_flush_seq;
  int d_take;
  int d_return;

  // Drive of the next aclk cycle
  bit d_aresetn;
  bit d_awvalid;
  logic [11:0] d_awaddr;
  bit d_wvalid;
  logic [31:0] d_wdata;
  logic [3:0] d_wstrb;
  bit d_bready;
  bit d_arvalid;
  logic [11:0] d_araddr;
  bit d_rready;

  // What the ports returned, for directed checks
  typedef struct {
    longint taken;
    longint first_valid;
    logic [9:0] seq;
    logic [1:0] status;
    logic [63:0] data;
    logic perr;
  } load_log_t;

  typedef struct {
    longint taken;
    logic [9:0] seq;
    logic [1:0] status;
  } store_log_t;

  typedef struct {
    longint done;
    logic [44:0] addr;
    logic [7:0] mask;
    logic [63:0] data;
    logic perr;
  } drain_log_t;

  fifo #(longint) ld_taken_q[LOAD_PORTS];
  fifo #(bit) ld_owner_q[LOAD_PORTS];
  longint ld_first_valid[LOAD_PORTS];
  load_log_t ld_log[longint];
  fifo #(longint) st_taken_q[STORE_PORTS];
  fifo #(bit) st_owner_q[STORE_PORTS];
  store_log_t st_log[longint];
  drain_log_t dr_log[$];
  bit ld_took[LOAD_PORTS];
  bit st_took[STORE_PORTS];
  bit dr_took;

  // AXI handshakes of the last aclk cycle
  bit aw_done;
  bit w_done;
  bit ar_done;
  bit b_done;
  bit r_done;
  logic [1:0] b_resp;
  logic [1:0] r_resp;
  logic [31:0] r_data;
  int axi_writes_open;
  int axi_reads_open;
  int axi_toggles;
  bit axi_abandon;
  bit b_seen;
  bit r_seen;
  bit slave_busy;
  bit write_held;
  bit read_held;
  longint idle_from;
  bit rst_fell;
  bit areset_fell;
  longint last_core_low;
  longint last_axi_low;
  bit rst_low_seen[longint];
  bit rst_low_at[longint];
  bit areset_low_seen[longint];
  bit areset_low_1;
  bit areset_low_2;
  bit areset_active_1;

  // Results seen, by status
  int load_status_count[4];
  int store_status_count[4];
  int drains_seen;

  // Workload figures
  longint window_start;
  longint window_end;
  int window_searches;
  int window_writes;
  int window_drains;
  int max_latency;

  function automatic longint log_key(int p, longint taken);
    return 4 * taken + p;
  endfunction

  function automatic void fail(string message);
    model.fail(message);
  endfunction

  // Clocks. The AXI clock is asynchronous and starts with an offset.
  initial begin
    period = 1.176;
    void'($value$plusargs("period_ns=%f", period));
    clk = 0;
    forever #(period / 2.0) clk = ~clk;
  end

  // The AXI period is 0.37% long, so that the phase to clk drifts over every value within a few
  // hundred aclk cycles and the crossing meets each of its races.
  initial begin
    aperiod = 2.352 * 1.0037;
    aclk = 0;
    #(0.377);
    forever #(aperiod / 2.0) aclk = ~aclk;
  end

  initial begin
    rst_n_drive = 0;
    aresetn_drive = 0;
    rst_pulse = 0;
    areset_pulse = 0;
    scan_en = 0;
    scan_mode = 0;
    scan_in = 0;
    for (int p = 0; p < LOAD_PORTS; p++) begin
      ld_req_valid[p] = 0;
      ld_req_addr[p] = 0;
      ld_req_mask[p] = 0;
      ld_req_seq[p] = 0;
      ld_rsp_ready[p] = 0;
      d_ld_valid[p] = 0;
      d_ld_core[p] = 0;
      d_ld_addr[p] = 0;
      d_ld_mask[p] = 0;
      d_ld_seq[p] = 0;
      d_ld_rsp_ready[p] = 1;
      ld_first_valid[p] = -1;
    end
    for (int p = 0; p < STORE_PORTS; p++) begin
      st_req_valid[p] = 0;
      st_req_addr[p] = 0;
      st_req_mask[p] = 0;
      st_req_data[p] = 0;
      st_req_seq[p] = 0;
      st_rsp_ready[p] = 0;
      d_st_valid[p] = 0;
      d_st_core[p] = 0;
      d_st_addr[p] = 0;
      d_st_mask[p] = 0;
      d_st_data[p] = 0;
      d_st_seq[p] = 0;
      d_st_rsp_ready[p] = 1;
    end
    dr_ready = 0;
    rob_cmt_valid = 0;
    rob_cmt_seq0 = 0;
    rob_cmt_seq1 = 0;
    rob_flush_valid = 0;
    rob_flush_seq = 0;
    disp_take = 0;
    disp_return = 0;
    s_axi_awvalid = 0;
    s_axi_awaddr = 0;
    s_axi_wvalid = 0;
    s_axi_wdata = 0;
    s_axi_wstrb = 0;
    s_axi_bready = 0;
    s_axi_arvalid = 0;
    s_axi_araddr = 0;
    s_axi_rready = 0;
    d_rst_n = 0;
    d_scan_mode = 0;
    d_dr_ready = 1;
    d_cmt_valid = 0;
    d_cmt_seq[0] = 0;
    d_cmt_seq[1] = 0;
    d_flush_valid = 0;
    d_flush_seq = 0;
    d_take = 0;
    d_return = 0;
    d_aresetn = 0;
    d_awvalid = 0;
    d_awaddr = 0;
    d_wvalid = 0;
    d_wdata = 0;
    d_wstrb = 0;
    d_bready = 0;
    d_arvalid = 0;
    d_araddr = 0;
    d_rready = 0;
    axi_writes_open = 0;
    axi_reads_open = 0;
    axi_toggles = 0;
    axi_abandon = 0;
    b_seen = 0;
    r_seen = 0;
    slave_busy = 0;
    write_held = 0;
    read_held = 0;
    idle_from = 0;
    rst_fell = 0;
    areset_fell = 0;
    last_core_low = 0;
    last_axi_low = 0;
    areset_low_1 = 1;
    areset_low_2 = 1;
    areset_active_1 = 1;
    window_start = -1;
    window_end = -1;
    window_searches = 0;
    window_writes = 0;
    window_drains = 0;
    max_latency = 0;
    drains_seen = 0;
    for (int k = 0; k < 4; k++) begin
      load_status_count[k] = 0;
      store_status_count[k] = 0;
    end
    cycle = 0;
    acycle = 0;
    drive_open = 0;
  end

  // clk domain: drive a fifth into the cycle, sample a tenth before its end
  initial begin
    model = new(ENTRIES);
    core = new();
    foreach (ld_taken_q[p]) begin
      ld_taken_q[p] = new();
      ld_owner_q[p] = new();
    end
    foreach (st_taken_q[p]) begin
      st_taken_q[p] = new();
      st_owner_q[p] = new();
    end
    forever begin
      @(posedge clk);
      #(period * 0.2);
      drive_core_domain();
      #(period * 0.7);
      cycle++;
      sample_core_domain();
      drive_open = 1;
      -> tick;
    end
  end

  task automatic drive_core_domain();
    drive_open = 0;
    rst_n_drive = d_rst_n;
    scan_mode = d_scan_mode;
    for (int p = 0; p < LOAD_PORTS; p++) begin
      ld_req_valid[p] = d_ld_valid[p];
      ld_req_addr[p] = d_ld_addr[p];
      ld_req_mask[p] = d_ld_mask[p];
      ld_req_seq[p] = d_ld_seq[p];
      ld_rsp_ready[p] = d_ld_rsp_ready[p];
    end
    for (int p = 0; p < STORE_PORTS; p++) begin
      st_req_valid[p] = d_st_valid[p];
      st_req_addr[p] = d_st_addr[p];
      st_req_mask[p] = d_st_mask[p];
      st_req_data[p] = d_st_data[p];
      st_req_seq[p] = d_st_seq[p];
      st_rsp_ready[p] = d_st_rsp_ready[p];
    end
    dr_ready = d_dr_ready;
    rob_cmt_valid = d_cmt_valid;
    rob_cmt_seq0 = d_cmt_seq[0];
    rob_cmt_seq1 = d_cmt_seq[1];
    rob_flush_valid = d_flush_valid;
    rob_flush_seq = d_flush_seq;
    disp_take = 2'(d_take);
    disp_return = 8'(d_return);
  endtask

  // Payloads of the last sample. Outside a core reset the head of each output queue is loaded only
  // with a new result, so an idle port keeps showing its last one.
  logic [76:0] ld_payload_1[LOAD_PORTS];
  logic [11:0] st_payload_1[STORE_PORTS];
  logic [117:0] dr_payload_1;

  // model.active still holds the previous edge here
  function automatic void check_idle_payload();
    bit judge;
    logic [76:0] ld_payload;
    logic [11:0] st_payload;
    logic [117:0] dr_payload;
    judge = model.started && !model.active;
    for (int p = 0; p < LOAD_PORTS; p++) begin
      ld_payload = {ld_rsp_seq[p], ld_rsp_status[p], ld_rsp_data[p], ld_rsp_perr[p]};
      if (judge && !ld_rsp_valid[p] && ld_payload !== ld_payload_1[p])
        fail($sformatf("ld%0d_rsp payload changed from %h to %h while ld%0d_rsp_valid is 0", p, ld_payload_1[p],
                       ld_payload, p));
      ld_payload_1[p] = ld_payload;
    end
    for (int p = 0; p < STORE_PORTS; p++) begin
      st_payload = {st_rsp_seq[p], st_rsp_status[p]};
      if (judge && !st_rsp_valid[p] && st_payload !== st_payload_1[p])
        fail($sformatf("st%0d_rsp payload changed from %h to %h while st%0d_rsp_valid is 0", p, st_payload_1[p],
                       st_payload, p));
      st_payload_1[p] = st_payload;
    end
    dr_payload = {dr_addr, dr_mask, dr_data, dr_perr};
    if (judge && !dr_valid && dr_payload !== dr_payload_1)
      fail($sformatf("drain payload changed from %h to %h while dr_valid is 0", dr_payload_1, dr_payload));
    dr_payload_1 = dr_payload;
  endfunction

  task automatic sample_core_domain();
    bit ld_pop[LOAD_PORTS];
    bit st_pop[STORE_PORTS];

    check_idle_payload();

    // outputs of this cycle against the model
    for (int p = 0; p < LOAD_PORTS; p++) begin
      model.out_ld_req_ready[p] = ld_req_ready[p];
      model.out_ld_rsp_valid[p] = ld_rsp_valid[p];
      model.out_ld_rsp_seq[p] = ld_rsp_seq[p];
      model.out_ld_rsp_status[p] = ld_rsp_status[p];
      model.out_ld_rsp_data[p] = ld_rsp_data[p];
      model.out_ld_rsp_perr[p] = ld_rsp_perr[p];
    end
    for (int p = 0; p < STORE_PORTS; p++) begin
      model.out_st_req_ready[p] = st_req_ready[p];
      model.out_st_rsp_valid[p] = st_rsp_valid[p];
      model.out_st_rsp_seq[p] = st_rsp_seq[p];
      model.out_st_rsp_status[p] = st_rsp_status[p];
    end
    model.out_dr_valid = dr_valid;
    model.out_dr_addr = dr_addr;
    model.out_dr_mask = dr_mask;
    model.out_dr_data = dr_data;
    model.out_dr_perr = dr_perr;
    model.out_credits = int'(disp_credits);
    model.now = cycle;
    model.check();

    // transfers at the closing edge
    model.in_rst_low = !rst_n_drive || pulse_low_at(rst_pulse_from, rst_pulse_to, clk_edge_at + clk_edge_period);
    model.in_rst_fell = pulse_fell_in(rst_pulse_from, clk_edge_at, clk_edge_at + clk_edge_period);
    model.in_bypass = scan_mode;
    for (int p = 0; p < LOAD_PORTS; p++) begin
      ld_took[p] = ld_req_valid[p] && ld_req_ready[p];
      ld_pop[p] = ld_rsp_valid[p] && ld_rsp_ready[p];
      model.in_ld_take[p] = ld_took[p];
      model.in_ld[p].addr = ld_req_addr[p];
      model.in_ld[p].mask = ld_req_mask[p];
      model.in_ld[p].seq = ld_req_seq[p];
      model.in_ld_pop[p] = ld_pop[p];
    end
    for (int p = 0; p < STORE_PORTS; p++) begin
      st_took[p] = st_req_valid[p] && st_req_ready[p];
      st_pop[p] = st_rsp_valid[p] && st_rsp_ready[p];
      model.in_st_take[p] = st_took[p];
      model.in_st[p].addr = st_req_addr[p];
      model.in_st[p].mask = st_req_mask[p];
      model.in_st[p].data = st_req_data[p];
      model.in_st[p].seq = st_req_seq[p];
      model.in_st_pop[p] = st_pop[p];
    end
    dr_took = dr_valid && dr_ready;
    model.in_dr_pop = dr_took;
    model.in_dr_ready = dr_ready;
    model.in_cmt_valid = rob_cmt_valid;
    model.in_cmt_seq[0] = rob_cmt_seq0;
    model.in_cmt_seq[1] = rob_cmt_seq1;
    model.in_flush_valid = rob_flush_valid;
    model.in_flush_seq = rob_flush_seq;
    model.in_take = int'(disp_take);
    model.in_return = int'(disp_return);
    model.clock(cycle);

    if (model.active) begin
      for (int p = 0; p < LOAD_PORTS; p++) begin
        ld_taken_q[p].clear();
        ld_owner_q[p].clear();
        ld_first_valid[p] = -1;
        d_ld_valid[p] = 0;
      end
      for (int p = 0; p < STORE_PORTS; p++) begin
        st_taken_q[p].clear();
        st_owner_q[p].clear();
        d_st_valid[p] = 0;
      end
      core.reset();
    end else begin
      log_transfers(ld_pop, st_pop);
    end

    // one-cycle inputs end here
    d_cmt_valid = 0;
    d_flush_valid = 0;
    d_take = 0;
    d_return = 0;

    if (!model.active && core.enabled) begin
      core.credits_seen = int'(disp_credits);
      core.plan(cycle);
      for (int p = 0; p < LOAD_PORTS; p++) begin
        d_ld_valid[p] = core.ld_valid[p];
        d_ld_core[p] = 1;
        d_ld_addr[p] = core.ld_addr[p];
        d_ld_mask[p] = core.ld_mask[p];
        d_ld_seq[p] = core.ld_seq[p];
        d_ld_rsp_ready[p] = core.ld_rsp_ready[p];
      end
      for (int p = 0; p < STORE_PORTS; p++) begin
        d_st_valid[p] = core.st_valid[p];
        d_st_core[p] = 1;
        d_st_addr[p] = core.st_addr[p];
        d_st_mask[p] = core.st_mask[p];
        d_st_data[p] = core.st_data[p];
        d_st_seq[p] = core.st_seq[p];
        d_st_rsp_ready[p] = core.st_rsp_ready[p];
      end
      d_dr_ready = core.dr_ready;
      d_cmt_valid = core.cmt_valid;
      d_cmt_seq = core.cmt_seq;
      d_flush_valid = core.flush_valid;
      d_flush_seq = core.flush_seq;
      d_take = core.take;
      d_return = core.give_back;
    end
  endtask

  task automatic log_transfers(bit ld_pop[LOAD_PORTS], bit st_pop[STORE_PORTS]);
    for (int p = 0; p < LOAD_PORTS; p++) begin
      if (ld_rsp_valid[p] && ld_first_valid[p] < 0)
        ld_first_valid[p] = cycle;
      if (ld_pop[p] && ld_taken_q[p].size() > 0) begin
        load_log_t r;
        bit owner;
        longint taken;
        taken = ld_taken_q[p].pop();
        r.taken = taken;
        owner = ld_owner_q[p].pop();
        r.first_valid = ld_first_valid[p];
        r.seq = ld_rsp_seq[p];
        r.status = ld_rsp_status[p];
        r.data = ld_rsp_data[p];
        r.perr = ld_rsp_perr[p];
        ld_log[log_key(p, r.taken)] = r;
        load_status_count[r.status]++;
        ld_first_valid[p] = -1;
        if (owner) begin
          logic [63:0] l1_data;
          logic [63:0] drained_data;
          if (core.load_result(p, r.status, l1_data, drained_data))
            fail($sformatf("ld%0d load of seq %0d taken in cycle %0d: MISS with L1 bytes %h, drained stores hold %h", p,
                           r.seq, r.taken, l1_data, drained_data));
        end
        if (r.taken >= window_start && r.taken < window_end) begin
          if (r.status != LD_REPLAY_BANK)
            window_searches++;
          if (int'(r.first_valid - r.taken) > max_latency)
            max_latency = int'(r.first_valid - r.taken);
        end
      end
      if (ld_took[p]) begin
        ld_taken_q[p].push(cycle);
        ld_owner_q[p].push(d_ld_core[p] && core.enabled);
        if (d_ld_core[p] && core.enabled)
          core.load_taken(p, cycle);
        d_ld_valid[p] = 0;
      end
    end
    for (int p = 0; p < STORE_PORTS; p++) begin
      if (st_pop[p] && st_taken_q[p].size() > 0) begin
        store_log_t r;
        bit owner;
        longint taken;
        taken = st_taken_q[p].pop();
        r.taken = taken;
        owner = st_owner_q[p].pop();
        r.seq = st_rsp_seq[p];
        r.status = st_rsp_status[p];
        st_log[log_key(p, r.taken)] = r;
        store_status_count[r.status]++;
        if (owner)
          core.store_response(p, r.status);
        if (r.taken >= window_start && r.taken < window_end && r.status == ST_WRITTEN)
          window_writes++;
      end
      if (st_took[p]) begin
        st_taken_q[p].push(cycle);
        st_owner_q[p].push(d_st_core[p] && core.enabled);
        if (d_st_core[p] && core.enabled)
          core.store_taken(p);
        d_st_valid[p] = 0;
      end
    end
    if (dr_took) begin
      drain_log_t d;
      d.done = cycle;
      d.addr = dr_addr;
      d.mask = dr_mask;
      d.data = dr_data;
      d.perr = dr_perr;
      dr_log.push_back(d);
      core.drained(cycle, dr_addr, dr_mask, dr_data);
      drains_seen++;
      if (cycle >= window_start && cycle < window_end)
        window_drains++;
    end
  endtask

  // aclk domain, with the same drive and sample points
  initial begin
    forever begin
      @(posedge aclk);
      #(aperiod * 0.2);
      aresetn_drive = d_aresetn;
      s_axi_awvalid = d_awvalid;
      s_axi_awaddr = d_awaddr;
      s_axi_wvalid = d_wvalid;
      s_axi_wdata = d_wdata;
      s_axi_wstrb = d_wstrb;
      s_axi_bready = d_bready;
      s_axi_arvalid = d_arvalid;
      s_axi_araddr = d_araddr;
      s_axi_rready = d_rready;
      #(aperiod * 0.7);
      acycle++;
      sample_axi();
      -> atick;
    end
  end

  // Edge times, and each reset port as the aclk edges see it: low at the edge, or fallen since the
  // edge before, which a pulse between two edges also leaves behind
  realtime clk_edge_at;
  realtime clk_edge_period;
  longint clk_edge_number;
  realtime aclk_edge_at;
  realtime aclk_edge_period;
  longint aclk_edge_number;

  initial begin
    clk_edge_at = 0.0;
    clk_edge_period = 1.0;
    clk_edge_number = 0;
    aclk_edge_at = 0.0;
    aclk_edge_period = 1.0;
    aclk_edge_number = 0;
  end

  always @(negedge rst_n)
    rst_fell = 1;

  always @(negedge aresetn)
    areset_fell = 1;

  always @(posedge clk) begin
    clk_edge_period = $realtime - clk_edge_at;
    clk_edge_at = $realtime;
    clk_edge_number = cycle;
  end

  always @(posedge aclk) begin
    aclk_edge_period = $realtime - aclk_edge_at;
    aclk_edge_at = $realtime;
    aclk_edge_number = acycle;
    if (!rst_n || rst_fell) begin
      rst_low_seen[acycle] = 1;
      last_core_low = acycle;
    end
    if (!rst_n)
      rst_low_at[acycle] = 1;
    rst_fell = 0;
    if (!aresetn || areset_fell) begin
      areset_low_seen[acycle] = 1;
      last_axi_low = acycle;
    end
    areset_fell = 0;

    // either reset returns the request line to its reset level
    if (rst_low_seen.exists(acycle) || areset_low_seen.exists(acycle))
      axi_toggles = 0;
  end

  function automatic realtime aclk_edge_time(longint edge_number);
    return aclk_edge_at + real'(edge_number - aclk_edge_number) * aclk_edge_period;
  endfunction

  // Planned pulses. Samples come a tenth of a period before their edge, so they read the plan to
  // count a fall or a rise that comes between the sample and the edge.
  realtime rst_pulse_from = -1.0;
  realtime rst_pulse_to = -1.0;
  realtime areset_pulse_from = -1.0;
  realtime areset_pulse_to = -1.0;
  longint areset_fall_clk_edge;

  function automatic bit pulse_low_at(realtime from_time, realtime to_time, realtime at);
    return from_time >= 0.0 && from_time < at && at < to_time;
  endfunction

  function automatic bit pulse_fell_in(realtime from_time, realtime after, realtime up_to);
    return from_time >= 0.0 && from_time > after && from_time < up_to;
  endfunction

  function automatic realtime on_ps(realtime t);
    return real'($rtoi(t * 1000.0 + 0.5)) / 1000.0;
  endfunction

  function automatic realtime edge_distance(realtime t, realtime edge_at, realtime edge_period);
    realtime phase;
    phase = t - edge_at;
    phase = phase - edge_period * $floor(phase / edge_period);
    return phase < edge_period - phase ? phase : edge_period - phase;
  endfunction

  // Keep a planned time 8 ps or more from every rising edge of both clocks, so that no edge shares
  // its time step with the pulse
  function automatic realtime clear_of_edges(realtime t);
    realtime r;
    r = on_ps(t);
    for (int k = 0; k < 8; k++)
      if (edge_distance(r, clk_edge_at, clk_edge_period) < 0.008
          || edge_distance(r, aclk_edge_at, aclk_edge_period) < 0.008)
        r = on_ps(r + 0.009);
    return r;
  endfunction

  // Both are planned before the pulse starts. A pulse on aresetn also resets the AXI master.
  task automatic pulse_rst_n(realtime fall_at, realtime width);
    realtime rise_at;
    fall_at = clear_of_edges(fall_at);
    rise_at = clear_of_edges(fall_at + width);
    if (fall_at < $realtime + period)
      fail($sformatf("rst_n pulse at %.3f ns planned too late", fall_at));
    rst_pulse_from = fall_at;
    rst_pulse_to = rise_at;
    #(fall_at - $realtime);
    rst_pulse = 1;
    #(rise_at - fall_at);
    rst_pulse = 0;
  endtask

  task automatic pulse_aresetn(realtime fall_at, realtime width);
    realtime rise_at;
    fall_at = clear_of_edges(fall_at);
    rise_at = clear_of_edges(fall_at + width);
    if (fall_at < $realtime + aperiod)
      fail($sformatf("aresetn pulse at %.3f ns planned too late", fall_at));
    areset_pulse_from = fall_at;
    areset_pulse_to = rise_at;
    #(fall_at - $realtime);
    areset_pulse = 1;
    areset_fall_clk_edge = clk_edge_number;
    axi_abandon = 1;
    d_awvalid = 0;
    d_wvalid = 0;
    d_arvalid = 0;
    d_bready = 0;
    d_rready = 0;
    #(rise_at - fall_at);
    areset_pulse = 0;
  endtask

  function automatic bit core_reset_seen(longint edge_number);
    return edge_number >= 1 && rst_low_seen.exists(edge_number);
  endfunction

  function automatic bit axi_reset_seen(longint edge_number);
    return edge_number >= 1 && areset_low_seen.exists(edge_number);
  endfunction

  task automatic sample_axi();
    bit active;
    bit low;
    bit fell;
    if (areset_active_1 && acycle > 2) begin
      if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)
        fail("AXI ready or response valid during aresetn");
    end else if (acycle > 2) begin
      if (s_axi_bvalid && axi_writes_open == 0)
        fail("s_axi_bvalid with no write open");
      if (s_axi_rvalid && axi_reads_open == 0)
        fail("s_axi_rvalid with no read open");
      if (!slave_busy && acycle >= idle_from && !(s_axi_awready && s_axi_wready && s_axi_arready))
        fail($sformatf("AXI readies %0d%0d%0d with no access in progress", s_axi_awready, s_axi_wready,
                       s_axi_arready));
      if (b_seen && !b_done && (!s_axi_bvalid || s_axi_bresp != b_resp))
        fail("s_axi_bvalid or s_axi_bresp changed before the B transfer");
      if (r_seen && !r_done && (!s_axi_rvalid || s_axi_rresp != r_resp || s_axi_rdata != r_data))
        fail("s_axi_rvalid, s_axi_rresp or s_axi_rdata changed before the R transfer");
    end
    low = !aresetn_drive || pulse_low_at(areset_pulse_from, areset_pulse_to, aclk_edge_at + aclk_edge_period);
    fell = pulse_fell_in(areset_pulse_from, aclk_edge_at, aclk_edge_at + aclk_edge_period);
    active = low || fell || areset_low_1 || areset_low_2;
    areset_low_2 = areset_low_1 || fell;
    areset_low_1 = low;
    areset_active_1 = active;
    aw_done = !active && s_axi_awvalid && s_axi_awready;
    w_done = !active && s_axi_wvalid && s_axi_wready;
    ar_done = !active && s_axi_arvalid && s_axi_arready;
    b_done = !active && s_axi_bvalid && s_axi_bready;
    r_done = !active && s_axi_rvalid && s_axi_rready;
    b_seen = s_axi_bvalid;
    r_seen = s_axi_rvalid;
    b_resp = s_axi_bresp;
    r_resp = s_axi_rresp;
    r_data = s_axi_rdata;
    if (aw_done)
      d_awvalid = 0;
    if (w_done)
      d_wvalid = 0;
    if (ar_done)
      d_arvalid = 0;
    if (active) begin
      write_held = 0;
      read_held = 0;
      idle_from = acycle + 1;
    end else begin
      if (aw_done || w_done)
        write_held = 1;
      if (ar_done)
        read_held = 1;
      if (b_done)
        write_held = 0;
      if (r_done)
        read_held = 0;
      if (b_done || r_done)
        idle_from = acycle + 2;
    end
    slave_busy = write_held || read_held;
  endtask

  function automatic bit core_reset_between(longint first, longint last);
    for (longint c = first; c <= last; c++)
      if (core_reset_seen(c))
        return 1;
    return 0;
  endfunction

  // What a core or AXI reset allows for an access whose last handshake is at aclk edge h and whose
  // response is first presented in aclk cycle v: 0 OKAY, 1 either, 2 SLVERR. The slave learns of
  // a core reset at the first aclk edge after rst_n falls, and a response that it presents at that
  // edge stands, so a reset seen in cycle v-1 or v allows either.
  function automatic int reset_rule(longint h, longint v);
    int rule;
    longint q;
    rule = 0;
    if (core_reset_between(h + 1, v - 2))
      return 2;
    if (core_reset_seen(v - 1) || core_reset_seen(v))
      rule = 1;

    // Q samples rst_n high again; after a pulse between two edges that is the edge that saw it
    q = -1;
    for (longint c = h; c >= h - 8; c--)
      if (core_reset_seen(c)) begin
        q = rst_low_at.exists(c) ? c + 1 : c;
        break;
      end
    if (q >= 0) begin
      if (h <= q + 1)
        return 2;
      if (h <= q + 3)
        rule = 1;
    end
    for (longint c = h - 1; c >= h - 4; c--)
      if (axi_reset_seen(c)) begin
        if (h <= c + 4)
          rule = 1;
        break;
      end
    return rule;
  endfunction

  // Judge a response by the register map and the reset rules; true when it acted
  function automatic bit judge_response(string what, logic [11:0] addr, logic [1:0] resp, logic [31:0] data,
                                        bit is_read, longint h, longint v);
    int rule;
    if (v - h > 32)
      fail($sformatf("%s of %h answered %0d aclk cycles after its last handshake", what, addr, v - h));
    rule = reset_rule(h, v);
    if (resp != RESP_OKAY && resp != RESP_SLVERR) begin
      fail($sformatf("%s of %h answered %0d", what, addr, resp));
      return 0;
    end
    if (resp == RESP_SLVERR && is_read && data != 0)
      fail($sformatf("%s of %h answered SLVERR with data %h", what, addr, data));
    if (!model.mapped(addr)) begin
      if (resp != RESP_SLVERR)
        fail($sformatf("%s of unmapped address %h answered OKAY", what, addr));
      return 0;
    end
    if (rule == 2 && resp != RESP_SLVERR)
      fail($sformatf("%s of %h with handshake at aclk edge %0d answered OKAY across a core reset", what, addr, h));
    if (rule == 0 && resp != RESP_OKAY)
      fail($sformatf("%s of %h with handshake at aclk edge %0d answered SLVERR outside any reset", what, addr, h));
    if (resp == RESP_OKAY)
      axi_toggles++;

    // A write that acted before a core reset was cleared by it
    if (!is_read)
      return resp == RESP_OKAY && rule != 2 && !core_reset_between(h + 1, acycle);
    return resp == RESP_OKAY && !core_reset_seen(v) && rule != 2;
  endfunction

  // AXI master, one access at a time. An aclk reset abandons the access.
  task automatic axi_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb, output logic [1:0] resp,
                           input int order = 0, input int b_wait = 0);
    bit aw_seen;
    bit w_seen;
    longint h;
    longint v;
    int waited;
    resp = 2'bxx;
    @(atick);
    d_awaddr = addr;
    d_wdata = data;
    d_wstrb = strb;
    d_awvalid = order != 2;
    d_wvalid = order != 1;
    aw_seen = 0;
    w_seen = 0;
    waited = 0;
    axi_writes_open++;
    while (!(aw_seen && w_seen)) begin
      @(atick);
      if (axi_abandon)
        break;
      if (aw_done)
        aw_seen = 1;
      if (w_done)
        w_seen = 1;
      if (aw_seen && !w_seen)
        d_wvalid = 1;
      if (w_seen && !aw_seen)
        d_awvalid = 1;
      if (++waited > 200) begin
        fail($sformatf("AXI write to %h not accepted", addr));
        break;
      end
    end
    h = acycle;
    v = -1;
    waited = 0;
    while (!axi_abandon && waited < 200) begin
      d_bready = waited >= b_wait;
      @(atick);
      if (b_seen && v < 0)
        v = acycle;
      if (b_done)
        break;
      waited++;
    end
    d_bready = 0;
    d_awvalid = 0;
    d_wvalid = 0;
    axi_writes_open--;
    if (axi_abandon || !b_done) begin
      if (!axi_abandon)
        fail($sformatf("AXI write to %h got no response", addr));
      @(tick);
      return;
    end
    resp = b_resp;
    if (judge_response("write", addr, resp, 0, 0, h, v))
      model.axi_write(addr, data, strb);
    @(tick);
  endtask

  // With at_once set, the caller is at an aclk sample and AR goes out in the next aclk cycle
  task automatic axi_read(logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp,
                          input int r_wait = 0, input bit at_once = 0);
    longint from_cycle;
    longint h;
    longint v;
    int waited;
    data = 'x;
    resp = 2'bxx;
    if (!at_once)
      @(atick);
    d_araddr = addr;
    d_arvalid = 1;
    axi_reads_open++;
    waited = 0;
    while (!axi_abandon) begin
      @(atick);
      if (ar_done)
        break;
      if (++waited > 200) begin
        fail($sformatf("AXI read of %h not accepted", addr));
        break;
      end
    end
    from_cycle = cycle;
    h = acycle;
    v = -1;
    waited = 0;
    while (!axi_abandon && waited < 200) begin
      d_rready = waited >= r_wait;
      @(atick);
      if (r_seen && v < 0)
        v = acycle;
      if (r_done)
        break;
      waited++;
    end
    d_rready = 0;
    d_arvalid = 0;
    axi_reads_open--;
    if (axi_abandon || !r_done) begin
      if (!axi_abandon)
        fail($sformatf("AXI read of %h got no response", addr));
      @(tick);
      return;
    end
    data = r_data;
    resp = r_resp;
    if (judge_response("read", addr, resp, data, 1, h, v))
      model.axi_read(addr, data, from_cycle, cycle);
    @(tick);
  endtask

  // AW, W and AR offered in one aclk cycle
  task automatic axi_write_read(logic [11:0] waddr, logic [31:0] wdata, logic [11:0] raddr,
                                output logic [31:0] rdata, output logic [1:0] rresp);
    bit aw_seen;
    bit w_seen;
    bit b_got;
    bit r_got;
    longint hw;
    longint hr;
    longint vb;
    longint vr;
    longint from_cycle;
    logic [1:0] bresp;
    int waited;
    @(atick);
    d_awaddr = waddr;
    d_wdata = wdata;
    d_wstrb = 4'hF;
    d_araddr = raddr;
    d_awvalid = 1;
    d_wvalid = 1;
    d_arvalid = 1;
    d_bready = 1;
    d_rready = 1;
    axi_writes_open++;
    axi_reads_open++;
    {aw_seen, w_seen, b_got, r_got} = 0;
    {vb, vr} = {-64'sd1, -64'sd1};
    waited = 0;
    while (!(b_got && r_got) && waited < 200) begin
      @(atick);
      waited++;
      if (aw_done)
        aw_seen = 1;
      if (w_done)
        w_seen = 1;
      if ((aw_done || w_done) && aw_seen && w_seen)
        hw = acycle;
      if (ar_done) begin
        hr = acycle;
        from_cycle = cycle;
      end
      if (b_seen && vb < 0)
        vb = acycle;
      if (r_seen && vr < 0)
        vr = acycle;
      if (b_done) begin
        b_got = 1;
        bresp = b_resp;
        d_bready = 0;
      end
      if (r_done) begin
        r_got = 1;
        rresp = r_resp;
        rdata = r_data;
        d_rready = 0;
      end
    end
    d_bready = 0;
    d_rready = 0;
    axi_writes_open--;
    axi_reads_open--;
    if (!(b_got && r_got)) begin
      fail($sformatf("write of %h and read of %h offered together did not both finish", waddr, raddr));
    end else begin
      if (judge_response("write", waddr, bresp, 0, 0, hw, vb))
        model.axi_write(waddr, wdata, 4'hF);
      if (judge_response("read", raddr, rresp, rdata, 1, hr, vr))
        model.axi_read(raddr, rdata, from_cycle, cycle);
    end
    @(tick);
  endtask

  task automatic write_reg(logic [11:0] addr, logic [31:0] data);
    logic [1:0] resp;
    axi_write(addr, data, 4'hF, resp);
    if (resp != RESP_OKAY)
      fail($sformatf("write of %h to %h answered %0d", data, addr, resp));
  endtask

  task automatic expect_reg(logic [11:0] addr, logic [31:0] expected);
    logic [31:0] data;
    logic [1:0] resp;
    axi_read(addr, data, resp);
    if (resp != RESP_OKAY || data != expected)
      fail($sformatf("register %h reads %h resp %0d, expected %h", addr, data, resp, expected));
  endtask

  // Directed drive, for the cycle after the current tick
  task automatic next();
    @(tick);
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(tick);
  endtask

  function automatic void check_window(string what);
    if (!drive_open)
      fail($sformatf("bench drives %s outside the window after the sample", what));
  endfunction

  function automatic longint put_load(int p, logic [44:0] addr, logic [7:0] mask, logic [9:0] seq);
    check_window("a load");
    if (d_ld_valid[p])
      fail($sformatf("ld%0d still busy", p));
    d_ld_valid[p] = 1;
    d_ld_core[p] = 0;
    d_ld_addr[p] = addr;
    d_ld_mask[p] = mask;
    d_ld_seq[p] = seq;
    return cycle + 1;
  endfunction

  function automatic longint put_store(int p, logic [44:0] addr, logic [7:0] mask, logic [63:0] data,
                                       logic [9:0] seq);
    check_window("a store");
    if (d_st_valid[p])
      fail($sformatf("st%0d still busy", p));
    d_st_valid[p] = 1;
    d_st_core[p] = 0;
    d_st_addr[p] = addr;
    d_st_mask[p] = mask;
    d_st_data[p] = data;
    d_st_seq[p] = seq;
    return cycle + 1;
  endfunction

  function automatic void put_commit(int slot, logic [9:0] seq);
    check_window("a commit");
    d_cmt_valid[slot] = 1;
    d_cmt_seq[slot] = seq;
  endfunction

  function automatic void put_flush(logic [9:0] seq);
    check_window("a flush");
    d_flush_valid = 1;
    d_flush_seq = seq;
  endfunction

  // Wait for a logged result, bounded
  task automatic load_result(int p, longint taken, output load_log_t r);
    int waited;
    waited = 0;
    while (!ld_log.exists(log_key(p, taken)) && waited < 200) begin
      @(tick);
      waited++;
    end
    if (!ld_log.exists(log_key(p, taken))) begin
      fail($sformatf("no result on ld%0d for the load offered in cycle %0d", p, taken));
      r.status = 2'bxx;
      r.data = 'x;
      r.perr = 1'bx;
      r.first_valid = -1;
      return;
    end
    r = ld_log[log_key(p, taken)];
  endtask

  task automatic store_result(int p, longint taken, output store_log_t r);
    int waited;
    waited = 0;
    while (!st_log.exists(log_key(p, taken)) && waited < 200) begin
      @(tick);
      waited++;
    end
    if (!st_log.exists(log_key(p, taken))) begin
      fail($sformatf("no response on st%0d for the store offered in cycle %0d", p, taken));
      r.status = 2'bxx;
      return;
    end
    r = st_log[log_key(p, taken)];
  endtask

  task automatic expect_load(int p, longint taken, logic [1:0] status, logic [63:0] data, string why,
                             logic perr = 0);
    load_log_t r;
    load_result(p, taken, r);
    if (r.status !== status || r.data !== data || r.perr !== perr)
      fail($sformatf("%s: ld%0d load of cycle %0d gave %s data %h perr %0d, expected %s data %h perr %0d", why, p,
                     taken, load_status_name(r.status), r.data, r.perr, load_status_name(status), data, perr));
  endtask

  task automatic expect_store(int p, longint taken, logic [1:0] status, string why);
    store_log_t r;
    store_result(p, taken, r);
    if (r.status !== status)
      fail($sformatf("%s: st%0d store of cycle %0d answered %s, expected %s", why, p, taken,
                     store_status_name(r.status), store_status_name(status)));
  endtask

  task automatic expect_drain(logic [44:0] addr, logic [63:0] data, logic perr, string why);
    int waited;
    drain_log_t d;
    waited = 0;
    while (dr_log.size() == 0 && waited < 200) begin
      @(tick);
      waited++;
    end
    if (dr_log.size() == 0) begin
      fail($sformatf("%s: no drain of %h", why, addr));
      return;
    end
    d = dr_log.pop_front();
    if (d.addr !== addr || d.data !== data || d.perr !== perr)
      fail($sformatf("%s: drained %h data %h perr %0d, expected %h data %h perr %0d", why, d.addr, d.data, d.perr,
                     addr, data, perr));
  endtask

  task automatic expect_credits(int expected, string why);
    if (int'(disp_credits) != expected)
      fail($sformatf("%s: disp_credits %0d, expected %0d", why, disp_credits, expected));
  endtask

  // Wait until nothing is in flight and every credit is back
  task automatic settle(string why);
    int waited;
    waited = 0;
    while (!(model.idle() && int'(disp_credits) == CREDITS && model.released_last == 0) && waited < 3000) begin
      @(tick);
      waited++;
    end
    idle(4);
    if (!model.idle())
      fail($sformatf("%s: queue not idle", why));
    expect_credits(CREDITS, why);
  endtask

  // Core reset: rst_n low for the given cycles. Edge R is the first edge that samples it high.
  task automatic core_reset(int low_cycles, output longint edge_r);
    d_rst_n = 0;
    repeat (low_cycles) @(tick);
    d_rst_n = 1;
    @(tick);
    edge_r = cycle;
  endtask

  // Let the core run its traffic to the end: no new work, every result back, every store drained
  task automatic quiesce_core(string why);
    int waited;
    core.dispatch_max = 0;
    core.flush_permille = 0;
    core.ld_rsp_ready_pct = 100;
    core.st_rsp_ready_pct = 100;
    core.dr_ready_pct = 100;
    core.commit_pct = 100;
    core.load_pct = 100;
    core.store_pct = 100;
    waited = 0;
    while (core.rob.size() > 0 && waited < 5000) begin
      @(tick);
      waited++;
    end
    if (core.rob.size() > 0)
      fail($sformatf("%s: the core's reorder buffer did not empty (%0d left)", why, core.rob.size()));
    idle(40);
    core.enabled = 0;
    d_dr_ready = 1;
    for (int p = 0; p < LOAD_PORTS; p++)
      d_ld_rsp_ready[p] = 1;
    for (int p = 0; p < STORE_PORTS; p++)
      d_st_rsp_ready[p] = 1;
    settle(why);
  endtask

  // Each test starts from a fresh core and the default drive, whatever ran before it in the run
  task automatic start(string why);
    longint edge_r;
    core = new();
    dr_log.delete();
    d_dr_ready = 1;
    d_scan_mode = 0;
    for (int p = 0; p < LOAD_PORTS; p++)
      d_ld_rsp_ready[p] = 1;
    for (int p = 0; p < STORE_PORTS; p++)
      d_st_rsp_ready[p] = 1;
    d_aresetn = 0;
    core_reset(4, edge_r);
    d_aresetn = 1;
    idle(3);
    if (int'(disp_credits) != CREDITS)
      fail($sformatf("%s: disp_credits %0d after reset, expected %0d", why, disp_credits, CREDITS));
    repeat (6) @(atick);
    @(tick);
  endtask

  task automatic finish();
    idle(3 * READ_SLACK + 4);
    if (model.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", model.errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  function automatic bit counters_all_counted();
    for (int k = 0; k < COUNTERS; k++)
      if (model.count[k] == 0)
        return 0;
    return 1;
  endfunction

  function automatic void report_traffic();
    $display("loads: %0d MISS, %0d FWD, %0d REPLAY_BANK, %0d REPLAY_PARTIAL", load_status_count[LD_MISS],
             load_status_count[LD_FWD], load_status_count[LD_REPLAY_BANK], load_status_count[LD_REPLAY_PARTIAL]);
    $display("stores: %0d WRITTEN, %0d REPLAY_BANK, %0d REPLAY_FULL, %0d DROPPED; %0d drained",
             store_status_count[ST_WRITTEN], store_status_count[ST_REPLAY_BANK], store_status_count[ST_REPLAY_FULL],
             store_status_count[ST_DROPPED], drains_seen);
    $display("core: %0d loads done, %0d stores committed, %0d flushes, %0d of them for a full bank",
             core.loads_done, core.stores_committed, core.flushes, core.full_flushes);
    $display("core: %0d splits found after dispatch, %0d flushes for a split credit", core.late_splits,
             core.split_flushes);
  endfunction

  // Random legal traffic, optionally with heavy back-pressure on every link
  task automatic test_random(bit heavy);
    logic [31:0] data;
    logic [1:0] resp;
    start("random");
    core.bank_skew_pct = 25;
    if (heavy) begin
      core.ld_rsp_ready_pct = 35;
      core.st_rsp_ready_pct = 35;
      core.dr_ready_pct = 25;
      core.tags = 2;
      core.bank_skew_pct = 60;
    end
    core.enabled = 1;
    fork
      idle(heavy ? 3000 : 5000);
      repeat (heavy ? 20 : 30) begin
        repeat ($urandom_range(20, 80)) @(atick);
        axi_read(12'(4 * $urandom_range(0, 11)), data, resp, heavy ? $urandom_range(0, 12) : 0);
        if (heavy) begin
          axi_write(REG_ERR, 0, 4'hF, resp, $urandom_range(0, 2), $urandom_range(0, 12));
          if (resp != RESP_OKAY)
            fail("write of ERR not OKAY");
        end
      end
    join
    quiesce_core(test);
    report_traffic();
    expect_reg(REG_ERR, 0);
    expect_reg(REG_CREDITS, CREDITS);
    for (int k = 0; k < COUNTERS; k++)
      axi_read(REG_CNT_SEARCH + 12'(4 * k), data, resp);
  endtask

  // Sustained full load with figures from a measured window
  task automatic test_workload();
    logic [31:0] data;
    logic [1:0] resp;
    longint length;
    start("workload");
    core.workload = 1;
    core.tags = 6;
    core.epoch = 8;
    core.enabled = 1;
    window_start = cycle + 400;
    window_end = window_start + 3000;
    idle(3450);
    core.workload = 0;
    quiesce_core("workload");
    length = window_end - window_start;
    $display("FIGURE search_per_kcycle %0d", longint'(window_searches) * 1000 / length);
    $display("FIGURE store_write_per_kcycle %0d", longint'(window_writes) * 1000 / length);
    $display("FIGURE drain_per_kcycle %0d", longint'(window_drains) * 1000 / length);
    $display("FIGURE load_latency_cycles %0d", max_latency);
    for (int k = 0; k < COUNTERS; k++)
      axi_read(REG_CNT_SEARCH + 12'(4 * k), data, resp);
  endtask

  // Drain hand-off: loads to a drained address in every cycle from T-3 to T+3, the release at T+4
  // in the credits, and the reuse guard up to T+8
  task automatic test_handoff();
    logic [44:0] a;
    logic [44:0] x;
    logic [63:0] value;
    longint t;
    longint taken[7];
    longint tries[7];
    int credits_before;
    logic [44:0] b;
    logic [63:0] value_b;
    longint commit_cycle;
    longint drain_cycle;
    int first_load;
    int last_load;
    longint loads_b[$];

    start("handoff");
    a = {43'h1_0000, 2'd1};
    x = {43'h1_0100, 2'd1};
    value = 64'hA5A5_0001_DEAD_BEEF;

    // bank 1 full: the store under test first, then ENTRIES-1 uncommitted ones
    d_dr_ready = 0;
    for (int i = 0; i < ENTRIES; i++) begin
      d_take = 1;
      void'(put_store(0, i == 0 ? a : {43'h1_0000 + 43'(i), 2'd1}, 8'hFF, i == 0 ? value : 64'(i), 10'(200 + i)));
      next();
    end
    idle(6);
    for (int i = 0; i < ENTRIES; i++)
      expect_store(0, cycle - 6 - ENTRIES + 1 + i, ST_WRITTEN, "bank fill");

    put_commit(0, 200);
    next();
    for (int i = 0; i < 20 && !dr_valid; i++)
      next();
    if (!dr_valid)
      fail("committed store not offered on the drain");
    idle(2);

    // T is the only cycle with dr_ready high
    t = cycle + 4;
    for (int k = -3; k <= 7; k++) begin
      if (k <= 3)
        taken[k + 3] = put_load(0, a, 8'hFF, 10'(230 + k));
      if (k >= 1) begin
        if (k == 1)
          d_take = 1;
        tries[k - 1] = put_store(1, x, 8'hFF, 64'h7777, 10'(240));
      end
      d_dr_ready = cycle + 1 == t;
      next();
      if (cycle == t && !dr_took)
        fail("no drain transfer in the cycle with dr_ready high");
      if (cycle == t + 6)
        credits_before = int'(disp_credits);
      if (cycle == t + 7 && int'(disp_credits) != credits_before + 1)
        fail($sformatf("release at T+4 not in disp_credits at T+7 (%0d, then %0d)", credits_before, disp_credits));
    end
    d_dr_ready = 0;
    for (int k = -3; k <= 3; k++)
      expect_load(0, taken[k + 3], k <= 2 ? LD_FWD : LD_MISS, k <= 2 ? value : 64'd0,
                  $sformatf("load at T%0s%0d", k < 0 ? "" : "+", k));
    for (int k = 1; k <= 7; k++)
      expect_store(1, tries[k - 1], k <= 6 ? ST_REPLAY_FULL : ST_WRITTEN,
                   $sformatf("store to the full bank taken at T+%0d", k));

    // the rest of the bank is on a wrong path
    put_flush(201);
    next();
    d_dr_ready = 1;
    settle("handoff with the drain stalled");

    // Same with dr_ready held high, where the drain picks its own cycle
    b = {43'h2_0000, 2'd3};
    value_b = 64'h0123_4567_89AB_CDEF;
    d_take = 1;
    void'(put_store(1, b, 8'hFF, value_b, 10'(300)));
    next();
    idle(4);
    dr_log.delete();
    put_commit(0, 300);
    for (int i = 0; i < 20; i++) begin
      loads_b.push_back(put_load(2, b, 8'h0F, 10'(310 + i)));
      next();
      if (i == 0)
        commit_cycle = cycle;
    end
    if (dr_log.size() != 1) begin
      fail("store not drained with dr_ready held high");
    end else begin
      drain_cycle = dr_log[0].done;
      first_load = -1;
      last_load = -1;
      foreach (loads_b[i]) begin
        load_log_t r;
        load_result(2, loads_b[i], r);
        if (r.status !== (loads_b[i] <= drain_cycle + 2 ? LD_FWD : LD_MISS))
          fail($sformatf("load taken %0d cycles after the drain transfer gave %s", loads_b[i] - drain_cycle,
                         load_status_name(r.status)));
        if (loads_b[i] == drain_cycle - 3)
          first_load = i;
        if (loads_b[i] == drain_cycle + 3)
          last_load = i;
      end
      if (first_load < 0 || last_load < 0)
        fail($sformatf("drain at cycle %0d, %0d after the commit, outside the loads", drain_cycle,
                       drain_cycle - commit_cycle));
    end
    settle("handoff with dr_ready high");

    // eight committed stores wait behind a stalled drain, then leave one a cycle
    for (int round = 0; round < 2; round++) begin
      longint d;
      int sent;
      d_dr_ready = 0;
      dr_log.delete();
      for (int i = 0; i < 8; i++) begin
        d_take = 1;
        void'(put_store(i % 2, {43'h2_1000 + 43'(i), 2'(i / 2)}, 8'hFF, 64'h800 + 64'(i), 10'(40 + 2 * i)));
        next();
      end
      idle(3);
      for (int i = 0; i < 8; i++) begin
        put_commit(0, 10'(40 + 2 * i));
        next();
      end
      idle(4);
      d_dr_ready = 1;
      next();
      d = cycle;
      sent = 0;
      for (int i = 0; i < 12 && sent < 8; i++) begin
        if (!dr_valid)
          fail($sformatf("dr_valid low in cycle D+%0d with committed stores waiting", cycle - d));
        if (dr_took)
          sent++;
        d_dr_ready = !(round == 1 && cycle + 1 == d + 3);
        next();
      end
      d_dr_ready = 1;
      for (int i = 0; i < 8; i++)
        expect_drain({43'h2_1000 + 43'(i), 2'(i / 2)}, 64'h800 + 64'(i), 0, "stalled drain in commit order");
      settle("drain after a stall");
    end
  endtask

  // A load waits at ld0 behind a full result queue while the store to its address drains in cycle
  // T, and the port takes it in cycle T+k. The L1 is read in the cycle of the transfer. A read in
  // T-1, when the load was first offered, would predate the store.
  task automatic test_stalled_load();
    logic [44:0] a;
    logic [44:0] b;
    logic [63:0] value[6];
    logic [63:0] early;
    logic [63:0] late;
    logic [63:0] used;
    logic [9:0] seq;
    longint t;
    longint offered;
    longint taken;
    load_log_t r;

    a = {43'h6_4000, 2'd2};
    b = {43'h6_4100, 2'd0};
    value[0] = 64'h0101_0101_0101_0101;
    d_take = 1;
    void'(put_store(0, a, 8'hFF, value[0], 10'd400));
    next();
    idle(2);
    dr_log.delete();
    put_commit(0, 10'd400);
    next();
    expect_drain(a, value[0], 0, "older store to the address");
    settle("older store in the L1");

    for (int k = 0; k <= 4; k++) begin
      seq = 10'(410 + 10 * k);
      value[k + 1] = {8{8'(8'h11 * (k + 2))}};
      d_dr_ready = 0;
      dr_log.delete();
      d_take = 1;
      void'(put_store(1, a, 8'hFF, value[k + 1], seq));
      next();
      idle(2);
      put_commit(0, seq);
      next();

      // fill the result queue of ld0
      d_ld_rsp_ready[0] = 0;
      for (int i = 0; i < RQ_DEPTH; i++) begin
        void'(put_load(0, b, 8'hFF, seq + 10'd2));
        next();
      end
      idle(2);
      if (!dr_valid || ld_req_ready[0])
        fail("setup: store not offered on the drain, or ld0 still ready");

      t = cycle + 2;
      offered = put_load(0, a, 8'hFF, seq + 10'd5);
      early = core.l1_read(a, offered);
      taken = -1;
      while (taken < 0 && cycle < t + 10) begin
        d_dr_ready = cycle + 1 == t;
        d_ld_rsp_ready[0] = cycle + 1 >= t + k - 1;
        next();
        if (cycle == t && !dr_took)
          fail("no drain transfer in T");
        if (ld_took[0])
          taken = cycle;
      end
      d_ld_rsp_ready[0] = 1;
      d_dr_ready = 1;
      if (taken != t + k)
        fail($sformatf("stalled load taken in T+%0d, expected T+%0d", taken - t, k));
      late = core.l1_read(a, taken);

      load_result(0, taken, r);
      if (r.status !== (k <= 2 ? LD_FWD : LD_MISS))
        fail($sformatf("load taken in T+%0d gave %s", k, load_status_name(r.status)));
      used = r.status == LD_FWD ? r.data : late;
      if (used !== value[k + 1])
        fail($sformatf("load taken in T+%0d with the L1 read in that cycle uses %h, expected %h", k, used,
                       value[k + 1]));
      $display("stalled load taken in T+%0d: %s, with an L1 read in T-1 it would use %h, in T+%0d it uses %h", k,
               load_status_name(r.status), r.status == LD_FWD ? r.data : early, k, used);
      settle($sformatf("stalled load taken in T+%0d", k));
    end
  endtask

  // Credit ownership: a flush of a store waiting after each replay status and after DROPPED, the
  // core's flush rule for a full bank, and the credit pool at its limits
  task automatic test_credits();
    longint s1;
    longint s2;
    longint s3;
    longint l0;
    longint l1;
    longint tries[$];
    logic [44:0] a;
    int stalls;
    store_log_t r;

    start("credits");

    // after REPLAY_BANK
    a = {43'h3_0000, 2'd0};
    d_take = 2;
    s1 = put_store(0, a, 8'hFF, 64'h11, 10'd10);
    s2 = put_store(1, a + 45'd4, 8'hFF, 64'h22, 10'd11);
    next();
    expect_store(0, s1, ST_WRITTEN, "older store");
    expect_store(1, s2, ST_REPLAY_BANK, "younger store on the same bank");
    put_flush(10'd11);
    next();
    d_return = 1;
    put_commit(0, 10'd10);
    next();
    expect_drain(a, 64'h11, 0, "older store");
    settle("flush after REPLAY_BANK");

    // after DROPPED
    d_take = 1;
    next();
    s3 = put_store(0, a, 8'hFF, 64'h33, 10'd20);
    put_flush(10'd20);
    next();
    expect_store(0, s3, ST_DROPPED, "store taken with the flush");
    d_return = 1;
    next();
    settle("flush after DROPPED");

    // a flush while a WRITTEN response is on its way: the queue returns the credit, the core does not
    d_take = 1;
    next();
    idle(1);
    s3 = put_store(1, a, 8'hFF, 64'h44, 10'd20);
    next();
    put_flush(10'd20);
    l0 = put_load(0, a, 8'hFF, 10'd25);
    next();
    l1 = put_load(0, a, 8'hFF, 10'd25);
    next();
    expect_store(1, s3, ST_WRITTEN, "store flushed while its response was outstanding");
    expect_load(0, l0, LD_FWD, 64'h44, "load taken with the flush");
    expect_load(0, l1, LD_MISS, 0, "load taken after the flush");
    settle("flush with a WRITTEN response outstanding");

    // the same after a REPLAY_BANK and a second presentation
    d_take = 2;
    s1 = put_store(0, a + 45'd4, 8'hFF, 64'h55, 10'd29);
    s2 = put_store(1, a, 8'hFF, 64'h66, 10'd30);
    next();
    expect_store(1, s2, ST_REPLAY_BANK, "younger store on a shared bank");
    s2 = put_store(1, a, 8'hFF, 64'h66, 10'd30);
    next();
    put_flush(10'd29);
    next();
    expect_store(1, s2, ST_WRITTEN, "second presentation");
    settle("flush after a replay and a second presentation");

    // Flushes in two cycles in a row, the second older: each removed entry gives its credit back once
    d_take = 3;
    next();
    void'(put_store(0, {43'h3_0100, 2'd1}, 8'hFF, 64'h1, 10'd50));
    void'(put_store(1, {43'h3_0100, 2'd2}, 8'hFF, 64'h2, 10'd60));
    next();
    void'(put_store(0, {43'h3_0100, 2'd3}, 8'hFF, 64'h3, 10'd70));
    next();
    idle(3);
    put_flush(10'd60);
    next();
    put_flush(10'd50);
    next();
    idle(6);
    expect_credits(CREDITS, "flushes in two cycles in a row");
    expect_reg(REG_ERR, 0);
    settle("flushes in two cycles in a row");

    // takes that follow the registered count run the pool to zero without an overrun
    // The count sampled in cycle e misses the takes of cycles e-1 and e.
    begin
      int take_1;
      int take_2;
      int room;
      int waited;
      take_1 = 0;
      take_2 = 0;
      waited = 0;
      while ((int'(disp_credits) > 0 || take_1 > 0 || take_2 > 0) && waited < 200) begin
        room = int'(disp_credits) - take_1 - take_2;
        d_take = room > 3 ? 3 : (room < 0 ? 0 : room);
        take_2 = take_1;
        take_1 = d_take;
        next();
        waited++;
      end
      idle(3);
      expect_credits(0, "pool taken by the registered count");
      expect_reg(REG_ERR, 0);
      d_return = CREDITS;
      next();
      idle(3);
      expect_credits(CREDITS, "pool given back");
    end

    // bank 2 full of younger stores, the oldest store finds it full three times
    for (int i = 0; i < ENTRIES; i++) begin
      d_take = 1;
      void'(put_store(0, {43'h3_1000 + 43'(i), 2'd2}, 8'hFF, 64'(i), 10'(101 + i)));
      next();
    end
    idle(6);
    d_take = 2;
    void'(put_store(1, {43'h3_2000, 2'd2}, 8'hFF, 64'hB0B, 10'd130));
    next();
    expect_store(1, cycle, ST_REPLAY_FULL, "younger store to the full bank");
    stalls = 0;
    while (stalls < 3) begin
      longint attempt;
      attempt = put_store(0, {43'h3_3000, 2'd2}, 8'hFF, 64'hC0C, 10'd100);
      next();
      store_result(0, attempt, r);
      if (r.status != ST_REPLAY_FULL) begin
        fail($sformatf("oldest store to the full bank answered %s", store_status_name(r.status)));
        break;
      end
      stalls++;
    end

    // flush everything younger than the oldest store, and its waiting younger store with it
    put_flush(10'd101);
    next();
    d_return = 1;
    for (int k = 1; k <= 5; k++) begin
      tries.push_back(put_store(0, {43'h3_3000, 2'd2}, 8'hFF, 64'hC0C, 10'd100));
      next();
    end
    foreach (tries[k])
      expect_store(0, tries[k], k < 4 ? ST_REPLAY_FULL : ST_WRITTEN,
                   $sformatf("oldest store taken at f+%0d", k + 1));
    put_commit(0, 10'd100);
    next();
    expect_drain({43'h3_3000, 2'd2}, 64'hC0C, 0, "oldest store");
    settle("flush rule for a full bank");

    // Every entry of every bank committed behind a stalled drain: the drain-order queue is full
    d_dr_ready = 0;
    dr_log.delete();
    for (int i = 0; i < CREDITS; i += 2) begin
      d_take = 2;
      void'(put_store(0, {43'h3_4000 + 43'(i), 2'(i % 4)}, 8'hFF, 64'h9000 + 64'(i), 10'(200 + i)));
      void'(put_store(1, {43'h3_4000 + 43'(i + 1), 2'((i + 1) % 4)}, 8'hFF, 64'h9000 + 64'(i + 1), 10'(201 + i)));
      next();
    end
    idle(4);
    for (int i = 0; i < CREDITS; i += 2) begin
      put_commit(0, 10'(200 + i));
      if (i + 1 < CREDITS)
        put_commit(1, 10'(201 + i));
      next();
    end
    idle(4);
    expect_credits(0, "every entry in use");
    d_dr_ready = 1;
    next();
    for (int i = 0; i < CREDITS; i++)
      expect_drain({43'h3_4000 + 43'(i), 2'(i % 4)}, 64'h9000 + 64'(i), 0, "full drain order");
    settle("every entry committed");

    // pool at zero, then a take beyond it
    for (int i = 0; i < CREDITS; i += 3) begin
      d_take = CREDITS - i >= 3 ? 3 : CREDITS - i;
      next();
    end
    idle(3);
    expect_credits(0, "every credit taken");
    expect_reg(REG_ERR, 0);
    d_take = 1;
    next();
    idle(3);
    expect_credits(0, "take beyond the pool");
    expect_reg(REG_ERR, 32'h8);
    d_return = CREDITS;
    next();
    idle(3);
    expect_credits(CREDITS, "every credit returned");
    write_reg(REG_ERR, 32'h8);
    expect_reg(REG_ERR, 0);
    d_return = 1;
    next();
    idle(3);
    expect_credits(CREDITS, "return beyond the pool");
    expect_reg(REG_ERR, 32'h8);
    write_reg(REG_ERR, 32'hF);
    expect_reg(REG_ERR, 0);
    settle("credits");
  endtask

  // A store replayed and presented again in cycle T-1, then flushed in T before the core has seen
  // the new response. Variant 1 holds that response back with st1_rsp_ready. Variant 2 is a core
  // that returns the credit at the flush, which counts it twice.
  task automatic test_flush_retry();
    logic [44:0] a;
    longint s0;
    longint s1;
    longint t;
    longint loads[3];
    int base;
    int expected;

    a = {43'h6_3000, 2'd1};
    for (int variant = 0; variant < 3; variant++) begin
      d_take = 2;
      s0 = put_store(0, a + 45'd4, 8'hFF, 64'h30, 10'd30);
      s1 = put_store(1, a, 8'hFF, 64'h31, 10'd31);
      next();
      expect_store(0, s0, ST_WRITTEN, "older store on the bank");
      expect_store(1, s1, ST_REPLAY_BANK, "store under test");
      base = CREDITS - 2;
      if (variant == 2) begin
        put_commit(0, 10'd30);
        next();
        expect_drain(a + 45'd4, 64'h30, 0, "older store");
        idle(8);
        base = CREDITS - 1;
      end
      expect_credits(base, "before the second presentation");

      // second presentation taken in T-1, flush in T
      if (variant == 1)
        d_st_rsp_ready[1] = 0;
      t = put_store(1, a, 8'hFF, 64'h31, 10'd31) + 1;
      loads[0] = put_load(0, a, 8'hFF, 10'd35);
      next();
      if (!st_took[1])
        fail("second presentation not taken");
      put_flush(10'd31);
      if (variant == 2)
        d_return = 1;
      loads[1] = put_load(0, a, 8'hFF, 10'd35);
      next();
      loads[2] = put_load(0, a, 8'hFF, 10'd35);
      next();
      if (variant != 1 && !(st_rsp_valid[1] && st_rsp_status[1] == ST_WRITTEN && st_rsp_seq[1] == 10'd31))
        fail($sformatf("variant %0d: WRITTEN of the second presentation not shown in T+1", variant));

      // the removal at edge T+2 reaches disp_credits in T+5, before the held response is seen
      while (cycle < t + 7) begin
        expected = base + (variant == 2 && cycle >= t + 2 ? 1 : 0) + (cycle >= t + 5 ? 1 : 0);
        expected = expected > CREDITS ? CREDITS : expected;
        expect_credits(expected, $sformatf("variant %0d, cycle T+%0d", variant, cycle - t));
        if (variant == 1 && !(st_rsp_valid[1] && st_rsp_status[1] == ST_WRITTEN))
          fail("held response not WRITTEN");
        next();
      end
      d_st_rsp_ready[1] = 1;
      expect_store(1, t - 1, ST_WRITTEN, "second presentation");
      expect_load(0, loads[0], LD_FWD, 64'h31, "load taken with the second presentation");
      expect_load(0, loads[1], LD_FWD, 64'h31, "load taken with the flush");
      expect_load(0, loads[2], LD_MISS, 0, "load taken after the flush");

      if (variant == 2) begin
        expect_reg(REG_ERR, 32'h8);
        write_reg(REG_ERR, 32'h8);
      end else begin
        put_commit(0, 10'd30);
        next();
        expect_drain(a + 45'd4, 64'h30, 0, "older store");
      end
      settle($sformatf("flush after a second presentation, variant %0d", variant));
      expect_reg(REG_ERR, 0);
    end
  endtask

  // The oldest store X finds that it crosses a doubleword while every credit is held by younger
  // stores. Nothing comes back until the core flushes everything younger and gives X the credit.
  task automatic test_split_credit();
    logic [44:0] x;
    logic [44:0] y[$];
    longint tries[$];
    longint replayed;
    longint second;
    longint f;
    int count;
    int unpresented;
    int remaining;
    int take_1;
    int take_2;
    int room;
    int waited;

    x = {43'h6_0000, 2'd3};
    dr_log.delete();

    // one credit for X (seq 100) and one for every younger store
    remaining = CREDITS;
    take_1 = 0;
    take_2 = 0;
    waited = 0;
    while (remaining > 0 && waited < 200) begin
      room = int'(disp_credits) - take_1 - take_2;
      room = room > 3 ? 3 : (room < 0 ? 0 : room);
      d_take = room > remaining ? remaining : room;
      remaining -= d_take;
      take_2 = take_1;
      take_1 = d_take;
      next();
      waited++;
    end

    // X's first part in bank 3, younger stores filling banks 3, 1 and 2 and half of bank 0
    tries.push_back(put_store(0, x, 8'hF0, 64'hA0A0_A0A0_0000_0000, 10'd100));
    next();
    count = 3 * ENTRIES + ENTRIES / 2 - 2;
    for (int i = 0; i < count; i++) begin
      int bank;
      bank = i < ENTRIES - 1 ? 3 : (i < 2 * ENTRIES - 1 ? 1 : (i < 3 * ENTRIES - 1 ? 2 : 0));
      y.push_back({43'h6_1000 + 43'(i), 2'(bank)});
      tries.push_back(put_store(0, y[i], 8'hFF, 64'h6100 + 64'(i), 10'(101 + i)));
      next();
    end
    tries.push_back(put_store(0, {43'h6_2000, 2'd0}, 8'hFF, 64'h62, 10'(101 + count)));
    replayed = put_store(1, {43'h6_2001, 2'd0}, 8'hFF, 64'h63, 10'(102 + count));
    next();
    unpresented = CREDITS - 1 - (count + 2);
    foreach (tries[i])
      expect_store(0, tries[i], ST_WRITTEN, "X's first part and the younger stores");
    expect_store(1, replayed, ST_REPLAY_BANK, "younger store behind an older one");
    idle(4);
    expect_credits(0, "every credit held");

    // no store is committed, so no credit comes back
    for (int i = 0; i < 20; i++) begin
      if (int'(disp_credits) != 0 || dr_valid)
        fail("a credit or a drain with nothing committed");
      next();
    end

    // flush after X, return the credits of the replayed and the never presented stores
    put_flush(10'd101);
    d_return = unpresented + 1;
    next();
    f = cycle;
    while (int'(disp_credits) < 1 && cycle < f + 10)
      next();
    if (cycle != f + 2)
      fail($sformatf("the core's return shown in cycle f+%0d, expected f+2", cycle - f));
    expect_credits(unpresented + 1, "the core's returns");
    d_take = 1;
    second = put_store(1, x + 45'd1, 8'h0F, 64'h0000_0000_0B0B_0B0B, 10'd100);
    next();
    next();
    expect_credits(unpresented + 1, "X's take not yet shown");
    next();
    expect_credits(CREDITS - 2, "removed entries back, X holds two");
    expect_store(1, second, ST_WRITTEN, "X's second part");

    put_commit(0, 10'd100);
    next();
    expect_drain(x, 64'hA0A0_A0A0_0000_0000, 0, "X's first part");
    expect_drain(x + 45'd1, 64'h0000_0000_0B0B_0B0B, 0, "X's second part");
    settle("split credit after the flush");
    expect_reg(REG_ERR, 0);
  endtask

  // The core model with more stores than credits and every split found after dispatch. The oldest
  // store then often waits for its second credit behind younger stores, and only the flush rule
  // lets the reorder buffer empty.
  task automatic test_split_credit_traffic();
    core.dispatch_max = 3;
    core.store_mix_pct = 90;
    core.split_pct = 10;
    core.late_split_pct = 100;
    core.address_delay = 60;
    core.flush_permille = 0;
    core.rob_limit = 2 * CREDITS;
    core.dr_ready_pct = 100;
    core.enabled = 1;
    idle(1500);
    quiesce_core("credit pressure");
    report_traffic();
    if (core.split_flushes == 0)
      fail("the oldest store never waited for a split credit behind younger stores");
  endtask

  // Seqs of the stores that each bank holds at address {43'h4_1000, bank}, for the age sweeps
  logic [9:0] age_held[BANKS][$];

  // A load just after each held store's seq must forward exactly that store, the youngest older
  // one. Three loads a cycle, each to another bank.
  task automatic age_sweep(string why);
    int bank[$];
    logic [9:0] seq[$];
    longint taken[$];
    for (int i = 0; i < age_held[0].size(); i++)
      for (int b = 0; b < BANKS; b++) begin
        bank.push_back(b);
        seq.push_back(age_held[b][i]);
      end
    foreach (bank[k]) begin
      taken.push_back(put_load(k % LOAD_PORTS, {43'h4_1000, 2'(bank[k])}, 8'hFF, seq[k] + 10'd1));
      if (k % LOAD_PORTS == LOAD_PORTS - 1 || k == bank.size() - 1)
        next();
    end
    foreach (taken[k])
      expect_load(k % LOAD_PORTS, taken[k], LD_FWD, {32'(bank[k]), 22'd0, seq[k]},
                  $sformatf("%s: store of seq %0d in bank %0d", why, seq[k], bank[k]));
  endtask

  // Visibility of stores to loads, edge by edge
  task automatic test_visibility();
    logic [44:0] a;
    logic [44:0] b;
    logic [44:0] c;
    logic [44:0] e;
    longint s;
    longint s1;
    longint l;
    longint l0;
    longint l1;
    longint l2;
    longint k0;
    longint k1;
    longint k2;

    start("visibility");

    // S1 (seq 40) on st0 and S2 (seq 41) on st1 to one address, L (seq 45) on ld0, all in one cycle
    a = {43'h4_0000, 2'd2};
    d_take = 2;
    next();
    s = put_store(0, a, 8'hFF, 64'h5151_5151_5151_5151, 10'd40);
    void'(put_store(1, a, 8'hFF, 64'h5252_5252_5252_5252, 10'd41));
    l = put_load(0, a, 8'hFF, 10'd45);
    next();
    expect_store(0, s, ST_WRITTEN, "S1");
    expect_store(1, s, ST_REPLAY_BANK, "S2");
    expect_load(0, l, LD_FWD, 64'h5151_5151_5151_5151, "L sees S1 only");
    s1 = put_store(1, a, 8'hFF, 64'h5252_5252_5252_5252, 10'd41);
    next();
    expect_store(1, s1, ST_WRITTEN, "S2 again");
    l = put_load(1, a, 8'hFF, 10'd46);
    next();
    expect_load(1, l, LD_FWD, 64'h5252_5252_5252_5252, "youngest older store");
    put_commit(0, 10'd40);
    put_commit(1, 10'd41);
    next();
    expect_drain(a, 64'h5151_5151_5151_5151, 0, "S1");
    expect_drain(a, 64'h5252_5252_5252_5252, 0, "S2");
    settle("two stores and a load on one address");

    // a store is seen by loads taken in its own cycle and later
    b = {43'h4_0001, 2'd0};
    d_take = 1;
    l0 = put_load(0, b, 8'hFF, 10'd70);
    next();
    s = put_store(0, b, 8'hFF, 64'h6060, 10'd60);
    l1 = put_load(1, b, 8'hFF, 10'd70);
    next();
    l2 = put_load(2, b, 8'hFF, 10'd70);
    next();
    expect_load(0, l0, LD_MISS, 0, "load a cycle before the store");
    expect_load(1, l1, LD_FWD, 64'h6060, "load with the store");
    expect_load(2, l2, LD_FWD, 64'h6060, "load a cycle after the store");

    // a flushed store is seen by loads taken up to the flush cycle; a store taken with the flush is
    // dropped if at or after its seq, and one taken a cycle later is new
    d_take = 3;
    next();
    c = {43'h4_0002, 2'd1};
    d_take = 1;
    void'(put_store(0, c, 8'hFF, 64'h8080, 10'd80));
    next();
    idle(2);
    l0 = put_load(0, c, 8'hFF, 10'd90);
    next();
    l1 = put_load(1, c, 8'hFF, 10'd90);
    k0 = put_store(0, {43'h4_0003, 2'd1}, 8'hFF, 64'h8585, 10'd85);
    k1 = put_store(1, {43'h4_0004, 2'd2}, 8'hFF, 64'h7979, 10'd79);
    put_flush(10'd80);
    next();
    l2 = put_load(2, c, 8'hFF, 10'd90);
    k2 = put_store(0, {43'h4_0005, 2'd3}, 8'hFF, 64'h8686, 10'd86);
    next();
    expect_load(0, l0, LD_FWD, 64'h8080, "load before the flush");
    expect_load(1, l1, LD_FWD, 64'h8080, "load with the flush");
    expect_load(2, l2, LD_MISS, 0, "load after the flush");
    expect_store(0, k0, ST_DROPPED, "store at the flush seq taken with the flush");
    expect_store(1, k1, ST_WRITTEN, "older store taken with the flush");
    expect_store(0, k2, ST_WRITTEN, "store taken after the flush");
    d_return = 1;
    put_flush(10'd60);
    next();
    settle("flush visibility");

    // commit and flush in one cycle: the commit wins
    d_take = 3;
    next();
    e = {43'h4_0006, 2'd0};
    void'(put_store(0, e, 8'hFF, 64'hAAAA, 10'd100));
    void'(put_store(1, e + 45'd1, 8'hFF, 64'hBBBB, 10'd101));
    next();
    void'(put_store(0, e + 45'd2, 8'hFF, 64'hCCCC, 10'd111));
    next();
    idle(3);
    dr_log.delete();
    put_commit(0, 10'd100);
    put_flush(10'd100);
    next();
    idle(2);
    l0 = put_load(0, e + 45'd1, 8'hFF, 10'd120);
    next();
    expect_drain(e, 64'hAAAA, 0, "store committed with a flush of its own seq");
    expect_load(0, l0, LD_MISS, 0, "younger store flushed");
    if (dr_log.size() != 0)
      fail("flushed store drained");
    settle("commit and flush in one cycle");

    // two loads on one bank: the oldest wins, the lower port on equal seq
    d_take = 1;
    next();
    void'(put_store(0, e, 8'hFF, 64'hE0E0, 10'd115));
    next();
    idle(2);
    l0 = put_load(0, e, 8'hFF, 10'd120);
    l1 = put_load(1, e, 8'hFF, 10'd118);
    l2 = put_load(2, e, 8'hFF, 10'd119);
    next();
    expect_load(0, l0, LD_REPLAY_BANK, 0, "younger load on a shared bank");
    expect_load(1, l1, LD_FWD, 64'hE0E0, "oldest load on a shared bank");
    expect_load(2, l2, LD_REPLAY_BANK, 0, "middle load on a shared bank");
    l0 = put_load(0, e, 8'hFF, 10'd130);
    l2 = put_load(2, e, 8'hFF, 10'd130);
    l1 = put_load(1, e + 45'd1, 8'hFF, 10'd130);
    next();
    expect_load(0, l0, LD_FWD, 64'hE0E0, "equal seq, lower port");
    expect_load(2, l2, LD_REPLAY_BANK, 0, "equal seq, higher port");
    expect_load(1, l1, LD_MISS, 0, "load on another bank");
    put_flush(10'd115);
    next();
    settle("load arbitration");

    // two stores on one bank: the older wins
    d_take = 2;
    next();
    k0 = put_store(0, e, 8'hFF, 64'h1, 10'd141);
    k1 = put_store(1, e + 45'd4, 8'hFF, 64'h2, 10'd140);
    next();
    expect_store(0, k0, ST_REPLAY_BANK, "younger store on a shared bank");
    expect_store(1, k1, ST_WRITTEN, "older store on a shared bank");
    k0 = put_store(0, e, 8'hFF, 64'h1, 10'd141);
    next();
    expect_store(0, k0, ST_WRITTEN, "younger store again");
    put_flush(10'd140);
    next();
    settle("store arbitration");

    // Every bank fills with stores to one address, written in entry order with their seqs in a
    // random order. After each write a sweep checks every pair of held entries in the age matrix.
    begin
      int order[BANKS][];
      for (int b = 0; b < BANKS; b++) begin
        order[b] = new[ENTRIES];
        for (int k = 0; k < ENTRIES; k++)
          order[b][k] = k;
        order[b].shuffle();
        age_held[b].delete();
      end
      for (int k = 0; k < ENTRIES; k++) begin
        for (int pair = 0; pair < 2; pair++) begin
          d_take = 2;
          for (int p = 0; p < STORE_PORTS; p++) begin
            int b;
            logic [9:0] s;
            b = 2 * pair + p;
            s = 10'(600 + 2 * order[b][k]);
            void'(put_store(p, {43'h4_1000, 2'(b)}, 8'hFF, {32'(b), 22'd0, s}, s));
            age_held[b].push_back(s);
          end
          next();
        end
        age_sweep($sformatf("%0d stores written in entry order", k + 1));
      end
      put_flush(10'd600);
      next();
      settle("age matrix, entries in order");

      // Older stores presented late. Each bank holds stores whose seqs fall with the entry index.
      // Step k frees entry k, the youngest, and writes there a store older than all the others,
      // so that its age bits are set against every younger entry above it.
      for (int b = 0; b < BANKS; b++)
        age_held[b].delete();
      for (int k = 0; k < ENTRIES; k++) begin
        for (int pair = 0; pair < 2; pair++) begin
          d_take = 2;
          for (int p = 0; p < STORE_PORTS; p++) begin
            int b;
            b = 2 * pair + p;
            void'(put_store(p, {43'h4_1000, 2'(b)}, 8'hFF, {32'(b), 32'(700 - 2 * k)}, 10'(700 - 2 * k)));
            age_held[b].push_back(10'(700 - 2 * k));
          end
          next();
        end
      end
      idle(3);
      for (int k = 0; k < ENTRIES - 1; k++) begin
        put_flush(10'(700 - 2 * k));
        next();
        idle(6);
        for (int b = 0; b < BANKS; b++)
          age_held[b][k] = 10'(600 - 2 * k);
        for (int pair = 0; pair < 2; pair++) begin
          d_take = 2;
          for (int p = 0; p < STORE_PORTS; p++) begin
            int b;
            b = 2 * pair + p;
            void'(put_store(p, {43'h4_1000, 2'(b)}, 8'hFF, {32'(b), 32'(600 - 2 * k)}, 10'(600 - 2 * k)));
          end
          next();
        end
        age_sweep($sformatf("entry %0d rewritten with an older store", k));
      end
      put_flush(10'(600 - 2 * (ENTRIES - 2)));
      next();
      settle("age matrix, older stores late");
    end

    // partial cover, and the youngest older store
    d_take = 3;
    next();
    void'(put_store(0, e, 8'hFF, 64'h1111_2222_3333_4444, 10'd160));
    void'(put_store(1, c, 8'h0F, 64'h5555_6666_7777_8888, 10'd161));
    next();
    void'(put_store(0, e, 8'h0F, 64'h9999_AAAA_BBBB_CCCC, 10'd165));
    next();
    idle(2);
    l0 = put_load(0, c, 8'hFF, 10'd170);
    next();
    l1 = put_load(1, c, 8'h0C, 10'd170);
    next();
    l2 = put_load(2, c + 45'd4, 8'hF0, 10'd170);
    next();
    expect_load(0, l0, LD_REPLAY_PARTIAL, 0, "load wider than the store");
    expect_load(1, l1, LD_FWD, 64'h5555_6666_7777_8888, "load inside the store");
    expect_load(2, l2, LD_MISS, 0, "other doubleword");
    l0 = put_load(0, e, 8'hFF, 10'd162);
    l1 = put_load(1, c, 8'hF0, 10'd170);
    next();
    l2 = put_load(2, e, 8'hFF, 10'd168);
    next();
    expect_load(0, l0, LD_FWD, 64'h1111_2222_3333_4444, "younger store not older than the load");
    expect_load(1, l1, LD_MISS, 0, "no byte in common");
    expect_load(2, l2, LD_REPLAY_PARTIAL, 0, "youngest older store partial");
    put_flush(10'd160);
    next();
    settle("partial cover");
  endtask

  // Split stores through write, commit, drain and credits
  task automatic test_split();
    logic [44:0] a;
    logic [44:0] q;
    logic [44:0] r;
    logic [44:0] z;
    longint t0;
    longint t1;
    longint l0;
    longint l1;
    longint l2;
    int credits_before;

    start("split");

    // 8 bytes at an address ending in 0x1C: 0x18 in bank 3 and 0x20 in bank 0
    a = {43'h5_0000, 2'd3};
    d_take = 2;
    next();
    t0 = put_store(0, a, 8'hF0, 64'hAAAA_AAAA_0000_0000, 10'd50);
    t1 = put_store(1, a + 45'd1, 8'h0F, 64'h0000_0000_BBBB_BBBB, 10'd50);
    next();
    expect_store(0, t0, ST_WRITTEN, "upper half in bank 3");
    expect_store(1, t1, ST_WRITTEN, "lower half in bank 0");
    if ((a + 45'd1) % 4 != 0)
      fail("split does not cross into bank 0");
    l0 = put_load(0, a, 8'hF0, 10'd55);
    l1 = put_load(1, a + 45'd1, 8'h0F, 10'd55);
    next();
    l2 = put_load(2, a, 8'hFF, 10'd55);
    next();
    expect_load(0, l0, LD_FWD, 64'hAAAA_AAAA_0000_0000, "first part");
    expect_load(1, l1, LD_FWD, 64'h0000_0000_BBBB_BBBB, "second part");
    expect_load(2, l2, LD_REPLAY_PARTIAL, 0, "doubleword wider than the part");
    credits_before = int'(disp_credits);
    dr_log.delete();
    put_commit(0, 10'd50);
    next();
    expect_drain(a, 64'hAAAA_AAAA_0000_0000, 0, "lower address first");
    expect_drain(a + 45'd1, 64'h0000_0000_BBBB_BBBB, 0, "then the higher");
    idle(8);
    expect_credits(credits_before + 2, "both parts release a credit");

    // two split stores committed in one cycle
    q = {43'h5_0010, 2'd1};
    r = {43'h5_0020, 2'd3};
    d_take = 3;
    next();
    d_take = 1;
    void'(put_store(0, q, 8'hC0, 64'h1, 10'd60));
    void'(put_store(1, q + 45'd1, 8'h3F, 64'h2, 10'd60));
    next();
    void'(put_store(1, r, 8'h80, 64'h3, 10'd61));
    void'(put_store(0, r + 45'd1, 8'h7F, 64'h4, 10'd61));
    next();
    idle(4);
    put_commit(0, 10'd60);
    put_commit(1, 10'd61);
    next();
    expect_drain(q, 64'h1, 0, "first split, lower part");
    expect_drain(q + 45'd1, 64'h2, 0, "first split, upper part");
    expect_drain(r, 64'h3, 0, "second split, lower part");
    expect_drain(r + 45'd1, 64'h4, 0, "second split, upper part");
    settle("two split commits in one cycle");

    // upper part first and replayed once behind an older store, then both commits in one cycle
    z = {43'h5_0030, 2'd1};
    d_take = 3;
    next();
    t0 = put_store(0, z + 45'd4, 8'hFF, 64'h69, 10'd69);
    t1 = put_store(1, z, 8'h0F, 64'h71, 10'd70);
    next();
    expect_store(0, t0, ST_WRITTEN, "older store on bank 1");
    expect_store(1, t1, ST_REPLAY_BANK, "upper split part behind an older store");
    t0 = put_store(0, z - 45'd1, 8'hF0, 64'h70, 10'd70);
    t1 = put_store(1, z, 8'h0F, 64'h71, 10'd70);
    next();
    expect_store(0, t0, ST_WRITTEN, "lower split part");
    expect_store(1, t1, ST_WRITTEN, "upper split part again");
    put_commit(0, 10'd69);
    put_commit(1, 10'd70);
    next();
    expect_drain(z + 45'd4, 64'h69, 0, "older store");
    expect_drain(z - 45'd1, 64'h70, 0, "split lower part");
    expect_drain(z, 64'h71, 0, "split upper part");
    settle("split replayed");

    // commit in the cycle that presents the WRITTEN responses of both parts
    d_take = 2;
    next();
    t0 = put_store(0, q, 8'hF0, 64'h7, 10'd75);
    t1 = put_store(1, q + 45'd1, 8'h0F, 64'h8, 10'd75);
    next();
    next();
    put_commit(0, 10'd75);
    next();
    if (!st_rsp_valid[0] || !st_rsp_valid[1])
      fail("split parts not answered two cycles after their transfer");
    expect_store(0, t0, ST_WRITTEN, "part committed with its response");
    expect_store(1, t1, ST_WRITTEN, "part committed with its response");
    expect_drain(q, 64'h7, 0, "part committed with its response");
    expect_drain(q + 45'd1, 64'h8, 0, "part committed with its response");
    settle("commit with the response");

    // a flushed split store returns both credits through the queue
    d_take = 2;
    next();
    void'(put_store(1, a, 8'hF0, 64'h5, 10'd80));
    next();
    void'(put_store(1, a + 45'd1, 8'h0F, 64'h6, 10'd80));
    next();
    idle(3);
    put_flush(10'd80);
    next();
    settle("flushed split store");
  endtask

  // The register slice and the parity path
  task automatic test_parity();
    logic [44:0] a;
    logic [44:0] b;
    logic [31:0] data;
    logic [1:0] resp;
    longint t;
    longint l0;
    longint l1;

    start("parity");
    expect_reg(REG_ID, ID_BASE | 32'(ENTRIES));
    expect_reg(REG_CREDITS, CREDITS);
    expect_reg(REG_CTRL, 0);
    expect_reg(REG_ERR, 0);

    // read-only and unmapped addresses, byte strobes, channel order
    write_reg(REG_ID, 32'hFFFF_FFFF);
    write_reg(REG_CREDITS, 0);
    write_reg(REG_CNT_SEARCH, 123);
    expect_reg(REG_ID, ID_BASE | 32'(ENTRIES));
    expect_reg(REG_CNT_SEARCH, 0);
    axi_read(12'h030, data, resp);
    axi_read(12'hFFC, data, resp);
    axi_write(12'h100, 32'h1, 4'hF, resp);
    axi_write(REG_CTRL, 32'h1, 4'b1110, resp, 1);
    expect_reg(REG_CTRL, 0);
    axi_write(REG_CTRL, 32'h1, 4'b0001, resp, 2);
    expect_reg(REG_CTRL + 12'h3, 1);
    write_reg(REG_CTRL, 0);

    // A write and a read offered together are both served, in either order. Repeat over the drift
    // of the two clocks.
    for (int i = 0; i < 24; i++) begin
      axi_write_read(REG_CTRL, 32'(i % 2), i % 3 == 0 ? REG_ID : REG_CNT_SEARCH, data, resp);
      expect_reg(REG_CTRL, 32'(i % 2));
      repeat (i % 5) @(atick);
    end
    write_reg(REG_CTRL, 0);

    // injection on the next store written
    a = {43'h6_0000, 2'd1};
    write_reg(REG_CTRL, 32'h2);
    expect_reg(REG_CTRL, 32'h2);
    d_take = 1;
    t = put_store(0, a, 8'hFF, 64'hFEED_FACE_CAFE_F00D, 10'd10);
    next();
    expect_store(0, t, ST_WRITTEN, "store with bad parity");
    expect_reg(REG_CTRL, 0);
    l0 = put_load(0, a, 8'h0F, 10'd20);
    next();
    expect_load(0, l0, LD_FWD, 64'hFEED_FACE_CAFE_F00D, "forward of a bad word", 1);
    idle(4);
    expect_reg(REG_ERR, 32'h1);
    put_commit(0, 10'd10);
    next();
    expect_drain(a, 64'hFEED_FACE_CAFE_F00D, 1, "drain of a bad word");
    idle(4);
    expect_reg(REG_ERR, 32'h3);
    write_reg(REG_ERR, 32'h1);
    expect_reg(REG_ERR, 32'h2);
    axi_write(REG_ERR, 32'h2, 4'h0, resp);
    expect_reg(REG_ERR, 32'h2);
    write_reg(REG_ERR, 32'h2);
    expect_reg(REG_ERR, 0);
    settle("parity injection");

    // both ports written in one cycle: port 0 takes the injection
    b = {43'h6_0001, 2'd2};
    write_reg(REG_CTRL, 32'h2);
    d_take = 2;
    void'(put_store(0, b, 8'hFF, 64'h0101, 10'd30));
    void'(put_store(1, b + 45'd1, 8'hFF, 64'h0202, 10'd31));
    next();
    idle(2);
    l0 = put_load(0, b, 8'hFF, 10'd35);
    l1 = put_load(1, b + 45'd1, 8'hFF, 10'd35);
    next();
    expect_load(0, l0, LD_FWD, 64'h0101, "port 0 store injected", 1);
    expect_load(1, l1, LD_FWD, 64'h0202, "port 1 store clean", 0);
    put_commit(0, 10'd30);
    put_commit(1, 10'd31);
    next();
    expect_drain(b, 64'h0101, 1, "port 0 store");
    expect_drain(b + 45'd1, 64'h0202, 0, "port 1 store");
    settle("injection with two stores");
    write_reg(REG_ERR, 32'hF);

    // forwarding disabled
    write_reg(REG_CTRL, 32'h1);
    d_take = 1;
    void'(put_store(1, a, 8'hFF, 64'h4040, 10'd40));
    next();
    idle(2);
    l0 = put_load(2, a, 8'hFF, 10'd45);
    next();
    expect_load(2, l0, LD_REPLAY_PARTIAL, 0, "forwarding disabled");
    idle(6);
    write_reg(REG_CTRL, 0);
    l0 = put_load(2, a, 8'hFF, 10'd46);
    next();
    expect_load(2, l0, LD_FWD, 64'h4040, "forwarding enabled again");
    put_flush(10'd40);
    next();
    settle("forwarding disable");

    // a commit that matches nothing
    put_commit(1, 10'd500);
    next();
    idle(4);
    expect_reg(REG_ERR, 32'h4);
    write_reg(REG_ERR, 32'h4);
    expect_reg(REG_ERR, 0);
    expect_reg(REG_CREDITS, CREDITS);
    for (int k = 0; k < COUNTERS; k++)
      axi_read(REG_CNT_SEARCH + 12'(4 * k), data, resp);
  endtask

  // CNT_SEARCH up past 2^18 at three searches a cycle, which takes about 88,000 cycles. Only a
  // counter sets bits 17:14 or 18 of a register read, so one read comes while bits 17:14 are all 1
  // and one at the end.
  task automatic test_search_count();
    logic [31:0] data;
    logic [1:0] resp;
    int searches;
    longint c;
    c = 0;
    fork
      begin
        while (c * LOAD_PORTS < (1 << 18) + 600) begin
          for (int p = 0; p < LOAD_PORTS; p++)
            void'(put_load(p, {43'h9_0000, 2'((c + p) % BANKS)}, 8'hFF, 10'(c)));
          next();
          c++;
        end
      end
      begin
        while (c * LOAD_PORTS < 'h3D000)
          @(tick);
        axi_read(REG_CNT_SEARCH, data, resp);
        if (resp != RESP_OKAY || data[17:14] != 4'hF)
          fail($sformatf("CNT_SEARCH read %h resp %0d, expected bits 17:14 set", data, resp));
      end
    join
    idle(12);
    searches = load_status_count[LD_MISS] + load_status_count[LD_FWD] + load_status_count[LD_REPLAY_PARTIAL];
    if (searches < (1 << 18))
      fail($sformatf("only %0d searches, short of bit 18 of CNT_SEARCH", searches));
    expect_reg(REG_CNT_SEARCH, 32'(searches));
  endtask

  // Access on every core port in cycle R+3; the loads find the store taken with them
  task automatic first_cycle_access(longint edge_r, logic [9:0] seq, string why);
    logic [44:0] a;
    longint t0;
    longint t1;
    longint l0;
    longint l1;
    longint l2;
    a = {43'h7_0000 + 43'(seq), 2'd0};
    while (cycle < edge_r + 1)
      next();
    d_take = 1;
    next();
    if (cycle != edge_r + 2)
      fail("lost track of the reset release");
    for (int p = 0; p < LOAD_PORTS; p++)
      d_ld_rsp_ready[p] = 1;
    for (int p = 0; p < STORE_PORTS; p++)
      d_st_rsp_ready[p] = 1;
    d_dr_ready = 1;
    d_take = 2;
    put_flush(seq + 10'd100);
    t0 = put_store(0, a, 8'hFF, 64'h1234_0000 + 64'(seq), seq);
    t1 = put_store(1, a + 45'd1, 8'hFF, 64'h5678_0000 + 64'(seq), seq + 10'd1);
    l0 = put_load(0, a, 8'hFF, seq + 10'd2);
    l1 = put_load(1, a + 45'd1, 8'hFF, seq + 10'd2);
    l2 = put_load(2, a + 45'd2, 8'hFF, seq + 10'd2);
    next();
    expect_credits(CREDITS, $sformatf("%s: first cycle after reset", why));
    for (int p = 0; p < LOAD_PORTS; p++)
      if (!ld_took[p])
        fail($sformatf("%s: ld%0d did not take a load in the first cycle after reset", why, p));
    for (int p = 0; p < STORE_PORTS; p++)
      if (!st_took[p])
        fail($sformatf("%s: st%0d did not take a store in the first cycle after reset", why, p));
    next();
    expect_credits(CREDITS, $sformatf("%s: take of the last reset cycle", why));
    next();
    expect_credits(CREDITS - 2, $sformatf("%s: takes of the first cycle after reset", why));
    expect_load(0, l0, LD_FWD, 64'h1234_0000 + 64'(seq), why);
    expect_load(1, l1, LD_FWD, 64'h5678_0000 + 64'(seq), why);
    expect_load(2, l2, LD_MISS, 0, why);
    expect_store(0, t0, ST_WRITTEN, why);
    expect_store(1, t1, ST_WRITTEN, why);
    put_commit(0, seq);
    put_commit(1, seq + 10'd1);
    next();
    expect_drain(a, 64'h1234_0000 + 64'(seq), 0, why);
    expect_drain(a + 45'd1, 64'h5678_0000 + 64'(seq), 0, why);
  endtask

  // rst_n alone in mid-traffic, with credit takes around the end of the reset
  task automatic test_core_reset();
    logic [31:0] data;
    logic [1:0] resp;
    longint edge_r;
    int lows[3] = '{1, 3, 8};

    start("core_reset");
    core.tags = 2;
    core.bank_skew_pct = 50;
    core.dr_ready_pct = 60;
    for (int round = 0; round < 3; round++) begin
      int waited;
      edge_r = 0;
      core.enabled = 1;
      idle(250 + 70 * round);

      // every counter holds a count when the reset comes, so that a missed clear shows
      waited = 0;
      while (!counters_all_counted() && waited < 3000) begin
        next();
        waited++;
      end
      if (!counters_all_counted())
        fail("traffic did not reach every event counter before the core reset");
      fork
        begin
          core.enabled = 0;
          core_reset(lows[round], edge_r);
          dr_log.delete();
          first_cycle_access(edge_r, 10'(300 * round + 17), $sformatf("core reset %0d", round));
        end
        begin
          // one read crosses the reset, one starts as it ends
          if (round == 1)
            axi_read(REG_CNT_SEARCH, data, resp);
          while (!(edge_r > 0 && cycle >= edge_r + 2))
            @(tick);
          axi_read(REG_CNT_ST_WRITTEN, data, resp);
        end
      join
      edge_r = 0;
      for (int k = 0; k < COUNTERS; k++)
        axi_read(REG_CNT_SEARCH + 12'(4 * k), data, resp);
      settle($sformatf("after core reset %0d", round));
      core.dispatch_max = 3;
      core.flush_permille = 15;
      core.ld_rsp_ready_pct = 90;
      core.st_rsp_ready_pct = 90;
      core.dr_ready_pct = 60;
      core.load_pct = 60;
      core.store_pct = 60;
    end
    core.enabled = 1;
    idle(300);
    quiesce_core("core_reset");
    expect_reg(REG_ERR, 0);
    for (int k = 0; k < COUNTERS; k++)
      axi_read(REG_CNT_SEARCH + 12'(4 * k), data, resp);

    // scan_mode takes rst_n straight in; the logic runs from the first edge that samples it high
    d_scan_mode = 1;
    idle(2);
    d_rst_n = 0;
    idle(3);
    d_rst_n = 1;
    next();
    edge_r = cycle;
    next();
    expect_credits(CREDITS, "first cycle after a reset with scan_mode");
    for (int p = 0; p < LOAD_PORTS; p++)
      if (!ld_req_ready[p])
        fail($sformatf("ld%0d not ready in the first cycle after a reset with scan_mode", p));
    core.dispatch_max = 3;
    core.flush_permille = 15;
    core.ld_rsp_ready_pct = 90;
    core.st_rsp_ready_pct = 90;
    core.dr_ready_pct = 85;
    core.load_pct = 60;
    core.store_pct = 60;
    core.enabled = 1;
    idle(300);
    quiesce_core("core_reset with scan_mode");
    d_scan_mode = 0;
    idle(2);
  endtask

  // aresetn: the slice goes quiet, the queue and its registers keep going
  task automatic axi_reset(int low_cycles, output longint edge_r);
    @(atick);
    d_aresetn = 0;
    axi_abandon = 1;
    d_awvalid = 0;
    d_wvalid = 0;
    d_arvalid = 0;
    d_bready = 0;
    d_rready = 0;
    repeat (low_cycles) @(atick);
    axi_abandon = 0;
    d_aresetn = 1;
    @(atick);
    edge_r = acycle;
  endtask

  task automatic test_axi_reset();
    logic [31:0] data;
    logic [1:0] resp;
    longint edge_a;

    start("axi_reset");

    // CTRL and ERR survive
    write_reg(REG_CTRL, 32'h1);
    put_commit(0, 10'd77);
    next();
    idle(4);
    axi_reset(6, edge_a);
    @(atick);
    axi_read(REG_CTRL, data, resp);
    if (resp == RESP_OKAY && data != 1)
      fail($sformatf("CTRL reads %h in the first aclk cycle after aresetn", data));
    expect_reg(REG_CTRL, 32'h1);
    expect_reg(REG_ERR, 32'h4);
    write_reg(REG_ERR, 32'h4);
    write_reg(REG_CTRL, 0);

    // in mid-traffic, first with a read and then with a write abandoned
    core.enabled = 1;
    for (int round = 0; round < 2; round++) begin
      idle(300);
      fork
        begin
          if (round == 0)
            axi_read(REG_CNT_SEARCH, data, resp, 40);
          else
            axi_write(REG_CTRL, 0, 4'hF, resp, 0, 40);
        end
        begin
          repeat (5 + 3 * round) @(atick);
          axi_reset(3 + 4 * round, edge_a);
        end
      join
      @(atick);
      if (round == 0)
        axi_read(REG_CNT_ST_WRITTEN, data, resp);
      else
        axi_write(REG_ERR, 0, 4'hF, resp);
      axi_read(REG_CNT_SEARCH, data, resp);
    end
    idle(300);
    quiesce_core("axi_reset");
    expect_reg(REG_CTRL, 0);
    expect_reg(REG_ERR, 0);
    for (int k = 0; k < COUNTERS; k++)
      axi_read(REG_CNT_SEARCH + 12'(4 * k), data, resp);
  endtask

  // A core reset at each step of an AXI write and of a read
  task automatic test_csr_reset();
    logic [31:0] data;
    logic [1:0] resp;
    longint edge_r;

    start("csr_reset");
    for (int step = 0; step < 14; step++) begin
      bit is_read;
      is_read = step >= 9;
      edge_r = 0;
      fork
        begin
          if (is_read)
            axi_read(step % 2 ? REG_ID : REG_CNT_ST_WRITTEN, data, resp, step >= 12 ? 20 : 0);
          else
            axi_write(REG_CTRL, 32'h2, 4'hF, resp, step % 3, step >= 7 ? 20 : 0);
        end
        begin
          repeat (is_read ? 2 * (step - 9) : step) @(atick);
          @(tick);
          core_reset(3, edge_r);
          first_cycle_access(edge_r, 10'(40 * step), $sformatf("core reset at step %0d", step));
        end
      join
      expect_reg(REG_CTRL, 0);
      settle($sformatf("step %0d", step));
    end

    // Reads taken at aclk edges Q+1 to Q+5, Q being the first aclk edge that samples rst_n high.
    // rst_n rises just after an aclk sample, so that Q is the next one.
    for (int offset = 1; offset <= 5; offset++) begin
      logic [31:0] data_q;
      logic [1:0] resp_q;
      longint q;
      d_rst_n = 0;
      idle(4);
      @(atick);
      @(tick);
      d_rst_n = 1;
      next();
      q = last_core_low + 1;
      while (acycle < q + offset - 1)
        @(atick);
      if (acycle != q + offset - 1)
        fail($sformatf("offset %0d: read missed its aclk edge", offset));
      axi_read(REG_ID, data_q, resp_q, 0, 1);
      if (offset >= 4 && resp_q != RESP_OKAY)
        fail($sformatf("read taken at Q+%0d answered %0d", offset, resp_q));
      if (offset <= 1 && resp_q != RESP_SLVERR)
        fail($sformatf("read taken at Q+%0d answered %0d", offset, resp_q));
      settle($sformatf("read at Q+%0d", offset));
    end

    // accesses that arrive while the core is held in reset
    d_rst_n = 0;
    idle(20);
    axi_write(REG_CTRL, 32'h2, 4'hF, resp);
    if (resp != RESP_SLVERR)
      fail("write during core reset not answered SLVERR");
    axi_read(REG_ID, data, resp);
    if (resp != RESP_SLVERR || data != 0)
      fail("read during core reset not answered SLVERR with zero");
    core_reset(2, edge_r);
    first_cycle_access(edge_r, 10'd900, "after a long core reset");
    settle("after a long core reset");
    expect_reg(REG_CTRL, 0);
  endtask

  // Sequence wrap-around
  task automatic test_wrap();
    logic [44:0] h[4];
    logic [63:0] value[4];
    logic [44:0] n;
    longint t;
    longint l;
    longint far;
    longint early;
    longint seq;
    longint taken[$];
    logic [44:0] where[$];
    longint k0;
    longint k1;

    start("wrap");

    // legal traffic over several wraps
    core.rob_limit = 200;
    core.dispatch_max = 3;
    core.store_mix_pct = 30;
    core.flush_permille = 8;
    core.enabled = 1;
    idle(2500);
    quiesce_core("wrap traffic");
    report_traffic();
    dr_log.delete();

    // committed stores held by a stalled drain while the sequence runs more than 512 past them
    d_dr_ready = 0;
    for (int i = 0; i < 4; i++) begin
      h[i] = {43'h8_0000, 2'(i)};
      value[i] = 64'hC0DE_0000 + 64'(i);
    end
    d_take = 2;
    void'(put_store(0, h[0], 8'hFF, value[0], 10'd1000));
    void'(put_store(1, h[1], 8'hFF, value[1], 10'd1001));
    next();
    d_take = 2;
    void'(put_store(0, h[2], 8'hFF, value[2], 10'd1002));
    void'(put_store(1, h[3], 8'hFF, value[3], 10'd1003));
    next();
    idle(3);
    put_commit(0, 10'd1000);
    put_commit(1, 10'd1001);
    next();
    put_commit(0, 10'd1002);
    put_commit(1, 10'd1003);
    next();
    seq = 1010;
    for (int c = 0; seq < 1000 + 640; c++) begin
      for (int p = 0; p < LOAD_PORTS; p++) begin
        logic [44:0] where_now;
        where_now = (seq % 5 == 0) ? {43'h8_0001, 2'((c + p) % 4)} : h[(c + p) % 4];
        taken.push_back(put_load(p, where_now, 8'hFF, 10'(seq)));
        where.push_back(where_now);
        seq++;
      end
      next();
    end
    foreach (taken[i]) begin
      int p;
      p = i % 3;
      if (where[i][44:2] == 43'h8_0000)
        expect_load(p, taken[i], LD_FWD, value[where[i][1:0]], "committed store far behind the load");
      else
        expect_load(p, taken[i], LD_MISS, 0, "no store");
    end

    // a new store to h[0], whose seq compares as older than the committed one
    n = h[0];
    d_take = 1;
    next();
    t = put_store(0, n, 8'hFF, 64'hBEEF, 10'(1000 + 650));
    early = put_load(1, n, 8'hFF, 10'(1000 + 645));
    next();
    expect_store(0, t, ST_WRITTEN, "new store to a held address");
    far = put_load(0, n, 8'hFF, 10'(1000 + 660));
    next();
    l = put_load(1, n, 8'hFF, 10'(1000 + 647));
    next();
    expect_load(1, early, LD_FWD, value[0], "load older than the new store, taken with it");
    expect_load(0, far, LD_FWD, 64'hBEEF, "new store younger than the committed one");
    expect_load(1, l, LD_FWD, value[0], "load older than the new store");
    put_commit(0, 10'(1000 + 650));
    next();
    idle(2);
    d_dr_ready = 1;
    for (int i = 0; i < 4; i++)
      expect_drain(h[i], value[i], 0, "held stores in commit order");
    expect_drain(n, 64'hBEEF, 0, "new store after them");
    settle("held drain");

    // arbitration and flush across the wrap
    d_take = 3;
    next();
    d_take = 1;
    l = put_load(0, h[1], 8'hFF, 10'd0);
    t = put_load(1, h[1], 8'hFF, 10'd1023);
    k0 = put_store(0, h[2], 8'hFF, 64'h2, 10'd1);
    k1 = put_store(1, h[2] + 45'd4, 8'hFF, 64'h1, 10'd1022);
    next();
    expect_load(0, l, LD_REPLAY_BANK, 0, "seq 0 is younger than 1023");
    expect_load(1, t, LD_MISS, 0, "seq 1023 wins");
    expect_store(0, k0, ST_REPLAY_BANK, "seq 1 is younger than 1022");
    expect_store(1, k1, ST_WRITTEN, "seq 1022 wins");
    k0 = put_store(0, h[3], 8'hFF, 64'h3, 10'd2);
    k1 = put_store(1, h[2], 8'hFF, 64'h4, 10'd1019);
    put_flush(10'd1020);
    next();
    expect_store(0, k0, ST_DROPPED, "seq 2 is after the flush seq 1020");
    expect_store(1, k1, ST_WRITTEN, "seq 1019 is before it");
    d_return = 2;
    next();
    idle(2);
    l = put_load(0, h[2], 8'hFF, 10'd5);
    next();
    expect_load(0, l, LD_FWD, 64'h4, "store 1022 flushed, 1019 kept");
    put_flush(10'd1019);
    next();
    settle("wrap arbitration");
  endtask

  // Scripted AXI accesses. Each channel is offered from a given aclk cycle and each response is
  // taken from a given cycle, or a given number of cycles after it is first presented.
  typedef struct {
    logic [11:0] addr;
    logic [31:0] wdata;
    longint addr_at;
    longint data_at;
    longint ready_at;
    int ready_after;
    longint addr_edge;
    longint data_edge;
    longint h;
    longint v;
    longint from_cycle;
    bit answered;
    bit acted;
    logic [1:0] resp;
    logic [31:0] rdata;
  } access_t;

  function automatic access_t new_access(logic [11:0] addr, logic [31:0] wdata, longint addr_at, longint data_at);
    access_t a;
    a.addr = addr;
    a.wdata = wdata;
    a.addr_at = addr_at;
    a.data_at = data_at;
    a.ready_at = 0;
    a.ready_after = -1;
    a.addr_edge = -1;
    a.data_edge = -1;
    a.h = -1;
    a.v = -1;
    a.from_cycle = -1;
    a.answered = 0;
    a.acted = 0;
    a.resp = 2'bxx;
    a.rdata = 'x;
    return a;
  endfunction

  function automatic bit response_ready(access_t a, longint at);
    if (a.ready_after >= 0)
      return a.v >= 0 && at >= a.v + a.ready_after;
    return at >= a.ready_at;
  endfunction

  // Runs a write, a read or both until they are answered, or until aresetn abandons them. Called
  // at an aclk sample; the first cycle driven is the next one. Judged responses feed the model.
  task automatic axi_script(inout access_t w, inout access_t r, input bit use_write, input bit use_read,
                            input bit judge = 1);
    bit write_open;
    bit read_open;
    int waited;
    write_open = use_write;
    read_open = use_read;
    if (use_write)
      axi_writes_open++;
    if (use_read)
      axi_reads_open++;
    waited = 0;
    while ((write_open || read_open) && waited < 300) begin
      if (write_open) begin
        if (w.addr_edge < 0 && acycle + 1 >= w.addr_at) begin
          d_awaddr = w.addr;
          d_awvalid = 1;
        end
        if (w.data_edge < 0 && acycle + 1 >= w.data_at) begin
          d_wdata = w.wdata;
          d_wstrb = 4'hF;
          d_wvalid = 1;
        end
        d_bready = w.h >= 0 && response_ready(w, acycle + 1);
      end
      if (read_open) begin
        if (r.addr_edge < 0 && acycle + 1 >= r.addr_at) begin
          d_araddr = r.addr;
          d_arvalid = 1;
        end
        d_rready = r.h >= 0 && response_ready(r, acycle + 1);
      end
      @(atick);
      waited++;
      if (axi_abandon)
        break;
      if (write_open) begin
        if (aw_done)
          w.addr_edge = acycle;
        if (w_done)
          w.data_edge = acycle;
        if (w.h < 0 && w.addr_edge >= 0 && w.data_edge >= 0)
          w.h = acycle;
        if (w.h >= 0 && b_seen && w.v < 0)
          w.v = acycle;
        if (b_done && w.h >= 0) begin
          w.answered = 1;
          w.resp = b_resp;
          d_bready = 0;
          write_open = 0;
        end
      end
      if (read_open) begin
        if (ar_done) begin
          r.addr_edge = acycle;
          r.h = acycle;
          r.from_cycle = cycle;
        end
        if (r.h >= 0 && r_seen && r.v < 0)
          r.v = acycle;
        if (r_done && r.h >= 0) begin
          r.answered = 1;
          r.resp = r_resp;
          r.rdata = r_data;
          d_rready = 0;
          read_open = 0;
        end
      end
    end
    d_awvalid = 0;
    d_wvalid = 0;
    d_arvalid = 0;
    d_bready = 0;
    d_rready = 0;
    if (use_write)
      axi_writes_open--;
    if (use_read)
      axi_reads_open--;
    if (!axi_abandon && write_open)
      fail($sformatf("scripted write of %h to %h got no response", w.wdata, w.addr));
    if (!axi_abandon && read_open)
      fail($sformatf("scripted read of %h got no response", r.addr));
    if (!judge && use_write && w.answered && w.resp === RESP_OKAY)
      axi_toggles++;
    if (!judge && use_read && r.answered && r.resp === RESP_OKAY)
      axi_toggles++;
    if (judge && use_write && w.answered) begin
      w.acted = judge_response("write", w.addr, w.resp, 0, 0, w.h, w.v);
      if (w.acted)
        model.axi_write(w.addr, w.wdata, 4'hF);
    end
    if (judge && use_read && r.answered)
      if (judge_response("read", r.addr, r.resp, r.rdata, 1, r.h, r.v))
        model.axi_read(r.addr, r.rdata, r.from_cycle, cycle);
  endtask

  task automatic until_acycle(longint edge_number);
    while (acycle < edge_number)
      @(atick);
  endtask

  // Returns at the clk sample of edge R+2, so that what is put next is taken in cycle R+3
  task automatic after_core_reset();
    bit reset_seen;
    int waited;
    reset_seen = 0;
    waited = 0;
    while (!(reset_seen && !model.active) && waited < 600) begin
      @(tick);
      reset_seen = reset_seen || model.active;
      waited++;
    end
    if (waited >= 600)
      fail("the core domain did not go through a reset");
  endtask

  // Accesses after a reset wait until the slave takes them normally again
  task automatic after_axi_resets();
    until_acycle((last_core_low > last_axi_low ? last_core_low : last_axi_low) + 6);
  endtask

  // Makes the number of requests since the last reset of the crossing even, with reads of ID
  task automatic even_toggles();
    logic [31:0] data;
    logic [1:0] resp;
    if (axi_toggles % 2 == 1)
      axi_read(REG_ID, data, resp);
  endtask

  // A store taken in the cycle after an older store's commit, with its seq 512 to 911 past the
  // committed one's, is younger than it. Loads after both must forward the new store, and a second
  // commit of the old number in that cycle does not match the committed store; with no other store
  // of that number it sets ERR.unmatched_commit.
  task automatic commit_age_case(logic [9:0] c, int gap, int p, int delay, bit again);
    logic [44:0] a;
    logic [63:0] old_data;
    logic [63:0] new_data;
    logic [9:0] y;
    longint x;
    longint taken_c;
    longint taken_y;
    longint l0;
    longint l2;
    string why;

    a = {43'h5_2000 + 43'(gap), 2'(gap % BANKS)};
    y = c + 10'(gap);
    old_data = {16'hC0DE, 6'd0, c, 32'(gap)};
    new_data = {16'hFEED, 6'd0, y, 32'(gap)};
    why = $sformatf("store %0d on st%0d in X+%0d after the commit of %0d on st%0d", y, 1 - p, delay, c, p);
    if (again)
      why = {why, ", committed twice"};

    d_dr_ready = 0;
    x = cycle + 4;
    for (longint t = x - 3; t <= x + 9; t++) begin
      if (t == x - 3) begin
        d_take = 1;
        taken_c = put_store(p, a, 8'hFF, old_data, c);
      end
      if (t == x)
        put_commit(0, c);
      if (t == x + 1 && again)
        put_commit(0, c);
      if (t == x + delay) begin
        d_take = 1;
        taken_y = put_store(1 - p, a, 8'hFF, new_data, y);
      end
      if (t == x + 4)
        l0 = put_load(0, a, 8'hFF, y + 10'd3);
      if (t == x + 5)
        put_commit(0, y);
      if (t == x + 9)
        l2 = put_load(2, a, 8'h0F, y + 10'd5);
      next();
    end

    expect_store(p, taken_c, ST_WRITTEN, why);
    expect_store(1 - p, taken_y, ST_WRITTEN, why);
    expect_load(0, l0, LD_FWD, new_data, {why, ", load before the new commit"});
    expect_load(2, l2, LD_FWD, new_data, {why, ", load after both commits"});
    if (again) begin
      expect_reg(REG_ERR, 32'h1 << ERR_UNMATCHED_COMMIT);
      write_reg(REG_ERR, 32'h1 << ERR_UNMATCHED_COMMIT);
    end

    // commit order on the drain, each store once
    dr_log.delete();
    d_dr_ready = 1;
    expect_drain(a, old_data, 0, why);
    expect_drain(a, new_data, 0, why);
    settle(why);
    if (dr_log.size() != 0)
      fail($sformatf("%s: %0d more drains after the two stores", why, dr_log.size()));
  endtask

  task automatic test_commit_age();
    int gaps[13] = '{512, 513, 514, 547, 600, 655, 700, 768, 800, 850, 900, 910, 911};
    int n;
    start("commit_age");
    n = 0;
    foreach (gaps[k])
      for (int delay = 1; delay <= 3; delay++)
        for (int p = 0; p < STORE_PORTS; p++) begin
          commit_age_case(10'(37 * n + 11), gaps[k], p, delay, 0);
          n++;
        end
    for (int k = 0; k < 4; k++)
      for (int p = 0; p < STORE_PORTS; p++) begin
        commit_age_case(10'(37 * n + 11), gaps[3 * k], p, 1, 1);
        n++;
      end
  endtask

  // Register accesses that wait in the slave, taken or answered, while a core reset comes
  task automatic test_csr_wait();
    access_t w;
    access_t r;
    longint o;
    longint q;
    realtime rise;

    start("csr_wait");

    // A read taken at edge 25 and a CTRL write taken at 26 behind it. rst_n falls 0 to 3 edges
    // after the write's handshakes, and the master holds R until edge 36.
    for (int k = 0; k <= 3; k++) begin
      @(atick);
      o = acycle;
      r = new_access(REG_CNT_SEARCH, 0, o + 25, 0);
      r.ready_at = o + 36;
      w = new_access(REG_CTRL, 32'h1, o + 26, o + 26);
      fork
        pulse_rst_n(aclk_edge_time(o + 26 + k) + 0.45 * aclk_edge_period, 3.0 * period);
        axi_script(w, r, 1, 1);
      join
      if (w.h != o + 26 || r.h != o + 25)
        $display("note: read taken at edge %0d and write at %0d, not 25 and 26", r.h - o, w.h - o);
      if (w.resp !== RESP_SLVERR || (k == 0 && r.resp !== RESP_SLVERR))
        fail($sformatf("rst_n fell %0d edges after the write: write answered %0d and read %0d", k, w.resp, r.resp));
      after_axi_resets();
      expect_reg(REG_CTRL, 0);
    end

    // A CTRL write and a read taken at one edge. B is held for 2 to 13 cycles and rst_n falls in
    // the cycle after B is first presented, so the read starts after the reset.
    for (int n = 2; n <= 13; n++) begin
      @(atick);
      o = acycle;
      w = new_access(REG_CTRL, 32'h1, o + 2, o + 2);
      w.ready_after = n;
      r = new_access(REG_CTRL, 0, o + 2, 0);
      fork
        begin
          while (!b_seen)
            @(atick);
          pulse_rst_n(aclk_edge_time(acycle) + 0.45 * aclk_edge_period, 3.0 * period);
        end
        axi_script(w, r, 1, 1);
      join
      if (r.resp !== RESP_SLVERR)
        fail($sformatf("read served after a B held %0d cycles across a core reset answered %0d", n, r.resp));
      after_axi_resets();
      expect_reg(REG_CTRL, 0);
    end

    // A CTRL write and a read of CTRL with all handshakes at Q+1, then a read at Q and an ERR
    // write whose W comes at Q+1 after ERR.unmatched_commit is raised again, then a write whose AW
    // came before the reset and whose W comes at Q+4 or later. The rise moves against both clocks.
    for (int i = 0; i < 8; i++) begin
      for (int part = 0; part < 3; part++) begin
        @(atick);
        o = acycle;
        q = o + 8;
        rise = aclk_edge_time(q) - (0.15 + 0.1 * i) * aclk_edge_period;
        case (part)
          0: begin
            w = new_access(REG_CTRL, 32'h1, q + 1, q + 1);
            r = new_access(REG_CTRL, 0, q + 1, 0);
          end
          1: begin
            w = new_access(REG_ERR, 32'hF, q, q + 1);
            r = new_access(REG_ERR, 0, q, 0);
          end
          default: begin
            w = new_access(REG_CTRL, 32'h1, o + 2, q + 4 + i % 3);
          end
        endcase
        fork
          pulse_rst_n(rise - (2.5 + 0.25 * i) * period, (2.5 + 0.25 * i) * period);
          begin
            if (part == 1) begin
              after_core_reset();
              put_commit(0, 10'd999);
              next();
            end
          end
          axi_script(w, r, 1, part < 2);
        join
        if (!rst_low_at.exists(q - 1) || rst_low_seen.exists(q))
          fail($sformatf("rst_n rise planned before aclk edge %0d not seen there", q));
        case (part)
          0: if (w.resp !== RESP_SLVERR || r.resp !== RESP_SLVERR || r.rdata !== 0)
            fail($sformatf("CTRL write and read at Q+1 answered %0d and %0d with data %h", w.resp, r.resp, r.rdata));
          1: if (w.resp !== RESP_SLVERR || r.resp !== RESP_SLVERR)
            fail($sformatf("ERR read at Q and write with W at Q+1 answered %0d and %0d", r.resp, w.resp));
          default: if (w.resp !== RESP_OKAY)
            fail($sformatf("CTRL write with AW before the reset and W at Q+%0d answered %0d", 4 + i % 3, w.resp));
        endcase
        after_axi_resets();
        case (part)
          0: expect_reg(REG_CTRL, 0);
          1: begin
            expect_reg(REG_ERR, 32'h1 << ERR_UNMATCHED_COMMIT);
            write_reg(REG_ERR, 32'hF);
          end
          default: begin
            expect_reg(REG_CTRL, 1);
            write_reg(REG_CTRL, 0);
          end
        endcase
      end
    end
    settle("csr_wait");
  endtask

  // rst_n pulses swept in steps of about 100 ps: shorter than a clk period and then 1 to 3 periods
  // long over two aclk periods around the handshake of a CTRL or ERR write, and then of mixed
  // lengths over the four aclk periods in which the write acts and is answered
  task automatic test_reset_pulse();
    access_t w;
    access_t r;
    longint h;
    realtime offset;
    realtime width;
    bit to_err;

    start("reset_pulse");
    for (int pass = 0; pass < 3; pass++)
      for (int i = 0; i < (pass < 2 ? 48 : 94); i++) begin
        @(atick);
        h = acycle + 3;
        offset = (pass < 2 ? -1.0 + real'(i) / 24.0 : 1.0 + real'(i) / 23.5) * aclk_edge_period;
        case (pass)
          0: width = (0.2 + 0.1 * (i % 8)) * period;
          1: width = (1.0 + 0.25 * (i % 9)) * period;
          default: width = (0.3 + 0.3 * (i % 10)) * period;
        endcase
        to_err = i % 2;
        w = new_access(to_err ? REG_ERR : REG_CTRL, to_err ? 32'hF : 32'h1, h, h);
        fork
          pulse_rst_n(aclk_edge_time(h) + offset, width);
          axi_script(w, r, 1, 0);
          begin
            after_core_reset();
            if (to_err)
              put_commit(0, 10'd999);
            next();
          end
        join
        if (!w.answered)
          fail($sformatf("write with a reset pulse %.3f ns from its handshake edge not answered", offset));
        after_axi_resets();
        expect_reg(REG_CTRL, 0);
        if (to_err) begin
          expect_reg(REG_ERR, 32'h1 << ERR_UNMATCHED_COMMIT);
          write_reg(REG_ERR, 32'hF);
        end
      end
    settle("reset_pulse");
  endtask

  // Loads that forward from one store in every cycle show fwd_disable as the core sees it
  bit load_stream_on;

  task automatic load_stream(logic [44:0] a, logic [9:0] seq);
    while (load_stream_on) begin
      void'(put_load(0, a, 8'hFF, seq));
      next();
    end
  endtask

  // Short aresetn pulses. First across a CTRL write in flight, an odd request since the last reset
  // of the crossing: it acts by the second clk edge after the fall or never, and
  // ERR.unmatched_commit, raised after the last ERR write, survives. Then after an odd number of
  // completed requests, the last a CTRL write that arms perr_inject, which a store then takes, or
  // an ERR write followed by an error. The request line falls back to 0 in the reset, and the core
  // half must not take that for the last request once more.
  task automatic test_axi_pulse();
    access_t w;
    access_t r;
    logic [44:0] a;
    logic [1:0] shown;
    longint h;
    longint second_edge;
    longint last_load;
    bit ctrl_old;
    bit ctrl_new;
    bit value;
    realtime width;

    start("axi_pulse");
    a = {43'h5_8000, 2'd3};
    d_take = 1;
    void'(put_store(1, a, 8'hFF, 64'hABCD_0123_4567_89EF, 10'd5));
    next();
    idle(3);
    load_stream_on = 1;
    fork
      load_stream(a, 10'd20);
    join_none

    ctrl_old = 0;
    for (int i = 0; i < 72; i++) begin
      write_reg(REG_ERR, 32'h1 << ERR_UNMATCHED_COMMIT);
      put_commit(0, 10'd999);
      next();
      even_toggles();
      @(atick);
      h = acycle + 3;
      value = !ctrl_old;
      width = (i % 4 == 3 ? 1.5 : 0.3 + 0.2 * (i % 3)) * aclk_edge_period;
      model.fwd_unsure = 1;
      w = new_access(REG_CTRL, 32'(value), h, h);
      fork
        pulse_aresetn(aclk_edge_time(h) + (-0.25 + real'(i) / 24.0) * aclk_edge_period, width);
        axi_script(w, r, 1, 0);
      join
      second_edge = areset_fall_clk_edge + 2;
      axi_abandon = 0;
      after_axi_resets();

      r = new_access(REG_CTRL, 0, acycle + 1, 0);
      axi_script(w, r, 0, 1, 0);
      if (r.resp !== RESP_OKAY)
        fail($sformatf("CTRL read after aresetn answered %0d", r.resp));
      ctrl_new = r.rdata[0];
      if (w.answered && w.resp === RESP_OKAY && ctrl_new != value)
        fail("CTRL write answered OKAY before aresetn did not act");

      // loads taken from the third clk edge after the fall on all see the final value
      idle(1);
      last_load = cycle;
      idle(10);
      shown = ctrl_new ? LD_REPLAY_PARTIAL : LD_FWD;
      for (longint t = second_edge + 1; t <= last_load; t++)
        if (ld_log.exists(log_key(0, t)) && ld_log[log_key(0, t)].status != shown) begin
          fail($sformatf("load taken %0d clk edges after aresetn fell saw fwd_disable %0d, but CTRL reads %0d",
                         t - second_edge + 2, !ctrl_new, ctrl_new));
          break;
        end
      model.ctrl[CTRL_FWD_DISABLE] = ctrl_new;
      model.fwd_unsure = 0;
      ctrl_old = ctrl_new;
      expect_reg(REG_ERR, 32'h1 << ERR_UNMATCHED_COMMIT);
    end
    load_stream_on = 0;
    idle(12);
    write_reg(REG_CTRL, 0);
    write_reg(REG_ERR, 32'hF);
    put_flush(10'd5);
    next();
    settle("aresetn across a CTRL write");

    for (int i = 0; i < 48; i++) begin
      bit arm;
      longint t;
      arm = i % 2 == 0;
      even_toggles();
      if (arm) begin
        write_reg(REG_CTRL, 32'h1 << CTRL_PERR_INJECT);
        d_take = 1;
        t = put_store(0, a, 8'hFF, 64'hBAD0 + 64'(i), 10'd60);
        next();
        expect_store(0, t, ST_WRITTEN, "store that takes perr_inject");
        put_flush(10'd60);
        next();
      end else begin
        write_reg(REG_ERR, 32'h1 << ERR_UNMATCHED_COMMIT);
        put_commit(0, 10'd999);
        next();
      end
      idle(6);
      @(atick);
      width = (i % 4 == 3 ? 1.5 : 0.3 + 0.2 * (i % 3)) * aclk_edge_period;
      pulse_aresetn(aclk_edge_time(acycle + 2) + real'(i) / 24.0 * aclk_edge_period, width);
      axi_abandon = 0;
      after_axi_resets();
      if (arm) begin
        expect_reg(REG_CTRL, 0);
        d_take = 1;
        t = put_store(1, a, 8'hFF, 64'h600D + 64'(i), 10'd70);
        next();
        idle(2);
        t = put_load(2, a, 8'hFF, 10'd75);
        next();
        expect_load(2, t, LD_FWD, 64'h600D + 64'(i), "store after aresetn");
        put_flush(10'd70);
        next();
      end else begin
        expect_reg(REG_ERR, 32'h1 << ERR_UNMATCHED_COMMIT);
      end
      settle($sformatf("aresetn %0d after the last access", i));
    end
    write_reg(REG_ERR, 32'hF);
    expect_reg(REG_ERR, 0);
  endtask

  task automatic run_test(string name);
    test = name;
    case (name)
      "random": test_random(0);
      "backpressure": test_random(1);
      "workload": test_workload();
      "handoff": begin
        test_handoff();
        test_stalled_load();
      end
      "credits": begin
        test_credits();
        test_flush_retry();
        test_split_credit();
        test_split_credit_traffic();
      end
      "visibility": test_visibility();
      "split": test_split();
      "csr_reset": test_csr_reset();
      "core_reset": test_core_reset();
      "axi_reset": test_axi_reset();
      "wrap": test_wrap();
      "parity": test_parity();
      "commit_age": test_commit_age();
      "csr_wait": test_csr_wait();
      "reset_pulse": test_reset_pulse();
      "axi_pulse": test_axi_pulse();
      "search_count": begin
        start(name);
        test_search_count();
      end
      "stalled_load", "flush_retry", "split_credit": begin
        start(name);
        case (name)
          "stalled_load": test_stalled_load();
          "flush_retry": test_flush_retry();
          default: test_split_credit();
        endcase
      end
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // +test takes one name or several joined by commas, run one after the other
  initial begin
    string tests[$];
    string list;
    int from;
    list = "random";
    seed = 1;
    void'($value$plusargs("test=%s", list));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    from = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        tests.push_back(list.substr(from, i - 1));
        from = i + 1;
      end
    @(tick);
    fork
      begin
        #(period * (list == "search_count" ? 120000.0 : 60000.0 * tests.size()));
        $display("BENCH FAIL watchdog: test %s still running at cycle %0d", test, cycle);
        $finish;
      end
    join_none
    foreach (tests[k])
      run_test(tests[k]);
    finish();
  end

endmodule
