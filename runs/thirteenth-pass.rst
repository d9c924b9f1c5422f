Thirteenth pass
===============

The thirteenth pass lays the top out again from its placement (the
eleventh pass's placed database, unchanged) with the port registers
balanced against the mean clock arrival of all ``clk`` registers, the
reference of sign-off's port-skew check and of the port budgets, in two
stages (commits 6ecf57b and 4ad91d5), and the last fixes' comments put in
the order of their steps (commit ec8f3c7, no change of behaviour). All
stages ran at 12 threads in one ``make top`` (build of commit ec8f3c7,
20:51 to 23:33 UTC), with the engine's views held as built in the
eleventh pass (``make ... -o`` on the engine's views and GDS).

Result in short: the tree stage and the ECO stage each met their own
aim on their own parasitics, but the routed layout has three port
registers 100.1 ps (SS) and 84.2 ps (FF) after the mean, worse than the
twelfth pass's 55.9 ps and 56.7 ps. The cause is below; the layout does
not close the port skew.

Tree stage
----------

The tree stage (``flow/honeyeater_vtx/cts.tcl``) measures on placement
estimates at SS::

  cts: as built, clk port registers from 729.3 to 849.3 ps, at most 81.7 ps from the mean of all 8882 registers, 767.6 ps (605 port registers)
  cts: 1 late leaves of clkbuf_4_15_0_clk_regs fed from clknet_3_7_1_clk_regs by port_leafbuf_1 at (754.1, 133.9) um
  cts: 8 late leaves of clkbuf_4_5_0_clk_regs fed from clknet_3_2_1_clk_regs by port_leafbuf_2 at (22.9, 157.6) um
  ...  (seven feed copies in all)
  cts: after 7 leaf feeds, clk port registers from 729.3 to 804.7 ps, at most 38.4 ps from the mean of all 8882 registers, 766.2 ps (605 port registers)
  cts: after 10 delay buffers, clk port registers from 748.5 to 804.7 ps, at most 34.9 ps from the mean of all 8882 registers, 769.8 ps (605 port registers)

The eleventh pass's tree stage, on the same placement, had left them
from 4.6 ps before to 63.9 ps after the mean of all registers (a
diagnostic session on its tree database, not one of the project's
checks), since it had balanced them toward its latest port register.

Stages
------

============================ ========= ========= ======== ====== =======
Stage (top)                  WNS (ps)  TNS (ps)  Hold     Cells  Time (s)
============================ ========= ========= ======== ====== =======
tree                         -748.7    -36,249   -808.2   42,550 (108)
tree repair                  +0.7      0         -8.6     53,088 295
global route                 -143.6    -13,139   -50.2    53,088 76
detailed route               -104.4    -1,141    -45.7    53,088 2,200
ECO, after repair            +11.1     0         +10.0    57,069
ECO, after its route         -103.4    -148.2    -62.1    57,069 2,797
last hold repair             -111.0    -55,371   +8.1     58,295 2,072
threshold swaps              +1.7      0         +8.1     58,295 202
last fixes                   +1.7      0         +5.4     58,317 1,626
============================ ========= ========= ======== ====== =======

Setup is at SS; hold is the worse of SS and FF, and in the last fixes
row with the engines' arcs derated to 0.90 on the early side, as that
stage times it. The global route has no overflow (9.25% used). Its worst
endpoints were ``u_router.g_pending[3].u_pending_gate.u_icg/ENA``
(-143.6 ps) and the collector's output staging from
``u_collector.read_in_flight`` (-76.6 ps: launch at 942.6 ps, capture
at 696.5 ps). The last fixes stage found setup met and ran its hold and
slew repair only (22 cells, routed in two sessions to 0 violations).

ECO stage's port balance
------------------------

On the detailed route's extraction, with the nets that a step changes
estimated from placement, at SS and FF::

  eco: round 0, clk port registers from -31.9 to 55.8 ps off the mean at the loaded corners (605)
  eco: 1 late leaves of clkbuf_4_4_0_clk_regs fed from clknet_3_2_1_clk_regs by eco_port_leafbuf_1 at (110.5, 135.3) um
  eco: 1 late leaves of clkbuf_4_15_0_clk_regs fed from clknet_3_7_1_clk_regs by eco_port_leafbuf_2 at (606.9, 136.9) um
  eco: clk branch port_leafbuf_1 (7 registers) from -44.5 to -28.0 ps off the mean, delayed by a buffer
  ...  (nine delay buffers in all)
  eco: after 0 delay buffers out, 2 leaf feeds and 9 delay buffers in, clk port registers from -29.5 to 17.2 ps off the mean at the loaded corners (605)

Routed layout
-------------

A diagnostic session on the final database and its extraction (the
port-register list of ``flow/honeyeater_vtx/procs.tcl``, 605 registers,
a superset of sign-off's 602; not one of the project's checks):

====== ========= =============================================== ==========================================================
Corner Mean (ps) Port registers off the mean (ps)                Latest
====== ========= =============================================== ==========================================================
SS     795.3     -18.3 to +37.0, and three at +100.1             ``vtx_tlast``, ``collector_tvalid``, ``u_collector.u_output.skid_valid``
FF     520.8     -17.6 to +31.0, and the same three at +84.2     the same three
====== ========= =============================================== ==========================================================

All but those three lie within 37 ps of the mean at both corners. The
three hang on ``leaf_clkbuf_8``, which the tree stage fed by
``port_leafbuf_1`` from ``clknet_3_7_1_clk_regs``; its driver stands at
x = 579 um and the copy at x = 754 um. Their clock path on the routed
wires (late arrivals, SS and FF)::

  clkbuf_3_7_1_clk_regs  out 739.7 ps   486.0 ps
  port_delay_8 (BUFx4)   in  830.3 ps   573.4 ps   out 894.8 ps   608.8 ps
  port_leafbuf_1         out 922.4 ps   625.1 ps
  leaf_clkbuf_8          out 949.4 ps   640.9 ps

The 175 um wire from ``clkbuf_3_7_1`` to the copy takes 90.6 ps at SS
and 87.4 ps at FF. In the ECO stage, once the feed of another leaf had
changed ``clknet_3_7_1_clk_regs``, that net was estimated from
placement, which read the three registers 44.5 ps before the mean, and
the step added ``port_delay_8`` (64.5 ps at SS, 35.4 ps at FF) above
them. The step's decisions on a net whose extraction it drops are only
as good as the placement estimate, which reads long clock wires short
here (the tree stage's own estimate of the same wire was 61.7 ps at SS,
derated). Less ``port_delay_8``'s own delay, the three would lie about
+36 ps after the mean at SS and about +49 ps at FF; that subtraction
leaves out the change of load on the wire, and taking the buffer out
was not tried.

The paths into the three registers need their late clock as the layout
stands: setup at their data pins reads +25.3, +41.5 and +22.3 ps at SS
(from ``vtx_tready`` and the collector's control), so a clock
100 ps earlier would miss setup there unless the hold buffers that the
late clock made necessary at FF (hold +8.0, +9.2 and +6.5 ps at FF) come
out with it.

Sign-off
--------

``signoff run signoff/honeyeater_vtx.toml -j 12`` on the build of commit
ec8f3c7, without ``--record`` (3,081 s; ``runs/signoff.csv`` keeps the
twelfth pass's row)::

  SIGNOFF OPEN honeyeater_vtx (not signed off): 29 passed; open: clocks; not applicable: frozen, antenna, rebuilt, faults

The clocks check is open only because its three port-skew items stand in
``signoff/pending``; they fail::

  port_skew/func/SS/clk fail 0.10013 ns (at most 0.05198), vtx_tlast$_SDFFE_PN0P_/CLK at 0.8954, mean 0.7953; 3 of 602 port registers over
  port_skew/func/TT/clk fail 0.090728 ns (at most 0.05198), vtx_tlast$_SDFFE_PN0P_/CLK at 0.7122, mean 0.6214; 3 of 602 port registers over
  port_skew/func/FF/clk fail 0.08417 ns (at most 0.05198), vtx_tlast$_SDFFE_PN0P_/CLK at 0.605, mean 0.5208; 3 of 602 port registers over

Everything else passes: setup +1.7 ps at SS (shift +606.1 ps), hold
+23.0, +14.5 and +6.5 ps at SS, TT and FF in both modes on the engines'
views, clock-pin slew 33.45 ps at TT, IR drop 0.578% (VDD) and 0.558%
(VSS), DRC, LVS, routing, equivalence, the gate-level bench, mutants,
coverage, power 231.5 mW.

Scan shift
----------

``make scan-shift SCAN_LEVELS=honeyeater_vtx`` on the final netlist, at
the same time as the sign-off: 20 chains of 91 to 2,962 flops shifted
(Verilator), PASS.

Own checks
----------

``make own-checks`` on the build and the sign-off folder above (02:46 to
03:00 UTC on 2026-12-29; exit 2 on the clock check, the cell ceiling
pending):

================================ ===========================================================
Check                            Result
================================ ===========================================================
flat timing, func, SS            setup +0.2 ps (in an engine), hold +17.7 ps, +17.7 ps across the engine pins (pass)
flat timing, func, FF            setup +240.0 ps, hold +4.8 ps, +7.5 ps across the engine pins (pass)
flat timing, shift, SS and FF    hold +17.7 and +4.8 ps (pass)
clock check, SS                  into the engines 47.8 to 116.1 ps, out of them 48.1 to 116.9 ps, against 109.6 ps (fail)
clock check, FF                  into the engines 27.6 to 80.1 ps, out of them 44.2 to 101.3 ps (pass)
IR sum                           worst VDD 0.916% at ``u_engine2`` (engine 0.817% and top 0.099%) against 2.5% (pass)
floorplans                       pass; the top at 63.9% utilization
size targets                     SLVT 10.8% of the top's 58,317 cells; 36,849 logic cells after synthesis against 32,000 (fail, pending)
================================ ===========================================================

The clock check's misses::

  check_clocks: FAIL honeyeater_vtx_clock_boundary_SS: the skew from u_engine2/trk_credit$_SDFF_PN0_/QN to g_relay[2].u_track_credit.g_stage[0].u_relay.control_out$_SDFF_PN0_/D is 116.9 ps, over 109.6 ps
  check_clocks: FAIL honeyeater_vtx_clock_boundary_SS: the skew from engine_cfg_wdata[12]$_DFF_P_/QN to u_engine3/config_write_data[12]$_DFF_P_/D is 116.1 ps, over 109.6 ps

They are now in ``signoff/pending``; the arrivals on these paths were
not traced.

Not done in this pass: the standalone hand-off views (``make
views-top``) were not written from this layout, and the sign-off ran
without ``--record``.

Excerpts
--------

The global route's congestion report (``global_route.log``), no overflow
on any layer::

  M2   1633582   305400   18.70%   0 / 0 / 0
  M3   2083835   183505    8.81%   0 / 0 / 0
  M4   1601933   237292   14.81%   0 / 0 / 0
  M5   1583428    20404    1.29%   0 / 0 / 0
  M6   1072870    89928    8.38%   0 / 0 / 0
  Total 9039800  836531    9.25%   0 / 0 / 0

The sign-off's worst setup path at SS (``timing/func/SS/setup.rpt``,
times in ns, capture clock shortened), from
``u_collector.beat_low[57]`` to
``u_collector.g_rank[0].u_rank.key[6][1]``, whose ranked list's gate
hangs below two of the tree stage's delay buffers and five of the tree
builder's::

      1.4921 ^ port_clkbuf_69184/Y (BUFx4_ASAP7_75t_L)
      1.5155 ^ port_clkbuf_99187/Y (BUFx4_ASAP7_75t_L)
      1.5372 ^ delaybuf_8_clk/Y (BUFx12_ASAP7_75t_L)   ... delaybuf_12_clk
      1.6734 ^ u_collector.g_rank[0].u_rank.u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
      1.7632 ^ u_collector.g_rank[0].u_rank.key[6][1]$_DFFE_PP_/CLK
      1.7718   data required time
      1.7701   data arrival time
      0.0017   slack (MET)
