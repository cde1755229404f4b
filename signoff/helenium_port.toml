include = "signoff/helenium_port.limits.toml"
design = "designs/helenium_port.json"

[files]
synth = "build/helenium_port/synth.v"
def = "build/helenium_port/final.def"
gds = "build/helenium_port/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/helenium_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/helenium_port.shift.sdc"]

# west budgets, the top's share of each boundary path
[[timing.port]]
name = ["gate_en", "snp_*", "ack_hold", "dat_gnt", "rty_*"]
modes = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = ["cfg_*", "scan_en", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.600]

[[timing.port]]
name = ["ack_entry*", "ack_valid"]
modes = ["func"]
output_ns = [-0.055, 0.240]

[[timing.port]]
name = ["snp_ready", "ack_lnk_rst", "dat_*", "rty_*"]
modes = ["func"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "ack_*"
modes = ["func"]
output_ns = [0.0, 0.240]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.600]

# the link ports abut the adapter as at the top
[[timing.port]]
name = ["tx_*", "rx_*"]
modes = ["func"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.350]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.000]
output_ns = [0.0, 2.000]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# the top's register files, for the bench
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[crossing]]
scheme = "synchroniser"
from = ["u_transmit_write.u_pointer.gray*", "u_transmit_read.u_pointer.gray*", "u_receive_write.u_pointer.gray*", "u_receive_read.u_pointer.gray*"]
reason = "fifo pointers count in a twelve-state gray code that changes one bit per step, the wrap included"

[[crossing]]
scheme = "qualified"
from = ["u_transmit_write.storage*", "u_receive_write.storage*"]
reason = "a fifo word is read only after the synchronized write pointer has moved past it"

[[crossing]]
scheme = "reset"
from = ["rst_n", "lnk_rst_n"]
modes = ["func"]
reason = "reset pins assert asynchronously and reach only two-flop synchronizers, the link reset also a plain one into the core domain"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "unread_input"
names = ["snp_reissue"]
reason = "the top selects the owed cores of a reissue before it sends the command, so the partition expands new and reissued commands alike"
