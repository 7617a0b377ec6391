import sys

import model.frag_model as frag_model
from model.check_policies import FIXED_CASES, to_fragments, compare, payload, partial_host
from model.frag_model import (LaneModel, TopModel, POLICIES, POLICY_NAMES, POLICY_FIRST,
                              POLICY_LAST, POLICY_BSD, POLICY_BSD_RIGHT, POLICY_LINUX,
                              STATUS_COMPLETE, STATUS_OVERSIZE, STATUS_TIMEOUT,
                              STATUS_FRAGLIMIT, LANE_BEAT)


def fixed_case_differences():
    found = 0
    for ranges in FIXED_CASES.values():
        fragments = to_fragments(ranges)
        for policy in POLICIES:
            host, lane = compare(policy, fragments)
            if policy != POLICY_BSD_RIGHT and host != lane:
                found += 1
    return found


def swap_bsd_linux():
    original = frag_model.granule_takes

    def swapped(policy, *args):
        table = {POLICY_BSD: POLICY_LINUX, POLICY_LINUX: POLICY_BSD}
        return original(table.get(policy, policy), *args)

    frag_model.granule_takes = swapped
    return original


def planted_policy_table():
    """BSD and Linux swapped: the comparison must see it."""
    original = swap_bsd_linux()
    try:
        return fixed_case_differences()
    finally:
        frag_model.granule_takes = original


def scenarios():
    errors = []

    def expect(name, condition):
        if not condition:
            errors.append(name)

    # oversize datagram in order and reversed
    for order in (1, -1):
        lane = LaneModel()
        fragments = [(0, 1480, False), (1480, 1480, False), (2960, 40, True)][::order]
        for offset, length, last in fragments:
            lane.fragment(bytes(length), offset, hash=3, last_frag=last)
        expect(f"oversize records {order}", [r.status for r in lane.records] == [STATUS_OVERSIZE])
        expect(f"oversize count {order}", lane.events["oversize"] == 1)
        lane.expire_open()
        expect(f"oversize silent free {order}",
               len(lane.records) == 1 and lane.open_contexts() == 0)

    # collision, late beats of the colliding datagram
    lane = LaneModel()
    lane.fragment(bytes(64), 0, hash=9, last_frag=False, key=1)
    lane.fragment(bytes(64), 0, hash=9, last_frag=False, key=2)
    expect("collision", lane.events["collision"] == 1 and lane.events["late"] == 1)

    # duplicate final fragment during readout
    lane = LaneModel()
    lane.fragment(bytes(range(40)), 0, hash=5, last_frag=True)
    lane.fragment(bytes(range(8)), 32, hash=5, last_frag=True)
    expect("complete then late",
           [r.status for r in lane.records] == [STATUS_COMPLETE] and lane.events["late"] == 1)

    # eight open contexts, no draining one
    lane = LaneModel()
    for flow in range(9):
        lane.fragment(bytes(32), 0, hash=8 * flow, last_frag=False)
    expect("no context", lane.events["no_context"] == 1 and lane.open_contexts() == 8)
    lane.expire_open()
    expect("timeouts", [r.status for r in lane.records] == [STATUS_TIMEOUT] * 8)

    # fragment limit
    lane = LaneModel(default_policy=POLICY_LAST)
    for number in range(256):
        lane.fragment(bytes([number]) * 8, 0, hash=1, last_frag=False)
    expect("frag limit", [r.status for r in lane.records] == [STATUS_FRAGLIMIT]
           and lane.events["fragment"] == 255)

    # top split and counters
    top = TopModel(default_policy=POLICY_FIRST)
    top.fragment(bytes(range(100)), 0, hash=0x12, last_frag=True)
    expect("top record", top.records[0][0] == 2 and top.records[0][1].data == bytes(range(100)))
    expect("top counters", top.counters[:5] == [2, 2, 1, 1, 1])

    # trie lookup: 10.0.0.0/8 is Linux under a first default
    lane = LaneModel(default_policy=POLICY_FIRST)
    lane.trie_write(1, 0, 0)
    lane.trie_write(0, 0, 2 << 0)
    lane.trie_write(1, 2, (0x8 | POLICY_LINUX) << (4 * 10))
    expect("trie linux", lane.lookup(0x0A000001, False) == POLICY_LINUX)
    expect("trie default", lane.lookup(0x0B000001, False) == POLICY_FIRST)
    return errors


# FINAL FRAGMENTS ENDING INSIDE A GRANULE
# Fragments are [start, end) with a final flag, sent in order as lane beats. The expected
# record is given as byte ranges [first, stop) and the fragment that supplies each, or None
# for a TIMEOUT record.
PARTIAL_CASES = {
    "a": (POLICY_FIRST, [(8, 12, True), (8, 14, True), (0, 8, False)],
          [(0, 8, 2), (8, 12, 0), (12, 14, 1)]),
    "b": (POLICY_FIRST, [(8, 12, True), (16, 24, True), (0, 8, False)], None),
    "c": (POLICY_LAST, [(8, 14, True), (8, 12, True), (16, 24, True), (0, 8, False)], None),
    "d": (POLICY_BSD, [(8, 12, True), (8, 15, True), (0, 8, False)],
          [(0, 8, 2), (8, 12, 0), (12, 15, 1)]),
    "e": (POLICY_FIRST, [(16, 17, True), (8, 15, True), (0, 17, True)],
          [(0, 8, 2), (8, 15, 1), (15, 16, 2), (16, 17, 0)]),
    # a granule at the window's third position with six bytes present, which a later
    # fragment covers and under first fills only past them
    "first third position": (POLICY_FIRST, [(16, 22, True), (8, 24, False), (0, 8, False)],
                             [(0, 8, 2), (8, 16, 1), (16, 22, 0)]),
    # Linux anchor: fragment 1 owns byte 23, the last byte of the granule before fragment
    # 2's start, while the record of that granule names fragment 0
    "linux anchor": (POLICY_LINUX, [(8, 20, True), (16, 32, False), (24, 32, False),
                                    (32, 40, True), (0, 8, False)],
                     [(0, 8, 4), (8, 20, 0), (20, 32, 1), (32, 40, 3)]),
    # final fragments that end at different bytes, whose owners no later decision reads
    "first shared end": (POLICY_FIRST, [(16, 22, True), (16, 29, True), (8, 16, False),
                                        (0, 22, True)],
                         [(0, 8, 3), (8, 16, 2), (16, 22, 0)]),
    "last shared end": (POLICY_LAST, [(8, 14, True), (8, 12, True), (16, 20, True),
                                      (0, 16, False)],
                        [(0, 16, 3), (16, 20, 2)]),
    "first inside second owner": (POLICY_FIRST, [(8, 12, True), (8, 14, True), (8, 13, True),
                                                 (0, 8, False)],
                                  [(0, 8, 3), (8, 12, 0), (12, 13, 1)]),
    "bsd past second owner": (POLICY_BSD, [(8, 12, True), (8, 14, True), (0, 15, True),
                                           (0, 8, False)],
                              [(0, 15, 2)]),
    # two slots taken and a final fragment that ends inside a whole granule
    "first whole granule": (POLICY_FIRST, [(8, 12, True), (24, 28, True), (32, 40, False),
                                           (32, 36, True), (0, 32, False)],
                            [(0, 8, 4), (8, 12, 0), (12, 24, 4), (24, 28, 1), (28, 32, 4),
                             (32, 36, 2)]),
    "last whole granule": (POLICY_LAST, [(8, 12, True), (24, 28, True), (32, 40, False),
                                         (32, 36, True), (0, 32, False)],
                           [(0, 32, 4), (32, 36, 3)]),
    # A window that ends at the second owner's first byte leaves that owner in place, so the
    # Linux anchor of the last fragment is fragment 1 whether or not the record changed.
    "linux end at second owner": (POLICY_LINUX, [(16, 28, True), (24, 40, False), (8, 28, True),
                                                 (32, 40, True), (0, 8, False)],
                                  [(0, 8, 4), (8, 28, 2), (28, 40, 1)]),
    "linux kept at second owner": (POLICY_LINUX, [(16, 28, True), (24, 40, False),
                                                  (24, 28, True), (32, 40, True),
                                                  (0, 16, False)],
                                   [(0, 16, 4), (16, 28, 0), (28, 40, 1)]),
    # BSD-right: a start before the second owner's takes none of the granule's bytes
    "bsd_right before second owner": (POLICY_BSD_RIGHT, [(16, 20, True), (8, 22, True),
                                                         (0, 18, True)],
                                      [(0, 8, 2), (8, 16, 1), (16, 18, 0)]),
    # A window that ends inside the bytes of an owner other than the record's takes them up
    # to its end, and the rest stay with that owner.
    "bsd end inside second owner": (POLICY_BSD, [(8, 9, True), (8, 11, True), (0, 10, True)],
                                    [(0, 10, 2)]),
    "linux end inside second owner": (POLICY_LINUX, [(8, 11, True), (8, 9, True),
                                                     (0, 10, True)],
                                      [(0, 10, 2)]),
    "bsd_right three owners": (POLICY_BSD_RIGHT, [(8, 10, True), (8, 9, True), (0, 11, True)],
                               [(0, 8, 2), (8, 9, 1), (9, 10, 0), (10, 11, 2)]),
    "first three slots": (POLICY_FIRST, [(8, 12, True), (16, 20, True), (24, 28, True),
                                         (0, 8, False), (8, 16, False), (16, 24, False)],
                          [(0, 8, 3), (8, 12, 0), (12, 16, 4), (16, 20, 1), (20, 24, 5),
                           (24, 28, 2)]),
}

# Each set meets the slot limit condition given under the policies listed, at the fragment
# given, and the lane beats of the fragments after it are late. Under the other policies
# the set gives the host's record. In the second set the window would free the slot of
# granule 1, but granule 2 needs one when the window issues.
LIMIT_CASES = [
    (1, 4, [(8, 12, True), (16, 20, True), (24, 28, True), (32, 36, True), (40, 44, True),
            (0, 8, False)], POLICIES),
    (1, 4, [(8, 12, True), (24, 28, True), (40, 44, True), (56, 60, True), (0, 20, True),
            (16, 24, False)], POLICIES),
    (1, 5, [(8, 12, True), (16, 20, True), (24, 28, True), (32, 36, True), (40, 48, False),
            (40, 44, True), (0, 40, False)], (POLICY_BSD, POLICY_BSD_RIGHT, POLICY_LINUX)),
    (2, 3, [(32, 33, True), (24, 34, True), (8, 36, True), (16, 35, True), (0, 8, False)],
     (POLICY_BSD_RIGHT,)),
    (2, 3, [(24, 25, True), (16, 26, True), (8, 27, True), (0, 28, True), (0, 8, False)],
     (POLICY_BSD_RIGHT,)),
]

# Sets that meet no slot limit under any policy, each compared with the host: owners of
# several bytes of one granule, and three slots taken at once.
HOST_CASES = [
    [(32, 40, True), (8, 19, True), (16, 32, False), (8, 18, True), (24, 32, True),
     (0, 8, False)],
    [(40, 48, True), (8, 24, False), (24, 29, True), (16, 32, False), (24, 28, True),
     (16, 40, True), (0, 8, False)],
    [(8, 12, True), (8, 15, True), (8, 10, True), (8, 11, True), (0, 8, False)],
    [(8, 12, True), (8, 15, True), (24, 31, True), (24, 28, True), (0, 32, False),
     (0, 8, False)],
    [(8, 12, True), (24, 28, True), (32, 40, False), (32, 36, True), (0, 32, False)],
    [(8, 12, True), (40, 44, True), (0, 20, True)],
    [(8, 12, True), (16, 20, True), (24, 28, True), (0, 8, False)],
    [(16, 18, True), (16, 17, True), (8, 20, True), (8, 19, True), (0, 8, False)],
]
# Granule 10, at the window's third position with six bytes present, in slot 0 to 3, covered
# by a later fragment
HOST_CASES += [[(8 * g, 8 * g + 3, True) for g in (1, 3, 5)[:slot]]
               + [(80, 86, True), (64, 88, False), (0, 80, False)] for slot in range(4)]
PARTIAL_RANGES = ([ranges for _, ranges, _ in PARTIAL_CASES.values()]
                  + [ranges for _, _, ranges, _ in LIMIT_CASES] + HOST_CASES)


def send_ranges(policy, ranges):
    lane = LaneModel(default_policy=policy)
    for number, (start, end, final) in enumerate(ranges):
        lane.fragment(payload(number, end - start), start, hash=0x22, last_frag=final)
    return lane


def host_record(policy, ranges):
    fragments = [(start, payload(number, end - start), final)
                 for number, (start, end, final) in enumerate(ranges)]
    return partial_host(policy, fragments)


def expected_bytes(ranges, sources):
    data = bytearray()
    for first, stop, number in sources:
        start = ranges[number][0]
        data += payload(number, ranges[number][1] - start)[first - start:stop - start]
    return bytes(data)


def lane_beats(start, end):
    return -(-(end - start) // LANE_BEAT)


def matches_host(policy, ranges):
    """The lane meets no limit and gives the host's record, or both leave the datagram
    open until its timeout."""
    lane = send_ranges(policy, ranges)
    lane.expire_open()
    host = host_record(policy, ranges)
    if host is None:
        wanted = [(STATUS_TIMEOUT, b"")]
    else:
        wanted = [(STATUS_COMPLETE, host)]
    return not lane.limit_conditions and [(r.status, r.data) for r in lane.records] == wanted


def partial_scenarios():
    errors = []
    for name, (policy, ranges, sources) in PARTIAL_CASES.items():
        lane = send_ranges(policy, ranges)
        lane.expire_open()
        if sources is None:
            wanted = [(STATUS_TIMEOUT, b"")]
        else:
            wanted = [(STATUS_COMPLETE, expected_bytes(ranges, sources))]
        found = [(r.status, r.data) for r in lane.records]
        if found != wanted or (sources and lane.records[0].length != len(wanted[0][1])):
            errors.append(f"partial {name}")

        # the expectation is the host's, not only the model's
        host = host_record(policy, ranges)
        if host != (None if sources is None else wanted[0][1]):
            errors.append(f"partial {name} against the host")

    for condition, closing, ranges, limited in LIMIT_CASES:
        for policy in POLICIES:
            if policy not in limited:
                if not matches_host(policy, ranges):
                    errors.append(f"limit {condition} {POLICY_NAMES[policy]} against the host")
                continue
            lane = send_ranges(policy, ranges)
            late = sum(lane_beats(start, end) for start, end, _ in ranges[closing + 1:])
            good = ([r.status for r in lane.records] == [STATUS_FRAGLIMIT]
                    and lane.limit_conditions == [condition]
                    and lane.events["frag_limit"] == 1
                    and lane.events["fragment"] == closing + 1
                    and lane.events["late"] == late)
            lane.expire_open()
            if not good or len(lane.records) != 1:
                errors.append(f"limit {condition} {POLICY_NAMES[policy]} {ranges}")

    for ranges in HOST_CASES:
        for policy in POLICIES:
            if not matches_host(policy, ranges):
                errors.append(f"host {POLICY_NAMES[policy]} {ranges}")
    return errors


def main():
    # --plant keeps the swapped table for the whole run, so the self-test must fail
    if "--plant" in sys.argv[1:]:
        swap_bsd_linux()
    failed = False
    clean = fixed_case_differences()
    planted = planted_policy_table()
    print(f"fixed cases, model: {clean} differences")
    print(f"fixed cases, planted BSD/Linux swap: {planted} differences")
    if clean or not planted:
        failed = True
    errors = scenarios() + partial_scenarios()
    for name in errors:
        print(f"scenario failed: {name}")
    failed = failed or bool(errors)
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
