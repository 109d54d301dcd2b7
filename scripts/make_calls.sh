#!/bin/sh
# Dry run of make that fails on any undefined variable but a numbered argument
#   scripts/make_calls.sh MAKE [OPTION...] TARGET...
# A call may give fewer arguments than its function takes, so $(1) to $(9)
# are allowed to be empty. Any other name is a misspelt variable or function.
log=$(mktemp)
if ! "$@" -n --no-print-directory --warn-undefined-variables > /dev/null 2> "$log"; then
    tail -5 "$log"
    echo "FAIL make calls: the dry run stopped"
    rm -f "$log"
    exit 1
fi
found=$(grep "warning: undefined variable" "$log" | grep -v "undefined variable '[1-9]'")
rm -f "$log"
if [ -n "$found" ]; then
    echo "$found"
    echo "FAIL make calls: $(echo "$found" | wc -l) undefined variables"
    exit 1
fi
echo "PASS make calls: the dry run names no undefined variable"
