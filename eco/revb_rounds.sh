#!/bin/bash
# Revision B rounds
set -euo pipefail

for name in REVB_DIR START_DB START_DEF START_NETLIST FUNC_SDC SHIFT_SDC HOLD_MARGIN SLEW_LIMIT \
            SLEW_MARGIN MAX_ROUNDS BUDGET PNR_RUN; do
    [ -n "${!name:-}" ] || { echo "FAIL: $name is not set"; exit 1; }
done
slew_target=$(awk -v limit="$SLEW_LIMIT" -v margin="$SLEW_MARGIN" 'BEGIN { printf "%.4f", limit - margin }')

# Time a database in four sessions, one a mode and corner
time_database() {
    local folder=$1
    EXTRACT_DEF=$folder/round.def EXTRACT_DIR=$folder openroad -no_init -no_splash -exit -threads 1 eco/revb_extract.tcl \
        > "$folder/extract.log" 2>&1 || { tail -5 "$folder/extract.log"; echo "FAIL: extraction of $folder"; return 1; }
    local session mode corner sdc
    for session in func_slow func_fast shift_slow shift_fast; do
        mode=${session%_*}
        corner=${session#*_}
        case $mode in func) sdc=$FUNC_SDC ;; shift) sdc=$SHIFT_SDC ;; esac
        mkdir -p "$folder/timing_$session"
        TIMING_DEF=$folder/round.def TIMING_SPEF=$folder/$corner.spef TIMING_SDC=$sdc TIMING_CORNER=$corner \
            TIMING_OUT=$folder/timing_$session HOLD_MARGIN=$HOLD_MARGIN \
            SLEW_TARGET=$slew_target SLEW_LIMIT=$SLEW_LIMIT \
            openroad -no_init -no_splash -exit -threads 2 eco/revb_timing.tcl > "$folder/timing_$session/timing.log" 2>&1 &
    done
    wait
    for session in func_slow func_fast shift_slow shift_fast; do
        grep -q "^timing: .* pins over" "$folder/timing_$session/timing.log" \
            || { tail -5 "$folder/timing_$session/timing.log"; echo "FAIL: timing of $folder in $session"; return 1; }
        sed -n "s/^timing: /revb: $session: /p" "$folder/timing_$session/timing.log"
    done
    tclsh eco/revb_misses.tcl "$HOLD_MARGIN" "$folder/misses.tsv" \
        "$folder/timing_func_slow" "$folder/timing_func_fast" "$folder/timing_shift_slow" "$folder/timing_shift_fast"
}

# Write a round's row of the table
# The timing columns are the worst of both modes at each corner, after the
# round's repairs; the counts are those of the round, and the total is of
# every round so far.
record_round() {
    local round=$1 folder=$2 added=$3 resized=$4 moved=$5 removed=$6 total=$7
    awk -F '\t' -v round="$round" -v added="$added" -v resized="$resized" -v moved="$moved" -v removed="$removed" \
        -v total="$total" -v budget="$BUDGET" '
        { corner = $1
          if (!(corner in setup) || $2 < setup[corner]) setup[corner] = $2
          if (!(corner in hold) || $3 < hold[corner]) hold[corner] = $3
          if ($4 > slew) slew = $4
          over += $5 }
        END { printf "%d\t%d\t%d\t%d\t%d\t%d\t%d\t%.4f\t%.4f\t%.4f\t%.4f\t%.4f\t%d\n", round, added, resized, moved,
                  removed, total, budget, setup["slow"], setup["fast"], hold["slow"], hold["fast"], slew, over }' \
        "$folder"/timing_*/summary.tsv >> "$REVB_DIR/rounds.tsv.new"
}

# Start from revision A
rm -rf "$REVB_DIR"/round_* "$REVB_DIR/rounds.tsv.new"
mkdir -p "$REVB_DIR/round_0"
cp "$START_DB" "$REVB_DIR/round_0/round.odb"
cp "$START_DEF" "$REVB_DIR/round_0/round.def"
cp "$START_NETLIST" "$REVB_DIR/round_0/round.v"
printf "round\tadded\tresized\tmoved\tremoved\ttotal\tbudget\tsetup_slow_ns\tsetup_fast_ns\thold_slow_ns\thold_fast_ns\tworst_transition_ns\tover_limit\n" \
    > "$REVB_DIR/rounds.tsv.new"
echo "revb: timing revision A's database"
time_database "$REVB_DIR/round_0"

# Repair until nothing misses
round=1
total=0
last=$REVB_DIR/round_0
if [ ! -s "$last/misses.tsv" ]; then
    echo "revb: round 1 finds nothing to repair"
    record_round 1 "$last" 0 0 0 0 0
fi
while [ -s "$last/misses.tsv" ]; do
    if [ "$round" -gt "$MAX_ROUNDS" ]; then
        echo "FAIL: revision B still misses after $MAX_ROUNDS rounds, see $last/misses.tsv"
        exit 1
    fi
    folder=$REVB_DIR/round_$round
    mkdir -p "$folder"
    echo "revb: round $round repairs $(wc -l < "$last/misses.tsv") misses of $last"
    ROUND_DB=$last/round.odb ROUND_MISSES=$last/misses.tsv ROUND_OUT=$folder ROUND_NUMBER=$round \
        $PNR_RUN eco/revb_round.tcl > "$folder/round.log" 2>&1 \
        || { grep "^FAIL" "$folder/round.log" || tail -5 "$folder/round.log"; exit 1; }
    counts=$(sed -n "s/^round $round: \([0-9]*\) added, \([0-9]*\) resized, \([0-9]*\) moved, \([0-9]*\) removed.*/\1 \2 \3 \4/p" \
        "$folder/round.log" | tail -1)
    [ -n "$counts" ] || { echo "FAIL: round $round printed no counts, see $folder/round.log"; exit 1; }
    read -r added resized moved removed <<< "$counts"
    total=$((total + added + resized + moved + removed))
    echo "revb: round $round: $added added, $resized resized, $moved moved, $removed removed, $total of $BUDGET in all"
    if [ "$total" -gt "$BUDGET" ]; then
        echo "FAIL: revision B touches $total instances, over the budget of $BUDGET"
        exit 1
    fi
    time_database "$folder"
    record_round "$round" "$folder" "$added" "$resized" "$moved" "$removed" "$total"
    last=$folder
    round=$((round + 1))
done

# Keep the last database as revision B
cp "$last/round.odb" "$REVB_DIR/final.odb"
cp "$last/round.def" "$REVB_DIR/final.def"
cp "$last/round.v" "$REVB_DIR/final.v"
mv -f "$REVB_DIR/rounds.tsv.new" "$REVB_DIR/rounds.tsv"
echo "revb: revision B is the database of $last"
column -t -s "$(printf '\t')" "$REVB_DIR/rounds.tsv"
