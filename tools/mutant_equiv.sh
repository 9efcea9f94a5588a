#!/usr/bin/env bash
# usage: tools/mutant_equiv.sh [--check] OUT [NAME...]
# Exits 0 when every mutant is proved equal to the RTL. With --check it runs the check mutants,
# which must be told apart, and then exits 1.
set -euo pipefail

check=0
if [ "${1:-}" = "--check" ]; then
    check=1
    shift
fi
if [ $# -lt 1 ]; then
    echo "usage: tools/mutant_equiv.sh [--check] OUT [NAME...]"
    exit 1
fi
out=$(realpath -m "$1")
shift
root=$(cd "$(dirname "$0")/.." && pwd)
seconds=${EQUIV_SECONDS:-900}

for tool in gatesyn eqcheck python3 timeout; do
    command -v $tool > /dev/null || { echo "mutant equivalence: $tool not found"; exit 1; }
done

if [ $# -gt 0 ]; then
    names=("$@")
elif [ $check -eq 1 ]; then
    names=(check_93)
else
    names=(mutant_3 mutant_22 mutant_103)
fi

# unit of each proof and its held inputs
# Mutant 103 is proved in the functional mode alone, with both test pins low as on the board.
declare -A units=(
    [mutant_3]=bpm_channel
    [mutant_22]=churubusco
    [mutant_103]=bpm_channel
    [check_93]=bpm_channel
)
declare -A constants=(
    [mutant_3]="{}"
    [mutant_22]="{}"
    [mutant_103]="{test_mode: 0, scan_en: 0}"
    [check_93]="{}"
)
declare -A parameters=(
    [churubusco]=""
    [bpm_channel]="-G M=1"
)
declare -A resets=(
    [churubusco]="{rst_n: 0}"
    [bpm_channel]="{clk_rst_n: 0, sample_rst_n: 0}"
)

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libs=(
    "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
    "$kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"
    "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib"
)
lefs=(
    "$kit/sg13g2_stdcell/lef/sg13g2_tech.lef"
    "$kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef"
    "$kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef"
)
lib_args=()
for file in "${libs[@]}"; do
    [ -f "$file" ] || { echo "mutant equivalence: $file not found"; exit 1; }
    lib_args+=(--lib "$file")
done
lef_args=()
for file in "${lefs[@]}"; do
    [ -f "$file" ] || { echo "mutant equivalence: $file not found"; exit 1; }
    lef_args+=(--lef "$file")
done

design_files=$(cd "$root" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

mkdir -p "$out"
out=$(realpath "$out")

# the checker takes pads for black boxes, which would cut the held test pins off the core
pads_as_wires() {
    python3 - "$1" <<'EOF'
import re
import sys

path = sys.argv[1]
pad = re.compile(r"^[ \t]*(sg13g2_IOPad\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
pin = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def wire(match):
    pins = dict(pin.findall(match.group(3)))
    if "pad" in pins and "p2c" in pins:
        return f"  assign {pins['p2c']} = {pins['pad']} ;"
    if "pad" in pins and "c2p" in pins:
        return f"  assign {pins['pad']} = {pins['c2p']} ;"
    return ""


text, count = pad.subn(wire, open(path).read())
if count == 0:
    sys.exit(f"{path}: no pad cell")
open(path, "w").write(text)
EOF
}

# reference of the original rtl, once for each unit
reference() {
    local unit=$1
    local folder=$out/reference/$unit
    [ -f "$folder/ref.v" ] && return 0
    rm -rf "$folder"
    mkdir -p "$folder"
    local sources=()
    for file in $design_files; do
        sources+=("$root/$file")
    done
    if ! gatesyn ref --top "$unit" ${parameters[$unit]} "${lib_args[@]}" --threads 4 \
        --findings "$folder/findings.txt" -o "$folder/ref.v" "${sources[@]}" > "$folder/ref.log" 2>&1; then
        echo "$unit: no reference, see $folder/ref.log"
        rm -f "$folder/ref.v"
        return 1
    fi
    if [ "$unit" = churubusco ] && ! pads_as_wires "$folder/ref.v"; then
        rm -f "$folder/ref.v"
        return 1
    fi
}

# prove one mutant: synthesis of the mutated rtl, then the checker against the reference
# Returns 0 for equivalent, 2 for a difference and 1 for anything else.
prove() {
    local name=$1
    local mutation=$root/scripts/mutations/$name.sed
    local work=$out/$name
    local unit=${units[$name]:-}
    [ -f "$mutation" ] || { echo "$name: $mutation not found"; return 1; }
    [ -n "$unit" ] && [ -n "${constants[$name]:-}" ] || { echo "$name: no unit or held inputs given"; return 1; }
    local file
    file=$(sed -n '1s/^# *//p' "$mutation")
    [ -f "$root/$file" ] || { echo "$name: the mutation names no file of the rtl"; return 1; }

    rm -rf "$work"
    mkdir -p "$work/rtl" "$work/synth" "$work/job/in"
    local mutated=()
    for source in $design_files; do
        cp "$root/$source" "$work/rtl/"
        mutated+=("$work/rtl/$(basename "$source")")
    done
    sed -i -f "$mutation" "$work/rtl/$(basename "$file")"
    if cmp -s "$root/$file" "$work/rtl/$(basename "$file")"; then
        echo "$name: the mutation does not apply to $file"
        return 1
    fi
    diff "$root/$file" "$work/rtl/$(basename "$file")" > "$work/mutation.diff" || true

    local start=$SECONDS
    reference "$unit" || return 1

    # the chip through its own synthesis script, a unit with the same libraries and register rules
    if [ "$unit" = churubusco ]; then
        (cd "$root" && gatesyn tools/synth.tcl "$work/synth" "${mutated[@]}") > "$work/synth.log" 2>&1 \
            || { echo "$name: synthesis failed, see $work/synth.log"; return 1; }
    else
        gatesyn --top "$unit" ${parameters[$unit]} "${lib_args[@]}" "${lef_args[@]}" --same-polarity \
            --registers keep --threads 4 --stages "$work/synth/stages" -o "$work/synth/$unit.v" \
            "${mutated[@]}" > "$work/synth.log" 2>&1 \
            || { echo "$name: synthesis failed, see $work/synth.log"; return 1; }
    fi

    # inputs one folder below the job, as the checker wants them
    cp "$out/reference/$unit/ref.v" "$out/reference/$unit/ref.v.boxes" "$work/job/in/"
    cp "$work/synth/$unit.v" "$work/job/in/net.v"
    cp -r "$work/synth/stages" "$work/job/in/stages"
    if [ "$unit" = churubusco ]; then
        pads_as_wires "$work/job/in/net.v" || { echo "$name: netlist without pads"; return 1; }
    fi

    # an x that the rtl leaves open may take any value in the netlist
    local golden_x=free
    if grep -qE '^(x|undriven|full_case|parallel_case) ' "$out/reference/$unit/findings.txt"; then
        golden_x=dont_care
    fi

    local lib_list
    lib_list=$(printf "'%s', " "${libs[@]}")
    cat > "$work/job/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: $unit
verilog_design2_top: $unit
liberty_files: [${lib_list%, }]
mode: reset
reset: ${resets[$unit]}
reset_cycles: 4
golden_x: $golden_x
coarse_cells: true
clock: [clk, sample_clk]
control_rule: off
constants: ${constants[$name]}
hints: ['in/stages']
threads: 4
budget_wall_s: $seconds
report_json: report.json
log_file: eqcheck.log
EOF

    # the budget ends the search, and the time-out catches a checker that overruns it
    local status=0
    (cd "$work/job" && timeout $((seconds + 120)) eqcheck --config job.yaml) > "$work/equiv.log" 2>&1 || status=$?
    local took=$((SECONDS - start))
    local verdict
    verdict=$(grep -m1 -o 'Verdict: .*' "$work/equiv.log" | sed 's/; ladder left out.*//' | cut -c1-240 || true)
    case $status in
        0)
            if [[ "$verdict" != "Verdict: EQUIVALENT"* ]]; then
                echo "$name: exit 0 without an equivalent verdict ($took s), see $work/equiv.log"
                return 1
            fi
            echo "$name: equivalent ($took s), $verdict"
            return 0
            ;;
        1)
            echo "$name: NOT equivalent ($took s), ${verdict:-no verdict line}"
            return 2
            ;;
        124)
            echo "$name: timed out after $took s, see $work/equiv.log"
            ;;
        *)
            echo "$name: no answer (exit $status, $took s), ${verdict:-see $work/equiv.log}"
            ;;
    esac
    return 1
}

failed=0
told=0
for name in "${names[@]}"; do
    status=0
    prove "$name" || status=$?
    [ $status -eq 2 ] && told=$((told + 1))
    [ $status -ne 0 ] && failed=1
done

if [ $check -eq 1 ]; then
    if [ $told -eq ${#names[@]} ]; then
        echo "mutant equivalence: the check mutants are told apart, as they must be"
        exit 1
    fi
    echo "mutant equivalence: $told of ${#names[@]} check mutants told apart, so a proof is wrong"
    exit 0
fi
if [ $failed -ne 0 ]; then
    echo "mutant equivalence: FAIL"
    exit 1
fi
echo "mutant equivalence: PASS"
