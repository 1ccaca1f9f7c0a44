#!/bin/bash
# four-state reset simulation of ldec_top in Icarus: no control output may be unknown after reset
set -euo pipefail
cd "$(dirname "$0")/.."

out=${FOURSTATE_OUT:-build/fourstate}
design=${FOURSTATE_DESIGN:-designs/ldec_top.json}
mkdir -p "$out"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")

iverilog -g2012 -DFUNCTIONAL -o "$out/sim" -s ldec_fourstate_tb \
  tests/fourstate/ldec_fourstate_tb.sv "${rtl[@]}" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" > "$out/compile.log" 2>&1 \
  || { tail -20 "$out/compile.log"; exit 1; }

vvp -n "$out/sim" "$@" > "$out/sim.log" 2>&1 || true
tail -5 "$out/sim.log"
grep -q '^FOURSTATE PASS' "$out/sim.log"
