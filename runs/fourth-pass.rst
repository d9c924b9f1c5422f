Fourth pass
===========

The fourth pass takes up the top's hold miss, which the third pass traced
to the ECO stage's reroute, and finishes the clean ``make signoff``'s top.

The third pass's finished top sign-off
--------------------------------------

The third pass's top sign-off (scratch checkout, files of commit 387dc49,
the second pass's engine views) ended after 7,159 s with SIGNOFF FAIL,
25 checks passing. Its IR drop read VDD 0.578% and VSS 0.558% against
the top's 1.0% share (12.85% VSS on the second pass), so the row
keep-out above the engines mended the drop; its worst slew read 0.292 ns
against 0.32 ns. Both pending rows were dropped (commit 0abfc7b). Setup
(-4.0 ps) and hold (-87.7 ps) stayed open; levels failed because that
checkout had not signed off the engine it streamed, and record because
``runs/signoff.csv`` had no row for the top.

Why the ECO's reroute moved hold
--------------------------------

The ECO stage repaired the top to +13.1 ps of setup and +10.0 ps of hold
on the detailed route's wires and then took the wires off every net and
routed the block again; the new register tree read -60.1 ps of hold. The
fix tried here routes again only what the repair changed.

Trials on the third pass's routed top (scratch checkout, detailed-route
database of the top on the second pass's engine views, 7 threads):

1. Wires kept on every net whose pins, cells and places the repair left
   alone (50,689 nets; 2,473 routed again, new nets included). The router
   printed 4,646 ``checkConnectivity break`` errors on kept nets and
   stopped (2,755 s). Cause, measured in a separate session on the same
   database: the ECO's own extraction (``extract_parasitics``) rewrites
   the wires it reads; net ``_00001_`` went from 202 wire entries to 38,
   ``net6595`` from 651 to 124. The stage now reads the extraction that
   the detailed-route stage wrote after saving its database.
2. The same, on the unextracted wires: the router's first round ended
   with 4,267 violations and its second with 581, where the full reroute
   of the third pass had 15,755 and 1,768, but the third round stopped at
   its start with ``[ERROR DRT-1231] Pin u_router.c_fields\[52\]$_DFF_P_/SI
   does not have access point`` (5,423 s in all). The register's scan net
   had kept its wires; a hold buffer (``hold14663``) stands diagonally
   beside the register. ``pin_access`` run ahead of the route on the same
   database gave a preferred access point to every standard-cell pin of
   the kept nets (1,700 pins without one, all of them SRAM and engine
   pins), so the router's failing pin could not be found beforehand.

The stage now keeps the wires of the unchanged clock nets only, so that
the register tree that the repair was timed on stays, and routes every
signal net again (commit d8e1715). Should the router stop with DRT-1231
on a kept clock net's pin, the stage takes that net's wires off and
routes again; that fallback has not run yet. The engine keeps the full
reroute it was signed off with.

Clean ``make signoff``: the top
-------------------------------

The clean clone of the third pass (``/var/cache``) went on with ``make
top THREADS=8``, its checkout moved from ec687a2 to f44f819, whose
threshold-swap stage differs only in its procedure layout. The engine's
threshold-swap stage ran again (617 s) and wrote the same database: its
final stage did not run, since its input's content was unchanged. The
top's floorplan stage ran again (24 s) on a changed stamp and wrote the
same floorplan, so the grid, placement and tree stages were kept. Then,
at 8 threads:

============== ======= ========= =========== ============
Stage          Time    WNS (ps)  TNS (ps)    Hold (ps)
============== ======= ========= =========== ============
tree repair    285 s   +5.8      0           +0.1
global route   112 s   -49.4     -14,821     -23.2
detailed route 6,637 s -97.7     -2,649      -43.5
============== ======= ========= =========== ============

The first ECO stage on it ran the files of commit e9abfb0 (every
unchanged net kept) and was stopped in the router's first round once the
second trial above had stopped with DRT-1231; its repair had read
+13.1 ps of setup and +10.0 ps of hold with 1,280 hold buffers, after it
put the engine clock pins 60.8 ps later, from 382.1 to 442.9 ps at SS,
to meet the registers' tree (810.4 ps) less the engine's own 357.9 ps. The
checkout was moved to commit d8e1715 and ``make top`` started again with
the engine's views and GDS held back (``make -o``), since the ECO
script's text changed for both levels while the engine's path through it
did not. The engine's ECO stage then ran at 8 threads in a scratch
checkout of d8e1715 on a copy of the clean clone's routed engine (5,384 s,
0 router violations) and wrote a database byte for byte equal to the
signed-off one (MD5 44c29d6c7a19c3633675c1c88960c24e); that database,
its log and its time went into the clean clone, whose ECO stamp was
renewed by ``make build/vtx_engine/eco.stamp``. The threshold-swap stamp
that reads it stayed as it was.

The clean clone's top ECO stage (commit d8e1715, 8 threads, 7,690 s)
kept the wires of 1,114 unchanged clock nets and routed 50,698 nets again
(0 router violations), with no DRT-1231. It read setup -76.1 ps, TNS
-1.02 ns and hold -62.8 ps on its new extraction, where its repair had
read +13.1 ps and +10.0 ps; the threshold swaps then read +8.1 ps of
setup and left hold at -62.8 ps. Keeping the clock wires did not bring
the rerouted top to the repair's reading, so the clock tree's re-laying
was not the cause.

The cause, read from that run: the worst hold paths go from the top's
registers into ``u_engine3``, whose clock pin arrives at 420.6 ps at FF
behind the three delay buffers that the ECO's latency match put ahead
of the engine feed. The match's helper ``register_mean`` (shared with
the tree stage) runs ``estimate_parasitics -placement`` before it
measures, which replaced the routed extraction of every net of the top
with placement estimates for the match and for the repairs after it. On
the estimates the engine clock pins read 382.1 ps at SS; on the detailed
route's extraction ``u_engine1/clk`` reads 521.2 ps at SS and 367.5 ps at
FF (measured in a separate session on the clean clone's routed top), and
after the ECO 603.5 ps at SS and 415.6 ps at FF. The match thus put the
feed 61 ps later where it was already late, and the repair timed the
feed's long wires (one of them 1.7 kOhm, 26 fF) as placement estimates.
The third pass's ECO ran the same code, so its -60.1 ps of hold after
the reroute has this cause too, and the 2.0 kOhm clock segment read there
was never seen by its repair for the same reason.

The ECO stage now measures the match on the extraction (the tree
stage's ``register_mean`` runs there without its estimate; commit
d80e388) and estimates the clock port's net, whose loads the match moved,
with the other changed nets. A trial of that stage up to the match, on a
copy of the clean clone's routed top, then read the registers at 754.0 ps
at SS and the engine pins at 417.6 to 426.2 ps: the tree stage's
``block_arrival`` takes the early arrival from the fast corner and the
late one from the slow when both are loaded (the pins read 492.9 ps at
SS and 357.1 ps at FF in the same session). The ECO now reads the pins
at the first loaded corner, as it reads the registers. A second trial
then read the pins at 485.6 to 494.6 ps and put four delay buffers ahead
of the registers' tree, which ended at 867.4 ps against the engine pins'
497.5 to 506.5 ps plus 357.9 ps inside (gap -7.4 ps). The same trial, run
on through the ECO's repairs (4 threads, stopped before the reroute),
read setup +2.6 ps and hold +10.0 ps at the end of its repair: 265 hold
buffers took 1,535 endpoints from -96.5 ps to +10.0 ps, where the old
ECO on the same database put in 1,280. A whole ECO stage with
both changes, its reroute included, had not run when this record was
written, so whether the routed top keeps that reading is not known.

The clean clone's top: the rest of the flow and its sign-off
-------------------------------------------------------------

Stage times of the clean clone's top at 8 threads (``build/honeyeater_vtx/
stage_times.txt``): synthesis 142 s, floorplan 19 s (24 s on the second
run), grid 521 s, global placement 788 s, placement 54 s, tree 119 s
(synthesis to tree in the third pass, at nice 19 beside other runs), tree
repair 285 s, global route
112 s, detailed route 6,637 s, ECO 7,690 s, threshold swaps 395 s, final
116 s, stream 53 s, abstracts 151, 134 and 119 s. The engine's are in
the third pass's record; its threshold swaps ran again here (617 s).

``make signoff-top THREADS=14 SIGNOFF_FLAGS=--record`` with the engine's
views and GDS held back (``make -o``, no flow stage ran) took 5,911 s and
ended ``SIGNOFF FAIL honeyeater_vtx (not signed off): 27 passed; failed:
ir; open: slack; not applicable: frozen, antenna, rebuilt, faults,
record``; it wrote the top's 14 figures to ``runs/signoff.csv``
(committed; power 231.1 mW with the engines, setup -18.2 ps, hold
-89.4 ps). Passing: lock, size, structure, equivalence,
design, bench (16 of 16), coverage, gate-level bench, crossings, grid,
placement, mutants, LVS, RTL match, power, DRC (0 markers on 276 of the
die's 1,377 windows), macros, parasitics, electrical (13 of 13), corners,
exceptions, clocks, constraints, SDC, routing, levels and goals. IR fails: VDD 2.09% at ``u_engine2`` and VSS 2.18% at
``u_engine1`` against 1.0%. This run is the first top sign-off that
counts each engine's 48.82 mW from the engine's own run in the same
checkout (the third pass's top counted the engines at 0 mW and read
0.578%; the two tops' grid databases are byte for byte the same), so the
top grid's delivery to the engines is what it measures; not yet mended.
Slack is open: setup -18.2 ps at SS (``trk0_tvalid`` into
``g_link[0].u_link_rx.main_data[8]``, 17 endpoints), hold -28.2 ps at SS,
-37.2 ps at TT and -62.8 ps at FF in func mode (``engine_trk_data[96]``
into ``u_engine3``), -89.4 ps at FF in shift mode (``scan_in[1]`` into
``u_engine0``, 1,483 endpoints), from the ECO's estimate-based match
above.

Also on the clean clone: ``make scan-shift`` on both levels' final
netlists passed (engine 4 x 1,247 flops; top 20 chains of 91 to 2,961
flops, 2,247 s in all), and ``make fourstate`` passed at both levels.
``make own-checks`` on the clean clone after the top's sign-off (func
mode read; shift mode, clock arrivals and the IR sum were still running
when this record was written and were not read). Flat timing of both
netlists with each engine copy's SPEF, func mode:

* SS setup: whole design -117.6 ps (463 of 59,791 endpoints); the top's
  own endpoints -117.6 ps flat against -18.2 ps on the engine's Liberty
  view (-99.4 ps); inside the engines +0.4 ps as alone; across the engine
  pins +145.2 ps.
* SS hold: whole design -40.4 ps (329 endpoints); the top's own -28.2 ps
  as on the view; endpoints inside the engines -14.6 to -40.4 ps flat,
  where the engine alone reads +26.4 ps at SS: paths from the top into
  the engines' registers, which the engine's view times as 145.7 ps of
  hold at its pins.
* FF setup +140.4 ps; FF hold -77.6 ps (1,544 endpoints), inside the
  engines -77.6 ps flat against +2.7 ps alone; the top's own -49.8 ps flat
  against -62.8 ps on the view.

The gap between the view and flat timing at the top's own endpoints
(99 ps of setup) was not traced in this pass.
