#!/bin/sh
# Fails on synthesis and layout messages that mean a constraint matched nothing or failed

log="$1"
if [ ! -s "$log" ]; then
    echo "check_log: missing or empty log $log" >&2
    exit 1
fi

# Seen forms: "[WARNING STA-0366] port 'x' not found.",
# "[WARNING STA-0471] set_false_path does nothing: one of its lists is empty."
# and, from synthesis, "Warning: [SDC-002] FILE:LINE: get_ports: nothing is named x".
pattern='^\[WARNING STA-[0-9]+\] .*( not found\.|does nothing)|^\[ERROR |^Warning: \[SDC-002\]'
if grep -E "$pattern" "$log" > "$log.findings"; then
    echo "check_log: FAIL $log" >&2
    cat "$log.findings" >&2
    exit 1
fi
rm -f "$log.findings"
