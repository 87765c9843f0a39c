# Synthesis of davangere_map

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
puts "synthesis of $top into $out"

# Read the slow corner views and the wire figures
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}
flow_source $::env(SYNTH_RC)

# Bar cells that the layout cannot take
# The scan swap turns DFFHQN into SDFH after the floorplan, so every other flop is barred,
# as are the scan flops themselves. The RVT buffers are read only for the port driver.
set_dont_use [list \
  *x1p*_ASAP7* *xp*_ASAP7* \
  SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* \
  *_ASAP7_75t_R]

set_thread_count $::env(SYNTH_THREADS)

# Read the RTL
set rtl_options [list -top $top]
foreach folder $::env(SYNTH_INCLUDES) {
  lappend rtl_options -include $folder
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_FILES)

# Keep every register of the RTL, in its own polarity
# The sign-off check of the netlist against the RTL pairs registers by name, and the
# scan chains and equivalence checks rely on the same flip-flops.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Keep module paths in cell names for placement by region
set_keep_hierarchy -all -across

# Read the functional constraints
if {$::env(SYNTH_SDC) ne ""} {
  read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
}

# Synthesize, keeping the inner stages for equivalence checking
file delete -force $out/stages
synthesize -effort high -stages $out/stages

# Write the netlist and the register record
write_netlist -flat -paths $out/synth.v
write_register_record -flat $out/synth_registers.tsv

# Report results, area by module and the worst paths
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cell_usage.txt
report_design_area > $out/synth_area.txt
report_estimate -path_count 4 > $out/synth_estimate.txt
report_checks -path_count 30 -format end > $out/synth_endpoints.txt
report_checks -path_count 10 > $out/synth_paths.txt
report_check_types -violators > $out/synth_electrical.txt
report_self_check > $out/synth_self_check.txt
puts "synthesis of $top done"
