rtl/naiad_pkg.sv
rtl/naiad_tables.sv
rtl/lib/sram_1r1w.sv
rtl/lib/clock_gate.sv
sim/macros/fakeregfile_128x64.v
sim/macros/fakeregfile_64x64.v
sim/cells/ICGx1_ASAP7_75t_R.v
rtl/units/naiad_reciprocal.sv
rtl/units/naiad_carrier_estimate.sv
rtl/units/naiad_carrier_equalizer.sv
rtl/units/naiad_carrier_fifo.sv
rtl/units/naiad_carrier_report.sv
rtl/units/naiad_carrier.sv
lp/unit/carrier/carrier_gating_tb.sv
