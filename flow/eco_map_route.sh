#!/bin/bash
# Maps a metal-only change onto the spares (flow/eco_apply.tcl) and routes it
# (flow/eco_route.tcl). When a route ends with antenna violations at spares'
# pins and nothing else, those spares are kept out, and the mapping and the
# route run again, up to ECO_MAP_ROUNDS times (3 unless set). A metal-only
# change has no diode to add, and the route's jumpers cannot serve a pin
# whose long wire is on Metal4, since the layer two above it is frozen.
#
# usage: eco_map_route.sh RESULTS LOGS CHANGE BASE_ODB SDC ORFS_COMMAND...
set -u
if [ $# -lt 6 ]; then
  echo "usage: $0 RESULTS LOGS CHANGE BASE_ODB SDC ORFS_COMMAND..." >&2
  exit 2
fi
results=$1 logs=$2 change=$3 base=$4 sdc=$5
shift 5
rounds=${ECO_MAP_ROUNDS:-3}
avoid=$results/6_0_avoid.txt
: > "$avoid"
for round in $(seq 1 "$rounds"); do
  echo "eco map and route, round $round, spares kept out: $(wc -l < "$avoid")"
  if ! ODB=$base CHANGE=$change OUT=$results/6_0_mapped.odb NETS=$results/6_0_changed_nets.txt AVOID=$avoid \
      openroad -no_init -no_splash -exit flow/eco_apply.tcl > "$logs/6_0_map.log" 2>&1; then
    tail -5 "$logs/6_0_map.log"
    exit 1
  fi
  grep -h "FLW-099[29]" "$logs/6_0_map.log"
  if ODB=$results/6_0_mapped.odb ECO_NETS=$results/6_0_changed_nets.txt ECO_SDC=$sdc \
      "$@" run RUN_SCRIPT="$PWD/flow/eco_route.tcl" RUN_LOG_NAME_STEM=6_0_eco_route; then
    echo "eco map and route: routed in round $round"
    exit 0
  fi
  cp "$logs/6_0_map.log" "$logs/6_0_map_round$round.log"
  cp "$logs/6_0_eco_route.log" "$logs/6_0_eco_route_round$round.log"
  if [ ! -s "$results/6_0_antenna_pins.txt" ]; then
    echo "eco map and route: round $round failed on more than antenna violations" >&2
    exit 1
  fi
  cat "$results/6_0_antenna_pins.txt" >> "$avoid"
done
echo "eco map and route: antenna violations remain after $rounds rounds" >&2
exit 1
