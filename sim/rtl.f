rtl/naiad_pkg.sv
rtl/naiad_tables.sv
rtl/lib/clock_gate.sv
rtl/lib/reset_sync.sv
rtl/lib/sram_1r1w.sv
rtl/lib/sync_2ff.sv
rtl/units/naiad_apb.sv
rtl/units/naiad_apb_registers.sv
rtl/units/naiad_apb_slave.sv
rtl/units/naiad_carrier.sv
rtl/units/naiad_carrier_equalizer.sv
rtl/units/naiad_carrier_estimate.sv
rtl/units/naiad_carrier_fifo.sv
rtl/units/naiad_carrier_report.sv
rtl/units/naiad_correlator.sv
rtl/units/naiad_ingress.sv
rtl/units/naiad_reciprocal.sv
rtl/units/naiad_rls.sv
rtl/units/naiad_rls_copy.sv
rtl/units/naiad_rls_mac.sv
rtl/units/naiad_rls_terms.sv
rtl/units/naiad_sample_buffer.sv
rtl/units/naiad_transform.sv
rtl/units/naiad_transform_butterfly.sv
rtl/units/naiad_transform_datapath.sv
rtl/units/naiad_transform_loader.sv
rtl/units/naiad_transform_results.sv
rtl/units/naiad_transform_sequencer.sv
rtl/units/naiad_volterra.sv
rtl/units/naiad_volterra_terms.sv
rtl/units/naiad_volterra_weights.sv
rtl/naiad_rx.sv
