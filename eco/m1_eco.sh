#!/bin/bash
# Metal revision 1 stage
set -euo pipefail

for name in M1_DIR START_DB START_DEF START_CHAINS FUNC_SDC SHIFT_SDC HOLD_MARGIN SLEW_LIMIT SLEW_MARGIN \
            MAX_ROUNDS PNR_RUN ECO_THREADS ECO_MAX_LOADS ECO_STATUS_REGISTER ECO_REVISION_PATTERN ECO_REVISION_BIT \
            ECO_REVISION_REGISTER ECO_ANTENNA_ROUNDS; do
    [ -n "${!name:-}" ] || { echo "FAIL m1: $name is not set"; exit 1; }
done
eco_dir=$M1_DIR/eco
slew_target=$(awk -v limit="$SLEW_LIMIT" -v margin="$SLEW_MARGIN" 'BEGIN { printf "%.4f", limit - margin }')

# Time a database in four sessions, one a mode and corner
# Two sessions of two threads run at a time, so the stage keeps to the
# project's four threads.
time_database() {
    local folder=$1 session mode corner sdc
    EXTRACT_DEF=$folder/round.def EXTRACT_DIR=$folder openroad -no_init -no_splash -exit -threads 1 eco/revb_extract.tcl \
        > "$folder/extract.log" 2>&1 || { tail -5 "$folder/extract.log"; echo "FAIL m1: extraction of $folder"; return 1; }
    for mode in func shift; do
        for corner in slow fast; do
            session=${mode}_$corner
            case $mode in func) sdc=$FUNC_SDC ;; shift) sdc=$SHIFT_SDC ;; esac
            mkdir -p "$folder/timing_$session"
            TIMING_DEF=$folder/round.def TIMING_SPEF=$folder/$corner.spef TIMING_SDC=$sdc TIMING_CORNER=$corner \
                TIMING_OUT=$folder/timing_$session HOLD_MARGIN=$HOLD_MARGIN SLEW_TARGET=$slew_target \
                SLEW_LIMIT=$SLEW_LIMIT openroad -no_init -no_splash -exit -threads 2 eco/revb_timing.tcl \
                > "$folder/timing_$session/timing.log" 2>&1 &
        done
        wait
    done
    for session in func_slow func_fast shift_slow shift_fast; do
        grep -q "^timing: .* pins over" "$folder/timing_$session/timing.log" \
            || { tail -5 "$folder/timing_$session/timing.log"; echo "FAIL m1: timing of $folder in $session"; return 1; }
        sed -n "s/^timing: /m1: $session: /p" "$folder/timing_$session/timing.log"
    done
    tclsh eco/revb_misses.tcl "$HOLD_MARGIN" "$folder/misses.tsv" \
        "$folder/timing_func_slow" "$folder/timing_func_fast" "$folder/timing_shift_slow" "$folder/timing_shift_fast"
}

# Add a round's row: the worst of both modes at each corner
# A setup miss cannot be mended with spares here, so it stops the stage.
record_round() {
    local round=$1 folder=$2
    awk -F '\t' -v round="$round" '
        { corner = $1
          if (!(corner in setup) || $2 < setup[corner]) setup[corner] = $2
          if (!(corner in hold) || $3 < hold[corner]) hold[corner] = $3
          if ($4 > slew) slew = $4
          over += $5 }
        END { printf "%d\t%.4f\t%.4f\t%.4f\t%.4f\t%.4f\t%d\n", round, setup["slow"], setup["fast"], hold["slow"],
                  hold["fast"], slew, over }' "$folder"/timing_*/summary.tsv >> "$eco_dir/rounds.tsv"
    tail -1 "$eco_dir/rounds.tsv" | awk -F '\t' '{ printf "m1: round %d, setup %s ns slow and %s ns fast, hold %s ns slow and %s ns fast, worst transition %s ns, %d pins over the limit\n", $1, $2, $3, $4, $5, $6, $7 }'
    if tail -1 "$eco_dir/rounds.tsv" | awk -F '\t' '{ exit !($2 < 0 || $3 < 0) }'; then
        echo "FAIL m1: round $round misses setup, see $folder/timing_*/setup.rpt"
        return 1
    fi
}

# Start from a copy of the grade
rm -rf "$eco_dir"
mkdir -p "$eco_dir/round_0" "$eco_dir/round_1"
cp "$START_DB" "$eco_dir/start.odb"
cp "$START_DEF" "$eco_dir/round_0/round.def"
printf "round\tsetup_slow_ns\tsetup_fast_ns\thold_slow_ns\thold_fast_ns\tworst_transition_ns\tover_limit\n" > "$eco_dir/rounds.tsv"
echo "m1: timing the grade as round 0"
time_database "$eco_dir/round_0"
record_round 0 "$eco_dir/round_0"

# Make the edits and route them
echo "m1: round 1 edits a copy of $START_DB, log in $eco_dir/round_1/eco.log"
ECO_START_DB=$eco_dir/start.odb ECO_OUT=$eco_dir/round_1 $PNR_RUN eco/m1_eco.tcl > "$eco_dir/round_1/eco.log" 2>&1 \
    || { grep "^FAIL" "$eco_dir/round_1/eco.log" || tail -5 "$eco_dir/round_1/eco.log"; exit 1; }
grep "^m1: " "$eco_dir/round_1/eco.log"
time_database "$eco_dir/round_1"
record_round 1 "$eco_dir/round_1"
cp "$eco_dir/round_1/nets.txt" "$eco_dir/changed_nets.txt"

# Mend the misses with spares, a round at a time
# No cell can be added, so each round buffers the slow nets that the change
# made with free spare buffers, and anything else stops the stage.
round=1
last=$eco_dir/round_1
while [ -s "$last/misses.tsv" ]; do
    sed 's/^/m1: miss /' "$last/misses.tsv"
    round=$((round + 1))
    if [ "$round" -gt "$MAX_ROUNDS" ]; then
        echo "FAIL m1: still $(wc -l < "$last/misses.tsv") misses after $MAX_ROUNDS rounds, see $last/misses.tsv"
        exit 1
    fi
    folder=$eco_dir/round_$round
    mkdir -p "$folder"
    echo "m1: round $round mends the misses of round $((round - 1)), log in $folder/eco.log"
    ECO_START_DB=$last/round.odb ECO_OUT=$folder ECO_MISSES=$last/misses.tsv ECO_CHANGED_NETS=$eco_dir/changed_nets.txt \
        ECO_ROUND=$round $PNR_RUN eco/m1_mend.tcl > "$folder/eco.log" 2>&1 \
        || { grep "^FAIL" "$folder/eco.log" || tail -5 "$folder/eco.log"; exit 1; }
    grep "^m1: " "$folder/eco.log"
    time_database "$folder"
    record_round "$round" "$folder"
    sort -u "$eco_dir/changed_nets.txt" "$folder/nets.txt" -o "$eco_dir/changed_nets.txt"
    last=$folder
done

# Time the paths through the new nets, setup at the slow corner and hold at
# the fast one
for corner in slow fast; do
    PATHS_DEF=$last/round.def PATHS_SPEF=$last/$corner.spef PATHS_SDC=$FUNC_SDC PATHS_CORNER=$corner \
        PATHS_NETS=$eco_dir/changed_nets.txt openroad -no_init -no_splash -exit -threads 2 eco/m1_paths.tcl \
        > "$last/paths_$corner.log" 2>&1 &
done
wait
for corner in slow fast; do
    grep -q "^paths: $corner corner" "$last/paths_$corner.log" \
        || { tail -5 "$last/paths_$corner.log"; echo "FAIL m1: paths at the $corner corner"; exit 1; }
    sed -n "s/^paths: /m1: new nets, /p" "$last/paths_$corner.log"
done

# Gather the records of every round and keep the last as metal revision 1
cat "$eco_dir"/round_[1-9]*/spares.tsv | awk 'NR == 1 || $1 != "spare"' > "$eco_dir/spares.tsv"
cp "$eco_dir/changed_nets.txt" "$eco_dir/nets.txt"
cp "$last/round.odb" "$M1_DIR/final.odb"
cp "$last/round.def" "$M1_DIR/final.def"
cp "$last/round.v" "$M1_DIR/final.v"
cp "$START_CHAINS" "$M1_DIR/scan_chains.tsv"
echo "m1: metal revision 1 is the database of $last"
column -t -s "$(printf '\t')" "$eco_dir/rounds.tsv"
