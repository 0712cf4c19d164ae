# Synthesis of the change order's logic alone, for splicing into the routed base
# Words: threads, output folder, constraints, then the sources

lassign $argv threads out sdc
set sources [lrange $argv 3 end]
file mkdir $out
set_thread_count $threads

read_liberty $::env(LIBERTY_FILES)

# The base's dont-use list, so that every flop has its scan twin
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
  DFFHQx4* DFFLQ* DFFASR* DHL* DLL*
  *_ASAP7_75t_R
}

read_rtl -top clamp_logic {*}$sources

# Registers as written, with the RTL's names and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc $sdc

# Area first: the change order has a budget of cells, and its paths a cycle
synthesize -goal area

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 5 > $out/paths.txt
write_netlist $out/clamp_logic.v
