# Synthesis of the metal revision's logic alone, onto the spare cells' masters
# Words: threads, output folder, constraints, then the sources

lassign $argv threads out sdc
set sources [lrange $argv 3 end]
file mkdir $out
set_thread_count $threads

read_liberty $::env(LIBERTY_FILES)

# Only the masters of the spare groups, LVT. DFFHQNx1 stands for the spare
# scan flop SDFHx1, whose scan pins stay on its chain.
set_dont_use *
unset_dont_use {
  NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L INVx1_ASAP7_75t_L
  AOI22x1_ASAP7_75t_L OAI22x1_ASAP7_75t_L BUFx2_ASAP7_75t_L
  DFFHQNx1_ASAP7_75t_L
}

read_rtl -top status_logic {*}$sources

# Registers as written, with the RTL's names and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc $sdc

# Area first: every gate is a spare cell that the change uses up
synthesize -goal area

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 5 > $out/paths.txt
write_netlist $out/status_logic.v
