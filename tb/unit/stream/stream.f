rtl/naiad_pkg.sv
rtl/naiad_tables.sv
rtl/lib/clock_gate.sv
rtl/lib/sram_1r1w.sv
sim/cells/ICGx1_ASAP7_75t_R.v
sim/macros/fakeregfile_128x64.v
rtl/units/naiad_ingress.sv
rtl/units/naiad_sample_buffer.sv
rtl/units/naiad_correlator.sv
rtl/units/naiad_volterra_terms.sv
rtl/units/naiad_volterra_weights.sv
rtl/units/naiad_volterra.sv
tb/unit/stream/stream_tb.sv
