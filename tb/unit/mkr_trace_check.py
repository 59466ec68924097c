#!/usr/bin/env python3
import argparse
import json
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import penpont_model as model  # noqa: E402

LEVEL_DEPTH = 8
TRIGGER_LATENCY = 10
RESULT_LATENCY = 86
FULL = 1 << 23


def tag_reached(tag, snapshot_tag):
    return ((tag - snapshot_tag) & 0xFFFF) < 0x8000


def random_component(rng):
    scale = rng.randrange(0, 24)
    return rng.randrange(-(1 << scale), 1 << scale)


def frame_bins(rng, n, kind):
    if kind == "zero":
        return [0] * n, [0] * n
    if kind == "flat":
        value = (random_component(rng), random_component(rng))
        return [value[0]] * n, [value[1]] * n
    if kind == "rotations":
        # equal power at every bin, in four directions
        a = rng.randrange(1, FULL)
        choices = [(a, 0), (0, a), (-a, 0), (0, -a)]
        picks = [rng.choice(choices) for _ in range(n)]
        return [p[0] for p in picks], [p[1] for p in picks]
    re = [random_component(rng) for _ in range(n)]
    im = [random_component(rng) for _ in range(n)]
    if kind == "extremes":
        corners = [(-FULL, -FULL), (FULL - 1, FULL - 1), (-FULL, 0), (0, -FULL), (-FULL, FULL - 1),
                   (-1, 0), (-1, -1), (0, 1), (1, 0), (-5, 0), (0, 0), (-FULL, 1)]
        for position, value in zip(rng.sample(range(n), len(corners)), corners):
            re[position], im[position] = value
    if kind == "ties":
        # the greatest level appears several times, with different powers, and
        # in output order the first of them must win
        low = rng.randrange(12, 20)
        for t in range(n):
            re[t] = rng.randrange(-(1 << low), 1 << low)
            im[t] = rng.randrange(-(1 << low), 1 << low)
        base = rng.randrange(1 << 20, 1 << 22)
        target = model.level(model.power(base, 0))
        equal = [base + d for d in range(-64, 65) if model.level(model.power(base + d, 0)) == target]
        positions = sorted(rng.sample(range(n), 4))
        values = sorted(rng.sample(equal, 4)) if len(equal) >= 4 else [base] * 4
        if rng.random() < 0.5:
            values.reverse()
        for position, value in zip(positions, values):
            re[position], im[position] = rng.choice([(value, 0), (0, value), (-value, 0), (0, -value)])
    return re, im


def snapshot_for(rng, n, bins):
    re, im = bins
    peak = model.find_peak(re, im, n)
    markers = []
    for _ in range(4):
        choice = rng.random()
        if choice < 0.2:
            markers.append(model.signed_bin(peak, n))
        elif choice < 0.3 and markers:
            markers.append(markers[-1])
        elif choice < 0.4:
            markers.append(rng.randrange(-256, 256))
        else:
            markers.append(rng.randrange(-n // 2, n // 2))
    trig_en = rng.randrange(32)
    levels = [model.level(model.power(re[model.bitrev(peak, n.bit_length() - 1)],
                                      im[model.bitrev(peak, n.bit_length() - 1)]))]
    for frequency in markers:
        t = model.bitrev(frequency % n, n.bit_length() - 1)
        levels.append(model.level(model.power(re[t], im[t])))
    thresholds = []
    for point_level in levels:
        if rng.random() < 0.7:
            thresholds.append(max(0, min(0x3FFF, point_level + rng.choice([-1, 0, 1]))))
        else:
            thresholds.append(rng.randrange(0, 0x4000))
    return {"trig_en": trig_en, "markers": markers, "thresholds": thresholds}


def pack_snapshot(snapshot):
    marker = 0
    for i, frequency in enumerate(snapshot["markers"]):
        marker |= (frequency & 0x1FF) << (9 * i)
    thresh = 0
    for i, threshold in enumerate(snapshot["thresholds"]):
        thresh |= threshold << (14 * i)
    return marker, thresh


def generate(args):
    rng = random.Random(args.seed)
    n = args.points
    kinds = ["random"] * 10 + ["extremes"] * 2 + ["ties"] * 3 + ["zero", "flat", "rotations"]
    cycles = []
    frames = []
    snapshots = []

    def idle(count):
        for _ in range(count):
            cycles.append({"valid": 0, "first": 0, "last": 0, "re": 0, "im": 0, "tag": 0, "commit": None})

    idle(20)
    tag = (0xFFFF - args.frames // 2) & 0xFFFF
    for k in range(args.frames):
        gap = 0
        if k > 0 and rng.random() < 0.25:
            gap = rng.randrange(20, 400)
            idle(gap)
        if rng.random() < 0.1:
            tag = (tag + rng.randrange(2, 4)) & 0xFFFF
        elif k > 0:
            tag = (tag + 1) & 0xFFFF
        kind = rng.choice(kinds)
        re, im = frame_bins(rng, n, kind)
        first = len(cycles)
        for t in range(n):
            cycles.append({"valid": 1, "first": int(t == 0), "last": int(t == n - 1),
                           "re": re[t], "im": im[t], "tag": tag if t == 0 else rng.randrange(0x10000),
                           "commit": None})
        frames.append({"first": first, "tag": tag, "gap": gap, "kind": kind, "re": re, "im": im})
    idle(3 * n)

    # most snapshots aim at a later frame by its tag, others at a frame several ahead, at a
    # tag already passed, or close to a first bin after a gap, where cfg_now still reads idle
    k = 1
    while k < args.frames - 1:
        target = frames[k]
        choice = rng.random()
        if choice < 0.15:
            following = [f for f in frames[k:] if f["gap"]]
            if following:
                target = following[0]
        snapshot = snapshot_for(rng, n, (target["re"], target["im"]))
        if choice < 0.15:
            request = target["first"] + rng.randrange(-1, 1)
            snapshot_tag = (target["tag"] + rng.randrange(0, 2)) & 0xFFFF
        elif choice < 0.48:
            request = target["first"] - rng.randrange(20, n)
            snapshot_tag = target["tag"]
        elif choice < 0.6:
            request = target["first"] - rng.randrange(n, 3 * n)
            snapshot_tag = target["tag"]
        elif choice < 0.75:
            request = target["first"] + rng.randrange(0, 14)
            snapshot_tag = (target["tag"] - rng.randrange(0, 3)) & 0xFFFF
        elif choice < 0.85:
            request = frames[k - 1]["first"] + rng.randrange(0, n)
            snapshot_tag = (target["tag"] - rng.randrange(100, 0x7000)) & 0xFFFF
        else:
            request = target["first"] - rng.randrange(20, n)
            snapshot_tag = (target["tag"] + 1) & 0xFFFF
        request = max(request, 1)
        if cycles[request]["commit"] is None and (not snapshots or request > snapshots[-1]["request"]):
            cycles[request]["commit"] = {"tag": snapshot_tag, **snapshot}
            snapshots.append({"request": request, "tag": snapshot_tag, **snapshot})
        k = frames.index(target) + rng.randrange(3, 6)

    os.makedirs(args.output, exist_ok=True)
    with open(os.path.join(args.output, "stimulus.txt"), "w") as handle:
        for line in cycles:
            commit = line["commit"]
            if commit is None:
                fields = (0, 0, 0, 0, 0)
            else:
                marker, thresh = pack_snapshot(commit)
                fields = (1, commit["tag"], commit["trig_en"], marker, thresh)
            handle.write("%x %x %x %06x %06x %04x %x %04x %02x %09x %018x\n" % (
                line["valid"], line["first"], line["last"], line["re"] & 0xFFFFFF, line["im"] & 0xFFFFFF,
                line["tag"], *fields))
    with open(os.path.join(args.output, "plan.json"), "w") as handle:
        json.dump({"points": n, "seed": args.seed, "frames": frames, "snapshots": snapshots}, handle)
    print("generated %d frames, %d snapshots, %d cycles at N = %d" % (len(frames), len(snapshots), len(cycles), n))


def check(args):
    with open(os.path.join(args.output, "plan.json")) as handle:
        plan = json.load(handle)
    n = plan["points"]
    frames = plan["frames"]
    snapshots = plan["snapshots"]
    events = {"trig": [], "res": [], "load": [], "commit": [], "level": {}, "end": None}
    with open(os.path.join(args.output, "bench.log")) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "level":
                events["level"][int(fields[1])] = int(fields[2], 16)
            elif fields[0] == "end":
                events["end"] = int(fields[1])
            else:
                events[fields[0]].append([int(fields[1])] + [int(f, 16) for f in fields[2:]])

    failures = []
    passes = 0

    def expect(condition, message):
        nonlocal passes
        if condition:
            passes += 1
        elif len(failures) < 40:
            failures.append(message)
        else:
            failures.append(None)

    expect(events["end"] is not None, "bench log has no end marker")

    # level of every bin, 8 cycles after it enters
    levels_checked = 0
    valid_cycles = set()
    for frame in frames:
        for t in range(n):
            valid_cycles.add(frame["first"] + t)
            expected = model.level(model.power(frame["re"][t], frame["im"][t]))
            seen = events["level"].get(frame["first"] + t + LEVEL_DEPTH)
            expect(seen == expected, "frame %d position %d: level %s, model %d" % (
                frame["tag"], t, seen, expected))
            levels_checked += 1
    expect(len(events["level"]) == levels_checked, "%d level records for %d bins" % (
        len(events["level"]), levels_checked))

    # every snapshot is loaded once, by a first bin that may take it or at once with no bin
    # in the unit
    commits = [c[0] for c in events["commit"]]
    loads = [c[0] for c in events["load"]]
    expect(len(commits) == len(snapshots), "%d commits for %d snapshots" % (len(commits), len(snapshots)))
    expect(len(loads) == len(commits), "%d loads for %d commits" % (len(loads), len(commits)))
    applied = []
    for index, (commit, load) in enumerate(zip(commits, loads)):
        snapshot = snapshots[index]
        expect(load > commit, "snapshot %d loaded at %d before its commit at %d" % (index, load, commit))
        eligible = [f for f in frames if f["first"] + 7 >= commit and tag_reached(f["tag"], snapshot["tag"])]
        at_frame = [f for f in frames if f["first"] + LEVEL_DEPTH + 1 == load]
        if eligible:
            expect(load <= eligible[0]["first"] + LEVEL_DEPTH + 1,
                   "snapshot %d loaded at %d, after frame %d that should take it" % (
                       index, load, eligible[0]["tag"]))
        if at_frame:
            frame = at_frame[0]
            expect(tag_reached(frame["tag"], snapshot["tag"]) and frame["first"] + 7 >= commit,
                   "snapshot %d (tag %d) loaded by frame %d" % (index, snapshot["tag"], frame["tag"]))
        else:
            busy = [c for c in range(load - 1 - LEVEL_DEPTH - 1, load) if c in valid_cycles]
            expect(not busy, "snapshot %d loaded at once at %d with bins in the unit" % (index, load))
        applied.append((load, snapshot))

    # results of every frame
    trig = {e[0]: e[1] for e in events["trig"]}
    res = {e[0]: e[1:] for e in events["res"]}
    expect(len(trig) == len(frames), "%d trigger decisions for %d frames" % (len(trig), len(frames)))
    expect(len(res) == len(frames), "%d results for %d frames" % (len(res), len(frames)))
    config = dict(model.RESET_CONFIG)
    previous_start = -1
    points_checked = 0
    for frame in frames:
        start = frame["first"] + LEVEL_DEPTH + 1
        new = 0
        for load, snapshot in applied:
            if previous_start < load <= start:
                config = snapshot
                new = 1
        previous_start = start
        expected = model.trace_frame(frame["re"], frame["im"], n, config)
        last = frame["first"] + n - 1
        flags = trig.get(last + TRIGGER_LATENCY)
        expect(flags == expected["flags"], "frame %d (%s): flags %s at f_last + %d, model %d" % (
            frame["tag"], frame["kind"], flags, TRIGGER_LATENCY, expected["flags"]))
        result = res.get(last + RESULT_LATENCY)
        if result is None:
            expect(False, "frame %d: no result at f_last + %d" % (frame["tag"], RESULT_LATENCY))
            continue
        tag, res_flags, cfg_new, triples = result
        expect(tag == frame["tag"], "frame %d: result tag %d" % (frame["tag"], tag))
        expect(res_flags == expected["flags"], "frame %d: result flags %d, model %d" % (
            frame["tag"], res_flags, expected["flags"]))
        expect(cfg_new == new, "frame %d: cfg_new %d, expected %d" % (frame["tag"], cfg_new, new))
        for point, (frequency, point_level, phase) in enumerate(expected["triples"]):
            word = (triples >> (35 * point)) & ((1 << 35) - 1)
            seen = (model.signed(word, 9), (word >> 9) & 0x3FFF, word >> 23)
            want = (model.signed(frequency, 9), point_level, phase)
            expect(seen == want, "frame %d (%s) point %d: (frequency, level, phase) %s, model %s" % (
                frame["tag"], frame["kind"], point, seen, want))
            points_checked += 1

    for message in failures:
        if message is not None:
            print("FAIL N=%d %s" % (n, message))
    missed = len(failures)
    print("N=%d checked %d levels, %d points, %d frames, %d snapshots: %d passed, %d failed" % (
        n, levels_checked, points_checked, len(frames), len(snapshots), passes, missed))
    print("RESULT passed=%d failed=%d" % (passes, missed))
    return 1 if missed else 0


def main():
    parser = argparse.ArgumentParser(description="trace unit bench stimulus and checker")
    parser.add_argument("action", choices=["generate", "check"])
    parser.add_argument("--points", type=int, default=256)
    parser.add_argument("--frames", type=int, default=120)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    if args.action == "generate":
        generate(args)
        return 0
    return check(args)


if __name__ == "__main__":
    sys.exit(main())
