`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real SHIFT_PERIOD_NS = 40.0;
  localparam int ALTERNATING_BITS = 64;
  localparam int PATTERN_MARGIN = 256;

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
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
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

  // chain report
  int expected_length[CHAINS];
  string expected_clock[CHAINS];
  int errors = 0;

  task automatic read_chains(input string path);
    int file;
    int chain;
    int length;
    string line;
    string clock;
    string first;
    string last;
    bit seen[CHAINS];

    file = $fopen(path, "r");
    if (file == 0) begin
      $display("scan: cannot open chain report %s", path);
      errors++;
      return;
    end
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if (line == "")
        continue;
      if ($sscanf(line, "chain %d %s %d %s %s", chain, clock, length, first, last) != 5
          || chain < 0 || chain >= CHAINS || length <= 0 || seen[chain]) begin
        $display("scan: unparsed report line: %s", line);
        errors++;
        continue;
      end
      seen[chain] = 1'b1;
      expected_length[chain] = length;
      expected_clock[chain] = clock;
    end
    $fclose(file);
    for (int index = 0; index < CHAINS; index++) begin
      if (!seen[index]) begin
        $display("scan: chain %0d missing from the report", index);
        errors++;
      end else if (expected_clock[index] != (index < 7 ? "clk" : "hclk")) begin
        $display("scan: chain %0d on %s in the report", index, expected_clock[index]);
        errors++;
      end
    end
  endtask

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] next;
    next = state;
    next = next ^ (next << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  // both clocks shift together
  always #(SHIFT_PERIOD_NS / 2.0) begin
    clk = ~clk;
    hclk = ~hclk;
  end

  initial begin
    string report_path;
    int longest;
    int pattern_bits;
    int cycles;
    int found;
    logic [31:0] state;
    bit pattern[CHAINS][];
    bit captured[CHAINS][];
    bit match;

    if (!$value$plusargs("chains=%s", report_path)) begin
      $display("scan: no +chains=FILE given");
      $fatal(1);
    end
    read_chains(report_path);
    if (errors != 0)
      $fatal(1, "scan: chain report rejected");

    longest = 0;
    foreach (expected_length[index])
      longest = expected_length[index] > longest ? expected_length[index] : longest;
    pattern_bits = longest + PATTERN_MARGIN;
    cycles = pattern_bits + longest + PATTERN_MARGIN;

    // alternating head, random tail, a different seed per chain
    foreach (pattern[chain]) begin
      pattern[chain] = new[cycles];
      captured[chain] = new[cycles];
      state = 32'h9e3779b9 ^ (chain * 32'h01000193 + 1);
      for (int bit_index = 0; bit_index < cycles; bit_index++) begin
        state = xorshift(state);
        if (bit_index < ALTERNATING_BITS)
          pattern[chain][bit_index] = bit_index[0] ^ chain[0];
        else
          pattern[chain][bit_index] = state[16];
      end
    end

    // shift
    // Inputs change and outputs are sampled on the falling edge, half a period from either clock edge.
    $display("scan: shifting %0d bits through chains of up to %0d flops", pattern_bits, longest);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        captured[chain][cycle] = scan_out[chain] === 1'b1;
        if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1 && cycle > expected_length[chain]) begin
          $display("scan: chain %0d drives %b at cycle %0d", chain, scan_out[chain], cycle);
          errors++;
        end
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    // lengths
    // The bit driven before rising edge n leaves after edge n + L, so the captured stream must equal
    // the pattern delayed by exactly L cycles over the whole pattern.
    for (int chain = 0; chain < CHAINS; chain++) begin
      found = -1;
      for (int delay = 1; delay + pattern_bits <= cycles && found < 0; delay++) begin
        match = 1'b1;
        for (int bit_index = 0; bit_index < pattern_bits && match; bit_index++)
          match = captured[chain][bit_index + delay] == pattern[chain][bit_index];
        if (match)
          found = delay;
      end
      if (found == expected_length[chain]) begin
        $display("scan: chain %0d (%s) length %0d, pass", chain, expected_clock[chain], found);
      end else begin
        if (found < 0)
          $display("scan: chain %0d (%s) returns no delayed copy of its pattern, expected length %0d, fail",
                   chain, expected_clock[chain], expected_length[chain]);
        else
          $display("scan: chain %0d (%s) length %0d, expected %0d, fail", chain, expected_clock[chain],
                   found, expected_length[chain]);
        errors++;
      end
    end

    if (errors != 0)
      $fatal(1, "scan: %0d errors", errors);
    $display("scan: all %0d chains pass", CHAINS);
    $finish;
  end

endmodule
