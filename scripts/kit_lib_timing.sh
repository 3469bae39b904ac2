#!/bin/bash
# Times a routed layout in every mode and corner of a sign-off run with the
# kit's standard-cell Liberty in place of the one the sign-off reads, on the
# sign-off's own parasitics and effective constraints (scripts/kit_lib_timing.tcl).
#
# usage: kit_lib_timing.sh SIGNOFF_OUT ODB LIBSET OUT_DIR
#   SIGNOFF_OUT  folder of a whole sign-off run (timing/, parasitics/)
#   LIBSET       kit: the kit's Liberty; signoff: the one the sign-off read
# Environment: PDK_ROOT, TIMING_RUN (the timing tool's command line),
# JOBS (runs side by side).
# Exit status 1 when a run fails or gives no result line.
set -u
out=$1; odb=$2; libset=$3; dir=$4
mkdir -p "$dir"
modes=$(ls "$out/timing")
[ -n "$modes" ] || { echo "FAIL no modes under $out/timing"; exit 1; }
jobs=()
for mode in $modes; do
  for corner in $(ls "$out/timing/$mode"); do
    script=$out/timing/$mode/$corner/sta.tcl
    [ -f "$script" ] || { echo "FAIL no $script"; exit 1; }
    libs=$(grep 'set ::so::libs' "$script" | grep -o '"[^"]*"' | tr -d '"')
    [ -n "$libs" ] || { echo "FAIL no Liberty list in $script"; exit 1; }
    std=$(echo "$libs" | head -1)
    macros=$(echo "$libs" | tail -n +2 | tr '\n' ' ')
    if [ "$libset" = kit ]; then
      std=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/$(basename "$std")
    fi
    [ -f "$std" ] || { echo "FAIL no $std"; exit 1; }
    jobs+=("$mode $corner $std|$macros")
  done
done
printf '%s\n' "${jobs[@]}" | xargs -P "${JOBS:-4}" -I{} bash -c '
  set -u
  read -r mode corner rest <<< "{}"
  KIT_TAG="$mode $corner" KIT_LIBS="${rest/|/ }" KIT_ODB='"$odb"' \
  KIT_SPEF='"$out"'/parasitics/$corner.spef KIT_SDC='"$out"'/timing/$mode/$corner/effective.sdc \
    timeout 900 $TIMING_RUN scripts/kit_lib_timing.tcl > '"$dir"'/$mode.$corner.log 2>&1
  grep -q "^RESULT" '"$dir"'/$mode.$corner.log || { echo "FAIL $mode $corner: no result"; tail -3 '"$dir"'/$mode.$corner.log; exit 255; }'
status=$?
grep -h '^RESULT' "$dir"/*.log | sort -k2,3
[ $status -eq 0 ] || { echo "FAIL a run gave no result"; exit 1; }
count=$(grep -l '^RESULT' "$dir"/*.log | wc -l)
[ "$count" -eq "${#jobs[@]}" ] || { echo "FAIL $count results for ${#jobs[@]} runs"; exit 1; }
