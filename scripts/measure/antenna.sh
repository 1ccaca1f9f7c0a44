#!/bin/bash
# antenna.sh LEVEL GDS: the kit's antenna deck, read strictly, on one level's GDS.
# The kit's deck counts a driver that only a higher metal joins, and so passes nets across a hardened
# partition's or an sram's edge; in the stricter reading, given in the sign-off tool's closing notes, only a
# diode of over 0.16 um2 protects a gate. A cumulative ratio up to 220 against the deck's 200 may stand.
set -uo pipefail
level=$1
gds=$2
# KLayout reads a relative report path from the GDS's folder, so every path is made absolute
work=$(realpath -m "$MEASURE_WORK/antenna")
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
deck=$deck_dir/antenna.drc
mkdir -p "$work"
[ -s "$deck" ] || { echo "antenna: the kit's deck $deck is missing"; exit 2; }
[ -s "$gds" ] || { echo "antenna: the GDS '$gds' is missing"; exit 2; }
gds=$(realpath "$gds")

# the deck is edited at run time from the kit's; each edit must take exactly where the kit's deck has it
strict=$work/strict.drc
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck" > "$strict"
for pair in 'area(d) > 0.16 ? 1 : 0|0' '{ var =>|0' '{ "d" => diode, var =>|1' 'area(d) > 0.16 ? 0 : area(#{var})|1' \
  "script_dir = '$deck_dir'|1"; do
  pattern=${pair%|*}
  want=${pair##*|}
  found=$(grep -cF -- "$pattern" "$strict")
  if [ "$want" = 0 ] && [ "$found" != 0 ] || [ "$want" != 0 ] && [ "$found" = 0 ]; then
    echo "antenna: the strict edit of the kit's deck did not take at '$pattern' ($found found)"
    exit 2
  fi
done

report=$work/$level.lyrdb
rm -f "$report"
klayout -b -r "$strict" -rd input="$gds" -rd topcell="$level" -rd report="$report" \
  -rd threads="${ANTENNA_THREADS:-4}" > "$work/$level.log" 2>&1
status=$?
if [ $status -ne 0 ] || grep -q '^ERROR' "$work/$level.log"; then
  grep -m3 '^ERROR' "$work/$level.log" || tail -5 "$work/$level.log"
  echo "antenna: the deck stopped with exit $status or an error, see $work/$level.log"
  exit 2
fi
"${PYTHON:-python3}" scripts/measure/antenna_report.py "$level" "$report" "${MEASURE_REPORT:-$work/$level.txt}"
