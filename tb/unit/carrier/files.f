rtl/naiad_pkg.sv
rtl/naiad_tables.sv
rtl/lib/sram_1r1w.sv
rtl/lib/clock_gate.sv
sim/macros/fakeregfile_128x64.v
sim/macros/fakeregfile_64x64.v
tb/unit/carrier/clock_gate_cell.sv
rtl/units/naiad_reciprocal.sv
rtl/units/naiad_carrier_estimate.sv
rtl/units/naiad_carrier_equalizer.sv
rtl/units/naiad_carrier_fifo.sv
rtl/units/naiad_carrier_report.sv
rtl/units/naiad_carrier.sv
tb/unit/carrier/carrier_tb.sv
