#!/bin/bash
# scan shift simulation of a level's routed database through every chain
set -euo pipefail
cd "$(dirname "$0")/.."

level=${1:-}
jobs=${SCAN_JOBS:-4}
liberty=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

fail() {
  echo "scan flush $level: FAIL $*" >&2
  exit 1
}

# chains.txt and netlist.v of one database
trace() {
  local odb=$1 folder=$2 block_chains=${3:-}
  mkdir -p "$folder"
  SCAN_ODB=$odb SCAN_BLOCK_CHAINS=$block_chains SCAN_CHAINS=$folder/chains.txt SCAN_NETLIST=$folder/netlist.v \
    timeout 300 openroad -exit -no_init -threads 1 scripts/scan_chains.tcl > "$folder/trace.log" 2>&1 \
    || { grep '^scan' "$folder/trace.log" || tail -5 "$folder/trace.log"; fail "chains of $odb not traced"; }
  grep '^scan: chain' "$folder/trace.log"
}

flush() {
  local odb=$1 group_odb=${2:-}
  local out=${SCAN_OUT:-build/scan/$level}
  rm -rf "$out"
  mkdir -p "$out"
  for database in "$odb" $group_odb; do
    [[ -f $database ]] || fail "no database $database"
  done

  # cell functions from the kit's Liberty, which has none for the clock gate
  yosys -q -l "$out/cells.log" -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $out/cells.v" > /dev/null \
    || fail "yosys could not read $liberty"

  # a top takes the partition's netlist for all four instances
  local netlists=() block_chains=
  if [[ $level == ldec_top ]]; then
    SCAN_BREAK= trace "$group_odb" "$out/ldec_group"
    netlists+=("$out/ldec_group/netlist.v")
    block_chains=$out/ldec_group/chains.txt
  fi
  trace "$odb" "$out" "$block_chains"
  netlists+=("$out/netlist.v")

  # Two drivers on one net are an error, because the simulator would silently pick one of them.
  # Scoped DFG optimisation is off, since it took most of the top's build time.
  timeout 900 verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style -Werror-MULTIDRIVEN \
    -fno-dfg-scoped --timescale 1ns/1ps --top-module "${level}_scan_tb" --Mdir "$out/obj" -o sim \
    "tests/scan/${level}_scan_tb.sv" tests/scan/ldec_scan_flush.sv tests/scan/sg13g2_slgcp_1.v \
    tests/scan/RM_IHPSG13_2P_512x32_c2_bm_bist.v "$out/cells.v" "${netlists[@]}" > "$out/build.log" 2>&1 \
    || { grep -m 5 '%Error' "$out/build.log" || tail -5 "$out/build.log"; fail "verilator could not build the testbench"; }

  # shift
  local chains lengths=() status=0
  chains=$(grep -c '^chain' "$out/chains.txt")
  mapfile -t lengths < <(awk '/^chain/ { print "+length" $2 "=" $4 }' "$out/chains.txt")
  timeout 300 "$out/obj/sim" "${lengths[@]}" > "$out/sim.log" 2>&1 || status=$?
  [[ $status == 124 ]] && fail "simulation timed out"
  [[ $status == 0 ]] || { tail -5 "$out/sim.log"; fail "simulation stopped with status $status"; }
  grep '^chain\|^SCAN' "$out/sim.log"
  [[ $(grep -c '^chain [0-9]* .* pass$' "$out/sim.log") == "$chains" ]] && grep -q "^SCAN PASS $chains chains$" "$out/sim.log" \
    || fail "not all of $chains chains shifted intact"
  echo "scan flush $level: PASS $chains chains"
}

# Each case damages one partition database in memory, so that the netlist written from it is a
# broken copy, and must fail with its own message.
selftest() {
  local odb=$1
  local out=build/scan/selftest
  rm -rf "$out"
  mkdir -p "$out"
  expect() {
    local name=$1 damage=$2
    shift 2
    if SCAN_BREAK=$damage SCAN_OUT=$out/$name scripts/scan_flush.sh ldec_group "$odb" > "$out/$name.log" 2>&1; then
      fail "self-test $name ($damage) passed"
    fi
    for message in "$@"; do
      grep -q -e "$message" "$out/$name.log" || { tail -5 "$out/$name.log"; fail "self-test $name ($damage) failed without '$message'"; }
    done
    echo "self-test $name ($damage) failed as it must:"
    grep -e 'scan: FAIL' -e '^chain .* FAIL' -e '^SCAN' "$out/$name.log" | sed 's/^/  /'
  }
  expect tied tie:0 'scan: FAIL chain 0 is driven by sg13g2_tielo'
  expect swapped swap:1 'scan: FAIL .* scan flops are on no chain'
  expect shift "domain:0:4 clock:2 enable:3" '^chain 0 clk .* FAIL$' '^chain 1 clk .* pass$' '^chain 2 clk .* FAIL$' \
    '^chain 3 clk .* FAIL$' '^chain 4 ring_clk .* pass$' '^SCAN FAIL 3 of 5 chains$'
  echo "scan flush selftest: PASS"
}

case $level in
  ldec_group) flush "${2:?partition database}" ;;
  ldec_top) flush "${2:?top database}" "${3:?partition database}" ;;
  selftest) selftest "${2:?partition database}" ;;
  *) fail "usage: scan_flush.sh ldec_group GROUP_ODB | ldec_top TOP_ODB GROUP_ODB | selftest GROUP_ODB" ;;
esac
