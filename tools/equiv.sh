#!/bin/bash
# Equivalence of a gate netlist of lander_pucch with the RTL
# Usage: tools/equiv.sh FOLDER NETLIST STAGES RTL_FILES..
# LIBERTY_FILES names the libraries; EQUIV_THREADS and EQUIV_WALL_S bound the run.
# EQUIV_REGISTERS may name a file of used spare flops and the registers they hold.

set -euo pipefail

folder=$1
netlist=$2
stages=$3
shift 3

# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real folder with every input one level below.
mkdir -p "$folder"
work=$(cd "$folder" && pwd -P)
rm -rf "$work/in" "$work/report.json" "$work/equiv.log"
mkdir -p "$work/in/lib"

# Libraries, unpacked
libraries=()
for library in $LIBERTY_FILES; do
  name=$(basename "$library" .gz)
  if [[ $library == *.gz ]]; then
    gzip -dc "$library" > "$work/in/lib/$name"
  else
    cp "$library" "$work/in/lib/$name"
  fi
  libraries+=("in/lib/$name")
done

# Reference from the RTL, without the scan outputs that only the netlist drives
reference_libraries=()
for library in "${libraries[@]}"; do
  reference_libraries+=(--lib "$work/$library")
done
gatesyn ref --threads "$EQUIV_THREADS" --top lander_pucch "${reference_libraries[@]}" \
  --remove-port scan_out --findings "$work/in/findings.txt" -o "$work/in/reference.v" "$@"

# Free spare flops feed scan inputs alone, which scan_en at 0 never reads, so
# they are left out of the candidate
python3 scripts/drop_output.py "$netlist" scan_out "$work/in/netlist_ports.v"
python3 scripts/drop_spares.py "$work/in/netlist_ports.v" "$work/in/netlist.v" \
  ${EQUIV_REGISTERS:+--registers "$EQUIV_REGISTERS"}
cp -r "$stages" "$work/in/stages"

# An x that the RTL leaves open may take any value in the netlist
golden_x=free
if grep -q -E '^(x|undriven|full_case|parallel_case)\b' "$work/in/findings.txt"; then
  golden_x=dont_care
  echo "equiv: the reference leaves values open, so golden_x is dont_care"
fi

quoted=$(printf "'%s', " "${libraries[@]}")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: 'lander_pucch'
verilog_design2_top: 'lander_pucch'
liberty_files: [${quoted%, }]
ignored_cells: ['TAPCELL*', 'FILLER*', 'DECAP*']
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk_core', 'clk_ring']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $EQUIV_THREADS
budget_wall_s: $EQUIV_WALL_S
report_json: 'report.json'
log_file: 'equiv.log'
EOF

cd "$work"
eqcheck --config job.yaml
cd - > /dev/null
python3 tools/equiv_report.py "$work/report.json"
