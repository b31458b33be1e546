# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "s_axi_aresetn"]
modes = ["func"]
reason = "both resets assert asynchronously and are released through a two-stage synchronizer in their own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "s_axi_aresetn"]
modes = ["shift"]
reason = "test_mode bypasses the synchronizers, and the tester holds both resets inactive while shifting"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every flop for a scan flop after the floorplan and stitches eight chains after global placement"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "every response is OKAY, which the specification fixes"

[[allow]]
what = "unread_input"
names = [
  "prim_data[0]", "prim_data[1]", "prim_data[2]", "prim_data[3]", "prim_data[16]", "prim_data[17]",
  "prim_data[18]", "prim_data[19]", "prim_data[32]", "prim_data[33]", "prim_data[34]", "prim_data[35]",
  "prim_data[48]", "prim_data[49]", "prim_data[50]", "prim_data[51]", "prim_data[64]", "prim_data[65]",
  "prim_data[66]", "prim_data[67]", "prim_data[80]", "prim_data[81]", "prim_data[82]", "prim_data[83]",
]
reason = "binning works in whole pixels, so the four fractional bits of each coordinate are not used"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32-bit words at aligned addresses, so the byte offset is ignored"

[[allow]]
what = "unread_input"
names = [
  "s_axi_wdata[2]", "s_axi_wdata[3]", "s_axi_wdata[5]", "s_axi_wdata[6]", "s_axi_wdata[7]", "s_axi_wdata[9]",
  "s_axi_wdata[10]", "s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]",
  "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]",
  "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]",
  "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[2]", "s_axi_wstrb[3]",
]
reason = "no writable register field lies in these bits"

# POWER
[power]
workload = "test=workload"
