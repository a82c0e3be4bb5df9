#!/bin/sh
# Usage: formal/ingress_equiv.sh
# Sequential equivalence of rtl/d2d_ingress.sv with the ingress of the first RTL freeze
# (commit 6398b13), whose steering selects were decoded after fab_valid had passed the skid
# logic. Both versions hold the same registers, so Yosys proves it by induction over them.
# The port reset input, which clears ready a cycle ahead of the unit's own reset, is held
# high, because the first freeze's ingress has no such input.
# A planted fault (the order of the second accepted flit counted from the wrong stream) must
# fail, so that the proof is seen to fire.
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/formal/ingress
mkdir -p "$build"
git -C "$root" show 6398b13:rtl/d2d_ingress.sv | sed 's/^module d2d_ingress/module gold_ingress/' > "$build/gold.sv"
sed -e 's/^module d2d_ingress/module gate_ingress/' \
  -e '/^  input  logic *port_rst_n,$/d' \
  -e '0,/^);$/s//);\n\n  logic port_rst_n;\n  assign port_rst_n = 1'"'"'b1;/' \
  "$root/rtl/d2d_ingress.sv" > "$build/gate.sv"
if grep -q 'input.*port_rst_n' "$build/gate.sv" || ! grep -q "assign port_rst_n = 1'b1;" "$build/gate.sv"; then
  echo "INGRESS EQUIV FAIL the port reset input could not be tied high"
  exit 1
fi
sed 's/fill_order\[2\] = {1.b0, accept\[0\]} + {1.b0, accept\[1\]}/fill_order[2] = {1'"'"'b0, accept[0]} + {1'"'"'b0, accept[2]}/' \
  "$build/gate.sv" > "$build/fault.sv"
if cmp -s "$build/gate.sv" "$build/fault.sv"; then
  echo "INGRESS EQUIV FAIL the planted fault did not apply"
  exit 1
fi

prove() {
  cat > "$build/$1.ys" <<EOF
read_slang $build/gold.sv $build/$1.sv
proc; opt_clean
async2sync
equiv_make gold_ingress gate_ingress eq
hierarchy -top eq
equiv_simple -seq 2
equiv_induct
equiv_status -assert
EOF
  timeout 1800 yosys -q -l "$build/$1.log" "$build/$1.ys" > /dev/null 2>&1
}

if prove gate; then
  echo "INGRESS EQUIV ok   the ingress is equivalent to that of 6398b13"
else
  echo "INGRESS EQUIV FAIL the ingress differs from that of 6398b13, see $build/gate.log"
  exit 1
fi
if prove fault; then
  echo "INGRESS EQUIV FAIL the planted fault was proven equivalent"
  exit 1
fi
echo "INGRESS EQUIV ok   the planted fault fails: $(grep -m1 'unproven' "$build/fault.log")"
echo "INGRESS EQUIV PASS"
