# The port transmitter partition: what its sign-off configurations share
include = "signoff/ftx_port.limits.toml"
design = "designs/ftx_port.json"

[[mode]]
name = "func"
sdc = ["flow/ftx_port/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/ftx_port/shift.sdc"]

[[macro]]
name = "fakeram_256x128"

# Partition port budgets, the project's own, derived in the specification (Budgets).
# Only the top's budgets are locked.

# PHY, south edge
[[timing.port]]
name = "phy_*"
input_ns = [0.0, 0.680]
output_ns = [0.0, 0.759]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Fabric slice, north edge
[[timing.port]]
name = "in_*"
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# ACK/NAK and DLP trunks
[[timing.port]]
name = "ack_*"
input_ns = [0.040, 0.650]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "dlp*"
input_ns = [0.040, 0.650]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Reset pipeline, configuration strobe and read data, test controls
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "cfg_valid"
input_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "cfg_rdata*"
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_en"
input_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "test_mode"
input_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Everything else (the clock and the held configuration inputs): drive and load only
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Crossings
# The configuration address, write flag and data come from the top's clk_apb holding
# registers and are used only in the cycle of cfg_valid, a clk_link input that follows
# the top's request synchronizer. Inside the partition that enable is an input, so the
# scheme is 'other' here; the top's configuration proves the structure as 'qualified'.
[[crossing]]
scheme = "other"
from = ["cfg_wdata", "cfg_addr", "cfg_write"]
reason = "held configuration data from the top's clk_apb holding registers, used only in the cycle of cfg_valid"

# Inputs that the partition leaves unread: the configuration bus carries 32-bit register
# words, of which CTRL and PHY_CREDIT use bits 7:0, and test_mode is wired to every
# partition for scan but nothing inside needs it (the SRAM wrapper follows scan_en).
[[allow]]
what = "unread_input"
names = ["cfg_wdata[8]", "cfg_wdata[9]", "cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]", "test_mode"]
reason = "reserved configuration data bits and the unused test_mode input"
