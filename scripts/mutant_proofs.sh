#!/usr/bin/env bash
# Sequential equivalence of the RTL against mutants of it that no test can catch.
# usage: scripts/mutant_proofs.sh [--check] [OUT]
# With --check it proves instead mutants that a counterexample tells apart, and must then fail.
set -euo pipefail

check=0
if [ "${1:-}" = "--check" ]; then
  check=1
  shift
fi
out=$(realpath -m "${1:-build/mutant_proofs}")
root=$(cd "$(dirname "$0")/.." && pwd)
seconds=${PROOF_SECONDS:-900}
depth=12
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
# With REGISTERS set, the output of every flip-flop and latch becomes a port as well. In the
# mutant each of them is also cut, with an input NAME.i for the logic that reads it, and
# mutant_miter.py feeds that input from the original's register.
prepare() {
  local folder=$1 unit=$2 parameters=$3 boxed=$4 registers=${5:-}
  local files="" boxes="" everts="" exposes=""
  for file in $design_files; do files+=" $folder/$(basename "$file")"; done
  for module in $boxed; do
    boxes+=" --blackboxed-module $module"
    everts+=" $unit/t:$module"
  done
  if [ -n "$registers" ] && [ "$(basename "$folder")" = gate ]; then
    exposes="expose -dff -cut $unit"
  elif [ -n "$registers" ]; then
    exposes="expose -dff $unit"
  fi
  yosys -q -l "$folder/prepare.log" -p "read_verilog $out/cells.v
    read_slang --top $unit $parameters$boxes --single-unit --ignore-timing --ignore-assertions$files
    hierarchy -top $unit; proc; flatten; opt_clean
    expose -evert$everts
    $exposes
    hierarchy -top $unit; rename $unit $(basename "$folder"); write_rtlil $folder.il
    write_json $folder.json"
}

# prove one mutant: NAME UNIT PARAMETERS 'BOXED MODULES' FILE [MITER OPTIONS] < sed script
# Without miter options the outputs are compared. With them (see mutant_miter.py) every register
# is compared as well, and the miter may hold inputs, let registers differ and carry invariants.
# PROVER picks dprove, the default without miter options, or induction, the default with them:
# bmc3 for the base from the start of zeros, and ind for the step within the base's depth.
# Returns 0 for equivalent, 2 for a counterexample and 1 for anything else.
prove() {
  local name=$1 unit=$2 parameters=$3 boxed=$4 file=$5
  shift 5
  local work=$out/$name registers="" prover=${PROVER:-dprove}
  if [ $# -gt 0 ]; then
    registers=yes
    prover=${PROVER:-induction}
  fi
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

  local start=$SECONDS
  prepare "$work/gold" "$unit" "$parameters" "$boxed" "$registers" || { echo "$name: gold does not read"; return 1; }
  prepare "$work/gate" "$unit" "$parameters" "$boxed" "$registers" || { echo "$name: gate does not read"; return 1; }

  # miter from a start of zeros, with every clock and rst_n free
  local build="miter -equiv -flatten gold gate miter; hierarchy -top miter"
  if [ -n "$registers" ]; then
    python3 "$root/scripts/mutant_miter.py" "$work/gold.json" "$work/gate.json" "$work/miter.v" "$@" \
      || { echo "$name: no miter"; return 1; }
    build="read_verilog -sv $work/miter.v; hierarchy -top proof; flatten; opt_clean"
  fi
  local engine="dprove -v"
  if [ "$prover" = induction ]; then
    engine="bmc3 -F $depth; ind -F $depth -v"
  fi
  yosys -q -l "$work/miter.log" -p "read_rtlil $work/gold.il; read_rtlil $work/gate.il; $build
    clk2fflogic; techmap; opt -fast; setundef -undriven -anyseq; setundef -zero -init; aigmap; opt_clean
    write_aiger -zinit $work/miter.aig" || { echo "$name: no miter"; return 1; }

  # the prover leaves its reduced miter in the working folder
  local status=0
  (cd "$work" && timeout "$seconds" yosys-abc -c "read_aiger miter.aig; strash; orpos; $engine") \
    > "$work/proof.log" 2>&1 || status=$?
  local took=$((SECONDS - start))
  if grep -qE "was asserted in frame|^Networks are NOT EQUIVALENT|^Networks are not equivalent|^SATISFIABLE" "$work/proof.log"; then
    echo "$name: NOT equivalent ($took s), $(grep -m1 -E 'was asserted in frame|^Networks are (NOT|not)|^SATISFIABLE' "$work/proof.log")"
    return 2
  fi
  if [ $status -ne 0 ]; then
    echo "$name: not decided (exit $status, limit $seconds s), see $work/proof.log"
    return 1
  fi
  if [ "$prover" = induction ]; then
    if grep -q "^No output asserted in $depth frames" "$work/proof.log" \
        && grep -q "^Networks are equivalent" "$work/proof.log"; then
      echo "$name: equivalent ($took s), no failure in $depth frames and the step holds"
      return 0
    fi
  elif grep -qE "^(Networks are equivalent|UNSATISFIABLE)" "$work/proof.log"; then
    echo "$name: equivalent ($took s), $(grep -m1 -E '^(Networks are equivalent|UNSATISFIABLE)' "$work/proof.log")"
    return 0
  fi
  echo "$name: not decided ($took s), see $work/proof.log"
  return 1
}

# mutations, each a sed script whose first line names the file that it changes
mutations=$root/scripts/mutations
for name in mutant_3 mutant_22 mutant_103 check_93; do
  [ -f "$mutations/$name.sed" ] || { echo "mutant proofs: $mutations/$name.sed not found"; exit 1; }
done

# invariant of mutant 3: the fitted samples differ only while both fitters' weights are zero
invariant_3=(
  --loose u_subtractor.fit_sample
  --invariant 'E(u_subtractor.fit_sample) || (G(u_fitter.weight) == 0 && M(u_fitter.weight) == 0)'
)

# functional mode, as on the board
# The flush register is cleared by clk_rst_n, so the channel never sees a flush during that reset.
environment_103=(
  --hold "test_mode=1'b0"
  --hold "scan_en=1'b0"
  --drive 'flush=I(flush) & I(clk_rst_n)'
)

# invariant of mutant 103: the tail products are reloaded by the marker sample before the phasor
# update reads them
# The mutant's marker bits are a superset of the original's. Where the stage 1 and stage 2
# registers differ, no sample, marker or update is on its way to read them, and a marker set by a
# flush has left before the window can close again.
invariant_103=(
  "${environment_103[@]}"
  --loose u_subtractor.marker0
  --loose u_subtractor.marker1
  --loose u_subtractor.low_re
  --loose u_subtractor.high_re
  --loose u_subtractor.low_im
  --loose u_subtractor.high_im
  --loose u_subtractor.product_re
  --loose u_subtractor.product_im
  --loose u_subtractor.u_real_gate1.u_cell.enable
  --loose u_subtractor.u_imag_gate1.u_cell.enable
  --loose u_subtractor.u_real_gate2.u_cell.enable
  --loose u_subtractor.u_imag_gate2.u_cell.enable
  --invariant '!G(u_subtractor.marker0) || M(u_subtractor.marker0)'
  --invariant '!G(u_subtractor.marker1) || M(u_subtractor.marker1)'
  --invariant '!G(u_subtractor.fit1) || (E(u_subtractor.low_re) && E(u_subtractor.high_re))'
  --invariant '!G(u_subtractor.fit2) || E(u_subtractor.product_re)'
  --invariant '!G(u_subtractor.marker1) || (E(u_subtractor.low_re) && E(u_subtractor.high_re) && E(u_subtractor.low_im) && E(u_subtractor.high_im))'
  --invariant '!G(u_updater.update_sum) || (E(u_subtractor.low_re) && E(u_subtractor.high_re) && E(u_subtractor.low_im) && E(u_subtractor.high_im) && E(u_subtractor.product_re) && E(u_subtractor.product_im))'
  --invariant '!G(u_updater.update_write) || (E(u_subtractor.product_re) && E(u_subtractor.product_im))'
  --invariant '!G(u_window.update_start) || (E(u_subtractor.marker1) && (G(u_subtractor.marker1) || (E(u_subtractor.product_im) && (E(u_subtractor.product_re) || G(u_subtractor.fit1)))))'
  --invariant '!(G(u_window.close_pending) && !G(u_window.result_flags)[3]) || (E(u_subtractor.marker0) && E(u_subtractor.marker1) && (G(u_subtractor.marker0) || G(u_subtractor.marker1) || (E(u_subtractor.product_re) && E(u_subtractor.product_im))))'
  --invariant '!(G(u_window.phase) == 2 || (G(u_window.phase) == 1 && G(u_window.drop_count) >= 2) || G(u_window.close_pending) || G(u_window.update_start)) || G(datapath_enable)'
  --invariant '!(M(u_subtractor.marker0) && !G(u_subtractor.marker0)) || (!G(u_window.close_pending) && !G(u_window.update_start) && !G(u_updater.update_sum) && !G(u_updater.update_write) && (G(u_window.phase) == 0 || (G(u_window.phase) == 1 && G(u_window.drop_count) <= 2)))'
  --invariant '!(M(u_subtractor.marker1) && !G(u_subtractor.marker1)) || (!G(u_window.close_pending) && !G(u_window.update_start) && !G(u_updater.update_sum) && !G(u_updater.update_write) && (G(u_window.phase) == 0 || (G(u_window.phase) == 1 && G(u_window.drop_count) <= 3)))'
)

failed=0

if [ $check -eq 1 ]; then
  # Each check mutant must be told apart by a counterexample. An undecided proof does not count.
  told=0
  status=0
  # drawn mutant 93, which the bench catches: a flush sets result_valid
  prove check_93 bpm_channel "-G M=1" "sample_fifo coef_memory lsq_fitter" window_control \
    < "$mutations/check_93.sed" || status=$?
  [ $status -eq 2 ] && told=$((told + 1))

  # mutant 3 under its invariant, but with fit_sample compared outright, which a reset tells apart
  status=0
  prove check_3 bpm_channel "-G M=1" "sample_fifo coef_memory window_control tail_updater" \
    tail_subtractor "${invariant_3[@]:2}" < "$mutations/mutant_3.sed" || status=$?
  [ $status -eq 2 ] && told=$((told + 1))

  # mutant 93 again, through synthesis and the equivalence checker
  status=0
  "$root/tools/mutant_equiv.sh" --check "$out/checker" || status=$?
  [ $status -eq 1 ] && told=$((told + 1))

  if [ $told -eq 3 ]; then
    echo "mutant proofs: the check mutants are told apart, as they must be"
    exit 1
  fi
  echo "mutant proofs: $told of 3 check mutants told apart, so a proof is wrong"
  exit 0
fi

# mutant 3: fit_sample of the subtractor never reset
prove mutant_3 bpm_channel "-G M=1" "sample_fifo coef_memory window_control tail_updater" \
  tail_subtractor < "$mutations/mutant_3.sed" || failed=1
PROVER=dprove prove mutant_3_invariant bpm_channel "-G M=1" "sample_fifo coef_memory window_control tail_updater" \
  tail_subtractor "${invariant_3[@]}" < "$mutations/mutant_3.sed" || failed=1

# mutant 22: scan_out[7] stuck at 0 in the test-mode result mux
# The equivalence checker answers it on the synthesized chip. The miter below is a second opinion.
"$root/tools/mutant_equiv.sh" "$out/checker" mutant_22 || failed=1
prove mutant_22 churubusco "" "bpm_core pad_input pad_output pad_vdd pad_vss pad_iovdd pad_iovss" churubusco \
  < "$mutations/mutant_22.sed" || failed=1

# mutant 103: a flush sets marker0 of the subtractor
prove mutant_103_invariant bpm_channel "-G M=1" "sample_fifo coef_memory lsq_fitter" \
  tail_subtractor "${invariant_103[@]}" < "$mutations/mutant_103.sed" || failed=1

if [ $failed -ne 0 ]; then
  echo "mutant proofs: FAIL"
  exit 1
fi
echo "mutant proofs: PASS"
