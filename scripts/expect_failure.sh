#!/bin/sh
# Runs a command that must fail and print the given words
#   scripts/expect_failure.sh WORDS COMMAND [LOG]
# With LOG the command's output is kept there.
words=$1
log=${3:-$(mktemp)}
keep=${3:+yes}
if sh -c "$2" > "$log" 2>&1; then
    echo "expected a failure with '$words', but the command passed"
    [ -n "$keep" ] || rm -f "$log"
    exit 1
fi
if ! grep -q "$words" "$log"; then
    echo "the command failed, but without '$words':"
    tail -5 "$log"
    [ -n "$keep" ] || rm -f "$log"
    exit 1
fi
echo "caught as expected: $(grep -m1 "$words" "$log")"
[ -n "$keep" ] || rm -f "$log"
