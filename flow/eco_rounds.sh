#!/bin/bash
# ECO STAGE IN ROUNDS
# Runs flow/eco.tcl in rounds, each an openroad session of its own, and extracts each repaired database in a
# session of its own (flow/extract.tcl), since extraction drops the router's patches from a database that is
# written after it. Round 1 reads the routed database and its extraction. A round that finds a miss on its
# extraction (setup or hold below 0 ps at SS or FF, or a slew or capacitance violator) repairs, routes and writes
# a database, which the next round reads with its own extraction; a round that finds none ends the stage with the
# database that it read. At most ECO_ROUNDS rounds repair; one more round then only times and logs what is still
# missed, which sign-off judges. Every round's log is kept and appended to the stage log.
#   eco_rounds.sh ROUTED_DB ROUTED_SPEF OUT_DB OUT_SPEF LOG
# Environment: OPENROAD, FLOW_DIR, BUILD_DIR, NUM_CORES (the ECO route's threads), ECO_ROUNDS, EXTRACT_CORES.
set -euo pipefail
routed_db=$1 routed_spef=$2 out_db=$3 out_spef=$4 log=$5
rounds=${ECO_ROUNDS:?ECO_ROUNDS not set}
work=$(dirname "$out_db")
reports=$BUILD_DIR/reports
logs=$(dirname "$log")
rm -f "$log" "$work"/5_3_eco_r*.odb "$work"/5_3_eco_r*.spef "$work"/5_3_eco_r*.status "$logs"/eco_r*.log \
  "$reports"/5_3_eco_r*_drc.rpt "$out_db" "$out_spef"
db=$routed_db spef=$routed_spef drc=
for ((round = 1; round <= rounds + 1; round++)); do
  repair=$(( round <= rounds ? 1 : 0 ))
  status=$work/5_3_eco_r$round.status
  STAGE_IN=$db STAGE_OUT=$work/5_3_eco_r$round.odb ECO_SPEF=$spef ECO_ROUND=$round ECO_REPAIR=$repair \
    ECO_STATUS=$status ECO_DRC=$drc ECO_DRC_OUT=$reports/5_3_eco_r${round}_drc.rpt \
    $OPENROAD -no_init -exit -threads "$NUM_CORES" -log "$logs/eco_r$round.log" "$FLOW_DIR/eco.tcl" > /dev/null
  cat "$logs/eco_r$round.log" >> "$log"
  test -f "$status" || { echo "ECO round $round wrote no status" | tee -a "$log"; exit 1; }
  result=$(cat "$status")
  echo "ECO ROUNDS round $round: $result" | tee -a "$log"
  case $result in
    met|missed) break ;;
    repaired)
      test -f "$work/5_3_eco_r$round.odb" || { echo "ECO round $round wrote no database" | tee -a "$log"; exit 1; }
      STAGE_IN=$work/5_3_eco_r$round.odb STAGE_OUT=$work/5_3_eco_r$round.spef \
        $OPENROAD -no_init -exit -threads "$EXTRACT_CORES" -log "$logs/eco_r${round}_extract.log" \
        "$FLOW_DIR/extract.tcl" > /dev/null
      test -f "$work/5_3_eco_r$round.spef" || { echo "ECO round $round: no extraction" | tee -a "$log"; exit 1; }
      db=$work/5_3_eco_r$round.odb spef=$work/5_3_eco_r$round.spef drc=$reports/5_3_eco_r${round}_drc.rpt ;;
    *) echo "ECO round $round: unknown status '$result'" | tee -a "$log"; exit 1 ;;
  esac
done
# The stage's database and its extraction are those that the last round read.
cp "$spef" "$out_spef"
cp "$db" "$out_db"
echo "ECO ROUNDS result $(basename "$db") after $((round - 1)) repair rounds, $result" | tee -a "$log"
