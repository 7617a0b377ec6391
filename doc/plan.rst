=================================
Fragment resolver: specification
=================================

The fragment resolver rebuilds fragmented IPv4 and IPv6 datagrams as the destination
host would, so that the inspection engines east of it see the bytes that the host sees.
It sits in a 400G intrusion-prevention sensor between the packet parser (west) and the
inspection engines (east), in ASAP7 at 1.125 GHz (889 ps).

We build it as two levels. The lane, ``frag_lane``, is hardened once and placed eight
times. The top, ``frag_resolver``, holds the ingress stage and dispatcher, the spine
pipeline that carries beats to and from the lanes, the egress merge, the APB register
file, the trie-update broadcast, the event counters, and the clock and power
distribution. Each lane holds 8 reassembly contexts, a trie walker that finds the host's
policy, an ownership unit, a merge network into four payload SRAMs and a readout.

Fragments arrive on a 512-bit AXI4-Stream, interleaved beat by beat across flows, with a
descriptor on every beat. Completed datagrams leave on a 512-bit AXI4-Stream, one record
per datagram, tagged with lane, context, flow hash and status. The port-level behaviour
is specified in *Fragment resolver: interface*.

Clocks and modes
================

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``clk``
     - 0.889 ns in ``func``, 10 ns in ``shift``
     - datapath of both levels
   * - ``pclk``
     - 10 ns
     - APB register file and the pclk side of its crossings (top only)

The two clocks are asynchronous to each other. ``func`` has ``scan_en`` = 0 and
``test_mode`` = 0. ``shift`` has both at 1 and runs both clocks at 10 ns. Setup
uncertainty is 27 ps and hold uncertainty 10 ps in every mode. Setup is signed off at SS
(0.63 V, 100 C), hold at SS and FF, and power at TT, with 5% OCV on cells and nets and
10% on the SRAM instances, whose only timing view is typical.

Data flow
=========

Ingress and dispatch
--------------------

An ingress beat carries up to 64 bytes and a 115-bit descriptor (flow hash, byte offset,
``first``, ``last_frag``, IP version and lookup key, valid on every beat). ``tlast`` ends a
fragment. Beats of one flow arrive in order, fragment after fragment, and beats of
different flows interleave freely.

- The ingress port register takes the beat. Its lane is ``hash[2:0]``.
- The dispatch queue holds four ingress beats. Each cycle it issues the oldest beat whose
  lane link is free and whose lane has two credits (one when the beat has 32 bytes or
  fewer). A beat for another lane can pass one that waits, so order is kept within a lane,
  and with it within a flow.
- The dispatcher splits the beat into a low lane beat (bytes 0 to 31) and, when the beat
  has more than 32 bytes, a high lane beat (bytes 32 to 63, offset + 32) in the next cycle.
  A lane's link is therefore busy for two cycles per full beat.
- The spine carries two 256-bit slots per cycle, each tagged with its lane, through
  pipeline stages at fixed columns. Every lane's input register is at most 5 cycles from
  the ingress port when the beat does not wait in the queue, and the latency is the same
  for every lane.

Lane pipeline
-------------

- The input buffer (``IN_DEPTH`` = 10 lane beats) holds beats from the link and returns one
  credit for every entry that it frees.
- The context table matches the flow hash, version and key of the beat against its
  contexts, or allocates a context on a ``first`` beat. Carry and granule map of a context
  are cleared when it is allocated.
- The aligner turns 8-byte-aligned lane beats into 32-byte windows aligned to the datagram
  offset. The unfinished window of each context waits in a per-context carry of up to
  24 bytes and is flushed at the fragment end. A window covers exactly one ownership word
  and two payload words. A skid register behind the window register takes a window that
  the granule map does not take at once, so that the aligner stalls on a flop.
- The ownership unit reads the window's four granule records (only when one of the four
  granules is already present), decides per granule whether the new fragment wins, and
  writes the records back. The decision is one cycle on the registered SRAM output. When
  the next window's read comes before this window's write, the decision takes the record
  written in the cycle before from a bypass when the word address matches.
- The merge writes the winning bytes to the payload banks. A payload word is read,
  merged and written back when one of its two granules is already present, with the same
  bypass rule. Otherwise it is written without a read.
- A per-context granule map (256 flops, one per 8-byte granule) records which granules
  are whole, and four slots per context describe granules that a final fragment ends inside
  (see *Final fragments that end inside a granule*). A window's granules are written to
  the map in the cycle after its issue, and the next window's lookup and the completion
  check add them until then.
- The readout reads a closed context row by row (64 bytes from all four payload banks)
  into a row buffer of four beats, pulses ``out_avail`` for each beat that is ready, and
  sends a beat on the 512-bit readout link ``OUT_LATENCY`` = 3 cycles after each
  ``out_grant``. Each bank pair reads its half of the next row in any cycle that the
  windows leave it free, so one pair may run up to four rows ahead of the other, and a row
  is announced in the cycle in which its second half arrives. The readout can therefore
  move one row per cycle. Among the closed contexts it takes first those whose record
  fits the row buffer (four beats or a status-only record), because such a context is
  freed as soon as its rows are read, while a long record holds its context until the
  egress has taken all but four of its beats.

Egress
------

The egress merge at the east end of the spine keeps a count of announced beats per lane.
It grants one lane beat per cycle, round robin over the lanes with beats announced, and
only against free room in its 8-beat output FIFO and the egress port register (nine beats
in all), which absorb ``m_axis_tready`` drops. A lane's grant is delayed by one cycle for
each spine stage that its beat skips, so every beat reaches the output FIFO 7 cycles after
its grant and beats never collide on the egress spine. Beats of different records
interleave at egress, and the beats of one record keep their order.

Contexts and records
====================

A lane holds ``CONTEXTS`` = 8 contexts. A context is in one of four states.

.. list-table::
   :header-rows: 1

   * - state
     - takes windows
     - left by
   * - free
     - no
     - a ``first`` beat that allocates it
   * - open
     - yes
     - completion, timeout, a lane beat past 2 KB or the fragment limit (closed)
   * - closed
     - no, its beats are dropped
     - end of its readout with no window in flight (free, or discard after an OVERSIZE
       or FRAGLIMIT record)
   * - discard
     - no, its beats are dropped
     - its timeout, with no window in flight (free)

Rules that the benches check:

- A beat joins a context only when hash, version and key all match. A lane holds at most
  one allocated context per flow hash.
- A ``first`` beat that meets an allocated context with the same hash and another version
  or key is dropped and counted as a collision. The later beats of its fragment carry the
  same key, match nothing and are dropped as late.
- A ``first`` beat that meets a closed or discarding context with its own hash, version
  and key is dropped as late, and so are the later beats of its fragment.
- The datagram length is the end of the last final fragment (``last_frag``) whose last
  window has issued, so the length follows the windows' order. Completion is
  evaluated at each fragment's last window once the final fragment has been seen, and
  windows of that context wait during the two cycles of that check, while windows of other
  contexts go on. The context completes when every
  byte below the length is present, that is, when every granule below ``floor(length / 8)``
  is whole. The final fragment that set the length holds the bytes of the granule in which
  it ends. Its COMPLETE record starts only when no window of
  the context is left in flight, so the last window is written before the readout.
- A window can close its context (completion, or the slot limit below) several cycles
  after the context table has taken later beats. Once a context has taken a beat of its
  final fragment, a ``first`` beat that joins it while a window of the context is before or
  in the completion check is taken speculatively. Its fragment's events are then decided at
  the granule map, where its windows meet the context in order. If the context is still
  open at the fragment's first window, or has been closed by its timeout since, the
  fragment counts ``evt_fragment`` there. If the windows ahead closed it (completion or the
  slot limit), every beat of the fragment that the context table took is dropped there with
  one ``evt_late``. A lane beat past 2 KB, or the ``first`` beat that would get tag 255,
  closes the context itself, so it waits at the head of the input buffer until no window
  of the context is left before or in the completion check. The context's timeout is
  deferred while such a beat waits. Either way the outcome is that of beats taken strictly
  in order. Windows close a context only after a final fragment has come, so in a datagram
  whose final fragment comes last only a beat past 2 KB in that fragment waits, for the
  windows before it.
- A lane beat whose last byte lies past byte 2047 closes the context as oversize. One
  status-only OVERSIZE record is sent and the context then stays in discard until its
  timeout, so that the later fragments of the datagram are dropped as late.
- A context counts the fragments it accepted. Tags 0 to 254 are used. The ``first`` beat
  that would get tag 255 is not accepted and closes the context with one status-only
  FRAGLIMIT record, followed by discard as for oversize.
- An open context that has not completed within the programmed timeout is closed with one
  status-only TIMEOUT record. A discarding context is freed at its timeout without a
  further record. A discarding context whose timeout passed while its record waited is
  freed when its readout ends.
- A context is freed only when its readout is done and no window of it is in flight.
  Windows of a context that is no longer open are dropped at the granule map, before the
  ownership stage, and write nothing.
- A ``first`` beat that needs a new context when none is free is held at the head of the
  input buffer, with no credit returned, while at least one context is draining, that is,
  closed with a COMPLETE or TIMEOUT record waiting for or in readout. It is dropped
  (``evt_no_context``) only when no context is draining. A context closed with OVERSIZE
  or FRAGLIMIT goes on to discard, so it does not count as draining. Before the beat is
  dropped it waits until no window of any context is in flight, because those windows may
  still complete a datagram whose last beat came before it. The outcome is therefore the
  one of beats taken strictly in order, except that a timeout that falls during the wait
  can give the beat a context.

``cfg_timeout`` counts in units of 16 ``clk`` cycles. A context takes the value T in force
when it is allocated. Its timeout falls at the T-th tick of a 16-cycle tick shared by the
whole lane, so at the lane's ports the ``evt_timeout`` pulse follows the ``evt_fragment``
pulse of the allocating beat by 16 x (T - 1) + 2 to 16 x T + 1 cycles. Contexts that
expire at the same tick close one per cycle, lowest context number first, which adds up
to ``CONTEXTS`` - 1 cycles, and a beat that waits to close the context (see above) defers
it until that beat is taken. A later change of ``cfg_timeout`` applies to contexts allocated
after it. T = 0 disables the
timeout. Note that a discarding context is then held until ``rst_n``, so T = 0 is meant for
tests only. The reset value 0x1000 gives about 58 us.

Held ``first`` beats stop every beat behind them in that lane, and the lane's credits run
out. The dispatch queue still lets other lanes' beats pass, until four beats for the held
lane fill it. The hold lasts until the readout of a closed context ends, which depends on
egress back-pressure.

Host policies
=============

A host trims the fragments that it keeps. A later fragment N is therefore compared with
what each kept fragment P still holds, not with what P held on arrival. We define the five
policies as such hosts.

.. list-table::
   :header-rows: 1

   * - policy
     - code
     - host behaviour for a new fragment N against a kept fragment P
   * - first
     - 0
     - N is trimmed to the bytes that no kept fragment holds.
   * - last
     - 1
     - N is kept whole. Every kept fragment loses the bytes that N covers.
   * - BSD
     - 2
     - P keeps the overlap when P's current start is at or before N's start. Otherwise P
       is trimmed at its front, or dropped when N covers it.
   * - BSD-right
     - 3
     - N takes the overlap when P's original start is at or before N's start. Otherwise P
       keeps it. Each remnant of P keeps P's original start as its key.
   * - Linux
     - 4
     - P keeps the overlap when P's current start is strictly before N's start. On equal
       starts, or when P starts later, N takes it.

Codes 5 to 7 act as first. The policy names and the hosts that they stand for come from
Judy Novak, "Target-Based Fragmentation Reassembly" (2005), in its section on the
reassembly policies and the operating systems that follow each. We could not check that
paper's wording against a copy, so the host descriptions above, and the BSD-right rule in
full, are the specification's own derivation. BSD-right in particular compares with the
owner's original start, which is the recorded start, and a host model that uses current
starts for BSD-right differs from it (see *Reference models*).

Per-granule rule
----------------

Each granule record holds the owner's start granule and its arrival tag (0 for the first
fragment of the datagram), and the granule map holds the granule's presence. A record
means something only while its granule is present, that is, while its map bit is 1 or it
has a slot (see below). Let N start at granule ``s`` with tag ``t``,
and let granule ``g`` of N be present and owned by O with record ``r``.

.. list-table::
   :header-rows: 1

   * - policy
     - N takes ``g`` when
   * - first
     - never
   * - last
     - always
   * - BSD
     - O does not own granule ``s``, that is, the record of ``s`` is absent or has a tag
       other than ``r.tag``
   * - Linux
     - ``s`` = 0, or O does not own granule ``s - 1``
   * - BSD-right
     - ``r.start <= s``

Under BSD and Linux the surviving granules of a fragment stay contiguous, so "O currently
starts at or before ``s``" is the same as "O owns ``s``" for any ``g >= s`` that O owns.
The two anchor tags (owner of ``s`` and owner of ``s - 1``, or none) are read at N's first
window, before N writes anything, and kept in the context until N ends. Granule ``s - 1``
lies in the same window or in the previous one, which is in the other ownership bank, so
both anchors come from one read cycle. A granule that is not present is always taken.

The Python reference model checks this rule over random fragment sets against trimming
hosts for every policy, with BSD-right against a host that keys each remnant by its
original start. The message-level Murphi model checks it after every fragment.

Final fragments that end inside a granule
-----------------------------------------

Every fragment starts on a granule and only a final fragment may end inside one, so the
present bytes of a granule are always a prefix of it. The hosts work byte by byte, and
such a granule's bytes can belong to several fragments. A granule that is absent, or whole
with one owner, needs only its map bit and record. Any other granule takes one of its
context's four slots. The map bit is 1 only when all eight bytes are present, and a slot
is freed when its granule becomes whole with one owner.

.. list-table::
   :header-rows: 1

   * - field
     - meaning
   * - ``g``
     - granule number
   * - ``p``
     - bytes present, 1 to 8 (bytes 0 to ``p - 1``)
   * - ``q``
     - bytes of the record's owner, 1 to ``p`` (bytes 0 to ``q - 1``)
   * - ``q2``
     - under BSD-right, end of the second owner's bytes ``q`` to ``q2 - 1``, ``q`` to ``p``
   * - ``r``
     - under BSD-right, the record owner's start granule
   * - ``s2``
     - under BSD-right, the start granule of the owner of bytes ``q`` to ``q2 - 1``
   * - ``t2``
     - under BSD and Linux, the tag of the owner of byte ``p - 1`` when ``q < p``; under
       BSD-right, the start granule ``s3`` of the owner of bytes ``q2`` to ``p - 1``

A window of N covers bytes 0 to ``e - 1`` of granule ``g``, where ``e`` = 8 except in the
granule in which a final fragment ends. Below ``e``, N takes

- the record owner's bytes (0 to ``q - 1``) under the per-granule rule,
- the bytes ``q`` to ``p - 1`` never under first and always under last, BSD and Linux,
  and under BSD-right those of each owner whose start is at or before ``s``,
- the bytes ``p`` to ``e - 1``, which are new, always.

Under BSD and Linux every owner of bytes ``q`` to ``p - 1`` has its current start inside
the granule, after byte 0, and any later fragment that covers those bytes starts at or
before the granule. So every later window takes them, their owners need not be told
apart, and the slot keeps only the owner of byte ``p - 1`` for the Linux anchor. Under
BSD-right the owners' starts never increase from byte 0 upwards, since a window takes
every present byte whose owner started at or before it, so N takes the bytes from the
first one whose owner started at or before ``s`` up to its end ``e``. No BSD-right decision
reads a tag, so owners with one start count as one owner there. Under first and last no later decision reads who owns a present byte
(first never takes one and last always does), so their slots keep ``q = p`` after every
write and a whole granule needs no slot. A granule with a slot is present, and its record
and payload word are read and merged as for a whole granule. The slots are cleared when
the context is allocated. The anchors are byte owners. The BSD anchor is the owner of
byte 0 of granule ``s``, which is its record. The Linux anchor is the owner of the last
byte of granule ``s - 1``: none when that granule is not whole, ``t2`` when its slot has
``q < 8``, and otherwise its record. (Under Linux, with A = bytes 8 to 19 final, then
B = 16 to 31 and N = 24 to 31, B keeps bytes 20 to 31 and owns byte 23, so N takes
nothing, while the record of granule 2 names A.)

The slots are the lane's limit here. When a window issues, the context is closed with a
status-only FRAGLIMIT record and put in discard, as at the fragment limit, if the window

- ends inside a granule that has no slot while all four slots hold other granules,
  except under first and last when that granule is whole, or
- would leave a fourth owner in a granule under BSD-right.

The first condition is the memory plan's limit: records of 16 bits and payload macros
without a write mask keep no byte counts, so the partly present granules of a context
must fit in its slots. Keeping the state of every granule in flops instead would cost, per
lane of 2,048 granules,

- under first and last, the present bytes of each granule (3 bits), 6,144 flops,
- under BSD and Linux, also the record owner's bytes (3 bits) and whether the owner of the
  next granule's byte 0 holds the granule's last byte (1 bit, the Linux anchor), 14,336
  flops,
- under BSD-right, the start of each owner of each byte, since a granule can hold eight
  owners with eight starts (final fragments that end at each of its bytes, each starting
  a granule earlier than the one before) and every later window compares its start with
  each of them, up to 64 bits per granule, 131,072 bits.

The lane's clock tree reaches about 17,500 clock pins in all (lane run 25), and the two
ownership macros hold 32,768 bits, so none of these fits the plan's cell and macro
counts, and the limit stays a listed miss. A granule needs a slot only where a final fragment ends inside it,
so a datagram meets this condition only with five or more final fragments that end in
different granules. Under BSD, BSD-right and Linux a window that ends inside a whole
granule with one owner needs a slot only when it takes the owner's bytes, which the
record decides after the issue, so the condition counts it as needing one. A window that
ends inside a whole granule while all slots are taken needs the policy for the first
condition. When its context's walk has not ended, the window waits in the slot check, and
its walk goes first (see *Policy lookup*). The second condition is decided exactly, from
``r``, ``s2`` and ``s3``, and needs three final fragments that end in one granule.

The window that meets the limit writes nothing. Its fragment has already counted
``evt_fragment``, the window counts ``evt_overlap`` as any window of an open context, and
``evt_frag_limit`` pulses once. Beats of the fragment that the context table took before
the close are dropped at the granule map with one ``evt_late`` each, as if they had come
after it. The limit wins over a timeout of the same context in the same cycle.

The Python reference model keeps the same slots and limit, and the policy check compares
it with byte-level hosts over 20,000 random sets per policy of two to four final fragments
that end at different bytes, and 20,000 of five to eight. Where no limit is met its
records equal the hosts'. The sets of two to four meet no limit. Of the sets of five to
eight, the limit is met in 1 (first and last), 50 (BSD and Linux) and 22 (BSD-right),
that is in at most 0.25%, all at the first condition. The host completes 1 of them under
first and last, 23 under BSD, 21 under Linux and 13 under BSD-right.

The Murphi models keep whole granules and do not cover this section.

Policy lookup
=============

The policy of a context comes from a longest-prefix match on its key in a stride-4 trie.
Node ``n`` sits at address ``n`` of both trie macros. The child macro holds 16 child
pointers of 8 bits (``child[i] = data[8i+7:8i]``, 0 = none) and the policy macro holds 16
entries of 4 bits (``entry[i] = data[4i+3:4i] = {valid, policy[2:0]}``) for the prefixes
whose last nibble is ``i`` at this node's depth.

- IPv4 starts at root node 0 and walks ``key[31:0]`` in 8 levels. IPv6 starts at root
  node 1 and walks the /64 in ``key[63:0]`` in 16 levels. Nibbles are taken from the most
  significant end.
- The longest valid entry on the path wins. A walk ends early at a null child. Without any
  valid entry the policy is ``cfg_default_policy``.
- Both macros are read at the node address in the same cycle. The child pointer that the
  key nibble picks from the read data is the address of the next read, in the next cycle,
  so a walk costs one cycle per level, one to start and one to issue the root read. The
  path from the macro output (218 ps clock-to-output) through the 16:1 pick of 8 bits and
  the address selects to the macro's address setup (50 ps) leaves about 590 ps of the
  889 ps period, less 27 ps of uncertainty, for the pick and the selects.

A context's walk runs in the background. After a context is allocated, the walker takes
the lowest-numbered open context whose policy is not yet known, one walk at a time. The
policy is needed only at a window that meets an owned granule, and only such a window
waits, when its own context's policy is not known yet. Its walk then goes first, and a
background walk of another context is stopped, to be started again later. A walk of a
context that is freed and allocated again is stopped as well, because its key has changed.
The window waits in the ownership stage, or in the slot check when it ends inside a whole
granule while all slots of its context are taken. The slot check's request is registered,
so it reaches the walker a cycle later, and a window waiting in the ownership stage goes
ahead of it. The waiting window goes on at most 10 cycles after its own walk starts for
IPv4 and 18 for IPv6 (two more in the slot check, which decides from flops), plus one
cycle when a background walk is stopped and one for every trie write that arrives during
the walk. A window in the slot check can first wait for the walk of a window in the
ownership stage.
Windows behind it in the lane wait too. Most datagrams are long enough for their walk to
end before the first overlap. Short overlapping datagrams can outrun the
walker: two-beat datagrams bring about five windows every 8 cycles at the lane's share, so
the lane runs at about 8 / 18 of its share for IPv6 and 8 / 10 for IPv4. The difference is
taken up by credits, so nothing is lost and the top slows only that lane.

A trie write from the broadcast is written in the cycle after ``trie_valid`` reaches the
lane's port register. It takes both macro ports ahead of a walk, and the walk loses that
cycle. A walk read after the write's cycle sees the new word. A walk takes
``cfg_default_policy`` when it starts. Software writes a node before it links it, so a walk
sees either the old or the new subtree. Since a walk may run at any time while its context
is open, a trie or default-policy change applies for certain only to contexts allocated
after it.

Memories and bank maps
======================

.. list-table::
   :header-rows: 1

   * - macro
     - per lane
     - use
     - address
   * - fakeram_256x128
     - 2
     - trie: child pointers (sel 0) and policy entries (sel 1)
     - node
   * - fakeram_256x64
     - 2
     - ownership bank ``b = window % 2``, four 16-bit records ``{start[7:0], tag[7:0]}``
     - ``context x 32 + window / 2``
   * - fakeram_256x128
     - 4
     - payload, 16 bytes per bank, a 64-byte row across all four
     - ``context x 32 + window / 2``

Every macro is single-port with registered read data and no write mask, behind the
``sram_256x128`` and ``sram_256x64`` wrappers. Granule ``k`` of a window is at bits
``[16k+15:16k]`` of its ownership word.

Row ``r`` holds windows ``2j`` and ``2j + 1`` of one context. Logical 16-byte word ``k``
(0 to 3) of row ``r`` is in physical bank ``{k[1], k[0] ^ r[0]}``, so even windows use
banks 0 and 1, odd windows banks 2 and 3, and the two banks of a pair swap on odd rows.
Since a context's rows start at a multiple of 32, ``r[0]`` is bit 1 of the window number.
Byte ``j`` of a word is at bits ``[8j+7:8j]``.

Load on each bank
-----------------

We count accesses per bank per cycle at the lane's full rate, which is its share of a
fully loaded ingress over exactly four lanes (one 32-byte lane beat every 2 cycles). A bank
can take one access per cycle. Each row is read out once, so the readout adds one access
per bank per row written.

.. list-table::
   :header-rows: 1

   * - stream
     - payload banks 0 / 1 / 2 / 3
     - ownership banks 0 / 1
   * - sequential, one long fragment, readout running
     - 0.50 / 0.50 / 0.50 / 0.50
     - 0.25 / 0.25
   * - 64-byte fragments at 24 + 64k, in order, readout running
     - 0.75 / 0.72 / 0.50 / 0.50
     - 0.72 / 0.25
   * - same, every edge word read-modify-written
     - 0.88 / 0.88 / 0.50 / 0.50
     - 1.00 / 0.25
   * - same, without the pair swap (for comparison)
     - 0.50 / 1.25 / 0.50 / 0.50
     - as above

The 64-byte fragments at offsets 24 + 64k cover three windows each (a partial word 1 of
row k, words 2 and 3 of row k, word 0 and a partial word 1 of row k + 1), so they bring
0.75 windows per cycle at the lane's share. Both partial edges are logical word 1. With
the pair swap they fall in bank 1 on even rows and bank 0 on odd rows, where without it
every edge would fall in bank 1. Each edge word is shared by two fragments and costs
exactly one read, by whichever of them arrives second, so the in-order line is also the
average for any arrival order. The "every edge" line is the burst of fragments that fill
gaps between present neighbours. In that burst ownership bank 0 is fully booked, because
ownership banks do not rotate and both edge windows are even. This is the lane's tightest
case, and the lane bench runs it at full rate (``frag_lane_tb +test=edge_load``).

At the lane's peak of one window per cycle, as when it drains its input buffer after a
stall, a sequential stream loads each payload bank with 0.5 writes per cycle. The readout
takes the other half. It reads a pair's half of a row only in a cycle in which that pair is
free, so window writes are never delayed by it.

Sizes and margins
=================

Input buffer depth
------------------

The lane's link can bring one lane beat per cycle. An entry is counted from the cycle the
dispatcher spends its credit until the cycle in which the dispatcher can spend that credit
again. We size the buffer from the budgets and check the RTL against them.

.. list-table::
   :header-rows: 1

   * - step
     - budget (cycles)
     - RTL, low half (cycles)
   * - credit spent at issue to the lane's input register
     - 5 (the bound from the ingress port, counted whole)
     - 4 (issue, dispatcher register, middle and lane stages of the spine)
   * - input register to the buffer head and out of it
     - 1
     - 1
   * - freed entry to a credit that the dispatcher can spend
     - 4
     - 4 (lane credit flop, spine credit flop, dispatcher's return flop, credit counter)
   * - round trip
     - 10
     - 9

Ten lane beats can be sent in the 10 cycles of the budget, so ``IN_DEPTH`` = 10 lets a lane
that drains at the link's peak receive without a pause while its beats issue from the port
register (see below for beats from the queue). The dispatcher spends both credits
of a full beat when it issues the low half, so the high half's credit is out one cycle
longer (10 cycles in the RTL). Counting the whole 5-cycle bound, which includes the ingress
port register, pays for that cycle. The lane's buffer is nine entries and the head
register, and its port register only passes beats on, so the lane holds at most the 10
beats that its credits allow.

The return flop beside the dispatcher keeps the spine's centre out of the dispatcher's
cycle. The choice of the next queue issue reads flags that say whether the count plus that
flop's credit reaches one, two or three. The flags are registered a cycle ahead from the
count plus both returns in flight, less the credits that the same cycle's issue spends, so
they hold the exact count that the choice sees. A lane whose high half is still to go is
closed to the choice.

A queue-issued beat is chosen a cycle before it issues, so its credits return 10 cycles
after its low half and 11 after its high half, one more than the budget above. A lane fed
only from the queue at the link's peak can therefore pause for one cycle in 11. The
four-lane workload is not affected (0.9922 beats per cycle), and spending the high half's
credit at its own issue would remove the pause.

Dispatch queue and ingress rate
-------------------------------

Only one lane link can be busy when the dispatcher looks for a beat, because it issues at
most one beat per cycle and a beat holds its link for two. A cycle is therefore lost only
when every waiting beat is for the lane issued in the previous cycle (or for a lane out of
credits). Without a queue, one beat in four waits over four lanes in random order, which
gives 0.8 beats per cycle.

The queue holds four beats, and the ingress port register behind it is a fifth candidate
that can issue straight away. The port beat may take the queue slot that the same cycle's
issue frees. The queue entry that issues is chosen one cycle ahead, from the queue, credits
and lane links as they will be, and held in a flop, so that the 640-bit data select starts
from flops. Only the port beat is judged in its own cycle, and it issues only when no queue
entry does. The choice is the same as one made in the cycle itself. ``s_axis_tready``
comes from a flop, and it falls only when the port register will hold a beat that the full
queue cannot take, no queue entry will issue in the next cycle, and the held beat will not
issue then either. We derived the rate from a cycle model of the dispatch rule with an
earlier, more cautious ready, which took only a beat for another lane than the one just
issued, with two credits in hand, as sure to issue: random lanes, one offered beat per cycle, 300,000 cycles, credits and
round trip as in the RTL, and lanes taking a beat from their buffer in every cycle with
probability p. These are derived figures, not measurements.

.. list-table::
   :header-rows: 1

   * - queue entries (plus the port register)
     - 1
     - 2
     - 3
     - 4
     - 5
   * - four lanes, p = 1, beats per cycle
     - 0.875
     - 0.962
     - 0.988
     - 0.996
     - 0.999

Four entries give 0.996 over exactly four lanes, and 0.995 and 0.991 when the lanes stall
at random on one cycle in ten and one in five. Eight lanes at half load give above 0.999.
The 0.99 target therefore holds only when the lane takes a beat from its buffer in nearly
every cycle in which its window pipeline is free, which the next section covers. The top
workload run measures the figure on the RTL.

Lane window rate
----------------

Four lanes at exactly their share leave no margin, so the lane must take windows faster
than one per two cycles for ordinary traffic. The head of the input buffer is popped in
every cycle in which the aligner can take a beat, and the window pipeline stalls only in
these cases:

- each fragment end flushes one extra window from the carry
- a read of an ownership or payload bank cannot share a cycle with the write of the
  window two stages ahead in the same bank, and the later window waits a cycle
- once the final fragment has been seen, the next window of the same context waits up to
  two cycles after each fragment end for the completion check
- once a beat of the final fragment has been taken, a beat past 2 KB, or the ``first``
  beat that would get tag 255, waits at the head of the input buffer until that context's
  windows are past the completion check (the aligner and its skid register, the issue and
  the check's two cycles, and one more cycle because the wait is taken from flops)
- a window that meets a slot, or that ends inside a granule while its context holds a
  slot, spends two cycles on the slot check (the lookup, then the BSD-right owner count),
  and waits while an earlier window of its context will still change a slot that it reads,
  or, when it needs a new slot while all four are taken, until they have settled and, when
  it ends inside a whole granule, until its context's policy is known. A slot settles
  three cycles after its window's decision (its old state, its runs of owners, and their
  packing, each registered).
- a window that needs a walk waits for it (see *Policy lookup*)

The ownership and payload banks alternate between consecutive windows, which allows up to
one window per cycle, and the loads above show that the banks carry the 0.75 windows per
cycle of the tightest stream.

Resets
======

``rst_n`` (``clk``) and ``presetn`` (``pclk``) are asserted asynchronously and released
through a two-flop ``reset_sync`` at the top, and ``rst_n`` again in every lane. Apart
from the flops of these and of the local synchronizers below, every flop has a
synchronous reset or none, because no ASAP7 scan flop has an asynchronous reset.

The dispatch queue, the event counters and the egress arbiter take their synchronous
reset from a ``reset_sync`` of their own, which the synchronized ``rst_n`` clears
asynchronously and which releases two edges after it rises. Their reset trees then stay
within each unit instead of spanning the die from the spine's centre. These units leave
reset two edges later than the rest, which nothing can observe: the ingress port opens at
the same edge, so the first ingress beat reaches the queue in the cycle after it, no
event reaches the counters before then, and no lane can announce a beat that early.

No port may complete a transfer at the first edge of a reset, so the handshakes are gated
after their port flops. ``apb_pready`` is ANDed with the synchronized ``presetn``.
``s_axis_tready`` and ``m_axis_tvalid`` are each ANDed with the output of a ``reset_sync`` of
their own beside the pin, which the synchronized ``rst_n`` clears asynchronously and which
releases two edges after it rises. The gate's path to the pin therefore stays short, and
the ingress port opens one edge after the slice leaves reset. The flops of the five local
synchronizers, like those of the others, are not scanned. Synthesis keeps every
synchronizer flop, since it would otherwise merge the local synchronizers, which share
their input.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it must clear
   * - ``rst_n``
     - 16 ``clk`` cycles
     - two synchronizer flops at the top and two in each lane, the spine and lane
       pipelines (synchronous resets take the first edge), the ``clk`` side of each
       crossing, and the ``pclk`` side's view of the ``clk`` reset
   * - ``presetn``
     - 16 ``pclk`` cycles
     - two synchronizer flops, the APB state and the ``pclk`` side of each crossing

Every synchronous reset needs only one edge with its reset low. The spine's lane tags and
lane valid flops, the egress stage valid flops, the credit return and the ingress accepted
flag have no reset, because each follows a register or lane port that is held at 0 from
the first edge of a reset, and they are clear by the fourth edge. The lengths are
therefore set by the crossings. The synchronized ``rst_n`` stays low for at least 17 ``clk`` cycles (15.1 ns),
longer than a ``pclk`` period plus the synchronizer's setup and hold, so the ``pclk`` side
sees every ``rst_n`` pulse in STATUS[0] and in the APB state machine. A crossing request
caught by a reset on either side ends cleanly. The ``pclk`` side clears its request, or
the ``clk`` side clears its acknowledge and then repeats the request's action, which is safe
because every action (configuration update, trie write, counter snapshot) can be repeated.

Both resets together, or either alone, from any state and in any cycle of a crossing
handshake, leave the design ready for an access in the first cycle after the reset ends.
The sender may offer a beat or start an APB setup phase in that cycle, and it completes
once the synchronizers have released the port: ``s_axis_tready`` rises at the fourth ``clk``
edge after ``rst_n`` rises, or the fifth when the release falls in the synchronizer's setup
window, and the APB state machine answers from the second ``pclk``
edge after ``presetn`` rises. The ``clk`` side acts on crossing requests three cycles after
its own release, when the lanes, which synchronize the reset again, are out of reset too.

``rst_n`` alone resets the datapath, the lanes, the counters and the ``clk`` side of every
crossing. Beats in flight and records in readout are lost. While ``rst_n`` is low no
ingress beat is accepted and no egress beat is offered. The APB configuration registers
and the ``clk`` side's copy of the configuration keep their values, so the datapath resumes
with the configuration in force. The trie macros keep their contents. An APB access that
needs the ``clk`` side while ``rst_n`` is low completes with ``apb_pslverr`` = 1 and
``apb_prdata`` = 0. The ``pclk`` side sees the end of ``rst_n`` two to three cycles late,
so such an access waits up to three ``pclk`` cycles, from the edge that samples its setup
phase, before the error is given. The wait ends as soon as the ``pclk`` side sees the
reset end, and the access then goes on as usual. A CTRL or TIMEOUT
write in that state still updates the register, and the ``pclk`` side sends the value when
the ``clk`` side is out of reset.

``presetn`` alone resets the APB register file and the ``pclk`` side of the crossings. The
datapath keeps its last configuration and keeps running, and the counters keep counting.
While ``presetn`` is low the APB port answers nothing. After it, CTRL and TIMEOUT read
their reset values while the datapath still uses the values written before, so software
writes them again. The ``clk`` side's copy returns to the reset values only when both
resets are low together.

Timing budgets
==============

Top ports
---------

.. list-table::
   :header-rows: 1

   * - ports
     - input delay
     - output delay
   * - ``s_axis_*`` inputs, ``m_axis_tready``
     - 400 ps
     -
   * - ``m_axis_*`` outputs, ``s_axis_tready``
     -
     - 355 ps
   * - ``apb_*``
     - 5 ns
     - 5 ns
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode`` in ``shift``
     - 30% of 10 ns
     - 30% of 10 ns

Every port is driven by BUFx2_ASAP7_75t_R and loaded with 3 fF, and every top port is
registered next to its pin. Port delays count from the mean clock arrival at the block's
registers, so the insertion delay does not reduce them. Minimum delays are 0.

Lane ports
----------

Every lane input is driven straight from a top flop and every lane output goes straight
into one. We give the top's side of each lane port 55% of the period, which leaves the lane
the rest.

.. list-table::
   :header-rows: 1

   * - lane ports
     - budget in ``func``
   * - every input except ``clk`` and ``rst_n``
     - input delay 489 ps (0.55 x 889 ps)
   * - every output
     - output delay 489 ps
   * - ``rst_n``
     - asynchronous assertion, release re-synchronized in the lane
   * - scan ports in ``shift``
     - 30% of 10 ns

The delays count from the mean clock arrival at the lane's registers. Since every lane
port is registered inside the lane, the lane needs only 400 ps less 27 ps of uncertainty
from pin to flop, and from flop to pin. The top's 489 ps cover its flop's
clock-to-output and the wire to the pin. The ingress slots, grants and readout beats meet
spine stages at the lane's column. The credits, the trie broadcast and the configuration
meet registers shared by all lanes, which the top floorplan fences at the centre of the
spine, within about half the die (some 470 um) of every lane. The events and
``out_avail`` meet shared registers that the placer puts where it likes. These long spine
wires are the tightest uses of the 489 ps. The lane's constraints carry these budgets.

The top must also deliver an edge of at most 150 ps at every lane input pin at SS. The
lane's slow timing view is written with that input transition on every input but ``clk``,
so the top's timing on the view sees the lane's input path as flat timing does. The typical
and fast views are written at an ideal input transition, which makes their hold
constraints pessimistic.

Clock insertion and skew
------------------------

.. list-table::
   :header-rows: 1

   * - item
     - budget
   * - corner pin to the farthest lane clock pin
     - 420 ps
   * - lane clock pin to lane registers and macros
     - 150 ps
   * - margin
     - 25 ps
   * - insertion, total
     - 595 ps
   * - skew inside a lane
     - 40 ps
   * - skew between lane clock pins
     - 20 ps
   * - skew between top and lane registers
     - 40 ps
   * - skew, total over both levels
     - 100 ps

Every lane clock pin gets the same latency, and the top's registers are balanced to the
lane registers' arrival, which is the lane pin latency plus the lane's own insertion from
its abstract. SRAM clock pins hang on the register tree.

As built (top back 22, the project's flat check at SS), the shares are not met one by one,
but the total is. The lane's own skew is 44.4 ps, the lanes' earliest registers lie within
37.2 ps of each other, and the skew over both levels is 98.5 ps (93.6 ps at TT, 96.4 ps
at FF). The lane pins differ because the configuration registers launch early and the
far lanes' clocks come later, for the configuration paths that cross the spine (useful
skew, in the run records of top backs 10 to 22). The insertion is 921.3 ps at SS against
the 595 ps budget and stays open.

Floorplan
=========

The first figures came from the plan's cell estimate. Trial synthesis corrects them, and
the lane's first synthesis has done so for the outline and the die.

.. list-table::
   :header-rows: 1

   * - item
     - first figure
     - after the first lane synthesis
   * - lane outline
     - about 195 x 110 um
     - about 225 x 127 um, same aspect ratio; 225 x 132.3 um since the slots for final
       fragments that end inside a granule, and 248.5 x 132.3 um since four slots per
       context
   * - lane pin-edge band (input buffer, context table, carry)
     - about 25 um
     - scaled with the outline, about 29 um (planned)
   * - die
     - about 890 x 305 um
     - about 1,099 x 374.8 um (lane outline and a 108 um spine)
   * - lanes
     - two rows of four, bottom row R0, top row MX, pin edges facing the spine
     -
   * - channels between lanes in a row
     - at most 12 um
     - 10.8 um
   * - lane routing
     - M1 to M6, power pins on M6
     -
   * - top routing
     - M1 to M7 (only M7 over the lanes), power on M7 to M9
     -

Utilization is the standard-cell area divided by the core area left free by the macros
and their halos. The lane starts at 53%.

The lane's eight macros stand in seven columns against its outer edge, the two ownership
macros stacked (each macro is 16.72 um wide, a 256x128 is 84 um tall and a 256x64 is
42 um). They are placed R0 or MY so that their pin edges face a shared logic channel.
From west to east the columns are the trie pair, payload pair {0, 1}, the ownership stack
with the decision logic, and payload pair {2, 3}, so that no payload bank is more than two
columns from the decision that drives its merge (lane runs 06 and 07 moved the stack there
from beside the trie pair). The link logic, context table and aligner lie in the band
along the pin edge.

With 2 um halos on the three inner sides, the seven columns block 7 x 20.72 x 86 =
12,473 um2. The first outline of 195 x 110 um leaves 8,977 um2, which holds 4,758 um2 of
cells at 53%, against about 4,000 um2 estimated for 24,000 cells. The first lane
synthesis (lane run 01) gave 44,502 cells at ``CONTEXTS`` = 8, and 8,333 um2 of cells
once the flops are counted as scan flops, which would fill that outline to 90%. Most of
the flops are in the input buffer (3,802), the readout row buffer (2,342), the carries
(2,219) and the granule maps (2,155). The outline was therefore scaled at the same aspect
ratio to about 225 x 127 um, which starts at 53%. The slots of the granule map (see *Final
fragments that end inside a granule*) raised the cell area, scan flops counted, to
9,247.6 um2, which starts at 56.90% at 126.9 um, so the lane is 132.3 um tall and starts
at 52.98% (51,258 cells at synthesis). Four slots per context in place of two, with the
registers of their three-cycle settle, raised it again, to 10,854 um2 (61,433 cells),
which would start at 62% at 225 um. The lane grew in width this time, to 248.5 um, where
it starts at 52.91%, because growing it in height would have brought the die to about 2.5
times as wide as tall. The lane has 1,139 signal pins on its pin edge, one per 0.2 um, which the vertical layers M3 and M5 hold with room to spare.

The die is four lanes and three channels per row (4 x 248.5 + 3 x 10.8 = 1,026.4 um) plus a
west column of about 65 um (ingress stage, dispatcher, APB register file, clock root) and
the egress merge at the east end, about 1,099 um in all. Its height is two lanes and a
108 um spine, 374.8 um, so the die is about 2.9 times as wide as tall. The top's
first synthesis is about two and a half times its 16,000-cell estimate, mostly flops of
the port registers, the dispatch queue, the spine stages and the output FIFO, and still
fills only a small part of the spine and the west column. The spine
carries the two ingress slots, the egress bus, grants, credits, the trie broadcast,
configuration and events on M2, M4 and M6. Across lane column 1 about 3,000 nets cross
the spine, since the ingress slots run east to the middle stage at the spine's centre and
back west to the lane stages of columns 0 and 1 beside the egress bus. An 81 um spine
(about 4,500 horizontal tracks after the router's reserve) overflowed there in global
routing, so the spine is 108 um tall (top runs 23 and 24). Ingress pins are
on the west edge around the spine, egress pins on the east edge around the spine, and
APB, ``pclk``, ``clk`` and the resets at the southwest corner.

The clock enters at the southwest corner, runs north to the spine and east along it as a
buffered trunk on M6 and M7 with double spacing, and taps down to each lane's clock pin
(middle of the pin edge) and to the top's register groups. The trunk's wires are three
times the minimum width rather than twice, because the ASAP7 rules forbid a width that is
an even multiple of the minimum on M4 to M7 (M6.W.3, M7.W.3).

Power and IR drop
=================

The static IR drop limit of 3% per rail is shared: 1% inside a lane and 2% at the top,
because the drops of the two levels add. The IR analysis counts every macro as active
at its Liberty power. The sign-off configuration sets no macro power of its own, and the
sign-off command adds a configured macro power to the Liberty power rather than replacing
it. The clock pin alone gives about 3.0 mW at 889 ps for either macro, which is at or above
the requirements' 3.0 mW per 256x128 and 1.6 mW per 256x64, so the reported drop is an
overestimate.

Lanes bring their power out on M6 straps. The top carries power on M7 to M9 over the lanes,
joined to the lanes' M6 straps. Supply bumps on a 50 um pitch per rail over M9 are the IR
sources. Cell power comes from the top workload's activity at TT.

Test
====

Both levels have full scan. Chains stay within one clock domain and one level. Each lane
has eight chains, brought to top ports ``scan_in[8i+7:8i]`` and ``scan_out[8i+7:8i]`` for
lane ``i``. The top has seven ``clk`` chains on bits 64 to 70 and one ``pclk`` chain on bit
71. Scan is inserted by the flow, so ``scan_out`` is tied to 0 in the RTL. Clock gates
(``clock_gate``, ICGx1 with ``scan_en`` as test enable) gate the context, carry and
row-buffer registers. SLVT stays at or below 28% of the cells at each level, and cells are
otherwise LVT.

Contexts per lane
=================

``CONTEXTS`` is 8 and 6 to 12 are accepted. The value is set after trial synthesis to
bring the lane nearest to 24,000 cells. The first lane synthesis gave 44,502 cells at 8
and 40,978 at 6, so neither value comes near the estimate. The locked throughput goals
decide instead. On the RTL the top workload gives 0.945 beats per cycle at 6
contexts, 0.980 at 7 and 0.997 at 8, because with fewer contexts long records waiting for
the egress leave no free context for new datagrams. ``CONTEXTS`` is therefore 8, the
smallest value that meets both goals (*Perf run 01*). The memory maps fill each macro at
8 contexts, and at 6 a quarter of each payload and ownership macro is idle. Above 8 the address
``context x 32 + window / 2`` passes 255, so every payload and ownership bank needs a
second macro. The RTL's ``sram_bank`` sends rows past 255 to that macro, so a lane at 9 to
12 contexts has 14 macros (2 trie, 4 ownership, 8 payload), which the IR analysis counts
at 36.4 mW per lane instead of 21.2 mW. The seven macro columns, the floorplan, the clock
and the IR figures above are then derived again before the flow goes on. The top never
overrides the parameter.

Decisions of the second plan review
===================================

- Completion is evaluated only when a fragment's last window has been written (pipeline
  order). Later windows of the same fragment cannot be lost.
- Not a fault. Port delays count from the mean clock arrival at the block's registers, and
  the port registers are balanced with the rest.
- IP version and lookup key are valid on every ingress beat and every lane beat. A beat
  joins a context only if hash, version and key all match.
- A context counts the fragments that it accepted (arrival tag, 8 bits). The 256th
  fragment of a datagram (whose tag would wrap) closes the context with status FRAGLIMIT
  (a status-only record, then discard as for oversize). Tags 0 to 254 are used, and the
  fragment that would get tag 255 is not accepted and closes the context.
- When a ``first`` beat needs a new context and none is free, but at least one context is
  closed and waiting for or in readout, the lane holds that beat at the head of its input
  buffer (no credit returned) until a context frees. It is dropped (``evt_no_context``)
  only when no context is draining.

Verification
============

The Python reference model gives the expected records and counters for every bench. Two
Murphi models check the lane's protocol: one of the messages (fragment arrival, overlaps,
policies, completion, context reuse) and one of the ownership and merge pipeline cycle by
cycle with its bypasses and bank stalls. Neither found a fault in the rules above, and
each fault planted in a copy of them gives a counterexample that is now a lane bench case
(*Reference models* lists them and what each model leaves out).

The lane bench (``frag_lane_tb``) and the top bench (``frag_resolver_tb``) are
self-checking and written from this specification. The top workload spreads flows over
exactly four lanes in random order and reports ``FIGURE ingress_beats_per_cycle``, which
must be at least 0.99. It also gives the activity for power. The top's fragmented run
has four senders on four lanes, each sending datagrams of 2 to 6 fragments of 64 to
256 bytes at consecutive offsets from 0 in random fragment order, and offers the next beat
of a sender picked at random in every cycle. It reports
``FIGURE fragmented_beats_per_cycle`` over 20,000 cycles after 2,000 cycles of settling,
which must also be at least 0.99. The lane bench reports ``FIGURE lane_beats_per_cycle``.
The benches use the project's own macro models, which overwrite on a write, because the
platform's models OR the data into the stored word.
