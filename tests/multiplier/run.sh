#!/bin/bash
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${BUILD_DIR:-$root/build/checks}/multiplier_proof
limit=${PROOF_SECONDS:-60}
rm -rf "$work"
mkdir -p "$work"

for tool in yosys yosys-abc z3 iverilog vvp; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool is missing"
    exit 1
  fi
done

# Every flop becomes a D output and a Q input, so each stage is plain logic between them. The
# composition needs every flop to load on each rising edge of clk, with no enable or reset.
# Returns 0, 1 when a flop breaks that rule, and 2 when yosys fails otherwise.
cut() {
  local rtl=$1
  local out=$2
  mkdir -p "$out"
  if yosys -q -l "$out/cut.log" -p "read_slang $rtl; proc; memory_collect; memory_map; opt_clean; \
    select -assert-none t:\$*dff* t:\$*DFF* t:\$ff t:\$*latch* t:\$*LATCH* t:\$sr %u %u %u %u %u t:\$dff %d; \
    select -assert-none t:\$dff r:CLK_POLARITY=0 %i; \
    select -assert-none t:\$dff w:clk %co:+\$dff[CLK] %d; \
    expose -evert-dff -sep _; opt_clean; \
    select -assert-none t:\$*dff* t:\$*DFF* t:\$*latch* t:\$*LATCH* t:\$mem*; \
    write_verilog -noattr $out/cut.v" > /dev/null 2>&1; then
    return 0
  elif grep -q "Assertion failed: selection is not empty" "$out/cut.log"; then
    echo "flop rule broken: $(grep -m1 'Assertion failed' "$out/cut.log")"
    return 1
  fi
  echo "undecided: yosys failed on $rtl (see $out/cut.log)"
  return 2
}

# Each lemma is one output of the lemma netlist, proved alone by the SAT sweep of abc, which
# decides them in seconds where plain SAT in yosys ran out of time. Only opt_expr and wreduce run
# on the netlist, since opt would fold a lemma to a constant output, which the AIGER map leaves
# out. prove returns 0 when every lemma named is proved, 1 on a counterexample and 2 when a lemma
# is left undecided.
lemmas() {
  local cut_netlist=$1
  local stages=$2
  local out=$3
  mkdir -p "$out"
  yosys -q -l "$out/lemmas.log" -p "read_verilog $cut_netlist; read_slang $stages; \
    hierarchy -top multiplier_stages; proc; flatten; select -assert-none t:\$*dff*; \
    opt_expr; wreduce; techmap; aigmap; opt_clean; write_aiger -map $out/lemmas.map $out/lemmas.aig" > /dev/null 2>&1 && return 0
  echo "undecided: yosys failed on the lemma netlist (see $out/lemmas.log)"
  return 2
}

prove() {
  local out=$1
  shift
  local result=0
  local lemma
  for lemma in "$@"; do
    local index
    index=$(awk -v name="${lemma% *}" -v bit="${lemma#* }" '$1 == "output" && $3 == bit && $4 == name {print $2}' "$out/lemmas.map")
    if [ -z "$index" ]; then
      echo "undecided: ${lemma} has no output in the lemma netlist"
      result=2
      continue
    fi
    timeout "$limit" yosys-abc -c "read_aiger $out/lemmas.aig; strash; cone -O $index; iprove" > "$out/lemma_$index.log" 2>&1
    local seconds
    seconds=$(grep -o "Time = *[0-9.]*" "$out/lemma_$index.log" | awk '{print $3}')
    if grep -q "^UNSATISFIABLE" "$out/lemma_$index.log"; then
      echo "proved: ${lemma}, ${seconds} s"
    elif grep -q "^SATISFIABLE" "$out/lemma_$index.log"; then
      echo "counterexample: ${lemma}"
      return 1
    else
      echo "undecided: ${lemma} after at most $limit s"
      result=2
    fi
  done
  return $result
}

# A copy of a file with one line changed by each sed expression given.
plant() {
  local file=$1
  local copy=$2
  shift 2
  cp "$file" "$copy"
  local expression
  for expression in "$@"; do
    cp "$copy" "$copy.before"
    sed -i "$expression" "$copy"
    if cmp -s "$copy.before" "$copy"; then
      echo "FAIL: the line for a planted error was not found in $(basename "$file")"
      exit 1
    fi
  done
  rm "$copy.before"
}

# Both checks of the composition must answer unsat. Returns 0 then, 1 when one answers sat and
# 2 otherwise.
compose() {
  local smt=$1
  local log=$2
  timeout "$limit" z3 "$smt" > "$log" 2>&1
  local answers
  answers=$(tr '\n' ' ' < "$log")
  echo "composition: $answers"
  [ "$answers" = "unsat unsat " ] && return 0
  grep -q "^sat$" "$log" && return 1
  return 2
}

# Returns 0 when every product of the bench matches, 1 when one does not, and 2 when it fails to run.
simulate() {
  local rtl=$1
  local out=$2
  mkdir -p "$out"
  iverilog -g2012 -o "$out/product_tb.vvp" -s product_tb "$rtl" "$root/tests/multiplier/product_tb.sv" > "$out/build.log" 2>&1 || return 2
  timeout "$limit" vvp -n "$out/product_tb.vvp" > "$out/run.log" 2>&1
  grep "^MULTIPLIER SIMULATION" "$out/run.log"
  grep -q "^MULTIPLIER SIMULATION PASS" "$out/run.log" && return 0
  grep -q "^MULTIPLIER SIMULATION FAIL" "$out/run.log" && return 1
  return 2
}

rtl=$root/rtl/part_multiplier.sv
stages=$root/tests/multiplier/multiplier_stages.sv
all_lemmas=("first_stage_fails 0" "first_stage_fails 1" "first_stage_fails 2" "first_stage_fails 3"
  "model_fails 0" "level_fails 0" "level_fails 1" "level_fails 2" "level_fails 3" "third_stage_fails 0")
failed=0

# MULTIPLIER AS IT STANDS
echo "multiplier as it stands"
cut "$rtl" "$work/design" && lemmas "$work/design/cut.v" "$stages" "$work/design" && prove "$work/design" "${all_lemmas[@]}"
if [ $? -ne 0 ]; then
  echo "FAIL: the multiplier is not proved"
  failed=1
fi

# The levels must add up to the second stage's lemma, and the stages to the product.
if ! compose "$root/tests/multiplier/composition.smt2" "$work/composition.log"; then
  echo "FAIL: the composition is not proved"
  failed=1
fi

# The bench is a check of the three-cycle alignment and of the proof's setup, not a proof.
if ! simulate "$rtl" "$work/design_simulation"; then
  echo "FAIL: the multiplier's simulation does not pass"
  failed=1
fi

# PLANTED ERRORS
# Each error must give a counterexample to the lemma named with it. An error in a level of the
# RTL is seen by model_fails, and one in a level of the model by that level's lemma.
expect() {
  local description=$1
  local result=$2
  if [ "$result" -eq 1 ]; then
    echo "caught: $description"
  else
    echo "FAIL: the planted error went unseen: $description"
    failed=1
  fi
}

rtl_error() {
  local name=$1
  local lemma=$2
  local description=$3
  local expression=$4
  plant "$rtl" "$work/$name.sv" "$expression"
  cut "$work/$name.sv" "$work/$name" && lemmas "$work/$name/cut.v" "$stages" "$work/$name" && prove "$work/$name" "$lemma"
  expect "$description" $?
}

echo "planted errors"
rtl_error first_stage "first_stage_fails 0" "OR in place of XOR in the first stage's second level" \
  's/^      nibble_sum\[k\]   <= first_sum ^ first_carry ^ row\[3\];$/      nibble_sum[k]   <= first_sum ^ first_carry | row[3];/'
simulate "$work/first_stage.sv" "$work/first_stage_simulation"
expect "the same error in simulation" $?

rtl_error rtl_level_1 "model_fails 0" "OR in place of XOR in the RTL's first carry-save level" \
  's/^      first_sum\[i\]   = term\[3\*i\] ^ term\[3\*i + 1\] ^ term\[3\*i + 2\];$/      first_sum[i]   = term[3*i] ^ term[3*i + 1] | term[3*i + 2];/'
rtl_error rtl_level_2 "model_fails 0" "wrong input vector in the RTL's second carry-save level" \
  's/^    second_sum\[1\]   = first_carry\[1\] ^ term\[6\] ^ term\[7\];$/    second_sum[1]   = first_sum[1] ^ term[6] ^ term[7];/'
rtl_error rtl_level_3 "model_fails 0" "unshifted carry in the RTL's third carry-save level" \
  's/^\(    third_carry     = .*\) << 1;$/\1;/'
rtl_error rtl_level_4 "model_fails 0" "wrong input vector in the RTL's fourth carry-save level" \
  's/^\(    fourth_carry    = ((third_sum & third_carry) | (third_sum & \)second_carry\[1\]/\1second_sum[1]/'
rtl_error third_stage "third_stage_fails 0" "carry vector one bit low in the third stage" \
  "s/^    product <= partial_sum + {partial_carry, 7'b0000000};$/    product <= partial_sum + {partial_carry, 6'b000000};/"

plant "$rtl" "$work/falling_edge.sv" '0,/^  always_ff @(posedge clk) begin$/s//  always_ff @(negedge clk) begin/'
cut "$work/falling_edge.sv" "$work/falling_edge"
expect "first stage on the falling edge, by the flop rule" $?

# The four errors in the model share one copy, since each level lemma relates a level's outputs
# to that level's inputs alone.
plant "$stages" "$work/model_levels.sv" \
  's/^  assign first_carry\[1\]  = carry_save_carry(/  assign first_carry[1]  = carry_save_sum(/' \
  's/^  assign second_sum\[1\]   = carry_save_sum(first_carry\[1\], term\[6\], term\[7\]);$/  assign second_sum[1]   = carry_save_sum(first_carry[1], term[6], term[6]);/' \
  's/^  assign third_carry     = carry_save_carry(second_sum\[0\], second_carry\[0\]/  assign third_carry     = carry_save_carry(second_sum[0], second_sum[0]/' \
  's/^  assign fourth_sum      = carry_save_sum(third_sum, third_carry, second_carry\[1\]);$/  assign fourth_sum      = carry_save_sum(third_sum, third_carry, second_sum[1]);/'
if lemmas "$work/design/cut.v" "$work/model_levels.sv" "$work/model_levels"; then
  prove "$work/model_levels" "level_fails 0"
  expect "sum in place of carry in the model's first level" $?
  prove "$work/model_levels" "level_fails 1"
  expect "repeated input in the model's second level" $?
  prove "$work/model_levels" "level_fails 2"
  expect "repeated input in the model's third level" $?
  prove "$work/model_levels" "level_fails 3"
  expect "wrong input vector in the model's fourth level" $?
else
  failed=1
fi

plant "$root/tests/multiplier/composition.smt2" "$work/composition_level_4.smt2" \
  's/(+ third_sum third_carry second_carry_1) wraps_fourth/(+ third_sum third_carry second_sum_1) wraps_fourth/'
compose "$work/composition_level_4.smt2" "$work/composition_level_4.log"
expect "wrong vector in the composition's fourth level" $?

plant "$root/tests/multiplier/composition.smt2" "$work/composition_third_stage.smt2" \
  's/(congruent product (+ partial_sum (\* 128 partial_carry))/(congruent product (+ partial_sum (* 64 partial_carry))/'
compose "$work/composition_third_stage.smt2" "$work/composition_third_stage.log"
expect "carry vector one bit low in the composition's third stage" $?

[ $failed -eq 0 ] && echo "MULTIPLIER PROOF PASS"
exit $failed
