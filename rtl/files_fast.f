rtl/npdfe_pkg.sv
rtl/npdfe_sync.sv
rtl/npdfe_reset_sync.sv
rtl/npdfe_clock_gate.sv
rtl/npdfe_mbist_pattern.sv
rtl/npdfe_sram_sp.sv
rtl/npdfe_sram_tp.sv
rtl/npdfe_writer.sv
rtl/npdfe_sequencer.sv
rtl/npdfe_ffe_bank.sv
rtl/npdfe_ffe_acc.sv
rtl/npdfe_tap_update.sv
rtl/npdfe_predictor.sv
rtl/npdfe_training.sv
rtl/npdfe_output.sv
rtl/npdfe_ahb.sv
rtl/npdfe_cdc.sv
rtl/npdfe_mbist.sv
rtl/npdfe_fast.sv
