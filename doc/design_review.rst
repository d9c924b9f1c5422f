Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it. They worked concrete cases through it and reported only the faults that
they could show with a failing case. R1 to R12 are their findings. R13 to R18
were found later in the rules for links, drain, collection and ranking, and
their fixes are part of :doc:`interface`.

A run named under "Covered by" is a run of the top testbench (top) or of the
engine testbench (engine) with that plusarg, or the named flow run. A finding
is "Done" once the code of that run has been read to confirm that it builds
the failing case and checks its outcome, and the run passes. Status stays
"Planned" until then. The bench runs passed at commit 85b0292, and "make
model" passed at commit b6d27cd.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 31 18 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - Two tracks of one event on links 2 and 0 were stored in opposite orders
       after a light and after a heavy earlier event, because the round-robin
       served whichever FIFO was waiting. The first track seeds the vertex, so
       the two runs fitted different vertices.
     - Major
     - Each link owns 64 entries of each event buffer, and the router reads
       in the order (track index on its link, link number).
     - top ``+test=order``
     - Done
   * - R2
     - Tracks at 88, 90.5 and 91.5 degrees all fell in the duplication band.
       Engines 0 and 1 built the same vertex and both sent it, which pushed
       the 16th distinct vertex out of the output.
     - Major
     - Every copy carries a primary flag and a shared flag. Copies of one
       vertex are removed in the collector by the identity of their first
       shared track (R13), which replaced draining primary slots only.
     - top ``+test=edges``
     - Done
   * - R3
     - Engine 3 dropped ``trk_ready`` 4 cycles after ``trk_last``, and the
       router saw it 2 cycles later. By then up to 6 tracks of the next event
       were on the relays with no free context, and they were lost.
     - Major
     - Context ownership passes by credits (``trk_credit``,
       ``cand_credit``). No ready signal crosses a relay register.
     - top ``+test=workload`` (back-to-back events, every drop counter read
       as 0), engine ``+test=credits``, ``make model`` (context handoff)
     - Done
   * - R4
     - Swept slot 9 and replayed slot 3 both gave chi-square 2.25. The replay
       reached the running minimum last, so a strict compare kept slot 9
       against the lower-index rule.
     - Major
     - Every select compare uses the key (chi-square, slot index), and
       (chi-square, V, slot index) after the tie-break ECO.
     - top ``+test=select``, engine ``+test=replay_tie``
     - Done
   * - R5
     - With ``MIN_TRACKS`` = 1 and 16 unrelated tracks per quadrant, 64
       candidates met a list half of 32. The collector stopped, no context
       was freed and every ``tready`` stayed low.
     - Major
     - ``MIN_TRACKS`` saturates at 2, so an engine has at most 8 candidates
       per event and the block at most 32. The collector keeps the best 16.
     - top ``+test=apb`` (``MIN_TRACKS`` written 0 and 1 reads 2), top
       ``+test=select`` (``MIN_TRACKS`` written 1, then 16 unrelated tracks
       per quadrant twice), engine ``+test=drain``
     - Done
   * - R6
     - ``rst_n`` in mid-event erased link 0's trailer of event 7. Links were
       merged by arrival, so link 0's event 8 was paired with link 1's event 7
       from then on.
     - Critical
     - Links are aligned by event number. An ahead link gives an empty,
       flagged part, a behind link discards, and both are counted. After
       ``rst_n`` every link discards up to its first trailer.
     - top ``+test=align`` (link 0 loses the trailer of 0xFFFB), top
       ``+test=reset_core`` (``rst_n`` twice inside events with links loaded
       6:3:2:1, then swept over 24 points after the last trailer)
     - Done
   * - R7
     - The last track of event n updated slot 5. The first track of event
       n + 1, in the other context, was replayed against that state and
       joined it.
     - Major
     - The bypass register carries its context, and the first track of an
       event has no replay.
     - top ``+test=select`` (0x0402 and 0x0403), engine ``+test=context``
       (events 0 and 1, and events 1 to 3 in one context)
     - Done
   * - R8
     - Behind a two-flop synchronizer, ``tready`` and ``vtx_tvalid`` were
       still high in the cycle in which the FIFOs reset, so a beat was
       accepted and then erased.
     - Major
     - Each handshake output is gated at the port by its domain's
       synchronized reset. A packet in flight is cut without ``tlast``, as
       :doc:`interface` states.
     - The port checks of every top and engine run, which hold
       ``trk*_tready``, ``vtx_tvalid``, ``apb_pready``, ``trk_credit``,
       ``cand_valid``, ``cand_last`` and ``cfg_rvalid`` low while their
       logic is in reset. They act in top ``+test=reset_core``,
       ``+test=reset_apb`` and ``+test=reset_both`` and engine
       ``+test=reset``
     - Done
   * - R9
     - With one lane, sweeping 48 slots took 49 cycles per track (784 per
       event) and needed 96 words in stores of 64.
     - Major
     - One lane sweeps its own 24 slots in 25 cycles. At most 16 slots are
       ever valid, so 24 are enough.
     - First synthesis record in ``runs/`` (cells for the chosen ``LANES``),
       top and engine ``+test=workload``
     - Done
   * - R10
     - With 432 beats per link, intake through the single write port took 560
       to 860 cycles per event.
     - Major
     - Tracks that fail the CRC or the cut, or exceed 64 on a link, are
       dropped at line rate without a write slot. The intake limit is 128
       tracks per link per event.
     - top ``+test=full_rate``
     - Done
   * - R11
     - The locked ceiling of twice the estimated cells, with the size check's
       factor of 1.5, passes 81,000 cells per engine, three times the
       estimate.
     - Noted
     - No change to the limits, because synthesis settings alone move the
       count by half. ``LANES`` is set after the first synthesis to come
       nearest 27,000 cells, and the outlines are recomputed.
     - First synthesis record in ``runs/``, cells against the estimate at
       each level
     - Recorded. The top is over its ceiling, an open item
   * - R12
     - Engine port budgets of 500 ps outside and 540 ps inside exceeded the
       1,009.6 ps left after uncertainty, and left out the engine's clock tree
       of about 300 ps in front of each port register.
     - Major
     - 450 ps outside and 450 ps inside, from the engine's mean register
       clock arrival. The top's tree balances the engine's insertion delay.
     - ``make flat-timing`` and ``make clock-report`` (parts of ``make
       own-checks``) across both levels at SS and FF
     - Done. On the fifteenth pass's routed top, flat timing meets setup
       and hold across the engine pins in both modes, and the skew across
       them, less the setup uncertainty, reads at most 87.0 ps at SS and
       71.4 ps at FF against the 109.6 ps that the budgets leave after
       that uncertainty (``runs/fifteenth-pass.rst``)
   * - R13
     - Tracks A, X, Y arrive in that order. A is in quadrant 0 near the edge
       and is copied to quadrant 1, and X and Y are well inside quadrant 1.
       Engine 1's slot is seeded by A's copy and is not primary, and engine
       0's slot holds one track, so neither engine sent the vertex.
     - Major
     - Every slot with ``MIN_TRACKS`` tracks is drained with the identity of
       its first shared track, and the collector keeps only the best of
       candidates with the same identity. Two different vertices that share
       their first shared track lose one of them. This is accepted.
     - top ``+test=edges``
     - Done
   * - R14
     - The event number came only in the trailer, so the tracks of a link one
       event ahead were written into the wrong event's buffer.
     - Critical
     - A header beat carries the event number and is checked before anything
       is stored. An ahead link is held with ``tready`` low.
     - top ``+test=align``
     - Done
   * - R15
     - One bit error in a trailer's event number made a link wait for that
       number, and the link was silent for 4,096 events (1.84 ms).
     - Major
     - The header and trailer carry a CRC-16. A failed header closes the open
       event with the link's part empty and flagged, and a link never aligns
       to an unchecked number.
     - top ``+test=errors``, top ``+test=align``
     - Done
   * - R16
     - After a gap in traffic, the four engines could send candidates four
       times faster than the single-port list can store them.
     - Major
     - Each engine sends candidates at least 8 cycles apart. The collector
       has one holding register per engine and serves writes before list
       reads.
     - top ``+test=backpressure``, engine ``+test=drain``
     - Done
   * - R17
     - The collector had no ranking key, so when an event had more than 16
       candidates, which 16 vertices were sent depended on when the engines
       finished.
     - Major
     - A total rank key (tracks, primary, quadrant, slot index) chooses the
       16 vertices that are sent and gives their output order.
     - top ``+test=workload`` (every event has more than 16 candidates, and
       the 16th and 17th have the same number of tracks)
     - Done
   * - R18
     - After ``rst_n``, a link that had discarded a bad header reached the
       alignment decision one cycle later than after a plain discard phase,
       so the first event could be opened or flagged by that lag rather than
       by the cycle of each header at the port.
     - Major
     - A bad header waiting for the decision takes the beats of its own
       event and then the next header, so every header reaches the decision
       with the same lag (``link_rx``, commit 4a89c40).
     - top ``+test=align,first_event`` (eight cases of the first event)
     - Done

The plan left the scan port budgets in ``shift`` and the drivers of the clock
and reset ports to the designers. Their derivation is in the timing plan of
:doc:`specification`.
