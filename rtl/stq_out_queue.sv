// Output queue. An incoming item goes straight to the head register when the
// head is free and nothing waits, and otherwise into a ring of DEPTH-1 entries,
// so the head always drives the port from flops. The caller must never push
// into a full queue, and count gives the items held, head included.
module stq_out_queue #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 3
) (
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           scan_en,

  input  logic                           push,
  input  logic [WIDTH-1:0]               item,

  output logic                           out_valid,
  input  logic                           out_ready,
  output logic [WIDTH-1:0]               out_item,

  output logic [$clog2(DEPTH + 1)-1:0]   count
);

  localparam int RING = DEPTH - 1;
  localparam int RING_W = $clog2(RING);
  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [RING-1:0][WIDTH-1:0] ring;
  logic [RING_W-1:0]          ring_read;
  logic [RING_W-1:0]          ring_write;
  logic [RING_W:0]            ring_count;
  logic                       ring_empty;
  logic                       head_free;
  logic                       head_load;
  logic                       ring_push;
  logic                       ring_pop;
  logic                       head_clk;
  logic                       ring_clk;

  assign ring_empty = (ring_count == '0);
  assign head_free = !out_valid || out_ready;
  assign head_load = head_free && (push || !ring_empty);
  assign ring_push = push && !(head_free && ring_empty);
  assign ring_pop = head_free && !ring_empty;
  assign count = COUNT_W'(out_valid) + COUNT_W'(ring_count);

  // pointers and head valid
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      ring_read <= '0;
      ring_write <= '0;
      ring_count <= '0;
    end else begin
      if (head_free) begin
        out_valid <= push || !ring_empty;
      end
      if (ring_pop) begin
        ring_read <= (ring_read == RING_W'(RING - 1)) ? '0 : ring_read + 1'b1;
      end
      if (ring_push) begin
        ring_write <= (ring_write == RING_W'(RING - 1)) ? '0 : ring_write + 1'b1;
      end
      ring_count <= ring_count + (RING_W + 1)'(ring_push) - (RING_W + 1)'(ring_pop);
    end
  end

  // head register
  stq_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (ring_empty) begin
      out_item <= item;
    end else begin
      out_item <= ring[ring_read];
    end
  end

  // ring
  stq_clock_gate u_ring_gate (
    .clk       (clk),
    .enable    (ring_push),
    .scan_en   (scan_en),
    .gated_clk (ring_clk)
  );

  always_ff @(posedge ring_clk) begin
    ring[ring_write] <= item;
  end

endmodule
