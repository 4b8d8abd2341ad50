rtl/naiad_pkg.sv
rtl/naiad_tables.sv
rtl/lib/clock_gate.sv
rtl/lib/sram_1r1w.sv
sim/cells/ICGx1_ASAP7_75t_R.v
sim/macros/fakeregfile_64x64.v
rtl/units/naiad_transform_butterfly.sv
rtl/units/naiad_transform_datapath.sv
rtl/units/naiad_transform_sequencer.sv
rtl/units/naiad_transform_loader.sv
rtl/units/naiad_transform_results.sv
rtl/units/naiad_transform.sv
tb/unit/transform/naiad_transform_tb.sv
