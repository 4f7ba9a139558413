#!/bin/bash
# Usage: scripts/handoff_check.sh HANDOFF_DIR WORK_DIR
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
python=${PYTHON_EXE:-python3}
if [ $# -ne 2 ]; then
  echo "usage: $0 HANDOFF_DIR WORK_DIR" >&2
  exit 2
fi
views=$(realpath -m "$1")
work=$(realpath -m "$2")
mkdir -p "$work"
rm -f "$work"/*.log "$work"/*.txt

# The view may differ from flat timing by this much at any port group. The sign-off tool's notes on
# ASAP7 give hold inside a block 4 to 6 ps worse in flat timing than alone, and the bound leaves room
# for that and little more.
tolerance=${HANDOFF_TOLERANCE_PS:-10}

# HANDOFF_ONLY and HANDOFF_TIMING_RUNS narrow a run to some checks, corners and modes.
only=${HANDOFF_ONLY:-abstract liberty timing}
runs=${HANDOFF_TIMING_RUNS:-SS:func SS:shift FF:func FF:shift}
wanted() {
  [[ " $only " == *" $1 "* ]]
}

verdicts=()
record() {
  local name=$1 log=$2 pattern=$3
  local line
  line=$(grep -E "$pattern (PASS|FAIL)" "$log" | tail -1)
  if [ -z "$line" ]; then
    line="$pattern FAIL no verdict, see $log"
    tail -3 "$log"
  fi
  echo "$line"
  verdicts+=("$name ${line#"$pattern "}")
}

# LIBERTY LISTS
# The partition's flow settings hold the kit's Liberty lists for every Vt and the macros' views.
libraries() {
  make --no-print-directory -C "$flow_home" DESIGN_CONFIG="$root/flow/snapbuf_part/config.mk" \
    PROJECT_ROOT="$root" WORK_HOME="$work/orfs" "print-$1" | sed -n "s/^$1: //p"
}
declare -A kit
kit[slow]=$(libraries SLOW_LIB_FILES)
kit[typical]="$(libraries TC_NLDM_LIB_FILES) $(libraries ADDITIONAL_LIBS)"
kit[fast]=$(libraries FAST_LIB_FILES)
for corner in slow typical fast; do
  if [ -z "$(echo ${kit[$corner]})" ]; then
    echo "HANDOFF CHECK FAIL cannot run: the flow settings gave no $corner Liberty list"
    exit 1
  fi
done

# ABSTRACTS AGAINST THE GDS
# The top's abstract must also leave the reserved M6 and M7 tracks to chip routing. The partition's
# is read by the top alone.
layer_map=$(libraries KLAYOUT_TECH_FILE)
declare -A reserved=([snapbuf_part]="" [snapbuf]="$(libraries TECH_LEF) $(libraries MAKE_TRACKS) M6:Y,M7:X")
wanted abstract && for level in snapbuf_part snapbuf; do
  "$python" "$root/scripts/handoff_abstract.py" "$views/$level/$level.lef" "$views/$level/$level.gds" $level \
    "$layer_map" ${reserved[$level]} > "$work/abstract.$level.log" 2>&1 &
done
wait
wanted abstract && for level in snapbuf_part snapbuf; do
  record "abstract $level" "$work/abstract.$level.log" "HANDOFF ABSTRACT $level"
done

# RTL PORT LISTS
# The top's RTL takes the partition as a black box, since only its own ports are compared.
wanted liberty && for level in snapbuf_part snapbuf; do
  files=$(python3 -c "import json, sys; print(' '.join('$root/' + name for name in json.load(open(sys.argv[1]))['files']))" \
    "$root/designs/$level.json")
  box=""
  [ $level = snapbuf ] && box="--blackboxed-module snapbuf_part"
  yosys -q -p "read_slang $files $root/models/fake*.sv --top $level $box; tee -q -o $work/rtl_ports.$level.txt portlist $level" \
    > "$work/rtl_ports.$level.log" 2>&1 || echo "HANDOFF LIBERTY $level FAIL cannot run: no RTL port list" >> "$work/rtl_ports.$level.log"
done

# PORTS THE LAYOUTS TIME
# Each level's handed-off netlist and functional SDC, the top linked with the partition's slow view.
declare -A linked=([snapbuf_part]="${kit[slow]}" [snapbuf]="${kit[slow]} $views/snapbuf_part/snapbuf_part_slow.lib")
wanted liberty && for level in snapbuf_part snapbuf; do
  HANDOFF_LEVEL=$level HANDOFF_STEP=ports HANDOFF_LIBS="${linked[$level]}" HANDOFF_NETLIST="$views/$level/$level.v" \
    HANDOFF_SDC="$views/$level/${level}_func.sdc" HANDOFF_PORTS="$work/timed_ports.$level.txt" \
    sta -no_init -exit -threads 1 "$root/scripts/handoff_liberty.tcl" > "$work/timed_ports.$level.log" 2>&1 &
done
wait

# LIBERTY VIEWS
wanted liberty && for level in snapbuf_part snapbuf; do
  for corner in slow typical fast; do
    log=$work/liberty.$level.$corner.log
    if ! grep -q "PORTS written" "$work/timed_ports.$level.log" || [ ! -s "$work/rtl_ports.$level.txt" ]; then
      { grep -h "FAIL" "$work/timed_ports.$level.log" "$work/rtl_ports.$level.log";
        echo "HANDOFF LIBERTY $level $corner FAIL cannot run: no timed ports or RTL port list"; } > "$log"
    else
      HANDOFF_LEVEL=$level HANDOFF_STEP=view HANDOFF_CORNER=$corner HANDOFF_VIEW="$views/$level/${level}_$corner.lib" \
        HANDOFF_LEF="$views/$level/$level.lef" HANDOFF_RTL_PORTS="$work/rtl_ports.$level.txt" \
        HANDOFF_PORTS="$work/timed_ports.$level.txt" HANDOFF_CLOCKS="clk mem_clk" \
        sta -no_init -exit -threads 1 "$root/scripts/handoff_liberty.tcl" > "$log" 2>&1
    fi
    record "liberty $level $corner" "$log" "HANDOFF LIBERTY $level $corner"
  done
done

# CORNERS OF THE VIEWS
# Each clock pin's tree arcs must shrink from the slow view to the typical and on to the fast one. A
# view that took another corner's delays breaks the order.
wanted liberty && for level in snapbuf_part snapbuf; do
  for corner in slow typical fast; do
    awk -v corner=$corner '
      /^ *pin\("/ { split($0, quoted, "\""); pin = quoted[2] }
      /timing_type : (min|max)_clock_tree_path/ { kind = $3; sub(/;/, "", kind) }
      /cell_rise/ && kind != "" { getline; gsub(/[^0-9.]/, "", $0); print corner, pin, kind, $0; kind = "" }
    ' "$views/$level/${level}_$corner.lib"
  done > "$work/insertion.$level.txt"
  awk -v label="HANDOFF LIBERTY $level corners" '
    { value[$2 " " $3 " " $1] = $4; arcs[$2 " " $3] = 1 }
    END {
      for (arc in arcs) {
        slow = value[arc " slow"]; typical = value[arc " typical"]; fast = value[arc " fast"]
        if (slow == "" || typical == "" || fast == "") { print label ": " arc " missing in a view"; bad++; continue }
        order = (slow + 0 >= typical + 0 && typical + 0 >= fast + 0) ? "" : ", out of order"
        if (order != "") bad++
        printf "%s: %s %.1f, %.1f, %.1f ps at slow, typical, fast%s\n", label, arc, slow, typical, fast, order
      }
      if (length(arcs) != 4) { print label " FAIL cannot run: " length(arcs) " tree arcs found, not 4"; exit 1 }
      if (bad) { print label " FAIL " bad " tree arcs out of corner order"; exit 1 }
      print label " PASS the tree arcs of both clocks fall from slow to fast"
    }' "$work/insertion.$level.txt" | sort > "$work/liberty.$level.corners.log"
  record "liberty $level corners" "$work/liberty.$level.corners.log" "HANDOFF LIBERTY $level corners"
done

# TOP ON THE VIEWS AGAINST FLAT TIMING
# Two sessions at a time, one corner and mode each, as in scripts/flat_timing.sh. Both read the top's
# handed-off SDC of the mode, whose references are named pins, so that the two sessions time the
# same budgets. The functional flat sessions also report insertion and skew through the hierarchy
# (scripts/clock_targets.tcl) for the integration notes, and their limits are judged by make
# signoff, not here.
declare -A view_corner=([SS]=slow [FF]=fast)
session() {
  local kind=$1 corner=$2 mode=$3
  local libs=${kit[${view_corner[$corner]}]}
  HANDOFF_SESSION=$kind HANDOFF_CORNER=$corner HANDOFF_MODE=$mode HANDOFF_LIBS="$libs" \
    HANDOFF_PART_VIEW="$views/snapbuf_part/snapbuf_part_${view_corner[$corner]}.lib" \
    HANDOFF_TOP_NETLIST="$views/snapbuf/snapbuf.v" HANDOFF_TOP_SPEF="$views/snapbuf/snapbuf_$corner.spef" \
    HANDOFF_SDC="$views/snapbuf/snapbuf_$mode.sdc" HANDOFF_RESULT="$work/timing.$kind.$mode.$corner.txt" \
    FLAT_CORNER=$corner FLAT_MODE=$mode FLAT_LIBS="$libs" FLAT_DRY_RUN=0 FLAT_CLOCK_TARGETS=$([ $mode = func ] && echo 1 || echo 0) \
    FLAT_TOP_NETLIST="$views/snapbuf/snapbuf.v" FLAT_PART_NETLIST="$views/snapbuf_part/snapbuf_part.v" \
    FLAT_TOP_SPEF="$views/snapbuf/snapbuf_$corner.spef" FLAT_PART_SPEF="$views/snapbuf_part/snapbuf_part_$corner.spef" \
    FLAT_SDC="$views/snapbuf/snapbuf_$mode.sdc" \
    sta -no_init -exit -threads 1 "$root/scripts/handoff_timing.tcl" > "$work/timing.$kind.$mode.$corner.log" 2>&1
}
if ! wanted timing; then
  runs=""
fi
for run in $runs; do
  IFS=: read corner mode <<< "$run"
  session liberty $corner $mode &
  session flat $corner $mode &
  wait
done

# Each partition and port group: the view's worst slack against flat timing's.
table=$work/timing_table.txt
: > "$table"
failed=0
for run in $runs; do
  IFS=: read corner mode <<< "$run"
  {
    ended=1
    for kind in liberty flat; do
      log=$work/timing.$kind.$mode.$corner.log
      grep -E "^HANDOFF TIMING .* (PASS|FAIL)" "$log" || { echo "HANDOFF TIMING $kind $mode $corner FAIL no verdict"; tail -3 "$log"; }
      grep -q "^HANDOFF TIMING .* PASS" "$log" || ended=0
    done
    if [ $ended -eq 0 ]; then
      failed=1
      continue
    fi
    awk -v tolerance="$tolerance" -v mode=$mode -v corner=$corner '
      FNR == NR { liberty[$1 " " $2 " " $3] = $4; next }
      {
        key = $1 " " $2 " " $3
        row = $2 " " $3
        if (!(key in liberty)) { print "HANDOFF TIMING " mode " " corner ": " key " missing from the view session"; bad++; next }
        view = liberty[key]; flat = $4; seen[key] = 1
        if (view == "none" || flat == "none") {
          if (view != flat) { print "HANDOFF TIMING " mode " " corner ": " key " view " view ", flat " flat; bad++ }
          next
        }
        difference = view - flat
        if (!(row in worst_view) || view < worst_view[row]) worst_view[row] = view
        if (!(row in worst_flat) || flat < worst_flat[row]) worst_flat[row] = flat
        size = difference < 0 ? -difference : difference
        if (!(row in largest) || size > largest[row]) { largest[row] = size; signed[row] = difference; where[row] = $1 }
        if (size > tolerance) bad++
      }
      END {
        for (key in liberty) if (!(key in seen)) { print "HANDOFF TIMING " mode " " corner ": " key " missing from the flat session"; bad++ }
        for (row in largest)
          printf "HANDOFF TIMING %s %s: %-16s %-5s view %9.1f ps, flat %9.1f ps, largest difference %+7.1f ps at %s\n", \
            mode, corner, substr(row, 1, index(row, " ") - 1), substr(row, index(row, " ") + 1), worst_view[row], worst_flat[row], signed[row], where[row]
        exit bad > 0
      }' "$work/timing.liberty.$mode.$corner.txt" "$work/timing.flat.$mode.$corner.txt" | sort >> "$table" || failed=1
  }
done
if wanted timing; then
  cat "$table"
  differing=$(awk -v tolerance="$tolerance" '/largest difference/ {
      value = $(NF - 3) + 0; if (value < 0) value = -value; if (value > tolerance) count++ }
    END { print count + 0 }' "$table")
  if [ $failed -eq 1 ] && [ "$differing" -gt 0 ]; then
    echo "HANDOFF TIMING FAIL $differing port groups differ from flat timing by more than $tolerance ps, logs in $work" \
      > "$work/timing.log"
  elif [ $failed -eq 1 ] || [ ! -s "$table" ]; then
    echo "HANDOFF TIMING FAIL a session did not end or a port group was missing, logs in $work" > "$work/timing.log"
  else
    echo "HANDOFF TIMING PASS the view is within $tolerance ps of flat timing at every port group ($runs)" \
      > "$work/timing.log"
  fi
  record "timing" "$work/timing.log" "HANDOFF TIMING"
fi

# VERDICT
printf '%s\n' "${verdicts[@]}" > "$work/verdicts.txt"
if grep -q " FAIL" "$work/verdicts.txt"; then
  echo "HANDOFF CHECK FAIL $(grep -c ' FAIL' "$work/verdicts.txt") of ${#verdicts[@]} checks, logs in $work"
  exit 1
fi
echo "HANDOFF CHECK PASS ${#verdicts[@]} checks"
