#!/bin/bash
# usage: outcome.sh RUN_DIR ENGINE LABEL
# a log without one of these lines is undecided, whatever the exit status
run=$1
engine=$2
log=$run/$engine.log
scope=$(basename "$run" | cut -d_ -f2)
frame=$(grep -o 'asserted in frame [0-9]*' "$log" | head -1 | awk '{print $4}')
if grep -q "Property proved" "$log"; then
  outcome=proved
elif [ -n "$frame" ] && [ "$engine" = gla ]; then
  outcome="undecided, counterexample of the abstraction at frame $frame"
elif [ -n "$frame" ] && [ "$scope" != all ]; then
  outcome="counterexample at frame $frame with the cut registers free"
elif [ -n "$frame" ]; then
  outcome="counterexample at frame $frame"
elif grep -q "No output asserted in" "$log"; then
  outcome="undecided, no difference within $(grep -o 'No output asserted in [0-9]*' "$log" | tail -1 | awk '{print $5}') frames"
else
  outcome=undecided
fi
echo "$3 $(tail -1 "$run/$engine.time") : $outcome" | tee "$run/$engine.result"
