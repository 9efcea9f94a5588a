#!/usr/bin/env bash
# usage: tools/equiv.sh NETLIST STAGES WORKDIR RTL_FILES...
set -euo pipefail

netlist=$1
stages=$2
work=$3
shift 3

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libs=(
    "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
    "$kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"
    "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib"
)

# eqcheck refuses paths through a link and inputs in its own folder
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in"
mkdir -p "$work/in"

# scan is stitched by the layout flow; compare the functional mode, with the scan enable and the
# test mode held at 0, over every output (in the functional mode result_data[7:0] carry the core's
# data, not the chain outputs)
scan_ports=()
constants="{}"
if grep -q 'sg13g2_sdf' "$netlist"; then
    constants="{scan_en: 0, test_mode: 0}"
fi

ref_args=()
for lib in "${libs[@]}"; do
    ref_args+=(--lib "$lib")
done
for port in "${scan_ports[@]}"; do
    ref_args+=(--remove-port "$port")
done
gatesyn ref --top churubusco "${ref_args[@]}" --threads 4 \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" "$@"

python3 - "$netlist" "$work/in/net.v" "$work/in/ref.v" "${scan_ports[@]}" <<'EOF'
import re
import sys

source, target, reference, *removed = sys.argv[1:]
cell = re.compile(r"^[ \t]*(sg13g2_IOPad\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
pin = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


# the checker takes pads for black boxes, which would cut the held test pins off the core,
# so each signal pad becomes the wire that it is and supply pads go
def pads_as_wires(design):
    def wire(match):
        pins = dict(pin.findall(match.group(3)))
        inside, outside = pins.get("p2c", pins.get("c2p", "")), pins.get("pad", "")
        if not inside or not outside:
            return ""
        if "p2c" in pins:
            return f"  assign {inside} = {outside} ;"
        return f"  assign {outside} = {inside} ;"
    return cell.sub(wire, design)


text = pads_as_wires(open(source).read())
golden = pads_as_wires(open(reference).read())

for port in removed:
    header = re.search(r"module\s+churubusco\s*\(([^;]*)\)\s*;", text)
    names = [name.strip() for name in header.group(1).split(",") if name.strip() != port]
    text = text[:header.start(1)] + ", ".join(names) + text[header.end(1):]
    text = re.sub(r"\boutput(\s*\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;", r"wire\1 " + port + ";", text, count=1)

open(target, "w").write(text)
open(reference, "w").write(golden)
EOF

# an x that the rtl leaves open may take any value in the netlist
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt"; then
    golden_x=dont_care
fi

if [ -d "$stages" ]; then
    cp -r "$stages" "$work/in/stages"
fi

lib_list=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: churubusco
verilog_design2_top: churubusco
liberty_files: [${lib_list%, }]
mode: reset
reset: {rst_n: 0}
reset_cycles: 4
golden_x: $golden_x
coarse_cells: true
clock: [clk, sample_clk]
control_rule: off
constants: $constants
hints: ['in/stages']
threads: 4
budget_wall_s: 600
report_json: report.json
log_file: eqcheck.log
EOF

cd "$work"
eqcheck --config job.yaml
