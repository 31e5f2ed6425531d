#!/usr/bin/env bash
# Equivalence of the placed netlist with the RTL

set -euo pipefail

# Inputs
for name in EQUIV_RUN EQUIV_ODB EQUIV_STAGES EQUIV_RTL EQUIV_TOP EQUIV_CLOCKS THREADS EQUIV_BUDGET_S \
            LIB_SLOW IO_LIB_SLOW MACRO_LIBS_SLOW; do
  if [[ -z "${!name:-}" ]]; then
    echo "equivalence: $name is not set" >&2
    exit 5
  fi
done
if [[ ! -s "$EQUIV_ODB" ]]; then
  echo "equivalence: no placed database $EQUIV_ODB" >&2
  exit 5
fi
if [[ ! -s "$EQUIV_STAGES/hints.lec" ]]; then
  echo "equivalence: no stages of synthesis in $EQUIV_STAGES" >&2
  exit 5
fi
libraries=("$LIB_SLOW" "$IO_LIB_SLOW")
read -r -a macro_libraries <<< "$MACRO_LIBS_SLOW"
libraries+=("${macro_libraries[@]}")

# Fresh run folder, by its real path
# eqcheck refuses a path through a symbolic link, and inputs in its own folder.
mkdir -p "$EQUIV_RUN"
run=$(realpath "$EQUIV_RUN")
rm -rf "$run/in" "$run/raw" "$run/report.json" "$run/eqcheck.log" "$run/run.log"
mkdir -p "$run/in" "$run/raw"
start=$(date +%s)

# Reference from the RTL
# --all-boxes keeps the scan input pads, which the RTL leaves unread and the netlist keeps.
lib_flags=()
for lib in "${libraries[@]}"; do
  lib_flags+=(--lib "$lib")
done
read -r -a rtl_files <<< "$EQUIV_RTL"
gatesyn ref --top "$EQUIV_TOP" "${lib_flags[@]}" --all-boxes \
  --findings "$run/raw/ref.findings" -o "$run/raw/ref.v" "${rtl_files[@]}" > "$run/ref.log" 2>&1 \
  || { tail -20 "$run/ref.log" >&2; echo "equivalence: the reference was not written" >&2; exit 4; }
if grep -q '^stop' "$run/raw/ref.findings"; then
  echo "equivalence: the reference stopped, see $run/raw/ref.findings" >&2
  exit 4
fi
grep '^x ' "$run/raw/ref.findings" | sed 's/^/equivalence: reference finding /' || true

# Netlist from the placed database
EQUIV_NETLIST="$run/raw/net.v" laypnr -threads "$THREADS" -exit "$(dirname "$0")/equiv_netlist.tcl" \
  > "$run/netlist.log" 2>&1 \
  || { tail -20 "$run/netlist.log" >&2; echo "equivalence: the netlist was not written" >&2; exit 3; }

# Pad edits
# The scan_en and test_mode pads become wires on every side, because a pad is compared at its
# pins alone and a held port would not pass it. The RTL ties the scan output pads low, and the
# chains drive them only in shift mode, so the netlist's scan output pads are tied low too.
held=(--through u_pad_scan_en u_pad_test_mode)
python3 "$(dirname "$0")/equiv_strip.py" "$run/raw/ref.v" "$run/in/ref.v" "${held[@]}"
python3 "$(dirname "$0")/equiv_strip.py" "$run/raw/net.v" "$run/in/net.v" "${held[@]}" \
  --tie u_pad_scan_out_0 u_pad_scan_out_1 u_pad_scan_out_2 u_pad_scan_out_3
cp "$run/raw/ref.v.boxes" "$run/in/ref.v.boxes"

# Stages of synthesis, with the same pad edits as the reference
cp -r "$EQUIV_STAGES" "$run/in/stages"
for stage in "$run"/in/stages/*.v; do
  python3 "$(dirname "$0")/equiv_strip.py" "$stage" "$stage" "${held[@]}" > /dev/null
done

# Job
# golden_x free: an x of the RTL is compared for every value it can take, so the netlist must
# match each of them. control_rule off: several clocks.
quote_list() {
  local out="" item
  for item in "$@"; do
    out+="${out:+, }'$item'"
  done
  echo "[$out]"
}
read -r -a clocks <<< "$EQUIV_CLOCKS"
cat > "$run/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$EQUIV_TOP'
verilog_design2_top: '$EQUIV_TOP'
liberty_files: $(quote_list "${libraries[@]}")
mode: replace
golden_x: free
coarse_cells: true
clock: $(quote_list "${clocks[@]}")
control_rule: off
constants: {scan_en: 0, test_mode: 0}
hints: ['in/stages']
budget_wall_s: $EQUIV_BUDGET_S
threads: $THREADS
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

# Prove
status=0
(cd "$run" && timeout $((EQUIV_BUDGET_S + 120)) eqcheck --config job.yaml) > "$run/run.log" 2>&1 || status=$?
grep -E 'Verdict|Found difference|diagnosis' "$run/run.log" | sort -u | cut -c1-400 || true
verdict=$(python3 -c "import json, sys; print(json.load(open(sys.argv[1])).get('verdict', ''))" "$run/report.json" 2>/dev/null || true)
echo "equivalence: exit $status, verdict ${verdict:-none}, $(( $(date +%s) - start )) s, log $run/run.log"
if [[ $status -ne 0 ]]; then
  exit "$status"
fi
if [[ "$verdict" != "EQUIVALENT" ]]; then
  echo "equivalence: exit 0 without the verdict EQUIVALENT in report.json" >&2
  exit 5
fi
