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
cells).

The last fixes stage
--------------------

The last fixes stage times the engines' arcs at an early derate of
0.90. It started at +5.7 ps of setup, -0.6 ps of hold and no pin over
the slew limit, inserted 20 hold buffers (hold +5.3 ps), took the wires
off 208 nets and kept them on 55,232. The first run of the stage (files
of commit 6d72d02) routed in its own session. Its first round stopped at
the 90% mark, at 303 violations, with DRT-1231 on a pin that none of the
changed nets reaches::

  [ERROR DRT-1231] Pin g_relay\[3\].u_cfg.data_stage\[50\]$_DFF_P_/SE does not have access point
  eco: took the wires off net8816 for g_relay\[3\].u_cfg.data_stage\[50\]$_DFF_P_/SE, which has no access point

The route then started again in the same session, as ``route_eco``
does, and read 715, 443, 438, 305 and then 303 violations in every
round up to the 64th (148 metal spacing, 78 shorts, 63 end-of-line
keep-out, 10 end-of-line spacing and 4 cut spacing, spread along the
whole spine, many between unchanged clock nets and the rails). It wrote
its database with those violations after 4,833 s and was stopped during
its extraction. The sixth pass's ECO stage (1,509 violations) and the
seventh pass's trial (551) had stalled in the same way, each after a
second route in the session that had met DRT-1231.

Commit 4bb2f10 routes the stage in new sessions of its script: the
stage writes its database after the repair and the incremental global
route, and a new session routes it. A session that meets DRT-1231 takes
that pin's net's wires off, writes the database back and ends with
status 3, and the next session routes from there. Run again with
``make top THREADS=10`` on that commit (every earlier stage's stamp
unchanged), the repair was the same (20 buffers, the same 208 nets),
session 1 stopped on the same pin at the same mark, and session 2
routed with 0 violations in five rounds (412, 140, 135, 2, 0; 49.6
minutes), 4,809 s for the stage.

========================= ========= ========== ========== ========= ========
Stage                     Time (s)  WNS (ps)   TNS (ps)   Hold (ps) Cells
========================= ========= ========== ========== ========= ========
last fixes, start         -         +5.7       0          -0.6      54,616
last fixes, repair        -         +5.7       0          +5.3      54,636
last fixes, route         4,809     +5.7       0          +5.2      54,636
final                     106       -          -          -         -
stream                    39        -          -          -         -
views, SS, TT and FF      327       -          -          -         -
========================= ========= ========== ========== ========= ========

The hold column of the last fixes stage times the engines' arcs at
0.90. After its route no pin was over the slew limit; the SLVT share is
10.4% (5,683 of 54,636 cells).

Sign-off of the top
-------------------

``signoff run signoff/honeyeater_vtx.toml -j 12 --record`` in the clone
(00:56 to 02:30 UTC, 5,578 s), on the engine's sign-off of this pass:

================================ ===========================================================
Group                            Result
================================ ===========================================================
slack                            setup +3.2 ps at SS (``trk0_tvalid`` into ``g_link[0].u_link_rx.main_data[2]``); hold +14.2 ps at SS, +15.1 ps at TT, +4.0 ps at FF, both modes (pass)
electrical                       0 pins over the slew limit, worst 0.283 ns at SS (pass)
clocks                           port skew 55.6 ps at SS against 51.98 ps, 38 of 602 port registers over (**fail**); 43.9 ps at TT, 38.5 ps at FF, clock-pin slew 34.2 ps at TT against 60 ps (pass)
ir                               VDD 0.578%, VSS 0.558% against 1.0% (pass)
drc, lvs, routing                0 violations, 0 shorts, 0 opens (pass)
power                            231.2 mW on the workload at TT
every other group                pass, or not applicable (frozen, antenna, rebuilt, faults, record)
================================ ===========================================================

The run ends::

  FAIL  clocks       15 of 16 items passed, 5143 s
          fail port_skew/func/SS/clk: 0.055625 ns (at most 0.05198), g_link[0].u_link_rx.main_data[58]$_DFFE_PP_/CLK at 0.8485, mean 0.7929; 38 of 602 port registers over
  SIGNOFF FAIL honeyeater_vtx (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

The ninth pass's tree read 26.1 ps on the same item. A flat session of
``sta`` on the sign-off's netlists and SS extraction (a diagnostic run
for this record, not one of the project's checks) read the port
registers' clock arrivals by group: ``vtx_tdata`` at the east end
(x = 757 to 767 um) 814.1 to 817.2 ps, link 3's input registers
(x = 119 to 152 um) 807.1 to 885.7 ps, link 0's (x = 15 to 38 um) 894.9
to 905.4 ps. The register tree enters at the feed's tap (x = 375.7 um),
and the tree builder balances every register of the top together, so
nothing holds the port registers to one another. The item stands in
the pending list. A fix belongs to the tree or to the ECO stage's clock
delays (pad the early port registers toward the mean), and needs a new
layout from the tree stage or the ECO stage.

Own checks
----------

``make own-checks`` on the same clone (02:34 to 02:58 UTC, 1,454 s, exit 0 with the cell ceiling pending):

================================ ===========================================================
Check                            Result
================================ ===========================================================
flat timing, func, SS            setup +0.2 ps (in an engine; the top's endpoints +3.2 ps, as sign-off), hold +12.7 ps (top) and +13.4 ps across the engine pins (pass)
flat timing, func, FF            setup +198.2 ps, hold +4.0 ps, +6.9 ps across the engine pins (pass)
flat timing, shift, SS and FF    hold +12.7 ps and +4.0 ps (pass)
clock check, SS                  into the engines 52.9 to 107.1 ps, out of them 46.7 to 91.9 ps, limit 109.6 ps (pass)
clock check, FF                  into the engines 30.4 to 69.6 ps, out of them 43.9 to 86.0 ps (pass)
IR sum                           worst VDD 0.916% at ``u_engine2`` (engine 0.817% and top 0.099%) against 2.5% (pass)
floorplans                       pass; the top at 63.7% utilization, 5.00:1
size targets                     SLVT 10.4% of the top's 54,636 cells; the top's 36,854 logic cells after synthesis against 32,000 (fail, pending)
================================ ===========================================================

``make scan-shift SCAN_LEVELS=honeyeater_vtx`` on the final netlist, at
the same time as the sign-off: 20 chains of 91 to 2,962 flops shifted
(Verilator), PASS, 1,666 s.

The clock check read::

  check_clocks: top clk registers 8878: insertion 785.5 to 914.0 ps, mean 844.3 ps, spread 128.5 ps
  check_clocks: into paths u_engine1 SS: 185, skew 72.6 to 107.1 ps, limit 109.6 ps
  check_clocks:   worst from engine_trk_data[286]$_DFF_P_/QN to u_engine1/track_data[10]$_DFF_P_/D
  check_clocks: out of paths u_engine0 SS: 152, skew 52.9 to 91.9 ps, limit 109.6 ps
  check_clocks: PASS

The prediction on the detailed route's extraction (below) had read 57.9
to 103.4 ps into the engines at SS; the routed and repaired layout read
52.9 to 107.1 ps. The clock-boundary rows are gone from the pending
list.

Skew predicted on the detailed route
------------------------------------

Predicted from the measured arrivals on the detailed route's extraction
and the common-path credit at each relay, with the engines' port
registers at the flat offsets of the ninth pass's record, before the
ECO stages (the clock check's reading of the final layout is above):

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

.. image:: images/honeyeater_vtx_final_tenth.png

The top as sign-off read it (``flow/lib/image.tcl`` with STAGE set to
final, on the pass's database).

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

Not run
-------

A clean ``make signoff`` of commit 4bb2f10 has not run: this pass's
engine is the sixth pass's, its tree and ECO stages run again on the
scripts of commit 6d72d02, and the top's stages before the last fixes
stage ran on commit 6d72d02 (the same stamps on 4bb2f10). The
four-state simulation was not run again (the RTL is unchanged since
commit ae9aa4c). The 0.90 derate of the last fixes stage was not
compared with flat timing endpoint by endpoint. The pass's databases
are kept outside the repository.
