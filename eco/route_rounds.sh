#!/bin/bash
# ROUTING ROUNDS
# Every changed net is routed whole. A net that only gains a load could keep
# its wires and take a branch, but the splice appends the branch as a path of
# its own, and the extraction then leaves it apart from the old tree where it
# joins an old segment between its ends (partial parasitics on a net of the
# first build). The detailed router cannot move held wires. Where one of them leaves a new
# pin without access, the violation names it, and the next round routes that
# net again with the changed ones, and every net that the violation names is
# then routed whole, a branch net included. Clock and supply nets are never
# released. A net that breaks the antenna rule after that is routed again on
# Metal2 and Metal3 alone, over the rest and in rounds of its own, so that
# its driver joins it on the lowest layers (the router places no jumpers,
# and no diode may be added).
set -u
work=$ECO_WORK
out=$ECO_OUT
mkdir -p "$work"
rm -rf "$work"/main_* "$work"/antenna_* "$work"/round_* "$work"/antenna* "$work"/nets_* "$work"/released_*

# rounds NAME START_ODB NETS WHOLE LAYERS: routes NETS over START_ODB into NAME.odb
rounds() {
  local name=$1 start=$2 layers=$5 round
  cp "$3" "$work/${name}_nets_1.txt"
  cp "$4" "$work/${name}_whole_1.txt"
  for round in 1 2 3 4; do
    local stem=$work/${name}_$round
    echo "$name round $round: $(wc -l < "$work/${name}_nets_$round.txt") nets on $layers"
    ECO_ODB=$start ECO_NETS=$work/${name}_nets_$round.txt ECO_WHOLE_NETS=$work/${name}_whole_$round.txt \
      ECO_WORK=$stem ECO_OUT=$stem.odb ECO_LAYERS=$layers \
      openroad -no_init -no_splash -threads "$NUM_CORES" -exit "$(dirname "$0")/route_changed.tcl" > "$stem.log" 2>&1
    grep -E "DRT-0199|FLW-095[34]|ANT-000|ERROR" "$stem.log"
    if [ -s "$stem/drc.rpt" ] && grep -q "violation type" "$stem/drc.rpt"; then
      sed -n 's/^[[:space:]]*srcs://p' "$stem/drc.rpt" | tr ' ' '\n' | sed -n 's/^net://p' | sort -u \
        | grep -v -E '^(VDD|VSS|VDDARRAY|clknet_.*|.*_clk.*)$' > "$stem.named"
      grep -v -x -F -f "$work/${name}_nets_$round.txt" "$stem.named" > "$stem.released"
      cat "$work/${name}_whole_$round.txt" "$stem.named" | sort -u > "$work/${name}_whole_$((round + 1)).txt"
      if cmp -s "$work/${name}_whole_$round.txt" "$work/${name}_whole_$((round + 1)).txt"; then
        echo "$name round $round left violations on nets already routed whole"
        return 1
      fi
      echo "Routed whole in the next round: $(tr '\n' ' ' < "$work/${name}_whole_$((round + 1)).txt")"
      cat "$work/${name}_nets_$round.txt" "$stem.released" > "$work/${name}_nets_$((round + 1)).txt"
      continue
    fi
    [ -f "$stem.odb" ] || { echo "$name round $round wrote no database"; return 1; }
    cp "$stem.odb" "$work/$name.odb"
    cp "$work/${name}_nets_$round.txt" "$work/${name}_routed.txt"
    sed -n 's/^Net: //p' "$stem/antenna.rpt" | sort -u > "$work/${name}_antenna.txt"
    return 0
  done
  echo "$name: no clean route after four rounds"
  return 1
}

: > "$work/none.txt"
rounds main "$ECO_ODB" "$ECO_NETS" "$ECO_NETS" "Metal2 Metal3 Metal4 Metal5" || exit 1
cp "$work/main_routed.txt" "$work/nets_routed.txt"
cp "$work/main_antenna.txt" "$work/antenna_nets.txt"
if [ ! -s "$work/antenna_nets.txt" ]; then
  cp "$work/main.odb" "$out"
  exit 0
fi
echo "Antenna nets routed again on Metal2 and Metal3: $(tr '\n' ' ' < "$work/antenna_nets.txt")"
rounds antenna "$work/main.odb" "$work/antenna_nets.txt" "$work/antenna_nets.txt" "Metal2 Metal3" || exit 1
cat "$work/nets_routed.txt" "$work/antenna_routed.txt" | sort -u > "$work/nets_all_routed.txt"
cp "$work/antenna_routed.txt" "$work/antenna_nets.txt"
if [ -s "$work/antenna_antenna.txt" ]; then
  echo "Antenna rule still broken on: $(tr '\n' ' ' < "$work/antenna_antenna.txt")"
  exit 1
fi
cp "$work/antenna.odb" "$out"
