#!/usr/bin/env python3
"""Copies the power window of one scope from a simulation's VCD.

usage: power_vcd_window.py SOURCE TARGET LENGTH_PS SCOPE

The simulator dumps every scope to the end of the run, so the trace is read from a pipe,
the variables under SCOPE (dot separated) are kept from the first time stamp for the given
length, with times counted from zero, and the rest is read and discarded so that the
simulation never blocks. The bench's own variables are left out, because the power reader
stops with a number conversion error on some of them.
"""
import sys

source, target, length, scope = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4]
wanted = scope.encode().split(b".")

with open(source, "rb") as vcd, open(target, "wb") as out:
    # header
    stack = []
    kept = set()
    for line in vcd:
        words = line.split()
        if words[:1] == [b"$scope"]:
            stack.append(words[2])
            if stack[: len(wanted)] == wanted[: len(stack)]:
                out.write(line)
        elif words[:1] == [b"$upscope"]:
            if stack[: len(wanted)] == wanted[: len(stack)]:
                out.write(line)
            stack.pop()
        elif words[:1] == [b"$var"]:
            if stack[: len(wanted)] == wanted:
                kept.add(words[3])
                out.write(line)
        else:
            out.write(line)
            if words[:1] == [b"$enddefinitions"]:
                break
    if not kept:
        raise SystemExit(f"{source}: no variable under {scope}")

    # value changes inside the window
    start = None
    time = None
    closed = False
    for line in vcd:
        first = line[:1]
        if first == b"#":
            time = int(line[1:])
            if start is None:
                start = time
            if time - start >= length:
                closed = True
                break
            out.write(b"#%d\n" % (time - start))
        elif first in b"01xzXZ" and first:
            if line[1:].strip() in kept:
                out.write(line)
        elif first in b"bBrR" and first:
            if line.split()[1] in kept:
                out.write(line)
        elif line.strip():
            out.write(line)
    if start is None:
        raise SystemExit(f"{source}: no value change")
    out.write(b"#%d\n" % length)

    # the rest of the run
    while vcd.read(1 << 24):
        pass

if not closed:
    raise SystemExit(f"{source}: the run ended {time - start} ps into a {length} ps window")
print(f"window of {length} ps copied from {start} ps")
