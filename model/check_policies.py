import argparse
import random
import sys

from model.frag_model import (LaneModel, POLICIES, POLICY_NAMES, POLICY_BSD_RIGHT,
                              STATUS_COMPLETE, LANE_BEAT, host_reassemble)

# FIXED CASES (byte ranges, inclusive), the first from the design review
FIXED_CASES = {
    "three overlapping": [(0, 23), (8, 31), (16, 31), (32, 39)],
    "equal starts": [(0, 15), (0, 7), (8, 23), (24, 31)],
    "left overlap then right": [(8, 23), (0, 15), (16, 31), (32, 39)],
    "covered middle": [(0, 31), (8, 15), (8, 23), (32, 39)],
    "trimmed owner": [(0, 31), (0, 15), (8, 31), (32, 39)],
    "final first": [(32, 37), (0, 23), (16, 37)],
}
REVIEW_CASES = FIXED_CASES


def payload(number, length):
    return bytes(((number + 1) << 4) | (i % 16) for i in range(length))


def to_fragments(ranges):
    final_end = max(last for _, last in ranges) + 1
    return [(first, payload(n, last - first + 1), last + 1 == final_end)
            for n, (first, last) in enumerate(ranges)]


def lane_run(policy, fragments):
    lane = LaneModel(contexts=8, default_policy=policy)
    for offset, data, last in fragments:
        lane.fragment(data, offset, hash=0x5A, last_frag=last)
    return lane


def lane_reassemble(policy, fragments):
    complete = [r for r in lane_run(policy, fragments).records if r.status == STATUS_COMPLETE]
    return complete[0].data if complete else None


def owners(data):
    if data is None:
        return "incomplete"
    return "".join(str((data[i] >> 4) - 1) for i in range(0, len(data), 8))


def random_fragments(rng):
    granules = rng.randint(2, 8)
    length = 8 * (granules - 1) + rng.randint(1, 8)
    while True:
        fragments = []
        for number in range(rng.randint(2, 6)):
            first = rng.randrange(granules)
            last = rng.randrange(first, granules)
            end = 8 * (last + 1)
            if last == granules - 1:
                end = length
            fragments.append((8 * first, payload(number, end - 8 * first), end == length))
        covered = set()
        for offset, data, _ in fragments:
            covered.update(range(offset, offset + len(data)))
        if len(covered) == length and any(f[2] for f in fragments):
            return fragments


def partial_ranges(rng, wide=0.2, finals=(2, 4)):
    """[start, end) and final flag of two to four (or `finals`) final fragments that end at
    different bytes, most of them inside a granule, among fragments that end on granules, in
    any order. A share `wide` of the sets spans several windows."""
    granules = rng.randint(8, 24) if rng.random() < wide else rng.randint(2, 10)
    count = rng.randint(*finals)
    ends = set()
    while len(ends) < count or all(end % 8 == 0 for end in ends):
        if rng.random() < 0.8:
            ends.add(8 * rng.randrange(granules) + rng.randint(1, 7))
        else:
            ends.add(8 * rng.randint(1, granules))
    ranges = [(8 * rng.randrange(-(-end // 8)), end, True) for end in sorted(ends)]
    for _ in range(rng.randint(0, 4)):
        first = rng.randrange(granules)
        ranges.append((8 * first, 8 * rng.randint(first + 1, granules), False))
    if rng.random() < 0.5:
        ranges.append((0, 8 * rng.randint(1, granules), False))
    rng.shuffle(ranges)
    return ranges


def random_partial_fragments(rng, finals=(2, 4)):
    return [(start, payload(number, end - start), final)
            for number, (start, end, final) in enumerate(partial_ranges(rng, finals=finals))]


def lone_outcome(policy, ranges):
    """(status, fragments sent) of a datagram sent alone as lane beats, with status None
    when it stays open. A datagram that completes early counts only the fragments up to
    the completing one. Status "mid" marks a slot limit met before the last beat of a
    fragment."""
    lane = LaneModel(contexts=8, default_policy=policy)
    for index, (start, end, final) in enumerate(ranges):
        for position in range(start, end, LANE_BEAT):
            last = position + LANE_BEAT >= end
            before = len(lane.limit_conditions)
            lane.beat(bytes(min(LANE_BEAT, end - position)), position, 1, position == start,
                      last, final, False, 0)
            if len(lane.limit_conditions) > before and not last:
                return "mid", index + 1
        if lane.records and lane.records[0].status == STATUS_COMPLETE:
            return STATUS_COMPLETE, index + 1
    return (lane.records[0].status if lane.records else None), len(ranges)


def ranges_text(fragments):
    return " ".join(f"{o}-{o + len(d) - 1}{'F' if f else ''}" for o, d, f in fragments)


def original_start_host(fragments):
    """BSD-right as the specification defines it: the new fragment takes a byte when
    the owner's original start is at or before its own start."""
    owner = {}
    length = None
    for offset, data, last in fragments:
        for index, value in enumerate(data):
            if offset + index not in owner or owner[offset + index][0] <= offset:
                owner[offset + index] = (offset, value)
        if last:
            length = offset + len(data)
        if length is not None and all(i in owner for i in range(length)):
            return bytes(owner[i][1] for i in range(length))
    return None


def compare(policy, fragments):
    host = host_reassemble(policy, fragments)
    lane = lane_reassemble(policy, fragments)
    return host, lane


def partial_host(policy, fragments):
    if policy == POLICY_BSD_RIGHT:
        return original_start_host(fragments)
    return host_reassemble(policy, fragments)


def as_record(data):
    return None if data is None else (len(data), data)


def check_partial_ends(rng, trials, finals=(2, 4)):
    """Sets with several final fragments that end inside granules. Where the lane meets no
    slot limit its record must be the host's. Returns the number of failures."""
    limits = {policy: [0, 0, 0, 0] for policy in POLICIES}
    closed_early = {policy: 0 for policy in POLICIES}
    complete = {policy: 0 for policy in POLICIES}
    differences = {policy: [] for policy in POLICIES}
    current_start = 0
    for _ in range(trials):
        fragments = random_partial_fragments(rng, finals)
        for policy in POLICIES:
            lane = lane_run(policy, fragments)
            if lane.limit_conditions:
                limits[policy][lane.limit_conditions[0]] += 1
                closed_early[policy] += partial_host(policy, fragments) is not None
                continue
            records = [r for r in lane.records if r.status == STATUS_COMPLETE]
            result = (records[0].length, records[0].data) if records else None
            host = as_record(partial_host(policy, fragments))
            complete[policy] += host is not None
            if host != result:
                differences[policy].append((fragments, host, result))
            if policy == POLICY_BSD_RIGHT:
                current_start += as_record(host_reassemble(policy, fragments)) != result

    failures = 0
    print(f"random sets with {finals[0]} to {finals[1]} final fragments ending inside granules: {trials}")
    print(f"  {'policy':10} {'limit met':>16} {'by condition':>14} {'host completes':>15} "
          f"{'compared':>9} {'complete':>9} {'differences':>12}")
    for policy in POLICIES:
        met = sum(limits[policy])
        compared = trials - met
        by_condition = " ".join(str(count) for count in limits[policy][1:])
        found = differences[policy]
        print(f"  {POLICY_NAMES[policy]:10} {met:>7} ({100 * met / trials:4.1f}%) "
              f"{by_condition:>14} {closed_early[policy]:>15} {compared:>9} {complete[policy]:>9} "
              f"{len(found):>12}")
        for fragments, host, result in found[:3]:
            print(f"    {ranges_text(fragments)}: host {host and host[1].hex()} "
                  f"lane {result and result[1].hex()}")
        failures += len(found)
        # a run that compares few complete datagrams proves little
        if complete[policy] < compared // 4:
            print("    too few complete datagrams to compare")
            failures += 1
    print(f"  bsd_right against the current-start host: differences {current_start}")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--trials", type=int, default=20000)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    failures = 0

    print("fixed cases (owner fragment per granule, host / lane)")
    for name, ranges in FIXED_CASES.items():
        fragments = to_fragments(ranges)
        for policy in POLICIES:
            host, lane = compare(policy, fragments)
            mark = "" if host == lane else "  DIFFERS"
            print(f"  {name:24} {POLICY_NAMES[policy]:10} {owners(host):>10} "
                  f"{owners(lane):>10}{mark}")
            if host != lane and policy != POLICY_BSD_RIGHT:
                failures += 1

    differences = {policy: [] for policy in POLICIES}
    definition = 0
    for _ in range(args.trials):
        fragments = random_fragments(rng)
        for policy in POLICIES:
            host, lane = compare(policy, fragments)
            if host != lane:
                differences[policy].append((fragments, host, lane))
            if policy == POLICY_BSD_RIGHT and original_start_host(fragments) != lane:
                definition += 1

    print(f"random fragment sets: {args.trials}")
    for policy in POLICIES:
        found = differences[policy]
        print(f"  {POLICY_NAMES[policy]:10} differences {len(found)}")
        for fragments, host, lane in found[:3]:
            print(f"    {ranges_text(fragments)}: host {owners(host)} lane {owners(lane)}")
        if policy != POLICY_BSD_RIGHT:
            failures += len(found)
    print(f"  bsd_right against its original-start definition: differences {definition}")
    failures += definition

    failures += check_partial_ends(rng, args.trials)
    # more final fragments than the slots and owners that a context keeps
    failures += check_partial_ends(rng, args.trials, finals=(5, 8))

    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
