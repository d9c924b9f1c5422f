Fourteenth pass
===============

The fourteenth pass takes the thirteenth pass's top on from its
threshold-swapped database (build of commit ec8f3c7, every earlier
stage kept) through two new stages: the clock fixes (commit abb5b41,
``flow/lib/port_fix.tcl`` with the top's steps in
``flow/honeyeater_vtx/port_fix.tcl``) and a second run of the last fixes
on their own route (commit 14e4bdc, stage ``eco_refix``). All stages ran
at 12 threads (``make top THREADS=12``, 04:57 to 07:41 UTC on
2026-12-29), with the engine's views held as built in the eleventh pass
(``make ... -o`` on the engine's views and GDS).

Result in short: on the routed wires the three port registers that the
thirteenth pass left 100.1 ps after the clock's mean arrival at SS are
back inside the band, and the sign-off below reads the port skew at
every corner.

Clock fixes
-----------

The stage reads the threshold-swapped top on the last hold repair's
extraction at SS and FF, and decides on those wires alone
(``port_fix.log``)::

  eco: port_fix stage, on the last hold repair's extraction, clk port registers from -18.4 to 100.2 ps off the mean at the loaded corners (605)
  port_fix: collector_tvalid$_SDFFE_PN0P_ 100.1 ps after the mean: port_leafbuf_1 moves from (754.1, 133.9) to (666.3, 121.0) um, midway along its 201.8 um input wire from clkbuf_3_7_1_clk_regs (89.4 ps)
  port_fix: collector_tvalid$_SDFFE_PN0P_ 100.1 ps after the mean: delay buffer port_delay_8 (79.1 ps) taken out
  port_fix: port_leafbuf_1 (BUFx12_ASAP7_75t_L) at (666.6, 121.2) um
  eco: took the wires off 32 nets and kept them on 59087; 379 nets had none
  eco: port_fix stage, on the new extraction, clk port registers from -17.7 to 28.4 ps off the mean at the loaded corners (605)

The route stopped once on a pin without an access point
(``engine_trk_data[476]/SE``, DRT-1231), took that net's wires off and
ended in its second session with 0 violations. The three registers' data
pins then missed setup, as the thirteenth pass's record foresaw: -55.8
ps at ``u_collector.u_output.skid_valid``, -52.8 ps at ``vtx_tlast`` and
-36.6 ps at ``collector_tvalid``. The stage ran twice (the second time
after the loading and routing lines moved into
``flow/lib/eco_route.tcl``), and both runs wrote the same report.

Last fixes, twice
-----------------

The last fixes stage found setup missed and ran the top's own fixes
first (``eco_fix.log``)::

  eco: took hold12658 out of the path to collector_tvalid$_SDFFE_PN0P_/D (setup -38.7 ps), 42.6 ps of hold to spare
  eco: took hold11057 out of the path to collector_tvalid$_SDFFE_PN0P_/D (setup -17.3 ps), 28.7 ps of hold to spare
  eco: took hold12660 out of the path to vtx_tlast$_SDFFE_PN0P_/D (setup -11.2 ps), 15.5 ps of hold to spare
  eco: took hold23814 out of the path to u_collector.u_output.skid_valid$_SDFFE_PP0P_/D (setup -10.5 ps), 15.2 ps of hold to spare
  ...  (seven in all)
  eco: took out 7 hold buffers, setup now 1.5 ps, hold -0.6 ps
  eco: g_link\[0\].u_link_rx.u_track_fifo.g_entry\[0\].u_gate.u_icg clocked later by 1 buffers, setup now 31.4 ps

Its hold repair then inserted 21 buffers (+5.4 ps before the route), and
after the route it read -6.2 ps at FF on five scan paths into link 0's
track FIFO, from ``g_link[1].u_link_rx.u_track_fifo.entry[14]`` to
``g_link[0].u_link_rx.u_track_fifo.entry[207]/SI`` at worst: the gate
delay's new clock net had been timed on its placement estimate. The
stage ran twice with the same report (the second time after the
``eco_refix`` change, which changed its script). The second run of the
same script on that route's extraction (``eco_refix.log``) inserted 14
hold buffers, routed in a second session after the same DRT-1231, and
ended at 0 violations, setup +1.1 ps and hold +5.1 ps.

Stages
------

========================== ========= ========= ======== ====== ========
Stage (top)                WNS (ps)  TNS (ps)  Hold     Cells  Time (s)
========================== ========= ========= ======== ====== ========
threshold swaps (kept)     +1.7      0         +8.1     58,295 -
clock fixes, after route   -55.8     -145.2    +8.1     58,294 1,687
last fixes, after repair   +1.5      0         +5.4     58,310
last fixes, after route    +1.7      0         -6.2     58,310 1,687
second run, after route    +1.1      0         +5.1     58,324 1,448
========================== ========= ========= ======== ====== ========

Setup is at SS; hold is the worse of SS and FF, with the engines' arcs
derated to 0.90 on the early side in the last fixes' rows. The second
run's setup reads +1.1 ps where the first run's report read +1.7 ps on
the same wires: the first run's report times its new extraction with
the port budgets' reference register chosen when its constraints were
read, on the extraction it started from, where the second run reads that
new extraction before its constraints, as sign-off does.

Routed layout
-------------

A diagnostic session on the final database and its extraction (late
arrivals at SS and FF, the same trace as the thirteenth pass's record;
not one of the project's checks) reads ``vtx_tlast``'s clock path::

  clkbuf_3_7_1_clk_regs  out 738.4 ps   484.8 ps
  port_leafbuf_1         in  759.4 ps   505.1 ps   out 802.6 ps   529.9 ps
  leaf_clkbuf_8          in  820.6 ps   547.1 ps   out 860.9 ps   571.3 ps

From the output of ``clkbuf_3_7_1_clk_regs`` to the leaf's output the
path takes 122.5 ps at SS and 86.5 ps at FF, against 209.7 ps and
154.9 ps in the thirteenth pass. The two wires on either side of the
moved copy take 21.0 and 18.0 ps at SS, where the one wire of the
thirteenth pass took 90.6 ps: far less than half, so that the placement
estimate's gap on that net was not only a matter of length; its routed
layers were not read.

Sign-off
--------

``signoff run signoff/honeyeater_vtx.toml -j 12 --record`` on the
fourteenth pass's final database (07:42 UTC, 2,773 s): SIGNOFF FAIL,
27 checks pass, slack and clocks fail, frozen, antenna, rebuilt, faults
and record not applicable. The figures went to ``runs/signoff.csv``.

=============================== =================================================================
Check                           Result
=============================== =================================================================
port skew of clk, SS            28.1 ps (``g_link[0].u_link_rx.main_last`` at 823.0 ps, mean 794.9 ps), 0 of 602 over 51.98 ps
port skew of clk, TT            25.7 ps (same register, 646.7 ps against 621.0 ps), 0 over
port skew of clk, FF            23.5 ps (same register, 544.0 ps against 520.4 ps), 0 over
pending rows of the port skew   fail: nothing fails under the three rows, which sign-off asks to remove
setup, func, SS                 -0.888 ps: ``trk3_tvalid`` to ``g_link[3].u_link_rx.main_data[35]``, 1 of 19,029 endpoints
setup, func, TT and FF          +164.7 ps and +250.9 ps
hold, func and shift            +23.2 ps at SS, +14.4 ps at TT, +5.1 ps at FF
slew, capacitance, clock slew   0 pins over; clock-pin slew 33.45 ps at TT against 60 ps
IR drop                         VDD 0.578%, VSS 0.558% against 1.0%
DRC, LVS, routing               pass; 0 router violations, 0 opens, 0 shorts
=============================== =================================================================

The one setup miss is the path that the last fixes' second run read at
+1.1 ps (``eco_refix_endpoints.txt``): the same required time (1,736.8
ps), and an arrival 2.0 ps later on sign-off's own extraction. That run
kept its source database, because its own fixes ran only where setup
missed, and the top's hold-buffer step, had it run, would have kept
every buffer on the path: it took the slow corner's delay of a buffer
from the fast corner's hold slack. A session on sign-off's database and
extraction at SS and FF (diagnostic, not one of the project's checks)
read hold through ``hold11818``, the last buffer before the data pin, at
+100.1 ps at SS and +35.1 ps at FF, against the buffer's 24.9 ps and
11.6 ps.

Own checks
----------

``make own-checks`` on this pass's build and sign-off folder:

============================ ==============================================================
Check                        Result
============================ ==============================================================
flat timing, func, SS        fail: setup -0.9 ps at the top's endpoints, as sign-off (in the engines +0.2 ps); hold +17.5 ps, across the engine pins +17.5 ps
flat timing, func, FF        pass: setup +250.9 ps; hold +5.1 ps, across the engine pins +7.4 ps
flat timing, shift, SS, FF   pass: hold +17.5 ps and +5.1 ps
clock check, SS              pass after the correction below: into the engines 17.7 to 86.1 ps, out of them 17.2 to 87.7 ps, limit 109.6 ps; the same measure with the setup uncertainty counted in read 116.1 and 117.7 ps, and failed
clock check, FF              pass: into the engines -2.5 to 50.1 ps, out of them 13.3 to 72.1 ps
IR sum                       pass: worst VDD 0.916% at ``u_engine2`` against 2.5%
floorplans                   pass
size targets                 the top's 36,849 logic cells after synthesis against 32,000 (fail, pending)
============================ ==============================================================

``make scan-shift SCAN_LEVELS=honeyeater_vtx`` on the final netlist: 20
chains of 91 to 2,962 flops shifted (Verilator), PASS.

Skew across the engine pins
---------------------------

The clock check's first run on this pass failed at SS as on the twelfth
and thirteenth passes: 117.7 ps out of ``u_engine2`` and 116.1 ps into
``u_engine3``. A flat session at SS with the clocks expanded (diagnostic)
traced the two worst paths:

- From ``u_engine2/trk_credit`` to
  ``g_relay[2].u_track_credit.g_stage[0].u_relay.control_out``: the
  launch clock reaches the engine register at 835.2 ps (late) through
  ``feed_clkbuf_1`` to ``_5``, ``_10``, ``_11``, ``_12`` and the
  engine's tree; the capture clock reaches the relay at 711.3 ps
  (early) through ``feed_clkbuf_1`` to ``_5``, ``_6``, ``_7``, ``_8``,
  seven ``relay_delay`` buffers and ``relay_clkbuf_1``, ``_22`` and
  ``_24``. The common path ends at ``feed_clkbuf_5`` (36.2 ps of
  pessimism given back), so the skew is 835.2 - 711.3 - 36.2 = 87.7 ps.
  The relay lies at x = 144.1 um, above ``u_engine0`` (x = 63.9 to 228.8
  um) and 378 um west of ``u_engine2``'s ``trk_credit`` pin (x = 522.4
  um). The tree stage hangs each relay on the feed of the engine nearest
  to it in x, so this one hangs on ``u_engine0``'s feed
  (``feed_clkbuf_8_net``), and the path shares the feed only up to the
  split after ``feed_clkbuf_5``.
- From ``engine_cfg_wdata[12]`` to ``u_engine3/config_write_data[12]``:
  launch at 862.1 ps (late) on ``u_engine2``'s feed (the register lies
  at x = 451.3 um, above ``u_engine2``), capture at 725.0 ps (early) on
  ``u_engine3``'s; the common path ends at ``feed_clkbuf_11`` (51.0 ps
  given back): 862.1 - 725.0 - 51.0 = 86.1 ps.

The check had reported 117.7 and 116.1 ps, 30.0 ps more: OpenSTA's
``clk_skew`` of a setup path counts the target's setup uncertainty in,
and the 109.6 ps that the check compares with are what the timing plan
leaves after that uncertainty (of the 1,009.6 ps that setup uncertainty
leaves of the period, 450 ps outside the engine and 450 ps inside). The
check now takes clk's setup uncertainty, as the constraints set it, off
each path's ``clk_skew`` and reports the old figure beside the new. On
the same sign-off folder it then read the figures in the table above
and passed. The check was seen to fail on this layout with the new
measure: a copy of it with its limit set to 80.0 ps (outside the
repository) failed on both paths, 87.7 ps and 86.1 ps.

What moved these paths from the tenth pass's 107.1 ps (77.1 ps on the
new measure) was not traced: the tenth pass's databases are not on this
machine. The relays that hang on another engine's feed stay as the tree
stage built them, listed as open in the README.
