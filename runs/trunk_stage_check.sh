#!/bin/bash
# ============================================================================
# trunk_stage_check.sh           trunk database judged before the hold
# ============================================================================

# usage: trunk_stage_check.sh TRUNK_ODB PADDING_CELLS OUT_DIR [THREADS]
#
# The hold after the trunk session stops on any changed trunk wire, so a
# trunk shape that breaks a rule must be caught here. The router's own
# check runs with the session's blockages gone, and the rule check's
# off-track, reserved-track and spacing items must read zero. The
# reserved tracks' own obstructions on M6 and M7 stay in every database. The long
# landings are reported, not judged.

set -u
odb=$1
padding=$2
out=$3
threads=${4:-2}
here=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$out"
status=0

# Router's check without blockages
cat > "$out/check_drc.tcl" <<EOF
read_db $odb
set block [ord::get_db_block]
set left 0
foreach obstruction [\$block getObstructions] {
  if {[[[\$obstruction getBBox] getTechLayer] getRoutingLevel] < 6} {
    incr left
  }
}
if {\$left} {
  puts "stage: \$left obstructions below M6 left in the database"
  exit 1
}
set_thread_count $threads
drt::check_drc -output_file $out/check_drc.rpt
EOF
if ! openroad -no_init -no_splash -exit "$out/check_drc.tcl" > "$out/check_drc.log" 2>&1; then
  echo "FAIL  router's check did not run (see $out/check_drc.log)"
  status=1
elif [ ! -f "$out/check_drc.rpt" ]; then
  echo "FAIL  router's check wrote no report"
  status=1
else
  markers=$(grep -c '^violation type:' "$out/check_drc.rpt")
  if [ "$markers" -ne 0 ]; then
    echo "FAIL  router's check with the blockages removed: $markers markers"
    awk '/^violation type:/ {type = $0; sub(/^violation type: /, "", type)}
         /bbox = / {print "        " type " on " $NF}' "$out/check_drc.rpt" | sort | uniq -c | sort -rn
    status=1
  else
    echo "PASS  router's check with the blockages removed: 0 markers"
  fi
fi

# Rule check items that the hold cannot mend
make --no-print-directory -C "$here" rule-check CHECK_ODB="$odb" CHECK_PADDING="$padding" \
  CHECK_THREADS="$threads" > "$out/rule_check.txt" 2>&1
for item in "trunk wires off tracks of index 1 modulo 4" \
            "trunk shapes within double spacing of a reserved track taken as occupied" \
            "trunk shapes within double spacing of other shapes"; do
  line=$(grep -E "^(PASS|MISS)  $item: " "$out/rule_check.txt")
  if [ -z "$line" ]; then
    echo "FAIL  rule check printed no line for: $item"
    status=1
  elif [[ "$line" =~ ^PASS\ \ .*:\ 0\ of\ [0-9]+$ ]]; then
    echo "$line"
  else
    echo "FAIL  ${line#MISS  }"
    status=1
  fi
done

landings=$(grep -E "^(PASS|MISS)  trunk wires off M6 and M7: " "$out/rule_check.txt")
if [ -z "$landings" ]; then
  echo "FAIL  rule check printed no line for the long landings"
  status=1
else
  echo "note  ${landings:6}"
fi
exit $status
