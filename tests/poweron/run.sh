#!/usr/bin/env bash
# ----------------------------------------------------------------------
# run.sh   top-level bench runs from random power-on states
# ----------------------------------------------------------------------

set -euo pipefail
cd "$(dirname "$0")/../.."

# A copy of the project (rtl/, tb/, tests/cases/, designs/) may be given
root=$(realpath "${1:-.}")
seeds=${POWERON_SEEDS:-"1 2 3"}
jobs=${POWERON_JOBS:-4}

command -v verilator > /dev/null || { echo "POWERON FAIL: verilator is not installed"; exit 1; }

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# ---------------------------------------------------------------- sources
# The bench's own description, so that these runs build what sign-off builds
python3 - "$root/designs/kanun_seq.json" > "$work/design.txt" <<'EOF'
import json, sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
print("files", " ".join(design["files"]))
print("inc", " ".join(design["inc"]))
print("bench_files", " ".join(bench["files"]))
print("top", bench["top"])
print("timescale", bench["timescale"])
for plusargs in bench["plusargs"]:
    print("run", plusargs)
period = design["clocks"][0]["period_ns"]
print("period", period)
EOF

field() { sed -n "s/^$1 //p" "$work/design.txt"; }
cd "$root"
sources="$(field files) rtl/macros/*.v $(field bench_files)"
includes=$(for dir in $(field inc); do echo "-I$dir"; done)

# ---------------------------------------------------------------- build
# Optimization is off, since the runs are short and the compile is not.
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale "$(field timescale)" \
    -j "$jobs" -O0 -CFLAGS -O0 --Mdir "$work/obj" --top-module "$(field top)" $includes $sources \
    > "$work/build.log" 2>&1; then
    tail -n 20 "$work/build.log"
    echo "POWERON FAIL: the bench did not build"
    exit 1
fi

# ---------------------------------------------------------------- runs
# Every register, memory and bench variable starts from random bits, as
# at power-on, before the bench's reset acts.
failed=0
total=0
while read -r plusargs; do
    for seed in $seeds; do
        total=$((total + 1))
        log="$work/run_$total.log"
        timeout 60 "$work/obj/V$(field top)" $plusargs +verilator+rand+reset+2 +verilator+seed+$seed \
            +period_ns=$(field period) > "$log" 2>&1 || true
        if [ "$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -n 1)" = "BENCH PASS" ] && \
           ! grep -q -e "BENCH FAIL" -e "%Error" "$log"; then
            echo "pass  $plusargs  seed $seed"
        else
            failed=$((failed + 1))
            echo "FAIL  $plusargs  seed $seed"
            grep -v '^- ' "$log" | tail -n 5 | sed 's/^/      /'
        fi
    done
done < <(field run)

if [ "$failed" -eq 0 ]; then
    echo "POWERON PASS: $total runs from random power-on states"
else
    echo "POWERON FAIL: $failed of $total runs from random power-on states"
    exit 1
fi
