#!/usr/bin/env bash
# Stacks with a deliberate offset, and a pair that breaks M1 spacing across the edge, must fail the abutment check.
set -u -o pipefail
out=$1
gds=$2
shift 2
python=${PYTHON:-python3}
mkdir -p "$out"
status=0

# OFFSET PAIRS
# 1.008 um is the pin step on the north and south edges (21 M5 tracks), so most upper pins land
# exactly on a lower pin of another name. 0.001 um leaves a 1 nm gap between the copies. DRC is
# skipped, which fails a run by itself, so the pin failure lines are required as well.
for offset in "1.008 0" "0 0.001"; do
  log=$out/offset_${offset/ /_}.log
  if "$python" scripts/check_abutment.py --gds "$gds" "$@" --out "$out/offset_${offset/ /_}" \
    --offset $offset --no-drc > "$log" 2>&1; then
    echo "check_abutment.py passed a pair offset by $offset um"
    status=1
    continue
  fi
  for expected in "FAIL \([0-9]\+\) of \1 cascade pairs not joined" "FAIL copies do not abut" "CHECK ABUTMENT FAIL"; do
    if ! grep "$expected" "$log"; then
      echo "offset $offset um: no line matching '$expected' in $log"
      status=1
    fi
  done
done

# SPACING ACROSS THE EDGE
# The pins join, so only DRC can catch this pair. A band of 1 um holds no standard cells and runs in seconds.
"$python" tests/abutment/add_edge_shapes.py "$gds" "$out/edge_shapes.gds"
log=$out/edge_shapes.log
if "$python" scripts/check_abutment.py --gds "$out/edge_shapes.gds" "$@" --out "$out/edge_shapes" \
  --drc-clip 1 > "$log" 2>&1; then
  echo "check_abutment.py passed M1 shapes 10 nm apart across the shared edge"
  status=1
elif grep -q "cascade pairs not joined" "$log" || ! grep "FAIL [0-9]\+ DRC markers in the pair" "$log"; then
  echo "edge shapes: expected the pins to join and DRC to fail, see $log"
  status=1
fi

if [ $status -eq 0 ]; then
  echo "CHECK ABUTMENT NEGATIVE PASS"
else
  echo "CHECK ABUTMENT NEGATIVE FAIL"
fi
exit $status
