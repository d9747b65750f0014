# Synthesis of the ECO cells (yosys -c)

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set out $::env(ECO_CELLS_JSON)

yosys read_verilog -sv [file join [file dirname [info script]] saturation_cells.sv]
yosys hierarchy -check
yosys synth -run begin:fine
yosys synth -run fine:check -noalumacc

# Map to LVT cells at the slow corner, with the flow's cell restrictions
set liberty_args {}
foreach kind {AO INVBUF OA SIMPLE} {
  foreach file [glob $lib_dir/asap7sc7p5t_${kind}_LVT_SS_nldm_*.lib.gz] {
    lappend liberty_args -liberty $file
  }
}
yosys abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args \
  -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG* -D 1111
yosys opt_clean -purge
yosys stat
yosys write_json $out
