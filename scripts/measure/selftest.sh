#!/bin/bash
set -uo pipefail
dir=$MEASURE_WORK/selftest
rm -rf "$dir"
mkdir -p "$dir/signoff/parasitics"
status=0

# each measurement on a bad input must fail, and for the reason given
expect_failure() {
  local name=$1 reason=$2
  shift 2
  if timeout "${MEASURE_TIMEOUT:-3600}" "$@" > "$dir/$name.log" 2>&1; then
    echo "selftest $name: PASSED on a bad input, see $dir/$name.log"
    status=1
  elif grep -q -- "$reason" "$dir/$name.log"; then
    echo "selftest $name: failed as it must: $(grep -m1 -- "$reason" "$dir/$name.log")"
  else
    echo "selftest $name: failed, but not with '$reason'"
    tail -5 "$dir/$name.log"
    status=1
  fi
}

# no database to write a netlist from
expect_failure netlist_no_database "does not exist" \
  env MEASURE_ODB= MEASURE_NETLIST=$dir/none.v openroad -exit -no_init scripts/measure/export.tcl

# the partition's parasitics cut short in mid-net
for corner in slow_1p08V_125C typ_1p20V_25C; do
  spef=$GROUP_SIGNOFF/parasitics/$corner.spef
  if [ ! -s "$spef" ]; then
    echo "selftest: $spef is needed to make a bad copy of it"
    exit 1
  fi
  head -n $(( $(wc -l < "$spef") / 2 )) "$spef" > "$dir/signoff/parasitics/$corner.spef"
done
expect_failure flat_cut_spef "cut short" \
  env MEASURE_SCOPE=flat SIGNOFF_MODE=func MEASURE_CORNER=slow MEASURE_REPORT=$dir/flat.txt GROUP_SIGNOFF=$dir/signoff \
  sta -no_init -exit scripts/measure/flat_timing.tcl

# a partition netlist that holds no partition
echo "module ldec_spare (input a, output y); assign y = a; endmodule" > "$dir/no_partition.v"
expect_failure clocks_no_partition "module ldec_group not found" \
  env MEASURE_SCOPE=flat SIGNOFF_MODE=func MEASURE_CORNER=slow MEASURE_REPORT=$dir/clocks.txt GROUP_NETLIST=$dir/no_partition.v \
  sta -no_init -exit scripts/measure/clocks.tcl

# the partition alone with a stated insertion far from any built tree
echo "slow insertion_ns 9.000" > "$dir/stated.clock"
expect_failure clocks_partition_stated "against the stated 9.000 ns" \
  env MEASURE_SCOPE=partition SIGNOFF_MODE=func MEASURE_CORNER=slow MEASURE_REPORT=$dir/partition.txt \
  GROUP_CLOCK_FIGURES=$dir/stated.clock sta -no_init -exit scripts/measure/clocks.tcl

# the clock report without the flat measurements it is made from
expect_failure clock_report_no_figures "clocks_flat_slow.txt is missing" \
  env MEASURE_WORK=$dir tclsh scripts/measure/clock_report.tcl

# no top database
expect_failure hold_no_database "database '' is missing" \
  env TOP_ODB= MEASURE_REPORT=$dir/hold.txt openroad -exit -no_init scripts/measure/hold.tcl

# the partition's database given as the top
expect_failure util_wrong_level "does not hold ldec_top" \
  env TOP_ODB=$GROUP_ODB MEASURE_REPORT=$dir/util.txt openroad -exit -no_init scripts/measure/util.tcl

# the partition's drop with its parasitics cut short
expect_failure ir_cut_spef "typ_1p20V_25C.spef" \
  env MEASURE_LEVEL=ldec_group MEASURE_ODB=$GROUP_ODB GROUP_SIGNOFF=$dir/signoff MEASURE_REPORT=$dir/ir.txt \
  openroad -exit -no_init scripts/measure/ir.tcl

# a busy threshold that the block buffer never reaches, and a bar below the built latency
expect_failure busy_unreachable "BUSY_LATENCY FAIL" vvp -n "$MEASURE_WORK/busy/sim" +busy_on=17
expect_failure busy_bar "at most 4," vvp -n "$MEASURE_WORK/busy/sim" +limit=4

# the strict antenna deck on no GDS, and its report with a gate shape over 220 and a via marker
expect_failure antenna_no_gds "is missing" env MEASURE_WORK=$dir scripts/measure/antenna.sh ldec_top $dir/none.gds
cat > "$dir/over.lyrdb" <<'REPORT'
<?xml version="1.0" encoding="utf-8"?>
<report-database>
 <categories/>
 <items>
  <item><category>'Ant.b_Metal2'</category><values><value>polygon: (10,20;10,20.13;11,20.13;11,20)</value>
   <value>[#m2_ratio] float: 240.5</value><value>[#sum_m1_m2] float: 241.4</value></values></item>
  <item><category>'Ant.d_Via1'</category><values><value>polygon: (30,40;30,40.13;31,40.13;31,40)</value></values></item>
 </items>
</report-database>
REPORT
expect_failure antenna_over "1 gate shapes over 220 and 1 markers of other rules" \
  "${PYTHON:-python3}" scripts/measure/antenna_report.py ldec_top "$dir/over.lyrdb" "$dir/antenna.txt"
echo "<report-database><items>" > "$dir/cut.lyrdb"
expect_failure antenna_cut_report "does not parse" \
  "${PYTHON:-python3}" scripts/measure/antenna_report.py ldec_top "$dir/cut.lyrdb" "$dir/antenna.txt"

exit $status
