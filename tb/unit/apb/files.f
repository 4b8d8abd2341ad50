rtl/naiad_pkg.sv
rtl/lib/sync_2ff.sv
sim/cells/INVx1_ASAP7_75t_R.v
sim/cells/AO22x1_ASAP7_75t_R.v
rtl/lib/reset_sync.sv
rtl/units/naiad_apb_slave.sv
rtl/units/naiad_apb_registers.sv
rtl/units/naiad_apb.sv
tb/unit/apb/carrier_standin.sv
tb/unit/apb/tb_apb.sv
