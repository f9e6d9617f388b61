#!/bin/bash
# ============================================================================
# epochs_proof.sh : the epoch counts of the present RTL against commit c22ae68
# ============================================================================
# bash scripts/epochs_proof.sh WORK
#
# Commit c22ae68 kept each epoch count's one flag in a register and stepped
# the count with an adder. The present RTL decodes the flag from the count
# and steps the count by toggling bits. The two agree in every reachable
# state, which Yosys proves in two parts:
#
#   1 in c22ae68, each one flag equals (count == 1) in every reachable state
#     (temporal induction from the reset state, any inputs);
#   2 c22ae68 with that flag decoded from the count instead, against the
#     present RTL: every register and output equal, with the registers
#     matched by name (equiv_make, equiv_simple, equiv_induct).
#
# Each part is also run on a bad input, which must fail: a one flag that is
# set at a count of three, and a count that steps down when it should step
# up. The script fails unless both proofs pass and both bad inputs fail.

set -euo pipefail
work=${1:?usage: epochs_proof.sh WORK}
base=c22ae68
mkdir -p "$work"
root=$(git rev-parse --show-toplevel)

git -C "$root" show "$base:rtl/top_epochs.sv" > "$work/base.sv"
cp "$root/rtl/top_epochs.sv" "$work/present.sv"

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
"${PYTHON_EXE:-python3}" - "$work" <<'EOF'
import sys
work = sys.argv[1]
base = open(f"{work}/base.sv").read()

def swap(text, old, new):
    if old not in text:
        sys.exit(f"epochs_proof: expected text not found: {old.strip()[:60]}")
    return text.replace(old, new)

# The checks name the environment's duties (one-hot inputs and the like),
# which the proof leaves free, so they are taken out.
def no_checks(text):
    return text[:text.index("  // Checks\n")] + text[text.index("endmodule"):]

flag = """    always_comb begin
      for (int i = 0; i < 16; i++) begin
        for (int e = 0; e < 4; e++) begin
          assert (one_q[i][e] == (count_q[i][e] == WIDTH'(1)));
        end
      end
    end

    assign count[p]             = count_q;"""
invariant = swap(no_checks(base), "    assign count[p]             = count_q;", flag)
invariant = invariant.replace("module top_epochs", "module invariant_epochs")
open(f"{work}/invariant.sv", "w").write(invariant)
open(f"{work}/invariant_bad.sv", "w").write(swap(invariant,
    "(count[p][i][e] == WIDTH'(2))", "(count[p][i][e] == WIDTH'(3))"))

decoded = swap(base, "    assign count_one[p]         = one_q;",
"""    always_comb begin
      for (int i = 0; i < 16; i++) begin
        for (int e = 0; e < 4; e++) begin
          count_one[p][i][e] = (count_q[i][e] == WIDTH'(1));
        end
      end
    end""")
open(f"{work}/gold.sv", "w").write(no_checks(decoded).replace("module top_epochs", "module gold_epochs"))
present = no_checks(open(f"{work}/present.sv").read()).replace("module top_epochs", "module gate_epochs")
open(f"{work}/gate.sv", "w").write(present)
open(f"{work}/gate_bad.sv", "w").write(swap(present,
    "(count[p][i][e][b-1] ^ count_dec[p][i][e])", "(count[p][i][e][b-1] ^ ~count_dec[p][i][e])"))
EOF

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------
invariant() {
  yosys -q -l "$work/$1.log" -p "read_slang $work/$1.sv --top invariant_epochs; proc; flatten; async2sync; \
    chformal -lower; opt_clean; sat -tempinduct -prove-asserts -set-init-zero -seq 1 -maxsteps 4 -verify" \
    > /dev/null 2>&1
}
equivalent() {
  yosys -q -l "$work/$1.log" -p "read_slang $work/gold.sv $work/$1.sv --top gold_epochs --top gate_epochs; \
    proc; opt_clean; async2sync; equiv_make gold_epochs gate_epochs equiv; hierarchy -top equiv; \
    equiv_simple -seq 2; equiv_induct; equiv_status -assert" > /dev/null 2>&1
}

status=0
judge() {  # expected outcome, name, command
  if "${@:3}"; then result=pass; else result=fail; fi
  if [ "$result" = "$1" ]; then echo "PASS $2 ($result, as expected)"; else echo "FAIL $2 ($result)"; status=1; fi
}
judge pass "one flag equals count == 1 in c22ae68" invariant invariant
judge fail "one flag set at three (bad input)" invariant invariant_bad
judge pass "present RTL equals c22ae68 with the flag decoded" equivalent gate
judge fail "count stepping the wrong way (bad input)" equivalent gate_bad
grep -h "equiv cells\|proven and" "$work/gate.log" | sed 's/^ */  /'
exit $status
