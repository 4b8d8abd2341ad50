rtl/naiad_pkg.sv
rtl/lib/clock_gate.sv
rtl/lib/sram_1r1w.sv
sim/macros/fakeregfile_128x64.v
sim/cells/ICGx1_ASAP7_75t_R.v
rtl/units/naiad_reciprocal.sv
rtl/units/naiad_rls_mac.sv
rtl/units/naiad_rls_terms.sv
rtl/units/naiad_rls_copy.sv
rtl/units/naiad_rls.sv
tb/unit/rls/rls_tb.sv
