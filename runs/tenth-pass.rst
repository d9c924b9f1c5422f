Tenth pass
==========

The tenth pass lays out the top again on the shared clock trunk of
commit 6d72d02, on the engine of the sixth pass with its views written
again without a driving cell (commit d805997) and its GDS streamed
without timestamps (commit 53ead8b). It is the first layout of the top
on those views.

The engine
----------

A clean clone of commit bc5e6f3 took the ninth pass's build, whose
engine is the sixth pass's. Its
``make engine THREADS=8`` ran the stream and the three views again and
nothing else. ``signoff run signoff/vtx_engine.toml -j 6 --record`` on
that GDS (15:45 to 16:11 UTC, 1,554 s): **SIGNOFF PASS vtx_engine**, 29
groups passed (frozen, antenna, rebuilt, levels and record not
applicable), setup +0.214 ps, hold +7.237 ps, power 48.819 mW, the same
figures as before.

Commit 6d72d02 changes scripts that the engine's tree and ECO stages
read, although neither takes the new branches. A second clone of that
commit, with the same engine build, ran the two stages again with
``make``: the tree stage at 4 threads and the ECO stage at 12, the
counts of the sixth pass. Both databases came out equal byte for byte
to the old ones (sha256 ``1e56e65e...`` and ``055a6025...``), and the
ECO's extraction differed only in its date line. Their stamps, logs and
databases were copied into this pass's build, so that no later ``make``
runs them again.

The first attempt at this pass ran ``make top`` and ``make
signoff-engine`` side by side in one build. Both computed the engine's
ECO stamp at once, one rewrote it with the same content and a new date,
and make started the engine's ECO stage. It was stopped within a
minute, its log and the stamp's date were put back from the source
build, and the two jobs were started again with the sign-off called
directly. Two ``make`` processes must not share one build.

The top
-------

A clean clone of commit 6d72d02 took that build and ran ``make top
THREADS=10``, with the engine's views and GDS named old (``-o``) while
the engine's stages above were checked in the other clone. The top's
synthesis, floorplan, grid and placement ran again (its setup file had
changed) and gave a placed database equal byte for byte to the sixth
pass's (sha256). Its tree, repair and global route readings equal those
of the scratch run in the shared-trunk record, whose working copy
differed from commit 6d72d02 as that record says; the global route
databases differ.

========================= ========= ========== ========== ========= ========
Stage                     Time (s)  WNS (ps)   TNS (ps)   Hold (ps) Cells
========================= ========= ========== ========== ========= ========
synthesis                 115       -          -          -         -
floorplan, grid           21, 203   -          -          -         -
global placement          435       -          -          -         -
placement                 63        +10.1      0          +38.2     40,888
clock tree                178       -          -          -         42,344
tree repair               278       -36.6      -51.0      +6.7      51,610
global route              116       -91.5      -6,414.8   -12.9     51,610
detailed route            4,116     -33.6      -1,564.0   -52.1     51,610
========================= ========= ========== ========== ========= ========

The tree stage's own report times the ports before their budgets follow
the tree, so its slack is left out. The detailed route ended with 0
violations in five rounds (14,260, 1,620, 854, 13, 0).

The ECO stage found 33.0 ps of setup and 52.1 ps of hold to repair on
its extraction. It moved 23 registers from four leaves over the clock
slew limit onto four leaf copies, resized drivers, inserted 90 buffers
on slow loads, and its match put the register tree two delay buffers (48.5 ps)
later below the feed's tap: the routed engine clock pins read 447.4 to
465.5 ps at SS, against 412.8 to 414.6 ps on the tree stage's placement
estimates. The relays hang on the same feed and moved with the engine
pins. It then inserted 511 hold buffers and read +10.0 ps of setup and
+10.0 ps of hold before its route (54,034 cells). Its route of every
signal net but 1,129 ended with 0 violations in five rounds (14,937,
1,705, 985, 22, 0) and read -28.6 ps of setup (TNS
-3,014.7 ps) and -20.3 ps of hold on its extraction, in 5,866 s. The
worst paths run from ``u_collector.beat_low[57]`` (820.3 ps) into the
ranked list's keys (733.9 ps).

========================= ========= ========== ========== ========= ========
Stage                     Time (s)  WNS (ps)   TNS (ps)   Hold (ps) Cells
========================= ========= ========== ========== ========= ========
ECO, at its start         -         -33.0      -723.4     -52.1     51,610
ECO, after repair         -         +10.0      0          +10.0     54,034
ECO, after its route      5,866     -28.6      -3,014.7   -20.3     54,034
last hold repair, start   -         -28.6      -2,564.4   -20.3     54,034
last hold repair, repair  -         -28.6      -2,564.4   +10.0     54,616
last hold repair, route   5,411     -32.7      -3,942.6   +2.4      54,616
threshold swaps           281       +5.7       0          +5.3      54,616
========================= ========= ========== ========== ========= ========

The last hold repair found one pin over the slew limit on the ECO's
wires (2 buffers in 3 nets) and 508 hold endpoints (580 hold buffers),
and routed every signal net again with 0 violations in five rounds
(14,575, 1,499, 880, 12, 0). The threshold swaps moved 339 cells to the
fastest flavour and one cell a flavour slower for hold (SLVT 10.4% of
cells). The last fixes stage, timing the engines' arcs at an early
derate of 0.90, started at +5.7 ps of setup, -0.6 ps of hold and no pin
over the slew limit, and was repairing when this record was written.

Skew across the engine pins
---------------------------

Predicted from the measured arrivals on the detailed route's extraction
and the common-path credit at each relay, with the engines' port
registers at the flat offsets of the ninth pass's record (not read by
the clock check, which needs the signed-off layout):

================================ ====================== ======================
Reading (detailed route)         SS                     FF
================================ ====================== ======================
skew into the engines            57.9 to 103.4 ps       32.6 to 66.5 ps
skew out of the engines          46.6 to 93.1 ps        46.0 to 86.6 ps
relay paths over 109.6 ps        0 of 1,249             0 of 1,249
relays' spread (late arrival)    42.6 ps                34.3 ps
other registers' spread          118.3 ps               92.6 ps
common-path credit at a relay    34.9 to 57.8 ps        24.9 to 42.1 ps
================================ ====================== ======================

The ninth pass's routed top read 178.0 to 272.8 ps into the engines at
SS in the clock check, and its register tree spread 243.7 ps.

Report lines
------------

.. image:: images/honeyeater_vtx_vt_swap_tenth.png

The top after its threshold swaps (``flow/lib/image.tcl`` with STAGE
set to vt_swap, on the pass's database): engines as their abstracts on
the south edge, the spine and the top's logic along the north.


From the tree stage, the ECO stage and the threshold swaps of the top::

  feed: registers' tree tapped from feed_clkbuf_4_net at 375.7, 115.4 um, 3 buffers of the tree's own wire taken out
  feed: registers at 674.4 ps, block clock pins at 414.8 to 416.7 ps, 356.9 ps inside, gap +98.2 ps
  feed: registers at 774.5 ps, block clock pins at 412.8 to 414.6 ps, 356.9 ps inside, gap -3.9 ps
  feed: registers at 768.9 ps, block clock pins at 447.4 to 465.5 ps, 356.9 ps inside, gap +45.8 ps
  feed: registers at 817.4 ps, block clock pins at 447.4 to 465.5 ps, 356.9 ps inside, gap -2.6 ps
  eco: WNS -28.6 ps, TNS -3014.7 ps, hold WNS -20.3 ps, 54034 cells, utilization 0.636
  eco_hold: WNS -32.7 ps, TNS -3942.6 ps, hold WNS 2.4 ps, 54616 cells, utilization 0.637
  vt_swap: round 0 kept 339 of 339 swaps, setup 5.7 ps, hold 2.4 ps
  vt_swap: WNS 5.7 ps, TNS 0.0 ps, hold WNS 5.3 ps, 54616 cells, utilization 0.637
  eco_fix_start: WNS 5.7 ps, TNS 0.0 ps, hold WNS -0.6 ps, 54616 cells, utilization 0.637

Worst setup endpoints after the ECO stage's route (SS, required and
arrival in ps)::

  u_collector.g_rank[0].u_rank.key[12][2]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1789.90 1818.55  -28.65 (VIOLATED)
  u_collector.g_rank[0].u_rank.key[12][4]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1789.92 1818.51  -28.59 (VIOLATED)
  g_link[1].u_link_rx.main_data[10]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1772.03 1799.00  -26.96 (VIOLATED)

Global route congestion: 0 overflow on every layer, M2 at 18.06% and M4
at 15.34% of their resources, the others under 9%.

Not run yet
-----------

The last fixes stage, final, stream and the top's views, the top's
sign-off and the project's own checks on this layout (flat timing, the
clock check across the engine pins, the IR sum and scan shift) have not
run. The pass's databases are kept outside the repository, and ``make
top`` in its clone continues from the last fixes stage.
