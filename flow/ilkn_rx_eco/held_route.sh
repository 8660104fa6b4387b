#!/bin/bash
# Attempts of the held route, each in a scratch session of its own. An
# attempt that fails on shut pins or on violations leaves their names for
# the next one, which frees the held nets beside them.
set -u
work=$LAYOUT_DIR/held
rm -rf "$work"
mkdir -p "$work"
: > "$work/shut_pins.txt"
: > "$work/violated.txt"
: > "$work/violation_boxes.txt"

freed=-1
for attempt in $(seq 1 "$HELD_ATTEMPTS"); do
  log=$work/attempt_$attempt.log
  rm -f "$work/drc.rpt"
  SHUT_PINS=$work/shut_pins.txt VIOLATED=$work/violated.txt VIOLATION_BOXES=$work/violation_boxes.txt \
    RELEASED_NETS=$work/released.txt \
    DRC_REPORT=$work/drc.rpt OUT_DEF=$OUT_DEF.part $PNR -exit "$FLOW_DIR/held_route.tcl" > "$log" 2>&1
  status=$?
  grep "^held route" "$log"
  if [ $status -eq 0 ]; then
    mv "$OUT_DEF.part" "$OUT_DEF"
    echo "held route: attempt $attempt routed clean"
    exit 0
  fi
  shut=$(grep -o "No access point for [^ ]*" "$log" | awk '{print $5}')
  violated=
  if [ -s "$work/drc.rpt" ]; then
    violated=$(grep "srcs:" "$work/drc.rpt" | tr ' \t' '\n\n' | sed -n 's/^net://p' | sort -u)
    sed -n 's/.*bbox = (\([-0-9.]*\), \([-0-9.]*\)) - (\([-0-9.]*\), \([-0-9.]*\)) on Layer \(.*\)$/\5 \1 \2 \3 \4/p' \
      "$work/drc.rpt" >> "$work/violation_boxes.txt"
    cp "$work/drc.rpt" "$work/attempt_${attempt}_drc.rpt"
  fi
  count=0
  [ -f "$work/drc.rpt" ] && count=$(grep -c 'violation type' "$work/drc.rpt")
  echo "held route: attempt $attempt failed, $(echo -n "$shut" | grep -c .) pins shut in, $count violations"
  now=$(wc -l < "$work/released.txt" 2>/dev/null || echo none)
  if [ -z "$shut" ] && [ -z "$violated" ] || [ "$now" = "$freed" ]; then
    tail -5 "$log"
    echo "held route: attempt $attempt freed no further net"
    exit 1
  fi
  freed=$now
  [ -n "$shut" ] && echo "$shut" >> "$work/shut_pins.txt"
  [ -n "$violated" ] && echo "$violated" >> "$work/violated.txt"
done
echo "held route: no clean route in $HELD_ATTEMPTS attempts"
exit 1
