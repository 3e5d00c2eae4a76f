module pmf_file #(
  parameter int NUM_BFLY = 4
) (
  input  logic                     clk,
  input  logic                     core_rst_n,
  input  logic                     freeze,
  input  logic                     running,
  input  logic                     scan_en,
  input  logic [63:0]              cw_f3,
  input  logic                     cw_f3_valid,
  input  logic                     cr_wr,
  input  logic [5:0]               cr_addr,
  input  logic [31:0]              cr_wdata,
  output logic [31:0]              cr_rdata_pmf,
  input  logic [47:0]              next_bm,
  input  logic [12:0]              next_d0,
  input  logic [12:0]              next_d1,
  output logic                     bml_e1,
  output logic [NUM_BFLY*16-1:0]   bf_m_a,
  output logic [NUM_BFLY*16-1:0]   bf_m_b,
  output logic [NUM_BFLY*12-1:0]   bf_bm_l,
  output logic [NUM_BFLY*12-1:0]   bf_bm_n,
  output logic [NUM_BFLY*13-1:0]   bf_delta,
  input  logic [NUM_BFLY*16-1:0]   bf_m_even,
  input  logic [NUM_BFLY*16-1:0]   bf_m_odd,
  input  logic [NUM_BFLY-1:0]      bf_d_even,
  input  logic [NUM_BFLY-1:0]      bf_d_odd,
  output logic [63:0]              dec_buf,
  output logic                     dst_s,
  output logic                     vflush_s,
  output logic                     vinit_e1
);

  import mzd_pkg::*;

  // gates of registers with a reset stay open through the reset
  // The registers then take clock edges while core_rst_n is low, so a two-state simulation that
  // starts with the reset already low, and so sees no falling edge, still applies it. The test
  // enable carries it, which leaves the enables' paths as they were.
  logic open_in_reset;

  assign open_in_reset = scan_en || !core_rst_n;

  localparam int NBANK = 2 * NUM_BFLY;
  localparam int BANK_BITS = $clog2(NBANK);
  localparam int ENTRY_BITS = 6 - BANK_BITS;
  localparam int NENTRY = 64 / NBANK;
  localparam int NCYCLE = 32 / NUM_BFLY;
  localparam int CYCLE_BITS = $clog2(NCYCLE);
  localparam int BFLY_BITS = $clog2(NUM_BFLY);

  // bank map columns, bit k of a location toggles the bank by column k
  localparam logic [23:0] COLUMNS = (NUM_BFLY == 2) ? {4'd2, 4'd1, 4'd2, 4'd1, 4'd2, 4'd1} :
                                    (NUM_BFLY == 4) ? {4'd4, 4'd2, 4'd1, 4'd4, 4'd2, 4'd1} :
                                                      {4'd10, 4'd5, 4'd8, 4'd4, 4'd2, 4'd1};

  function automatic logic [BANK_BITS-1:0] bank_of(input logic [5:0] location);
    logic [BANK_BITS-1:0] bank;
    bank = '0;
    for (int k = 0; k < 6; k++) begin
      if (location[k]) begin
        bank = bank ^ COLUMNS[4*k +: BANK_BITS];
      end
    end
    return bank;
  endfunction

  // port 2i reads state j, port 2i+1 state j+32, with j = cycle*NUM_BFLY + i
  function automatic logic [5:0] port_location(input int port, input logic [2:0] rotation,
                                               input logic [CYCLE_BITS-1:0] cycle);
    logic [5:0] state;
    state = {1'(port % 2), cycle, BFLY_BITS'(port / 2)};
    return (state >> rotation) | (state << (3'd6 - rotation));
  endfunction

  function automatic logic [NBANK*ENTRY_BITS-1:0] entry_selects(input logic [2:0] rotation,
                                                                input logic [CYCLE_BITS-1:0] cycle);
    logic [NBANK*ENTRY_BITS-1:0] selects;
    logic [5:0] location;
    selects = '0;
    for (int bank = 0; bank < NBANK; bank++) begin
      for (int port = 0; port < NBANK; port++) begin
        location = port_location(port, rotation, cycle);
        if (bank_of(location) == BANK_BITS'(bank)) begin
          selects[bank*ENTRY_BITS +: ENTRY_BITS] = location[5:BANK_BITS];
        end
      end
    end
    return selects;
  endfunction

  function automatic logic [NBANK*BANK_BITS-1:0] read_selects(input logic [2:0] rotation,
                                                              input logic [CYCLE_BITS-1:0] cycle);
    logic [NBANK*BANK_BITS-1:0] selects;
    for (int port = 0; port < NBANK; port++) begin
      selects[port*BANK_BITS +: BANK_BITS] = bank_of(port_location(port, rotation, cycle));
    end
    return selects;
  endfunction

  function automatic logic [NBANK*BANK_BITS-1:0] write_selects(input logic [2:0] rotation,
                                                               input logic [CYCLE_BITS-1:0] cycle);
    logic [NBANK*BANK_BITS-1:0] selects;
    selects = '0;
    for (int bank = 0; bank < NBANK; bank++) begin
      for (int port = 0; port < NBANK; port++) begin
        if (bank_of(port_location(port, rotation, cycle)) == BANK_BITS'(bank)) begin
          selects[bank*BANK_BITS +: BANK_BITS] = BANK_BITS'(port);
        end
      end
    end
    return selects;
  endfunction

  // one-hot forms: entry e of bank b, bank b of read port p, port p of bank b's write
  function automatic logic [NBANK*NENTRY-1:0] entry_one_hot(input logic [2:0] rotation,
                                                            input logic [CYCLE_BITS-1:0] cycle);
    logic [NBANK*ENTRY_BITS-1:0] selects;
    logic [NBANK*NENTRY-1:0] one_hot;
    selects = entry_selects(rotation, cycle);
    for (int bank = 0; bank < NBANK; bank++) begin
      for (int entry = 0; entry < NENTRY; entry++) begin
        one_hot[bank*NENTRY + entry] = (selects[bank*ENTRY_BITS +: ENTRY_BITS] == ENTRY_BITS'(entry));
      end
    end
    return one_hot;
  endfunction

  function automatic logic [NBANK*NBANK-1:0] read_one_hot(input logic [2:0] rotation,
                                                          input logic [CYCLE_BITS-1:0] cycle);
    logic [NBANK*BANK_BITS-1:0] selects;
    logic [NBANK*NBANK-1:0] one_hot;
    selects = read_selects(rotation, cycle);
    for (int port = 0; port < NBANK; port++) begin
      for (int bank = 0; bank < NBANK; bank++) begin
        one_hot[port*NBANK + bank] = (selects[port*BANK_BITS +: BANK_BITS] == BANK_BITS'(bank));
      end
    end
    return one_hot;
  endfunction

  function automatic logic [NBANK*NBANK-1:0] write_one_hot(input logic [2:0] rotation,
                                                           input logic [CYCLE_BITS-1:0] cycle);
    logic [NBANK*BANK_BITS-1:0] selects;
    logic [NBANK*NBANK-1:0] one_hot;
    selects = write_selects(rotation, cycle);
    for (int bank = 0; bank < NBANK; bank++) begin
      for (int port = 0; port < NBANK; port++) begin
        one_hot[bank*NBANK + port] = (selects[bank*BANK_BITS +: BANK_BITS] == BANK_BITS'(port));
      end
    end
    return one_hot;
  endfunction

  // position after one ACS cycle, indexed by {rotation, cycle}
  localparam int POSITIONS = 2 ** (3 + CYCLE_BITS);

  function automatic logic [2+CYCLE_BITS:0] advanced(input int position);
    logic [2:0] rotation;
    logic [CYCLE_BITS-1:0] cycle;
    {rotation, cycle} = (3 + CYCLE_BITS)'(position);
    if (cycle == CYCLE_BITS'(NCYCLE - 1)) begin
      rotation = (rotation == 3'd5) ? 3'd0 : rotation + 3'd1;
    end
    cycle = cycle + 1'b1;
    return {rotation, cycle};
  endfunction

  function automatic logic [POSITIONS-1:0][NBANK*NENTRY-1:0] entry_table();
    logic [POSITIONS-1:0][NBANK*NENTRY-1:0] table_value;
    logic [2+CYCLE_BITS:0] next;
    for (int position = 0; position < POSITIONS; position++) begin
      next = advanced(position);
      table_value[position] = entry_one_hot(next[2+CYCLE_BITS -: 3], next[CYCLE_BITS-1:0]);
    end
    return table_value;
  endfunction

  function automatic logic [POSITIONS-1:0][NBANK*NBANK-1:0] read_table();
    logic [POSITIONS-1:0][NBANK*NBANK-1:0] table_value;
    logic [2+CYCLE_BITS:0] next;
    for (int position = 0; position < POSITIONS; position++) begin
      next = advanced(position);
      table_value[position] = read_one_hot(next[2+CYCLE_BITS -: 3], next[CYCLE_BITS-1:0]);
    end
    return table_value;
  endfunction

  function automatic logic [POSITIONS-1:0][NBANK*NBANK-1:0] write_table();
    logic [POSITIONS-1:0][NBANK*NBANK-1:0] table_value;
    logic [2+CYCLE_BITS:0] next;
    for (int position = 0; position < POSITIONS; position++) begin
      next = advanced(position);
      table_value[position] = write_one_hot(next[2+CYCLE_BITS -: 3], next[CYCLE_BITS-1:0]);
    end
    return table_value;
  endfunction

  localparam logic [NBANK*NENTRY-1:0] ENTRY_SEL_RESET = entry_one_hot(3'd0, '0);
  localparam logic [NBANK*NBANK-1:0] READ_SEL_RESET = read_one_hot(3'd0, '0);
  localparam logic [NBANK*NBANK-1:0] WRITE_SEL_RESET = write_one_hot(3'd0, '0);
  localparam logic [POSITIONS-1:0][NBANK*NENTRY-1:0] ENTRY_SEL_NEXT = entry_table();
  localparam logic [POSITIONS-1:0][NBANK*NBANK-1:0] READ_SEL_NEXT = read_table();
  localparam logic [POSITIONS-1:0][NBANK*NBANK-1:0] WRITE_SEL_NEXT = write_table();

  // configuration registers
  logic        gen_write;
  logic        vinit_write;
  logic        gen_clk;
  logic        vinit_clk;
  logic [6:0]  gen0;
  logic [6:0]  gen1;
  logic [15:0] vinit_value;

  assign gen_write = cr_wr & (cr_addr == CR_GEN);
  assign vinit_write = cr_wr & (cr_addr == CR_VINIT);

  crg_clock_gate u_gen_gate (
    .clk        (clk),
    .enable     (gen_write),
    .test_enable(open_in_reset),
    .gclk       (gen_clk)
  );

  crg_clock_gate u_vinit_gate (
    .clk        (clk),
    .enable     (vinit_write),
    .test_enable(open_in_reset),
    .gclk       (vinit_clk)
  );

  always_ff @(posedge gen_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      gen0 <= 7'h79;
      gen1 <= 7'h5B;
    end else begin
      gen0 <= cr_wdata[6:0];
      gen1 <= cr_wdata[14:8];
    end
  end

  always_ff @(posedge vinit_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      vinit_value <= 16'h1000;
    end else begin
      vinit_value <= cr_wdata[15:0];
    end
  end

  always_comb begin
    cr_rdata_pmf = '0;
    case (cr_addr)
      CR_GEN: cr_rdata_pmf = {17'd0, gen1, 1'b0, gen0};
      CR_VINIT: cr_rdata_pmf = {16'd0, vinit_value};
      default: cr_rdata_pmf = '0;
    endcase
  end

  // dec field pipeline
  logic       stage_clk;
  logic [3:0] dec_d;
  logic [4:0] flags_d;
  logic [4:0] flags_m1;
  logic [4:0] flags_m2;
  logic [4:0] flags_t;
  logic [4:0] flags_e1;
  logic [1:0] late_e2;
  logic [1:0] late_w;
  logic [1:0] late_s;

  // closed once the sequencer has drained and stopped, when every stage holds zeros, and open
  // in reset as the datapaths' stage gates are
  crg_clock_gate u_stage_gate (
    .clk        (clk),
    .enable     (~core_rst_n | (~freeze & running)),
    .test_enable(scan_en),
    .gclk       (stage_clk)
  );

  // flags: vflush, vinit, dst, bml, acs
  assign flags_d[0] = ~dec_d[3] & dec_d[0];
  assign flags_d[1] = ~dec_d[3] & dec_d[1];
  assign flags_d[2] = ~dec_d[3] & dec_d[2];
  assign flags_d[3] = (dec_d == DEC_VINIT);
  assign flags_d[4] = (dec_d == DEC_VFLUSH);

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
    !running |-> !cw_f3_valid && ({dec_d, flags_m1, flags_m2, flags_t, flags_e1, late_e2, late_w, late_s} == '0));
`endif

  always_ff @(posedge stage_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      dec_d <= '0;
      flags_m1 <= '0;
      flags_m2 <= '0;
      flags_t <= '0;
      flags_e1 <= '0;
      late_e2 <= '0;
      late_w <= '0;
      late_s <= '0;
    end else begin
      dec_d <= cw_f3_valid ? cw_f3[CW_DEC_LSB +: 4] : 4'd0;
      flags_m1 <= flags_d;
      flags_m2 <= flags_m1;
      flags_t <= flags_m2;
      flags_e1 <= flags_t;
      late_e2 <= {flags_e1[4], flags_e1[2]};
      late_w <= late_e2;
      late_s <= late_w;
    end
  end

  logic acs_go;
  logic vinit_go;

  assign acs_go = flags_e1[0] & ~freeze;
  assign vinit_go = flags_e1[3] & ~freeze;
  assign bml_e1 = flags_e1[1] & ~freeze;
  assign vinit_e1 = vinit_go;
  assign dst_s = late_s[0] & ~freeze;
  assign vflush_s = late_s[1] & ~freeze;

  // step and cycle counters
  logic                    count_go;
  logic                    count_clk;
  logic                    step_end;
  logic [CYCLE_BITS-1:0]   cycle_q;
  logic [CYCLE_BITS-1:0]   cycle_d;
  logic [2:0]              rotation_q;
  logic [2:0]              rotation_d;
  logic [NBANK*NENTRY-1:0] entry_sel;
  logic [NBANK*NENTRY-1:0] entry_sel_high;
  logic [NBANK*NBANK-1:0]  read_sel;
  logic [NBANK*NBANK-1:0]  write_sel;
  logic [NBANK*NENTRY-1:0] entry_sel_d;
  logic [NBANK*NBANK-1:0]  read_sel_d;
  logic [NBANK*NBANK-1:0]  write_sel_d;

  assign count_go = acs_go | vinit_go;
  assign step_end = acs_go & (cycle_q == CYCLE_BITS'(NCYCLE - 1));

  always_comb begin
    cycle_d = cycle_q;
    rotation_d = rotation_q;
    if (vinit_go) begin
      cycle_d = '0;
      rotation_d = 3'd0;
    end else if (acs_go) begin
      cycle_d = cycle_q + 1'b1;
      if (step_end) begin
        rotation_d = (rotation_q == 3'd5) ? 3'd0 : rotation_q + 3'd1;
      end
    end
  end

  crg_clock_gate u_count_gate (
    .clk        (clk),
    .enable     (count_go),
    .test_enable(open_in_reset),
    .gclk       (count_clk)
  );

  // The one-hot selects are looked up from the counters' present value rather than decoded from
  // cycle_d. The gate opens only for VINIT (flags_e1[3], back to the reset position) or for an
  // ACS cycle (one position on), so freeze stays off the path.
  assign entry_sel_d = flags_e1[3] ? ENTRY_SEL_RESET : ENTRY_SEL_NEXT[{rotation_q, cycle_q}];
  assign read_sel_d = flags_e1[3] ? READ_SEL_RESET : READ_SEL_NEXT[{rotation_q, cycle_q}];
  assign write_sel_d = flags_e1[3] ? WRITE_SEL_RESET : WRITE_SEL_NEXT[{rotation_q, cycle_q}];

  // entry_sel_high is a copy for the upper read bits, so that no select bit drives more than
  // nine pins and none needs a buffer
  always_ff @(posedge count_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cycle_q <= '0;
      rotation_q <= 3'd0;
      entry_sel <= ENTRY_SEL_RESET;
      entry_sel_high <= ENTRY_SEL_RESET;
      read_sel <= READ_SEL_RESET;
      write_sel <= WRITE_SEL_RESET;
    end else begin
      cycle_q <= cycle_d;
      rotation_q <= rotation_d;
      entry_sel <= entry_sel_d;
      entry_sel_high <= entry_sel_d;
      read_sel <= read_sel_d;
      write_sel <= write_sel_d;
    end
  end

  // selects against the counters
  // Each check waits for core_rst_n to have been high a clock, because a two-state simulation
  // starts with it high for one clock and every register at 0.
`ifndef SYNTHESIS
  assert property (@(posedge clk) disable iff (core_rst_n !== 1'b1 || !reset_seen)
    $past(core_rst_n) |-> entry_sel == entry_one_hot(rotation_q, cycle_q));
  assert property (@(posedge clk) disable iff (core_rst_n !== 1'b1 || !reset_seen)
    $past(core_rst_n) |-> entry_sel_high == entry_one_hot(rotation_q, cycle_q));
  assert property (@(posedge clk) disable iff (core_rst_n !== 1'b1 || !reset_seen)
    $past(core_rst_n) |-> read_sel == read_one_hot(rotation_q, cycle_q));
  assert property (@(posedge clk) disable iff (core_rst_n !== 1'b1 || !reset_seen)
    $past(core_rst_n) |-> write_sel == write_one_hot(rotation_q, cycle_q));
`endif

  // branch metrics of the step
  logic        load_bm;
  logic        bm_clk;
  logic [47:0] cur_bm;
  logic [12:0] cur_d0;
  logic [12:0] cur_d1;
  logic [47:0] cur_bm_d;
  logic [12:0] cur_d0_d;
  logic [12:0] cur_d1_d;

  assign load_bm = step_end | vinit_go;
  assign cur_bm_d = load_bm ? next_bm : cur_bm;
  assign cur_d0_d = load_bm ? next_d0 : cur_d0;
  assign cur_d1_d = load_bm ? next_d1 : cur_d1;

  crg_clock_gate u_bm_gate (
    .clk        (clk),
    .enable     (load_bm),
    .test_enable(scan_en),
    .gclk       (bm_clk)
  );

  always_ff @(posedge bm_clk) begin
    cur_bm <= next_bm;
    cur_d0 <= next_d0;
    cur_d1 <= next_d1;
  end

  // butterfly branch metrics, one cycle ahead
  // A move to GEN writes at the edge that picks for its own E1, so the picks take the new pair
  // from the write data and load at that edge.
  logic       pick_clk;
  logic [4:0] pick_gen0;
  logic [4:0] pick_gen1;

  assign pick_gen0 = gen_write ? cr_wdata[5:1] : gen0[5:1];
  assign pick_gen1 = gen_write ? cr_wdata[13:9] : gen1[5:1];

  crg_clock_gate u_pick_gate (
    .clk        (clk),
    .enable     (count_go | gen_write),
    .test_enable(scan_en),
    .gclk       (pick_clk)
  );

  for (genvar i = 0; i < NUM_BFLY; i++) begin : g_pick
    logic [4:0]  pair;
    logic [1:0]  label;
    logic [1:0]  label_other;
    logic [12:0] delta_d;

    assign pair = {cycle_d, BFLY_BITS'(i)};
    assign label = {^(pick_gen0 & pair), ^(pick_gen1 & pair)};
    assign label_other = ~label;

    always_comb begin
      case (label)
        2'd0: delta_d = cur_d0_d;
        2'd1: delta_d = cur_d1_d;
        2'd2: delta_d = -cur_d1_d;
        default: delta_d = -cur_d0_d;
      endcase
    end

    always_ff @(posedge pick_clk) begin
      bf_bm_l[i*12 +: 12] <= cur_bm_d[label*12 +: 12];
      bf_bm_n[i*12 +: 12] <= cur_bm_d[label_other*12 +: 12];
      bf_delta[i*13 +: 13] <= delta_d;
    end
  end

  // metric banks
  logic [15:0] metric [NBANK][NENTRY];
  logic [15:0] bank_rdata [NBANK];
  logic [15:0] bank_acs [NBANK];
  logic [15:0] bank_wdata [NBANK];
  logic [15:0] port_rdata [NBANK];
  logic [15:0] port_wdata [NBANK];
  logic [NBANK*NBANK-1:0] write_pick;
  logic [15:0] vinit_term;

  // VINIT enters the write crossbar as one more term, so it adds no mux after the crossbar
  assign write_pick = write_sel & {(NBANK*NBANK){~flags_e1[3]}};
  assign vinit_term = vinit_value & {16{flags_e1[3]}};

  for (genvar b = 0; b < NBANK; b++) begin : g_bank
    always_comb begin
      bank_rdata[b] = '0;
      bank_acs[b] = '0;
      for (int e = 0; e < NENTRY; e++) begin
        bank_rdata[b][7:0] = bank_rdata[b][7:0] | (metric[b][e][7:0] & {8{entry_sel[b*NENTRY + e]}});
        bank_rdata[b][15:8] = bank_rdata[b][15:8] | (metric[b][e][15:8] & {8{entry_sel_high[b*NENTRY + e]}});
      end
      for (int p = 0; p < NBANK; p++) begin
        bank_acs[b] = bank_acs[b] | (port_wdata[p] & {16{write_pick[b*NBANK + p]}});
      end
    end

    assign bank_wdata[b] = bank_acs[b] | vinit_term;

    for (genvar e = 0; e < NENTRY; e++) begin : g_entry
      logic        entry_write;
      logic        entry_clk;
      logic [15:0] stored;

      assign entry_write = vinit_go | (acs_go & entry_sel[b*NENTRY + e]);

      crg_clock_gate u_entry_gate (
        .clk        (clk),
        .enable     (entry_write),
        .test_enable(scan_en),
        .gclk       (entry_clk)
      );

      // location 0 lies in bank 0, entry 0 in every map and takes state 0 at VINIT, so it reads
      // the crossbar without the VINIT term
      always_ff @(posedge entry_clk) begin
        stored <= (b == 0 && e == 0) ? bank_acs[b] : bank_wdata[b];
      end

      assign metric[b][e] = stored;
    end
  end

  // crossbars
  for (genvar p = 0; p < NBANK; p++) begin : g_port
    always_comb begin
      port_rdata[p] = '0;
      for (int b = 0; b < NBANK; b++) begin
        port_rdata[p] = port_rdata[p] | (bank_rdata[b] & {16{read_sel[p*NBANK + b]}});
      end
    end
  end

  for (genvar i = 0; i < NUM_BFLY; i++) begin : g_bfly
    assign bf_m_a[i*16 +: 16] = port_rdata[2*i];
    assign bf_m_b[i*16 +: 16] = port_rdata[2*i+1];
    assign port_wdata[2*i] = bf_m_even[i*16 +: 16];
    assign port_wdata[2*i+1] = bf_m_odd[i*16 +: 16];
  end

  // step decisions
  logic [2*NUM_BFLY-1:0] new_bits;
  logic [63-2*NUM_BFLY:0] dec_step;
  logic [63:0]           dec_step_d;
  logic                  shift_clk;
  logic                  buf_clk;

  for (genvar i = 0; i < NUM_BFLY; i++) begin : g_bits
    assign new_bits[2*i] = bf_d_even[i];
    assign new_bits[2*i+1] = bf_d_odd[i];
  end

  assign dec_step_d = {new_bits, dec_step};

  crg_clock_gate u_shift_gate (
    .clk        (clk),
    .enable     (acs_go),
    .test_enable(scan_en),
    .gclk       (shift_clk)
  );

  crg_clock_gate u_buf_gate (
    .clk        (clk),
    .enable     (step_end),
    .test_enable(scan_en),
    .gclk       (buf_clk)
  );

  always_ff @(posedge shift_clk) begin
    dec_step <= dec_step_d[63:2*NUM_BFLY];
  end

  always_ff @(posedge buf_clk) begin
    dec_buf <= dec_step_d;
  end

endmodule
