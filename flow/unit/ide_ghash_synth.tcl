# Unit synthesis of ide_ghash at the ASAP7 RVT slow corner
yosys -import

set repo [file normalize [file join [file dirname [info script]] ..]]
set build_dir [file normalize [expr {[info exists ::env(GHASH_BUILD)] ? $::env(GHASH_BUILD) : "$repo/build/ghash/synth"}]]
set kit_lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $build_dir/lib

# Liberty copies
# ABC cannot read gzipped Liberty, so the combinational libraries are
# unpacked into the build folder.
set comb_libs {}
foreach name {SIMPLE_RVT_SS_nldm_211120 AO_RVT_SS_nldm_211120 OA_RVT_SS_nldm_211120 INVBUF_RVT_SS_nldm_220122} {
  set lib $build_dir/lib/asap7sc7p5t_$name.lib
  if {![file exists $lib]} {
    exec gzip -dc $kit_lib_dir/asap7sc7p5t_$name.lib.gz > $lib
  }
  lappend comb_libs -liberty $lib
}
set seq_lib $build_dir/lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
file copy -force $kit_lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $seq_lib

# Elaborate
read_slang $repo/rtl/ide_ghash.sv $repo/rtl/ide_ghash_multiply.sv --top ide_ghash
hierarchy -check -top ide_ghash
synth -flatten -top ide_ghash
chformal -remove

# Map
set dont_use {-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG*}
dfflibmap -liberty $seq_lib {*}$dont_use
opt -purge

set constraints [open $build_dir/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_R"
puts $constraints "set_load 3.898"
close $constraints
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script -constr $build_dir/abc.constr -D 1000 {*}$comb_libs -liberty $seq_lib {*}$dont_use

hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
opt_clean -purge

# Reports
tee -o $build_dir/stat.txt stat {*}$comb_libs -liberty $seq_lib
write_verilog -noattr -noexpr $build_dir/ide_ghash.v
