yosys -import

# views of the cells and macros that the other wrappers instantiate
foreach lib $::env(BANK_LIBS) {
  read_liberty -lib $lib
}
read_slang --threads 1 --keep-hierarchy --ignore-assertions --top aoi_core \
  --blackboxed-module aoi_sram_1p_512x32 --blackboxed-module aoi_clk_gate -f $::env(BANK_FILES)
hierarchy -top aoi_core

# Calibration banks, marked before flattening. keep holds them once the cone
# is cut, since nothing reads their data then.
setattr -set keep_through_reset 1 -set keep 1 {aoi_seg_lane$*/t:aoi_sram_1p_512x32}
flatten

# fan-in of the banks' pins, up to registers, ports and black boxes
select -set cone a:keep_through_reset %ci1 %cie* %ci1
delete @cone %n c:* %i
hierarchy -top aoi_core -purge_lib
opt_clean
techmap
aigmap
opt_clean
stat
write_json $::env(BANK_JSON)
