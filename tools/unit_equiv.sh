#!/bin/bash
# Proves a unit's RTL after a power change equal to its RTL before, with eqcheck
# Usage: tools/unit_equiv.sh FOLDER TOP BEFORE_DIR AFTER_DIR FILE...
# Both sides are the same list of RTL files, read from BEFORE_DIR and AFTER_DIR: the
# reference is the unit's RTL before, the candidate a synthesis of its RTL after.
# Clock gates of the kit are compared as the enables they are; scan_en is held at 0.
set -euo pipefail

folder=$1
top=$2
before=$3
after=$4
shift 4
threads=${EQUIV_THREADS:-4}
wall=${EQUIV_WALL_S:-3600}

kit=$FLOW_HOME/platforms/asap7/lib/NLDM
libraries=()
for vt in LVT RVT SLVT; do
    libraries+=($kit/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*)
done
libraries+=($kit/fakeram_256x64.lib)
library_words=()
for library in "${libraries[@]}"; do
    library_words+=(--lib "$library")
done

rm -rf "$folder"
mkdir -p "$folder/in"
work=$(cd "$folder" && pwd -P)
files=()
for file in "$@"; do files+=("$before/$file"); done
gatesyn ref --top "$top" --threads "$threads" "${library_words[@]}" \
    --findings "$work/in/before.findings.txt" -o "$work/in/before.v" "${files[@]}"
files=()
for file in "$@"; do files+=("$after/$file"); done
gatesyn --top "$top" --threads "$threads" "${library_words[@]}" --same-polarity \
    --dont-use 'DFFHQx4_*' --stages "$work/in/stages" -o "$work/in/after.v" "${files[@]}" > "$work/synth.log" 2>&1

{
    echo "input_paths:"
    echo "  - ['in/before.v', 'in/before.v.boxes']"
    echo "  - ['in/after.v', 'in/before.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: [$(printf "'%s', " "${libraries[@]}" | sed 's/, $//')]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "constants: {scan_en: 0}"
    echo "hints: ['in/stages']"
    echo "threads: $threads"
    echo "budget_wall_s: $wall"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
