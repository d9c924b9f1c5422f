Shared clock trunk
==================

The relay trial of the ninth pass brought the skew across the engine pins
under the clock check's 109.6 ps at global route, but it took the relays'
common path away from the top's own registers. Its hold repair needed
11,599 buffers and setup fell to -185.8 ps. Commit 6d72d02 keeps the
relays on the engines' feed and hangs the register tree on the feed as
well, so that all three share the feed's first buffers.

Cause
-----

The tree builder runs its own repeated wire from the clk port on the west
edge to the root of the register tree, beside the feed's wire to the
engines. In the sixth pass's clean clone both wires cross about 380 um of
the die side by side (the tree's ``wire8984`` to ``wire8982`` at x = 96,
183 and 294 um, the feed's ``feed_clkbuf_2`` to ``feed_clkbuf_4`` at
x = 90, 205 and 320 um). Timing applies OCV to each of them in full
wherever a path runs between the register tree and a relay or an engine.

Fix
---

After the tree is built and the feed is laid, the tree stage follows the
tree builder's wire from the port to its first split, removes those
buffers, and drives the tree's roots from a BUFx16f tap (``feed_tap``)
on the feed's last single-load net west of the roots. The match of the
registers to the engines' latency then pads below the tap, or the feed
below its split, and the ECO stage finds the same two points again. The
ECO stage's clock delays for late registers leave the relays alone, so
that they keep the engines' latency.

Run
---

Scratch run of the tree stage, its repair and global route at 4 threads,
on the sixth pass's placed top with the engine views of commit d805997.
Its working copy differed from commit 6d72d02 in two ways: the tree
repair allowed hold buffers up to 30% of the cells instead of 20% (the
repair used 4,925, under either cap), and the relays' buffers were
placed by a procedure of their own, which the commit then merged with
the copied leaf buffer's. The tenth pass, on the commit's own files,
read the same figures at every stage to global route.
The register tree was tapped from ``feed_clkbuf_4_net`` at (375.7,
115.4) um, and three buffers of the tree builder's wire came out. The
registers' natural latency was 674.4 ps at SS against 617.6 ps in the
relay trial, and the match added 4 delay buffers (100.1 ps) against 7
(178.6 ps).

Skew figures are predicted from measured arrivals at global route, with
the engines' port registers at the flat offsets that the ninth pass's
record gives (336.8 ps late and 294.3 ps early at SS after the engine's
clock pin) and the common-path credit read at each relay. They are not
read by the clock check, which needs a routed and signed-off layout.

================================ ================== ================== ==================
Reading (global route)           Sixth pass's clone Relay trial        Commit 6d72d02
================================ ================== ================== ==================
skew into the engines, SS        194.4 to 285.3 ps  55.8 to 103.3 ps   53.4 to 110.8 ps
skew out of the engines, SS      -                  48.2 to 94.9 ps    47.1 to 91.5 ps
skew into the engines, FF        118.8 to 188.5 ps  32.2 to 65.9 ps    30.3 to 72.9 ps
skew out of the engines, FF      -                  -                  45.3 to 82.8 ps
top registers' spread, SS        296.2 ps           145.9 ps           147.0 ps
hold buffers in the tree repair  8,130              11,599             4,925
setup WNS / TNS                  -61.4 / -6,329 ps  -185.8 / -20,103   -91.5 / -6,415 ps
hold WNS                         -68.1 ps           -29.9 ps           -12.9 ps
cells                            -                  54,015             51,610
overflow                         0                  0                  0
================================ ================== ================== ==================

At SS, 14 of the 1,249 relay paths are predicted over 109.6 ps, by at
most 1.2 ps, all into u_engine3, whose clock pin arrives earliest (434.6
ps, against 438.4 to 457.2 ps for the others). The relay match stops
within half a delay step (about 13 ps) of its target, which leaves that
much spread between the engines' relay groups.

The worst setup paths at global route run from
``g_link[0].u_link_rx.rst_n`` to ``u_collector.g_hold[3]``'s gate enable
and ``collector_last[3]`` (-91.5 ps), launched at 871.9 ps and captured
at 687.1 ps. Eight of the 20 worst endpoints are in the collector's
ranked list, as in the sixth pass's clone. The TNS was not split by
cause.

A variant with the top's clock-gate branches levelled as the engine's are
(three rounds of ``balance_branches``, 45 branches brought from 587.7 to
648.6 ps up to 634.4 to 688.6 ps at the tree stage) read -60.8 ps of setup
but -10,963 ps of TNS at global route, with 9,436 hold buffers and
-16.6 ps of hold. It was not taken, since its TNS and its hold buffers
were both about twice those of the commit.

Not checked
-----------

No routed layout of this tree has been signed off. The tenth pass lays
it out in full; its record gives the routed figures so far, and shows
the engine's tree and ECO stages giving the same databases on these
scripts.
