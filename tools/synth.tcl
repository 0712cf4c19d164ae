# Synthesis of lander_pucch at the slow corner
# Words: threads, output folder, constraints, then the RTL files in order

lassign $argv threads out sdc
set sources [lrange $argv 3 end]
file mkdir $out
set_thread_count $threads

# Liberty in the Makefile's order: standard cells first, since the first file
# sets the units, then the macros
read_liberty $::env(LIBERTY_FILES)

# Cells barred by the platform, plus every flop without a scan twin
# Scan swaps DFFHQN for SDFH after the floorplan, so only DFFHQN may be chosen.
# RVT cells stay barred; the instantiated clock gate keeps its cell.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
  DFFHQx4* DFFLQ* DFFASR* DHL* DLL*
  *_ASAP7_75t_R
}

read_rtl -top lander_pucch {*}$sources

# Registers as written
# The sign-off RTL comparison pairs registers by name, so none may be merged,
# dropped for being constant, or stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Revision tie cells
# The tie cell of each bit that the revision leaves open is a spare for a
# metal change, and would be dropped as a cell that nothing reads.
set revision_ties [get_cells -quiet register_file.revision.tie*]
if {[llength $revision_ties] != 16} {
    error "[llength $revision_ties] revision tie cells, expected 16"
}
set_dont_touch $revision_ties

read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out/stages

report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record $out/registers.tsv
write_netlist $out/lander_pucch.v
