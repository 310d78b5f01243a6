# Settings that every level of the block shares: the scan ports, the crossings and the budgets
# beyond the locked limits.

# Each configuration sets the layout folder ($layout) and the netlist's folder ($synth) in its
# [vars]. Another layout or netlist for a trial: -D layout=build/pnr/NAME -D synth=build/syn_NAME/sky130
[files]
synth = "$synth/swa.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# Scan chains are stitched after placement; the functional comparison holds them off.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "eight scan chains are stitched by placement after global placement, so scan_in and scan_out connect only in the layout"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from the clk tree to the register clock tree"

# Shift-mode budgets: a quarter of the 40 ns scan clock on every data port.
[[timing.port]]
name = ["in_*", "out_*", "te_*", "sym_tick", "reg_req", "reg_write", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata", "scan_*", "test_mode"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# The SRAM's address and mask pins carry a 0.04 ns slew limit that no cell of the kit meets.
[[timing.macro_pin]]
name = ["u_line_buffer_*.u_sram.g_*.u_macro/addr0*", "u_line_buffer_*.u_sram.g_*.u_macro/addr1*", "u_line_buffer_*.u_sram.g_*.u_macro/wmask0*"]
reason = "the macro's view limits address and mask slew to 0.04 ns, which no cell of the kit meets; each driven pin has a buffer at the pin, the layout holds every SRAM input to 0.15 ns and the worst is 0.129 ns at ss, while the constraint source's 0.5 ns stands here because the timer takes no limit on a pin"

# Register port crossing: request/acknowledge levels through two-flop synchronizers, and the
# held address, data and read data that those synchronizers qualify.
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a two-flop synchronizer: rst_n through the core's, and either reset through the register side's, which an AND of the two clears"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_cdc.request", "u_reg_cdc.flush", "u_reg_cdc.acknowledge", "u_reg_cdc.flush_acknowledge"]
reason = "four-phase request and acknowledge levels and the flush handshake, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_cdc.hold_write", "u_reg_cdc.hold_address", "u_reg_cdc.hold_data", "u_regs.read_data"]
reason = "held stable while the request (or acknowledge) is up, and taken only after the synchronized edge of that level"

# In shift test_mode bypasses both reset synchronizers.
[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "in shift test_mode bypasses both reset synchronizers, so rst_n reaches the core's and the register side's resets and the clock gates' enables directly, and reg_rst_n the register side's; both resets are held inactive while the chains shift"

[[allow]]
what = "unread_input"
names = ["reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no writable register field lies above bit 17 (FLAGS.tick_dropped), so these write data bits are never stored"

# Functional-mode budgets of the scan ports: scan_in feeds only scan inputs, held off by
# scan_en = 0, and scan_out is driven by the functional register at the end of each chain.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 5.7]
