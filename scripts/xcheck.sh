#!/usr/bin/env bash
set -uo pipefail

if [ -z "${SIM_RUN:-}" ]; then
    echo "xcheck: SIM_RUN is not set; run it through make, which takes the simulator from tools/tools.mk"
    exit 1
fi

cd "$(dirname "$0")/.."
out=${XCHECK_DIR:-build/checks/xcheck}
mkdir -p "$out"

if [ $# -eq 0 ]; then
    label=rtl
    sources=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || exit 1
else
    label=${XCHECK_LABEL:-$(basename "$1" .v)}
    sources="$*"
fi
for file in $sources; do
    [ -f "$file" ] || { echo "xcheck: $file not found"; exit 1; }
done

log=$out/$label.log
timeout "${XCHECK_TIMEOUT:-900}" $SIM_RUN $sources scripts/xcheck_tb.sv --top xcheck_tb > "$log" 2>&1
status=$?

grep -E '^(unknown at|xcheck:)' "$log" | head -30
if [ $status -ne 0 ]; then
    echo "xcheck $label: FAIL (simulator exit $status, see $log)"
    tail -5 "$log"
    exit 1
fi
if grep -q '^XCHECK FAIL' "$log" || ! grep -q '^XCHECK PASS' "$log"; then
    echo "xcheck $label: FAIL (see $log)"
    exit 1
fi
echo "xcheck $label: PASS"
