#!/bin/sh
# Registers whose next state differs between the released and the patched netlist, by eqcheck
#
# Both netlists come with their one-sided registers cut to ports (flow/eco/cut_registers.py), so
# that the rest pairs by name. Each compare point that differs is written as a line
# "changed REGISTER PIN" (D for data) or "output PORT"; a difference of any other kind, a truncated
# list or no answer fails.

set -eu

for name in CHANGE_RELEASED CHANGE_PATCHED CHANGE_TOP CHANGE_LIBERTY CHANGE_CLOCKS CHANGE_WORK CHANGE_OUTPUT EQCHECK; do
    eval "value=\${$name:-}"
    if [ -z "$value" ]; then
        echo "changed_registers: $name is not set" >&2
        exit 1
    fi
done

mkdir -p "$CHANGE_WORK/in"
work=$(cd "$CHANGE_WORK" && pwd -P)
cp "$CHANGE_RELEASED" "$work/in/released.v"
cp "$CHANGE_PATCHED" "$work/in/patched.v"

options=""
for liberty in $CHANGE_LIBERTY; do
    options="$options --lib $liberty"
done
for clock in $CHANGE_CLOCKS; do
    options="$options --clock $clock"
done

cd "$work"
status=0
# shellcheck disable=SC2086
"$EQCHECK" in/released.v in/patched.v --top "$CHANGE_TOP" --paired $options --threads "${CHANGE_THREADS:-4}" \
    --report report.json --log eqcheck.log > eqcheck.out 2>&1 || status=$?
if [ $status -ne 0 ] && [ $status -ne 1 ]; then
    cat eqcheck.out >&2
    echo "changed_registers: no answer (exit $status)" >&2
    exit 1
fi

python3 - report.json "$CHANGE_OUTPUT" "$status" <<'PYTHON'
import json
import sys

report = json.load(open(sys.argv[1]))
status = int(sys.argv[3])
comparison = report["comparison"]
if comparison.get("differences_truncated"):
    sys.exit("changed_registers: the list of differences is cut short")
if status == 0 and comparison["differences_found"] != 0:
    sys.exit("changed_registers: equivalent, yet differences are listed")
if status == 1 and not comparison["differences"]:
    sys.exit("changed_registers: not equivalent, yet no difference is listed")
lines = []
for difference in comparison["differences"]:
    point = difference["candidate"]
    if difference["golden"] != point:
        sys.exit("changed_registers: unpaired point %s against %s" % (point, difference["golden"]))
    name, _, kind = point.rpartition(":")
    if kind == "data" and name:
        lines.append("changed %s D" % name.split("$", 1)[0])
    elif ":" not in point:
        lines.append("output %s" % point)
    else:
        sys.exit("changed_registers: a difference at %s, which is not a register's data" % point)
with open(sys.argv[2], "w") as handle:
    handle.write("".join(line + "\n" for line in sorted(set(lines))))
print("changed_registers: %d points differ" % len(lines))
PYTHON
