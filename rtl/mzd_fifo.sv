module mzd_fifo #(
  parameter int WIDTH = 33,
  parameter int DEPTH = 8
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
  logic [LEVEL_WIDTH-1:0] level_next;
  logic                   do_push;
  logic                   do_pop;
  logic [WIDTH-1:0]       storage [DEPTH];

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

  assign pop_data = storage[read_ptr];

  // pointers and level
  always_comb begin
    level_next = level;
    if (do_push && !do_pop) begin
      level_next = level + 1'b1;
    end else if (do_pop && !do_push) begin
      level_next = level - 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      level <= '0;
      full <= 1'b0;
      empty <= 1'b1;
    end else begin
      if (do_push) begin
        write_ptr <= (write_ptr == LAST_ENTRY) ? '0 : write_ptr + 1'b1;
      end
      if (do_pop) begin
        read_ptr <= (read_ptr == LAST_ENTRY) ? '0 : read_ptr + 1'b1;
      end
      level <= level_next;
      full <= (level_next == FULL_LEVEL);
      empty <= (level_next == '0);
    end
  end

endmodule
