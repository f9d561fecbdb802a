300deb1e29e0c6bdbcb6be3859caf42358d0051b3ea40a984ad331e7f1155c94  files.f
6c7697c54d3f9509292b9bcc2f72bcc35d6cde17874c958743299d88062899d1  npdfe.sv
52e5cacfec2e671f8032228dd1cf4a57e176980dea506ada2f125a0cd7ef4912  npdfe_ahb.sv
7b5e12035a598df027753af242ee87ed047dae4fb449bd0ab78b6f948f391689  npdfe_cdc.sv
f44f479bb213478ae1bfaef9cdcb52d2a838bf8de98338bcb28fefa4fad64f9e  npdfe_clock_gate.sv
be16507f3f12cdaf4cc25d3b8e7894805423a04e4722760ce39622a6ac083684  npdfe_ffe_acc.sv
5f3a1e035317b47d9eee423250a9365ad54703ee5fe723aa90f62146ced76b70  npdfe_ffe_bank.sv
ad2fb8e6f6f1031ecfe5d8279d105d260546d6052a8fa32f2ee222b47d3f16fd  npdfe_output.sv
4888432ab5d8865ca00c43b009454bbf1ac984bd8c2efc7e8058ee02c84dc162  npdfe_pkg.sv
fce4c69101a1a9c400918a37e84dd1ba6ed3efd30d38797c82f6fafab3c94e2f  npdfe_predictor.sv
2b75afb4b076a0f0bab420ebc12017d005241029f3b7c73ba7d3b4e9ac2e3cc4  npdfe_reset_sync.sv
3042bbdec8d81644ca72648c9fe8eb84df2f88aca38eebd12ee3fa8d69cbe920  npdfe_sequencer.sv
87b5710665c1a115a7680d3dae551d382e1b29856da706b5fed7f2f4a4c1fb61  npdfe_sram_sp.sv
7b5885cd6d50d30f37d62c1fe5f6b5f9ffa223f37f45af5d52a6c0d2f2d452cf  npdfe_sram_tp.sv
32eb5107b65d5b888492cfe181dcbe311b8c4e97fbbc9635ff7abe6e360c0d27  npdfe_sync.sv
2ab5b27a6f2be379261abf3d349ec34ec53f504157e7e822805d9e26c3406ba2  npdfe_tap_update.sv
e11774886d25d506417d036d8d2f57b263b17ceadb36cec4665db9eee32c1228  npdfe_training.sv
b46f6200dc5ec6fa9e84ff44107b5df01c1becbf9dec303983d3617e382d9077  npdfe_writer.sv
