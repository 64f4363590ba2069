#!/usr/bin/env bash
# ----------------------------------------------------------------------
# grt_converged.sh   fail on any overflow in the top's global route reports
# ----------------------------------------------------------------------
#
# grt_converged.sh REPORT...
#
# Reads the overflow reports that the top's global route stage writes, one
# after its first route and one at its end: a header, then one row a routing
# layer, M2 to M7, with the overflow and the gcells over capacity inside the
# tile pin fields and elsewhere. The stage itself stops on overflow outside
# the fields only. In build j1 the first route ran all 50 of the router's
# extra iterations and left one gcell over inside a field; a route stopped
# at that limit leaves its last overflow wherever its last iteration put
# it, and the same commit stopped on two other machines with 2 overflows
# outside the fields. This check fails on any overflow, inside the fields
# too, so that a route that does not converge stops the flow on every
# machine. A missing report, a missing layer or a line it cannot read fails.

set -euo pipefail

if [ $# -eq 0 ]; then
    echo "grt_converged.sh REPORT..." >&2
    exit 2
fi

failed=0
for report in "$@"; do
    if [ ! -f "$report" ]; then
        echo "FAIL grt converged: $report is missing"
        failed=1
        continue
    fi
    if ! awk -v report="$report" '
        NR == 1 {
            if ($0 !~ /^layer +pin fields +gcells +elsewhere +gcells *$/) {
                printf "FAIL grt converged: %s: unexpected header: %s\n", report, $0
                bad = 1
            }
            next
        }
        NF == 5 && $1 ~ /^M[2-7]$/ && $2 ~ /^[0-9]+$/ && $3 ~ /^[0-9]+$/ && $4 ~ /^[0-9]+$/ && $5 ~ /^[0-9]+$/ {
            if ($1 in seen) {
                printf "FAIL grt converged: %s: layer %s twice\n", report, $1
                bad = 1
            }
            seen[$1] = 1
            inside += $2
            outside += $4
            if ($2 + $4 > 0) {
                printf "  %s: %d overflows in the tile pin fields, %d elsewhere\n", $1, $2, $4
            }
            next
        }
        {
            printf "FAIL grt converged: %s: line %d not read: %s\n", report, NR, $0
            bad = 1
        }
        END {
            for (level = 2; level <= 7; level++) {
                if (!(("M" level) in seen)) {
                    printf "FAIL grt converged: %s: no row for M%d\n", report, level
                    bad = 1
                }
            }
            if (bad) {
                exit 1
            }
            if (inside + outside > 0) {
                printf "FAIL grt converged: %s: %d overflows in the tile pin fields, %d elsewhere\n", report, inside, outside
                exit 1
            }
            printf "PASS grt converged: %s: no overflow\n", report
        }' "$report"; then
        failed=1
    fi
done
exit $failed
