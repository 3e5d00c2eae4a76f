[[mode]]
name = "func"
sdc = ["constraints/meizhou_dsp.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/meizhou_dsp.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# port budgets the specification leaves to the implementation: scan in both modes, and the
# functional interfaces while shifting (the shift clock is 40 ns, so their functional budgets serve)
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 1.481]
output_ns = [0.0, 1.481]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "host_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.3]

[[coverage.exclude]]
module = "hif_core"
text = ["default: begin"]
reason = "the access sequence register takes only the six named states from reset, so no input reaches its default arm"

[[coverage.exclude]]
module = "hif_host"
text = ["default: begin"]
reason = "the handshake register takes only the five named states from reset, so no input reaches its default arm"

# crossings between clk, hclk and the asynchronous resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset: both edges pass a three-flop chain into clk, and a two-flop copy into hclk holds the host side"

[[crossing]]
scheme = "reset"
from = ["hrst_n"]
modes = ["func"]
reason = "host reset: asserted at once and released through two hclk flops, and copied into clk through two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_hif.u_host.req_h", "u_hif.u_core.ack_c"]
reason = "four-phase request and acknowledge levels, each held until the other side answers"

[[crossing]]
scheme = "qualified"
from = ["u_hif.u_host.we_h", "u_hif.u_host.addr_h", "u_hif.u_host.wdata_h"]
reason = "host fields held from before the request rises until the acknowledge returns; the core copies them on its first synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_hif.u_core.rdata_c"]
reason = "read data held by the core until the request falls; the host side loads them only on the synchronized acknowledge"
