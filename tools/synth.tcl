# Synthesis of the block, run by gatesyn from tools/tools.mk

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT_DIR)
file mkdir $out_dir

set_thread_count [env_or SYNTH_THREADS 2]

# Libraries, standard cells first for the units
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -low {sg13g2_tielo L_LO} -high {sg13g2_tiehi L_HI}

# Keep every register of the text under its own name and polarity, so that
# the sign-off register check and the equivalence check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources from the file list, paths from the repository root
set sources {}
set list [open $::env(SYNTH_FILELIST)]
foreach line [split [read $list] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} {
    continue
  }
  lappend sources $line
}
close $list

set parameters {}
foreach assignment [env_or SYNTH_PARAMETERS ""] {
  lappend parameters -parameter $assignment
}
set defines {}
foreach definition [env_or SYNTH_DEFINES ""] {
  lappend defines -define $definition
}
read_rtl -top $top {*}$parameters {*}$defines {*}$sources

read_sdc -read_dir [env_or SYNTH_SDC_DIR [file dirname $::env(SYNTH_SDC)]] $::env(SYNTH_SDC)

synthesize -effort [env_or SYNTH_EFFORT medium] -stages $out_dir/stages

report_results > $out_dir/synth_results.txt
report_estimate > $out_dir/synth_estimate.txt
report_cell_usage -flat > $out_dir/synth_cells.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
write_netlist $out_dir/$top.v
