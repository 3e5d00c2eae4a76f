module dp_datapath #(
  parameter int SIDE = 0,
  parameter int NUM_BFLY = 4
) (
  input  logic                           clk,
  input  logic                           core_rst_n,
  input  logic                           freeze,
  input  logic                           running,
  input  logic                           scan_en,

  input  logic [63:0]                    cw_f3,
  input  logic                           cw_f3_valid,

  input  logic [31:0]                    xd_m2,
  input  logic                           xv_m2,
  input  logic [31:0]                    yd_m2,
  input  logic                           yv_m2,

  output logic [15:0]                    sr,
  output logic                           a0_zero,
  output logic                           a0_neg,

  input  logic [(NUM_BFLY/2)*16-1:0]     bf_m_a,
  input  logic [(NUM_BFLY/2)*16-1:0]     bf_m_b,
  input  logic [(NUM_BFLY/2)*12-1:0]     bf_bm_l,
  input  logic [(NUM_BFLY/2)*12-1:0]     bf_bm_n,
  input  logic [(NUM_BFLY/2)*13-1:0]     bf_delta,
  output logic [(NUM_BFLY/2)*16-1:0]     bf_m_even,
  output logic [(NUM_BFLY/2)*16-1:0]     bf_m_odd,
  output logic [NUM_BFLY/2-1:0]          bf_d_even,
  output logic [NUM_BFLY/2-1:0]          bf_d_odd
);

  import mzd_pkg::*;

  // gates of registers with a reset stay open through the reset
  // The registers then take clock edges while core_rst_n is low, so a two-state simulation that
  // starts with the reset already low, and so sees no falling edge, still applies it. The test
  // enable carries it, which leaves the enables' paths as they were.
  logic open_in_reset;

  assign open_in_reset = scan_en || !core_rst_n;

  localparam int FIELD_LSB = (SIDE == 0) ? CW_DP0_LSB : CW_DP1_LSB;
  localparam int OWN_LSB = (SIDE == 0) ? 0 : 16;
  localparam int OTHER_LSB = (SIDE == 0) ? 16 : 0;

  logic advance;

  assign advance = !freeze;

  // control field pipeline
  logic [8:0] field_f3;
  logic [8:0] field_d;
  logic [8:0] field_m1;
  logic [8:0] field_m2;
  logic [8:0] field_t;
  logic [6:0] control_e1;
  logic [1:0] store_e2;
  logic [1:0] store_w;
  logic       stage_clk;

  // the reserved bit 7 is dropped here, store moves down to [8:7]
  assign field_f3 = cw_f3_valid ? {cw_f3[FIELD_LSB + 8 +: 2], cw_f3[FIELD_LSB +: 7]} : 9'd0;

  // The stages hold only zeros once the sequencer has drained and stopped, so their gate closes
  // then too. It stays open while the core reset is low, so that a simulation that starts in
  // reset clears them.
  crg_clock_gate u_cg_stage (
    .clk         (clk),
    .enable      (!core_rst_n || (advance && running)),
    .test_enable (scan_en),
    .gclk        (stage_clk)
  );

`ifndef SYNTHESIS
  // A random start can hold core_rst_n high, or low for a single clock edge, while the registers
  // keep their start values, so the checks wait until it has been low at two clock edges in a row.
  logic reset_edge = 1'b0;
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    reset_edge <= !core_rst_n;
    if (!core_rst_n && reset_edge)
      reset_seen <= 1'b1;
  end

  // what the closed gate holds: zeros in, zeros held
  assert property (@(posedge clk) disable iff (core_rst_n !== 1'b1 || !reset_seen)
    !running |-> (field_f3 == '0) && ({field_d, field_m1, field_m2, field_t, control_e1, store_e2, store_w} == '0));
`endif

  always_ff @(posedge stage_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      field_d <= '0;
      field_m1 <= '0;
      field_m2 <= '0;
      field_t <= '0;
      control_e1 <= '0;
      store_e2 <= '0;
      store_w <= '0;
    end else begin
      field_d <= field_f3;
      field_m1 <= field_d;
      field_m2 <= field_m1;
      field_t <= field_m2;
      control_e1 <= {field_t[8:7], field_t[4:0]};
      store_e2 <= control_e1[6:5];
      store_w <= store_e2;
    end
  end

  // operation classes
  logic multiply_t;
  logic load_x_t;
  logic multiply_e1;
  logic load_x_e1;

  assign multiply_t = field_t[3:0] inside {DP_MPY, DP_MAC, DP_MSU};
  assign load_x_t = field_t[3:0] inside {DP_LDX, DP_ADDX, DP_SUBX};
  assign multiply_e1 = control_e1[3:0] inside {DP_MPY, DP_MAC, DP_MSU};
  assign load_x_e1 = control_e1[3:0] inside {DP_LDX, DP_ADDX, DP_SUBX};

  // read data copies at T
  logic [31:0] x_copy;
  logic [31:0] y_copy;
  logic        x_copy_clk;
  logic        y_copy_clk;

  crg_clock_gate u_cg_x_copy (
    .clk         (clk),
    .enable      (advance & xv_m2),
    .test_enable (open_in_reset),
    .gclk        (x_copy_clk)
  );

  crg_clock_gate u_cg_y_copy (
    .clk         (clk),
    .enable      (advance & yv_m2),
    .test_enable (open_in_reset),
    .gclk        (y_copy_clk)
  );

  always_ff @(posedge x_copy_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      x_copy <= '0;
    else
      x_copy <= xd_m2;
  end

  always_ff @(posedge y_copy_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      y_copy <= '0;
    else
      y_copy <= yd_m2;
  end

  // the xsel and ysel half selects are resolved at T, so the E1
  // multiplier starts straight from its operand registers
  logic [31:0] x_latest;
  logic [31:0] y_latest;
  logic [15:0] x_operand;
  logic [15:0] y_operand;
  logic        x_operand_clk;
  logic        y_operand_clk;

  assign x_latest = xv_m2 ? xd_m2 : x_copy;
  assign y_latest = yv_m2 ? yd_m2 : y_copy;

  crg_clock_gate u_cg_x_operand (
    .clk         (clk),
    .enable      (advance & (multiply_t | load_x_t)),
    .test_enable (open_in_reset),
    .gclk        (x_operand_clk)
  );

  crg_clock_gate u_cg_y_operand (
    .clk         (clk),
    .enable      (advance & multiply_t),
    .test_enable (open_in_reset),
    .gclk        (y_operand_clk)
  );

  always_ff @(posedge x_operand_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      x_operand <= '0;
    else if (field_t[5])
      x_operand <= x_latest[OTHER_LSB +: 16];
    else
      x_operand <= x_latest[OWN_LSB +: 16];
  end

  always_ff @(posedge y_operand_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      y_operand <= '0;
    else if (field_t[6])
      y_operand <= y_latest[OTHER_LSB +: 16];
    else
      y_operand <= y_latest[OWN_LSB +: 16];
  end

  // multiply at E1
  logic signed [31:0] product;
  logic        [15:0] x_e2;
  logic               product_clk;
  logic               x_e2_clk;

  crg_clock_gate u_cg_product (
    .clk         (clk),
    .enable      (advance & multiply_e1),
    .test_enable (open_in_reset),
    .gclk        (product_clk)
  );

  crg_clock_gate u_cg_x_e2 (
    .clk         (clk),
    .enable      (advance & load_x_e1),
    .test_enable (open_in_reset),
    .gclk        (x_e2_clk)
  );

  always_ff @(posedge product_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      product <= '0;
    else
      product <= $signed(x_operand) * $signed(y_operand);
  end

  always_ff @(posedge x_e2_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      x_e2 <= '0;
    else
      x_e2 <= x_operand;
  end

  // accumulate controls, decoded at E1
  // the E2 selects are one-hot per accumulator and registered, so the
  // 40-bit feedback loop sees and-or gates instead of an op decode
  logic [3:0] op_e1;
  logic       select_a1_e1;
  logic       keep_e1;
  logic       other_e1;
  logic       negate_e1;
  logic       absolute_e1;

  assign op_e1 = control_e1[3:0];
  assign select_a1_e1 = control_e1[4];
  assign keep_e1 = op_e1 inside {DP_MAC, DP_MSU, DP_ADDX, DP_SUBX, DP_ADDO};
  assign other_e1 = op_e1 inside {DP_ADDO, DP_MOVO};
  assign negate_e1 = op_e1 == DP_NEG;
  assign absolute_e1 = op_e1 == DP_ABS;

  logic       a_from_acc0;
  logic       a_from_acc1;
  logic       b_from_product;
  logic       b_from_x;
  logic       b_from_acc0;
  logic       b_from_acc1;
  logic       subtract_fixed;
  logic       absolute_acc0;
  logic       absolute_acc1;
  logic       shift_right_acc0;
  logic       shift_right_acc1;
  logic       shift_left_acc0;
  logic       shift_left_acc1;
  logic       shift;
  logic       write_acc0;
  logic       write_acc1;
  logic       write_e1;

  assign write_e1 = (op_e1 >= DP_CLR) && (op_e1 <= DP_MOVO);

  always_ff @(posedge stage_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      a_from_acc0 <= 1'b0;
      a_from_acc1 <= 1'b0;
      b_from_product <= 1'b0;
      b_from_x <= 1'b0;
      b_from_acc0 <= 1'b0;
      b_from_acc1 <= 1'b0;
      subtract_fixed <= 1'b0;
      absolute_acc0 <= 1'b0;
      absolute_acc1 <= 1'b0;
      shift_right_acc0 <= 1'b0;
      shift_right_acc1 <= 1'b0;
      shift_left_acc0 <= 1'b0;
      shift_left_acc1 <= 1'b0;
      shift <= 1'b0;
      write_acc0 <= 1'b0;
      write_acc1 <= 1'b0;
    end else begin
      a_from_acc0 <= keep_e1 && !select_a1_e1;
      a_from_acc1 <= keep_e1 && select_a1_e1;
      b_from_product <= multiply_e1;
      b_from_x <= load_x_e1;
      b_from_acc0 <= (negate_e1 || absolute_e1) ? !select_a1_e1 : (other_e1 && select_a1_e1);
      b_from_acc1 <= (negate_e1 || absolute_e1) ? select_a1_e1 : (other_e1 && !select_a1_e1);
      subtract_fixed <= op_e1 inside {DP_MSU, DP_SUBX, DP_NEG};
      absolute_acc0 <= absolute_e1 && !select_a1_e1;
      absolute_acc1 <= absolute_e1 && select_a1_e1;
      shift_right_acc0 <= (op_e1 == DP_SHR) && !select_a1_e1;
      shift_right_acc1 <= (op_e1 == DP_SHR) && select_a1_e1;
      shift_left_acc0 <= (op_e1 == DP_SHL) && !select_a1_e1;
      shift_left_acc1 <= (op_e1 == DP_SHL) && select_a1_e1;
      shift <= op_e1 inside {DP_SHR, DP_SHL};
      write_acc0 <= write_e1 && !select_a1_e1;
      write_acc1 <= write_e1 && select_a1_e1;
    end
  end

  // accumulate at E2
  logic [39:0] acc0;
  logic [39:0] acc1;
  logic [39:0] product_q31;
  logic [39:0] x_q31;
  logic [39:0] addend_a;
  logic [39:0] addend_b;
  logic        subtract;
  logic [39:0] sum;
  logic [39:0] shifted;
  logic [39:0] acc_next;
  logic [39:0] operand_b;
  logic [39:0] carry_for_zero;
  logic        sum_zero;
  logic        next_zero;

  assign product_q31 = {{7{product[31]}}, product, 1'b0};
  assign x_q31 = {{8{x_e2[15]}}, x_e2, 16'd0};

  assign addend_a = (acc0 & {40{a_from_acc0}}) | (acc1 & {40{a_from_acc1}});
  assign addend_b = (product_q31 & {40{b_from_product}})
                  | (x_q31 & {40{b_from_x}})
                  | (acc0 & {40{b_from_acc0}})
                  | (acc1 & {40{b_from_acc1}});
  assign subtract = subtract_fixed | (absolute_acc0 & acc0[39]) | (absolute_acc1 & acc1[39]);
  assign sum = addend_a + (addend_b ^ {40{subtract}}) + {39'd0, subtract};

  assign shifted = ({acc0[39], acc0[39:1]} & {40{shift_right_acc0}})
                 | ({acc1[39], acc1[39:1]} & {40{shift_right_acc1}})
                 | ({acc0[38:0], 1'b0} & {40{shift_left_acc0}})
                 | ({acc1[38:0], 1'b0} & {40{shift_left_acc1}});
  assign acc_next = shift ? shifted : sum;

  // zero flag without the carry chain
  // A zero sum needs a carry into each bit equal to its operand bits' exclusive or, and with every
  // lower sum bit zero that carry is the or of the operand bits below it.
  assign operand_b = addend_b ^ {40{subtract}};
  assign carry_for_zero = {addend_a[38:0] | operand_b[38:0], subtract};
  assign sum_zero = ((addend_a ^ operand_b) == carry_for_zero);
  assign next_zero = shift ? (shifted == 40'd0) : sum_zero;

  // accumulators and flags
  logic acc0_clk;
  logic acc1_clk;

  crg_clock_gate u_cg_acc0 (
    .clk         (clk),
    .enable      (advance & write_acc0),
    .test_enable (open_in_reset),
    .gclk        (acc0_clk)
  );

  crg_clock_gate u_cg_acc1 (
    .clk         (clk),
    .enable      (advance & write_acc1),
    .test_enable (open_in_reset),
    .gclk        (acc1_clk)
  );

  always_ff @(posedge acc0_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      acc0 <= '0;
      a0_zero <= 1'b1;
      a0_neg <= 1'b0;
    end else begin
      acc0 <= acc_next;
      a0_zero <= next_zero;
      a0_neg <= acc_next[39];
    end
  end

  always_ff @(posedge acc1_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      acc1 <= '0;
    else
      acc1 <= acc_next;
  end

  // round and saturate at W
  logic [39:15] store_source;
  logic [39:16] rounded;
  logic        over_positive;
  logic        over_negative;
  logic        store;
  logic        sr_clk;

  assign store = (store_w == 2'b01) || (store_w == 2'b10);
  assign store_source = store_w[1] ? acc1[39:15] : acc0[39:15];
  assign rounded = store_source[39:16] + {23'd0, store_source[15]};
  assign over_positive = !rounded[39] && (rounded[38:31] != 8'h00);
  assign over_negative = rounded[39] && (rounded[38:31] != 8'hFF);

  crg_clock_gate u_cg_sr (
    .clk         (clk),
    .enable      (advance & store),
    .test_enable (open_in_reset),
    .gclk        (sr_clk)
  );

  always_ff @(posedge sr_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      sr <= '0;
    else if (over_positive)
      sr <= 16'h7FFF;
    else if (over_negative)
      sr <= 16'h8000;
    else
      sr <= rounded[31:16];
  end

  // butterflies
  for (genvar i = 0; i < NUM_BFLY / 2; i++) begin : g_bfly
    dp_bfly u_bfly (
      .m_a    (bf_m_a[i*16 +: 16]),
      .m_b    (bf_m_b[i*16 +: 16]),
      .bm_l   (bf_bm_l[i*12 +: 12]),
      .bm_n   (bf_bm_n[i*12 +: 12]),
      .delta  (bf_delta[i*13 +: 13]),
      .m_even (bf_m_even[i*16 +: 16]),
      .d_even (bf_d_even[i]),
      .m_odd  (bf_m_odd[i*16 +: 16]),
      .d_odd  (bf_d_odd[i])
    );
  end

endmodule
