module mzd_fifo #(
  parameter int WIDTH = 33,
  parameter int DEPTH = 8,
  parameter bit HEAD_REGISTER = 1'b0
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  input  logic                         push,
  input  logic [WIDTH-1:0]             push_data,
  input  logic                         pop,
  output logic [WIDTH-1:0]             pop_data,

  output logic                         full,
  output logic                         empty,
  output logic [$clog2(DEPTH+1)-1:0]   level
);

  localparam int PTR_WIDTH = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int LEVEL_WIDTH = $clog2(DEPTH + 1);
  localparam logic [PTR_WIDTH-1:0] LAST_ENTRY = PTR_WIDTH'(DEPTH - 1);
  localparam logic [LEVEL_WIDTH-1:0] FULL_LEVEL = LEVEL_WIDTH'(DEPTH);

  logic [PTR_WIDTH-1:0]   write_ptr;
  logic [PTR_WIDTH-1:0]   read_ptr;
  logic [PTR_WIDTH-1:0]   write_ptr_next;
  logic [PTR_WIDTH-1:0]   read_ptr_next;
  logic [LEVEL_WIDTH-1:0] level_up;
  logic [LEVEL_WIDTH-1:0] level_down;
  logic                   full_up;
  logic                   single;
  logic                   do_push;
  logic                   do_pop;
  logic [WIDTH-1:0]       storage [DEPTH];

`ifndef SYNTHESIS
  // checks of the registers kept in step
  // A simulation can start with the reset high, or low for a single clock edge, and the registers
  // at any value, so the checks wait until the reset has been low at two clock edges in a row.
  logic reset_edge = 1'b0;
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    reset_edge <= !rst_n;
    if (!rst_n && reset_edge)
      reset_seen <= 1'b1;
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    (full == (level == FULL_LEVEL)) && (empty == (level == '0)));
`endif

  assign do_push = push && !full;
  assign do_pop = pop && !empty;

  // storage, one gated group per entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_data;

    crg_clock_gate u_gate (
      .clk        (clk),
      .enable     (do_push && (write_ptr == PTR_WIDTH'(i))),
      .test_enable(scan_en),
      .gclk       (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= push_data;
    end

    assign storage[i] = entry_data;
  end

  // next values from the registers alone
  // Push and pop only select among these, so that a port behind either of them sees a short cone.
  assign write_ptr_next = (write_ptr == LAST_ENTRY) ? '0 : write_ptr + 1'b1;
  assign read_ptr_next = (read_ptr == LAST_ENTRY) ? '0 : read_ptr + 1'b1;
  assign level_up = level + 1'b1;
  assign level_down = level - 1'b1;
  assign full_up = level == FULL_LEVEL - 1'b1;
  assign single = level == LEVEL_WIDTH'(1);

  // head word
  if (HEAD_REGISTER) begin : g_head
    logic [PTR_WIDTH-1:0] head_ptr;
    logic                 head_clk;
    logic [WIDTH-1:0]     head;

    // The head holds the entry at the read pointer, a stale one too while the FIFO is empty, so the
    // output shows what a read of the storage would show. It reloads in every empty cycle, reset
    // included. Only in the first cycle of a reset, with the pointer already cleared, does it still
    // hold the word from before.
    assign head_ptr = empty ? read_ptr : read_ptr_next;

    crg_clock_gate u_head_gate (
      .clk        (clk),
      .enable     (empty || do_pop),
      .test_enable(scan_en),
      .gclk       (head_clk)
    );

    always_ff @(posedge head_clk) begin
      if (do_push && (empty || single)) begin
        head <= push_data;
      end else begin
        head <= storage[head_ptr];
      end
    end

    assign pop_data = head;

`ifndef SYNTHESIS
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) head === storage[read_ptr]);
`endif
  end else begin : g_read
    assign pop_data = storage[read_ptr];
  end

  // pointers and level
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      level <= '0;
      full <= 1'b0;
      empty <= 1'b1;
    end else begin
      if (do_push) begin
        write_ptr <= write_ptr_next;
      end
      if (do_pop) begin
        read_ptr <= read_ptr_next;
      end
      if (do_push && !do_pop) begin
        level <= level_up;
        full <= full_up;
        empty <= 1'b0;
      end else if (do_pop && !do_push) begin
        level <= level_down;
        full <= 1'b0;
        empty <= single;
      end
    end
  end

endmodule
