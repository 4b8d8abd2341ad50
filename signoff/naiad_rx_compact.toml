# Naiad-RX sign-off, release 1.4: release 1.2 on the compact outline, with spare cells

include = "signoff/naiad_rx_compact.limits.toml"
design = "$lp/source/design.json"

# Release 1.0's build, whose routed database holds the frozen ports and pin order, release 1.1's patched copy, which
# holds the testbench, release 1.2's, whose sources release 1.4 takes file for file, and release 1.4's own build
[vars]
build = "build/naiad_rx"
eco = "build/naiad_rx_eco1"
lp = "build/naiad_rx_low_power"
compact = "build/naiad_rx_compact"

[files]
synth = "$compact/1_synth.v"
def = "$compact/6_final.def"
gds = "$compact/6_final.gds"

# Functional mode
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

# Scan shift mode
[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Release 1.4's hand-off views as committed, equal to the ones that make writes into its build. The manifest stays
# out, since it names the commit and the run that made it
[[rebuilt]]
committed = "views/compact/naiad_rx.lef"
built = "$compact/views/naiad_rx.lef"

[[rebuilt]]
committed = "views/compact/*.lib"
built = "$compact/views/*.lib"

[[rebuilt]]
committed = "views/compact/*.sdc"
built = "$compact/views/*.sdc"

[[rebuilt]]
committed = "views/compact/naiad_rx.pin_order"
built = "$compact/views/naiad_rx.pin_order"

[[rebuilt]]
committed = "views/compact/naiad_rx_feed_points.txt"
built = "$compact/views/naiad_rx_feed_points.txt"

# Register files of the kit, with the project's models
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.v"]

# The registers are whole words, so the APB address's byte offset is not decoded
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the interface ignores address bits 1 and 0, since every register is a 32-bit word"

# Clock gate cell, which Liberty does not model
[sim]
models = ["sim/cells/ICGx1_ASAP7_75t_R.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched into chains after placement"

# Scan ports take a fifth of their clock's period, the shortest being clk's in functional mode
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]

# In shift mode the tester keeps the functional budgets and gives the scan ports a fifth of the shift period
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "sample_*"
modes = ["shift"]
input_ns = [0.0, 0.44]

[[timing.port]]
name = "soft_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "snr_*"
modes = ["shift"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# APB handshake, each way through a two-flop synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.u_slave.request", "u_apb.u_slave.core_reset_seen", "u_apb.u_registers.acknowledge"]
reason = "four-phase request and acknowledge between pclk and clk, and the pclk side's view of the core reset"

# Address, data and response, held stable under the handshake
[[crossing]]
scheme = "qualified"
from = ["u_apb.u_slave.request_write", "u_apb.u_slave.request_address", "u_apb.u_slave.request_data", "u_apb.u_registers.response_data", "u_apb.u_registers.response_error"]
reason = "held stable while the request or acknowledge is up, and taken only once the synchronized handshake shows it"

# Resets, released through their synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asserted asynchronously at the pins and released through a reset synchronizer in each domain"

# Feed points of the compact grid: a 40 um array on the M7 straps of each rail, as the power grid stage writes them
[power]
sources.VDD = [["M7", 5.080, 16.700], ["M7", 45.080, 16.700], ["M7", 85.080, 16.700], ["M7", 125.080, 16.700], ["M7", 165.080, 16.700], ["M7", 205.080, 16.700], ["M7", 225.080, 16.700], ["M7", 5.080, 56.700], ["M7", 45.080, 56.700], ["M7", 85.080, 56.700], ["M7", 125.080, 56.700], ["M7", 165.080, 56.700], ["M7", 205.080, 56.700], ["M7", 225.080, 56.700], ["M7", 5.080, 96.700], ["M7", 45.080, 96.700], ["M7", 85.080, 96.700], ["M7", 125.080, 96.700], ["M7", 165.080, 96.700], ["M7", 205.080, 96.700], ["M7", 225.080, 96.700]]
sources.VSS = [["M7", 3.080, 16.700], ["M7", 23.080, 16.700], ["M7", 63.080, 16.700], ["M7", 103.080, 16.700], ["M7", 143.080, 16.700], ["M7", 183.080, 16.700], ["M7", 223.080, 16.700], ["M7", 3.080, 56.700], ["M7", 23.080, 56.700], ["M7", 63.080, 56.700], ["M7", 103.080, 56.700], ["M7", 143.080, 56.700], ["M7", 183.080, 56.700], ["M7", 223.080, 56.700], ["M7", 3.080, 96.700], ["M7", 23.080, 96.700], ["M7", 63.080, 96.700], ["M7", 103.080, 96.700], ["M7", 143.080, 96.700], ["M7", 183.080, 96.700], ["M7", 223.080, 96.700]]

# Release 1.4 keeps release 1.0's ports and the edge and order of its pins, while the outline and the pins' places change
[frozen]
start = "$build/6_final.def"
keep = ["ports", "pin_order"]
reason = "release 1.4 is a new layout of release 1.2 on a smaller outline, which the modem top connects in the same pin order"

# Power goal from the specification's expected power of release 1.4: 45.17 mW on the workload at TT, plus 10%,
# which lies below release 1.2's goal of 50.2 mW
[[goal]]
figure = "power_mw"
max = 49.7
