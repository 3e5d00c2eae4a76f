module seq_fetch (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  output logic        freeze,

  output logic        pm_rd,
  output logic [7:0]  pm_addr,
  input  logic [63:0] pm_q,
  input  logic [63:0] pm_fill_q,
  input  logic        pm_wrote,

  output logic [63:0] cw_f3,
  output logic        cw_f3_valid,

  input  logic        slip_req_xmem0,
  input  logic        slip_req_xmem1,
  input  logic        slip_req_ymem0,
  input  logic        slip_req_ymem1,
  input  logic        slip_req_pmem,
  input  logic        slip_req_sin,
  input  logic        slip_req_host,
  output logic        slip_host_xmem0,
  output logic        slip_host_xmem1,
  output logic        slip_host_ymem0,
  output logic        slip_host_ymem1,

  input  logic        a0_zero_dp0,
  input  logic        a0_neg_dp0,
  input  logic        a0_zero_dp1,
  input  logic        a0_neg_dp1,
  input  logic        fend,
  input  logic        in_avail,
  input  logic        ring_room,
  input  logic        tb_idle,
  input  logic        out_empty,
  input  logic        ring_over,

  input  logic [31:0] xd_m2,
  input  logic        xv_m2,
  input  logic [31:0] yd_m2,
  input  logic        yv_m2,
  output logic        mv_wr,
  output logic [5:0]  mv_addr,
  output logic [15:0] mv_data,

  input  logic        cr_wr,
  input  logic [5:0]  cr_addr,
  input  logic [31:0] cr_wdata,
  output logic [31:0] cr_rdata_seq,
  output logic [31:0] cycles,
  output logic        run_start,
  output logic        running
);

  import mzd_pkg::*;

  localparam int LB_ENTRIES = 16;
  localparam int LOOP_DEPTH = 4;

  // run state
  logic        fetching;
  logic        ctrl_write;
  logic        start;
  logic        abort;

  // fetch pipeline
  logic        f2_valid;
  logic [7:0]  f2_pc;
  logic        f2_from_lb;
  logic        f3_valid;
  logic [7:0]  f3_pc;
  logic        f3_from_lb;
  logic [63:0] lb_q;
  logic [63:0] f3_word;

  // issued words, D to S
  logic [7:0]  issued;
  logic [7:0]  mov_d;
  logic [7:0]  mov_m1;
  logic [7:0]  mov_m2;
  logic [7:0]  mov_t;

  // configuration
  logic [7:0]  start_pc;
  logic        hflag;
  logic [15:0] count_reg [4];

  // condition flags
  logic        zero0;
  logic        neg0;
  logic        zero1;
  logic        neg1;
  logic        wait_pending;
  logic [3:0]  wait_code;

  // slips
  logic        slip_any;

  // conditions by code
  logic [15:0] cond_true;

  always_comb begin
    cond_true = 16'd0;
    cond_true[COND_ALWAYS] = 1'b1;
    cond_true[COND_Z0] = zero0;
    cond_true[COND_N0] = neg0;
    cond_true[COND_Z1] = zero1;
    cond_true[COND_N1] = neg1;
    cond_true[COND_HF] = hflag;
    cond_true[COND_FEND] = fend;
    cond_true[COND_INRDY] = in_avail && ring_room;
    cond_true[COND_TBIDLE] = tb_idle;
  end

  // Gated registers with a reset also take the clock while the core reset is low, so they
  // reset even in a simulation that starts with the reset already low.
  logic in_reset;

  assign in_reset = !core_rst_n;

  // run control
  assign ctrl_write = cr_wr && (cr_addr == CR_CTRL);
  assign start = ctrl_write && cr_wdata[0] && !running;
  assign abort = ctrl_write && cr_wdata[1] && running;

  // word in F3
  assign f3_word = f3_from_lb ? lb_q : pm_q;
  assign cw_f3_valid = f3_valid;
  assign cw_f3 = f3_valid ? f3_word : 64'd0;

  // sequencer field at F3
  logic [3:0]  seq_op;
  logic [3:0]  seq_code;
  logic [7:0]  seq_target;
  logic        f3_active;
  logic        f3_cond;
  logic        jump_taken;
  logic [15:0] loop_count;
  logic        is_loop;
  logic        loop_skip;
  logic        loop_push;
  logic        halt_now;
  logic        wait_start;
  logic        redirect;

  // Every use of these fields is qualified by f3_active, so they skip the valid gate of cw_f3.
  assign seq_op = f3_word[CW_SEQ_LSB + 12 +: 4];
  assign seq_code = f3_word[CW_SEQ_LSB + 8 +: 4];
  assign seq_target = f3_word[CW_SEQ_LSB +: 8];
  assign f3_active = f3_valid && !freeze;
  assign f3_cond = cond_true[seq_code];

  assign is_loop = (seq_op == SEQ_LOOPI) || (seq_op == SEQ_LOOPR);
  assign loop_count = (seq_op == SEQ_LOOPI) ? {12'd0, seq_code} : count_reg[seq_code[1:0]];

  // loop count tests and decrement, from the registers before the word's select
  logic [3:0]  count_zero;
  logic [3:0]  count_one;
  logic [15:0] count_less [4];
  logic        loop_zero;
  logic        loop_one;
  logic [15:0] loop_less;

  for (genvar n = 0; n < 4; n++) begin : g_count_test
    assign count_zero[n] = (count_reg[n] == 16'd0);
    assign count_one[n] = (count_reg[n] == 16'd1);
    assign count_less[n] = count_reg[n] - 16'd1;
  end

  assign loop_zero = (seq_op == SEQ_LOOPI) ? (seq_code == 4'd0) : count_zero[seq_code[1:0]];
  assign loop_one = (seq_op == SEQ_LOOPI) ? (seq_code == 4'd1) : count_one[seq_code[1:0]];
  assign loop_less = (seq_op == SEQ_LOOPI) ? {12'd0, seq_code} - 16'd1 : count_less[seq_code[1:0]];

  always_comb begin
    case (seq_op)
      SEQ_JMP: jump_taken = f3_active;
      SEQ_JCC: jump_taken = f3_active && f3_cond;
      SEQ_JNC: jump_taken = f3_active && !f3_cond;
      default: jump_taken = 1'b0;
    endcase
  end

  assign loop_skip = f3_active && is_loop && loop_zero;
  assign loop_push = f3_active && is_loop && !loop_zero;
  assign halt_now = f3_active && (seq_op == SEQ_HALT);
  assign wait_start = f3_active && (seq_op == SEQ_WAIT) && !f3_cond;
  assign redirect = jump_taken || loop_skip;

  // loop stack, top entry first
  logic [7:0]  loop_start [LOOP_DEPTH];
  logic [7:0]  loop_end [LOOP_DEPTH];
  logic [15:0] loop_left [LOOP_DEPTH];
  logic [LOOP_DEPTH-1:0] loop_valid;

  logic        top_valid;
  logic [7:0]  top_start;
  logic [7:0]  top_end;
  logic [15:0] top_left;
  logic        end_hit;
  logic        loop_again;
  logic        loop_exit;

  // a loop pushed in this cycle is checked at once, so a one-word body works
  assign top_valid = loop_push || loop_valid[0];
  assign top_start = loop_push ? f3_pc + 8'd1 : loop_start[0];
  assign top_end = loop_push ? seq_target : loop_end[0];
  assign top_left = loop_push ? loop_count : loop_left[0];

  assign end_hit = !freeze && f2_valid && top_valid && (f2_pc == top_end) && !redirect && !halt_now;
  assign loop_again = end_hit && (top_left != 16'd1);
  assign loop_exit = end_hit && (top_left == 16'd1);

  // next fetch address
  // Each candidate address and its loop buffer lookup come from registers or from the target field
  // alone, so the decoded word only selects among them. This keeps the program SRAM's enable and
  // the host grant a few gates behind the holding register.
  logic        fetch_en;
  logic [7:0]  fetch_pc;
  logic        lb_hit;
  logic        lb_clear;
  logic [7:0]  next_pc;
  logic [7:0]  restart_pc;
  logic [7:0]  skip_pc;
  logic        stack_again;
  logic        push_again;
  logic [7:0]  plain_pc;
  logic [7:0]  push_pc;

  assign fetch_en = fetching && !freeze && !halt_now;

  assign next_pc = f2_pc + 8'd1;
  assign restart_pc = f3_pc + 8'd1;
  assign skip_pc = seq_target + 8'd1;

  // loop end check against the stack's top entry and against a loop word in F3
  assign stack_again = !freeze && f2_valid && loop_valid[0] && (f2_pc == loop_end[0]) &&
                       (loop_left[0] != 16'd1);
  assign push_again = f2_valid && (f2_pc == seq_target) && !loop_one;

  assign plain_pc = stack_again ? loop_start[0] : next_pc;
  assign push_pc = push_again ? restart_pc : next_pc;

  always_comb begin
    if (jump_taken) begin
      fetch_pc = seq_target;
    end else if (loop_skip) begin
      fetch_pc = skip_pc;
    end else if (loop_push) begin
      fetch_pc = push_pc;
    end else if (halt_now) begin
      fetch_pc = next_pc;
    end else begin
      fetch_pc = plain_pc;
    end
  end

  // loop buffer lookup, one for each candidate
  logic [63:0] lb_data [LB_ENTRIES];
  logic [3:0]  lb_tag [LB_ENTRIES];
  logic [LB_ENTRIES-1:0] lb_valid;

  logic [LB_ENTRIES-1:0] target_match;
  logic [LB_ENTRIES-1:0] skip_match;
  logic        next_hit;
  logic        restart_hit;
  logic        start_hit;
  logic        target_hit;
  logic        skip_hit;
  logic        plain_hit;
  logic        push_hit;

  assign next_hit = lb_valid[next_pc[3:0]] && (lb_tag[next_pc[3:0]] == next_pc[7:4]);
  assign restart_hit = lb_valid[restart_pc[3:0]] && (lb_tag[restart_pc[3:0]] == restart_pc[7:4]);
  assign start_hit = lb_valid[loop_start[0][3:0]] && (lb_tag[loop_start[0][3:0]] == loop_start[0][7:4]);

  // The entry after the target is found by rotating the target's match vector by one, so the
  // lookup of target + 1 needs no adder. Only entry 0 takes the carry into the tag.
  for (genvar i = 0; i < LB_ENTRIES; i++) begin : g_lb_match
    assign target_match[i] = lb_valid[i] && (lb_tag[i] == seq_target[7:4]);
    if (i == LB_ENTRIES - 1) begin : g_wrap
      assign skip_match[i] = lb_valid[0] && (lb_tag[0] == seq_target[7:4] + 4'd1);
    end else begin : g_step
      assign skip_match[i] = target_match[i + 1];
    end
  end

  assign target_hit = target_match[seq_target[3:0]];
  assign skip_hit = skip_match[seq_target[3:0]];
  assign plain_hit = stack_again ? start_hit : next_hit;
  assign push_hit = push_again ? restart_hit : next_hit;

  always_comb begin
    if (jump_taken) begin
      lb_hit = target_hit;
    end else if (loop_skip) begin
      lb_hit = skip_hit;
    end else if (loop_push) begin
      lb_hit = push_hit;
    end else if (halt_now) begin
      lb_hit = next_hit;
    end else begin
      lb_hit = plain_hit;
    end
  end

  assign pm_rd = fetch_en && !lb_hit;
  assign pm_addr = fetch_pc;

  // F2 and F3 stage registers
  logic fetch_clk;

  // an abort in a frozen cycle still annuls the words in F2 and F3
  crg_clock_gate u_fetch_gate (
    .clk        (clk),
    .enable     (in_reset || start || abort || (!freeze && (fetching || f2_valid || f3_valid))),
    .test_enable(scan_en),
    .gclk       (fetch_clk)
  );

  always_ff @(posedge fetch_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      f2_valid <= 1'b0;
      f2_pc <= '0;
      f3_valid <= 1'b0;
      f3_pc <= '0;
    end else if (start) begin
      f2_valid <= 1'b0;
      f2_pc <= start_pc - 8'd1;
      f3_valid <= 1'b0;
    end else begin
      f2_valid <= fetch_en && !abort;
      f2_pc <= fetch_pc;
      f3_valid <= f2_valid && !redirect && !halt_now && !abort;
      f3_pc <= f2_pc;
    end
  end

  // A loop buffer word is taken in the cycle after its lookup, frozen or not, into one of two
  // registers as in the program memory wrapper. The entry can be refilled while the word waits
  // in F2, and the word in F3 still needs its own.
  logic        lb_read;
  logic        lb_pop;
  logic        lb_wsel;
  logic        lb_rsel;
  logic        lb_hold0_clk;
  logic        lb_hold1_clk;
  logic [63:0] lb_hold0;
  logic [63:0] lb_hold1;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lb_read <= 1'b0;
      f2_from_lb <= 1'b0;
      f3_from_lb <= 1'b0;
      lb_wsel <= 1'b0;
      lb_rsel <= 1'b0;
    end else begin
      lb_read <= fetch_en && lb_hit;
      if (!freeze) begin
        f2_from_lb <= fetch_en && lb_hit;
        f3_from_lb <= f2_from_lb;
      end
      if (lb_read) begin
        lb_wsel <= !lb_wsel;
      end
      if (lb_pop) begin
        lb_rsel <= !lb_rsel;
      end
    end
  end

  assign lb_pop = f3_from_lb && !freeze;

  crg_clock_gate u_lb_hold0_gate (
    .clk        (clk),
    .enable     (lb_read && !lb_wsel),
    .test_enable(scan_en),
    .gclk       (lb_hold0_clk)
  );

  crg_clock_gate u_lb_hold1_gate (
    .clk        (clk),
    .enable     (lb_read && lb_wsel),
    .test_enable(scan_en),
    .gclk       (lb_hold1_clk)
  );

  always_ff @(posedge lb_hold0_clk) begin
    lb_hold0 <= lb_data[f2_pc[3:0]];
  end

  always_ff @(posedge lb_hold1_clk) begin
    lb_hold1 <= lb_data[f2_pc[3:0]];
  end

  assign lb_q = lb_rsel ? lb_hold1 : lb_hold0;

  // A fill writes the tag and valid bit in the cycle after the program memory read and the word
  // one cycle later, from the wrapper's newest holding register. A lookup that sees the new tag
  // reads the word a cycle later, so it always finds it.
  logic       fill_tag;
  logic [7:0] fill_pc;
  logic       fill_word;
  logic [3:0] fill_index;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fill_tag <= 1'b0;
      fill_pc <= '0;
      fill_word <= 1'b0;
      fill_index <= '0;
    end else begin
      fill_tag <= pm_rd;
      fill_pc <= pm_addr;
      fill_word <= fill_tag;
      fill_index <= fill_pc[3:0];
    end
  end

  assign lb_clear = start || pm_wrote;

  for (genvar i = 0; i < LB_ENTRIES; i++) begin : g_lb
    logic        tag_clk;
    logic        word_clk;
    logic [3:0]  entry_tag;
    logic [63:0] entry_data;

    crg_clock_gate u_tag_gate (
      .clk        (clk),
      .enable     (fill_tag && !lb_clear && (fill_pc[3:0] == 4'(i))),
      .test_enable(scan_en),
      .gclk       (tag_clk)
    );

    crg_clock_gate u_word_gate (
      .clk        (clk),
      .enable     (fill_word && (fill_index == 4'(i))),
      .test_enable(scan_en),
      .gclk       (word_clk)
    );

    always_ff @(posedge tag_clk) begin
      entry_tag <= fill_pc[7:4];
    end

    always_ff @(posedge word_clk) begin
      entry_data <= pm_fill_q;
    end

    assign lb_tag[i] = entry_tag;
    assign lb_data[i] = entry_data;
  end

  // a program memory write in the cycle of a fill drops the fill
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lb_valid <= '0;
    end else if (lb_clear) begin
      lb_valid <= '0;
    end else if (fill_tag) begin
      lb_valid[fill_pc[3:0]] <= 1'b1;
    end
  end

  // loop stack update
  logic        stack_push;
  logic        stack_pop;
  logic        stack_count;
  logic [15:0] push_left;
  logic        stack_clk;

  assign stack_push = loop_push && !loop_exit;
  assign stack_pop = loop_exit && !loop_push;
  assign stack_count = loop_again && !loop_push;
  assign push_left = push_again ? loop_less : loop_count;

  crg_clock_gate u_stack_gate (
    .clk        (clk),
    .enable     (in_reset || stack_push || stack_pop || stack_count || start),
    .test_enable(scan_en),
    .gclk       (stack_clk)
  );

  always_ff @(posedge stack_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      loop_valid <= '0;
      for (int level = 0; level < LOOP_DEPTH; level++) begin
        loop_start[level] <= '0;
        loop_end[level] <= '0;
        loop_left[level] <= '0;
      end
    end else if (start) begin
      loop_valid <= '0;
    end else if (stack_push) begin
      loop_valid <= {loop_valid[LOOP_DEPTH-2:0], 1'b1};
      loop_start[0] <= top_start;
      loop_end[0] <= top_end;
      loop_left[0] <= push_left;
      for (int level = 1; level < LOOP_DEPTH; level++) begin
        loop_start[level] <= loop_start[level - 1];
        loop_end[level] <= loop_end[level - 1];
        loop_left[level] <= loop_left[level - 1];
      end
    end else if (stack_pop) begin
      loop_valid <= {1'b0, loop_valid[LOOP_DEPTH-1:1]};
      for (int level = 0; level < LOOP_DEPTH - 1; level++) begin
        loop_start[level] <= loop_start[level + 1];
        loop_end[level] <= loop_end[level + 1];
        loop_left[level] <= loop_left[level + 1];
      end
    end else begin
      loop_left[0] <= loop_left[0] - 16'd1;
    end
  end

  // issue tracking and move fields, D to S
  logic issue_clk;

  crg_clock_gate u_issue_gate (
    .clk        (clk),
    .enable     (in_reset || (!freeze && running)),
    .test_enable(scan_en),
    .gclk       (issue_clk)
  );

  always_ff @(posedge issue_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      issued <= '0;
      mov_d <= '0;
      mov_m1 <= '0;
      mov_m2 <= '0;
      mov_t <= '0;
    end else begin
      issued <= {issued[6:0], f3_valid};
      mov_d <= cw_f3[CW_MOV_LSB +: 8];
      mov_m1 <= mov_d;
      mov_m2 <= mov_m1;
      mov_t <= mov_m2;
    end
  end

  // move executor at T
  logic        x_copy_clk;
  logic        y_copy_clk;
  logic [15:0] x_copy;
  logic [15:0] y_copy;
  logic [15:0] x_latest;
  logic [15:0] y_latest;

  crg_clock_gate u_x_copy_gate (
    .clk        (clk),
    .enable     (!freeze && xv_m2),
    .test_enable(scan_en),
    .gclk       (x_copy_clk)
  );

  crg_clock_gate u_y_copy_gate (
    .clk        (clk),
    .enable     (!freeze && yv_m2),
    .test_enable(scan_en),
    .gclk       (y_copy_clk)
  );

  always_ff @(posedge x_copy_clk) begin
    x_copy <= xd_m2[15:0];
  end

  always_ff @(posedge y_copy_clk) begin
    y_copy <= yd_m2[15:0];
  end

  assign x_latest = xv_m2 ? xd_m2[15:0] : x_copy;
  assign y_latest = yv_m2 ? yd_m2[15:0] : y_copy;

  // a move to CTRL does nothing
  assign mv_wr = !freeze && ((mov_t[7:6] == MOV_X) || (mov_t[7:6] == MOV_Y)) && (mov_t[5:0] != CR_CTRL);
  assign mv_addr = mov_t[5:0];
  assign mv_data = (mov_t[7:6] == MOV_X) ? x_latest : y_latest;

  // run state, halt and abort
  logic pipe_busy;
  logic drained;

  assign pipe_busy = f2_valid || f3_valid || (|issued[6:0]);
  assign drained = !fetching && !pipe_busy && (!issued[7] || !freeze);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      running <= 1'b0;
      fetching <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      fetching <= 1'b1;
    end else begin
      if (halt_now || abort) begin
        fetching <= 1'b0;
      end
      if (running && drained) begin
        running <= 1'b0;
      end
    end
  end

  // freeze
  logic wait_cond;
  logic wait_next;

  assign slip_any = slip_req_xmem0 || slip_req_xmem1 || slip_req_ymem0 || slip_req_ymem1 ||
                    slip_req_pmem || slip_req_sin || slip_req_host;
  assign wait_cond = cond_true[wait_code];
  assign wait_next = !abort && (wait_start || (wait_pending && !wait_cond));

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      freeze <= 1'b0;
      wait_pending <= 1'b0;
      wait_code <= '0;
      slip_host_xmem0 <= 1'b0;
      slip_host_xmem1 <= 1'b0;
      slip_host_ymem0 <= 1'b0;
      slip_host_ymem1 <= 1'b0;
      zero0 <= 1'b0;
      neg0 <= 1'b0;
      zero1 <= 1'b0;
      neg1 <= 1'b0;
    end else begin
      freeze <= slip_any || wait_next;
      wait_pending <= wait_next;
      if (wait_start) begin
        wait_code <= seq_code;
      end
      slip_host_xmem0 <= slip_req_xmem0;
      slip_host_xmem1 <= slip_req_xmem1;
      slip_host_ymem0 <= slip_req_ymem0;
      slip_host_ymem1 <= slip_req_ymem1;
      if (!freeze) begin
        zero0 <= a0_zero_dp0;
        neg0 <= a0_neg_dp0;
        zero1 <= a0_zero_dp1;
        neg1 <= a0_neg_dp1;
      end
    end
  end

  // cycle counter
  logic cycles_clk;

  crg_clock_gate u_cycles_gate (
    .clk        (clk),
    .enable     (in_reset || running || start),
    .test_enable(scan_en),
    .gclk       (cycles_clk)
  );

  always_ff @(posedge cycles_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cycles <= '0;
    end else if (start) begin
      cycles <= '0;
    end else begin
      cycles <= cycles + 32'd1;
    end
  end

  // configuration registers
  logic start_pc_clk;

  crg_clock_gate u_start_pc_gate (
    .clk        (clk),
    .enable     (in_reset || (cr_wr && (cr_addr == CR_START_PC))),
    .test_enable(scan_en),
    .gclk       (start_pc_clk)
  );

  always_ff @(posedge start_pc_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      start_pc <= '0;
    end else begin
      start_pc <= cr_wdata[7:0];
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      hflag <= 1'b0;
    end else if (cr_wr && (cr_addr == CR_HFLAG)) begin
      hflag <= cr_wdata[0];
    end
  end

  for (genvar n = 0; n < 4; n++) begin : g_count
    logic        count_clk;
    logic [15:0] count_q;

    crg_clock_gate u_gate (
      .clk        (clk),
      .enable     (in_reset || (cr_wr && (cr_addr == CR_CNT0 + 6'(n)))),
      .test_enable(scan_en),
      .gclk       (count_clk)
    );

    always_ff @(posedge count_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        count_q <= '0;
      end else begin
        count_q <= cr_wdata[15:0];
      end
    end

    assign count_reg[n] = count_q;
  end

  // address of the latest word decoded in F3
  logic [7:0] decoded_pc;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      decoded_pc <= '0;
    end else if (f3_active) begin
      decoded_pc <= f3_pc;
    end
  end

  // register reads
  logic [31:0] status;

  assign status = {16'd0, decoded_pc, 3'd0, ring_over, out_empty, tb_idle, fend, running};
  assign run_start = start;

  always_comb begin
    case (cr_addr)
      CR_CTRL:         cr_rdata_seq = status;
      CR_START_PC:     cr_rdata_seq = {24'd0, start_pc};
      CR_STATUS:       cr_rdata_seq = status;
      CR_HFLAG:        cr_rdata_seq = {31'd0, hflag};
      CR_CYCLES:       cr_rdata_seq = cycles;
      CR_CNT0:         cr_rdata_seq = {16'd0, count_reg[0]};
      CR_CNT0 + 6'd1:  cr_rdata_seq = {16'd0, count_reg[1]};
      CR_CNT0 + 6'd2:  cr_rdata_seq = {16'd0, count_reg[2]};
      CR_CNT0 + 6'd3:  cr_rdata_seq = {16'd0, count_reg[3]};
      default:         cr_rdata_seq = 32'd0;
    endcase
  end

endmodule
