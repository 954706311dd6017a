// Drain. Each cycle it may pop the head of the drain-order queue, read that
// entry's word from the bank's drain copy and take its tag and mask, and one
// cycle later the store enters a three-entry output buffer whose head drives
// the dr_* ports. The pop reserves its buffer place in advance, so dr_ready only
// reaches the buffer's flops. After the transfer the entry stays searchable and
// is released at the end of the fourth cycle after it.
module stq_drain
  import stq_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,

  input  logic                         head_valid,
  input  logic [BANK_W-1:0]            head_bank,
  input  logic [INDEX_W-1:0]           head_index,
  output logic                         head_pop,

  output logic [BANKS-1:0]             drain_read,
  output logic [INDEX_W-1:0]           drain_index,
  input  logic [BANKS-1:0][TAG_W-1:0]  drain_tag,
  input  logic [BANKS-1:0][MASK_W-1:0] drain_mask,
  input  logic [BANKS-1:0][DATA_W-1:0] drain_data,
  input  logic [BANKS-1:0][MASK_W-1:0] drain_parity,

  output logic                         dr_valid,
  input  logic                         dr_ready,
  output logic [ADDR_W-1:0]            dr_addr,
  output logic [MASK_W-1:0]            dr_mask,
  output logic [DATA_W-1:0]            dr_data,
  output logic                         dr_perr,

  output logic [BANKS-1:0]             release_valid,
  output logic [INDEX_W-1:0]           release_index,

  output logic                         event_drain,
  output logic                         event_drain_parity
);

  localparam int BUFFER = 3;
  localparam int HOLD = 4;
  // address, mask, data, parity error, then the entry reference
  localparam int ITEM_W = ADDR_W + MASK_W + DATA_W + 1 + INDEX_W;

  // read stage
  logic               read_valid;
  logic [BANK_W-1:0]  read_bank;
  logic [INDEX_W-1:0] read_index;
  logic [TAG_W-1:0]   read_tag;
  logic [MASK_W-1:0]  read_mask;
  logic               read_clk;
  logic [2:0]         buffer_count;

  // The pop counts the buffer as it stands, not the transfer of this cycle.
  assign head_pop = head_valid && ((buffer_count + 3'(read_valid)) < 3'(BUFFER));

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      drain_read[b] = head_pop && (head_bank == BANK_W'(b));
    end
  end

  assign drain_index = head_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= head_pop;
    end
  end

  stq_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (head_pop),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_bank <= head_bank;
    read_index <= head_index;
    read_tag <= drain_tag[head_bank];
    read_mask <= drain_mask[head_bank];
  end

  // macro word and parity check
  logic [DATA_W-1:0] word;
  logic              parity_bad;
  logic [ITEM_W-1:0] item;

  assign word = drain_data[read_bank];
  assign parity_bad = |(byte_parity(word) ^ drain_parity[read_bank]);
  assign item = {read_tag, read_bank, read_mask, word, parity_bad, read_index};

  // output buffer
  logic [INDEX_W-1:0] dr_index;
  logic [1:0]         queue_count;

  assign buffer_count = 3'(queue_count);

  stq_out_queue #(
    .WIDTH (ITEM_W),
    .DEPTH (BUFFER)
  ) u_out_queue (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .push      (read_valid),
    .item      (item),
    .out_valid (dr_valid),
    .out_ready (dr_ready),
    .out_item  ({dr_addr, dr_mask, dr_data, dr_perr, dr_index}),
    .count     (queue_count)
  );

  // The entry is released at the end of cycle T+4, once the last load that
  // must see it has compared.
  logic [HOLD-1:0]               hold_valid;
  logic [HOLD-1:0][BANK_W-1:0]   hold_bank;
  logic [HOLD-1:0][INDEX_W-1:0]  hold_index;
  logic                          hold_perr;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= '0;
    end else begin
      hold_valid <= {hold_valid[HOLD-2:0], dr_valid && dr_ready};
    end
  end

  always_ff @(posedge clk) begin
    hold_bank <= {hold_bank[HOLD-2:0], dr_addr[BANK_W-1:0]};
    hold_index <= {hold_index[HOLD-2:0], dr_index};
    hold_perr <= dr_perr;
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      release_valid[b] = hold_valid[HOLD-1] && (hold_bank[HOLD-1] == BANK_W'(b));
    end
  end

  assign release_index = hold_index[HOLD-1];
  assign event_drain = hold_valid[0];
  assign event_drain_parity = hold_valid[0] && hold_perr;

endmodule
