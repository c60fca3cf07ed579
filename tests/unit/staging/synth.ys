# Generic synthesis of staging for a rough cell count, SRAM and clock gate cells as blackboxes
read_slang --blackboxed-module fakeram_256x128 --blackboxed-module ICGx1_ASAP7_75t_R rtl/txg_pkg.sv rtl/lib/clock_gate.sv rtl/lib/sram_256x128.sv rtl/model/fakeram_256x128.sv tests/models/ICGx1_ASAP7_75t_R.sv rtl/part/link_input.sv rtl/part/staging_bank_arbiter.sv rtl/part/aligner_output.sv rtl/part/aligner.sv rtl/part/staging.sv --top staging
synth -top staging -flatten
stat
