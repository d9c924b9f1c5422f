Twelfth pass
============

The twelfth pass takes the top of commit bdff276 from its global route
(the eleventh pass's database in the same build: tree stage with branch
delays, -81.3 ps at global route) to its final database, with two new
steps of the top's own: clock gates clocked later in the ECO stage
(commit e2a6f3d) and, in the last fixes stage, the same step again with
surplus hold buffers taken off setup paths (commit 1145173). All stages
ran at 12 threads with the engine's views held as built in the eleventh
pass (``make ... -o`` on the engine's views and GDS).

Why the clock gates
-------------------

A diagnostic session on the global-routed database (not one of the
project's checks) read every clock gate's clock pin, the registers below
it and the paths that those registers start:

============================================ ====== ====== ============= ========================
Gate (top)                                   Enable Clock  Registers'    Paths that its
                                             (ps)   (ps)   mean (ps)     registers start (ps)
============================================ ====== ====== ============= ========================
``u_router.g_pending[3].u_output_gate``      -81.3  753.0  890.2 (138)   +688.6
``g_link[0]...g_entry[2].u_gate``            -54.5  682.2  792.1 (66)    +588.1
``u_collector.u_output.u_out_gate``          -50.8  739.9  848.2 (64)    +289.8
``u_collector.g_rank[0].u_rank.u_gate``      -40.6  686.0  833.6 (464)   +128.4
============================================ ====== ====== ============= ========================

The tree builder sets each gate's clock pin early by the depth of the
tree below it (108 to 148 ps here), while the registers that start its
enable are clocked at the full latency; with the 5% derates on both
sides and 31 ps of common path, the router's output gate was clocked
about 240 ps before the register that starts its enable
(``u_router.quadrant_count[3][4]``). The registers behind these gates
start paths with 128 to 689 ps to spare, so the gate and its registers
can move later together. The collector's output gate has the output
port's registers below it and keeps its arrival.

The ECO stage's step (``flow/honeyeater_vtx/eco.tcl``) adds one BUFx4 a
round at the clock pin of each gate whose enable is under 10 ps, while
the paths that its registers start keep 35 ps, up to 8 a gate. A trial on
the global-routed database (placement estimates) put 50 buffers on 19
gates and left every gate but the collector's output gate at +10.7 ps or
more.

Stages
------

============================ ========= ========= ======== ====== =======
Stage (top)                  WNS (ps)  TNS (ps)  Hold     Cells  Time (s)
============================ ========= ========= ======== ====== =======
global route (bdff276)       -81.3     -16,501   -43.6    -      69
detailed route               -75.6     -8,144    -48.2    53,391 1,812
ECO, start                   -75.6     -6,444.5  -63.1    53,391
ECO, after repair            -12.0     -143.8    +10.0    56,214
ECO, after its route         -12.5     -486.9    -9.7     56,214 2,536
last hold repair, start      -41.2     -1,645    -6.9     56,214
last hold repair             -47.3     -10,755   +6.7     56,565 2,286
threshold swaps              -0.9      -1.0      +6.7     56,565 169
last fixes (e2a6f3d)         -0.9      -1.0      +0.2     56,565 75
last fixes (1145173)         +3.9      0         +1.8     56,596 1,605
============================ ========= ========= ======== ====== =======

The global route that this pass started from (``global_route.log`` of
commit bdff276) has no overflow on any layer::

  M2   1633613   303864   18.60%   0 / 0 / 0
  M3   2083835   182986    8.78%   0 / 0 / 0
  M4   1601933   238062   14.86%   0 / 0 / 0
  M6   1072870    90435    8.43%   0 / 0 / 0
  Total 9039831  835754    9.25%   0 / 0 / 0

Hold in the last fixes rows has the engines' arcs derated to 0.90 on the
early side, as that stage times it. The ECO stage matched the register
tree to the engines again (one delay buffer: registers at 778.4 ps, then
803.0 ps, against the engine pins plus 356.9 ps) and then clocked five
gates later::

  eco: u_collector.u_output.u_out_gate.u_icg setup -16.5 ps keeps its arrival: a register below it reaches port vtx_tdata[0]
  eco: g_link\[1\].u_link_rx.u_track_fifo.g_entry\[0\].u_gate.u_icg clocked later by 3 buffers, setup now 20.5 ps
  eco: u_router.g_pending\[3\].u_output_gate.u_icg clocked later by 3 buffers, setup now 23.7 ps
  eco: 13 clock buffers at 5 clock gates

The worst endpoints after the ECO's route were port registers of link 0
(``main_data``, from ``trk0_tvalid`` through six hold buffers) and the
collector's second ranked list. The last hold repair's session read
setup 28.7 ps worse than the ECO's own report on the same database: the
port budgets' reference register, chosen when a session reads the
constraints, arrived at 870.8 ps (late, SS) against 842.2 ps in the ECO
session, which had chosen it before its feed delay. The threshold swaps
then took setup from -47.3 ps to -0.9 ps, leaving two of link 0's
track-FIFO gates at -0.87 ps and -0.15 ps, gates that the ECO stage had
found over its margin.

The last fixes stage of commit e2a6f3d kept the swapped database (it
repairs hold and slew only). A run of the stage with the gate step alone
(the working tree between e2a6f3d and 1145173) delayed five gates and
read +0.8 ps before its route and -0.46 ps after it, at
``g_link[0].u_link_rx.main_data[60]``, whose path from ``trk0_tdata[60]``
ran through 13 hold buffers (about 380 ps at SS). Commit 1145173 also
takes out, one a path and round, the hold buffers on the worst path to
each endpoint under 5 ps whose output keeps the 10 ps hold margin after
their SS delay::

  eco: took hold10248 out of the path to g_link[0].u_link_rx.main_data[60]$_DFFE_PP_/D (setup 0.8 ps), 28.5 ps of hold to spare
  eco: took out 7 hold buffers, setup now -0.9 ps, hold 0.2 ps
  eco: g_link\[0\].u_link_rx.u_track_fifo.g_entry\[2\].u_gate.u_icg clocked later by 1 buffers, setup now 18.7 ps
  eco: 5 clock buffers at 5 clock gates

and routed 557 nets (56,826 kept) to 0 router violations: setup +3.9 ps,
hold +1.8 ps.

Sign-off
--------

``signoff run signoff/honeyeater_vtx.toml -j 12 --record`` on the build of
commit 1145173 (about 55 minutes)::

  figures: bench_event_cycles=394 synth_cells=39397 ... power_mw=231.52 period_ns=1.0396 setup_slack_ns=0.003381 hold_slack_ns=0.00185 timed_endpoints=38306 exceptions=11 excepted_endpoints=396 max_delays_ns=3
  SIGNOFF FAIL honeyeater_vtx (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

The worst setup path at SS, from the run's ``timing/func/SS/setup.rpt``
(times in ns; clock lines shortened)::

  Startpoint: trk0_tdata[58] (input port clocked by clk)
  Endpoint: g_link[0].u_link_rx.main_data[58]$_DFFE_PP_
      0.8691 ^ g_link[2].u_link_rx.low_crc_q[15]$_DFFE_PP_/CLK   (reference register)
      1.2891 v input external delay                               (0.4200)
      1.3209 v hold17490/Y (BUFx2_ASAP7_75t_R)
      ...      eight more hold buffers and input406
      1.6058 v hold10171/Y (BUFx2_ASAP7_75t_R)
      1.7796 v g_link[0].u_link_rx.main_data[58]$_DFFE_PP_/D
      1.8274 ^ g_link[0].u_link_rx.main_data[58]$_DFFE_PP_/CLK  (capture, before derate and uncertainty)
      0.0034   slack (MET), required 1.7830

so this input path spends about 0.40 ns of the period in its 14 hold
buffers (11 ahead of the NAND2, three after it).

Every check but ``clocks`` passes: setup +3.4 ps at SS
(``trk0_tdata[58]`` into ``g_link[0].u_link_rx.main_data[58]``), hold
+13.1 ps at SS, +7.6 ps at TT and +1.85 ps at FF in both modes; the
``shift`` mode with the 4.5 ns scan budgets (setup +629.7 ps at SS, hold
as in ``func``); slew (worst 0.280 ns at SS against 0.32 ns), clock-pin
slew 33.4 ps at TT against 60 ps, IR drop 0.578% (VDD) and 0.558% (VSS)
against 1%, DRC (the deck on 276 of 1,377 windows), LVS, routing,
equivalence, the gate-level bench and the macros. The clock check fails
on the port registers at every corner::

  fail port_skew/func/TT/clk: 0.055641 ns (at most 0.05198), vtx_tlast$_SDFFE_PN0P_/CLK at 0.6916, mean 0.6359; 3 of 602 port registers over
  fail port_skew/func/FF/clk: 0.056672 ns (at most 0.05198), vtx_tlast$_SDFFE_PN0P_/CLK at 0.5892, mean 0.5325; 3 of 602 port registers over
  fail port_skew/func/SS/clk: 0.055912 ns (at most 0.05198), g_link[2].u_link_rx.main_valid$_SDFFE_PN0P_/CLK at 0.8711, mean 0.8152; 4 of 602 port registers over

The check counts each port register from the mean arrival of all the
clock's registers (815.2 ps at SS and 532.5 ps at FF in the run's
timing folder, the port budgets' reference), not from the port
registers' own mean, around which the tree stage balances them. A
session on the threshold-swapped database (not one of the project's
checks) read the port registers' mean 17 ps after that of all registers
at SS (832.4 ps against 814.0 ps), with the same latest registers as
sign-off. A diagnostic session on the final database and extraction at
SS read their clock paths: ``vtx_tlast``, ``collector_tvalid`` and
``u_collector.u_output.skid_valid`` hang on ``leaf_clkbuf_8`` (a BUFx8
leaf copy, 137.8 ps at SS, 922.8 ps at the pins), and
``g_link[2].u_link_rx.main_valid`` on ``clkbuf_leaf_92`` behind
``port_clkbuf_59183``, one of the tree stage's port delay buffers.

A trial of a further last-fixes step in a session on the threshold-swapped
database (not committed, and not run to a layout) swapped the buffers
above the late port registers to SLVT and then to larger drives, one a
round, measured against the mean of all registers: both leaves at SLVT
gave 51.4 ps at SS and 51.3 ps at FF, at BUFx10 SLVT 48.6 and 48.5 ps,
and larger drives read worse; with the hold-buffer step after it setup
read -7.6 ps, since the paths into the registers clocked earlier lose
that time. The three corners stand in ``signoff/pending``.

Hand-off constraints of the top
-------------------------------

``make views-top THREADS=2`` wrote the top's six standalone constraint
files and read each back from the view folder::

  views_check: honeyeater_vtx_func_ss.sdc gives the flow's slack at 854 port slacks, within 0.005 ps
  views_check: honeyeater_vtx_shift_ss.sdc gives the flow's slack at 802 port slacks, within 0.006 ps

and within 0.002 to 0.005 ps at TT and FF.

.. image:: images/honeyeater_vtx_final_twelfth.png

The routed top of this pass (commit 1145173), every wire drawn.

Not run or not rebuilt
----------------------

- The top's own checks (``make own-checks``: flat timing, clock arrivals
  at the engine pins) and scan shift on this layout.

- The engine's last fixes stage reads ``flow/lib/eco_fix.tcl``, which
  commit 1145173 changed (the level's own fixes run where setup misses,
  and the engine has none). The engine's stage was not run again: the
  engine keeps the eleventh pass's database, views and sign-off, and
  ``make engine`` would run its last fixes stage and the later stages
  again.

Own checks
----------

``make own-checks`` on the twelfth pass's build and sign-off folder, run
in the next session (``OWN_DIR`` outside the build, 20:49 to 21:20 UTC on
2026-12-28, while the thirteenth pass's tree stage and routes ran):

================================ ===========================================================
Check                            Result
================================ ===========================================================
flat timing, func, SS            setup +0.2 ps (in an engine), hold +13.1 ps, +17.2 ps across the engine pins (pass)
flat timing, func, FF            setup +218.8 ps, hold +1.8 ps, +7.3 ps across the engine pins (pass)
flat timing, shift, SS and FF    setup +629.7 and +764.3 ps, hold +13.1 and +1.8 ps (pass)
clock check, SS                  into the engines 48.4 to 100.6 ps; out of them 48.6 to 115.5 ps against 109.6 ps (fail)
clock check, FF                  into the engines 27.6 to 67.2 ps, out of them 46.8 to 101.2 ps (pass)
IR sum                           worst VDD 0.916% at ``u_engine2`` (engine 0.817% and top 0.099%) against 2.5% (pass)
floorplans                       pass; the top at 63.8% utilization
size targets                     SLVT 11.4% of the top's 56,596 cells; 36,849 logic cells after synthesis against 32,000 (fail, pending)
================================ ===========================================================

The clock check's miss::

  check_clocks: out of paths u_engine3 SS: 119, skew 66.4 to 115.5 ps, limit 109.6 ps
  check_clocks: FAIL honeyeater_vtx_clock_boundary_SS: the skew from u_engine3/trk_credit$_SDFF_PN0_/QN to g_relay[3].u_track_credit.g_stage[0].u_relay.control_out$_SDFF_PN0_/D is 115.5 ps, over 109.6 ps

Scan shift was not run on this pass's netlist.
