from dataclasses import dataclass, field

# POLICY CODES
POLICY_FIRST = 0
POLICY_LAST = 1
POLICY_BSD = 2
POLICY_BSD_RIGHT = 3
POLICY_LINUX = 4
POLICIES = (POLICY_FIRST, POLICY_LAST, POLICY_BSD, POLICY_BSD_RIGHT, POLICY_LINUX)
POLICY_NAMES = {POLICY_FIRST: "first", POLICY_LAST: "last", POLICY_BSD: "bsd",
                POLICY_BSD_RIGHT: "bsd_right", POLICY_LINUX: "linux"}

# RECORD STATUS
STATUS_COMPLETE = 0
STATUS_OVERSIZE = 1
STATUS_TIMEOUT = 2
STATUS_FRAGLIMIT = 3

# SIZES
GRANULE = 8
WINDOW = 32
MAX_LENGTH = 2048
GRANULES = MAX_LENGTH // GRANULE
TAG_LIMIT = 255
LANE_BEAT = 32
INGRESS_BEAT = 64
EGRESS_BEAT = 64
LANES = 8
PARTIAL_SLOTS = 4
RIGHT_OWNERS = 3

EVENTS = ("fragment", "complete", "overlap", "collision", "no_context", "late",
          "oversize", "timeout", "frag_limit")
COUNTER_NAMES = ("ingress_beats", "egress_beats", "records") + EVENTS

# CONTEXT STATES
OPEN = "open"
CLOSED = "closed"          # record sent or in readout, freed when the readout is done
DISCARD = "discard"        # oversize or fragment limit, freed by the timeout


@dataclass(frozen=True)
class Record:
    hash: int
    status: int
    length: int
    data: bytes
    key: int
    v6: bool
    context: int = field(default=-1, compare=False)


def effective_policy(code):
    return code if code in POLICIES else POLICY_FIRST


def granule_takes(policy, owner_start, owner_tag, start, tag_at_start, tag_before_start):
    """Per-granule rule: does the new fragment (start granule `start`) take the bytes of a
    granule's record {owner_start, owner_tag}? The two anchor tags are the owners of byte 0
    of granule start and of the last byte of granule start - 1, before the new fragment
    wrote anything (None = absent)."""
    policy = effective_policy(policy)
    if policy == POLICY_FIRST:
        return False
    if policy == POLICY_LAST:
        return True
    if policy == POLICY_BSD:
        return tag_at_start != owner_tag
    if policy == POLICY_LINUX:
        return start == 0 or tag_before_start != owner_tag
    return owner_start <= start


def later_takes(policy, owner_start, start):
    """Does the new fragment take the bytes of a granule that belong to an owner other than
    the record's? That owner's current start lies inside the granule, after the new
    fragment's start, so only first keeps them, and BSD-right, which compares original
    starts, keeps them from a fragment that starts before the owner."""
    policy = effective_policy(policy)
    if policy == POLICY_FIRST:
        return False
    if policy == POLICY_BSD_RIGHT:
        return owner_start <= start
    return True


class _Partial:
    """Slot of a granule that is partly present or has several owners: the owner {start,
    tag} of each present byte, bytes 0 .. prefix - 1 being the record's. Under BSD-right
    no decision reads a tag, so owners with one start count as one there."""

    def __init__(self, owners, by_start=False):
        self.owners = owners
        self.by_start = by_start

    def _same(self, a, b):
        return a[0] == b[0] if self.by_start else a == b

    @property
    def present(self):
        return len(self.owners)

    @property
    def prefix(self):
        count = 1
        while count < len(self.owners) and self._same(self.owners[count], self.owners[0]):
            count += 1
        return count

    def segments(self):
        """Number of runs of bytes with one owner."""
        return 1 + sum(1 for a, b in zip(self.owners, self.owners[1:]) if not self._same(a, b))


class _Fragment:
    def __init__(self, start_offset, tag, tag_at_start, tag_before_start):
        self.start = start_offset // GRANULE
        self.tag = tag
        self.tag_at_start = tag_at_start
        self.tag_before_start = tag_before_start
        self.next_offset = start_offset
        self.carry_offset = start_offset
        self.carry = bytearray()


class _Context:
    def __init__(self, index, hash_value, key, v6):
        self.index = index
        self.hash = hash_value
        self.key = key
        self.v6 = v6
        self.state = OPEN
        self.policy = None
        self.tags_used = 0
        self.length = None
        self.present = [False] * GRANULES
        self.owner_start = [0] * GRANULES
        self.owner_tag = [0] * GRANULES
        self.partial = {}
        self.payload = bytearray(MAX_LENGTH)
        self.fragment = None
        self.closed_at = None

    def extent(self, granule):
        """(bytes present, bytes of the record's owner) of a granule."""
        slot = self.partial.get(granule)
        if slot is not None:
            return slot.present, slot.prefix
        if self.present[granule]:
            return GRANULE, GRANULE
        return 0, 0

    def first_byte_tag(self, granule):
        if 0 <= granule < GRANULES and self.extent(granule)[0] > 0:
            return self.owner_tag[granule]
        return None

    def last_byte_tag(self, granule):
        if not 0 <= granule < GRANULES:
            return None
        present, prefix = self.extent(granule)
        if present < GRANULE:
            return None
        if prefix < GRANULE:
            return self.partial[granule].owners[-1][1]
        return self.owner_tag[granule]

    def matches(self, key, v6):
        return self.key == key and self.v6 == bool(v6)


class LaneModel:
    def __init__(self, contexts=8, default_policy=POLICY_FIRST):
        self.contexts = contexts
        self.default_policy = default_policy
        self.trie = ({}, {})
        self.slots = [None] * contexts
        self.records = []
        self.events = {name: 0 for name in EVENTS}
        self.limit_conditions = []
        self._close_count = 0

    # TRIE
    def trie_write(self, sel, addr, data128):
        self.trie[sel & 1][addr & 0xFF] = data128 & ((1 << 128) - 1)

    def lookup(self, key, v6):
        node = 1 if v6 else 0
        bits = 64 if v6 else 32
        key &= (1 << bits) - 1
        policy = self.default_policy
        for depth in range(bits // 4):
            nibble = (key >> (bits - 4 - 4 * depth)) & 0xF
            entry = (self.trie[1].get(node, 0) >> (4 * nibble)) & 0xF
            if entry & 0x8:
                policy = entry & 0x7
            child = (self.trie[0].get(node, 0) >> (8 * nibble)) & 0xFF
            if child == 0:
                break
            node = child
        return effective_policy(policy)

    # CONTEXT TABLE
    def _find(self, hash_value):
        for context in self.slots:
            if context is not None and context.hash == hash_value:
                return context
        return None

    def _allocate(self, hash_value, key, v6):
        if None not in self.slots:
            closed = [c for c in self.slots if c.state == CLOSED]
            if not closed:
                return None
            # The lane holds the beat until a draining context is freed.
            oldest = min(closed, key=lambda c: c.closed_at)
            self.slots[oldest.index] = None
        index = self.slots.index(None)
        context = _Context(index, hash_value, key, bool(v6))
        self.slots[index] = context
        return context

    def _close(self, context, state, status):
        context.state = state
        context.fragment = None
        context.closed_at = self._close_count
        self._close_count += 1
        if status == STATUS_COMPLETE:
            data = bytes(context.payload[:context.length])
            length = context.length
            self.events["complete"] += 1
        else:
            data = b""
            length = 0
        self.records.append(Record(context.hash, status, length, data, context.key,
                                   context.v6, context.index))

    def drain(self):
        """Every record has been read out: closed contexts are free."""
        for context in list(self.slots):
            if context is not None and context.state == CLOSED:
                self.slots[context.index] = None

    def expire_open(self):
        for context in list(self.slots):
            if context is None:
                continue
            if context.state == OPEN:
                self.events["timeout"] += 1
                self._close(context, CLOSED, STATUS_TIMEOUT)
            self.slots[context.index] = None

    def expire_flows(self, hashes):
        """As expire_open, for the contexts of these flow hashes only, where contexts were
        allocated under different timeouts."""
        for context in list(self.slots):
            if context is None or context.hash not in hashes:
                continue
            if context.state == OPEN:
                self.events["timeout"] += 1
                self._close(context, CLOSED, STATUS_TIMEOUT)
            self.slots[context.index] = None

    def open_contexts(self):
        """Contexts that only a timeout frees (open or discarding)."""
        return sum(1 for c in self.slots if c is not None and c.state != CLOSED)

    def allocated_contexts(self):
        return sum(1 for c in self.slots if c is not None)

    # BEATS
    def beat(self, data, offset, hash, first, end, last_frag, v6, key):
        data = bytes(data)
        if not 1 <= len(data) <= LANE_BEAT:
            raise ValueError("lane beat carries 1 to 32 bytes")
        if offset % GRANULE:
            raise ValueError("lane beat offset must be a multiple of 8")
        if not end and len(data) % GRANULE:
            raise ValueError("only the last beat of a fragment may end inside a granule")
        if end and not last_frag and (offset + len(data)) % GRANULE:
            raise ValueError("a fragment other than the final one must end on a granule")
        v6 = bool(v6)

        context = self._find(hash)
        if first:
            if context is not None:
                if not context.matches(key, v6):
                    self.events["collision"] += 1
                    return
                if context.state != OPEN:
                    self.events["late"] += 1
                    return
                if context.tags_used == TAG_LIMIT:
                    self.events["frag_limit"] += 1
                    self._close(context, DISCARD, STATUS_FRAGLIMIT)
                    return
            else:
                context = self._allocate(hash, key, v6)
                if context is None:
                    self.events["no_context"] += 1
                    return
            start = offset // GRANULE
            context.fragment = _Fragment(offset, context.tags_used,
                                         context.first_byte_tag(start),
                                         context.last_byte_tag(start - 1))
            context.tags_used += 1
            self.events["fragment"] += 1
        else:
            if (context is None or not context.matches(key, v6) or context.state != OPEN
                    or context.fragment is None):
                self.events["late"] += 1
                return
            if offset != context.fragment.next_offset:
                raise ValueError("beats of a fragment must be contiguous")

        if offset + len(data) > MAX_LENGTH:
            self.events["oversize"] += 1
            self._close(context, DISCARD, STATUS_OVERSIZE)
            return

        # Bytes wait in the carry until they fill their 32-byte window or the fragment ends,
        # as in the aligner, so a window that meets the slot limit writes none of them.
        fragment = context.fragment
        fragment.carry.extend(data)
        fragment.next_offset = offset + len(data)
        while fragment.carry:
            window_end = (fragment.carry_offset // WINDOW + 1) * WINDOW
            size = min(window_end - fragment.carry_offset, len(fragment.carry))
            if fragment.carry_offset + size < window_end and not end:
                break
            if not self._window(context, fragment.carry_offset, bytes(fragment.carry[:size])):
                return
            del fragment.carry[:size]
            fragment.carry_offset += size

        if end:
            if last_frag:
                context.length = offset + len(data)
            context.fragment = None
            self._check_complete(context)

    def _window(self, context, offset, data):
        """Writes one window of the open fragment, or closes the context when the window
        meets the limit of the partial-granule slots. Returns False when it closed."""
        end = offset + len(data)
        cover = [(granule, min(GRANULE, end - granule * GRANULE))
                 for granule in range(offset // GRANULE, (end - 1) // GRANULE + 1)]
        overlap = any(context.extent(granule)[0] > 0 for granule, _ in cover)
        if overlap:
            self.events["overlap"] += 1

        # The limit depends on the policy only where the window meets present bytes.
        if overlap and context.policy is None:
            context.policy = self.lookup(context.key, context.v6)

        condition = self._meets_limit(context, cover)
        if condition:
            self.limit_conditions.append(condition)
            self.events["frag_limit"] += 1
            self._close(context, DISCARD, STATUS_FRAGLIMIT)
            return False

        for granule, covered in cover:
            base = granule * GRANULE
            self._write_granule(context, granule, data[base - offset:base - offset + covered])
        return True

    def _meets_limit(self, context, cover):
        """Number of the slot limit condition that the window meets, or 0: 1 when it ends
        inside a granule that needs a slot while every slot holds another granule, 2 when
        it would leave a fourth owner in a granule under BSD-right. Under first and last
        no later decision reads who owns a present byte, so a whole granule needs no slot
        there. Elsewhere a window that ends inside a whole granule is counted as needing
        one, since it is decided before the granule's record is read."""
        single = context.policy in (POLICY_FIRST, POLICY_LAST)
        for granule, covered in cover:
            slot = context.partial.get(granule)
            if slot is None:
                if (covered < GRANULE and len(context.partial) == PARTIAL_SLOTS
                        and not (single and context.present[granule])):
                    return 1
                continue
            if context.policy == POLICY_BSD_RIGHT:
                owners, _ = self._granule_owners(context, granule, covered)
                if _Partial(owners, by_start=True).segments() > RIGHT_OWNERS:
                    return 2
        return 0

    def _granule_owners(self, context, granule, covered):
        """Owner {start, tag} of each present byte of a granule after the window of the open
        fragment that covers its bytes 0 .. covered - 1, and the bytes that it takes."""
        fragment = context.fragment
        slot = context.partial.get(granule)
        if slot is not None:
            owners = list(slot.owners)
        elif context.present[granule]:
            owners = [(context.owner_start[granule], context.owner_tag[granule])] * GRANULE
        else:
            owners = []
        record = owners[0] if owners else None
        take_record = record is not None and granule_takes(
            context.policy, record[0], record[1], fragment.start,
            fragment.tag_at_start, fragment.tag_before_start)
        taken = []
        for index in range(covered):
            if index >= len(owners):
                taken.append(index)
            elif owners[index] == record:
                if take_record:
                    taken.append(index)
            elif later_takes(context.policy, owners[index][0], fragment.start):
                taken.append(index)
        new_owners = owners + [None] * max(0, covered - len(owners))
        for index in taken:
            new_owners[index] = (fragment.start, fragment.tag)
        return new_owners, taken

    def _write_granule(self, context, granule, chunk):
        base = granule * GRANULE
        owners, taken = self._granule_owners(context, granule, len(chunk))
        for index in taken:
            context.payload[base + index] = chunk[index]
        context.owner_start[granule], context.owner_tag[granule] = owners[0]
        slot = _Partial(owners, by_start=context.policy == POLICY_BSD_RIGHT)
        single = context.policy in (POLICY_FIRST, POLICY_LAST)
        if slot.present < GRANULE or (slot.prefix < GRANULE and not single):
            context.partial[granule] = slot
        else:
            context.partial.pop(granule, None)
        context.present[granule] = slot.present == GRANULE

    def _check_complete(self, context):
        if context.length is None:
            return
        # The granule of byte length - 1 is covered up to the length by the final fragment
        # that set it, so only the whole granules below it are checked.
        if all(context.present[:context.length // GRANULE]):
            self._close(context, CLOSED, STATUS_COMPLETE)

    # CONVENIENCE
    def fragment(self, data, offset, hash, last_frag, v6=False, key=0):
        """Send one whole fragment as lane beats of up to 32 bytes."""
        data = bytes(data)
        positions = list(range(0, len(data), LANE_BEAT))
        for number, position in enumerate(positions):
            self.beat(data[position:position + LANE_BEAT], offset + position, hash,
                      number == 0, number == len(positions) - 1, last_frag, v6, key)


class TopModel:
    def __init__(self, default_policy=POLICY_FIRST, timeout=0x1000, contexts=8):
        self.timeout = timeout
        self.lanes = [LaneModel(contexts, default_policy) for _ in range(LANES)]
        self.records = []
        self.ingress_beats = 0
        self.egress_beats = 0

    @property
    def default_policy(self):
        return self.lanes[0].default_policy

    @default_policy.setter
    def default_policy(self, code):
        for lane in self.lanes:
            lane.default_policy = code

    def trie_write(self, sel, addr, data128):
        for lane in self.lanes:
            lane.trie_write(sel, addr, data128)

    def _collect(self, number, before):
        lane = self.lanes[number]
        for record in lane.records[before:]:
            self.records.append((number, record))
            self.egress_beats += len(egress_beats(number, record))

    def ingress(self, tdata, tkeep_count, tlast, hash, offset, first, last_frag, v6, key):
        if not 1 <= tkeep_count <= INGRESS_BEAT:
            raise ValueError("ingress beat carries 1 to 64 bytes")
        if not tlast and tkeep_count != INGRESS_BEAT:
            raise ValueError("tkeep is all ones except on tlast")
        tdata = bytes(tdata)[:tkeep_count]
        self.ingress_beats += 1
        number = hash & (LANES - 1)
        lane = self.lanes[number]
        before = len(lane.records)
        low = tdata[:LANE_BEAT]
        high = tdata[LANE_BEAT:]
        lane.beat(low, offset, hash, first, tlast and not high, last_frag, v6, key)
        if high:
            lane.beat(high, offset + LANE_BEAT, hash, False, tlast, last_frag, v6, key)
        self._collect(number, before)

    def fragment(self, data, offset, hash, last_frag, v6=False, key=0):
        data = bytes(data)
        positions = list(range(0, len(data), INGRESS_BEAT))
        for number, position in enumerate(positions):
            chunk = data[position:position + INGRESS_BEAT]
            self.ingress(chunk, len(chunk), number == len(positions) - 1, hash,
                         offset + position, number == 0, last_frag, v6, key)

    def drain(self):
        for lane in self.lanes:
            lane.drain()

    def expire_open(self):
        for number, lane in enumerate(self.lanes):
            before = len(lane.records)
            lane.expire_open()
            self._collect(number, before)

    def expire_flows(self, hashes):
        for number, lane in enumerate(self.lanes):
            before = len(lane.records)
            lane.expire_flows(hashes)
            self._collect(number, before)

    def open_contexts(self):
        return sum(lane.open_contexts() for lane in self.lanes)

    @property
    def counters(self):
        values = [self.ingress_beats, self.egress_beats, len(self.records)]
        for name in EVENTS:
            values.append(sum(lane.events[name] for lane in self.lanes))
        return [value & 0xFFFFFFFF for value in values]


def egress_beats(lane, record):
    """Egress beats of one record: (tdata, tkeep_count, tlast, tid, tuser)."""
    tid = (lane << 4) | (record.context & 0xF)
    tuser = (record.length << 34) | (record.status << 32) | record.hash
    if record.status != STATUS_COMPLETE:
        return [(bytes(EGRESS_BEAT), 0, True, tid, tuser)]
    beats = []
    for position in range(0, record.length, EGRESS_BEAT):
        chunk = record.data[position:position + EGRESS_BEAT]
        last = position + EGRESS_BEAT >= record.length
        beats.append((chunk.ljust(EGRESS_BEAT, b"\0"), len(chunk), last, tid, tuser))
    return beats


# HOST REASSEMBLY
def _sorted_insert(pieces, piece):
    pieces.append(piece)
    pieces.sort(key=lambda p: p[0])


def _insert_bsd(pieces, offset, data, strict):
    """4.4BSD ip_reass (strict=False) and the Linux ip_frag_queue before overlap
    rejection (strict=True): the new fragment is trimmed by its left neighbour and
    trims or removes the fragments that follow it."""
    end = offset + len(data)
    previous = None
    for piece in pieces:
        if piece[0] < offset or (piece[0] == offset and not strict):
            previous = piece
    if previous is not None:
        overlap = previous[0] + len(previous[1]) - offset
        if overlap > 0:
            if overlap >= len(data):
                return
            data = data[overlap:]
            offset += overlap
    following = [p for p in pieces if p is not previous and p[0] >= offset]
    for piece in sorted(following, key=lambda p: p[0]):
        if piece[0] >= end:
            break
        overlap = end - piece[0]
        if overlap < len(piece[1]):
            piece[1] = piece[1][overlap:]
            piece[0] += overlap
            break
        pieces.remove(piece)
    _sorted_insert(pieces, [offset, data])


def _insert_bsd_right(pieces, offset, data):
    """The new fragment takes the bytes of every piece that currently starts at or
    before it and gives way to pieces that currently start after it. Pieces split
    where needed, and each remnant keeps its own current start."""
    end = offset + len(data)
    survivors = []
    for piece in pieces:
        start, stop = piece[0], piece[0] + len(piece[1])
        if stop <= offset or start >= end or start > offset:
            survivors.append(piece)
            continue
        if start < offset:
            survivors.append([start, piece[1][:offset - start]])
        if stop > end:
            survivors.append([end, piece[1][end - start:]])
    blocked = [(p[0], p[0] + len(p[1])) for p in survivors if p[0] > offset]
    position = offset
    while position < end:
        if any(a <= position < b for a, b in blocked):
            position += 1
            continue
        stop = position
        while stop < end and not any(a <= stop < b for a, b in blocked):
            stop += 1
        survivors.append([position, data[position - offset:stop - offset]])
        position = stop
    pieces[:] = sorted(survivors, key=lambda p: p[0])


def host_reassemble(policy, fragments):
    """Bytes that a host delivers, or None when the fragments never complete it.
    fragments = [(offset, data)] or [(offset, data, last_frag)] in arrival order.
    Without last_frag flags the fragment reaching furthest is the final one. The host
    delivers at the first fragment after which the datagram is whole, as the lane
    does, so later fragments take no part."""
    policy = effective_policy(policy)
    flagged = all(len(f) > 2 for f in fragments)
    furthest = max(f[0] + len(f[1]) for f in fragments)
    length = None
    filled = {}
    pieces = []
    for fragment in fragments:
        offset, data = fragment[0], bytes(fragment[1])
        end = offset + len(data)
        last = fragment[2] if flagged else end == furthest
        if policy == POLICY_FIRST:
            for index, value in enumerate(data):
                filled.setdefault(offset + index, value)
        elif policy == POLICY_LAST:
            for index, value in enumerate(data):
                filled[offset + index] = value
        else:
            if policy == POLICY_BSD:
                _insert_bsd(pieces, offset, data, strict=False)
            elif policy == POLICY_LINUX:
                _insert_bsd(pieces, offset, data, strict=True)
            else:
                _insert_bsd_right(pieces, offset, data)
            filled = {}
            for start, piece in pieces:
                for index, value in enumerate(piece):
                    filled[start + index] = value
        if last:
            length = end
        if length is not None and all(i in filled for i in range(length)):
            return bytes(filled[i] for i in range(length))
    return None
