# Settings that both IHP references share: modes, scan ports, crossings and budgets

[[mode]]
name = "func"
sdc = ["constraints/swa.sdc"]
vars = { KIT = "ihp" }

[[mode]]
name = "shift"
sdc = ["constraints/swa.sdc"]
vars = { KIT = "ihp" }

# Shift-mode budgets: a quarter of the 40 ns scan clock on every data port.
[[timing.port]]
name = ["in_*", "out_*", "te_*", "sym_tick", "reg_req", "reg_write", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata", "scan_*", "test_mode"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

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

# The reference is synthesized only, so its scan chains are never stitched.
[[allow]]
what = "constant_output"
names = ["scan_out"]
reason = "scan_out is tied low in the RTL until the chains are stitched, which happens only in the sky130 layout"

[[allow]]
what = "unread_input"
names = ["scan_in"]
reason = "scan_in has no reader until the chains are stitched, which happens only in the sky130 layout"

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
