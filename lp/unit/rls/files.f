release12/rtl/naiad_pkg.sv
release12/rtl/lib/clock_gate.sv
release12/rtl/lib/sram_1r1w.sv
release12/sim/macros/fakeregfile_128x64.v
release12/sim/cells/ICGx1_ASAP7_75t_R.v
release12/rtl/units/naiad_reciprocal.sv
release12/rtl/units/naiad_rls_mac.sv
release12/rtl/units/naiad_rls_terms.sv
release12/rtl/units/naiad_rls_copy.sv
release12/rtl/units/naiad_rls.sv
release11_rls.sv
rls_gating_tb.sv
