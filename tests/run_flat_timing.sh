#!/bin/sh
# Flat timing of the slices and the top

root=$(cd "$(dirname "$0")/.." && pwd)
build=$(realpath -m -s "${BUILD_DIR:-$root/build/checks/flat_timing}")
cd "$root"

# Pick the netlists and parasitics
stage=final
if [ "$1" = "--placed" ]; then
  if [ $# -ne 3 ]; then
    echo "usage: $0 [--placed SLICE_DATABASE TOP_DATABASE]"
    echo "FLAT FAIL: missing arguments"
    exit 1
  fi
  stage=placed
  slice_database=$(realpath -m -s "$2")
  top_database=$(realpath -m -s "$3")
  slice_out=$build/placed/fmt_slice
  top_out=$build/placed/alstonite_fmt
elif [ $# -ne 0 ]; then
  echo "usage: $0 [--placed SLICE_DATABASE TOP_DATABASE]"
  echo "FLAT FAIL: unknown arguments $*"
  exit 1
else
  slice_out=$(realpath -m -s "${SLICE_OUT:-build/signoff/fmt_slice}")
  top_out=$(realpath -m -s "${TOP_OUT:-build/signoff/alstonite_fmt}")
fi
mkdir -p "$build"
rm -f "$build"/*.log

# Take each corner's Liberty list from the slice flow
for corner in SS FF; do
  libraries=$(make -s -C "$FLOW_HOME" DESIGN_CONFIG="$root/flow/fmt_slice/config.mk" print-${corner}_LIB_FILES | sed -n "s/^${corner}_LIB_FILES: //p")
  if [ -z "$libraries" ]; then
    echo "FLAT FAIL: the slice flow gives no ${corner}_LIB_FILES"
    exit 1
  fi
  eval "libraries_$corner=\"\$libraries\""
done

# Write netlists and wire estimates of the placed levels
if [ $stage = placed ]; then
  for database in "$slice_database" "$top_database"; do
    if [ ! -f "$database" ]; then
      echo "FLAT FAIL: no database $database"
      exit 1
    fi
  done
  echo "writing placed netlists and estimated parasitics in $build/placed"
  FLAT_DATABASE=$slice_database FLAT_OUT=$slice_out FLAT_LIBS=$libraries_SS \
    openroad -no_init -no_splash -exit tests/flat_placed.tcl > "$build/placed_slice.log" 2>&1 &
  slice_job=$!
  FLAT_DATABASE=$top_database FLAT_OUT=$top_out FLAT_LIBS=$libraries_SS \
    openroad -no_init -no_splash -exit tests/flat_placed.tcl > "$build/placed_top.log" 2>&1 &
  top_job=$!
  wait $slice_job
  slice_status=$?
  wait $top_job
  top_status=$?
  grep -h "^read\|^wrote" "$build/placed_slice.log" "$build/placed_top.log"
  if [ $slice_status -ne 0 ] || [ $top_status -ne 0 ]; then
    echo "FLAT FAIL: export of the placed levels failed, see $build/placed_*.log"
    exit 1
  fi
fi

# Find one SPEF of a level and corner
spef() {
  if [ $stage = placed ]; then
    echo "$1/parasitics/estimated.spef"
  else
    echo "$1/parasitics/$2.spef"
  fi
}

# Find the top sign-off's constraints of a mode and corner, for its port-budget reference
effective() {
  if [ $stage = placed ]; then
    echo ""
  else
    echo "$top_out/timing/$1/$2/effective.sdc"
  fi
}

# Time each mode and corner in a session of its own, all four at once
echo "timing flat ($stage) from $slice_out and $top_out"
sessions=""
for mode in func shift; do
  for corner in SS FF; do
    eval "libraries=\$libraries_$corner"
    FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_STAGE=$stage FLAT_REPORTS=$build/reports FLAT_LIBS=$libraries \
      FLAT_TOP_EFFECTIVE=$(effective $mode $corner) \
      FLAT_SLICE_NETLIST=$slice_out/layout/final.v FLAT_SLICE_SPEF=$(spef "$slice_out" $corner) \
      FLAT_TOP_NETLIST=$top_out/layout/final.v FLAT_TOP_SPEF=$(spef "$top_out" $corner) \
      sta -no_init -no_splash -exit tests/flat_timing.tcl > "$build/$mode.$corner.log" 2>&1 &
    sessions="$sessions $!:$mode.$corner"
  done
done

# Collect the figures, and fail on any session without its full set
failed=0
for session in $sessions; do
  wait "${session%%:*}"
  status=$?
  name=${session#*:}
  log=$build/$name.log
  grep "^flat\|^linked\|^unannotated\|^setup\|^hold\|^electrical\|^  over limit\|^cross\|^mean clock\|^spine part\|^FLAT" "$log"
  figures=$(grep -c "^setup\|^hold" "$log")
  limits=$(grep -c "^electrical" "$log")
  crossings=$(grep -c "^cross" "$log")

  # The spine's budget parts come from the final functional session at SS only
  parts=$(grep -c "^spine part" "$log")
  expected_parts=0
  if [ $stage = final ] && [ "$name" = func.SS ]; then
    expected_parts=36
  fi
  if [ $status -ne 0 ] || [ "$figures" -ne 2 ] || [ "$limits" -ne 1 ] || [ "$crossings" -ne 16 ] || [ "$parts" -ne $expected_parts ] || ! grep -q "^FLAT PASS" "$log"; then
    grep -q "^FLAT FAIL" "$log" || tail -5 "$log"
    echo "session $name failed (exit $status, $figures of 2 totals, $limits of 1 limit reports, $crossings of 16 crossings, $parts of $expected_parts budget parts), see $log"
    failed=1
  fi
done

# Time the top again on the slice's views, and compare the slice boundary with flat timing
if [ $stage = final ]; then
  views=$(realpath -m -s "${SLICE_VIEWS:-build/fmt_slice/views}")
  echo "timing the top on the slice views in $views"
  sessions=""
  for mode in func shift; do
    for corner in SS FF; do
      eval "libraries=\$libraries_$corner"
      FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_LIBS=$libraries FLAT_VIEW_DIR=$views \
        FLAT_REPORTS=$build/reports FLAT_TOP_EFFECTIVE=$(effective $mode $corner) \
        FLAT_TOP_NETLIST=$top_out/layout/final.v FLAT_TOP_SPEF=$(spef "$top_out" $corner) \
        sta -no_init -no_splash -exit tests/view_timing.tcl > "$build/view.$mode.$corner.log" 2>&1 &
      sessions="$sessions $!:$mode.$corner"
    done
  done
  for session in $sessions; do
    wait "${session%%:*}"
    status=$?
    log=$build/view.${session#*:}.log
    if [ $status -ne 0 ] || ! grep -q "^VIEW PASS" "$log"; then
      grep "^VIEW FAIL" "$log" || tail -5 "$log"
      echo "view session ${session#*:} failed (exit $status), see $log"
      failed=1
    fi
  done
  if [ $failed -eq 0 ]; then
    python3 tests/compare_boundary.py "$build"/func.*.log "$build"/shift.*.log -- "$build"/view.*.log || failed=1
  fi
fi

if [ $failed -ne 0 ]; then
  echo "FLAT TIMING FAIL ($stage)"
  exit 1
fi
echo "FLAT TIMING PASS ($stage), paths in $build/reports"
