include = "signoff/helenium.limits.toml"
design = "designs/helenium.json"

[files]
synth = "build/helenium/synth.v"
def = "build/helenium/final.def"
gds = "build/helenium/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/helenium.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/helenium.shift.sdc"]

# Bumps of 16 um over the block, 50 um apart for each rail and the two rails
# offset by half a pitch. Each bump feeds the M9 strap of its net under it,
# so it is given as five points along that strap across the pad.
[power]
sources.VDD = [["M9", 10.36, 17.0], ["M9", 10.36, 21.0], ["M9", 10.36, 25.0], ["M9", 10.36, 29.0], ["M9", 10.36, 33.0], ["M9", 10.36, 67.0], ["M9", 10.36, 71.0], ["M9", 10.36, 75.0], ["M9", 10.36, 79.0], ["M9", 10.36, 83.0], ["M9", 10.36, 117.0], ["M9", 10.36, 121.0], ["M9", 10.36, 125.0], ["M9", 10.36, 129.0], ["M9", 10.36, 133.0], ["M9", 10.36, 167.0], ["M9", 10.36, 171.0], ["M9", 10.36, 175.0], ["M9", 10.36, 179.0], ["M9", 10.36, 183.0], ["M9", 10.36, 217.0], ["M9", 10.36, 221.0], ["M9", 10.36, 225.0], ["M9", 10.36, 229.0], ["M9", 10.36, 233.0], ["M9", 10.36, 267.0], ["M9", 10.36, 271.0], ["M9", 10.36, 275.0], ["M9", 10.36, 279.0], ["M9", 10.36, 283.0], ["M9", 60.36, 17.0], ["M9", 60.36, 21.0], ["M9", 60.36, 25.0], ["M9", 60.36, 29.0], ["M9", 60.36, 33.0], ["M9", 60.36, 67.0], ["M9", 60.36, 71.0], ["M9", 60.36, 75.0], ["M9", 60.36, 79.0], ["M9", 60.36, 83.0], ["M9", 60.36, 117.0], ["M9", 60.36, 121.0], ["M9", 60.36, 125.0], ["M9", 60.36, 129.0], ["M9", 60.36, 133.0], ["M9", 60.36, 167.0], ["M9", 60.36, 171.0], ["M9", 60.36, 175.0], ["M9", 60.36, 179.0], ["M9", 60.36, 183.0], ["M9", 60.36, 217.0], ["M9", 60.36, 221.0], ["M9", 60.36, 225.0], ["M9", 60.36, 229.0], ["M9", 60.36, 233.0], ["M9", 60.36, 267.0], ["M9", 60.36, 271.0], ["M9", 60.36, 275.0], ["M9", 60.36, 279.0], ["M9", 60.36, 283.0], ["M9", 110.36, 17.0], ["M9", 110.36, 21.0], ["M9", 110.36, 25.0], ["M9", 110.36, 29.0], ["M9", 110.36, 33.0], ["M9", 110.36, 67.0], ["M9", 110.36, 71.0], ["M9", 110.36, 75.0], ["M9", 110.36, 79.0], ["M9", 110.36, 83.0], ["M9", 110.36, 117.0], ["M9", 110.36, 121.0], ["M9", 110.36, 125.0], ["M9", 110.36, 129.0], ["M9", 110.36, 133.0], ["M9", 110.36, 167.0], ["M9", 110.36, 171.0], ["M9", 110.36, 175.0], ["M9", 110.36, 179.0], ["M9", 110.36, 183.0], ["M9", 110.36, 217.0], ["M9", 110.36, 221.0], ["M9", 110.36, 225.0], ["M9", 110.36, 229.0], ["M9", 110.36, 233.0], ["M9", 110.36, 267.0], ["M9", 110.36, 271.0], ["M9", 110.36, 275.0], ["M9", 110.36, 279.0], ["M9", 110.36, 283.0]]
sources.VSS = [["M9", 32.16, 42.0], ["M9", 32.16, 46.0], ["M9", 32.16, 50.0], ["M9", 32.16, 54.0], ["M9", 32.16, 58.0], ["M9", 32.16, 92.0], ["M9", 32.16, 96.0], ["M9", 32.16, 100.0], ["M9", 32.16, 104.0], ["M9", 32.16, 108.0], ["M9", 32.16, 142.0], ["M9", 32.16, 146.0], ["M9", 32.16, 150.0], ["M9", 32.16, 154.0], ["M9", 32.16, 158.0], ["M9", 32.16, 192.0], ["M9", 32.16, 196.0], ["M9", 32.16, 200.0], ["M9", 32.16, 204.0], ["M9", 32.16, 208.0], ["M9", 32.16, 242.0], ["M9", 32.16, 246.0], ["M9", 32.16, 250.0], ["M9", 32.16, 254.0], ["M9", 32.16, 258.0], ["M9", 32.16, 292.0], ["M9", 32.16, 296.0], ["M9", 32.16, 300.0], ["M9", 32.16, 304.0], ["M9", 32.16, 308.0], ["M9", 82.16, 42.0], ["M9", 82.16, 46.0], ["M9", 82.16, 50.0], ["M9", 82.16, 54.0], ["M9", 82.16, 58.0], ["M9", 82.16, 92.0], ["M9", 82.16, 96.0], ["M9", 82.16, 100.0], ["M9", 82.16, 104.0], ["M9", 82.16, 108.0], ["M9", 82.16, 142.0], ["M9", 82.16, 146.0], ["M9", 82.16, 150.0], ["M9", 82.16, 154.0], ["M9", 82.16, 158.0], ["M9", 82.16, 192.0], ["M9", 82.16, 196.0], ["M9", 82.16, 200.0], ["M9", 82.16, 204.0], ["M9", 82.16, 208.0], ["M9", 82.16, 242.0], ["M9", 82.16, 246.0], ["M9", 82.16, 250.0], ["M9", 82.16, 254.0], ["M9", 82.16, 258.0], ["M9", 82.16, 292.0], ["M9", 82.16, 296.0], ["M9", 82.16, 300.0], ["M9", 82.16, 304.0], ["M9", 82.16, 308.0], ["M9", 132.16, 42.0], ["M9", 132.16, 46.0], ["M9", 132.16, 50.0], ["M9", 132.16, 54.0], ["M9", 132.16, 58.0], ["M9", 132.16, 92.0], ["M9", 132.16, 96.0], ["M9", 132.16, 100.0], ["M9", 132.16, 104.0], ["M9", 132.16, 108.0], ["M9", 132.16, 142.0], ["M9", 132.16, 146.0], ["M9", 132.16, 150.0], ["M9", 132.16, 154.0], ["M9", 132.16, 158.0], ["M9", 132.16, 192.0], ["M9", 132.16, 196.0], ["M9", 132.16, 200.0], ["M9", 132.16, 204.0], ["M9", 132.16, 208.0], ["M9", 132.16, 242.0], ["M9", 132.16, 246.0], ["M9", 132.16, 250.0], ["M9", 132.16, 254.0], ["M9", 132.16, 258.0], ["M9", 132.16, 292.0], ["M9", 132.16, 296.0], ["M9", 132.16, 300.0], ["M9", 132.16, 304.0], ["M9", 132.16, 308.0]]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "helenium_port"
lef = "build/helenium_port/helenium_port.lef"
gds = "build/helenium_port/final.gds"
lib = { slow = "build/helenium_port/helenium_port_slow.lib", typical = "build/helenium_port/helenium_port_typical.lib", fast = "build/helenium_port/helenium_port_fast.lib" }

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.100]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.400]

[[crossing]]
scheme = "other"
from = ["rst_n", "p*_lnk_rst_n"]
to = ["u_port*.rst_n", "u_port*.lnk_rst_n"]
modes = ["func"]
reason = "each partition releases its resets through two-flop synchronizers of its own, which the partition's sign-off checks"

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "reset pins assert asynchronously and are released through the top's own two-flop synchronizers"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "constant_output"
names = ["axi_bresp", "axi_rresp"]
reason = "every AXI4-Lite response is OKAY"

[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "the registers are 32 bits wide and byte-addressed, so address bits 1:0 are ignored"

[[allow]]
what = "unread_input"
names = ["axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]", "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "no writable register field lies above bit 15, so the upper half of the write data and its byte strobes are never stored"

[[allow]]
what = "unread_input"
names = ["req_data[56]", "req_data[57]", "req_data[58]", "req_data[59]", "req_data[60]", "req_data[61]", "req_data[62]", "req_data[63]", "req_data[64]", "req_data[65]", "req_data[66]", "req_data[67]", "req_data[68]", "req_data[69]", "req_data[70]", "req_data[71]", "req_data[72]", "req_data[73]", "req_data[74]", "req_data[75]", "req_data[76]", "req_data[77]", "req_data[78]", "req_data[79]", "req_data[80]", "req_data[81]", "req_data[82]", "req_data[83]", "req_data[84]", "req_data[85]", "req_data[86]", "req_data[87]", "req_data[88]", "req_data[89]", "req_data[90]", "req_data[91]", "req_data[92]", "req_data[93]", "req_data[94]", "req_data[95]"]
reason = "bits 95 to 56 of a request are reserved"
