#!/bin/sh
# Fails a check whose reports were not written by this run
#   scripts/report_guard.sh begin NAME REPORT...
#   scripts/report_guard.sh end|open|written NAME REPORT...
# begin removes the reports and takes a start stamp in GUARD_DIR. end wants
# every report to be newer than that stamp and to hold a line that starts
# with PASS, open a line that starts with PASS or OPEN (a miss listed as
# pending), written no such line.
step=$1
name=$2
[ $# -ge 2 ] && shift 2
stamp=${GUARD_DIR:-build/guard}/$name.start

if [ -z "$name" ] || [ $# -eq 0 ]; then
    echo "FAIL guard: no check name or no report named"
    exit 1
fi

case $step in
begin)
    rm -f "$@" || exit 1
    mkdir -p "$(dirname "$stamp")" && touch "$stamp" || exit 1
    ;;
end|open|written)
    if [ ! -f "$stamp" ]; then
        echo "FAIL guard: $name has no start stamp"
        exit 1
    fi
    status=0
    for report in "$@"; do
        if [ ! -f "$report" ]; then
            echo "FAIL guard: $name did not write $report in this run"
            status=1
        elif [ ! "$report" -nt "$stamp" ]; then
            echo "FAIL guard: $name left $report from before this run"
            status=1
        elif [ "$step" = end ] && ! grep -q '^PASS' "$report"; then
            echo "FAIL guard: $report holds no PASS line"
            status=1
        elif [ "$step" = open ] && ! grep -q '^PASS\|^OPEN' "$report"; then
            echo "FAIL guard: $report holds no PASS or OPEN line"
            status=1
        fi
    done
    exit $status
    ;;
*)
    echo "FAIL guard: unknown step '$step'"
    exit 1
    ;;
esac
