include = "signoff/cfe_quad.limits.toml"
design = "designs/cfe_quad.json"

[files]
synth = "build/flow/cfe_quad/results/asap7/cfe_quad/base/1_2_yosys.v"
odb = "build/flow/cfe_quad/results/asap7/cfe_quad/base/6_final.odb"
gds = "build/flow/cfe_quad/results/asap7/cfe_quad/base/6_final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["flow/constraints/cfe_quad.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/cfe_quad_shift.sdc"]

# PORT BUDGETS

[[timing.port]]
name = "rx_data_*"
modes = ["func"]
input_ns = [0.10, 1.06]
against = "pin"

[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 0.30]

[[timing.port]]
name = "csr_*"
modes = ["func"]
input_ns = [0.0, 0.30]
output_ns = [0.0, 0.30]

[[timing.port]]
name = "blk_*"
modes = ["func"]
output_ns = [0.0, 0.30]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# MACROS

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/fakeregfile_128x64.sv"]

# SCAN

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched on the placed database, and the RTL ties scan_out low"

# CROSSINGS

[[crossing]]
scheme = "reset"
from = ["rx_rst_n_*"]
modes = ["func"]
reason = "each lane reset is asynchronous at the pin and is taken by a cfe_reset_sync in that lane's rx domain"

[[crossing]]
scheme = "synchroniser"
from = ["*u_buffer.write_gray[*", "*u_buffer.image_gray[*", "*u_buffer.rd_running", "*u_buffer.write_in_reset",
        "*u_classify.rx_words_gray[*", "*u_classify.rx_words[11]",
        "*u_lane.rx_down$*", "*u_lane.rx_reset$*", "*u_lane.core_down$*", "*u_lane.status_req$*", "*u_lane.status_ack$*",
        "*u_lane.config_req$*", "*u_lane.config_ack$*"]
stages = 3
reason = "Gray pointers (EB write pointer, read-pointer image, rate-meter count), the reset handshake levels and the handshake toggles, each through a three-stage cfe_sync. The EB's running flag and write-side reset flag cross the same way. A Gray count's top bit equals its binary top bit, so synthesis may keep the rate meter's binary register for it (rx_words[11])."

[[crossing]]
scheme = "qualified"
from = ["*u_buffer.g_entry[*"]
reason = "EB entries are written in the rx domain and read in the core domain only at addresses behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["*u_lane.status_protocol[*", "*u_lane.status_sync$*", "*u_lane.status_cv[*", "*u_lane.status_de[*",
        "*u_lane.status_los[*", "*u_lane.status_ovf[*"]
reason = "status words are held by the rx side from request to acknowledge and captured by the core side on the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["*u_lane.config_type[*"]
reason = "the forced type is held by the core side from request to acknowledge and captured by the rx side on the synchronized request toggle"

# REGISTER BUS BITS
# The register bus is 32 bits wide like the configuration link, but the quad's
# registers are at most 16 bits (counters) and LANE_CTRL has 4 bits, so the
# upper read bits are always 0 and the upper write bits reach no register.

[[allow]]
what = "constant_output"
names = ["csr_rdata[16]", "csr_rdata[17]", "csr_rdata[18]", "csr_rdata[19]", "csr_rdata[20]", "csr_rdata[21]", "csr_rdata[22]", "csr_rdata[23]", "csr_rdata[24]", "csr_rdata[25]", "csr_rdata[26]", "csr_rdata[27]", "csr_rdata[28]", "csr_rdata[29]", "csr_rdata[30]", "csr_rdata[31]"]
reason = "no quad register has a bit above bit 15; LANE_STATUS's fill field reaches bit 16 only at depths above 32"

[[allow]]
what = "unread_input"
names = ["csr_wdata[4]", "csr_wdata[5]", "csr_wdata[6]", "csr_wdata[7]", "csr_wdata[8]", "csr_wdata[9]", "csr_wdata[10]", "csr_wdata[11]", "csr_wdata[12]", "csr_wdata[13]", "csr_wdata[14]", "csr_wdata[15]", "csr_wdata[16]", "csr_wdata[17]", "csr_wdata[18]", "csr_wdata[19]", "csr_wdata[20]", "csr_wdata[21]", "csr_wdata[22]", "csr_wdata[23]", "csr_wdata[24]", "csr_wdata[25]", "csr_wdata[26]", "csr_wdata[27]", "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]"]
reason = "the only writable quad register, LANE_CTRL, has bits 3 to 0"
