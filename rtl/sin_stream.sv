module sin_stream #(
  parameter int XY_WORDS = 256,
  localparam int WORD_BITS = $clog2(XY_WORDS),
  localparam int ADDR_BITS = WORD_BITS + 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 core_rst_n,
  input  logic                 scan_en,

  input  logic                 s_axis_tvalid,
  output logic                 s_axis_tready,
  input  logic                 s_axis_tlast,
  input  logic [31:0]          s_axis_tdata,

  input  logic [ADDR_BITS-1:0] p3,
  input  logic [WORD_BITS-1:0] b3,
  input  logic [WORD_BITS-1:0] l3,
  input  logic                 p3_rd_d,
  input  logic [ADDR_BITS-1:0] p3_rd_addr,
  input  logic                 vinit_e1,

  input  logic                 cr_wr,
  input  logic [5:0]           cr_addr,
  input  logic [ADDR_BITS-1:0] cr_wdata,
  output logic [31:0]          cr_rdata_sin,

  output logic                 sw_req,
  output logic [ADDR_BITS-1:0] sw_addr,
  output logic [31:0]          sw_data,
  input  logic                 sw_gnt,

  output logic                 in_avail,
  output logic                 fend,
  output logic                 sin_slip_req
);

  import mzd_pkg::*;

  localparam logic [5:0] CR_XP3 = CR_XP0 + 6'd3;
  localparam logic [5:0] CR_XB3 = CR_XB0 + 6'd3;
  localparam logic [5:0] CR_XL3 = CR_XL0 + 6'd3;

  logic                 fifo_push;
  logic                 fifo_pop;
  logic                 fifo_full;
  logic                 fifo_empty;
  logic [3:0]           fifo_level;
  logic [32:0]          fifo_head;
  logic                 head_last;

  logic [WORD_BITS-1:0] write_ptr;
  logic [WORD_BITS-1:0] write_ptr_next;
  logic [WORD_BITS-1:0] write_offset;
  logic [WORD_BITS-1:0] read_offset;
  logic [WORD_BITS-1:0] length_minus_one;
  logic [WORD_BITS-1:0] difference;
  logic [WORD_BITS-1:0] region_count;
  logic                 region_room;
  logic                 room_after_write;
  logic                 region_reset;
  logic [WORD_BITS-1:0] shown_ptr;
  logic [WORD_BITS-1:0] shown_count;
  logic                 write_bank;
  logic                 settle;
  logic                 written;
  logic                 nonempty_next;
  logic                 request_next;

  logic [ADDR_BITS-1:0] fend_addr;
  logic                 fend_recorded;
  logic                 fend_hit;

  // input fifo
  assign fifo_push = s_axis_tvalid && !fifo_full;
  assign s_axis_tready = !fifo_full && rst_n && core_rst_n;

  mzd_fifo #(
    .WIDTH(33),
    .DEPTH(8)
  ) u_fifo (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .push     (fifo_push),
    .push_data({s_axis_tlast, s_axis_tdata}),
    .pop      (fifo_pop),
    .pop_data (fifo_head),
    .full     (fifo_full),
    .empty    (fifo_empty),
    .level    (fifo_level)
  );

  assign head_last = fifo_head[32];

  // region count, length 0 stands for the whole bank
  assign write_offset = write_ptr - b3;
  assign read_offset = p3[WORD_BITS-1:0] - b3;
  assign difference = write_ptr - p3[WORD_BITS-1:0];
  assign region_count = (write_offset < read_offset) ? difference + l3 : difference;
  assign length_minus_one = l3 - WORD_BITS'(1);
  assign region_room = region_count < length_minus_one;
  assign room_after_write = ({1'b0, region_count} + (WORD_BITS + 1)'(1)) < {1'b0, length_minus_one};
  assign write_ptr_next = (write_offset == length_minus_one) ? b3 : write_ptr + WORD_BITS'(1);

  // region reset on a write of pointer 3, base 3 or length 3
  // A post-modify of P3 can land at the edge of the write, so the writer takes P3 in the cycle
  // after it, the settle cycle, and status reads show the empty region until then.
  assign region_reset = cr_wr && ((cr_addr == CR_XP3) || (cr_addr == CR_XB3) || (cr_addr == CR_XL3));
  assign shown_ptr = settle ? p3[WORD_BITS-1:0] : write_ptr;
  assign shown_count = settle ? '0 : region_count;

  // writer
  assign written = sw_req && sw_gnt && !region_reset;
  assign fifo_pop = written;
  assign nonempty_next = fifo_push || (fifo_level > 4'd1) || (!fifo_empty && !written);
  assign request_next = !region_reset && !settle && nonempty_next && (written ? room_after_write : region_room);

  assign sw_addr = {write_bank, write_ptr};
  assign sw_data = fifo_head[31:0];

  // the address unit copies lag the register write, so the cycle after a region reset is skipped
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_bank <= 1'b0;
      write_ptr <= '0;
      settle <= 1'b0;
      sw_req <= 1'b0;
      in_avail <= 1'b0;
      sin_slip_req <= 1'b0;
    end else begin
      if (settle) begin
        write_bank <= p3[ADDR_BITS-1];
        write_ptr <= p3[WORD_BITS-1:0];
      end else if (written) begin
        write_ptr <= write_ptr_next;
      end
      settle <= region_reset;
      sw_req <= request_next;
      in_avail <= !region_reset && !settle && (region_count != '0);
      sin_slip_req <= !sin_slip_req && !region_reset && !settle && (fifo_level > 4'd6) && region_room && sw_req && !sw_gnt;
    end
  end

  // frame end
  assign fend_hit = p3_rd_d && fend_recorded && (p3_rd_addr == fend_addr);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fend_addr <= '0;
      fend_recorded <= 1'b0;
      fend <= 1'b0;
    end else begin
      if (written && head_last) begin
        fend_addr <= sw_addr;
        fend_recorded <= 1'b1;
      end else if (fend_hit || region_reset) begin
        fend_recorded <= 1'b0;
      end
      if (fend_hit) begin
        fend <= 1'b1;
      end else if (vinit_e1) begin
        fend <= 1'b0;
      end
    end
  end

  // status registers, the deep build's frame end in a register of its own
  if (XY_WORDS > 256) begin : g_deep_status
    always_comb begin
      case (cr_addr)
        CR_SIN_STAT: cr_rdata_sin = {fifo_level, 3'b000, shown_ptr, 7'd0, shown_count};
        CR_SIN_FEND: cr_rdata_sin = {15'd0, fend_recorded, 6'd0, fend_addr};
        default: cr_rdata_sin = 32'h0;
      endcase
    end
  end else begin : g_status
    assign cr_rdata_sin = (cr_addr == CR_SIN_STAT) ? {fifo_level, 2'b00, fend_recorded, fend_addr, shown_ptr, shown_count} : 32'h0;
  end

endmodule
