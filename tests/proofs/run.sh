#!/usr/bin/env bash
# Proofs that mutant survivors and unread logic change no output
set -uo pipefail
cd "$(dirname "$0")/../.."

out=build/proofs
mkdir -p "$out"
status=0
proved=0
refuted=0

# Copy a module, apply its mutant's patch from tests/cases and rename it
mutant_copy() {
  local file=$1 module=$2 patch=$3
  rm -rf "$out/mutants/$module"
  mkdir -p "$out/mutants/$module/rtl"
  cp "rtl/$file" "$out/mutants/$module/rtl/"
  patch -s -p1 -d "$out/mutants/$module" < "tests/cases/$patch" || return 1
  sed "s/^module $module\b/module ${module}_mutant/" "$out/mutants/$module/rtl/$file" > "$out/mutants/${module}_mutant.v"
}

# Copy a module with one sed edit and rename it, failing when the edit matches nothing
mutant_edit() {
  local file=$1 module=$2 edit=$3 copy=$4
  sed "$edit" "rtl/$file" > "$copy.edited"
  if cmp -s "rtl/$file" "$copy.edited"; then
    echo "proofs: FAIL, the edit for $(basename "$copy") matches nothing in rtl/$file"
    return 1
  fi
  sed "s/^module $module\b/module ${module}_mutant/" "$copy.edited" > "$copy"
}

# Model one proof as an AIGER file: NAME TOP DEFINES READ_COMMANDS
model() {
  local name=$1 top=$2 defines=$3 reads=$4
  cat > "$out/$name/model.ys" <<SCRIPT
$reads
read_verilog -formal $defines tests/proofs/$top.sv
prep -top ${top}_proof
async2sync
chformal -assume -early
zinit -all
flatten
setundef -undriven -anyseq
setundef -zero
opt -full
techmap
opt -fast
setundef -zero
formalff -clk2ff
simplemap
dffunmap
aigmap
opt_clean
write_aiger -I -B -zinit $out/$name/model.aig
SCRIPT
  yosys -q -l "$out/$name/model.log" "$out/$name/model.ys" > /dev/null 2>&1
}

# Prove the model with the constraints folded into its outputs, by default with dprove
solve() {
  local name=$1 engine=${2:-dprove}
  timeout 1200 yosys-abc -c "read_aiger $out/$name/model.aig; fold; strash; $engine" > "$out/$name/abc.log" 2>&1
  if grep -q "^Networks are equivalent\|^Property proved" "$out/$name/abc.log"; then
    echo proved
  elif grep -q "was asserted in frame" "$out/$name/abc.log"; then
    echo "disproved: $(grep -m1 -o 'Output [0-9]* of miter .* was asserted in frame [0-9]*' "$out/$name/abc.log")"
  else
    echo "undecided"
  fi
}

# Run a proof, which must hold, and its self-test, which must fail
# An engine given as a fifth argument replaces dprove for the proof alone, and one given as a
# sixth for the self-test alone.
prove() {
  local name=$1 top=$2 reads=$3 damaged_reads=$4 engine=${5:-dprove} self_engine=${6:-dprove} result
  echo "proofs: $name"
  rm -rf "$out/$name" "$out/$name-self-test"
  mkdir -p "$out/$name" "$out/$name-self-test"
  if ! model "$name" "$top" "" "$reads"; then
    echo "proofs: FAIL $name, the model was not built, see $out/$name/model.log"
    status=1
    return
  fi
  result=$(solve "$name" "$engine")
  if [ "$result" == proved ]; then
    echo "proofs: PASS $name, proved"
    proved=$((proved + 1))
  else
    echo "proofs: FAIL $name, $result"
    status=1
  fi
  if ! model "$name-self-test" "$top" "-DSELF_TEST" "$damaged_reads"; then
    echo "proofs: FAIL $name self-test, the model was not built, see $out/$name-self-test/model.log"
    status=1
    return
  fi
  result=$(solve "$name-self-test" "$self_engine")
  case $result in
    disproved*)
      echo "proofs: $name self-test failed as it must, $result"
      refuted=$((refuted + 1)) ;;
    *) echo "proofs: FAIL $name self-test, $result"; status=1 ;;
  esac
}

# Bank register requests, and the same on a bridge that starts an access while busy
mkdir -p "$out/mutants"
sed 's/wire start = xfer_req & ~xfer_busy;/wire start = xfer_req;/' rtl/pme_reg_bridge.v > "$out/mutants/pme_reg_bridge_busy.v"
prove bank_requests bank_requests "read_verilog rtl/pme_reg_bridge.v" "read_verilog $out/mutants/pme_reg_bridge_busy.v"

# Cancel prefix of the bank's registers, with the window that reads it
mutant_copy pme_bank_regs.v pme_bank_regs mutant_cancel_prefix.patch || status=1
reads="read_verilog rtl/pme_bank_regs.v rtl/pme_bank_window.v $out/mutants/pme_bank_regs_mutant.v"
prove cancel_prefix cancel_prefix "$reads" "$reads"

# Tag alignment of the window, behind the ingress and ahead of the suffix compare
mutant_copy pme_bank_window.v pme_bank_window mutant_tag_align.patch || status=1
reads="read_verilog rtl/pme_ingress.v rtl/pme_bank_window.v rtl/pme_suffix_compare.v $out/mutants/pme_bank_window_mutant.v"
prove tag_align tag_align "$reads" "$reads"

# Rule enable of the rule lookup with the result registers, bridge and counters, the tables' pins brought out
mutant_copy pme_rule_lookup.v pme_rule_lookup mutant_rule_enable.patch || status=1
reads="read_verilog -lib rtl/pme_sram_256x128.v rtl/pme_sram_128x64_2p.v
read_verilog rtl/pme_rule_lookup.v $out/mutants/pme_rule_lookup_mutant.v rtl/pme_counters.v
proc
expose -evert pme_rule_lookup pme_rule_lookup_mutant pme_counters
read_verilog rtl/pme_result_regs.v rtl/pme_reg_bridge.v"
prove rule_enable rule_enable "$reads" "$reads"

# Rule fields as the hit list reads them
prove hit_fields hit_fields "read_verilog rtl/pme_hit_list.v" "read_verilog rtl/pme_hit_list.v"

# Window prefix entry 7, which no lane writes, and the same window reading it for lane 0
sed 's/tag_prefix\[8\*lookup_lane+6\]/tag_prefix[8*lookup_lane+7]/' rtl/pme_bank_window.v > "$out/mutants/pme_bank_window_entry.v"
prove tag_prefix_entry tag_prefix_entry "read_verilog rtl/pme_bank_window.v" "read_verilog $out/mutants/pme_bank_window_entry.v"

# History valid bytes of the window without their reset, with the suffix compare
mutant_edit pme_bank_window.v pme_bank_window "s/history_valid\[depth\] <= 4'd0;/history_valid[depth] <= history_valid[depth];/" \
  "$out/mutants/pme_bank_window_history.v" || status=1
reads="read_verilog rtl/pme_bank_window.v rtl/pme_suffix_compare.v $out/mutants/pme_bank_window_history.v"
prove history_reset history_reset "$reads" "$reads"

# Alignment decode of the bank's registers that ignores address bit 1
mutant_edit pme_bank_regs.v pme_bank_regs "s/aligned = request_addr\[1:0\] == 2'd0;/aligned = {1'b0, request_addr[0]} == 2'd0;/" \
  "$out/mutants/pme_bank_regs_aligned.v" || status=1
reads="read_verilog rtl/pme_bank_regs.v $out/mutants/pme_bank_regs_aligned.v"
prove aligned_request aligned_request "$reads" "$reads"

# Read enable of one counter file held high, with the result registers that take the counts
mutant_edit pme_counters.v pme_counters "s/\.rd_enable (read_high),/.rd_enable (read_high | (BANK == 2'd1)),/" \
  "$out/mutants/pme_counters_read.v" || status=1
reads="read_verilog -lib rtl/pme_sram_128x64_2p.v
read_verilog rtl/pme_counters.v $out/mutants/pme_counters_read.v
proc
expose -evert pme_counters pme_counters_mutant
read_verilog rtl/pme_result_regs.v rtl/pme_reg_bridge.v"
prove count_read count_read "$reads" "$reads"

# Check done of bank 3 held at 0, with the banks' done and tags alike
# The mutation check reads the lost reset after the reset and the load are merged into one
# AND, so the copy loads 0 in every cycle as the mutated netlist does.
mutant_edit pme_rule_lookup.v pme_rule_lookup "s/check_done <= lookup_done;/check_done <= lookup_done \& (BANK != 2'd3);/" \
  "$out/mutants/pme_rule_lookup_done.v" || status=1
reads="read_verilog -lib rtl/pme_sram_256x128.v
read_verilog rtl/pme_rule_lookup.v $out/mutants/pme_rule_lookup_done.v
proc
expose -evert pme_rule_lookup pme_rule_lookup_mutant"
prove done_reset done_reset "$reads" "$reads"

# Verdict FIFO entry 4 written also when the store is full, behind the ingress
# The proof needs an invariant over the packet count, which dprove does not find, so it runs PDR.
mutant_edit pme_verdict_fifo.v pme_verdict_fifo "s/if (push & ~store_full & (write_pointer == INDEX))/if (push \& ~(store_full \& (INDEX != 3'd4)) \& (write_pointer == INDEX))/" \
  "$out/mutants/pme_verdict_fifo_full.v" || status=1
reads="read_verilog rtl/pme_ingress.v rtl/pme_verdict_fifo.v $out/mutants/pme_verdict_fifo_full.v"
# The damaged FIFO fails at frame 14, which dprove's 60 s a frame did not reach on a loaded machine
prove store_full store_full "$reads" "$reads" "scorr; pdr" "bmc3 -T 1000"

if [ $status -eq 0 ]; then
  echo "proofs: PASS, $proved proofs hold and $refuted self-tests fail"
else
  echo "proofs: FAIL"
fi
exit $status
