#!/bin/sh
# Downlink latency from FIFO read to bb_dl

set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
work=${WORK:-$root/build/checks/dl-latency}
limit=${LIMIT:-16}
threads=${THREADS:-4}
bench=$root/tests/unit/dl_tracker

fail() {
    echo "dl_latency_check: FAIL: $*"
    exit 1
}

# check tools and settings
for tool in verilator timeout awk; do
    command -v "$tool" >/dev/null || fail "$tool not found"
done
case $limit in
    '' | *[!0-9]*) fail "LIMIT must be a whole number of clk_core cycles, not '$limit'" ;;
esac
case $threads in
    '' | *[!0-9]* | 0) fail "THREADS must be a positive whole number, not '$threads'" ;;
esac
rm -rf "$work"
mkdir -p "$work"
work=$(cd "$work" && pwd)

# build the tracker bench, once with zero and once with random initial values
flags="--binary --timing -j $threads -Wno-fatal -Wno-lint -Wno-style --top-module dl_tracker_tb"
echo "dl_latency_check: building the tracker bench with $(verilator --version)"
verilator $flags --Mdir "$work/obj" -F "$bench/sources.f" "$bench/dl_tracker_tb.sv" \
    > "$work/build.log" 2>&1 || { tail -n 20 "$work/build.log"; fail "Verilator build failed, see $work/build.log"; }
echo "dl_latency_check: building it again with random initial values"
verilator $flags --x-initial unique --x-assign unique --Mdir "$work/obj_random" -F "$bench/sources.f" \
    "$bench/dl_tracker_tb.sv" > "$work/build_random.log" 2>&1 \
    || { tail -n 20 "$work/build_random.log"; fail "Verilator build failed, see $work/build_random.log"; }

# The runs are those of the unit testbench. The last two start every flop from a random value.
cat > "$work/runs" <<RUNS
steady_1 obj +test=steady +seed=1
stall_2 obj +test=stall +seed=2
reset_3 obj +test=reset +seed=3
stall_4 obj +test=stall +seed=4 +slot_period=9216
reset_5 obj_random +verilator+rand+reset+2 +verilator+seed+5 +test=reset +seed=5
reset_6 obj_random +verilator+rand+reset+2 +verilator+seed+6 +test=reset +seed=6
RUNS

# run each and read its figures
status=0
: > "$work/figures"
while read -r name build arguments; do
    log=$work/$name.log
    echo "dl_latency_check: run $name ($arguments +latency_limit=$limit)"
    code=0
    timeout 1200 "$work/$build/Vdl_tracker_tb" $arguments "+latency_limit=$limit" < /dev/null > "$log" 2>&1 || code=$?
    if [ "$code" != 0 ]; then
        tail -n 20 "$log"
        fail "run $name exited with $code, see $log"
    fi

    # A FIGURE line of any other form, or a figure missing or given twice, fails the check.
    figures=$(awk -v name="$name" '
        /^FIGURE/ {
            if (NF != 3 || $3 !~ /^[0-9]+$/) { print "unparsed line: " $0; bad = 1; next }
            count[$2]++
            value[$2] = $3
        }
        END {
            if (bad) exit 1
            split("latency_cycles latency_beats back_pressure_latency_cycles back_pressure_beats", wanted, " ")
            for (i = 1; i <= 4; i++) {
                if (count[wanted[i]] != 1) { print "figure " wanted[i] " given " count[wanted[i]] + 0 " times"; exit 1 }
            }
            print name, value["latency_cycles"], value["latency_beats"], value["back_pressure_latency_cycles"],
                value["back_pressure_beats"]
        }' "$log") || fail "run $name: $figures, see $log"
    echo "$figures" >> "$work/figures"
    set -- $figures
    echo "dl_latency_check: $name: at most $2 clk_core cycles over $3 beats read after the last hold, $4 over $5 beats read before one"

    grep -E '^[0-9]+ ERROR: ' "$log" | head -n 5
    [ "$3" -gt 0 ] || fail "run $name measured no beat read after the last hold"
    if [ "$2" -gt "$limit" ]; then
        echo "dl_latency_check: $name: $2 clk_core cycles is over the limit of $limit"
        status=1
    elif ! grep -q '^BENCH PASS' "$log"; then
        fail "run $name did not pass, see $log"
    fi
done < "$work/runs"

# sum up every run
set -- $(awk '
    $2 > free_max { free_max = $2 }
    $4 > held_max { held_max = $4 }
    { free_beats += $3; held_beats += $5 }
    END { print free_max + 0, free_beats + 0, held_max + 0, held_beats + 0 }' "$work/figures")
[ "$4" -gt 0 ] || fail "no beat was read before a hold, so the back-pressure figure is missing"
echo "dl_latency_check: $2 beats read after the last hold reach bb_dl within $1 clk_core cycles of their FIFO read (limit $limit)"
echo "dl_latency_check: $4 beats read before a hold reach it within $3 (not bounded)"
[ "$status" = 0 ] || fail "a beat read after the last hold took $1 clk_core cycles, over $limit"
echo "dl_latency_check: PASS"
