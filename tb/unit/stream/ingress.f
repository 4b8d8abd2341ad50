rtl/lib/sram_1r1w.sv
sim/macros/fakeregfile_128x64.v
rtl/units/naiad_ingress.sv
rtl/units/naiad_sample_buffer.sv
tb/unit/stream/ingress_tb.sv
