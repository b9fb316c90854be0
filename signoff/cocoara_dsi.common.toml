# Cocoara-DSI sign-off tables shared by release 1.0, its ECOs, the 1 GHz grade and the compact derivatives. Each
# level includes its own bump list and names its own power workload, since included files cannot override each other.

# Shift-mode port delays, at a fifth of the 10 ns shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# SRAMs
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.v"]

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps the flops for scan flops and stitches the chains, so the synthesized netlist has no scan"

# TE
[[crossing]]
scheme = "synchroniser"
from = ["te0", "te1"]
reason = "TE pins of the panel's two driver ICs, each through the two-flop synchronizer of its tracker"

# resets in functional mode
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "pt_rst_n", "ppi_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset asserts asynchronously and is released through the reset synchronizer of its domain"

# resets in shift mode
[[crossing]]
scheme = "other"
from = ["core_rst_n", "pt_rst_n", "ppi_rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "test mode takes every reset straight from its pin past the synchronizers, so the tester holds it while the chains shift"

# register bridge handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_csr_bridge.request_level*", "u_csr_bridge.ack_level*"]
reason = "request and acknowledge levels of the four-phase register handshake"

# register bridge words
[[crossing]]
scheme = "qualified"
from = ["u_csr_bridge.hold_write*", "u_csr_bridge.hold_addr*", "u_csr_bridge.hold_wdata*", "u_csr_bridge.hold_rdata*"]
reason = "access and read data are held still by the handshake while the other domain reads them"

# interrupt
[[crossing]]
scheme = "synchroniser"
from = ["u_csr_regs.irq_level*"]
reason = "interrupt level from the register file into reg_clk"

# link FIFO pointers
[[crossing]]
scheme = "synchroniser"
from = ["u_packetizer*.u_fifo.write_gray*", "u_packetizer*.u_fifo.mark_gray*", "u_packetizer*.u_fifo.read_gray*"]
reason = "Gray-coded write, packet-end and read pointers of each link's word FIFO"

# link FIFO words
[[crossing]]
scheme = "qualified"
from = ["u_packetizer*.u_fifo.g_entry*.word*"]
reason = "a FIFO word is read only once the write pointer that covers it has crossed, and stays unchanged until the read pointer frees it"

# rows sent
[[crossing]]
scheme = "synchroniser"
from = ["u_packetizer*.u_transmitter.rows_gray*"]
reason = "Gray count of the rows whose bursts have left, from the PPI side to the core"

# Registers are 32-bit words at byte addresses, so the two low address bits are ignored
[[allow]]
what = "unread_input"
names = ["csr_addr[0]", "csr_addr[1]"]
reason = "the register port takes byte addresses of 32-bit registers and ignores bits 1:0, as the interface specification says"
