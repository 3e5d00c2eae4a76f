module hif_core #(
  parameter int XY_WORDS = 256,
  localparam int WORD_BITS = $clog2(XY_WORDS),
  localparam int REQUEST_ADDR_BITS = WORD_BITS + 3
) (
  input  logic                         clk,
  input  logic                         core_rst_n,
  input  logic                         host_rst_c,
  input  logic                         scan_en,

  input  logic                         req_c,
  input  logic                         we_h,
  input  logic [REQUEST_ADDR_BITS-1:0] addr_h,
  input  logic [31:0]                  wdata_h,
  output logic                         ack_c,
  output logic [31:0]                  rdata_c,

  output logic                         h_req_xmem0,
  output logic                         h_req_xmem1,
  output logic                         h_req_ymem0,
  output logic                         h_req_ymem1,
  output logic                         h_req_pmem,
  output logic                         h_we,
  output logic [WORD_BITS-1:0]         h_addr,
  output logic [31:0]                  h_wdata,
  output logic [63:0]                  h_wdata_pmem,
  input  logic                         h_done_xmem0,
  input  logic                         h_done_xmem1,
  input  logic                         h_done_ymem0,
  input  logic                         h_done_ymem1,
  input  logic                         h_done_pmem,
  input  logic [31:0]                  h_rdata_xmem0,
  input  logic [31:0]                  h_rdata_xmem1,
  input  logic [31:0]                  h_rdata_ymem0,
  input  logic [31:0]                  h_rdata_ymem1,
  input  logic [63:0]                  h_rdata_pmem,

  input  logic                         mv_wr,
  input  logic [5:0]                   mv_addr,
  input  logic [15:0]                  mv_data,
  output logic                         cr_wr,
  output logic [5:0]                   cr_addr,
  output logic [31:0]                  cr_wdata,
  input  logic [31:0]                  cr_rdata,
  output logic                         slip_req
);

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    MEMORY,
    REGISTER,
    ACKNOWLEDGE,
    ABORT
  } state_t;

  state_t                       state;
  logic                         we_c;
  logic [REQUEST_ADDR_BITS-1:0] addr_c;
  logic [31:0]                  wdata_c;
  logic [31:0]                  low_half;
  logic                         capture;
  logic                         field_clk;
  logic                         low_clk;
  logic                         rdata_clk;

  logic        is_pmem;
  logic        is_register;
  logic        is_reserved;
  logic        low_write;
  logic [4:0]  bank_select;
  logic [4:0]  bank_req;
  logic        bank_done;
  logic [31:0] bank_rdata;
  logic        host_cr_wr;
  logic        move_hit;
  logic        register_done;
  logic        register_blocked;
  logic [1:0]  register_wait;
  logic        rdata_load;
  logic [31:0] rdata_next;

  assign capture = (state == IDLE) && req_c && host_rst_c;

  // host fields, copied on the first synchronized request
  crg_clock_gate u_field_gate (
    .clk        (clk),
    .enable     (capture),
    .test_enable(scan_en),
    .gclk       (field_clk)
  );

  always_ff @(posedge field_clk) begin
    we_c <= we_h;
    addr_c <= addr_h;
    wdata_c <= wdata_h;
  end

  // address decode
  assign is_pmem = (addr_c[10:9] == 2'b10);
  assign is_register = (addr_c[10:6] == 5'b11000);
  assign is_reserved = (addr_c[10:9] == 2'b11) && !is_register;
  assign low_write = is_pmem && we_c && !addr_c[0];

  always_comb begin
    bank_select = 5'b00000;
    case (addr_c[10:8])
      3'b000:  bank_select[0] = 1'b1;
      3'b001:  bank_select[1] = 1'b1;
      3'b010:  bank_select[2] = 1'b1;
      3'b011:  bank_select[3] = 1'b1;
      3'b100:  bank_select[4] = 1'b1;
      3'b101:  bank_select[4] = 1'b1;
      default: bank_select = 5'b00000;
    endcase
  end

  // even program writes only fill the low-half register
  crg_clock_gate u_low_gate (
    .clk        (clk),
    .enable     ((state == DECODE) && low_write),
    .test_enable(scan_en),
    .gclk       (low_clk)
  );

  always_ff @(posedge low_clk) begin
    low_half <= wdata_c;
  end

  // bank requests
  assign h_req_xmem0 = bank_req[0];
  assign h_req_xmem1 = bank_req[1];
  assign h_req_ymem0 = bank_req[2];
  assign h_req_ymem1 = bank_req[3];
  assign h_req_pmem = bank_req[4];
  assign h_we = we_c;
  assign h_addr[7:0] = is_pmem ? addr_c[8:1] : addr_c[7:0];
  assign h_wdata = wdata_c;
  assign h_wdata_pmem = {wdata_c, low_half};

  assign bank_done = |(bank_req & {h_done_pmem, h_done_ymem1, h_done_ymem0, h_done_xmem1, h_done_xmem0});

  always_comb begin
    bank_rdata = '0;
    case (1'b1)
      bank_req[0]: bank_rdata = h_rdata_xmem0;
      bank_req[1]: bank_rdata = h_rdata_xmem1;
      bank_req[2]: bank_rdata = h_rdata_ymem0;
      bank_req[3]: bank_rdata = h_rdata_ymem1;
      bank_req[4]: bank_rdata = addr_c[0] ? h_rdata_pmem[63:32] : h_rdata_pmem[31:0];
      default:     bank_rdata = '0;
    endcase
  end

  // host page, word bit 8 of the X and Y banks and read back at its own address
  logic [31:0] reserved_rdata;

  if (XY_WORDS > 256) begin : g_page
    assign h_addr[WORD_BITS-1:8] = addr_c[REQUEST_ADDR_BITS-1:11];
    assign reserved_rdata = {31'd0, addr_c[11] && (addr_c[10:0] == mzd_pkg::HOST_PAGE_ADDR)};
  end else begin : g_no_page
    assign reserved_rdata = '0;
  end

  // register bus, a move wins over the host
  assign move_hit = mv_wr && (mv_addr == addr_c[5:0]);
  assign register_done = (state == REGISTER) && (!mv_wr || (we_c && move_hit));
  assign register_blocked = (state == REGISTER) && !register_done;
  assign host_cr_wr = (state == REGISTER) && we_c && !mv_wr;
  assign cr_wr = mv_wr || host_cr_wr;
  assign cr_addr = mv_wr ? mv_addr : addr_c[5:0];
  assign cr_wdata = mv_wr ? {16'h0000, mv_data} : wdata_c;

  // read data toward the host
  always_comb begin
    rdata_load = 1'b0;
    rdata_next = bank_rdata;
    if ((state == MEMORY) && bank_done && !we_c) begin
      rdata_load = 1'b1;
    end
    if (register_done && !we_c) begin
      rdata_load = 1'b1;
      rdata_next = cr_rdata;
    end
    if ((state == DECODE) && is_reserved && !we_c) begin
      rdata_load = 1'b1;
      rdata_next = reserved_rdata;
    end
  end

  crg_clock_gate u_rdata_gate (
    .clk        (clk),
    .enable     (rdata_load),
    .test_enable(scan_en),
    .gclk       (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rdata_c <= rdata_next;
  end

  // access sequence
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state <= IDLE;
      bank_req <= '0;
      ack_c <= 1'b0;
      register_wait <= '0;
      slip_req <= 1'b0;
    end else begin
      // a register access that moves have held off for four cycles freezes the sequencer for one
      register_wait <= register_blocked ? register_wait + 2'd1 : 2'd0;
      slip_req <= register_blocked && (register_wait == 2'd3);
      case (state)
        IDLE: begin
          if (capture) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (!host_rst_c) begin
            state <= ABORT;
          end else if (is_register) begin
            state <= REGISTER;
          end else if (is_reserved || low_write) begin
            state <= ACKNOWLEDGE;
            ack_c <= 1'b1;
          end else begin
            state <= MEMORY;
            bank_req <= bank_select;
          end
        end
        MEMORY: begin
          if (bank_done) begin
            state <= ACKNOWLEDGE;
            bank_req <= '0;
            ack_c <= 1'b1;
          end else if (!host_rst_c) begin
            state <= ABORT;
            bank_req <= '0;
          end
        end
        REGISTER: begin
          if (!host_rst_c) begin
            state <= ABORT;
          end else if (register_done) begin
            state <= ACKNOWLEDGE;
            ack_c <= 1'b1;
          end
        end
        ACKNOWLEDGE: begin
          if (!host_rst_c) begin
            state <= ABORT;
            ack_c <= 1'b0;
          end else if (!req_c) begin
            state <= IDLE;
            ack_c <= 1'b0;
          end
        end
        ABORT: begin
          if (!req_c) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
          bank_req <= '0;
          ack_c <= 1'b0;
        end
      endcase
    end
  end

endmodule
