#!/bin/bash
# Proves a netlist equal to the RTL with eqcheck
# Usage: tools/equiv.sh FOLDER NETLIST STAGES scan|no-scan RTL...
set -euo pipefail

folder=$1
netlist=$2
stages=$3
scan=$4
shift 4
top=gable_mcu
threads=${EQUIV_THREADS:-4}
wall=${EQUIV_WALL_S:-3600}

kit=$FLOW_HOME/platforms/asap7/lib/NLDM
libraries=()
for vt in LVT RVT SLVT; do
    libraries+=($kit/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*)
done
libraries+=($kit/fakeram_256x64.lib)

# eqcheck refuses paths through links and inputs in its working folder
rm -rf "$folder"
mkdir -p "$folder/in"
work=$(cd "$folder" && pwd -P)

# Reference, with the scan outputs taken off once chains are stitched
remove=()
if [ "$scan" = scan ]; then
    remove=(--remove-port scan_out)
fi
library_words=()
for library in "${libraries[@]}"; do
    library_words+=(--lib "$library")
done
gatesyn ref --top $top --threads "$threads" "${library_words[@]}" "${remove[@]}" \
    --findings "$work/in/findings.txt" -o "$work/in/reference.v" "$@"

cp "$netlist" "$work/in/netlist.v"
if [ "$scan" = scan ]; then
    python3 "$(dirname "$0")/drop_output.py" "$work/in/netlist.v" scan_out
fi
cp -r "$stages" "$work/in/stages"

{
    echo "input_paths:"
    echo "  - ['in/reference.v', 'in/reference.v.boxes']"
    echo "  - ['in/netlist.v', 'in/reference.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: [$(printf "'%s', " "${libraries[@]}" | sed 's/, $//')]"
    echo "mode: replace"
    # An x that the RTL leaves open (a case without default, a read past an end) may take any
    # value in the netlist, as it did in synthesis
    if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt"; then
        echo "golden_x: dont_care"
    else
        echo "golden_x: free"
    fi
    echo "coarse_cells: true"
    echo "clock: ['clk_core', 'clk_aon']"
    # Two clocks: the pulse guards would refuse every crossing
    echo "control_rule: off"
    if [ "$scan" = scan ]; then
        echo "constants: {scan_en: 0}"
    fi
    echo "hints: ['in/stages']"
    echo "threads: $threads"
    echo "budget_wall_s: $wall"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
