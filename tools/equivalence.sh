#!/usr/bin/env bash
set -euo pipefail

netlist=$1
# eqcheck refuses paths through symbolic links and inputs in its working folder
work=$(realpath "$2")
mkdir -p "$work/in"
cd "$work"

lib_dir=$PLATFORM_DIR/lib/NLDM
libs=()
for vt in RVT LVT SLVT; do
    libs+=("$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz")
    for group in SIMPLE AO OA; do
        libs+=("$lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz")
    done
    libs+=("$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
for macro in fakeram_256x128 fakeram7_256x32 fakeregfile_64x64; do
    libs+=("$lib_dir/$macro.lib")
done
# the checker reads plain Liberty only
mkdir -p in/lib
plain=()
for lib in "${libs[@]}"; do
    name=$(basename "$lib" .gz)
    if [[ $lib == *.gz ]]; then gzip -dc "$lib" > "in/lib/$name"; else cp "$lib" "in/lib/$name"; fi
    plain+=("in/lib/$name")
done

lib_args=()
for lib in "${plain[@]}"; do lib_args+=(--lib "$lib"); done
gatesyn ref --top "$DESIGN_TOP" "${lib_args[@]}" --remove-port scan_out \
    --findings in/findings.txt -o in/ref.v $RTL_FILES

# the scan outputs become plain wires in a copy of the netlist
python3 - "$netlist" in/net.v <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, sep, rest = text.partition(");")
head = re.sub(r",\s*scan_out\b", "", head)
head = re.sub(r"\bscan_out\s*,", "", head)
rest = re.sub(r"\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;", r"wire \1scan_out;", rest)
open(sys.argv[2], "w").write(head + sep + rest)
PY

cp -r "$SYNTH_OUT/stages" in/stages
cp -r "$SYNTH_OUT/hints" in/hints

{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$DESIGN_TOP'"
    echo "verilog_design2_top: '$DESIGN_TOP'"
    printf "liberty_files: [%s]\n" "$(printf "'%s', " "${plain[@]}" | sed 's/, $//')"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: ['core_clk', 'tap_tck']"
    echo "control_rule: off"
    echo "constants: {scan_en: 0, test_mode: 0}"
    echo "hints: ['in/stages', 'in/hints']"
    echo "threads: $THREADS"
    echo "budget_wall_s: 1800"
    echo "report_json: 'report.json'"
} > job.yaml

eqcheck --config job.yaml
