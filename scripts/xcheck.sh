#!/bin/sh
# Four-state simulation of mtp in Icarus: no control output may be unknown after reset.
# Usage: scripts/xcheck.sh [RTL directory], default rtl. Exits non-zero on any failure.
#
# Icarus 13 cannot elaborate parts of the RTL's SystemVerilog (variable indices into
# multi-dimensional packed arrays, named assignment patterns), so yosys's SystemVerilog
# frontend elaborates the RTL first and Icarus simulates the elaborated Verilog. Its
# conditionals become multiplexers, which propagate an unknown select rather than
# taking the else branch, so the check is no more optimistic than the RTL itself.
set -eu
cd "$(dirname "$0")/.."

rtl=${1:-rtl}
out=build/xcheck
mkdir -p "$out"
rm -f "$out/mtp_elab.v" "$out/xcheck.vvp" "$out/xcheck.log"

# elaborate; the macro and clock-gate models stay as they are and Icarus reads them itself
sources="$rtl/mtp_pkg.sv $(ls "$rtl"/*.sv | grep -v '/mtp_pkg\.sv$' | tr '\n' ' ')"
yosys -q -l "$out/yosys.log" -p "read_verilog -lib $rtl/models/*.v tb/sim/asap7_icg.v; read_slang $sources --top mtp; hierarchy -top mtp; proc; opt; wreduce; opt_clean -purge; write_verilog -noattr $out/mtp_elab.v"

# simlib models the cells that write_verilog leaves as instances (bitwise multiplexers)
iverilog -g2012 -o "$out/xcheck.vvp" -s mtp_xcheck_tb "$out/mtp_elab.v" "$(yosys-config --datdir)/simlib.v" $rtl/models/*.v tb/sim/asap7_icg.v tb/mtp_xcheck_tb.sv
vvp -n "$out/xcheck.vvp" > "$out/xcheck.log" 2>&1 || true
cat "$out/xcheck.log"

if grep -q "XCHECK FAIL" "$out/xcheck.log" || ! grep -q "XCHECK PASS" "$out/xcheck.log"; then
  echo "xcheck: FAIL (log in $out/xcheck.log)"
  exit 1
fi
echo "xcheck: PASS"
