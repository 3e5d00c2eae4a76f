module agu_unit #(
  parameter bit IS_X = 1'b1,
  parameter int XY_WORDS = 256,
  localparam int WORD_BITS = $clog2(XY_WORDS),
  localparam int ADDR_BITS = WORD_BITS + 1
) (
  input  logic                 clk,
  input  logic                 core_rst_n,
  input  logic                 freeze,
  input  logic                 scan_en,

  input  logic [63:0]          cw_f3,
  input  logic                 cw_f3_valid,

  input  logic                 cr_wr,
  input  logic [5:0]           cr_addr,
  input  logic [31:0]          cr_wdata,
  output logic [31:0]          cr_rdata_agu,

  output logic                 rd_m1,
  output logic [ADDR_BITS-1:0] addr_m1,
  output logic                 rd_m2,
  output logic                 bank_m2,
  output logic                 wr_s,
  output logic [ADDR_BITS-1:0] addr_s,

  output logic [ADDR_BITS-1:0] p3,
  output logic [ADDR_BITS-1:0] b3,
  output logic [WORD_BITS-1:0] l3,
  output logic                 p3_rd_d,
  output logic [ADDR_BITS-1:0] p3_rd_addr
);

  import mzd_pkg::*;

  // gates of registers with a reset stay open through the reset
  // The registers then take clock edges while core_rst_n is low, so a two-state simulation that
  // starts with the reset already low, and so sees no falling edge, still applies it. The test
  // enable carries it, which leaves the enables' paths as they were.
  logic open_in_reset;

  assign open_in_reset = scan_en || !core_rst_n;

  localparam int FIELD_LSB = IS_X ? CW_AGUX_LSB : CW_AGUY_LSB;
  localparam logic [1:0] REGISTER_PAGE = IS_X ? 2'b01 : 2'b10;

  function automatic logic [WORD_BITS-1:0] reverse(input logic [WORD_BITS-1:0] value);
    for (int i = 0; i < WORD_BITS; i++)
      reverse[i] = value[WORD_BITS - 1 - i];
  endfunction

  logic advance;

  assign advance = !freeze;

  // field at D
  logic [5:0] field_f3;
  logic [5:0] field_d;
  logic       field_clk;

  assign field_f3 = cw_f3_valid ? cw_f3[FIELD_LSB + 2 +: 6] : 6'd0;

  crg_clock_gate u_cg_field (
    .clk         (clk),
    .enable      (advance),
    .test_enable (open_in_reset),
    .gclk        (field_clk)
  );

  always_ff @(posedge field_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      field_d <= '0;
    else
      field_d <= field_f3;
  end

  logic [1:0] access;
  logic [1:0] index;
  logic [1:0] step;

  assign access = field_d[5:4];
  assign index = field_d[3:2];
  assign step = field_d[1:0];

  // register file
  logic [ADDR_BITS-1:0] pointer [4];
  logic [ADDR_BITS-1:0] modifier [4];
  logic [ADDR_BITS-1:0] base [4];
  logic [WORD_BITS-1:0] length [4];
  logic [1:0]           mode [4];

  logic       cr_page;
  logic [1:0] cr_group;
  logic [1:0] cr_index;

  assign cr_page = cr_addr[5:4] == REGISTER_PAGE;
  assign cr_group = cr_addr[3:2];
  assign cr_index = cr_addr[1:0];

  // selected pointer
  logic [ADDR_BITS-1:0] pointer_now;
  logic [ADDR_BITS-1:0] modifier_now;
  logic [ADDR_BITS-1:0] base_now;
  logic [WORD_BITS-1:0] length_now;
  logic [1:0]           mode_now;
  logic [ADDR_BITS-1:0] increment;

  assign pointer_now = pointer[index];
  assign modifier_now = modifier[index];
  assign base_now = base[index];
  assign length_now = length[index];
  assign mode_now = mode[index];

  always_comb begin
    case (step)
      STEP_INC: increment = ADDR_BITS'(1);
      STEP_DEC: increment = '1;
      STEP_MOD: increment = modifier_now;
      default: increment = '0;
    endcase
  end

  // linear update
  logic [ADDR_BITS-1:0] pointer_linear;

  assign pointer_linear = pointer_now + increment;

  // modulo update
  logic [ADDR_BITS-1:0] offset;
  logic [ADDR_BITS-1:0] span;
  logic [ADDR_BITS+1:0] offset_sum;
  logic [ADDR_BITS-1:0] offset_down;
  logic [ADDR_BITS-1:0] offset_up;
  logic [ADDR_BITS-1:0] offset_wrapped;
  logic [ADDR_BITS-1:0] pointer_modulo;

  assign offset = pointer_now - base_now;
  assign span = {length_now == '0, length_now};
  assign offset_sum = {2'b00, offset} + {{2{increment[ADDR_BITS-1]}}, increment};
  assign offset_down = offset_sum[ADDR_BITS-1:0] - span;
  assign offset_up = offset_sum[ADDR_BITS-1:0] + span;

  always_comb begin
    if (offset_sum[ADDR_BITS+1])
      offset_wrapped = offset_up;
    else if (offset_sum[ADDR_BITS:0] >= {1'b0, span})
      offset_wrapped = offset_down;
    else
      offset_wrapped = offset_sum[ADDR_BITS-1:0];
  end

  assign pointer_modulo = base_now + offset_wrapped;

  // bit-reversed update
  // reversing both operands over the word bits puts the k-bit reverse-carry
  // add in the top k bits of an ordinary adder, so no shift by k is needed
  logic [WORD_BITS-1:0] reverse_mask;
  logic [WORD_BITS-1:0] reverse_sum;
  logic [ADDR_BITS-1:0] pointer_reversed;

  assign reverse_mask = length_now - WORD_BITS'(1);
  assign reverse_sum = reverse(offset[WORD_BITS-1:0] & reverse_mask)
                     + reverse(increment[WORD_BITS-1:0] & reverse_mask);
  assign pointer_reversed = base_now + {1'b0, reverse(reverse_sum)};

  logic [ADDR_BITS-1:0] pointer_next;
  logic       update;

  always_comb begin
    case (mode_now)
      MODE_MODULO: pointer_next = pointer_modulo;
      MODE_BITREV: pointer_next = pointer_reversed;
      default: pointer_next = pointer_linear;
    endcase
  end

  assign update = advance && (access != AGU_NONE) && (step != STEP_NONE);

  // register writes
  for (genvar p = 0; p < 4; p++) begin : g_pointer
    logic pointer_cr_write;
    logic pointer_modify;
    logic pointer_clk;
    logic modifier_clk;
    logic base_clk;
    logic length_clk;

    assign pointer_cr_write = cr_wr && cr_page && (cr_group == 2'd0) && (cr_index == p);
    assign pointer_modify = update && (index == p);

    crg_clock_gate u_cg_pointer (
      .clk         (clk),
      .enable      (pointer_cr_write | pointer_modify),
      .test_enable (open_in_reset),
      .gclk        (pointer_clk)
    );

    crg_clock_gate u_cg_modifier (
      .clk         (clk),
      .enable      (cr_wr && cr_page && (cr_group == 2'd1) && (cr_index == p)),
      .test_enable (open_in_reset),
      .gclk        (modifier_clk)
    );

    crg_clock_gate u_cg_base (
      .clk         (clk),
      .enable      (cr_wr && cr_page && (cr_group == 2'd2) && (cr_index == p)),
      .test_enable (open_in_reset),
      .gclk        (base_clk)
    );

    crg_clock_gate u_cg_length (
      .clk         (clk),
      .enable      (cr_wr && cr_page && (cr_group == 2'd3) && (cr_index == p)),
      .test_enable (open_in_reset),
      .gclk        (length_clk)
    );

    logic [ADDR_BITS-1:0] pointer_q;
    logic [ADDR_BITS-1:0] modifier_q;
    logic [ADDR_BITS-1:0] base_q;
    logic [WORD_BITS-1:0] length_q;
    logic [1:0]           mode_q;

    // a register write wins over the post-modify
    always_ff @(posedge pointer_clk or negedge core_rst_n) begin
      if (!core_rst_n)
        pointer_q <= '0;
      else if (pointer_cr_write)
        pointer_q <= cr_wdata[ADDR_BITS-1:0];
      else
        pointer_q <= pointer_next;
    end

    always_ff @(posedge modifier_clk or negedge core_rst_n) begin
      if (!core_rst_n)
        modifier_q <= '0;
      else
        modifier_q <= cr_wdata[ADDR_BITS-1:0];
    end

    always_ff @(posedge base_clk or negedge core_rst_n) begin
      if (!core_rst_n)
        base_q <= '0;
      else
        base_q <= cr_wdata[ADDR_BITS-1:0];
    end

    always_ff @(posedge length_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        length_q <= '0;
        mode_q <= MODE_LINEAR;
      end else begin
        length_q <= cr_wdata[WORD_BITS-1:0];
        mode_q <= cr_wdata[WORD_BITS+1:WORD_BITS];
      end
    end

    assign pointer[p] = pointer_q;
    assign modifier[p] = modifier_q;
    assign base[p] = base_q;
    assign length[p] = length_q;
    assign mode[p] = mode_q;
  end

  // register reads
  always_comb begin
    cr_rdata_agu = '0;
    if (cr_page) begin
      case (cr_group)
        2'd0: cr_rdata_agu[ADDR_BITS-1:0] = pointer[cr_index];
        2'd1: cr_rdata_agu[ADDR_BITS-1:0] = modifier[cr_index];
        2'd2: cr_rdata_agu[ADDR_BITS-1:0] = base[cr_index];
        default: cr_rdata_agu[WORD_BITS+1:0] = {mode[cr_index], length[cr_index]};
      endcase
    end
  end

  // address pipeline, D to S
  localparam int LATER_STAGES = 6;

  logic                  read_m2;
  logic                  read_t;
  logic [LATER_STAGES:0] write_valid;
  logic [ADDR_BITS-1:0]  address_later [LATER_STAGES];
  logic                  address_clk;

  crg_clock_gate u_cg_address (
    .clk         (clk),
    .enable      (advance),
    .test_enable (open_in_reset),
    .gclk        (address_clk)
  );

  always_ff @(posedge address_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rd_m1 <= 1'b0;
      addr_m1 <= '0;
      read_m2 <= 1'b0;
      read_t <= 1'b0;
    end else begin
      rd_m1 <= access == AGU_READ;
      addr_m1 <= pointer_now;
      read_m2 <= rd_m1;
      read_t <= read_m2;
    end
  end

  // stages m2, t, e1, e2, w and s
  always_ff @(posedge address_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_valid <= '0;
      for (int s = 0; s < LATER_STAGES; s++) begin
        address_later[s] <= '0;
      end
    end else begin
      write_valid <= {write_valid[LATER_STAGES-1:0], access == AGU_WRITE};
      address_later[0] <= addr_m1;
      for (int s = 1; s < LATER_STAGES; s++) begin
        address_later[s] <= address_later[s - 1];
      end
    end
  end

  // rd_m2 and bank_m2 belong to the word whose data sit in the holding register
  assign rd_m2 = read_t;
  assign bank_m2 = address_later[1][ADDR_BITS-1];
  assign wr_s = write_valid[LATER_STAGES];
  assign addr_s = address_later[LATER_STAGES - 1];

  // stream region copies
  if (IS_X) begin : g_region
    assign p3 = pointer[3];
    assign b3 = base[3];
    assign l3 = length[3];
    assign p3_rd_d = advance && (access == AGU_READ) && (index == 2'd3);
    assign p3_rd_addr = pointer[3];
  end else begin : g_no_region
    assign p3 = '0;
    assign b3 = '0;
    assign l3 = '0;
    assign p3_rd_d = 1'b0;
    assign p3_rd_addr = '0;
  end

endmodule
