// Dispatch credit pool. Takes and returns are registered on arrival and the
// credits of entries freed by a drain or a flush are counted, so that the pool,
// which is also the disp_credits register, updates from flops only. The count
// reads 0 in reset and CREDITS from the first edge after it.
module stq_credit
  import stq_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,

  input  logic [1:0]                    disp_take,
  input  logic [7:0]                    disp_return,
  output logic [CREDIT_W-1:0]           disp_credits,

  input  logic [BANKS-1:0][ENTRIES-1:0] freed,

  output logic                          event_credit_overrun
);

  localparam int BANK_COUNT_W = $clog2(ENTRIES + 1);
  localparam int FREED_W = $clog2(CREDITS + 1);
  localparam int SUM_W = 11;

  // Inputs are ignored until the first edge after reset has passed.
  logic running;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  logic [1:0] take_q;
  logic [7:0] return_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      take_q <= '0;
      return_q <= '0;
    end else begin
      take_q <= running ? disp_take : '0;
      return_q <= running ? disp_return : '0;
    end
  end

  // freed entries, counted per bank at the edge that frees them, then summed
  logic [BANKS-1:0][BANK_COUNT_W-1:0] bank_count;
  logic [FREED_W-1:0]                 freed_count;

  function automatic logic [BANK_COUNT_W-1:0] count_ones(logic [ENTRIES-1:0] bits);
    logic [BANK_COUNT_W-1:0] total;
    total = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      total = total + BANK_COUNT_W'(bits[e]);
    end
    return total;
  endfunction

  logic [FREED_W-1:0] freed_total;

  always_comb begin
    freed_total = '0;
    for (int b = 0; b < BANKS; b++) begin
      freed_total = freed_total + FREED_W'(bank_count[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_count <= '0;
      freed_count <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        bank_count[b] <= count_ones(freed[b]);
      end
      freed_count <= freed_total;
    end
  end

  // pool, saturating at 0 and CREDITS
  logic signed [SUM_W-1:0] sum;

  assign sum = SUM_W'(disp_credits) + SUM_W'(return_q) + SUM_W'(freed_count) - SUM_W'(take_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      disp_credits <= '0;
      event_credit_overrun <= 1'b0;
    end else if (!running) begin
      disp_credits <= CREDIT_W'(CREDITS);
      event_credit_overrun <= 1'b0;
    end else if (sum < 0) begin
      disp_credits <= '0;
      event_credit_overrun <= 1'b1;
    end else if (sum > SUM_W'(CREDITS)) begin
      disp_credits <= CREDIT_W'(CREDITS);
      event_credit_overrun <= 1'b1;
    end else begin
      disp_credits <= CREDIT_W'(sum);
      event_credit_overrun <= 1'b0;
    end
  end

endmodule
