=============
Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and
the plan, and who worked concrete cases through it. The first review gave findings 1 to
13. A second review of the corrected plan gave cases A to E. The plan was fixed for every
fault, and the fixes are in *Fragment resolver: specification*. Case F was found later by
measuring the RTL, not by a review, and the plan changes that it brought have not been
reviewed separately. A third review, of the plan's resets and credit return after the
top's local reset synchronizers and the extra credit register were added, gave cases G to
J. A fourth review, of the plan's byte-exact handling of final fragments that end
inside a granule, the beat held until the completion check and the APB wait after a
``clk`` reset, was made on the plan as first written for them and gave cases K to O. It
found no fault in the RTL or the model beyond the wording of the plan. A fifth review, of
the speculative ``first`` beat that replaced the held beat, was made on the RTL and the
plan with a directed lane bench of its own and gave cases P to R. A sixth review, of the
slot limit that depends on the context's policy, was made on the plan, the model and the
RTL by reading alone (no simulation) and gave cases S to U. It found no fragment set for
which the design gives other bytes or another completion than the host, apart from the
stated limit. A seventh review, of four slots per context with any number of owners under
BSD and Linux and three under BSD-right, was made on the plan and the reference model,
with the model run on exhaustive and random sets but not on the RTL, and gave cases V to
Y. It found no set where the model's bytes or completion differ from the host's without
a limit.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 29 22

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - Linux host, fragments at bytes 0-23, 8-31 and 16-31. The host has trimmed the
       second to start at 24 and gives bytes 24-31 to the third. Comparing with the second
       fragment's original start keeps its bytes. BSD fails alike.
     - serious
     - Compare with the owner's current start, which reduces to owner tags read at the new
       fragment's first window. Policies are defined as trimming hosts.
     - message model, ``frag_lane_tb +test=policies`` (the review set F1 0-23, F2 8-31, F3 16-31 under each policy)
   * - 2
     - A beat for the lane that took the previous beat waits a cycle, so four lanes in
       random order reach only 0.8 beats per cycle.
     - serious
     - Dispatch queue of four beats that issues the oldest beat whose lane is free, in
       order within a lane.
     - ``frag_resolver_tb +test=workload`` (at least 0.99), ``+test=lane_order``
   * - 3
     - A copy of the final fragment rewrites rows during readout. A context freed by its
       timeout with windows in flight lets them write into its next datagram.
     - serious
     - A closed context takes no windows and is freed only after readout with no window
       in flight. Carry and granule map are cleared on allocation.
     - ``frag_lane_tb +test=dup_final``, ``+test=timeout_reuse``
   * - 4
     - A second datagram with a live datagram's hash and another key opens a second
       context, and its later beats match both.
     - serious
     - One allocated context per hash in a lane. The colliding ``first`` beat is dropped
       and counted.
     - ``frag_lane_tb +test=hash_collision``
   * - 5
     - A 3000-byte datagram in fragments of 1480, 1480 and 40 bytes gives two records, and
       reversed it holds a third context until its timeout.
     - serious
     - An oversize context sends one record and stays in discard until its timeout.
     - ``frag_lane_tb +test=oversize``
   * - 6
     - At 12 contexts the address ``context x 32 + window / 2`` reaches 383, and contexts 8
       to 11 overwrite 0 to 3.
     - serious
     - Above 8 contexts every payload and ownership bank gets a second macro, and the macro
       count, floorplan, clock and IR figures are derived again.
     - trial synthesis record, ``frag_lane_tb +test=contexts``
   * - 7
     - A synchronously reset ``s_axis_tready`` is still 1 at the first edge of a reset, so
       the sender loses a beat. ``m_axis_tvalid`` and ``apb_pready`` alike.
     - serious
     - Gate the three outputs after their port flops with the asynchronously asserted
       reset of their domain.
     - ``frag_resolver_tb +test=resets``
   * - 8
     - A 185 x 100 um lane leaves room for about 3,200 um2 of cells at 53% against about
       4,000 um2 needed, and a 16 um pin-edge band cannot hold the input buffer, keys and
       carry.
     - serious
     - First outline 195 x 110 um with a 25 um band, die about 890 x 305 um, both
       corrected from trial synthesis.
     - lane run 01 (first synthesis) and the trial placement's utilization
   * - 9
     - 64-byte fragments at offsets 24 + 64k put both partial edges in bank 1: 5 accesses
       in 4 cycles with the readout running.
     - serious
     - The two banks of a pair swap on odd rows. The specification gives the load per bank.
     - ``frag_lane_tb +test=edge_load``
   * - 10
     - A /64 walk takes 16 reads, so short IPv6 datagrams arriving every 8 cycles halve
       the lane's rate if every context walks.
     - serious
     - A context walks only at its first window that meets an owned granule. The
       specification states the rate and the stall.
     - ``frag_lane_tb +test=ipv6_short``
   * - 11
     - Adding the stated macro power to the Liberty's own macro power counts a lane's
       macros at about 46 mW instead of 21 mW.
     - serious
     - Each macro is counted at its Liberty power, because the sign-off configuration sets
       no macro power and the sign-off command adds a configured one to the Liberty
       power. That power is at or above 3.0 and 1.6 mW, so the drop is an overestimate.
     - lane power and IR run
   * - 12
     - The platform's macro models OR the write data, so a reused context reads back the
       OR of two datagrams.
     - minor
     - The benches use the project's own overwriting macro models.
     - ``frag_lane_tb +test=reuse``
   * - 13
     - The 355 ps egress budget appears to lose the clock insertion delay.
     - not a fault
     - Port budgets count from the mean clock arrival at the block's registers.
     - top timing sign-off
   * - A
     - Completion decided at the window that fills the last gap loses the later windows of
       the same fragment, which are still in the pipeline.
     - serious
     - Completion is evaluated only after the fragment's last window has been written.
     - ``frag_lane_tb +test=policies``, ``+test=dup_final``
   * - B
     - The lane port budgets and the port registers appear to lose the clock insertion
       delay.
     - not a fault
     - Port delays count from the mean clock arrival, and the port registers are balanced
       with the rest.
     - lane and top timing sign-off
   * - C
     - After a collision the rejected fragment's later beats, which carried only the hash,
       joined the live context.
     - serious
     - Version and key travel on every beat, and a beat joins only when hash, version and
       key all match.
     - ``frag_lane_tb +test=hash_collision``
   * - D
     - The 8-bit arrival tag wraps at the 257th fragment, and two owners share a tag.
     - serious
     - The 256th fragment closes the context with FRAGLIMIT and discard. Tags 0 to 254
       are used.
     - ``frag_lane_tb +test=fraglimit``
   * - E
     - With every context busy, a ``first`` beat is dropped although a context is about to
       be freed by its readout.
     - serious
     - The lane holds the beat at the head of its buffer, without returning its credit,
       while a context drains, and drops it only when none does.
     - ``frag_lane_tb +test=contexts``
   * - F
     - Top workload over four lanes in random order, CONTEXTS = 8: 0.962 beats per cycle
       against 0.99. The readout moved one row in three cycles and only when both bank
       pairs were free, so held first beats stopped the lanes. Every window waited for any
       context's completion check, and the first overlapping window of a context stopped
       the lane for a walk of up to 33 cycles.
     - serious
     - Each bank pair reads its half of a row on its own and records that fit the row
       buffer go first. The completion check holds only its own context's windows. Every
       open context is walked in the background at one level per cycle, and a waiting
       window's walk goes first, which replaces the fix of finding 10. The dispatch queue
       stays at four beats.
     - ``frag_resolver_tb +test=workload`` (0.992), ``frag_lane_tb +test=workload``
       (0.823), ``+test=ipv6_short``, perf run 01
   * - G
     - A credit returned in the cycle of a two-credit issue to the same lane, with the
       next choice reading flags of the count plus the return only, over-issues by one and
       overflows the lane's input buffer.
     - serious for the plan, none in the RTL
     - The dispatcher registers its flags from the count plus both returns in flight minus
       the credits that the cycle's own issue spends, and a lane whose high half is still
       to go is closed. The plan now says so.
     - assertions on the count and the flags in ``dispatcher``, every top bench run
   * - H
     - With the extra credit register, a queue-issued beat's credit comes back 10 cycles
       after its low half and 11 after its high half, past the 10-entry input buffer, so a
       lane fed from the queue at its peak pauses once in 11 cycles.
     - minor
     - Not yet fixed in the RTL. The four-lane workload still measures 0.9922 beats per
       cycle, and the plan now states the pause. Spending the high half's credit at its
       own issue would remove it.
     - ``frag_resolver_tb +test=workload``
   * - I
     - The port's reset synchronizer opens ``s_axis_tready`` one edge after the slice's
       ready flop rises, and the slice took a beat on its ungated ready in that cycle, so
       a beat offered from the first cycle after ``rst_n`` was taken twice.
     - serious
     - The slice takes a beat only on the gated ready that the pin shows.
     - ``frag_resolver_tb +test=ingress_release``, which fails on the fault of commit
       e5c4770 because COUNTER 0 then reads one beat more than the handshakes seen at the
       pin after every release.
   * - J
     - Edge counts after an asynchronous release can be one later than the plan states
       (``s_axis_tready`` opens at the fourth or fifth edge), and the shortest released
       reset is 17 cycles, not 18.
     - minor
     - Corrected in the specification (Resets) and the interface (Reset at the ports). The
       reset lengths still exceed a ``pclk`` period plus the synchronizer's setup and hold.
     - none
   * - K
     - Linux, fragments (tags in order) 32-39 final, 8-18 final, 16-31, 8-17 final, 24-31
       final, 0-7: the fourth takes bytes 16-17 from the second, which keeps byte 18 while
       the third keeps 19-23, so granule 2 has three owners, and no limit as the plan
       wrote them applied (the window ends before the second owner's bytes). The slot can
       name one of them, and the fifth fragment then takes bytes 24-31 that the host gives
       the third. BSD-right fails alike.
     - serious for the plan, none in the RTL
     - The RTL and the model close the context (FRAGLIMIT) at a window that ends before
       byte ``p``, and not at byte ``q``, of a slot with ``q < p`` (under BSD-right from a
       start at or after the second owner's), which the plan now states.
     - model self-test (both cases, second limit condition)
   * - L
     - A final fragment taken right behind a fragment whose last window is still in
       flight: if the length were recorded when the context table takes the final
       fragment, that window's completion check would close the datagram before the final
       fragment's bytes are written.
     - minor
     - The length and the final-seen flag are set at the final fragment's last window
       issue, after the windows ahead of it, which the plan now states.
     - ``frag_lane_tb +test=workload`` and every run with in-order datagrams
   * - M
     - A lane beat past 2 KB waits while windows are in flight; if the carry of its own
       fragment counted as a window, the beat that would flush it could never leave.
       The plan also said that a datagram whose final fragment comes last never waits.
     - minor
     - Only windows that the aligner has formed, and those before or in the completion
       check, hold the beat; the carry does not. The plan now says that such a beat in
       the final fragment waits for the windows before it.
     - ``frag_lane_tb +test=oversize``
   * - N
     - Wording and figures: presence still read as the map bit alone (a slot's granule is
       present too, so its word is read and merged), which final fragment sets the
       length, the claim that one final fragment never makes a second owner (Linux: 0-15,
       then 0-10 final, leaves bytes 11-15 to the first), the stall in the window-rate
       list, and the floorplan figures.
     - minor
     - Corrected in the plan. A granule with a slot is present in the RTL and the model.
     - none
   * - O
     - An access waiting for the ``clk`` side when a short ``rst_n`` pulse comes ends with
       ``apb_pslverr`` = 1 although the ``clk`` side repeats and carries out its action
       after the release; the wait after the reset did not say when it ends.
     - minor
     - The interface states the outcome as free, and the plan says that the wait ends as
       soon as the ``pclk`` side sees the reset end.
     - ``frag_resolver_tb +test=resets``
   * - P
     - ``cfg_timeout`` 1: a final fragment at bytes 32-63, then a fragment at 32-95 in two
       beats on the next cycles. The second fragment is taken speculatively, and when the
       timeout closes the context before its first window issues, the granule map dropped
       both beats as late (``evt_fragment`` 1, ``evt_late`` 2) where beats taken in order
       count ``evt_fragment`` 2 and no late beat.
     - serious
     - The context table tells the granule map which contexts its timeout closed, and a
       speculative fragment of such a context counts its fragment at its first window and
       no late beat.
     - ``frag_lane_tb +test=timeout_reuse`` (every phase of the timeout tick)
   * - Q
     - ``cfg_timeout`` 1: a final fragment at bytes 32-63, then a fragment at 2016-2055 in
       two beats. The beat past 2 KB waits for the windows ahead, the timeout closes the
       context meanwhile, and a TIMEOUT record and one ``evt_late`` came out where an
       OVERSIZE record is due.
     - serious
     - A beat that waits to close its context masks that context from the timeout pick, so
       it is taken first, as for a beat and a timeout in one cycle.
     - ``frag_lane_tb +test=timeout_reuse`` (every phase of the timeout tick)
   * - R
     - The documents still named the ``first`` beat among the beats that wait, said that
       the COMPLETE record follows a slot limit, and left out the outcome of a timeout
       during the wait of a ``first`` beat that finds no context. The message model takes
       beats in order.
     - minor
     - Corrected in the plan, the interface and the models note (the timeout may give that
       beat a context).
     - none
   * - S
     - The interface implied that under first and last the slot limit is met only where
       the host fails too. Under first, [8,12)F [16,20)F [24,28)F [0,8) [8,16) [16,24)
       meets it at the third fragment, and the host completes 28 bytes.
     - minor
     - The interface says that under every policy a host may complete a datagram that
       meets the limit.
     - ``frag_lane_tb +test=policies``, ``frag_resolver_tb +test=partial_granules``
   * - T
     - IPv6 context A's window waits in the ownership stage for A's walk, and context C's
       final window ends inside a whole granule with both slots taken before C's walk has
       ended. A's walk goes first, so C's window goes on some 37 cycles after its request,
       where the plan gave 19 as a bound.
     - minor
     - The plan counts the bound from the start of the window's own walk and says that a
       window in the slot check can wait for another walk first.
     - none
   * - U
     - A window that issues before its context's policy is known settles a new slot with
       the previous datagram's policy flag (``policy`` is not cleared at allocation). Only
       absent granules can be reached then, for which both branches give the same owners,
       and a window that hits a slot or ends inside a whole granule waits for the policy.
     - none
     - No change. The flag is read only where the policy is known or does not matter.
     - none
   * - V
     - BSD-right: [8,16) [8,14)F [8,12)F [8,10)F [0,8). Granule 1 ends up with four owners,
       all starting at granule 1, so the context closed with FRAGLIMIT, while the host
       completes 10 bytes.
     - minor
     - No BSD-right decision reads a tag, so owners with one start count as one, in the
       model and in the RTL's slot check and settle. The fourth-owner condition is then
       met in none of 20,000 sets of five to eight final fragments, against 54 before.
     - model policy check, lane bench ``+test=policies`` (partial sets)
   * - W
     - The model's self-test still expected the two-slot limits (for example FRAGLIMIT
       for [8,12)F [16,20)F [24,28)F [0,8) under first, where the host and the model now
       time out), and no self-test or bench case met the new conditions.
     - minor
     - The self-test and the benches' directed cases were rewritten for four slots, with
       cases for a fifth slot and a fourth BSD-right owner.
     - ``python3 -m model.selftest``, ``frag_lane_tb +test=policies``
   * - X
     - The plan said that a BSD-right window takes a run of bytes that ends at ``p``. With
       [8,15)F then [8,11)F the window takes bytes 0 to 2 of granule 1.
     - minor
     - Corrected: the window takes from the first byte whose owner started at or before
       it up to its own end.
     - none
   * - Y
     - The floorplan figures (225 x 132.3 um, 51,258 cells) and the README's limit example
       and shares were those of two slots. The models note left out the sets of five to
       eight.
     - minor
     - The plan's floorplan section now gives the synthesis of four slots and the 248.5 um
       lane, and the README and the models note were brought up to date.
     - the floorplan's utilization check
