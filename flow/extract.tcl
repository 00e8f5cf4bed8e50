# Parasitics for the timing views

# Extract the routed DEF in OpenROAD with the kit's technology LEF, which
# keeps its cut resistances, and write one copy for each corner.
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
set out_dir [file dirname $::env(EXTRACT_OUT)]
set nominal $out_dir/view_nominal.spef
write_spef $nominal

# Corner capacitance, nominal at typical and 12% off it at the slow and fast
# corners, the spread that sign-off's RC corners take on this kit
foreach {corner scale} {slow 1.12 typ 1.0 fast 0.88} {
  set in [open $nominal]
  set out [open $out_dir/view_$corner.spef.new w]
  set changed 0
  while {[gets $in line] >= 0} {
    if {!$changed && [regexp {^\*C_UNIT 1 PF$} $line]} {
      set line "*C_UNIT $scale PF"
      set changed 1
    }
    puts $out $line
  }
  close $in
  close $out
  if {!$changed} {
    puts "extract: no capacitance unit of 1 PF in $nominal"
    exit 1
  }
  file rename -force $out_dir/view_$corner.spef.new $out_dir/view_$corner.spef
}
file delete $nominal
puts "extract: wrote the slow, typical and fast parasitics beside $::env(EXTRACT_OUT)"
