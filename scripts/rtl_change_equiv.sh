#!/bin/bash
# Proves that a module of the RTL, as the working tree has it, does what the
# same module did at an earlier commit: every output and every register's next
# state, with the registers matched by name (Yosys equiv_make, equiv_simple
# and equiv_induct). A change after the RTL freeze that only moves or copies
# logic is shown this way (runs/rtl_freeze.rst).
#
#   scripts/rtl_change_equiv.sh REV FILE MODULE [PARAMETER=VALUE ...] [OTHER.v ...]
#
# OTHER.v are files of the working tree with modules that either version
# instantiates (tac_clock_gate.v is always read).
# The kit's clock-gate cell is read as a gate without its latch, the same on
# both sides, so that the solver can read through it. The script
# exits 1 when any equivalence cell stays unproven, and on any error.
set -euo pipefail
cd "$(dirname "$0")/.."
if [ $# -lt 3 ]; then
  echo "usage: $0 REV FILE MODULE [PARAMETER=VALUE ...] [OTHER.v ...]" >&2
  exit 2
fi
rev=$1; file=$2; module=$3; shift 3

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

git show "$rev:$file" | sed "s/^module $module\b/module gold_$module/" > "$work/gold.v"
sed "s/^module $module\b/module gate_$module/" "$file" > "$work/gate.v"
grep -q "^module gold_$module" "$work/gold.v" || { echo "no module $module in $file at $rev" >&2; exit 2; }
grep -q "^module gate_$module" "$work/gate.v" || { echo "no module $module in $file" >&2; exit 2; }
# Other modules of the file stand once in each copy: the earlier ones are
# renamed so that both versions can be read side by side.
for other in $(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' "$work/gold.v" | grep -v "^gold_"); do
  sed -i "s/\b$other\b/gold_$other/g" "$work/gold.v"
done

cat > "$work/icg.v" <<'EOF'
module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
    assign GCLK = CLK & (ENA | SE);
endmodule
EOF

parameters=""
others=""
for argument in "$@"; do
  case "$argument" in
    *.v) others="$others
read_verilog -DSYNTHESIS $argument" ;;
    *=*) parameters="$parameters
chparam -set ${argument%%=*} ${argument#*=} gold_$module gate_$module" ;;
    *) echo "unknown argument $argument" >&2; exit 2 ;;
  esac
done

yosys -q -p "
read_verilog $work/icg.v
read_verilog -DSYNTHESIS rtl/tac_clock_gate.v
$others
read_verilog $work/gold.v
read_verilog $work/gate.v
$parameters
hierarchy -check
proc
flatten
opt_clean
rename gold_$module gold
rename gate_$module gate
async2sync
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status -assert
tee -o $work/status.txt equiv_status
" > "$work/yosys.log" 2>&1 || { tail -n 5 "$work/yosys.log"; echo "FAIL: $module in $file differs from $rev"; exit 1; }
grep -E "proven|unproven" "$work/status.txt" || true
echo "PASS: $module in $file is equivalent to $rev"
