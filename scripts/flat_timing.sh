#!/bin/bash
set -u

build=${BUILD:-build}
export REPORT_DIR=${REPORT_DIR:-$build/flat_timing}
mkdir -p "$REPORT_DIR"

# parasitics of each corner, {corner} standing for slow or fast
export TOP_SPEF=${TOP_SPEF:-"$build/bf_top/final_{corner}.spef"}
export PART_SPEF=${PART_SPEF:-"$build/bf_part/final_{corner}.spef"}
export TOP_BARE_SPEF=${TOP_BARE_SPEF:-"$build/bf_top/final_bare_{corner}.spef"}
export PART_BARE_SPEF=${PART_BARE_SPEF:-"$build/bf_part/final_bare_{corner}.spef"}

sessions=()
for mode in func shift bist; do
  for corner in slow fast; do
    sessions+=("$mode $corner")
    rm -f "$REPORT_DIR/$mode.$corner.row" "$REPORT_DIR/$mode.$corner.reset"
  done
done

# four sessions at a time, one thread each
printf '%s\n' "${sessions[@]}" | xargs -P 4 -L 1 bash -c '
  start=$(date +%s)
  MODE=$0 CORNER=$1 sta -no_init -threads 1 -exit scripts/flat_timing.tcl > "$REPORT_DIR/$0.$1.log" 2>&1
  echo "$0 $1 exit $? after $(( $(date +%s) - start )) s"'

columns='%-6s %-6s %10s %10s %10s %10s %10s %10s %9s %7s %7s %7s %5s  %s\n'
failed=0
{
  if [ "${NO_SPEF:-0}" = 1 ]; then
    echo "parasitics: none"
  else
    echo "parasitics with fill: top $TOP_SPEF, partition $PART_SPEF"
    echo "parasitics without fill: top $TOP_BARE_SPEF, partition $PART_BARE_SPEF"
  fi
  echo "slack in ns"
  printf "$columns" "" "" setup setup hold hold hold hold "" setup hold hold "" ""
  printf "$columns" "" "" WNS TNS WNS TNS WNS TNS "" failing failing failing "" ""
  printf "$columns" mode corner fill fill fill fill "no fill" "no fill" endpoints fill fill "no fill" spef result
  for session in "${sessions[@]}"; do
    row=$REPORT_DIR/${session/ /.}.row
    if [ -s "$row" ]; then
      read -r -a fields < "$row"
      printf "$columns" "${fields[@]}"
      [ "${#fields[@]}" -eq 14 ] && [ "${fields[13]}" = pass ] || failed=1
    else
      printf '%-6s %-6s %s\n' $session "no result, see $REPORT_DIR/${session/ /.}.log"
      failed=1
    fi
  done
  echo
  echo "reset paths into the other clock, clear and preset arcs timed (slack in ns)"
  printf '%-6s %-6s %-28s %-6s %6s %10s %10s %8s %8s\n' mode corner synchronizer into paths setup hold cleared "via pin"
  for session in "${sessions[@]}"; do
    rows=$REPORT_DIR/${session/ /.}.reset
    if [ -s "$rows" ]; then
      while read -r -a fields; do
        printf '%-6s %-6s %-28s %-6s %6s %10s %10s %8s %8s\n' "${fields[@]}"
      done < "$rows"
    else
      printf '%-6s %-6s %s\n' $session "no result, see $REPORT_DIR/${session/ /.}.log"
      failed=1
    fi
  done
} > "$REPORT_DIR/summary.txt"

cat "$REPORT_DIR/summary.txt"
if [ $failed -ne 0 ]; then
  echo "flat timing fails, reports in $REPORT_DIR"
  exit 1
fi
