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
name = ["scan_en", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.400]

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n", "p*_lnk_rst_n"]
modes = ["func"]
reason = "reset pins assert asynchronously and are released through two-flop synchronizers, the link resets inside the partitions"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
