# Naiad-RX sign-off, release 1.1.1: release 1.1's function (functional ECO 1's patches) with the APB reset mend,
# laid out afresh by release 1.0's stages

include = "signoff/naiad_rx.limits.toml"
design = "$eco/source/design.json"

# Release 1.0's build, whose routed database holds the frozen ports and outline, and release 1.1.1's own build with
# its patched sources
[vars]
build = "build/naiad_rx"
eco = "build/naiad_rx_eco1"

[files]
synth = "$eco/1_synth.v"
def = "$eco/6_final.def"
gds = "$eco/6_final.gds"

# Functional mode
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

# Scan shift mode
[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Release 1.1.1's hand-off views as committed, equal to the ones that make writes into its build. The manifest stays
# out, since it names the commit and the run that made it
[[rebuilt]]
committed = "views/eco1/naiad_rx.lef"
built = "$eco/views/naiad_rx.lef"

[[rebuilt]]
committed = "views/eco1/*.lib"
built = "$eco/views/*.lib"

[[rebuilt]]
committed = "views/eco1/*.sdc"
built = "$eco/views/*.sdc"

[[rebuilt]]
committed = "views/eco1/naiad_rx.pin_order"
built = "$eco/views/naiad_rx.pin_order"

[[rebuilt]]
committed = "views/eco1/naiad_rx_feed_points.txt"
built = "$eco/views/naiad_rx_feed_points.txt"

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

# Feed points of the grid: a 40 um array on the M7 straps of each rail, as the power grid stage writes them
[power]
sources.VDD = [["M7", 9.080, 5.340], ["M7", 49.080, 5.340], ["M7", 89.080, 5.340], ["M7", 129.080, 5.340], ["M7", 169.080, 5.340], ["M7", 209.080, 5.340], ["M7", 249.080, 5.340], ["M7", 9.080, 45.340], ["M7", 49.080, 45.340], ["M7", 89.080, 45.340], ["M7", 129.080, 45.340], ["M7", 169.080, 45.340], ["M7", 209.080, 45.340], ["M7", 249.080, 45.340], ["M7", 9.080, 85.340], ["M7", 49.080, 85.340], ["M7", 89.080, 85.340], ["M7", 129.080, 85.340], ["M7", 169.080, 85.340], ["M7", 209.080, 85.340], ["M7", 249.080, 85.340], ["M7", 9.080, 125.340], ["M7", 49.080, 125.340], ["M7", 89.080, 125.340], ["M7", 129.080, 125.340], ["M7", 169.080, 125.340], ["M7", 209.080, 125.340], ["M7", 249.080, 125.340]]
sources.VSS = [["M7", 3.080, 5.340], ["M7", 31.080, 5.340], ["M7", 71.080, 5.340], ["M7", 111.080, 5.340], ["M7", 151.080, 5.340], ["M7", 191.080, 5.340], ["M7", 231.080, 5.340], ["M7", 259.080, 5.340], ["M7", 3.080, 45.340], ["M7", 31.080, 45.340], ["M7", 71.080, 45.340], ["M7", 111.080, 45.340], ["M7", 151.080, 45.340], ["M7", 191.080, 45.340], ["M7", 231.080, 45.340], ["M7", 259.080, 45.340], ["M7", 3.080, 85.340], ["M7", 31.080, 85.340], ["M7", 71.080, 85.340], ["M7", 111.080, 85.340], ["M7", 151.080, 85.340], ["M7", 191.080, 85.340], ["M7", 231.080, 85.340], ["M7", 259.080, 85.340], ["M7", 3.080, 125.340], ["M7", 31.080, 125.340], ["M7", 71.080, 125.340], ["M7", 111.080, 125.340], ["M7", 151.080, 125.340], ["M7", 191.080, 125.340], ["M7", 231.080, 125.340], ["M7", 259.080, 125.340]]

# Release 1.1.1 is laid out afresh on release 1.0's floorplan, so only the ports, pins, pin order and outline are kept
[frozen]
start = "$build/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.1.1 is a new layout of release 1.1's function with the APB reset mend, which the modem top takes in the same place"

# Power goal: release 1.1's 83.79 mW on the workload at TT (its sign-off record), plus 10%, since the mend adds four
# flops and a few gates to the APB block and the new layout may spend a little more on repair
[[goal]]
figure = "power_mw"
max = 92.2
