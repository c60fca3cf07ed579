# Rough cell count of the spine, run from the repository root with yosys -c
yosys -import
file mkdir build/unit/spine

set lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set seq $lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
set logic {}
foreach name {SIMPLE_RVT_SS_nldm_211120 AO_RVT_SS_nldm_211120 OA_RVT_SS_nldm_211120 INVBUF_RVT_SS_nldm_220122} {
  lappend logic -liberty $lib/asap7sc7p5t_$name.lib.gz
}

read_liberty -lib $seq
read_slang rtl/txg_pkg.sv rtl/lib/clock_gate.sv rtl/lib/sync_cell.sv rtl/lib/reset_sync.sv \
  rtl/spine/ahb_slave.sv rtl/spine/core_handshake.sv rtl/spine/desc_router.sv rtl/spine/descriptor_queue.sv \
  rtl/spine/event_counter.sv rtl/spine/port_registers.sv rtl/spine/read_arbiter.sv rtl/spine/read_buffer.sv \
  rtl/spine/read_router.sv rtl/spine/reg_file.sv rtl/spine/request_queue.sv rtl/spine/txg_spine.sv --top txg_spine

synth -top txg_spine -flatten
tee -o build/unit/spine/synth_generic.txt stat

# ASAP7 mapping with the platform's dont-use list
dfflibmap -liberty $seq -dont_use *x1p* -dont_use *xp* -dont_use SDF* -dont_use ICG* -dont_use DFFL*
abc {*}$logic -dont_use *x1p* -dont_use *xp*
opt_clean
tee -o build/unit/spine/synth_mapped.txt stat
