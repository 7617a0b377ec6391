==============================
Fragment resolver: interface
==============================

This is what is seen at the ports and registers of ``frag_resolver`` and ``frag_lane``.
The benches are written from it. Sizes, budgets and the reasons for them are in
*Fragment resolver: specification*.

Top level
=========

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 66

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - datapath clock, 889 ps in ``func``, 10 ns in ``shift``
   * - ``rst_n``
     - in
     - 1
     - ``clk`` domain reset, active low, asserted asynchronously
   * - ``pclk``
     - in
     - 1
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - ``pclk`` domain reset, active low, asserted asynchronously
   * - ``s_axis_tvalid``
     - in
     - 1
     - ingress beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - ingress ready, 0 while ``rst_n`` is low or CTRL.enable is 0
   * - ``s_axis_tdata``
     - in
     - 512
     - byte ``i`` at ``[8i+7:8i]``
   * - ``s_axis_tkeep``
     - in
     - 64
     - contiguous from byte 0, all ones except on ``tlast`` beats
   * - ``s_axis_tlast``
     - in
     - 1
     - last beat of a fragment
   * - ``s_axis_tuser``
     - in
     - 115
     - descriptor, see below
   * - ``m_axis_tvalid``
     - out
     - 1
     - egress beat valid, 0 while ``rst_n`` is low
   * - ``m_axis_tready``
     - in
     - 1
     - egress ready
   * - ``m_axis_tdata``
     - out
     - 512
     - record bytes, byte ``i`` at ``[8i+7:8i]``, bytes outside ``tkeep`` are 0
   * - ``m_axis_tkeep``
     - out
     - 64
     - contiguous from byte 0, 0 on a status-only beat
   * - ``m_axis_tlast``
     - out
     - 1
     - last beat of a record
   * - ``m_axis_tid``
     - out
     - 7
     - ``{lane[2:0], context[3:0]}``
   * - ``m_axis_tuser``
     - out
     - 46
     - ``{length[11:0], status[1:0], hash[31:0]}``
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - byte address, word aligned (bits 1:0 ignored)
   * - ``apb_pwdata``
     - in
     - 32
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - read data, valid with ``apb_pready``
   * - ``apb_pready``
     - out
     - 1
     - transfer done, 0 while ``presetn`` is low
   * - ``apb_pslverr``
     - out
     - 1
     - error, valid with ``apb_pready``
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the clock gates' test enable
   * - ``test_mode``
     - in
     - 1
     - 1 in ``shift`` mode
   * - ``scan_in``
     - in
     - 72
     - ``[8i+7:8i]`` lane ``i`` chains, ``[70:64]`` top ``clk`` chains, ``[71]`` top
       ``pclk`` chain
   * - ``scan_out``
     - out
     - 72
     - as ``scan_in``, tied 0 in the RTL for the top's own chains (the flow inserts scan)

Ingress
-------

A beat is transferred in a cycle with ``s_axis_tvalid`` and ``s_axis_tready`` both 1.
``s_axis_tuser`` is valid on every beat.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 114:51
     - ``key``
     - IPv4: ``{32'b0, destination address}``. IPv6: destination /64.
   * - 50
     - ``v6``
     - 1 for IPv6
   * - 49
     - ``last_frag``
     - 1 on every beat of the final fragment (MF = 0)
   * - 48
     - ``first``
     - first beat of a fragment
   * - 47:32
     - ``offset``
     - byte offset of byte 0 of the beat in the datagram, a multiple of 8
   * - 31:0
     - ``hash``
     - flow hash over source, destination, protocol and identification

The sender must keep these rules, and the design's behaviour is not defined when it
breaks them:

- A fragment is a run of beats of one flow from a ``first`` beat to a ``tlast`` beat, with
  offsets rising by 64. Beats of one flow arrive in order.
- Every fragment except the final one carries a multiple of 8 bytes.
- Every beat carries at least one byte (``s_axis_tkeep`` is never 0).
- ``hash``, ``v6``, ``key`` and ``last_frag`` are equal on every beat of a fragment.

The lane is ``hash[2:0]``. The dispatcher splits a beat of ``n`` bytes (the popcount of
``tkeep``) into a low lane beat (bytes 0 to 31, count ``min(n, 32)``, offset ``o``) and,
when ``n`` > 32, a high lane beat (bytes 32 to 63, count ``n - 32``, offset ``o + 32``) in
the next cycle. ``in_first`` is set on the low beat of a ``first`` ingress beat and
``in_end`` on the last lane beat of a ``tlast`` ingress beat. Hash, key, version and
``last_frag`` are copied to both.

A beat reaches its lane's input register at most 5 cycles after it is transferred when it
does not wait in the dispatch queue, with the same latency for every lane. Sustained over
exactly four lanes in random order, at least 0.99 beats per cycle are accepted
(``FIGURE ingress_beats_per_cycle``), also when every datagram comes in 2 to 6 fragments
in random order (``FIGURE fragmented_beats_per_cycle``).

Egress
------

A beat is transferred in a cycle with ``m_axis_tvalid`` and ``m_axis_tready`` both 1. Once
``m_axis_tvalid`` is 1 the beat stays unchanged until it is transferred.

Every closed datagram gives one record. A COMPLETE record is ``ceil(length / 64)`` data
beats, the last with ``tlast``, with ``tkeep`` all ones except on the last beat, which
holds ``length - 64 x (beats - 1)`` bytes. Any other record is a single status-only beat
with ``tkeep`` = 0, ``tdata`` = 0 and ``tlast`` = 1. Every beat of a record carries the
same ``tid`` and ``tuser``.

.. list-table::
   :header-rows: 1

   * - status
     - name
     - length
     - when
   * - 0
     - COMPLETE
     - 1 to 2048
     - final fragment seen and every byte below its end present
   * - 1
     - OVERSIZE
     - 0
     - a lane beat reached past byte 2047 of the datagram
   * - 2
     - TIMEOUT
     - 0
     - the context stayed open for its timeout
   * - 3
     - FRAGLIMIT
     - 0
     - the datagram's 256th fragment arrived, or a window met the slot limit of final
       fragments that end inside granules (see the row on final fragments that end inside
       granules at different bytes)

Records of different datagrams interleave beat by beat, and the beats of one record keep
their order. The datagram bytes are those that the host of the context's policy keeps.

APB
---

The APB port is an APB3 completer in the ``pclk`` domain with no ``pprot`` or ``pstrb``.
Its inputs are registered at the pins and ``apb_pready`` is a one-cycle pulse from a flop.
An access to a local register has one wait state, or two when its setup phase directly
follows the previous access. Accesses that need the ``clk`` side (counter reads, CTRL and
TIMEOUT writes, and a TRIE_CMD write while the previous broadcast is busy) wait for a
four-phase request and acknowledge through two-flop synchronizers in each direction. In
``func`` mode they complete within 12 ``pclk`` cycles, counted from the edge that samples the
setup phase to the edge that samples ``apb_pready``. ``apb_pslverr``
and ``apb_prdata`` are valid in the cycle of ``apb_pready``.

.. list-table::
   :header-rows: 1
   :widths: 14 16 8 62

   * - address
     - name
     - access
     - fields
   * - 0x000
     - ID
     - RO
     - 0x4652_4731
   * - 0x004
     - CTRL
     - RW
     - [0] enable (reset 1): ingress accepts beats when 1. [6:4] default_policy
       (reset 0). Other bits read 0.
   * - 0x008
     - TIMEOUT
     - RW
     - [15:0] context lifetime in units of 16 ``clk`` cycles, 0 = never (reset 0x1000)
   * - 0x00C
     - STATUS
     - RO
     - [0] ``clk`` domain in reset, [1] trie write busy, [2] configuration update busy
       or waiting to be sent after a ``clk`` reset
   * - 0x010
     - TRIE_ADDR
     - RW
     - [7:0] node, [8] sel (0 child pointers, 1 policy entries), reset 0
   * - 0x014 to 0x020
     - TRIE_DATA0 to TRIE_DATA3
     - RW
     - node word bits [31:0] to [127:96], reset 0
   * - 0x024
     - TRIE_CMD
     - WO
     - write 1 to bit 0: write the node word to TRIE_ADDR in every lane. Reads 0.
   * - 0x040 + 4k
     - COUNTER k (k = 0 to 11)
     - RO
     - 32-bit wrapping counter, snapshot on read, reset 0 by ``rst_n``

.. list-table::
   :header-rows: 1

   * - k
     - counts
   * - 0
     - ingress beats accepted
   * - 1
     - egress beats sent
   * - 2
     - records sent (egress beats with ``tlast``)
   * - 3 to 11
     - the sum over lanes of ``evt_fragment``, ``evt_complete``, ``evt_overlap``,
       ``evt_collision``, ``evt_no_context``, ``evt_late``, ``evt_oversize``,
       ``evt_timeout``, ``evt_frag_limit``

Unused bits of every register read 0. Unused addresses read 0 with ``apb_pslverr`` = 0,
and writes to them, to read-only registers and to unused bits are ignored, all with
``apb_pslverr`` = 0.

- A CTRL or TIMEOUT write completes after the ``clk`` side has taken the value, so every
  ingress beat accepted after its ``apb_pready`` uses it. ``s_axis_tready`` drops for one
  cycle whenever the ``clk`` side takes a CTRL or TIMEOUT write, even of the value that it
  already holds.
- A counter read returns a snapshot taken in one ``clk`` cycle while the access waits.
  Events reach the counters through a two-cycle pipeline, so the snapshot holds every
  event up to two cycles before it was taken.
- A TRIE_CMD write with bit 0 set completes at once and sets STATUS[1] until its handshake has
  returned, which is after every lane has taken the word. A TRIE_CMD write with bit 0 clear does nothing. A TRIE_CMD write while
  STATUS[1] is 1 waits until it clears.
- The broadcast carries the TRIE_ADDR and TRIE_DATA values held when TRIE_CMD was written,
  and these registers may be written again as soon as the TRIE_CMD write completes.

Software writes a trie node before the node that links to it, and clears the link before
reusing a node, so that a walk sees either the old or the new subtree.

Lane
====

Ports
-----

Every lane port is registered inside the lane. Widths for ``CONTEXTS`` up to 16.

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 66

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     -
   * - ``rst_n``
     - in
     - 1
     - the top's synchronized reset, synchronized again in the lane
   * - ``in_valid``
     - in
     - 1
     - one lane beat, sent only against a credit
   * - ``in_data``
     - in
     - 256
     - byte ``i`` at ``[8i+7:8i]``
   * - ``in_count``
     - in
     - 6
     - valid bytes 1 to 32, bytes 0 to count - 1
   * - ``in_offset``
     - in
     - 16
     - datagram byte offset of byte 0, a multiple of 8
   * - ``in_hash``
     - in
     - 32
     - flow hash
   * - ``in_first``
     - in
     - 1
     - first lane beat of a fragment
   * - ``in_end``
     - in
     - 1
     - last lane beat of a fragment
   * - ``in_last_frag``
     - in
     - 1
     - the fragment is the final one
   * - ``in_v6``
     - in
     - 1
     - IPv6
   * - ``in_key``
     - in
     - 64
     - lookup key
   * - ``in_credit``
     - out
     - 1
     - one pulse per freed input-buffer entry
   * - ``out_avail``
     - out
     - 1
     - one pulse per readout beat made ready
   * - ``out_grant``
     - in
     - 1
     - one pulse per beat granted
   * - ``out_valid``
     - out
     - 1
     - readout beat, exactly ``OUT_LATENCY`` = 3 cycles after its ``out_grant``
   * - ``out_data``
     - out
     - 512
     - beat bytes, 0 when ``out_valid`` is 0 and outside ``out_count``
   * - ``out_count``
     - out
     - 7
     - valid bytes 0 to 64 (0 on a status-only beat)
   * - ``out_last``
     - out
     - 1
     - last beat of a record
   * - ``out_user``
     - out
     - 50
     - ``{length[11:0], status[1:0], context[3:0], hash[31:0]}``, 0 when ``out_valid`` is 0
   * - ``trie_valid``
     - in
     - 1
     - write one node word
   * - ``trie_sel``
     - in
     - 1
     - 0 child-pointer macro, 1 policy macro
   * - ``trie_addr``
     - in
     - 8
     - node
   * - ``trie_data``
     - in
     - 128
     - node word
   * - ``cfg_timeout``
     - in
     - 16
     - context lifetime in units of 16 ``clk`` cycles, 0 = never
   * - ``cfg_default_policy``
     - in
     - 3
     - policy when no trie entry matches
   * - ``evt_fragment``
     - out
     - 1
     - a fragment's first beat joined or opened a context
   * - ``evt_complete``
     - out
     - 1
     - a COMPLETE record was started
   * - ``evt_overlap``
     - out
     - 1
     - a window met at least one granule that its fragment covers and that is already
       present (one byte or more). Windows dropped because their context is no longer open
       are not counted.
   * - ``evt_collision``
     - out
     - 1
     - a ``first`` beat met an allocated context with its hash and another key or version
   * - ``evt_no_context``
     - out
     - 1
     - a ``first`` beat was dropped, no context free and none draining
   * - ``evt_late``
     - out
     - 1
     - a lane beat was dropped because it matches no context, or a closed or discarding
       one
   * - ``evt_oversize``
     - out
     - 1
     - a context was closed as oversize (its OVERSIZE record follows)
   * - ``evt_timeout``
     - out
     - 1
     - a context was closed by its timeout (its TIMEOUT record follows)
   * - ``evt_frag_limit``
     - out
     - 1
     - a context was closed at the fragment limit or the slot limit (its FRAGLIMIT record
       follows)
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - eight chains, ``scan_out`` tied 0 in the RTL

Ingress link
------------

- After ``rst_n`` the top holds ``IN_DEPTH`` = 10 credits for the lane. It sends a lane
  beat only while it holds a credit and spends one per beat.
- The lane takes a beat or a trie pulse from the third ``clk`` edge after its ``rst_n``
  rises. One sampled at the first or second edge is lost, so the top sends none then.
- The lane pulses ``in_credit`` once for every input-buffer entry that it frees, at most
  once per cycle, and the pulse reaches the top's counter within 4 cycles of the free.
- Lane beats of one fragment arrive in order and without other beats of the same flow
  between them. Beats of different flows interleave.
- A beat that is held at the head of the buffer (see *Where requests meet*) keeps its
  entry, and no credit is returned for it until it leaves the buffer.

Readout link
------------

- The lane pulses ``out_avail`` once for every beat that it has ready, at most once per
  cycle. The top pulses ``out_grant`` at most once per cycle, and never more often than it
  has seen ``out_avail`` pulses.
- ``out_valid`` is 1 exactly 3 cycles after each ``out_grant`` pulse at the lane's ports,
  with the beats in the order in which they were announced. Beats of a record are
  consecutive on the readout link. A status-only record is one beat with ``out_count`` = 0
  and ``out_last`` = 1.
- A lane reads out its closed contexts one record at a time. Which closed context goes
  next is free. A record of more than four beats may wait without bound while records of
  at most four beats keep closing in its lane. The RTL takes the lowest-numbered context among those whose record has
  at most four beats, and otherwise the lowest-numbered one.
- A lane holds at most four ready beats in its row buffer, so it announces at most four
  beats that have not been granted.

Trie broadcast and configuration
--------------------------------

- ``trie_valid`` is a one-cycle pulse with ``trie_sel``, ``trie_addr`` and ``trie_data``.
  The lane registers it at its port and writes the word into its macro in the next cycle.
  Pulses may come in consecutive cycles.
- ``cfg_timeout`` and ``cfg_default_policy`` are levels, changed only by the top's
  configuration update, and may change in any cycle. A context's policy is fixed by its
  walk. A context takes ``cfg_timeout`` when it is allocated, so a change applies to
  contexts allocated after it.

Events
------

Each ``evt_*`` output is a one-cycle pulse per event, at most one per cycle per output.
The top adds the pulses of all eight lanes in each cycle to its counters. ``evt_late``
counts lane beats, so a dropped fragment of three lane beats gives three pulses (the
first of which may be a collision or no-context pulse instead, as the table below says).

Reset at the ports
==================

.. list-table::
   :header-rows: 1

   * - port
     - while the reset is low
     - after it ends
   * - ``s_axis_tready``
     - 0 from the cycle ``rst_n`` falls (gated after the port flop)
     - 1 from the fourth ``clk`` edge after ``rst_n`` rises, or the fifth when the release
       falls in the synchronizer's setup window, when CTRL.enable is 1. A beat offered from
       the first cycle is taken at the fifth or sixth edge. The port may then drop for one
       cycle when the ``clk`` side takes a CTRL or TIMEOUT value written while ``rst_n`` was
       low.
   * - ``m_axis_tvalid``
     - 0 from the cycle ``rst_n`` falls
     - 0 until a record is ready
   * - ``apb_pready``
     - 0 from the cycle ``presetn`` falls. ``rst_n`` alone does not stop the APB port.
     - an access may start in the first ``pclk`` cycle after ``presetn`` rises, and is
       answered from the second ``pclk`` edge on
   * - lane ``in_credit``, ``out_avail``, ``out_valid``, ``evt_*``
     - 0 from the first ``clk`` edge after ``rst_n`` falls
     - 0, the top restores its 10 credits
   * - counters
     - reset by ``rst_n`` only
     - count from 0

Minimum reset lengths are 16 cycles of the reset's own clock for ``rst_n`` and
``presetn``. Records and beats in flight when ``rst_n`` falls are lost, and the trie
contents are kept. ``presetn`` alone leaves the datapath running with its last
configuration, while CTRL and TIMEOUT read their reset values.

An APB access that needs the ``clk`` side while ``rst_n`` is low completes with
``apb_pslverr`` = 1 and ``apb_prdata`` = 0: a counter read, a TRIE_CMD write (nothing is
written) and a CTRL or TIMEOUT write (the register takes the value, which reaches the
datapath when ``rst_n`` ends). STATUS[0] shows the ``clk`` domain in reset, two to three
``pclk`` cycles late, and an access that was waiting for the ``clk`` side when it went
into reset completes the same way. Its action may still be carried out, since the
``clk`` side repeats a request that its reset caught, and whether it is carried out is
free. Because of the lag, an access waits up to three ``pclk`` cycles on STATUS[0] before
it is answered with the error, so an access set up in the first ``pclk`` cycle after
``rst_n`` rises completes without error.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - trie write during a walk
     - The write takes the macro port and the walk waits one cycle. A walk read in a later
       cycle sees the new word. Which of the walk's levels see the new word is free, so a
       walk sees any mix of old and new node words, and software's write order keeps each
       path whole.
   * - trie write or CTRL.default_policy change while a context is open
     - The context's walk runs at some time while it is open, before or after the change,
       so which policy the context takes is free. Contexts allocated after the change
       reaches the lane take the new trie and default policy.
   * - APB read of a counter while it counts
     - All 32 bits are taken in one ``clk`` cycle between the setup phase and
       ``apb_pready``. Which cycle that is, and so whether events of the cycles around it
       are in the value, is free. No event is lost from the count.
   * - credit and grant in the same cycle
     - The link directions are independent. At the top a credit returning in the cycle
       the dispatcher spends one is added and the spent one taken, and an ``out_avail`` in
       the cycle of a grant to that lane is added and the grant taken. A returning credit
       can be spent from the next cycle on.
   * - duplicate final fragment, context open
     - Treated as any overlapping fragment under the policy, byte by byte where it ends
       inside a granule. The datagram length is set by the end of the last final fragment
       seen. Completion is checked at its end.
   * - final fragments that end inside granules at different bytes
     - The bytes and the completion are those of the host of the policy, unless a window
       meets the slot limit. A context keeps four slots. A slot holds a granule in which a
       final fragment ended and that is not yet whole, or, under BSD, BSD-right and Linux,
       a whole granule whose bytes several fragments own. A window meets the limit when it
       ends inside a granule without a slot while all four slots hold other granules
       (under first and last only when that granule is not whole), or when under BSD-right
       it would leave a fourth owner in a granule. The window writes nothing, starts one
       FRAGLIMIT record (``evt_frag_limit``) and puts the context in discard. The later
       beats of its fragment count as late, also those that the lane had already taken.
       The first condition needs five final fragments that end in different granules, and
       the second three that end in one granule, so a host may complete a datagram that
       meets the limit. Under BSD, BSD-right and Linux a
       window that ends inside a whole granule with one owner counts as needing a slot,
       since it is decided before the granule's record is read.
   * - duplicate final fragment, context closed or in readout
     - Every lane beat is dropped (``evt_late``) and the record is not changed.
   * - duplicate final fragment, context freed
     - It opens a new context as a new datagram, which completes if it starts at 0 or
       times out otherwise.
   * - two datagrams with one flow hash, same version and key
     - They cannot be told apart and are reassembled as one datagram.
   * - two datagrams with one flow hash, another version or key
     - The second ``first`` beat is dropped (``evt_collision``) while the first datagram's
       context is allocated. After that context is freed the second datagram can open one.
   * - hash collision followed by later beats of the rejected fragment
     - The later beats carry the rejected key, match no context, and are dropped with one
       ``evt_late`` each. The live context is not touched.
   * - ``first`` beat with no free context while one drains
     - A context drains when it is closed with a COMPLETE or TIMEOUT record. The beat is
       held at the head of the input buffer, with every beat behind it, until a context is
       freed, and then opens it. No credit is returned for held beats.
   * - ``first`` beat with no free context and none draining
     - The beat waits at the head of the input buffer until the windows of the beats
       before it have been written, so that a datagram that they complete counts as
       draining, and a context that times out meanwhile drains too. If still none drains,
       the beat is dropped (``evt_no_context``) and the later beats of its fragment are
       dropped as late.
   * - fragment reaching past 2 KB
     - The lane beat whose last byte lies past byte 2047 starts one OVERSIZE record
       (``evt_oversize``) and puts the context in discard. It and every later beat of the
       datagram until the context's timeout write nothing, and the later ones count as
       late.
   * - 256th fragment of a datagram
     - Its ``first`` beat is not accepted (no ``evt_fragment``), starts one FRAGLIMIT record
       (``evt_frag_limit``) and puts the context in discard. Its later beats count as late.
   * - completion and timeout in the same cycle
     - Completion wins and one COMPLETE record is sent.
   * - lane beat for a context that completes in the same cycle
     - The beat is dropped as late, as after the completion.
   * - ``first`` beat for an open context that has taken a beat of its final fragment and
       still has windows in flight
     - The beat is taken, and the fragment's events are decided when its windows meet the
       context in order. If the windows ahead of it complete the datagram, every beat of
       the fragment is dropped as late and the COMPLETE record is sent (the FRAGLIMIT
       record, if they meet the slot limit). Otherwise the fragment counts
       ``evt_fragment``, also when the context's timeout falls before its first window.
   * - lane beat past 2 KB, or the ``first`` beat that would get tag 255, for such a context
     - The beat is held at the head of the input buffer, with every beat behind it, until
       those windows are past the completion check, and then meets the context as beats
       taken strictly in order would leave it. The context's timeout waits for it.
   * - lane beat for a context whose timeout falls in the same cycle
     - One TIMEOUT record is sent either way. Whether the beat is taken (and counted in
       ``evt_fragment`` if it is a ``first`` beat) and then writes nothing, or is dropped
       as late, is free.
   * - lane beat past 2 KB, or the 256th ``first`` beat, in the cycle of the context's
       timeout
     - The beat wins, and one OVERSIZE or FRAGLIMIT record is sent instead of the
       TIMEOUT record.
   * - CTRL or TIMEOUT write while beats flow
     - Takes effect in one ``clk`` cycle for every lane. Beats accepted after
       ``apb_pready`` see the new value. For beats in flight the order is free.
