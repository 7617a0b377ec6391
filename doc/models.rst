================
Reference models
================

The reference models define what the lane and the top must produce before the RTL is
compared with them. The Python model gives the expected records and counters for the
benches. Two Murphi models check the protocol of a lane: one at the level of messages
(fragment arrival, policies, completion, context reuse) and one of the ownership and merge
pipeline cycle by cycle. All three live in ``model/``.

Python reference model
======================

``model/frag_model.py`` is a transaction-level model in plain Python 3.11. The benches'
case generators import it.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - call
     - effect
   * - ``LaneModel(contexts, default_policy)``
     - one lane with its contexts, trie and event counts
   * - ``lane.trie_write(sel, addr, data128)``
     - writes a child-pointer (``sel`` 0) or policy (``sel`` 1) node word
   * - ``lane.beat(data, offset, hash, first, end, last_frag, v6, key)``
     - one lane beat of 1 to 32 bytes at an 8-byte aligned offset, in arrival order
   * - ``lane.fragment(data, offset, hash, last_frag, v6, key)``
     - a whole fragment as lane beats of up to 32 bytes
   * - ``lane.drain()``
     - every record has been read out, so closed contexts are free
   * - ``lane.expire_open()``
     - every allocated context reaches its timeout now
   * - ``lane.records``, ``lane.events``, ``lane.open_contexts()``
     - records in completion order, event counts, contexts that only a timeout frees
   * - ``TopModel(default_policy, timeout)``
     - eight lanes, lane = ``hash[2:0]``, ingress beats split into lane beats
   * - ``top.ingress(tdata, tkeep_count, tlast, hash, offset, first, last_frag, v6, key)``
     - one ingress beat
   * - ``top.records``, ``top.counters``
     - ``(lane, Record)`` pairs, and the 12 counters in register order
   * - ``egress_beats(lane, record)``
     - the egress beats of a record (``tdata``, ``tkeep`` count, ``tlast``, ``tid``,
       ``tuser``)
   * - ``host_reassemble(policy, fragments)``
     - what a host delivers for ``[(offset, data[, last_frag])]`` in arrival order

A ``Record`` holds ``hash``, ``status``, ``length``, ``data``, ``key``, ``v6`` and, for
information, ``context``. Status-only records have length 0 and no data.

The lane model applies the per-granule rule of the specification with the anchor tags
read before the new fragment writes anything. ``host_reassemble`` is written separately as
the hosts do it: 4.4BSD ``ip_reass`` for BSD (the earlier fragment keeps equal starts), the
Linux ``ip_frag_queue`` from before overlap rejection (the later fragment wins equal
starts), byte-wise for first and last, and for BSD-right a host that lets the new
fragment take from every piece that currently starts at or before it. Like the lane, the
host delivers at the first fragment after which the datagram is whole.

The model behaves as the specification's context rules in these points, which the benches
rely on:

- A context is closed (``CLOSED``) from its COMPLETE or TIMEOUT record until ``drain()``,
  ``expire_open()`` or a ``first`` beat that needs a context when none is free. The last
  case frees the oldest closed context, because the lane holds the beat until the readout
  frees one. A bench that expects a duplicate final fragment to be dropped as late must
  send it before the readout ends.
- A ``first`` beat that matches a closed or discarding context with the same key is late,
  and with another key or version a collision. Every later beat that matches no open
  context is late.
- An oversize beat and a fragment-limit ``first`` beat are counted as ``oversize`` and
  ``frag_limit`` only, not as late. The oversize beat's fragment still counts as a
  fragment, the fragment-limit one does not.
- The datagram length is set by every final fragment's last beat (the latest wins).
- New contexts take the lowest free number. The model lists a lane's records in completion
  order, and the timeouts of one ``expire_open()`` in context order. The specification
  leaves the readout order free, so benches compare a lane's records as a set.
- Unwritten trie nodes read 0, so the benches must write nodes 0 and 1 before traffic.

``model/check_policies.py`` compares the lane model with ``host_reassemble`` over random
fragment sets (datagrams of 2 to 8 granules, 2 to 6 fragments, every policy) and over six
fixed cases, the first of which is the design review's three overlapping fragments. It
also draws sets of two to four final fragments that end at different bytes, mostly inside
granules, in any order, and as many sets of five to eight, and compares byte for byte
wherever the lane model meets no slot limit (see the specification, *Final fragments that
end inside a granule*). Over 20,000 sets of each kind per policy no record differs. For each policy it prints how many sets meet the
limit, by condition, and in how many of those the host completes the datagram. The
specification gives these figures. The lane model looks the policy up before the limit
check of a window that meets a present byte, because the limit depends on it.
``model/selftest.py`` checks the context rules on short scenarios, the final-fragment
cases with their expected bytes, each slot limit condition under the policies that meet
it (and the host's record under the others), and plants a swapped BSD and Linux table,
which the comparison must see. With
``--plant`` the swap stays in for the whole run and the self-test fails.

.. list-table:: Policy comparison, 20,000 random fragment sets (``make model-python``)
   :header-rows: 1

   * - policy
     - sets that differ
   * - first, last, BSD, Linux
     - 0
   * - BSD-right, against a host that uses current starts
     - 589 (2.9%)
   * - BSD-right, against a host that uses original starts
     - 0

BSD-right differs from a trimming host only where the owner has been trimmed at its
front or split, so that its current start is later than its original one. Two of the
fixed cases show it (byte ranges, the last fragment final, owner fragment per granule):

.. list-table::
   :header-rows: 1

   * - fragments
     - host with current starts
     - per-granule rule
   * - 0-31, 8-15, 8-23, 32-39
     - 0 2 0 0 3
     - 0 2 2 0 3
   * - 0-31, 0-15, 8-31, 32-39
     - 1 2 0 0 3
     - 1 2 2 2 3

The specification defines BSD-right with the original start, which the records hold, so
the lane follows the right-hand column. A host that trims would need the owner's current
start, which one record per granule cannot give.

Message model
=============

``model/murphi/messages.m`` models one lane with 2 contexts, a datagram of 4 granules in
windows of 2, an input buffer of one beat and up to two windows in flight between the
context table and the ownership unit. Flow hash 0 sends any fragment, hashes 1 and 2 send
one-window datagrams with key 0 or 1, so three hashes compete for two contexts and a new
key collides with a live context. Timeouts fall at any time. The context table, the
ownership unit, the readout and the release each act on one message at a time. Fields of
free contexts, of closed contexts and of empty queue entries are undefined.

It checks:

- after each fragment, that owners, presence and payload equal a trimming host's over the
  accepted fragments (BSD-right against its original-start definition)
- that the COMPLETE record equals the host's datagram, and one record per allocation
- that no window reaches a context that is free or was reallocated (a checker-only
  generation bit per context)
- that a lane holds at most one live context per hash, and counts its windows in flight
- that the lane can always drain (liveness: from every state, a state with no beat
  waiting, no window in flight and every context free is reachable)
- that no message arrives in a state that does not expect it (a first beat inside a
  fragment, a beat of no fragment for an open context, a window for a free context)

To stay within the time, two cuts are made. With the short datagrams, hash 0 sends only
the first window, the second window, a fragment from the second window past the limit or
one starting past the limit, and the fragment limit is two. Without them, at most one
window is in flight. The model does not cover the aligner and its carry (beats are whole
windows), lengths set by more than one final fragment, trie walks and their stalls (the
policy is fixed per run), and the real timeout counter. It takes beats strictly in order,
so the lane's speculative ``first`` beats and the beats that wait for the completion check
are outside it, and the lane bench checks their events.

Decisions we took in writing it, which the specification states:

- Windows of a context that is no longer open write nothing.
- A context is freed only when its record has been read out and no window of it is in
  flight.
- A ``first`` beat that needs a context waits at the head of the input buffer while a
  context is closed with a COMPLETE or TIMEOUT record. A discarding context does not
  count, and the beat is then dropped.
- A discarding context sends no record at its timeout.
- Completion is decided at a fragment's last window, after it has been written.

Pipeline model
==============

``model/murphi/pipeline.m`` models the ownership and merge pipeline cycle by cycle, with
the granule map, both ownership banks with registered read data that is undefined after a
write cycle, one payload word per window in the same bank, and the issue, decision and
write stages. It has two runs. One context has three windows of 2 granules (windows 0 and
2 share ownership bank 0 at rows 0 and 1) and up to 3 fragments, under every policy. Two
contexts of two windows each (one row per context in each bank) interleave their windows,
the first with up to 2 fragments and the second with one, under Linux, whose decision
uses the anchor of the previous word. The banks start with words of an earlier datagram,
whose tag no fragment of the model writes, so a stale read shows as a wrong tag.

The granule map is set when a window is issued. A window reads its ownership word (and,
as first window starting on a word boundary, the previous word in the other bank) and its
payload word only when one of its granules is present. The decision takes the word being
decided in the cycle before from a bypass when bank and row match. A read waits a cycle
when the window two stages ahead writes its bank. Each cycle the aligner may offer a
window or not, and the issued window may wait for an outside reason (trie walk,
completion check). Both are free choices.

The run with one context goes with and without the second bypass of the RTL, which keeps
the last word written to each bank and uses it when the row matches and no decision in
that bank is pending. The run with two contexts has the plan's bypass alone and no
outside stalls.

It checks, at every decision, that the records, anchors and payload bytes used equal those
of the same windows applied one at a time in issue order (no stale record), that the
presence seen at issue equals the map, that the payload equals the trimming host's after
each fragment, that the banks hold what was decided once the pipeline is empty, and that
the pipeline always drains.

It leaves out more than two contexts, the other policies with two contexts, and context
reuse (a reused context's stale words are masked by its cleared map), the four payload banks and the row swap (one payload word per window
stands for both), the readout's access to the banks, and the completion check. The
readout is safe because a COMPLETE record starts only with no window in flight.

Results
=======

.. list-table:: ``make model``, two threads
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - messages
     - 3,865,256
     - 15,078,204
     - 96 s
     - no error
   * - pipeline
     - 2,033,485
     - 5,887,100
     - 98 s
     - no error

Each model also has cover statements for the cases that its checks depend on, and a cover
that is never hit fails the run. The message model reaches collisions, late first beats,
the fragment limit, a dropped ``first`` beat beside a discarding context, oversize, windows
dropped at a closed context, a third fragment taking owned granules, completion with a
later window in flight, a timeout with a window in flight and a held ``first`` beat. The
pipeline model reaches both bypasses, the bank-conflict stall, an anchor of the previous
word taken from the bypass or read while another row of its bank is decided, and owned
granules both taken and kept.

Neither model found a fault in the protocol as the specification states it. To see each
check fail, ``make model-plants`` plants these faults in copies of the models:

.. list-table::
   :header-rows: 1

   * - planted fault
     - model
     - reported
   * - release with windows in flight
     - messages
     - window for a free context
   * - BSD anchor taken at ``s - 1``
     - messages
     - owner differs from the host
   * - discarding context never times out
     - messages
     - liveness "lane can drain" violated
   * - no bypass of the record decided the cycle before
     - pipeline
     - decision on a stale ownership record
   * - no bypass of the payload word
     - pipeline
     - merge on a stale payload word
   * - bypass without the row compare
     - pipeline
     - anchor read from a word of another row (an undefined record)
   * - no stall on a bank written two stages ahead
     - pipeline
     - read data used from a write cycle (undefined)
   * - one anchor register shared by all contexts
     - pipeline
     - anchor of another context's fragment used (undefined)

Each counterexample is a lane bench case:

- Reuse after timeout with windows in flight: a timeout closes a context while beats of a
  fragment are still arriving, and a new datagram takes the context at once. The new
  record must be exact and the old beats count as late.
- Equal starts under BSD and Linux: fragments at bytes 0-7 and 0-7, then the rest of the
  datagram. BSD keeps the first fragment's bytes, Linux the second's.
- Oversize with ``cfg_timeout`` = 0: the discarding context is never freed, so once every
  context discards, a new flow's ``first`` beat is dropped as ``no_context``.
- Back-to-back windows on one word: two one-granule fragments at bytes 0-7 whose windows
  issue in consecutive cycles, then a final fragment. First keeps the first fragment's
  bytes, last the second's. A second run leaves exactly one idle cycle between the two
  windows, which is the bank-conflict case.
- Anchors of two contexts: under Linux, a fragment of one datagram over two windows whose
  windows interleave with a one-window fragment of another datagram in the same lane, each
  overlapping an earlier fragment of its own datagram.
- Anchor from the other bank after a window of that bank at another row, under Linux:
  fragments at bytes 0-47, 64-95 (final) and 32-47 with the last two windows back to back,
  then 48-63. Bytes 32-47 must be the first fragment's.
