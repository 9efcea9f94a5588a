#!/usr/bin/env bash
# Sequential equivalence of the RTL against mutants of it that no test can catch.
# usage: scripts/mutant_proofs.sh [--check] [OUT]
# With --check it proves instead a mutant that the bench catches, and must then fail.
set -euo pipefail

check=0
if [ "${1:-}" = "--check" ]; then
  check=1
  shift
fi
out=$(realpath -m "${1:-build/mutant_proofs}")
root=$(cd "$(dirname "$0")/.." && pwd)
seconds=${PROOF_SECONDS:-900}
mkdir -p "$out"

for tool in yosys yosys-abc timeout python3; do
  command -v $tool > /dev/null || { echo "mutant proofs: $tool not found"; exit 1; }
done

design_files=$(cd "$root" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# cell models
# The clock gate latches GATE or SCE while CLK is low, and the buffer passes A. The other kit
# cells are only ever inside boxed modules, so they need no function.
cat > "$out/cells.v" <<'EOF'
module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
  reg enable;
  always @* if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule

module sg13g2_buf_1 (output X, input A);
  assign X = A;
endmodule

(* blackbox *) module sg13g2_IOPadIn (input pad, output p2c); endmodule
(* blackbox *) module sg13g2_IOPadOut16mA (output pad, input c2p); endmodule
(* blackbox *) module sg13g2_IOPadVdd (); endmodule
(* blackbox *) module sg13g2_IOPadVss (); endmodule
(* blackbox *) module sg13g2_IOPadIOVdd (); endmodule
(* blackbox *) module sg13g2_IOPadIOVss (); endmodule
(* blackbox *) module sg13g2_mux2_1 (output X, input A0, input A1, input S); endmodule
(* blackbox *) module sg13g2_mux2_2 (output X, input A0, input A1, input S); endmodule
(* blackbox *) module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input A_CLK, input A_MEN, input A_WEN, input A_REN, input [7:0] A_ADDR, input [63:0] A_DIN,
  input A_DLY, output [63:0] A_DOUT, input [63:0] A_BM, input A_BIST_CLK, input A_BIST_EN,
  input A_BIST_MEN, input A_BIST_WEN, input A_BIST_REN, input [7:0] A_BIST_ADDR,
  input [63:0] A_BIST_DIN, input [63:0] A_BIST_BM);
endmodule
EOF

# One design of a unit, flattened. Every instance of a boxed module becomes ports of the unit, its
# outputs inputs and its inputs outputs, so both designs see the same values there and the miter
# also compares what goes into it.
prepare() {
  local folder=$1 unit=$2 parameters=$3 boxed=$4
  local files="" boxes="" everts=""
  for file in $design_files; do files+=" $folder/$(basename "$file")"; done
  for module in $boxed; do
    boxes+=" --blackboxed-module $module"
    everts+=" $unit/t:$module"
  done
  yosys -q -l "$folder/prepare.log" -p "read_verilog $out/cells.v
    read_slang --top $unit $parameters$boxes --single-unit --ignore-timing --ignore-assertions$files
    hierarchy -top $unit; proc; flatten; opt_clean
    expose -evert$everts
    hierarchy -top $unit; rename $unit $(basename "$folder"); write_rtlil $folder.il"
}

# prove one mutant: NAME UNIT PARAMETERS 'BOXED MODULES' FILE < sed script
prove() {
  local name=$1 unit=$2 parameters=$3 boxed=$4 file=$5
  local work=$out/$name
  if [ -n "${PROOFS:-}" ] && [[ " $PROOFS " != *" $name "* ]]; then
    cat > /dev/null
    return 0
  fi
  rm -rf "$work"
  mkdir -p "$work/gold" "$work/gate"
  cat > "$work/mutation.sed"
  for file_name in $design_files; do
    cp "$root/$file_name" "$work/gold/"
    cp "$root/$file_name" "$work/gate/"
  done
  sed -i -f "$work/mutation.sed" "$work/gate/$file.sv"
  if cmp -s "$root/rtl/$file.sv" "$work/gate/$file.sv"; then
    echo "$name: the mutation does not apply to rtl/$file.sv"
    return 1
  fi
  diff "$root/rtl/$file.sv" "$work/gate/$file.sv" > "$work/mutation.diff" || true

  prepare "$work/gold" "$unit" "$parameters" "$boxed" || { echo "$name: gold does not read"; return 1; }
  prepare "$work/gate" "$unit" "$parameters" "$boxed" || { echo "$name: gate does not read"; return 1; }

  # miter from a start of zeros, with every clock and rst_n free
  yosys -q -l "$work/miter.log" -p "read_rtlil $work/gold.il; read_rtlil $work/gate.il
    miter -equiv -flatten gold gate miter; hierarchy -top miter
    clk2fflogic; techmap; opt -fast; setundef -undriven -anyseq; setundef -zero -init; aigmap; opt_clean
    write_aiger -zinit $work/miter.aig" || { echo "$name: no miter"; return 1; }

  local status=0
  # the prover leaves its reduced miter in the working folder
  (cd "$work" && timeout "$seconds" yosys-abc -c "read_aiger miter.aig; strash; dprove -v") > "$work/proof.log" 2>&1 || status=$?
  if [ $status -ne 0 ]; then
    echo "$name: not decided (exit $status, limit $seconds s), see $work/proof.log"
    return 1
  fi
  if grep -qE "^(Networks are equivalent|UNSATISFIABLE)" "$work/proof.log"; then
    echo "$name: equivalent, $(grep -m1 -E '^(Networks are equivalent|UNSATISFIABLE)' "$work/proof.log")"
    return 0
  fi
  if grep -qE "was asserted in frame|^Networks are NOT EQUIVALENT|^SATISFIABLE" "$work/proof.log"; then
    echo "$name: NOT equivalent, $(grep -m1 -E 'was asserted in frame|^Networks are NOT|^SATISFIABLE' "$work/proof.log")"
  else
    echo "$name: not decided, see $work/proof.log"
  fi
  return 1
}

failed=0

if [ $check -eq 1 ]; then
  # drawn mutant 93, which the bench catches: a flush sets result_valid
  prove check_93 bpm_channel "-G M=1" "sample_fifo coef_memory lsq_fitter" window_control <<'EOF' || failed=1
/end else if (flush) begin/,/end else begin/ s/result_valid <= 1'b0;/result_valid <= 1'b1;/
EOF
  if [ $failed -eq 1 ]; then
    echo "mutant proofs: the check mutant is told apart, as it must be"
    exit 1
  fi
  echo "mutant proofs: the check mutant was proved equivalent, so the proof is wrong"
  exit 0
fi

# mutant 3: fit_sample of the subtractor never reset
prove mutant_3 bpm_channel "-G M=1" "sample_fifo coef_memory window_control tail_updater" tail_subtractor <<'EOF' || failed=1
s/always_ff @(posedge fit_clk3 or negedge rst_n) begin/always_ff @(posedge fit_clk3) begin/
/always_ff @(posedge fit_clk3) begin/,/^  end$/ {
  /if (!rst_n) begin/d
  /fit_sample <= '0;/d
  /end else begin/d
  /^    end$/d
}
EOF

# mutant 22: scan_out[7] stuck at 0 in the test-mode result mux
prove mutant_22 churubusco "" "bpm_core pad_input pad_output pad_vdd pad_vss pad_iovdd pad_iovss" churubusco <<'EOF' || failed=1
s/assign result_data_pad\[7:0\]  = core_test_mode ? scan_out : core_result_data\[7:0\];/assign result_data_pad[7:0]  = core_test_mode ? {1'b0, scan_out[6:0]} : core_result_data[7:0];/
EOF

# mutant 103: a flush sets marker0 of the subtractor
prove mutant_103 bpm_channel "-G M=1" "sample_fifo coef_memory lsq_fitter" tail_subtractor <<'EOF' || failed=1
/end else if (flush) begin/,/end else begin/ s/marker0 <= 1'b0;/marker0 <= 1'b1;/
EOF

if [ $failed -ne 0 ]; then
  echo "mutant proofs: FAIL"
  exit 1
fi
echo "mutant proofs: PASS"
