#!/bin/bash
# Collects each level's hand-off views under BUILD/handoff/LEVEL with a checksum list.
set -eu
build=${BUILD:-build}
handoff=$build/handoff

for level in bf_part bf_top; do
  out=$handoff/$level
  rm -rf "$out"
  mkdir -p "$out"
  for view in final.gds final.v final.spef final_slow.spef final_fast.spef; do
    test -s "$build/$level/$view" || { echo "handoff: $build/$level/$view is missing or empty" >&2; exit 1; }
    cp "$build/$level/$view" "$out/$level${view#final}"
  done
  cp "flow/$level.pins" "$out/"
done

# each level's abstract, timing models and clock insertion delays
for level in bf_part bf_top; do
  for view in $level.lef ${level}_slow.lib ${level}_typical.lib ${level}_fast.lib \
      ${level}_slow.latency ${level}_typical.latency ${level}_fast.latency; do
    test -s "$build/$level/$view" || { echo "handoff: $build/$level/$view is missing or empty" >&2; exit 1; }
    cp "$build/$level/$view" "$handoff/$level/"
  done
done

# Constraints for each mode and corner, with the port delays' reference register written out, since
# the sdc files find it with the sign-off's clock arrival procedures. Each is read back in a plain
# OpenSTA session and its port slacks are compared with those of the original sdc.
export HANDOFF=$handoff
export CHECK_DIR=$handoff/constraints
export TOLERANCE=${TOLERANCE:-0.001}
rm -rf "$CHECK_DIR"
mkdir -p "$CHECK_DIR"
sessions=()
for level in bf_part bf_top; do
  for mode in func shift bist; do
    for corner in slow typical fast; do
      sessions+=("$level $mode $corner")
    done
  done
done

# four sessions at a time, one thread each
failed=0
for step in original resolved; do
  printf '%s\n' "${sessions[@]}" | STEP=$step xargs -P 4 -L 1 bash -c '
    LEVEL=$0 MODE=$1 CORNER=$2 sta -no_init -threads 1 -exit scripts/handoff_timing.tcl \
      > "$CHECK_DIR/$0.$1.$2.$STEP.log" 2>&1 && exit 0
    echo "handoff: the $STEP sdc session of $0 $1 $2 failed, see $CHECK_DIR/$0.$1.$2.$STEP.log" >&2
    exit 1' || failed=1
done

columns='%-8s %-6s %-8s %6s %9s %8s %8s %9s %9s %8s %7s\n'
{
  echo "port slacks with the resolved sdc against the original sdc, tolerance $TOLERANCE ns"
  echo
  printf "$columns" level mode corner ports untimed "setup" "hold" "setup" "hold" failing result
  printf "$columns" "" "" "" "" checks "(ns)" "(ns)" "diff (ps)" "diff (ps)" checks ""
  for session in "${sessions[@]}"; do
    row=$CHECK_DIR/${session// /.}.row
    if [ -s "$row" ]; then
      read -r -a fields < "$row"
      printf "$columns" "${fields[@]}"
      [ "${fields[10]}" = pass ] || failed=1
    else
      printf '%-8s %-6s %-8s %s\n' $session "no result, see the logs in $CHECK_DIR"
      failed=1
    fi
  done
  echo
  echo "reference registers"
  echo
  for session in "${sessions[@]}"; do
    references=$CHECK_DIR/${session// /.}.references
    if [ -s "$references" ]; then
      while read -r clock pin; do
        printf '%-8s %-6s %-8s %-5s %s\n' $session "$clock" "$pin"
      done < "$references"
    else
      printf '%-8s %-6s %-8s %s\n' $session "no reference registers, see the logs in $CHECK_DIR"
      failed=1
    fi
  done
} > "$handoff/constraints.txt"
cat "$handoff/constraints.txt"
if [ $failed -ne 0 ]; then
  echo "handoff: the constraints check fails, see $handoff/constraints.txt and $CHECK_DIR" >&2
  exit 1
fi

for level in bf_part bf_top; do
  (cd "$handoff/$level" && sha256sum $(ls | grep -v '^SHA256SUMS$') > SHA256SUMS)
done
echo "handoff views in $handoff"
