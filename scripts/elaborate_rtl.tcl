yosys -import

set root [expr {[info exists ::env(RTL_ROOT)] ? $::env(RTL_ROOT) : $::env(ROOT)}]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# BLACK BOXES
# The clock gate cell and the memories stay instances, and the testbench
# links their simulation models.
read_liberty -lib $lib_dir/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
foreach macro {fakeram7_64x256 fakeram7_128x64 fakeram_256x128} {
  read_liberty -lib $lib_dir/$macro.lib
}

# SOURCES
read_slang -D SYNTHESIS --compat=vcs --ignore-assertions --top atcam_top \
  $root/rtl/common/clock_gate.sv \
  $root/rtl/common/sync_2ff.sv \
  $root/rtl/common/reset_sync.sv \
  $root/rtl/common/sram_64x256.sv \
  $root/rtl/common/sram_128x64.sv \
  $root/rtl/common/sram_256x128.sv \
  $root/rtl/key_builder/key_builder.sv \
  $root/rtl/lookup_slice/secded_decode.sv \
  $root/rtl/lookup_slice/bucket_codeword.sv \
  $root/rtl/lookup_slice/lookup_slice.sv \
  $root/rtl/atcam_top/secded_encode.sv \
  $root/rtl/atcam_top/write_staging.sv \
  $root/rtl/atcam_top/ring_node.sv \
  $root/rtl/atcam_top/atcam_top.sv

# ELABORATION ONLY
# Processes become registers and multiplexers, and nothing is optimized, so
# an unknown value travels as it would in the RTL. Initial values are
# dropped, since every register must start unknown.
setattr -unset init
hierarchy -check -top atcam_top
yosys proc
flatten
opt_clean
write_verilog -noattr $::env(OUT)
