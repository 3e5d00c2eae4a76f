module hif_host #(
  parameter int XY_WORDS = 256,
  localparam int REQUEST_ADDR_BITS = $clog2(XY_WORDS) + 3
) (
  input  logic                         hclk,
  input  logic                         host_rst_n,
  input  logic                         core_rst_h,
  input  logic                         scan_en,

  input  logic                         host_req,
  input  logic                         host_we,
  input  logic [10:0]                  host_addr,
  input  logic [31:0]                  host_wdata,
  output logic                         host_ack,
  output logic [31:0]                  host_rdata,

  output logic                         req_h,
  output logic                         we_h,
  output logic [REQUEST_ADDR_BITS-1:0] addr_h,
  output logic [31:0]                  wdata_h,
  input  logic                         ack_s,
  input  logic [31:0]                  rdata_c
);

  typedef enum logic [2:0] {
    IDLE,
    REQUEST,
    ACKNOWLEDGE,
    RELEASE,
    DROP
  } state_t;

  state_t state;
  logic   accept;
  logic   take_ack;
  logic   ack_q;
  logic   field_clk;
  logic   rdata_clk;

  // a request is taken only while both sides are out of reset and the last handshake has closed
  // The fields must hold from the take to the acknowledge, so a request held high through a host
  // reset must not reload them.
  assign accept = host_rst_n && (state == IDLE) && host_req && core_rst_h && !ack_s;
  assign take_ack = (state == REQUEST) && ack_s && core_rst_h;

  // handshake
  always_ff @(posedge hclk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      state <= IDLE;
      req_h <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (accept) begin
            state <= REQUEST;
            req_h <= 1'b1;
          end
        end
        REQUEST: begin
          if (!core_rst_h) begin
            state <= DROP;
            req_h <= 1'b0;
          end else if (ack_s) begin
            state <= ACKNOWLEDGE;
            ack_q <= 1'b1;
          end
        end
        // once host_req has been sampled low, only the acknowledge is waited for
        ACKNOWLEDGE: begin
          if (!host_req) begin
            state <= RELEASE;
            req_h <= 1'b0;
            ack_q <= 1'b0;
          end else if (!core_rst_h) begin
            state <= DROP;
            req_h <= 1'b0;
            ack_q <= 1'b0;
          end
        end
        RELEASE: begin
          if (!ack_s) begin
            state <= IDLE;
          end
        end
        DROP: begin
          if (!host_req && !ack_s) begin
            state <= IDLE;
          end else if (!host_req) begin
            state <= RELEASE;
          end
        end
        default: begin
          state <= IDLE;
          req_h <= 1'b0;
          ack_q <= 1'b0;
        end
      endcase
    end
  end

  // host_rst_n gates the acknowledge as well as clearing ack_q, so that it is low in a two-state
  // simulation that starts with host_rst_n already low and no hclk edge yet
  assign host_ack = ack_q && core_rst_h && host_rst_n;

  // host page, carried with every request as address bit 11
  // a write of the page takes effect at its own take, so that write still carries the old page
  logic [REQUEST_ADDR_BITS-1:0] addr_take;

  if (XY_WORDS > 256) begin : g_page
    logic host_page;

    always_ff @(posedge hclk or negedge host_rst_n) begin
      if (!host_rst_n)
        host_page <= 1'b0;
      else if (accept && host_we && (host_addr == mzd_pkg::HOST_PAGE_ADDR))
        host_page <= host_wdata[0];
    end

    assign addr_take = {host_page, host_addr};
  end else begin : g_no_page
    assign addr_take = host_addr;
  end

  // request fields, held for the core without reset
  crg_clock_gate u_field_gate (
    .clk        (hclk),
    .enable     (accept),
    .test_enable(scan_en),
    .gclk       (field_clk)
  );

  always_ff @(posedge field_clk) begin
    we_h <= host_we;
    addr_h <= addr_take;
    wdata_h <= host_wdata;
  end

  // read data
  crg_clock_gate u_rdata_gate (
    .clk        (hclk),
    .enable     (take_ack),
    .test_enable(scan_en),
    .gclk       (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    host_rdata <= rdata_c;
  end

endmodule
