#!/bin/sh
# Runs a command that must fail and print the given words
#   scripts/expect_failure.sh WORDS COMMAND
words=$1
log=$(mktemp)
if sh -c "$2" > "$log" 2>&1; then
    echo "expected a failure with '$words', but the command passed"
    rm -f "$log"
    exit 1
fi
if ! grep -q "$words" "$log"; then
    echo "the command failed, but without '$words':"
    tail -5 "$log"
    rm -f "$log"
    exit 1
fi
echo "caught as expected: $(grep -m1 "$words" "$log")"
rm -f "$log"
