`timescale 1ns/1ps

module meizhou_dsp_deep_tb;

  localparam int SCRIPT_DEPTH = 32768;
  localparam int STREAM_DEPTH = 4096;
  localparam int VALUE_DEPTH = 4096;
  localparam int VALUE_KEYS = 17;
  localparam int HOST_LIMIT = 300;
  localparam real HCLK_PERIOD_NS = 20.0;
  localparam real DRIVE_DELAY_NS = 1.0;

  // minimum reset lengths of the interface specification
  localparam real CORE_RESET_MIN_NS = 80.0;
  localparam real HOST_RESET_MIN_NS = 40.0;

  localparam logic [31:0] CASE_MAGIC = 32'h4d5a4442;

  // case file operations
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_BLOCK = 8'h02;
  localparam logic [7:0] OP_CHECK = 8'h03;
  localparam logic [7:0] OP_CBLOCK = 8'h04;
  localparam logic [7:0] OP_RUN = 8'h05;
  localparam logic [7:0] OP_BEATS = 8'h06;
  localparam logic [7:0] OP_WORDS = 8'h07;
  localparam logic [7:0] OP_VALUES = 8'h08;
  localparam logic [7:0] OP_BREAK = 8'h09;
  localparam logic [7:0] OP_LABEL = 8'h0a;
  localparam logic [7:0] OP_START = 8'h0b;
  localparam logic [7:0] OP_WAIT = 8'h0c;
  localparam logic [7:0] OP_HOLD = 8'h0d;

  // value keys
  localparam int KEY_CYCLES = 1;
  localparam int KEY_REFERENCE = 2;
  localparam int KEY_BUSY = 3;
  localparam int KEY_FREE = 4;
  localparam int KEY_REWRITE = 5;
  localparam int KEY_STREAM = 6;
  localparam int KEY_REGION = 7;
  localparam int KEY_MOVES = 8;
  localparam int KEY_STORES = 9;
  localparam int KEY_RING = 10;
  localparam int KEY_OVERRUN = 11;
  localparam int KEY_PAGE = 12;
  localparam int KEY_HELD = 13;
  localparam int KEY_ABORT = 14;
  localparam int KEY_REGION_RESET = 15;
  localparam int KEY_PMEM = 16;

  // registers
  localparam logic [10:0] REG_CTRL = 11'h600;
  localparam logic [10:0] REG_START_PC = 11'h601;
  localparam logic [10:0] REG_STATUS = 11'h602;
  localparam logic [10:0] REG_HFLAG = 11'h603;
  localparam logic [10:0] REG_CYCLES = 11'h604;
  localparam logic [10:0] REG_STEPS = 11'h605;
  localparam logic [10:0] REG_DST_FIRST = 11'h606;
  localparam logic [10:0] REG_DST_LAST = 11'h607;
  localparam logic [10:0] REG_VINIT = 11'h60a;
  localparam logic [10:0] REG_SIN_STAT = 11'h630;
  localparam logic [10:0] REG_SOUT_STAT = 11'h631;
  localparam logic [10:0] REG_SIN_FEND = 11'h632;
  localparam logic [10:0] HOST_PAGE = 11'h7ff;

  localparam int HOST_DONE = 0;
  localparam int HOST_TIMEOUT = 1;
  localparam int HOST_RESET = 2;

  // ports
  logic hclk = 1'b0;
  logic hrst_n = 1'b1;
  logic host_req = 1'b0;
  logic host_we = 1'b0;
  logic [10:0] host_addr = '0;
  logic [31:0] host_wdata = '0;
  wire host_ack;
  wire [31:0] host_rdata;
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic s_axis_tvalid = 1'b0;
  wire s_axis_tready;
  logic s_axis_tlast = 1'b0;
  logic [31:0] s_axis_tdata = '0;
  wire m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  wire m_axis_tlast;
  wire [31:0] m_axis_tdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  meizhou_dsp dut (
    .hclk(hclk),
    .hrst_n(hrst_n),
    .host_req(host_req),
    .host_we(host_we),
    .host_addr(host_addr),
    .host_wdata(host_wdata),
    .host_ack(host_ack),
    .host_rdata(host_rdata),
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tdata(s_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tdata(m_axis_tdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run state
  string test_name = "";
  string case_dir = "tests/cases/deep/bench";
  string step_label = "";
  int errors = 0;
  int report_limit = 40;
  int checks = 0;
  int unsigned seed = 1;
  real clk_period_ns = 7.407;
  real hclk_phase_ns = 2.9;
  realtime hclk_rise_ns = -1.0;
  real watchdog_ns = 3.0e6;
  bit ready_for_checks = 1'b0;
  longint clk_count = 0;

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] next;
    next = state;
    next = next ^ (next << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (errors <= report_limit)
      $display("MISMATCH %0.3f ns [%s%s%s] %s", $realtime, test_name, step_label == "" ? "" : ": ",
               step_label, message);
  endfunction

  function automatic void expect_equal(input string what, input logic [31:0] seen,
                                       input logic [31:0] expected, input logic [31:0] mask);
    checks++;
    if ((seen & mask) !== (expected & mask))
      fail($sformatf("%s: expected %08h, seen %08h (mask %08h)", what, expected & mask, seen & mask, mask));
  endfunction

  function automatic void expect_true(input string what, input bit condition);
    checks++;
    if (!condition)
      fail(what);
  endfunction

  // clocks
  initial begin
    real period;
    period = 7.407;
    if ($value$plusargs("period_ns=%f", period))
      clk_period_ns = period;
    forever begin
      #(clk_period_ns / 2.0);
      clk = 1'b1;
      #(clk_period_ns / 2.0);
      clk = 1'b0;
    end
  end

  initial begin
    int unsigned given;
    if ($value$plusargs("seed=%d", given))
      seed = given;
    hclk_phase_ns = 1.3 + (seed % 17) * 1.05;
    source_rng = source_rng ^ (seed * 32'h9e3779b9);
    sink_rng = sink_rng ^ (seed * 32'h85ebca6b);
    #(hclk_phase_ns);
    forever begin
      hclk_rise_ns = $realtime;
      hclk = 1'b1;
      #(HCLK_PERIOD_NS / 2.0);
      hclk = 1'b0;
      #(HCLK_PERIOD_NS / 2.0);
    end
  end

  always @(posedge clk)
    clk_count <= clk_count + 1;

  // host port driver
  task automatic host_align();
    if ($realtime != hclk_rise_ns + DRIVE_DELAY_NS) begin
      @(posedge hclk);
      #(DRIVE_DELAY_NS);
    end
  endtask

  task automatic host_next_edge();
    @(posedge hclk);
    #(DRIVE_DELAY_NS);
  endtask

  bit program_running = 1'b0;
  realtime host_req_ns = 0.0;
  real host_latency_ns = 0.0;
  int host_hold_edges = 0;

  task automatic host_transfer(input bit write, input logic [10:0] address, input logic [31:0] data,
                               input int limit, output logic [31:0] read_data, output int status);
    int waited;
    status = HOST_TIMEOUT;
    read_data = '0;
    host_align();
    waited = 0;
    while ((host_ack !== 1'b0 || hrst_n !== 1'b1) && waited < limit) begin
      host_next_edge();
      waited++;
    end
    if (host_ack !== 1'b0 || hrst_n !== 1'b1) begin
      fail($sformatf("host port not idle before the access to %03h", address));
      return;
    end
    if (write && address == REG_CTRL && data[0])
      program_running = 1'b1;
    host_we = write;
    host_addr = address;
    host_wdata = data;
    host_req = 1'b1;
    host_req_ns = $realtime;
    waited = 0;
    while (status == HOST_TIMEOUT && waited < limit) begin
      host_next_edge();
      waited++;
      if (hrst_n !== 1'b1) begin
        status = HOST_RESET;
      end else if (host_ack === 1'b1) begin
        status = HOST_DONE;
        read_data = host_rdata;
        host_latency_ns = $realtime - host_req_ns;
        if (!write && address == REG_STATUS && read_data[0] === 1'b0)
          program_running = 1'b0;
      end
    end

    // the host may keep host_req high after the acknowledge, and the block must wait for it
    if (status == HOST_DONE)
      repeat (host_hold_edges) begin
        host_next_edge();
        checks++;
        if (host_ack !== 1'b1 || (!write && host_rdata !== read_data))
          fail($sformatf("host_ack %b, host_rdata %08h while host_req is held after the acknowledge of %03h (read %08h)",
                         host_ack, host_rdata, address, read_data));
      end
    host_req = 1'b0;
    host_next_edge();
    waited = 0;
    while (host_ack !== 1'b0 && waited < limit) begin
      if (status == HOST_DONE && !write && hrst_n === 1'b1) begin
        checks++;
        if (host_rdata !== read_data)
          fail($sformatf("host_rdata %08h changed to %08h while host_ack is high after the read of %03h", read_data,
                         host_rdata, address));
      end
      host_next_edge();
      waited++;
    end
    if (host_ack !== 1'b0)
      fail($sformatf("host_ack stays high after host_req fell (address %03h)", address));
  endtask

  task automatic host_write(input logic [10:0] address, input logic [31:0] data);
    logic [31:0] unused;
    int status;
    host_transfer(1'b1, address, data, HOST_LIMIT, unused, status);
    if (status != HOST_DONE)
      fail($sformatf("host write of %03h got no acknowledge", address));
  endtask

  task automatic host_read(input logic [10:0] address, output logic [31:0] data);
    int status;
    host_transfer(1'b0, address, 32'h0, HOST_LIMIT, data, status);
    if (status != HOST_DONE)
      fail($sformatf("host read of %03h got no acknowledge", address));
  endtask

  task automatic host_check(input logic [10:0] address, input logic [31:0] expected,
                            input logic [31:0] mask, input string what);
    logic [31:0] seen;
    host_read(address, seen);
    expect_equal($sformatf("%s (host %03h)", what, address), seen, expected, mask);
  endtask

  task automatic wait_halted(input longint limit_cycles, output logic [31:0] status_word);
    longint started;
    started = clk_count;
    host_read(REG_STATUS, status_word);
    while (status_word[0] === 1'b1 && clk_count - started < limit_cycles)
      host_read(REG_STATUS, status_word);
    if (status_word[0] !== 1'b0)
      fail($sformatf("program still running after %0d cycles (STATUS %08h)", limit_cycles, status_word));
  endtask

  // stream source
  logic [31:0] source_data [STREAM_DEPTH];
  logic source_last [STREAM_DEPTH];
  int source_count = 0;
  int source_next = 0;
  int source_sent = 0;
  int source_period = 8;
  bit source_jitter = 1'b0;
  bit source_on = 1'b0;
  int source_credits = 0;
  int source_timer = 0;
  int steady_from = 1 << 30;
  int steady_low_cycles = 0;
  int steady_cycles = 0;
  logic [31:0] source_rng = 32'h1f123bb5;

  // A case may give one period of beats for a longer stream. The period then repeats, with tlast on
  // the stream's last beat alone.
  int source_cycle = 0;

  always @(posedge clk) begin
    bit accepted;
    accepted = s_axis_tvalid && s_axis_tready === 1'b1;
    if (accepted)
      source_sent++;
    if (source_on && source_sent >= steady_from && source_sent < source_count) begin
      steady_cycles++;
      if (s_axis_tready !== 1'b1)
        steady_low_cycles++;
    end else if (source_on && steady_from >= source_count && source_sent < source_count) begin
      if (s_axis_tready !== 1'b1)
        steady_low_cycles++;
    end
    if (source_on) begin
      if (source_timer == 0) begin
        source_credits++;
        if (source_jitter) begin
          source_rng = xorshift(source_rng);
          source_timer = 1 + source_rng % (2 * source_period - 1);
        end else begin
          source_timer = source_period;
        end
      end
      source_timer--;
    end
    #(DRIVE_DELAY_NS);
    if (!s_axis_tvalid || accepted) begin
      if (source_on && source_credits > 0 && source_next < source_count) begin
        s_axis_tvalid = 1'b1;
        s_axis_tdata = source_cycle > 0 ? source_data[source_next % source_cycle] : source_data[source_next];
        s_axis_tlast = source_cycle > 0 ? source_next == source_count - 1 : source_last[source_next];
        source_next++;
        source_credits--;
      end else begin
        s_axis_tvalid = 1'b0;
        s_axis_tdata = '0;
        s_axis_tlast = 1'b0;
      end
    end
  end

  // stream sink and output scoreboard
  localparam int SINK_READY = 0;
  localparam int SINK_RANDOM = 1;
  localparam int SINK_BURSTS = 2;
  localparam int SINK_HOLD = 3;
  localparam int SINK_LATE = 4;
  localparam int SINK_PERIODIC = 5;

  logic [31:0] sink_data [STREAM_DEPTH];
  logic sink_last [STREAM_DEPTH];
  logic [31:0] sink_seen [STREAM_DEPTH];
  int sink_count = 0;
  int sink_received = 0;
  int sink_pattern = SINK_READY;
  bit sink_compare = 1'b1;
  int sink_phase = 0;
  int sink_hold_cycles = 0;
  int sink_period = 1000;
  logic [31:0] sink_rng = 32'h7a3c9e01;
  logic held_valid = 1'b0;
  logic [31:0] held_data = '0;
  logic held_last = 1'b0;

  always @(posedge clk) begin
    if (ready_for_checks && rst_n === 1'b1) begin
      if (held_valid) begin
        checks++;
        if (m_axis_tvalid !== 1'b1 || m_axis_tdata !== held_data || m_axis_tlast !== held_last)
          fail($sformatf("m_axis changed while stalled: held %08h last %b, now valid %b data %08h last %b",
                         held_data, held_last, m_axis_tvalid, m_axis_tdata, m_axis_tlast));
      end
      held_valid = m_axis_tvalid === 1'b1 && !m_axis_tready;
      held_data = m_axis_tdata;
      held_last = m_axis_tlast;
      if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
        if (sink_received < STREAM_DEPTH)
          sink_seen[sink_received] = m_axis_tdata;
        if (sink_compare) begin
          if (sink_received < sink_count) begin
            checks++;
            if (m_axis_tdata !== sink_data[sink_received] || m_axis_tlast !== sink_last[sink_received])
              fail($sformatf("output word %0d: expected %08h last %b, seen %08h last %b", sink_received,
                             sink_data[sink_received], sink_last[sink_received], m_axis_tdata, m_axis_tlast));
          end else begin
            fail($sformatf("unexpected output word %0d: %08h last %b", sink_received, m_axis_tdata,
                           m_axis_tlast));
          end
        end
        sink_received++;
      end
    end else begin
      held_valid = 1'b0;
    end
    #(DRIVE_DELAY_NS);
    sink_phase++;
    case (sink_pattern)
      SINK_READY: m_axis_tready = 1'b1;
      SINK_RANDOM: begin
        sink_rng = xorshift(sink_rng);
        m_axis_tready = sink_rng[7:0] > 8'd90;
      end
      SINK_BURSTS: m_axis_tready = (sink_phase % 11) < 3;
      SINK_LATE: begin
        sink_rng = xorshift(sink_rng);
        m_axis_tready = sink_phase > sink_hold_cycles && sink_rng[7:0] > 8'd90;
      end
      SINK_PERIODIC: m_axis_tready = sink_phase % sink_period == 0;
      default: m_axis_tready = 1'b0;
    endcase
  end

  // port monitors
  logic last_ack = 1'b0;
  logic last_req = 1'b0;
  realtime core_reset_since = 0.0;

  always @(negedge rst_n)
    core_reset_since = $realtime;

  always @(posedge hclk) begin
    if (ready_for_checks) begin
      if (hrst_n === 1'b1 && host_ack === 1'b1 && last_ack === 1'b0 && last_req === 1'b0)
        fail("host_ack rose without host_req");
      if (hrst_n === 1'b1 && rst_n === 1'b1 && host_ack === 1'b0 && last_ack === 1'b1 && last_req === 1'b1
          && host_req === 1'b1 && $realtime - core_reset_since > 10 * HCLK_PERIOD_NS)
        fail("host_ack fell while host_req was high");
      if (rst_n === 1'b0 && $realtime - core_reset_since > 3 * HCLK_PERIOD_NS && host_ack !== 1'b0)
        fail("host_ack high while the core is in reset");
      if ($isunknown(host_ack))
        fail("host_ack unknown");
    end
    if (hrst_n === 1'b0 && host_ack !== 1'b0)
      fail("host_ack high while hrst_n is low");
    last_ack = host_ack;
    last_req = host_req;
  end

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      if (s_axis_tready !== 1'b0)
        fail("s_axis_tready high while rst_n is low");
      if (m_axis_tvalid !== 1'b0)
        fail("m_axis_tvalid high while rst_n is low");
    end
    if (ready_for_checks && ($isunknown(s_axis_tready) || $isunknown(m_axis_tvalid)
                             || (m_axis_tvalid === 1'b1 && $isunknown(m_axis_tlast))))
      fail($sformatf("stream handshake unknown: s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b",
                     s_axis_tready, m_axis_tvalid, m_axis_tlast));
  end

  always @(negedge rst_n) begin
    #0.2;
    if (rst_n === 1'b0) begin
      checks++;
      if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0)
        fail($sformatf("streams not gated as rst_n falls: s_axis_tready %b m_axis_tvalid %b",
                       s_axis_tready, m_axis_tvalid));
    end
  end

  always @(negedge hrst_n) begin
    #0.2;
    if (hrst_n === 1'b0) begin
      checks++;
      if (host_ack !== 1'b0)
        fail("host_ack not gated as hrst_n falls");
    end
  end

  // register access bound at the port
  // A request raised as soon as host_ack falls waits until the previous acknowledge has left the
  // synchronizer, so its count starts at the fifth hclk edge after host_req was sampled low.
  localparam int BOUND_CLK_RUNNING = 10;
  localparam int BOUND_CLK_HALTED = 5;
  localparam int BOUND_HCLK_EDGES = 3;
  localparam int BOUND_QUIET_EDGES = 5;

  bit bound_open = 1'b0;
  bit bound_valid = 1'b0;
  logic bound_req_sampled = 1'b0;
  logic [10:0] bound_address = '0;
  int bound_limit = 0;
  int bound_delay = 0;
  int bound_clk_edges = 0;
  int bound_late = 0;
  int bound_quiet = 0;
  int bound_checked = 0;
  int bound_spaced = 0;
  int bound_latest = 0;

  always @(posedge clk)
    if (bound_open && bound_delay == 0)
      bound_clk_edges++;

  always @(negedge rst_n or negedge hrst_n) begin
    bound_valid = 1'b0;
    bound_quiet = 0;
  end

  always @(negedge rst_n)
    program_running = 1'b0;

  always @(posedge hclk) begin
    logic req_now;
    req_now = host_req;
    if (bound_open && bound_delay > 0)
      bound_delay--;
    else if (bound_open && bound_clk_edges >= bound_limit)
      bound_late++;
    if (!bound_open && req_now === 1'b1 && bound_req_sampled !== 1'b1) begin
      bound_open = 1'b1;
      bound_address = host_addr;
      bound_clk_edges = 0;
      bound_late = 0;
      bound_limit = program_running ? BOUND_CLK_RUNNING : BOUND_CLK_HALTED;
      bound_delay = bound_quiet < BOUND_QUIET_EDGES ? BOUND_QUIET_EDGES - bound_quiet : 0;
      bound_valid = host_addr[10:6] == 5'b11000;
      if (bound_valid && bound_delay == 0)
        bound_spaced++;
    end
    bound_req_sampled = req_now;

    // host_ack after this edge
    #0.5;
    if (bound_open && bound_valid && (host_ack === 1'b1 || bound_late > BOUND_HCLK_EDGES)) begin
      checks++;
      bound_checked++;
      if (bound_late > bound_latest)
        bound_latest = bound_late;
      if (bound_late > BOUND_HCLK_EDGES)
        fail($sformatf("register access %03h: host_ack low at hclk edge %0d after clk edge %0d", bound_address,
                       bound_late, bound_limit));
      bound_valid = 1'b0;
    end
    if (bound_open && (host_ack === 1'b1 || host_req !== 1'b1))
      bound_open = 1'b0;
    if (host_req === 1'b0 && host_ack === 1'b0 && rst_n === 1'b1 && hrst_n === 1'b1)
      bound_quiet++;
    else
      bound_quiet = 0;
  end

  // resets
  task automatic reset_host_side(input real length_ns);
    hrst_n = 1'b0;
    host_req = 1'b0;
    #(length_ns);
    hrst_n = 1'b1;
  endtask

  task automatic reset_core_side(input real length_ns);
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
  endtask

  task automatic reset_both(input real core_ns, input real host_ns);
    fork
      reset_core_side(core_ns);
      reset_host_side(host_ns);
    join
  endtask

  // both resets fall just after time zero, so that flops with an asynchronous reset see an edge
  task automatic power_on_reset(input real core_ns, input real host_ns);
    #0.5;
    rst_n = 1'b0;
    hrst_n = 1'b0;
    host_req = 1'b0;
    fork
      #(core_ns) rst_n = 1'b1;
      #(host_ns) hrst_n = 1'b1;
    join
    repeat (8) @(posedge hclk);
    ready_for_checks = 1'b1;
  endtask

  // case files
  logic [31:0] script [SCRIPT_DEPTH];
  int script_pointer = 0;
  int script_length = 0;
  bit script_ended = 1'b0;
  logic [31:0] values [VALUE_DEPTH];
  int value_start [VALUE_KEYS];
  int value_count [VALUE_KEYS];
  int values_used = 0;

  function automatic logic [31:0] value(input int key, input int index);
    if (index >= value_count[key]) begin
      fail($sformatf("case file has no value %0d of key %0d", index, key));
      return '0;
    end
    return values[value_start[key] + index];
  endfunction

  function automatic logic [31:0] next_word();
    logic [31:0] word;
    if (script_pointer >= script_length) begin
      fail("case file read past its end");
      return '0;
    end
    word = script[script_pointer];
    script_pointer++;
    return word;
  endfunction

  task automatic load_case(input string name);
    string path;
    path = {case_dir, "/", name, ".hex"};
    script[0] = '0;
    script[1] = '0;
    $readmemh(path, script);
    script_pointer = 2;
    script_ended = 1'b0;
    script_length = 0;
    for (int key = 0; key < VALUE_KEYS; key++) begin
      value_start[key] = 0;
      value_count[key] = 0;
    end
    values_used = 0;
    source_count = 0;
    sink_count = 0;
    if (script[0] !== CASE_MAGIC || script[1] === 'x || script[1] < 3 || script[1] > SCRIPT_DEPTH) begin
      fail($sformatf("case file %s missing or unreadable", path));
      finish_run();
    end
    script_length = script[1];
    if (script[script_length - 1] !== 32'h0) begin
      fail($sformatf("case file %s does not end with END", path));
      finish_run();
    end
  endtask

  task automatic play();
    logic [31:0] word;
    logic [31:0] address;
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] mask;
    logic [31:0] seen;
    logic [31:0] status_word;
    int count;
    int key;
    bit going;
    going = 1'b1;
    while (going) begin
      word = next_word();
      count = word[23:0];
      case (word[31:24])
        OP_END: begin
          going = 1'b0;
          script_ended = 1'b1;
        end
        OP_BREAK: going = 1'b0;
        OP_WRITE:
          for (int index = 0; index < count; index++) begin
            address = next_word();
            data = next_word();
            host_write(address[10:0], data);
          end
        OP_BLOCK: begin
          address = next_word();
          for (int index = 0; index < count; index++) begin
            data = next_word();
            host_write(address[10:0] + index[10:0], data);
          end
        end
        OP_CHECK:
          for (int index = 0; index < count; index++) begin
            address = next_word();
            expected = next_word();
            mask = next_word();
            host_check(address[10:0], expected, mask, "read back");
          end
        OP_CBLOCK: begin
          address = next_word();
          for (int index = 0; index < count; index++) begin
            expected = next_word();
            host_check(address[10:0] + index[10:0], expected, 32'hffffffff, "read back");
          end
        end
        OP_RUN: begin
          host_write(REG_CTRL, 32'h1);
          wait_halted(count, status_word);
        end
        OP_START: host_write(REG_CTRL, 32'h1);
        OP_WAIT: wait_halted(count, status_word);
        OP_HOLD: host_hold_edges = count;
        OP_BEATS:
          for (int index = 0; index < count; index++) begin
            data = next_word();
            source_last[source_count] = data[0];
            source_data[source_count] = next_word();
            source_count++;
          end
        OP_WORDS:
          for (int index = 0; index < count; index++) begin
            data = next_word();
            sink_last[sink_count] = data[0];
            sink_data[sink_count] = next_word();
            sink_count++;
          end
        OP_VALUES: begin
          key = word[23:16];
          count = word[15:0];
          value_start[key] = values_used;
          value_count[key] = count;
          for (int index = 0; index < count; index++) begin
            values[values_used] = next_word();
            values_used++;
          end
        end
        OP_LABEL: begin
          step_label = "";
          for (int index = 0; index < count; index++) begin
            data = next_word();
            for (int part = 3; part >= 0; part--)
              if (data[8 * part +: 8] != 8'h0)
                step_label = $sformatf("%s%c", step_label, data[8 * part +: 8]);
          end
        end
        default: begin
          fail($sformatf("unknown case file operation %08h at word %0d", word, script_pointer - 1));
          finish_run();
        end
      endcase
    end
  endtask

  task automatic finish_run();
    if (sink_count > 0 && sink_received != sink_count)
      fail($sformatf("%0d output words taken, %0d expected", sink_received, sink_count));
    $display("INFO %0d register accesses within the port bound (%0d spaced), latest at hclk edge %0d", bound_checked,
             bound_spaced, bound_latest);
    $display("SUMMARY test=%s checks=%0d errors=%0d beats=%0d/%0d words=%0d/%0d time=%0.1f us", test_name,
             checks, errors, source_sent, source_count, sink_received, sink_count, $realtime / 1000.0);
    if (errors == 0 && checks > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  task automatic start_program();
    host_write(REG_CTRL, 32'h1);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_sink(input int count, input longint limit_cycles);
    longint started;
    started = clk_count;
    while (sink_received < count && clk_count - started < limit_cycles)
      @(posedge clk);
    if (sink_received < count)
      fail($sformatf("%0d of %0d output words after %0d cycles", sink_received, count, limit_cycles));
  endtask

  task automatic check_reference_words();
    int first;
    int count;
    first = value(KEY_REFERENCE, 0);
    count = value(KEY_REFERENCE, 1);
    checks++;
    if (count == 0)
      fail("no noiseless segment in the case file");
    for (int index = 0; index < count; index++) begin
      checks++;
      if (first + index >= sink_received)
        fail($sformatf("output word %0d of the noiseless segment missing", first + index));
      else if (sink_seen[first + index] !== value(KEY_REFERENCE, 2 + index))
        fail($sformatf("output word %0d %08h differs from the source bits %08h", first + index,
                       sink_seen[first + index], value(KEY_REFERENCE, 2 + index)));
    end
  endtask

  task automatic stream_decode(input string phase, input int pattern, input bit with_host, input bit measure);
    logic [31:0] status_word;
    logic [31:0] first;
    logic [31:0] last;
    logic [31:0] steps;
    real step_cycles;
    step_label = phase;
    sink_pattern = pattern;
    sink_received = 0;
    source_next = 0;
    source_sent = 0;
    source_credits = 0;
    source_timer = 0;
    steady_cycles = 0;
    steady_low_cycles = 0;
    source_period = value(KEY_STREAM, 0);
    steady_from = value(KEY_STREAM, 1);
    sink_hold_cycles = value(KEY_STREAM, 2);
    if (sink_hold_cycles > 0)
      sink_pattern = SINK_LATE;
    sink_phase = 0;
    start_program();
    source_on = 1'b1;
    if (with_host)
      fork
        wait_sink(sink_count, 200000);
        host_traffic_free();
      join
    else
      wait_sink(sink_count, 200000);
    wait_halted(20000, status_word);
    source_on = 1'b0;
    expect_equal("beats accepted", source_sent, source_count, 32'hffffffff);
    expect_equal("output words", sink_received, sink_count, 32'hffffffff);
    if (steady_from < source_count) begin
      checks++;
      if (steady_cycles == 0)
        fail("no steady-state window on the input stream");
      if (steady_low_cycles != 0)
        fail($sformatf("s_axis_tready low in %0d of %0d steady-state cycles", steady_low_cycles,
                       steady_cycles));
    end else begin
      $display("INFO output held for %0d cycles, s_axis_tready low in %0d cycles", sink_hold_cycles,
               steady_low_cycles);
      expect_true("the held output stream stops the input stream",
                  sink_hold_cycles == 0 || steady_low_cycles > 0);
    end
    host_read(REG_DST_FIRST, first);
    host_read(REG_DST_LAST, last);
    host_read(REG_STEPS, steps);
    if (steps > 1) begin
      step_cycles = real'(last - first) / real'(steps - 1);
      $display("INFO %s: %0d steps, DST_FIRST %0d, DST_LAST %0d, %0.3f cycles a step", phase, steps, first,
               last, step_cycles);
      if (measure) begin
        $display("FIGURE step_cycles %0.3f", step_cycles);
        checks++;
        if (step_cycles > 8.0)
          fail($sformatf("step_cycles %0.3f above 8", step_cycles));
      end
    end else begin
      fail($sformatf("STEPS %0d after the decode", steps));
    end
  endtask

  // host traffic on the writer's bank
  // Bit 16 of a free word gives its page, and the page changes only where the next word needs the
  // other one. Every word is read once more at the end, so that a page 1 write that reached the
  // lower half shows.
  localparam int FREE_WORDS = 64;

  int host_traffic_count = 0;
  logic [31:0] free_pattern [FREE_WORDS];

  task automatic host_traffic_free();
    int total;
    int index;
    logic [31:0] seen;
    logic [31:0] pattern;
    logic [31:0] entry;
    logic [10:0] address;
    logic page;
    logic current;
    total = value_count[KEY_FREE];
    host_traffic_count = 0;
    current = 1'b0;
    for (index = 0; index < FREE_WORDS; index++)
      free_pattern[index] = 'x;
    while (sink_received < sink_count) begin
      index = host_traffic_count % total;
      entry = value(KEY_FREE, index);
      address = entry[10:0];
      page = entry[16];
      if (page !== current) begin
        host_write(HOST_PAGE, {31'h0, page});
        current = page;
      end
      pattern = {address, 4'h0, page, host_traffic_count[15:0]} ^ 32'h5a5a0000;
      host_write(address, pattern);
      host_read(address, seen);
      expect_equal($sformatf("page %0d word %03h", page, address), seen, pattern, 32'hffffffff);
      if (index < FREE_WORDS)
        free_pattern[index] = pattern;
      host_traffic_count++;
    end
    for (index = 0; index < total && index < host_traffic_count && index < FREE_WORDS; index++) begin
      entry = value(KEY_FREE, index);
      if (entry[16] !== current) begin
        host_write(HOST_PAGE, {31'h0, entry[16]});
        current = entry[16];
      end
      host_check(HOST_PAGE, {31'h0, current}, 32'hffffffff, "HPAGE during the host traffic");
      host_check(entry[10:0], free_pattern[index], 32'hffffffff, $sformatf("page %0d word after the traffic",
                                                                         entry[16]));
    end
    if (current !== 1'b0)
      host_write(HOST_PAGE, 32'h0);
    $display("INFO %0d host write and read pairs on the writer's bank", host_traffic_count);
  endtask

  // runs
  task automatic run_workload();
    load_case("workload");
    play();
    stream_decode("decode", SINK_BURSTS, 1'b0, 1'b1);
    check_reference_words();
    play();
    step_label = "filter";
    play();
  endtask

  task automatic run_directed();
    run_case(test_name);
  endtask

  task automatic run_case(input string name);
    load_case(name);
    while (!script_ended)
      play();
  endtask

  // further cases of a run
  // The sign-off takes twelve runs, so the cases of release 6.2's mends ride in the runs that test
  // the same unit. Each starts once the case before has been played to its end, from both resets
  // at the length of the power-on reset, since the output word count and the traceback keep their
  // state through a start.
  task automatic next_case();
    if (!script_ended)
      fail("case file not played to its end");
    reset_both(163.1, 167.4);
    repeat (8) @(posedge hclk);
  endtask

  task automatic reads_while_running(output int reads);
    logic [31:0] seen;
    logic [31:0] status_word;
    int pairs;
    pairs = value_count[KEY_BUSY] / 2;
    start_program();
    reads = 0;
    status_word = 32'h1;
    while (status_word[0] === 1'b1) begin
      for (int index = 0; index < pairs; index++) begin
        host_read(value(KEY_BUSY, 2 * index), seen);
        expect_equal($sformatf("busy bank word %03h", value(KEY_BUSY, 2 * index)), seen,
                     value(KEY_BUSY, 2 * index + 1), 32'hffffffff);
        reads++;
      end
      host_read(REG_STATUS, status_word);
    end
  endtask

  task automatic run_host_busy();
    logic [31:0] cycles;
    int reads;
    load_case("host_busy");
    play();
    reads_while_running(reads);
    host_read(REG_CYCLES, cycles);
    $display("INFO %0d busy-bank reads, CYCLES %0d, model %0d without slips", reads, cycles,
             value(KEY_CYCLES, 0));
    checks++;
    if (cycles <= value(KEY_CYCLES, 0) || cycles > value(KEY_CYCLES, 0) + reads)
      fail($sformatf("CYCLES %0d outside %0d+1 .. %0d+%0d (one slip at most per busy read)", cycles,
                     value(KEY_CYCLES, 0), value(KEY_CYCLES, 0), reads));
    play();

    // the case file checks CYCLES against the model, which a single slip would exceed
    step_label = "program reads while a loop replays";
    play();
    reads_while_running(reads);
    $display("INFO %0d program memory reads while the loop replayed", reads);
    expect_true("program memory reads during the replay", reads > 8);
    play();

    step_label = "register accesses while every word moves";
    play();
    registers_while_moving();
    play();
    play();
    host_resets_while_moving();
    play();
  endtask

  // register accesses while every word moves
  localparam int MOVE_ROUNDS = 24;
  localparam int MOVE_FREE_COUNT = 8;
  localparam logic [10:0] REG_CNT0 = 11'h60c;
  localparam logic [10:0] REG_CNT3 = 11'h60f;
  localparam logic [10:0] REG_XM2 = 11'h616;
  localparam logic [10:0] REG_XB2 = 11'h61a;
  localparam logic [10:0] REG_YM2 = 11'h626;
  localparam logic [10:0] REG_YB2 = 11'h62a;

  // HFLAG, CNT3, XM3, YB3, GEN, TB_CFG, BMU_CFG and CNT2, which the program leaves alone
  logic [10:0] move_free [MOVE_FREE_COUNT] = '{11'h603, 11'h60f, 11'h617, 11'h62b, 11'h609, 11'h60b, 11'h608, 11'h60e};
  logic [31:0] move_mask [MOVE_FREE_COUNT] = '{32'h1, 32'hffff, 32'h3ff, 32'h3ff, 32'h7f7f, 32'h7fff, 32'h1fffff,
                                               32'hffff};

  task automatic host_idle(input int edges);
    repeat (edges)
      host_next_edge();
  endtask

  function automatic bit moved_value(input logic [31:0] seen);
    for (int index = 3; index < value_count[KEY_MOVES]; index++)
      if (seen === value(KEY_MOVES, index))
        return 1'b1;
    return 1'b0;
  endfunction

  // Every access slips the program once, but for a write of XB2, which a move of XB2 within four
  // cycles completes instead.
  task automatic registers_while_moving();
    logic [31:0] seen;
    logic [31:0] data;
    logic [31:0] status_word;
    logic [31:0] cycles;
    logic [31:0] rng;
    longint started;
    longint remaining;
    int accesses;
    int merged;
    int index;
    bit spaced;
    rng = 32'h2545f491 ^ seed;
    start_program();
    started = clk_count;
    accesses = 0;
    merged = 0;
    for (int round = 0; round < MOVE_ROUNDS; round++) begin
      index = round % MOVE_FREE_COUNT;
      spaced = round % 2;
      rng = xorshift(rng);
      data = rng & move_mask[index];
      host_write(move_free[index], data);
      if (spaced)
        host_idle(BOUND_QUIET_EDGES);
      host_check(move_free[index], data, move_mask[index], "register written while every word moves");
      host_read(spaced ? REG_XM2 : REG_YM2, seen);
      checks++;
      if (!moved_value(seen))
        fail($sformatf("%s read %08h, no value of the move table", spaced ? "XM2" : "YM2", seen));
      if (spaced)
        host_idle(BOUND_QUIET_EDGES);
      host_write(REG_XB2, rng >> 16);
      host_check(spaced ? REG_XB2 : REG_YB2, value(KEY_MOVES, 2), 32'h3ff, "register that a move overwrites");
      host_check(REG_CNT0, value(KEY_MOVES, 1), 32'hffff, "loop count");
      accesses += 6;
      merged++;
    end
    host_read(REG_STATUS, status_word);
    accesses++;
    expect_true("program still running after the register accesses", status_word[0] === 1'b1);

    // no access until the program has ended, so every slip falls in the loop
    remaining = longint'(value(KEY_MOVES, 0)) + accesses + 40 - (clk_count - started);
    if (remaining > 0)
      wait_cycles(int'(remaining));
    host_read(REG_STATUS, status_word);
    expect_true("program halted after the moves", status_word[0] === 1'b0);
    host_read(REG_CYCLES, cycles);
    $display("INFO %0d register accesses while every word moved, CYCLES %0d, model %0d without slips", accesses,
             cycles, value(KEY_MOVES, 0));
    expect_equal("CYCLES with one slip for each register access", cycles,
                 value(KEY_MOVES, 0) + accesses - merged, 32'hffffffff);
  endtask

  // hrst_n while a register write waits behind the moves
  // The core side takes the request at the second clk edge after the hclk edge that samples it at
  // the earliest and makes the write six cycles later, in the slip, so not before 51.8 ns after
  // that edge. A host reset reaches it within three clk cycles, so a write whose hrst_n falls up to
  // 29.6 ns after that edge (48.6 ns after host_req rose) must be cancelled.
  localparam real RESET_CANCEL_NS = 48.6;

  task automatic host_resets_while_moving();
    logic [31:0] seen;
    logic [31:0] status_word;
    logic [31:0] cycles;
    logic [31:0] old_value;
    logic [31:0] new_value;
    real offset;
    int status;
    int accesses;
    int points;
    int taken;
    start_program();
    accesses = 0;
    points = 0;
    taken = 0;
    offset = 20.0;
    while (offset < 110.0) begin
      old_value = 32'h1000 + points;
      new_value = 32'h2000 + points;
      host_write(REG_CNT3, old_value);
      host_idle(BOUND_QUIET_EDGES);
      fork
        host_transfer(1'b1, REG_CNT3, new_value, HOST_LIMIT, seen, status);
        begin
          wait (host_req === 1'b1);
          #(offset);
          reset_host_side(HOST_RESET_MIN_NS);
        end
      join
      expect_true($sformatf("register write cut by hrst_n %0.1f ns after host_req reports the reset", offset),
                  status == HOST_RESET);
      host_align();
      host_read(REG_CNT3, seen);
      checks++;
      if (seen[15:0] === new_value[15:0] && offset <= RESET_CANCEL_NS)
        fail($sformatf("CNT3 written by a write whose hrst_n fell %0.1f ns after host_req, before it could be made",
                       offset));
      if (seen[15:0] === new_value[15:0])
        taken++;
      else if (seen[15:0] !== old_value[15:0])
        fail($sformatf("CNT3 %04h after a write cut by hrst_n at %0.1f ns: neither old %04h nor new %04h", seen[15:0],
                       offset, old_value[15:0], new_value[15:0]));
      accesses += 3;
      offset += 0.45 * clk_period_ns;
      points++;
    end
    host_read(REG_STATUS, status_word);
    accesses++;
    expect_true("program still running after the host resets", status_word[0] === 1'b1);
    $display("INFO %0d register writes cut by hrst_n, %0d took effect", points, taken);
    expect_true("register writes both cancelled and completed by hrst_n", taken > 0 && taken < points);
    while (status_word[0] === 1'b1 && accesses < 2000) begin
      host_read(REG_STATUS, status_word);
      accesses++;
    end
    expect_true("program halted after the host resets", status_word[0] === 1'b0);

    // a cancelled write may still leave its slip behind
    host_read(REG_CYCLES, cycles);
    checks++;
    if (cycles < value(KEY_CYCLES, 0) || cycles > value(KEY_CYCLES, 0) + accesses)
      fail($sformatf("CYCLES %0d outside %0d .. %0d+%0d", cycles, value(KEY_CYCLES, 0), value(KEY_CYCLES, 0),
                     accesses));
  endtask

  task automatic run_stream_host();
    load_case("stream_host");
    play();
    stream_decode("decode with host traffic", SINK_RANDOM, 1'b1, 1'b0);
    expect_true("host traffic during the decode", host_traffic_count > 4);
    play();
    play();
    region_full();
    play();
    source_count = 0;
    play();
    region_wide();
    play();
  endtask

  // region of 512 words filled past 256 while the program waits for HFLAG
  localparam int WIDE_LIMIT = 4000;

  task automatic region_wide();
    longint started;
    step_label = "region of 512 words";
    source_next = 0;
    source_sent = 0;
    source_credits = 0;
    source_timer = 0;
    source_period = 1;
    source_jitter = 1'b0;
    start_program();
    source_on = 1'b1;
    started = clk_count;
    while (source_sent < source_count && clk_count - started < WIDE_LIMIT)
      @(posedge clk);
    wait_cycles(40);
    source_on = 1'b0;
    expect_equal("beats taken into the region of 512 words", source_sent, source_count, 32'hffffffff);
    expect_true("s_axis_tready high with room left in the region", s_axis_tready === 1'b1);
  endtask

  // input region and FIFO full while the program reads the region bank
  bit ready_watch = 1'b0;
  bit ready_was_low = 1'b0;
  int ready_low_cycles = 0;
  int ready_rises = 0;

  always @(posedge clk)
    if (ready_watch) begin
      if (s_axis_tready !== 1'b1) begin
        ready_low_cycles++;
        ready_was_low = 1'b1;
      end else if (ready_was_low) begin
        ready_rises++;
        ready_was_low = 1'b0;
      end
    end

  task automatic region_full();
    logic [31:0] stat;
    logic [31:0] status_word;
    longint started;
    longint full_at;
    int full_count;
    int full_level;
    int limit;
    int beats;
    int sent_before;
    bit seen_full;
    bit ready_when_full;
    full_count = value(KEY_REGION, 0);
    full_level = value(KEY_REGION, 1);
    limit = value(KEY_REGION, 2);
    beats = source_count - source_next;
    sent_before = source_sent;

    // one beat a cycle into a closed region fills the FIFO before the start
    source_period = 1;
    source_jitter = 1'b0;
    source_credits = 0;
    source_timer = 0;
    source_on = 1'b1;
    wait_cycles(40);
    host_read(REG_SIN_STAT, stat);
    expect_equal("SIN_STAT with the region closed", stat, full_level << 28, 32'hf00001ff);
    expect_true("s_axis_tready low with the region closed and the FIFO full", s_axis_tready === 1'b0);

    ready_low_cycles = 0;
    ready_rises = 0;
    ready_was_low = s_axis_tready !== 1'b1;
    ready_watch = 1'b1;
    start_program();
    started = clk_count;
    seen_full = 1'b0;
    full_at = -1;
    ready_when_full = 1'b1;
    while (!seen_full && clk_count - started < limit) begin
      host_read(REG_SIN_STAT, stat);
      if (stat[8:0] == full_count && stat[31:28] == full_level) begin
        seen_full = 1'b1;
        full_at = clk_count - started;
        ready_when_full = s_axis_tready;
      end
    end
    expect_true($sformatf("region count %0d with %0d beats in the FIFO while the program ran", full_count,
                          full_level), seen_full);
    expect_true("s_axis_tready low with the region and the FIFO full", seen_full && ready_when_full === 1'b0);
    wait_halted(limit, status_word);
    $display("INFO region and FIFO full by cycle %0d, halted by cycle %0d", full_at, clk_count - started);
    $display("INFO s_axis_tready low in %0d cycles, rose %0d times", ready_low_cycles, ready_rises);

    wait_cycles(4);
    ready_watch = 1'b0;
    source_on = 1'b0;
    expect_equal("beats taken into the full region", source_sent - sent_before, beats, 32'hffffffff);
    expect_true("s_axis_tready rose again after the region and the FIFO were full", ready_rises > 0);
    expect_true("s_axis_tready high after the drain", s_axis_tready === 1'b1);
  endtask

  // decision ring occupancy through the register port
  // The occupancy is STEPS less 64 for each finished window. Every window pushes two words, so words
  // sent plus FIFO level in SOUT_STAT count two for each finished window while no window is between
  // its words. A sample counts only when that count is even and equal in the SOUT_STAT reads on both
  // sides of the STEPS read. It is exact once the decoder has stopped with the output held, and
  // otherwise shows one instant in about sixty cycles (seven steps) and nothing in between.
  localparam int RING_WINDOW_STEPS = 64;
  localparam int RING_WINDOW_WORDS = 2;
  localparam int OUTPUT_FIFO_DEPTH = 8;
  localparam int RING_STOP_CYCLES = 80;
  localparam int RING_FILL_LIMIT = 40000;

  logic [15:0] ring_sent_base = '0;
  int ring_limit = 0;
  int fill_peak = 0;
  int ring_samples = 0;

  function automatic int words_pushed(input logic [31:0] stat);
    logic [15:0] sent;
    sent = stat[31:16] - ring_sent_base;
    return int'(sent) + int'(stat[3:0]);
  endfunction

  task automatic ring_sample(inout logic [31:0] stat, output logic [31:0] steps, output bit valid,
                             output int occupancy, output int windows);
    logic [31:0] later;
    host_read(REG_STEPS, steps);
    host_read(REG_SOUT_STAT, later);
    valid = words_pushed(later) == words_pushed(stat) && words_pushed(later) % RING_WINDOW_WORDS == 0;
    windows = words_pushed(later) / RING_WINDOW_WORDS;
    occupancy = int'(steps[15:0]) - RING_WINDOW_STEPS * windows;
    stat = later;
  endtask

  task automatic ring_record(input int occupancy, input logic [31:0] steps, input int windows);
    ring_samples++;
    checks++;
    if (occupancy > fill_peak) begin
      fill_peak = occupancy;
      if (occupancy > ring_limit)
        fail($sformatf("decision ring occupancy %0d > %0d (STEPS %0d, %0d windows finished)", occupancy, ring_limit,
                       steps[15:0], windows));
    end
  endtask

  task automatic ring_fill();
    logic [31:0] stat;
    logic [31:0] steps;
    logic [31:0] last_steps;
    logic [31:0] old_steps;
    logic [31:0] region;
    logic [31:0] status_word;
    longint started;
    longint changed_at;
    longint spacing;
    int frame_steps;
    int occupancy;
    int windows;
    int stopped_occupancy;
    bit valid;
    bit armed;
    bit stopped;
    ring_limit = value(KEY_RING, 0);
    frame_steps = value(KEY_RING, 1);
    fill_peak = 0;
    ring_samples = 0;
    host_read(REG_STEPS, old_steps);
    host_read(REG_SOUT_STAT, stat);
    expect_equal("output FIFO level before the ring fills", stat, 32'h0, 32'hf);
    ring_sent_base = stat[31:16];

    // output held, beats offered as fast as they are taken
    sink_pattern = SINK_HOLD;
    sink_received = 0;
    source_next = 0;
    source_sent = 0;
    source_credits = 0;
    source_timer = 0;
    source_period = 1;
    source_jitter = 1'b0;
    start_program();
    source_on = 1'b1;
    started = clk_count;

    // STEPS keeps the previous frame's count until the program's VINIT, so sampling starts at its
    // first change
    armed = 1'b0;
    stopped = 1'b0;
    last_steps = old_steps;
    changed_at = clk_count;
    while (!stopped && clk_count - started < RING_FILL_LIMIT) begin
      ring_sample(stat, steps, valid, occupancy, windows);
      if (steps != last_steps) begin
        armed = 1'b1;
        last_steps = steps;
        changed_at = clk_count;
      end
      if (armed && valid)
        ring_record(occupancy, steps, windows);
      stopped = armed && stat[3:0] == OUTPUT_FIFO_DEPTH && clk_count - changed_at >= RING_STOP_CYCLES;
    end
    expect_true("decoder stopped while the output was held", stopped);

    // stopped on INRDY with input waiting, so the ring holds it
    host_read(REG_SIN_STAT, region);
    expect_true($sformatf("unread input while the decoder is stopped (SIN_STAT %08h)", region), region[8:0] != 0);
    ring_sample(stat, steps, valid, occupancy, windows);
    expect_true("no change in STEPS or SOUT_STAT while the decoder is stopped",
                valid && steps == last_steps && stat[3:0] == OUTPUT_FIFO_DEPTH);
    ring_record(occupancy, steps, windows);
    stopped_occupancy = occupancy;
    $display("INFO decoder stopped after cycle %0d at STEPS %0d, %0d windows finished, ring occupancy %0d (model %0d)",
             changed_at - started, steps[15:0], windows, occupancy, value(KEY_RING, 2));
    checks++;
    if (stopped_occupancy != int'(value(KEY_RING, 2)))
      fail($sformatf("decoder stopped with %0d steps in the ring, model %0d", stopped_occupancy, value(KEY_RING, 2)));

    // output released, sampled until the last step is stored
    sink_pattern = SINK_RANDOM;
    while (int'(steps[15:0]) < frame_steps && clk_count - started < RING_FILL_LIMIT) begin
      ring_sample(stat, steps, valid, occupancy, windows);
      if (valid && int'(steps[15:0]) < frame_steps)
        ring_record(occupancy, steps, windows);
    end
    spacing = (clk_count - started) / (ring_samples + 1);
    wait_sink(sink_count, RING_FILL_LIMIT);
    wait_halted(RING_FILL_LIMIT, status_word);
    expect_true($sformatf("OVERRUN clear after a frame whose ring held at most %0d steps (STATUS %08h)", ring_limit,
                          status_word), status_word[4] === 1'b0);
    source_on = 1'b0;
    expect_equal("beats accepted", source_sent, source_count, 32'hffffffff);
    expect_equal("output words", sink_received, sink_count, 32'hffffffff);
    $display("INFO %0d ring occupancy samples, one in %0d cycles, highest %0d", ring_samples, spacing, fill_peak);
    check_reference_words();
  endtask

  // long burst under back-pressure
  // Beats come as fast as they are taken and m_axis_tready is high one cycle in a thousand, so the
  // decoder stops on INRDY for most of the burst. The occupancy samples are exact while it is stopped,
  // and the input region fills to its length less one at the same time.
  localparam int BURST_LIMIT = 60000;

  int burst_peak = 0;

  task automatic ring_watch();
    logic [31:0] stat;
    logic [31:0] steps;
    logic [31:0] old_steps;
    logic [31:0] region;
    logic [31:0] status_word;
    longint started;
    int occupancy;
    int windows;
    int region_limit;
    int region_peak;
    bit valid;
    bit armed;
    ring_limit = value(KEY_RING, 0);
    region_limit = value(KEY_REGION, 0);
    fill_peak = 0;
    ring_samples = 0;
    region_peak = 0;
    host_read(REG_STEPS, old_steps);
    host_read(REG_SOUT_STAT, stat);
    expect_equal("output FIFO level before the long burst", stat, 32'h0, 32'hf);
    ring_sent_base = stat[31:16];
    sink_pattern = SINK_PERIODIC;
    sink_period = value(KEY_STREAM, 3);
    sink_phase = 0;
    sink_received = 0;
    source_next = 0;
    source_sent = 0;
    source_credits = 0;
    source_timer = 0;
    source_period = value(KEY_STREAM, 0);
    source_jitter = 1'b0;
    start_program();
    source_on = 1'b1;
    started = clk_count;

    // STEPS keeps the previous frame's count until the program's VINIT
    armed = 1'b0;
    while (sink_received < sink_count && clk_count - started < BURST_LIMIT) begin
      ring_sample(stat, steps, valid, occupancy, windows);
      armed = armed || steps != old_steps;
      if (armed && valid)
        ring_record(occupancy, steps, windows);
      host_read(REG_SIN_STAT, region);
      checks++;
      if (int'(region[8:0]) > region_peak)
        region_peak = int'(region[8:0]);
      if (int'(region[8:0]) > region_limit)
        fail($sformatf("input region count %0d above %0d (SIN_STAT %08h)", region[8:0], region_limit, region));
    end
    wait_sink(sink_count, BURST_LIMIT);
    wait_halted(BURST_LIMIT, status_word);
    source_on = 1'b0;
    burst_peak = fill_peak;
    $display("INFO %0d ring occupancy samples, highest %0d (model %0d), input region highest %0d", ring_samples,
             fill_peak, value(KEY_RING, 2), region_peak);
    expect_equal("highest ring occupancy of the long burst", fill_peak, value(KEY_RING, 2), 32'hffffffff);
    expect_equal("highest input region count of the long burst", region_peak, region_limit, 32'hffffffff);
    expect_true($sformatf("OVERRUN clear after the long burst (STATUS %08h)", status_word), status_word[4] === 1'b0);
    expect_equal("beats accepted", source_sent, source_count, 32'hffffffff);
    expect_equal("output words", sink_received, sink_count, 32'hffffffff);
    sink_pattern = SINK_READY;
  endtask

  task automatic run_metric_bound();
    load_case("metric_bound");
    play();
    stream_decode("bound", SINK_RANDOM, 1'b0, 1'b0);
    check_reference_words();
    play();
    source_count = 0;
    sink_count = 0;
    play();
    ring_watch();
    check_reference_words();
    play();
    $display("FIGURE ring_peak %0d", burst_peak);
    while (!script_ended) begin
      source_count = 0;
      sink_count = 0;
      play();
      ring_fill();
      play();
    end

    // The frames above end with OVERRUN clear. With +ring_overrun the run goes on to overrun the
    // ring on purpose, and the same plusarg turns off the traceback's assertion against overruns.
    if ($test$plusargs("ring_overrun"))
      run_ring_overrun();
  endtask

  // decision ring overrun
  // The program stores without waiting INRDY and waits for HFLAG at each point that the case file
  // checks. STEPS tells the bench that it has arrived, and its later reads of STATUS are in a later
  // cycle than the last store.
  localparam int OVERRUN_LIMIT = 8000;
  localparam int OVERRUN_HELD_POINTS = 3;

  task automatic wait_steps(input logic [31:0] target, input longint limit_cycles);
    logic [31:0] steps;
    longint started;
    started = clk_count;
    host_read(REG_STEPS, steps);
    while (steps[15:0] !== target[15:0] && clk_count - started < limit_cycles)
      host_read(REG_STEPS, steps);
    expect_equal("STEPS where the program waits for HFLAG", steps, target, 32'hffff);
  endtask

  task automatic run_ring_overrun();
    // core reset for a clean start
    step_label = "core reset before the overrun";
    reset_core_side(CORE_RESET_MIN_NS);
    repeat (8) @(posedge hclk);

    load_case("ring_overrun");
    play();
    sink_pattern = SINK_HOLD;
    sink_received = 0;
    start_program();

    // ring full and overrun with the output held
    for (int point = 0; point < OVERRUN_HELD_POINTS; point++) begin
      wait_steps(value(KEY_OVERRUN, point), OVERRUN_LIMIT);
      play();
    end

    // output released, then VINIT, ABORT and a second run
    sink_pattern = SINK_READY;
    wait_sink(sink_count, OVERRUN_LIMIT);
    for (int point = OVERRUN_HELD_POINTS; point < value_count[KEY_OVERRUN]; point++) begin
      wait_steps(value(KEY_OVERRUN, point), OVERRUN_LIMIT);
      play();
    end
  endtask

  // program memory reads while every fetch of a loop reads the SRAM
  task automatic run_pmem_slip();
    logic [31:0] seen;
    logic [31:0] status_word;
    load_case("pmem_slip");
    play();
    step_label = "program memory read while every fetch reads the SRAM";
    start_program();
    wait_cycles(100);
    for (int read = 0; read < 4; read++) begin
      host_read(value(KEY_PMEM, 0), seen);
      expect_equal("program word read while the loop runs", seen, value(KEY_PMEM, 1), 32'hffffffff);
      host_read(REG_STATUS, status_word);
      expect_true("program still running after the program memory read", status_word[0] === 1'b1);
    end
    wait_halted(value(KEY_PMEM, 2) + 2000, status_word);
    play();
  endtask

  task automatic run_loop_rewrite();
    logic [31:0] before_low;
    logic [31:0] before_high;
    logic [31:0] after_high;
    logic [31:0] status_word;
    logic [31:0] trace;
    logic [31:0] previous;
    int iterations;
    int old_step;
    int new_step;
    int first_fetch;
    int body;
    int switch_at;
    int step;
    logic [10:0] trace_base;
    logic [10:0] target;
    load_case("loop_rewrite");
    play();
    iterations = value(KEY_REWRITE, 0);
    old_step = int'(value(KEY_REWRITE, 1));
    new_step = int'(value(KEY_REWRITE, 2));
    trace_base = value(KEY_REWRITE, 3);
    target = value(KEY_REWRITE, 4);
    first_fetch = value(KEY_REWRITE, 7);
    body = value(KEY_REWRITE, 8);
    start_program();

    // low half alone must change nothing
    wait_cycles(body * iterations / 8);
    host_read(REG_CYCLES, before_low);
    host_write(target, value(KEY_REWRITE, 5));
    wait_cycles(body * iterations / 8);
    host_read(REG_CYCLES, before_high);
    host_write(target + 11'd1, value(KEY_REWRITE, 6));
    host_read(REG_CYCLES, after_high);
    wait_halted(body * iterations * 4 + 2000, status_word);
    $display("INFO low half written after cycle %0d, high half between cycles %0d and %0d", before_low,
             before_high, after_high);

    // trace of the accumulator, one word an iteration
    switch_at = -1;
    previous = 32'h0;
    for (int index = 0; index < iterations; index++) begin
      host_read(trace_base + index[10:0], trace);
      step = int'($signed(trace[15:0])) - int'($signed(previous[15:0]));
      checks++;
      if (step == old_step) begin
        if (switch_at >= 0)
          fail($sformatf("iteration %0d ran the old word after the new one ran in iteration %0d", index,
                         switch_at));
      end else if (step == new_step) begin
        if (switch_at < 0)
          switch_at = index;
      end else begin
        fail($sformatf("iteration %0d changed the accumulator by %0d, neither the old word (%0d) nor the new (%0d)",
                       index, step, old_step, new_step));
      end
      previous = trace;
    end
    $display("INFO the rewritten word first ran in iteration %0d of %0d", switch_at, iterations);
    checks++;
    if (switch_at < 0) begin
      fail("the rewritten word never ran: the loop buffer kept the old word");
    end else begin
      if (first_fetch + body * switch_at + 2 <= int'(before_high))
        fail($sformatf("iteration %0d (fetch at cycle %0d) ran the new word before its high half was written (cycle %0d)",
                       switch_at, first_fetch + body * switch_at, before_high));
      if (first_fetch + body * (switch_at - 1) > int'(after_high) + 2)
        fail($sformatf("iteration %0d (fetch at cycle %0d) still ran the old word after the write completed (cycle %0d)",
                       switch_at - 1, first_fetch + body * (switch_at - 1), after_high));
    end
    play();
  endtask

  // core reset in mid-traffic
  task automatic run_reset_core();
    logic [31:0] seen;
    logic [31:0] status_word;
    int status;
    bit acked;
    load_case("reset_core");
    play();
    step_label = "traffic before the reset";
    sink_pattern = SINK_HOLD;
    sink_compare = 1'b0;
    source_period = 8;
    source_jitter = 1'b1;
    source_on = 1'b1;
    start_program();
    wait_cycles(60);
    expect_true("m_axis_tvalid high with the flush word waiting", m_axis_tvalid === 1'b1);
    expect_true("s_axis_tready high before the reset", s_axis_tready === 1'b1);
    host_read(REG_STATUS, status_word);
    expect_true("program running before the reset", status_word[0] === 1'b1);

    step_label = "read of a busy bank dropped by rst_n";
    acked = 1'b0;
    fork
      begin
        host_align();
        host_we = 1'b0;
        host_addr = value(KEY_BUSY, 0);
        host_req = 1'b1;
        host_req_ns = $realtime;
        repeat (40) begin
          host_next_edge();
          if (host_ack === 1'b1 && !acked) begin
            acked = 1'b1;
            $display("INFO host_ack seen at %0.1f ns, host_req rose at %0.1f ns", $realtime, host_req_ns);
          end
        end
        while (rst_n !== 1'b1)
          host_next_edge();
        repeat (40) begin
          host_next_edge();
          if (host_ack === 1'b1 && !acked) begin
            acked = 1'b1;
            $display("INFO host_ack seen at %0.1f ns, host_req rose at %0.1f ns", $realtime, host_req_ns);
          end
        end
        host_req = 1'b0;
      end
      begin
        wait (host_req === 1'b1);
        #(6.0 * clk_period_ns);
        source_on = 1'b0;
        $display("INFO rst_n falls at %0.1f ns for %0.1f ns", $realtime, 2.0 * CORE_RESET_MIN_NS);
        reset_core_side(2.0 * CORE_RESET_MIN_NS);
      end
    join
    expect_true("host_ack stayed low for the read dropped by rst_n", !acked);
    host_next_edge();
    host_next_edge();
    expect_true("host_ack low once host_req fell", host_ack === 1'b0);
    host_check(value(KEY_BUSY, 0), value(KEY_BUSY, 1), 32'hffffffff, "busy word after the dropped read");
    host_read(REG_STATUS, status_word);
    expect_true("halted after rst_n", status_word[0] === 1'b0);
    expect_true("s_axis_tready back after rst_n", s_axis_tready === 1'b1);
    expect_true("no output word after rst_n", m_axis_tvalid === 1'b0);

    step_label = "access in the first cycle after rst_n";
    host_write(REG_START_PC, 32'h33);
    host_write(REG_HFLAG, 32'h1);
    @(posedge clk);
    #(0.3 * clk_period_ns);
    reset_core_side(CORE_RESET_MIN_NS + 0.37 * clk_period_ns);
    host_next_edge();
    host_transfer(1'b0, value(KEY_FREE, 0), 32'h0, HOST_LIMIT, seen, status);
    expect_true("read in the first hclk cycle after rst_n completes", status == HOST_DONE);
    expect_equal("word read in the first cycle after rst_n", seen, value(KEY_FREE, 1), 32'hffffffff);
    host_check(REG_START_PC, 32'h0, 32'hff, "START_PC after rst_n");
    host_check(REG_HFLAG, 32'h0, 32'h1, "HFLAG after rst_n");
    host_check(REG_VINIT, 32'h1000, 32'hffff, "VINIT after rst_n");
    @(posedge clk);
    #(0.6 * clk_period_ns);
    reset_core_side(CORE_RESET_MIN_NS);
    host_next_edge();
    host_transfer(1'b1, value(KEY_FREE, 0), 32'hc0ffee11, HOST_LIMIT, seen, status);
    expect_true("write in the first hclk cycle after rst_n completes", status == HOST_DONE);
    host_check(value(KEY_FREE, 0), 32'hc0ffee11, 32'hffffffff, "word written in the first cycle after rst_n");
    page_through_core_reset();
    sink_pattern = SINK_READY;
    sink_compare = 1'b1;
    sink_received = 0;
    step_label = "program after rst_n";
    play();
    wait_sink(sink_count, 2000);
    store_cuts();
  endtask

  // host page against rst_n alone
  // The page is host state, so the first access after rst_n still reaches the upper half, and so does
  // a write raised while the core is in reset, once the reset has reached the host side.
  localparam real PAGE_RESET_NS = 4.0 * CORE_RESET_MIN_NS;
  localparam real PAGE_REQUEST_NS = 6.0 * HCLK_PERIOD_NS;

  task automatic page_through_core_reset();
    logic [31:0] seen;
    logic [10:0] address;
    int status;
    address = value(KEY_PAGE, 0);
    step_label = "page kept through rst_n";
    host_write(HOST_PAGE, 32'h1);
    host_check(address, value(KEY_PAGE, 2), 32'hffffffff, "upper word on page 1");
    reset_core_side(CORE_RESET_MIN_NS);
    host_next_edge();
    host_transfer(1'b0, address, 32'h0, HOST_LIMIT, seen, status);
    expect_true("read in the first hclk cycle after rst_n completes", status == HOST_DONE);
    expect_equal("word read on page 1 in the first cycle after rst_n", seen, value(KEY_PAGE, 2), 32'hffffffff);
    host_check(HOST_PAGE, 32'h1, 32'hffffffff, "HPAGE after rst_n");

    step_label = "page 1 write raised during rst_n";
    fork
      reset_core_side(PAGE_RESET_NS);
      begin
        #(PAGE_REQUEST_NS);
        host_transfer(1'b1, address, 32'h7a6e0001, HOST_LIMIT, seen, status);
      end
    join
    expect_true("write raised during rst_n completes after the reset", status == HOST_DONE);
    host_check(address, 32'h7a6e0001, 32'hffffffff, "upper word written during rst_n");
    host_write(HOST_PAGE, 32'h0);
    host_check(HOST_PAGE, 32'h0, 32'hffffffff, "HPAGE written back to 0");
    host_check(address, value(KEY_PAGE, 1), 32'hffffffff, "lower word after the page 1 accesses");

    // host_ack falls with the core reset even while host_req stays high, and the block then waits
    // for host_req to fall
    step_label = "acknowledge held across rst_n";
    host_align();
    host_we = 1'b0;
    host_addr = address;
    host_req = 1'b1;
    while (host_ack !== 1'b1 && hrst_n === 1'b1)
      host_next_edge();
    fork
      reset_core_side(PAGE_RESET_NS);
      begin
        #(PAGE_RESET_NS / 2.0);
        checks++;
        if (host_ack !== 1'b0)
          fail("host_ack high in the middle of rst_n while host_req is held");
      end
    join
    repeat (BOUND_QUIET_EDGES)
      host_next_edge();
    expect_true("host_ack stays low after rst_n until host_req falls", host_ack === 1'b0);
    host_req = 1'b0;
    host_next_edge();
    host_check(REG_STATUS, 32'h0, 32'h1, "halted after rst_n with host_req held");
  endtask

  // stores in flight when rst_n falls
  // Outside test mode the SRAM enable falls at the second flop after rst_n, so the stores sampled at
  // the two clk edges after rst_n falls are made. In test mode it follows rst_n, and no store after
  // the fall is made.
  localparam int STORE_CUT_CYCLE = 20;
  localparam int STORE_WORDS = 48;
  localparam int STORE_EDGES_KEPT = 2;
  localparam logic [10:0] STORE_REGION = 11'h340;

  task automatic store_run(input int cycle);
    longint started;
    play();
    start_program();
    wait_cycles(40);

    // one beat ends the program's WAIT INRDY
    source_data[0] = 32'h0bea7000;
    source_last[0] = 1'b0;
    source_count = 1;
    source_next = 0;
    source_sent = 0;
    source_credits = 0;
    source_timer = 0;
    source_period = 1;
    source_jitter = 1'b0;
    source_on = 1'b1;
    started = clk_count;
    do begin
      @(posedge clk);
      #0.1;
    end while (source_sent == 0 && clk_count - started < 100);
    source_on = 1'b0;
    expect_true("beat taken for the store program", source_sent == 1);
    repeat (cycle)
      @(posedge clk);
    #(0.3 * clk_period_ns);
    rst_n = 1'b0;
  endtask

  task automatic count_stores(output int stores);
    logic [31:0] seen;
    bit cut;
    stores = 0;
    cut = 1'b0;
    for (int index = 0; index < STORE_WORDS; index++) begin
      host_read(STORE_REGION + index[10:0], seen);
      checks++;
      if (!cut && seen === value(KEY_STORES, index))
        stores++;
      else if (seen === value(KEY_STORES, STORE_WORDS + index))
        cut = 1'b1;
      else
        fail($sformatf("store word %03h: %08h after %0d stores, neither the store %08h nor the old word %08h",
                       STORE_REGION + index[10:0], seen, stores, value(KEY_STORES, index),
                       value(KEY_STORES, STORE_WORDS + index)));
    end
  endtask

  // random shift with the clocks running
  task automatic scan_shift(input int cycles);
    logic [31:0] rng;
    rng = 32'h6b43a9b5 ^ seed;
    repeat (cycles) begin
      @(negedge clk);
      rng = xorshift(rng);
      scan_en = rng[0] | rng[1];
      scan_in = rng[15:8];
    end
    @(negedge clk);
    scan_en = 1'b0;
    scan_in = '0;
  endtask

  task automatic store_cuts();
    int normal [2];
    int tested;
    step_label = "store program";
    play();
    for (int run = 0; run < 2; run++) begin
      store_run(STORE_CUT_CYCLE + run);
      #(CORE_RESET_MIN_NS);
      rst_n = 1'b1;
      count_stores(normal[run]);
    end

    // test_mode changes only while both resets are low
    rst_n = 1'b0;
    hrst_n = 1'b0;
    #(CORE_RESET_MIN_NS / 2.0);
    test_mode = 1'b1;
    #(CORE_RESET_MIN_NS / 2.0);
    rst_n = 1'b1;
    hrst_n = 1'b1;
    store_run(STORE_CUT_CYCLE);
    #(CORE_RESET_MIN_NS);
    scan_shift(64);
    #(CORE_RESET_MIN_NS);
    hrst_n = 1'b0;
    #(HOST_RESET_MIN_NS);
    test_mode = 1'b0;
    #(CORE_RESET_MIN_NS / 2.0);
    rst_n = 1'b1;
    hrst_n = 1'b1;
    count_stores(tested);

    step_label = "stores cut by rst_n";
    $display("INFO stores left by rst_n %0d and %0d cycles after the beat: %0d and %0d, in test_mode %0d",
             STORE_CUT_CYCLE, STORE_CUT_CYCLE + 1, normal[0], normal[1], tested);
    expect_true("rst_n fell inside the store run", tested > 0 && normal[1] < value(KEY_STORES, 2 * STORE_WORDS));
    expect_equal("stores left by rst_n one cycle later", normal[1], normal[0] + 1, 32'hffffffff);
    expect_equal("stores left by rst_n outside test_mode", normal[0], tested + STORE_EDGES_KEPT, 32'hffffffff);
    play();
  endtask

  // host reset in mid-write
  // host page against hrst_n alone
  task automatic page_through_host_reset();
    logic [31:0] seen;
    logic [10:0] address;
    int status;
    address = value(KEY_PAGE, 0);
    step_label = "page cleared by hrst_n";
    host_write(HOST_PAGE, 32'h1);
    host_check(address, value(KEY_PAGE, 2), 32'hffffffff, "upper word on page 1");
    reset_host_side(HOST_RESET_MIN_NS);
    host_align();
    host_transfer(1'b0, address, 32'h0, HOST_LIMIT, seen, status);
    expect_true("read in the first hclk cycle after hrst_n completes", status == HOST_DONE);
    expect_equal("word read on page 0 in the first cycle after hrst_n", seen, value(KEY_PAGE, 1), 32'hffffffff);
    host_check(HOST_PAGE, 32'h0, 32'hffffffff, "HPAGE after hrst_n");
  endtask

  task automatic run_reset_host();
    int attempt;
    logic [31:0] seen;
    logic [31:0] status_word;
    int status;
    real grant_ns;
    real latency_ns;
    load_case("reset_host");
    play();
    start_program();
    host_write(REG_START_PC, 32'h3c);
    wait_cycles(30);

    step_label = "write to a busy bank cancelled by hrst_n";
    fork
      begin
        host_transfer(1'b1, value(KEY_BUSY, 0), ~value(KEY_BUSY, 1), HOST_LIMIT, seen, status);
        expect_true("write cut by hrst_n reports the reset", status == HOST_RESET);
      end
      begin
        wait (host_req === 1'b1);
        #(6.0 * clk_period_ns);
        reset_host_side(HOST_RESET_MIN_NS);
      end
    join
    host_align();
    host_transfer(1'b0, REG_START_PC, 32'h0, HOST_LIMIT, seen, status);
    expect_true("read in the first hclk cycle after hrst_n completes", status == HOST_DONE);
    expect_equal("START_PC kept through hrst_n", seen, 32'h3c, 32'hff);
    host_read(REG_STATUS, status_word);
    expect_true("program still running through hrst_n", status_word[0] === 1'b1);
    host_check(value(KEY_BUSY, 0), value(KEY_BUSY, 1), 32'hffffffff, "busy word after the cancelled write");

    page_through_host_reset();

    // the reset falls one hclk cycle before the acknowledge would be seen, so the core has granted the
    // write, which completes with page 1 though hrst_n clears the page
    step_label = "granted page 1 write completes through hrst_n";
    host_write(value(KEY_FREE, 0), 32'h0dd0beef);
    host_write(HOST_PAGE, 32'h1);
    host_write(value(KEY_FREE, 0), 32'h0dd0bee1);
    latency_ns = host_latency_ns;
    // the latency moves by one hclk cycle with the clock phase, so a reset that came after the
    // acknowledge is repeated one hclk cycle earlier
    status = HOST_DONE;
    attempt = 0;
    while (status != HOST_RESET && attempt < 3) begin
      if (attempt > 0)
        host_write(HOST_PAGE, 32'h1);
      grant_ns = latency_ns - DRIVE_DELAY_NS - 15.0 - 20.0 * attempt;
      $display("INFO a write of the free bank is acknowledged %0.1f ns after host_req, hrst_n falls at %0.1f ns",
               latency_ns, grant_ns);
      fork
        begin
          host_transfer(1'b1, value(KEY_FREE, 0), 32'h600dcaf0 + attempt, HOST_LIMIT, seen, status);
        end
        begin
          wait (host_req === 1'b1);
          #(grant_ns);
          reset_host_side(HOST_RESET_MIN_NS + 7.3);
        end
      join
      host_align();
      attempt++;
    end
    expect_true("granted write cut by hrst_n reports the reset", status == HOST_RESET);
    attempt--;

    // the acknowledge of the cut write may still be on its way back, and must not answer this read
    host_transfer(1'b0, REG_START_PC, 32'h0, HOST_LIMIT, seen, status);
    expect_true("read in the first hclk cycle after the granted write's hrst_n completes", status == HOST_DONE);
    expect_equal("START_PC read first after the granted write's hrst_n", seen, 32'h3c, 32'hffffffff);
    host_transfer(1'b1, REG_HFLAG, 32'h1, HOST_LIMIT, seen, status);
    expect_true("write after hrst_n completes", status == HOST_DONE);
    host_check(REG_HFLAG, 32'h1, 32'h1, "HFLAG written in the first cycle after hrst_n");
    host_check(HOST_PAGE, 32'h0, 32'hffffffff, "HPAGE after hrst_n");
    host_check(value(KEY_FREE, 0), 32'h0dd0beef, 32'hffffffff, "lower word after the granted page 1 write");
    host_write(HOST_PAGE, 32'h1);
    host_check(value(KEY_FREE, 0), 32'h600dcaf0 + attempt, 32'hffffffff, "granted page 1 write after hrst_n");
    host_write(HOST_PAGE, 32'h0);

    step_label = "program after hrst_n";
    wait_halted(200000, status_word);
    wait_sink(sink_count, 2000);
    play();
  endtask

  // resets at their minimum length over a transfer
  task automatic run_reset_min();
    logic [31:0] seen;
    logic [31:0] word_value;
    logic [31:0] new_value;
    logic [31:0] marker;
    realtime began;
    realtime ended;
    real span;
    real offset;
    int status;
    real grant_ns;
    int points;
    int completed;
    int dropped;
    bit write;
    bit core_hit;
    bit host_hit;
    bit acked;
    bit recovered;
    logic page;
    logic target;
    logic [31:0] page_value [2];
    realtime reset_ns;
    string kind;
    logic [10:0] word_address;
    load_case("reset_min");
    play();
    word_address = value(KEY_FREE, 0);
    word_value = value(KEY_FREE, 1);
    page_value[0] = value(KEY_PAGE, 1);
    page_value[1] = value(KEY_PAGE, 2);

    host_align();
    began = $realtime;
    host_read(word_address, seen);
    ended = $realtime;
    span = ended - began;
    expect_equal("reference read", seen, word_value, 32'hffffffff);
    $display("INFO a host read takes %0.1f ns", span);

    completed = 0;
    dropped = 0;
    points = 0;
    for (int mode = 0; mode < 3; mode++) begin
      core_hit = mode != 1;
      host_hit = mode != 0;
      step_label = mode == 0 ? "rst_n alone" : mode == 1 ? "hrst_n alone" : "both resets";
      offset = -100.0;
      while (offset < span + HCLK_PERIOD_NS) begin
        write = points % 2;
        page = points / 2 % 2;
        word_value = page_value[page];
        marker = 32'h40 + points % 128;
        new_value = word_value ^ (32'h01010101 << (points % 8));
        host_write(REG_START_PC, marker);
        host_write(HOST_PAGE, {31'h0, page});
        host_align();
        fork
          begin
            repeat (6)
              host_next_edge();
            host_transfer(write, word_address, new_value, 80, seen, status);
          end
          begin
            #(6.0 * HCLK_PERIOD_NS + offset);
            reset_ns = $realtime;
            if (core_hit && host_hit)
              reset_both(CORE_RESET_MIN_NS, CORE_RESET_MIN_NS);
            else if (core_hit)
              reset_core_side(CORE_RESET_MIN_NS);
            else
              reset_host_side(HOST_RESET_MIN_NS);
          end
        join

        // a request raised after hrst_n fell is taken on page 0
        target = host_hit && reset_ns < host_req_ns ? 1'b0 : page;
        word_value = page_value[target];
        if (status == HOST_DONE) begin
          completed++;
          if (!write)
            expect_equal($sformatf("read completed across a reset at %0.1f ns", offset), seen, word_value,
                         32'hffffffff);
        end else begin
          dropped++;
        end
        acked = status == HOST_DONE;
        kind = write ? "write" : "read";
        if (core_hit && !host_hit) begin
          checks++;
          if (acked && offset >= 0.0 && host_latency_ns > offset + 2.0 * HCLK_PERIOD_NS + DRIVE_DELAY_NS)
            fail($sformatf("%s acknowledged %0.1f ns after host_req, though rst_n fell %0.1f ns after host_req",
                           kind, host_latency_ns, offset));
          if (!acked && offset <= -3.0 * HCLK_PERIOD_NS)
            fail($sformatf("%s raised %0.1f ns after rst_n fell was not completed after the reset", kind,
                           -offset));
        end

        // the first access reads the page, which rst_n alone keeps and hrst_n clears
        host_align();
        host_transfer(1'b0, HOST_PAGE, 32'h0, HOST_LIMIT, seen, status);
        expect_true($sformatf("first access after a reset at %0.1f ns completes", offset), status == HOST_DONE);
        recovered = status != HOST_DONE;
        if (recovered) begin
          $display("INFO host port stuck after a reset %0.1f ns after host_req rose (%s, %s), recovered with hrst_n",
                   offset, kind, acked ? "acknowledged" : "not acknowledged");
          reset_host_side(HOST_RESET_MIN_NS);
          host_align();
          host_transfer(1'b0, HOST_PAGE, 32'h0, HOST_LIMIT, seen, status);
        end
        expect_equal($sformatf("HPAGE after a reset at %0.1f ns", offset), seen,
                     host_hit || recovered ? 32'h0 : {31'h0, page}, 32'hffffffff);
        host_write(HOST_PAGE, {31'h0, target});
        host_read(word_address, seen);
        checks++;
        if (write && acked && seen !== new_value)
          fail($sformatf("acknowledged write before a reset at %0.1f ns lost: %08h, written %08h", offset, seen,
                         new_value));
        else if (seen !== word_value && !(write && seen === new_value))
          fail($sformatf("word after a reset at %0.1f ns: %08h, neither old %08h nor written %08h", offset,
                         seen, word_value, new_value));
        page_value[target] = seen;
        host_write(HOST_PAGE, {31'h0, ~target});
        host_check(word_address, page_value[~target], 32'hffffffff,
                   $sformatf("word on page %0d after a reset at %0.1f ns", ~target, offset));
        host_read(REG_START_PC, seen);
        expect_equal($sformatf("START_PC after a reset at %0.1f ns", offset), seen,
                     core_hit ? 32'h0 : marker, 32'hff);
        offset += clk_period_ns * 0.45;
        points++;
      end
    end
    host_write(HOST_PAGE, 32'h0);
    word_value = page_value[0];
    $display("INFO %0d reset points: %0d transfers completed, %0d dropped", points, completed, dropped);

    // test_mode changes only while both resets are low
    step_label = "short program in test_mode";
    rst_n = 1'b0;
    hrst_n = 1'b0;
    #(CORE_RESET_MIN_NS / 2.0);
    test_mode = 1'b1;
    #(CORE_RESET_MIN_NS / 2.0);
    rst_n = 1'b1;
    hrst_n = 1'b1;
    host_check(word_address, word_value, 32'hffffffff, "word after the reset in test_mode");
    host_check(REG_START_PC, 32'h0, 32'hff, "START_PC after the reset in test_mode");

    // with the synchronizers bypassed the core side sees hrst_n while its request is still high
    step_label = "granted write cut by hrst_n in test_mode";
    new_value = word_value ^ 32'h00ff00ff;
    host_write(word_address, new_value);
    grant_ns = host_latency_ns - DRIVE_DELAY_NS - 25.0;
    new_value = word_value ^ 32'hff00ff00;
    fork
      host_transfer(1'b1, word_address, new_value, HOST_LIMIT, seen, status);
      begin
        wait (host_req === 1'b1);
        #(grant_ns);
        reset_host_side(HOST_RESET_MIN_NS);
      end
    join
    expect_true("granted write cut by hrst_n in test_mode reports the reset", status == HOST_RESET);
    host_align();
    host_check(word_address, new_value, 32'hffffffff, "granted write after hrst_n in test_mode");
    word_value = new_value;
    play();
    rst_n = 1'b0;
    hrst_n = 1'b0;
    #(CORE_RESET_MIN_NS / 2.0);
    test_mode = 1'b0;
    #(CORE_RESET_MIN_NS / 2.0);
    rst_n = 1'b1;
    hrst_n = 1'b1;
    host_check(word_address, word_value, 32'hffffffff, "word after test_mode");
  endtask

  // output held from the start of a long decode
  // Windows 0 to 3 fill the held output FIFO and window 4 cannot start, so INRDY stops the decoder
  // once the ring is full. STEPS must then stay at the model's count with input still waiting.
  localparam int HELD_LIMIT = 40000;
  localparam int HELD_QUIET_CYCLES = 400;

  task automatic run_output_held();
    logic [31:0] steps;
    logic [31:0] last_steps;
    logic [31:0] stat;
    logic [31:0] region;
    logic [31:0] status_word;
    longint started;
    longint changed_at;
    int held_steps;
    bit stopped;
    load_case("output_held");
    play();
    held_steps = value(KEY_HELD, 0);

    step_label = "output held";
    sink_pattern = SINK_HOLD;
    sink_received = 0;
    source_next = 0;
    source_sent = 0;
    source_credits = 0;
    source_timer = 0;
    source_period = value(KEY_STREAM, 0);
    source_jitter = 1'b0;
    start_program();
    source_on = 1'b1;
    started = clk_count;
    last_steps = '0;
    changed_at = clk_count;
    stopped = 1'b0;
    while (!stopped && clk_count - started < HELD_LIMIT) begin
      host_read(REG_STEPS, steps);
      host_read(REG_SOUT_STAT, stat);
      if (steps != last_steps) begin
        last_steps = steps;
        changed_at = clk_count;
      end
      stopped = steps != 0 && stat[3:0] == OUTPUT_FIFO_DEPTH && clk_count - changed_at >= HELD_QUIET_CYCLES;
    end
    expect_true("decoder stopped while the output was held", stopped);
    host_read(REG_SIN_STAT, region);
    host_read(REG_STATUS, status_word);
    host_read(REG_STEPS, steps);
    host_read(REG_SOUT_STAT, stat);
    $display("INFO decoder stopped by cycle %0d at STEPS %0d (model %0d), ring occupancy %0d, SOUT_STAT %08h, SIN_STAT %08h",
             changed_at - started, steps[15:0], held_steps, int'(steps[15:0]) - RING_WINDOW_STEPS * OUTPUT_FIFO_DEPTH /
             RING_WINDOW_WORDS, stat, region);
    expect_equal("STEPS with the output held", steps, held_steps, 32'hffff);
    expect_equal("SOUT_STAT with the output held", stat, OUTPUT_FIFO_DEPTH, 32'hffff000f);
    expect_true("m_axis_tvalid high with the output held", m_axis_tvalid === 1'b1);
    expect_equal("words taken with the output held", sink_received, 0, 32'hffffffff);
    expect_true($sformatf("unread input while the decoder is stopped (SIN_STAT %08h)", region), region[8:0] != 0);
    expect_true("program running while the decoder is stopped", status_word[0] === 1'b1);

    step_label = "output released";
    sink_pattern = SINK_READY;
    wait_sink(sink_count, HELD_LIMIT);
    wait_halted(HELD_LIMIT, status_word);
    wait_cycles(40);
    source_on = 1'b0;
    expect_true($sformatf("OVERRUN clear after the held output (STATUS %08h)", status_word), status_word[4] === 1'b0);
    expect_equal("beats accepted", source_sent, source_count, 32'hffffffff);
    expect_equal("output words", sink_received, sink_count, 32'hffffffff);
    check_reference_words();
    play();
  endtask

  // frame past 65,535 steps
  // One period of beats repeats for the whole frame. STEPS is read every few thousand cycles, so
  // that the wrap of its count shows in the log.
  localparam int WRAP_LIMIT = 800000;
  localparam int WRAP_POLL_CYCLES = 4096;

  task automatic run_steps_wrap();
    logic [31:0] steps;
    logic [31:0] last_steps;
    logic [31:0] status_word;
    longint started;
    int wraps;
    load_case("steps_wrap");
    play();

    step_label = "frame past 65,535 steps";
    source_cycle = source_count;
    source_count = value(KEY_STREAM, 1);
    sink_pattern = SINK_READY;
    sink_received = 0;
    source_next = 0;
    source_sent = 0;
    source_credits = 0;
    source_timer = 0;
    source_period = value(KEY_STREAM, 0);
    source_jitter = 1'b0;
    start_program();
    source_on = 1'b1;
    started = clk_count;
    wraps = 0;
    last_steps = '0;
    status_word = 32'h1;
    while (status_word[0] === 1'b1 && clk_count - started < WRAP_LIMIT) begin
      wait_cycles(WRAP_POLL_CYCLES);
      host_read(REG_STEPS, steps);
      if (steps[15:0] < last_steps[15:0]) begin
        wraps++;
        $display("INFO STEPS went from %0d to %0d by cycle %0d, %0d output words", last_steps[15:0], steps[15:0],
                 clk_count - started, sink_received);
      end
      last_steps = steps;
      host_read(REG_STATUS, status_word);
    end
    expect_true("program halted after the frame", status_word[0] === 1'b0);
    wait_cycles(100);
    source_on = 1'b0;
    host_read(REG_STEPS, steps);
    $display("INFO %0d steps in %0d cycles, STEPS %0d, %0d output words taken (model %0d)", source_count,
             clk_count - started, steps[15:0], sink_received, sink_count);
    expect_equal("wraps of STEPS", wraps, 1, 32'hffffffff);
    expect_equal("STEPS after the frame", steps, source_count, 32'hffff);
    expect_true($sformatf("OVERRUN clear after a frame whose ring never filled (STATUS %08h)", status_word),
                status_word[4] === 1'b0);
    expect_equal("beats accepted", source_sent, source_count, 32'hffffffff);
    expect_equal("output words", sink_received, sink_count, 32'hffffffff);
    check_reference_words();
    play();
  endtask

  // canonical decode frames under back-pressure
  // Each frame ends with the ring full and the output held between the ready cycles, so the
  // program's last stores meet a full ring. The occupancy is sampled as in the long burst and is
  // exact while the decoder waits for the output.
  localparam int FRAME_LIMIT = 80000;

  task automatic frame_decode();
    logic [31:0] stat;
    logic [31:0] steps;
    logic [31:0] old_steps;
    logic [31:0] status_word;
    longint started;
    int occupancy;
    int windows;
    bit valid;
    bit armed;
    ring_limit = value(KEY_RING, 0);
    fill_peak = 0;
    ring_samples = 0;
    host_read(REG_STEPS, old_steps);
    host_read(REG_SOUT_STAT, stat);
    expect_equal("output FIFO level before the frame", stat, 32'h0, 32'hf);
    ring_sent_base = stat[31:16];
    sink_pattern = SINK_PERIODIC;
    sink_period = value(KEY_STREAM, 1);
    sink_phase = 0;
    sink_received = 0;
    source_next = 0;
    source_sent = 0;
    source_credits = 0;
    source_timer = 0;
    source_period = value(KEY_STREAM, 0);
    source_jitter = 1'b0;
    start_program();
    source_on = 1'b1;
    started = clk_count;

    // STEPS keeps the previous frame's count until the program's VINIT
    armed = 1'b0;
    while (sink_received < sink_count && clk_count - started < FRAME_LIMIT) begin
      ring_sample(stat, steps, valid, occupancy, windows);
      armed = armed || steps != old_steps;
      if (armed && valid)
        ring_record(occupancy, steps, windows);
    end
    wait_sink(sink_count, FRAME_LIMIT);
    wait_halted(FRAME_LIMIT, status_word);
    source_on = 1'b0;
    sink_pattern = SINK_READY;
    $display("INFO frame of %0d steps in %0d cycles, %0d ring occupancy samples, highest %0d (model %0d)",
             value(KEY_RING, 1), clk_count - started, ring_samples, fill_peak, value(KEY_RING, 2));
    expect_true($sformatf("OVERRUN clear after the frame (STATUS %08h)", status_word), status_word[4] === 1'b0);
    expect_equal("beats accepted", source_sent, source_count, 32'hffffffff);
    expect_equal("output words", sink_received, sink_count, 32'hffffffff);
    check_reference_words();
  endtask

  task automatic run_frame_end();
    load_case("frame_end");
    while (!script_ended) begin
      source_count = 0;
      sink_count = 0;
      play();
      frame_decode();
      play();
    end
  endtask

  // ABORT in frozen cycles
  // Every word of a loop pass but the last moves, so a CTRL write is made with the last word in T
  // or in a slip after four cycles held off. X p0 counts the words that ran. The case file gives the
  // word of a pass that is the last to run after a write without a slip, then every word that can be.
  localparam int ABORT_WAIT_CYCLES = 30;
  localparam int ABORT_TRIALS = 48;
  localparam logic [10:0] REG_XP0 = 11'h610;

  task automatic aborts_in_slips();
    logic [31:0] seen;
    logic [31:0] status_word;
    logic [31:0] rng;
    logic [31:0] start;
    int period;
    int words;
    int last;
    int slipped;
    bit allowed;
    start = value(KEY_ABORT, 0);
    period = value(KEY_ABORT, 1);
    rng = 32'h3c6ef372 ^ seed;
    slipped = 0;
    for (int trial = 0; trial < ABORT_TRIALS; trial++) begin
      host_write(REG_XP0, start);
      start_program();
      rng = xorshift(rng);
      wait_cycles(100 + rng % 500);
      host_write(REG_CTRL, 32'h2);
      wait_halted(2000, status_word);
      host_read(REG_XP0, seen);
      words = int'((seen - start) & 32'h3ff);
      last = (words + period - 1) % period;
      allowed = 1'b0;
      for (int index = 3; index < value_count[KEY_ABORT]; index++)
        if (last == int'(value(KEY_ABORT, index)))
          allowed = 1'b1;
      checks++;
      if (words < period || !allowed)
        fail($sformatf("ABORT %0d: %0d words ran, the last word %0d of its pass", trial, words, last));
      if (last != int'(value(KEY_ABORT, 2)))
        slipped++;
    end
    $display("INFO %0d ABORTs while every word but one moved, %0d of them in a slip", ABORT_TRIALS, slipped);
    expect_true("an ABORT made in the slip of a register access", slipped > 0);
  endtask

  task automatic run_abort_frozen();
    logic [31:0] status_word;
    load_case("abort_frozen");
    play();
    step_label = "ABORT while a WAIT holds the core";
    start_program();
    wait_cycles(ABORT_WAIT_CYCLES);
    host_write(REG_CTRL, 32'h2);
    wait_halted(2000, status_word);
    play();
    play();
    aborts_in_slips();
    play();
  endtask

  // accumulator flags under slips
  // The host pauses for up to seven hclk cycles before each read of the program's bank. Reads at the
  // steady pace of the port force their slips at only some cycles of a loop pass, and a pause shorter
  // than the five quiet edges that the port needs between two requests changes nothing.
  localparam int FLAG_LIMIT = 20000;

  task automatic reads_with_pauses(output int reads);
    logic [31:0] seen;
    logic [31:0] status_word;
    logic [31:0] rng;
    int pairs;
    pairs = value_count[KEY_BUSY] / 2;
    rng = 32'h5851f42d ^ seed;
    start_program();
    reads = 0;
    status_word = 32'h1;
    while (status_word[0] === 1'b1) begin
      for (int index = 0; index < pairs; index++) begin
        rng = xorshift(rng);
        host_idle(rng % 8);
        host_read(value(KEY_BUSY, 2 * index), seen);
        expect_equal($sformatf("busy bank word %03h", value(KEY_BUSY, 2 * index)), seen,
                     value(KEY_BUSY, 2 * index + 1), 32'hffffffff);
        reads++;
      end
      host_read(REG_STATUS, status_word);
    end
  endtask

  task automatic run_flag_slips();
    logic [31:0] status_word;
    longint started;
    int reads;
    int during;
    load_case("flag_slips");
    play();
    step_label = "jumps under host slips";
    reads_with_pauses(reads);
    $display("INFO %0d reads of the program's bank while the jumps ran", reads);
    expect_true("reads of the program's bank while the jumps ran", reads > 20);
    play();
    play();

    step_label = "jumps under stream writer slips";
    source_next = 0;
    source_sent = 0;
    source_credits = 0;
    source_timer = 0;
    source_period = 1;
    source_jitter = 1'b0;
    start_program();
    source_on = 1'b1;
    started = clk_count;
    wait_halted(FLAG_LIMIT, status_word);
    during = source_sent;
    while (source_sent < source_count && clk_count - started < FLAG_LIMIT)
      @(posedge clk);
    wait_cycles(20);
    source_on = 1'b0;
    $display("INFO %0d of %0d beats taken while the jumps ran", during, source_count);
    expect_equal("beats taken", source_sent, source_count, 32'hffffffff);
    expect_true("beats taken while the jumps ran", during > source_count / 2);
    play();
  endtask

  // input region emptied while X p3 steps
  // The program's moves hold every register access off to the fourth word of a pass, so a host write
  // of XB3 or XL3 meets the post-modify of the third word of the next pass, after which the offset of
  // X p3 in the region is a multiple of the modulus that the case file gives.
  localparam int REGION_MOVES = 4;
  localparam int REGION_WRITES = 8;
  localparam logic [10:0] REG_XB3 = 11'h61b;
  localparam logic [10:0] REG_XL3 = 11'h61f;

  task automatic region_fill();
    longint started;
    source_next = 0;
    source_sent = 0;
    source_credits = 0;
    source_timer = 0;
    source_period = 1;
    source_jitter = 1'b0;
    source_on = 1'b1;
    started = clk_count;
    while (source_sent < source_count && clk_count - started < 400)
      @(posedge clk);
    wait_cycles(20);
    source_on = 1'b0;
    expect_equal("beats taken into the region", source_sent, source_count, 32'hffffffff);
  endtask

  task automatic region_writes_while_stepping();
    logic [31:0] stat;
    logic [31:0] status_word;
    logic [31:0] rng;
    logic [31:0] base;
    int length;
    int modulus;
    int offset;
    string name;
    base = value(KEY_REGION_RESET, 0);
    length = value(KEY_REGION_RESET, 2);
    modulus = value(KEY_REGION_RESET, 3);
    rng = 32'h9b05688c ^ seed;
    start_program();
    for (int trial = 0; trial < REGION_WRITES; trial++) begin
      rng = xorshift(rng);
      wait_cycles(20 + rng % 200);
      name = trial % 2 ? "XB3" : "XL3";
      if (trial % 2)
        host_write(REG_XB3, base);
      else
        host_write(REG_XL3, value(KEY_REGION_RESET, 1));
      host_read(REG_SIN_STAT, stat);
      offset = (int'(stat[24:16]) - int'(base[8:0]) + 512) % 512;
      checks++;
      if (offset >= length || offset % modulus != int'(value(KEY_REGION_RESET, 4)))
        fail($sformatf("%s written while X p3 steps: WP at offset %0d of the region, expected %0d mod %0d (SIN_STAT %08h)",
                       name, offset, value(KEY_REGION_RESET, 4), modulus, stat));
    end
    host_read(REG_STATUS, status_word);
    expect_true("program still running after the writes", status_word[0] === 1'b1);
    host_write(REG_CTRL, 32'h2);
    wait_halted(2000, status_word);
  endtask

  task automatic run_region_reset();
    load_case("region_reset");
    play();
    for (int index = 0; index < REGION_MOVES; index++) begin
      source_count = 0;
      play();
      region_fill();
      play();
    end
    play();
    region_writes_while_stepping();
    play();
  endtask

  // core reset at the acknowledge of a register read
  // The read's latency is measured first, and the read is repeated a multiple of ten hclk cycles
  // later, where the clk phase is the same to 11 ps. rst_n then falls 3 or 12 ns ahead of the edge
  // that takes the acknowledge, or 4 ns after it. The host keeps host_req high for one more edge,
  // drops it for one edge and raises the next read.
  localparam int ACK_PHASES = 5;
  localparam int ACK_PHASE_EDGES = 10;
  localparam int ACK_HANG_EDGES = 400;
  real ack_lead [3] = '{-4.0, 3.0, 12.0};

  // The count of the read raised during the reset starts at the latest of the edge that samples it,
  // the fifth edge after host_req was sampled low and the third edge after rst_n rose.
  task automatic read_after_reset(input realtime request_ns, input realtime low_ns, input realtime rise_ns,
                                  input string what);
    realtime start_ns;
    int edges;
    start_ns = request_ns;
    if (low_ns + BOUND_QUIET_EDGES * HCLK_PERIOD_NS > start_ns)
      start_ns = low_ns + BOUND_QUIET_EDGES * HCLK_PERIOD_NS;
    if (rise_ns + BOUND_HCLK_EDGES * HCLK_PERIOD_NS > start_ns)
      start_ns = rise_ns + BOUND_HCLK_EDGES * HCLK_PERIOD_NS;
    while (hclk_rise_ns < start_ns - 1.0)
      @(posedge hclk);
    repeat (BOUND_CLK_HALTED)
      @(posedge clk);
    repeat (BOUND_HCLK_EDGES)
      @(posedge hclk);
    #0.5;
    checks++;
    if (host_ack !== 1'b1)
      fail($sformatf("%s: host_ack low at hclk edge %0d after clk edge %0d, counted from %0.1f ns", what,
                     BOUND_HCLK_EDGES, BOUND_CLK_HALTED, start_ns));
    #(DRIVE_DELAY_NS - 0.5);
    edges = 0;
    while (host_ack !== 1'b1 && edges < ACK_HANG_EDGES) begin
      host_next_edge();
      edges++;
    end
    if (host_ack !== 1'b1) begin
      fail($sformatf("%s: no host_ack after %0d hclk cycles, port recovered with hrst_n", what, ACK_HANG_EDGES));
      reset_host_side(HOST_RESET_MIN_NS);
      host_align();
      return;
    end
    expect_equal($sformatf("%s, START_PC after rst_n", what), host_rdata, 32'h0, 32'hffffffff);
    host_req = 1'b0;
    host_next_edge();
    edges = 0;
    while (host_ack !== 1'b0 && edges < HOST_LIMIT) begin
      host_next_edge();
      edges++;
    end
    expect_true($sformatf("%s: host_ack low after host_req fell", what), host_ack === 1'b0);
  endtask

  task automatic reset_at_acknowledge(input real lead, input int point, output bit hit);
    logic [31:0] seen;
    logic [31:0] marker;
    realtime origin_ns;
    realtime due_ns;
    realtime fall_ns;
    realtime rise_ns;
    realtime ack_ns;
    realtime low_ns;
    realtime request_ns;
    int latency;
    int edges;
    bit acked;
    bit fell;
    marker = 32'h80 + point;
    host_write(REG_START_PC, marker);
    host_idle(BOUND_QUIET_EDGES + point % ACK_PHASE_EDGES);
    origin_ns = hclk_rise_ns;
    host_read(REG_START_PC, seen);
    expect_equal("START_PC before the reset", seen, marker, 32'hff);
    latency = int'(host_latency_ns / HCLK_PERIOD_NS);
    edges = ACK_PHASE_EDGES - int'((hclk_rise_ns - origin_ns) / HCLK_PERIOD_NS) % ACK_PHASE_EDGES;
    if (edges < BOUND_QUIET_EDGES)
      edges += ACK_PHASE_EDGES;
    host_idle(edges);

    host_we = 1'b0;
    host_addr = REG_START_PC;
    host_req = 1'b1;
    due_ns = hclk_rise_ns + latency * HCLK_PERIOD_NS;
    fork
      begin
        #(due_ns - lead - $realtime);
        fall_ns = $realtime;
        rst_n = 1'b0;
        #(CORE_RESET_MIN_NS);
        rst_n = 1'b1;
        rise_ns = hclk_rise_ns;
      end
      begin
        edges = 0;
        while (host_ack !== 1'b1 && edges < latency + 2) begin
          host_next_edge();
          edges++;
        end
        acked = host_ack === 1'b1;
        ack_ns = hclk_rise_ns;
        if (acked)
          expect_equal("START_PC read as rst_n falls", host_rdata, marker, 32'hff);

        // host_req held for one more edge, then low at one edge
        host_next_edge();
        fell = host_ack === 1'b0;
        host_req = 1'b0;
        host_next_edge();
        low_ns = hclk_rise_ns;
        while (host_ack !== 1'b0 && $realtime - low_ns < HOST_LIMIT * HCLK_PERIOD_NS)
          host_next_edge();
        host_req = 1'b1;
        request_ns = hclk_rise_ns + HCLK_PERIOD_NS;
      end
    join
    hit = acked && fell && fall_ns < ack_ns;
    read_after_reset(request_ns, low_ns, rise_ns, $sformatf("read raised %0.1f ns after rst_n fell",
                                                            request_ns - fall_ns));
  endtask

  // In test_mode host_ack falls with rst_n and the acknowledge stays in the synchronizer for two
  // more edges, so the one edge with host_req low comes while it is still there.
  task automatic reset_at_acknowledge_test_mode(input real delay, input int point);
    logic [31:0] marker;
    realtime rise_ns;
    realtime low_ns;
    realtime request_ns;
    int edges;
    marker = 32'hc0 + point;
    host_write(REG_START_PC, marker);
    host_idle(BOUND_QUIET_EDGES);
    host_we = 1'b0;
    host_addr = REG_START_PC;
    host_req = 1'b1;
    edges = 0;
    while (host_ack !== 1'b1 && edges < HOST_LIMIT) begin
      host_next_edge();
      edges++;
    end
    expect_true("read acknowledged in test_mode", host_ack === 1'b1);
    expect_equal("START_PC read in test_mode", host_rdata, marker, 32'hff);
    host_next_edge();
    #(delay);
    fork
      begin
        rst_n = 1'b0;
        #(CORE_RESET_MIN_NS);
        rst_n = 1'b1;
        rise_ns = hclk_rise_ns;
      end
      begin
        host_next_edge();
        expect_true("host_ack low once rst_n fell in test_mode", host_ack === 1'b0);
        host_req = 1'b0;
        host_next_edge();
        low_ns = hclk_rise_ns;
        host_req = 1'b1;
        request_ns = hclk_rise_ns + HCLK_PERIOD_NS;
      end
    join
    read_after_reset(request_ns, low_ns, rise_ns, $sformatf("read raised after rst_n fell %0.1f ns into the hclk cycle",
                                                            DRIVE_DELAY_NS + delay));
  endtask

  task automatic run_reset_acknowledge();
    int hits;
    int points;
    bit hit;
    load_case("reset_acknowledge");
    play();
    hits = 0;
    points = 0;
    for (int phase = 0; phase < ACK_PHASES; phase++)
      for (int index = 0; index < 3; index++) begin
        step_label = $sformatf("rst_n %0.1f ns ahead of the acknowledge edge", ack_lead[index]);
        reset_at_acknowledge(ack_lead[index], points, hit);
        if (hit)
          hits++;
        points++;
      end
    $display("INFO %0d of %0d core resets fell just ahead of the hclk edge that took the acknowledge", hits, points);
    expect_true("core resets just ahead of the acknowledge edge", hits > 0);

    // test_mode changes only while both resets are low
    step_label = "host_req low while the acknowledge is in the synchronizer, test_mode";
    rst_n = 1'b0;
    hrst_n = 1'b0;
    #(CORE_RESET_MIN_NS / 2.0);
    test_mode = 1'b1;
    #(CORE_RESET_MIN_NS / 2.0);
    rst_n = 1'b1;
    hrst_n = 1'b1;
    for (int point = 0; point < 3; point++)
      reset_at_acknowledge_test_mode(3.0 + 6.0 * point, point);
    rst_n = 1'b0;
    hrst_n = 1'b0;
    #(CORE_RESET_MIN_NS / 2.0);
    test_mode = 1'b0;
    #(CORE_RESET_MIN_NS / 2.0);
    rst_n = 1'b1;
    hrst_n = 1'b1;
    play();
  endtask

  // hrst_n just after the take of a page 1 write to an idle bank
  // host_req stays high until just after the first hclk edge in reset, as a bridge whose own reset
  // is synchronous to hclk drops it.
  localparam int PAGE_CUT_WRITES = 240;
  localparam real PAGE_CUT_RESET_NS = 60.0;

  task automatic page_write_cut(input logic [10:0] address, input logic [31:0] data, input real offset);
    realtime fall_ns;
    host_align();
    host_idle(BOUND_QUIET_EDGES);
    host_we = 1'b1;
    host_addr = address;
    host_wdata = data;
    host_req = 1'b1;
    @(posedge hclk);
    #(offset);
    fall_ns = $realtime;
    hrst_n = 1'b0;
    @(posedge hclk);
    #(DRIVE_DELAY_NS);
    host_req = 1'b0;
    #(fall_ns + PAGE_CUT_RESET_NS - $realtime);
    hrst_n = 1'b1;
  endtask

  task automatic run_host_reset_page();
    logic [31:0] seen;
    logic [31:0] data;
    logic [31:0] lower;
    logic [31:0] upper;
    logic [10:0] address;
    real offset;
    int taken;
    load_case("host_reset_page");
    play();
    for (int bank = 0; bank < 2; bank++) begin
      address = value(KEY_PAGE, 3 * bank);
      lower = value(KEY_PAGE, 3 * bank + 1);
      upper = value(KEY_PAGE, 3 * bank + 2);
      step_label = $sformatf("page 1 writes of %03h cut by hrst_n", address);
      taken = 0;
      host_write(HOST_PAGE, 32'h1);
      for (int index = 0; index < PAGE_CUT_WRITES; index++) begin
        // hrst_n falls 0.5 to 39.9 ns after the take, in an order that mixes the offsets with the clk phase
        offset = 0.5 + 0.165 * ((index * 97) % PAGE_CUT_WRITES);
        data = {address, 5'h0, index[15:0]};
        page_write_cut(address, data, offset);
        host_read(address, seen);
        checks++;
        if (seen !== lower) begin
          fail($sformatf("page 0 word %03h reads %08h, kept %08h, after the page 1 write of %08h cut by hrst_n %0.3f ns after its take",
                         address, seen, lower, data, offset));
          host_write(address, lower);
        end
        host_write(HOST_PAGE, 32'h1);
        host_read(address, seen);
        checks++;
        if (seen === data)
          taken++;
        else if (seen !== upper)
          fail($sformatf("page 1 word %03h reads %08h after a write of %08h cut by hrst_n %0.3f ns after its take, neither it nor the old %08h",
                         address, seen, data, offset, upper));
        upper = seen;
      end
      $display("INFO %0d of %0d page 1 writes of %03h cut by hrst_n took effect", taken, PAGE_CUT_WRITES, address);
      expect_true("page 1 writes both cancelled and completed by hrst_n", taken > 0 && taken < PAGE_CUT_WRITES);
    end
    host_write(HOST_PAGE, 32'h0);
    play();
  endtask

  // STATUS[15:8] while a WAIT that is never true holds the core, which rst_n then ends
  localparam int STATUS_HOLD_CYCLES = 60;

  task automatic run_status_address();
    load_case("status_address");
    play();
    repeat (2) begin
      play();
      start_program();
      wait_cycles(STATUS_HOLD_CYCLES);
      play();
      reset_core_side(CORE_RESET_MIN_NS);
      host_next_edge();
    end
    play();
  endtask

  task automatic run_reset_random();
    load_case("reset_random");
    step_label = "first access";
    play();
  endtask

  // top
  initial begin
    string name;
    if (!$value$plusargs("test=%s", name))
      name = "workload";
    test_name = name;
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("report=%d", report_limit));
    case (test_name)
      "workload", "host_busy": watchdog_ns = 2.0e6;
      "metric_bound", "reset_min", "stream_host": watchdog_ns = 4.0e6;
      "steps_wrap": watchdog_ns = 8.0e6;
      "frame_end", "host_reset_page": watchdog_ns = 2.0e6;
      default: watchdog_ns = 1.0e6;
    endcase
    if (test_name == "reset_random")
      power_on_reset(CORE_RESET_MIN_NS, HOST_RESET_MIN_NS);
    else
      power_on_reset(163.1, 167.4);
    case (test_name)
      "workload": run_workload();
      "filters": begin
        run_directed();
        next_case();
        run_case("gen_move");
      end
      "addressing": begin
        run_directed();
        next_case();
        run_region_reset();
      end
      "loops": begin
        run_directed();
        next_case();
        run_status_address();
        next_case();
        run_abort_frozen();
      end
      "gen_move": run_directed();
      "host_busy": begin
        run_host_busy();
        next_case();
        run_flag_slips();
      end
      "stream_host": begin
        run_stream_host();
        next_case();
        run_frame_end();
      end
      "loop_rewrite": begin
        run_loop_rewrite();
        next_case();
        run_pmem_slip();
      end
      "metric_bound": run_metric_bound();
      "reset_core": begin
        run_reset_core();
        next_case();
        run_reset_acknowledge();
      end
      "reset_host": begin
        run_reset_host();
        next_case();
        run_host_reset_page();
      end
      "reset_min": run_reset_min();
      "reset_random": run_reset_random();
      "output_held": run_output_held();
      "steps_wrap": run_steps_wrap();
      "frame_end": run_frame_end();
      "abort_frozen": run_abort_frozen();
      "flag_slips": run_flag_slips();
      "region_reset": run_region_reset();
      "reset_acknowledge": run_reset_acknowledge();
      "host_reset_page": run_host_reset_page();
      "status_address": run_status_address();
      "pmem_slip": run_pmem_slip();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    if (!script_ended)
      fail("case file not played to its end");
    finish_run();
  end

  initial begin
    #1;
    #(watchdog_ns);
    fail($sformatf("watchdog: no end after %0.0f ns", watchdog_ns));
    finish_run();
  end

endmodule
