#!/bin/bash
# ROUTING ROUNDS
# The detailed router cannot move held wires. Where one of them leaves a new
# pin without access, the violation names it, and the next round routes that
# net again with the changed ones, and every net that the violation names is
# then routed whole, a branch net included. Clock and supply nets are never
# released.
# A net that then breaks the antenna rule is routed again on Metal2 and
# Metal3 alone, over the rest, so that its driver joins it on the lowest
# layers (the router places no jumpers, and no diode may be added).
set -u
work=$ECO_WORK
out=$ECO_OUT
mkdir -p "$work"
rm -rf "$work"/round_* "$work"/antenna* "$work"/nets_* "$work"/released_*
cp "$ECO_NETS" "$work/nets_1.txt"
: > "$work/whole_1.txt"
route() {
  openroad -no_init -no_splash -threads "$NUM_CORES" -exit "$(dirname "$0")/route_changed.tcl" > "$1.log" 2>&1
  status=$?
  grep -E "DRT-0199|FLW-095[34]|ANT-000|ERROR" "$1.log"
  return $status
}
for round in 1 2 3 4; do
  echo "Round $round: $(wc -l < "$work/nets_$round.txt") nets"
  ECO_NETS=$work/nets_$round.txt ECO_WHOLE_NETS=$work/whole_$round.txt ECO_WORK=$work/round_$round \
    ECO_OUT=$work/round_$round.odb route "$work/round_$round"
  if [ -s "$work/round_$round/drc.rpt" ] && grep -q "violation type" "$work/round_$round/drc.rpt"; then
    sed -n 's/^[[:space:]]*srcs://p' "$work/round_$round/drc.rpt" | tr ' ' '\n' | sed -n 's/^net://p' | sort -u \
      | grep -v -E '^(VDD|VSS|VDDARRAY|clknet_.*|.*_clk.*)$' > "$work/named_$round.txt"
    grep -v -x -F -f "$work/nets_$round.txt" "$work/named_$round.txt" > "$work/released_$round.txt"
    cat "$work/whole_$round.txt" "$work/named_$round.txt" | sort -u > "$work/whole_$((round + 1)).txt"
    if cmp -s "$work/whole_$round.txt" "$work/whole_$((round + 1)).txt"; then
      echo "Round $round left violations on nets already routed whole"
      exit 1
    fi
    echo "Routed whole in round $((round + 1)): $(tr '\n' ' ' < "$work/whole_$((round + 1)).txt")"
    cat "$work/nets_$round.txt" "$work/released_$round.txt" > "$work/nets_$((round + 1)).txt"
    continue
  fi
  [ -f "$work/round_$round.odb" ] || { echo "Round $round wrote no database"; exit 1; }
  cp "$work/nets_$round.txt" "$work/nets_routed.txt"
  sed -n 's/^Net: //p' "$work/round_$round/antenna.rpt" | sort -u > "$work/antenna_nets.txt"
  if [ ! -s "$work/antenna_nets.txt" ]; then
    cp "$work/round_$round.odb" "$out"
    exit 0
  fi
  echo "Antenna nets routed again on Metal2 and Metal3: $(tr '\n' ' ' < "$work/antenna_nets.txt")"
  ECO_ODB=$work/round_$round.odb ECO_NETS=$work/antenna_nets.txt ECO_WORK=$work/antenna ECO_OUT=$work/antenna.odb \
    ECO_LAYERS="Metal2 Metal3" ECO_WHOLE=1 route "$work/antenna" || { echo "Antenna round failed"; exit 1; }
  cp "$work/antenna.odb" "$out"
  exit 0
done
echo "No clean route after four rounds"
exit 1
