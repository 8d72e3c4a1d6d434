#!/bin/bash
# Layout metrics
set -uo pipefail

for name in METRICS_DB METRICS_DEF METRICS_SDC METRICS_DIR PNR_RUN; do
    [ -n "${!name:-}" ] || { echo "FAIL metrics could not run: $name is not set"; exit 1; }
done
for file in "$METRICS_DB" "$METRICS_DEF" "$METRICS_SDC" ${METRICS_SETTINGS:+"$METRICS_SETTINGS"}; do
    [ -r "$file" ] || { echo "FAIL metrics could not run: cannot read $file"; exit 1; }
done
dir=$METRICS_DIR
scripts=$(dirname "$0")
openroad_run="openroad -no_init -no_splash -exit -threads 4"
time_limit=1800
start=$(date +%s)
mkdir -p "$dir"
rm -f "$dir"/*.status "$dir"/cells.log "$dir"/extract.log "$dir"/clock_*.log "$dir"/*.spef

# Run a session in the background, keeping its exit status and run time
session() {
    local name=$1
    shift
    (
        begin=$(date +%s)
        timeout "$time_limit" "$@" > "$dir/$name.log" 2>&1
        echo "$? $(( $(date +%s) - begin ))" > "$dir/$name.status"
    ) &
}

# Print a session's figures and check that it ran to its end
broken=0
report() {
    local name=$1 status seconds
    grep -E "^(ok|info|FAIL|metrics)" "$dir/$name.log" 2> /dev/null
    if ! read -r status seconds < "$dir/$name.status" 2> /dev/null; then
        echo "FAIL metrics could not run: the $name session left no exit status, see $dir/$name.log"
        broken=1
        return
    fi
    echo "metrics: $name session took $seconds s, log in $dir/$name.log"
    if [ "$status" -eq 124 ]; then
        echo "FAIL metrics could not run: the $name session ran out of its $time_limit s"
        broken=1
    elif [ "$status" -ne 0 ] || ! grep -q "^metrics: .* finished" "$dir/$name.log"; then
        grep -q "^FAIL metrics could not run" "$dir/$name.log" \
            || echo "FAIL metrics could not run: the $name session ended with exit $status, see $dir/$name.log"
        broken=1
    fi
}

# Measure the cells and extract the wires side by side
echo "metrics: cells of $METRICS_DB, parasitics and clocks of $METRICS_DEF"
session cells $PNR_RUN "$scripts/layout_metrics.tcl"
session extract $openroad_run "$scripts/layout_metrics_extract.tcl"
wait
report cells
report extract

# Time the clock trees, one session a corner
if [ -s "$dir/extract.status" ] && [ "$(cut -d ' ' -f 1 "$dir/extract.status")" = 0 ]; then
    session clock_slow env METRICS_CORNER=slow $openroad_run "$scripts/layout_metrics_clock.tcl"
    session clock_fast env METRICS_CORNER=fast $openroad_run "$scripts/layout_metrics_clock.tcl"
    wait
    report clock_slow
    report clock_fast
else
    echo "metrics: clock trees not timed, since the extraction failed"
    broken=1
fi
[ "$broken" -eq 0 ] || exit 1

# Check that the database and the DEF hold the same layout
cells_size=$(sed -n 's/^metrics: .* holds \(.*\)$/\1/p' "$dir/cells.log")
def_size=$(sed -n 's/^metrics: .* holds \(.*\)$/\1/p' "$dir/extract.log")
if [ -z "$cells_size" ] || [ "$cells_size" != "$def_size" ]; then
    echo "FAIL metrics could not run: $METRICS_DB holds ${cells_size:-nothing}, $METRICS_DEF ${def_size:-nothing}"
    exit 1
fi

# Check that every figure was printed
# A variant's settings add a limit on the clk skew at the slow corner and
# judge each SRAM against its type's window alone, so the mean is only shown.
logs=("$dir/cells.log" "$dir/clock_slow.log" "$dir/clock_fast.log")
patterns=("^(ok  |FAIL) metrics_hold_buffer_share " "^(ok  |FAIL) metrics_sram_clock_advance_slow_"
          "^info metrics_sram_clock_advance_fast " "^info metrics_sram_clock_advance_fast_")
if [ -n "${METRICS_SETTINGS:-}" ]; then
    patterns+=("^(ok  |FAIL) metrics_clock_clk_slow " "^info metrics_clock_(clk_fast|hclk_slow|hclk_fast) "
               "^info metrics_sram_clock_advance_slow ")
else
    patterns+=("^info metrics_clock_(clk|hclk)_(slow|fast) " "^(ok  |FAIL) metrics_sram_clock_advance_slow ")
fi
printed=0
for pattern in "${patterns[@]}"; do
    printed=$(( printed + $(cat "${logs[@]}" | grep -c -E "$pattern") ))
done
if [ "$printed" -ne 23 ]; then
    echo "FAIL metrics could not run: the sessions printed $printed of the 23 figures"
    exit 1
fi

misses=$(cat "${logs[@]}" | grep -c "^FAIL ")
if [ "$misses" -gt 0 ]; then
    echo "metrics: $misses misses in $(( $(date +%s) - start )) s"
    exit 1
fi
echo "PASS metrics with every limit met in $(( $(date +%s) - start )) s"
