Fifteenth pass
==============

The fifteenth pass takes the fourteenth pass's top on from its clock
fixes (``port_fix``, kept: its stamp matched the files of commit
b031906) through the last fixes, their second run, fill, stream and the
abstracts, with the flow of commit b031906. That commit runs the top's
own last fixes where setup lies under 5 ps, the target of their
hold-buffer step, and weighs each corner's hold slack against the
buffer's delay at that corner (``flow/lib/eco_fix.tcl``,
``flow/honeyeater_vtx/eco_fix.tcl``). All stages ran at 12 threads
(``make top THREADS=12``, 15:09 to 16:37 UTC on 2026-12-29), with the
engine's views held as built in the eleventh pass (``make ... -o`` on
the engine's views and GDS).

Last fixes
----------

The first run started from the clock fixes' -58.0 ps and took eight
hold buffers off paths under the 5 ps target, where the fourteenth
pass's rule had taken seven (``eco_fix.log``)::

  eco: took hold12658 out of the path to u_collector.u_output.skid_valid$_SDFFE_PP0P_/D (setup -58.0 ps), 54.6 ps of hold to spare
  eco: took hold12660 out of the path to vtx_tlast$_SDFFE_PN0P_/D (setup -55.0 ps), 54.6 ps of hold to spare
  eco: took hold12400 out of the path to collector_tvalid$_SDFFE_PN0P_/D (setup -38.7 ps), 55.7 ps of hold to spare
  eco: took hold11818 out of the path to g_link[3].u_link_rx.main_data[35]$_DFFE_PP_/D (setup 1.5 ps), 13.5 ps of hold to spare
  eco: took hold24826 out of the path to u_collector.g_rank[0].u_rank.key[6][5]$_DFFE_PP_/D (setup 4.9 ps), 86.5 ps of hold to spare
  eco: took hold12336 out of the path to u_collector.g_rank[0].u_rank.id[0][25]$_DFFE_PP_/D (setup 5.0 ps), 49.3 ps of hold to spare
  eco: took hold23814 out of the path to u_collector.u_output.skid_valid$_SDFFE_PP0P_/D (setup -34.7 ps), 42.9 ps of hold to spare
  eco: took hold23809 out of the path to vtx_tlast$_SDFFE_PN0P_/D (setup -5.2 ps), 32.8 ps of hold to spare
  eco: took out 8 hold buffers, setup now 8.2 ps, hold -0.6 ps
  eco: g_link\[0\].u_link_rx.u_track_fifo.g_entry\[0\].u_gate.u_icg clocked later by 1 buffers, setup now 31.4 ps

``hold11818`` is the buffer that the fourteenth pass's sign-off found
on its one setup miss. The stage's slew repair then inserted one buffer
and its hold repair 21 (setup +8.8 ps, hold +5.4 ps before the route).
The route stopped once on ``engine_trk_data[476]/SE`` (DRT-1231), as in
the fourteenth pass, and its second session ended with 0 violations:
setup +6.5 ps and hold -6.2 ps (TNS -21.4 ps) at FF, on the same scan
paths into link 0's track FIFO as in the fourteenth pass.

The second run read setup +6.0 ps on that route's extraction, over the
target, so the top's own fixes did not run; its hold repair inserted
14 buffers at 13 endpoints, and its route, after the same DRT-1231, ended
with 0 violations: setup +6.0 ps and hold +5.1 ps, 58,323 cells.

Stages
------

========================== ========= ========= ======== ====== ========
Stage (top)                WNS (ps)  TNS (ps)  Hold     Cells  Time (s)
========================== ========= ========= ======== ====== ========
clock fixes (kept)         -55.8     -145.2    +8.1     58,294 -
last fixes, after repair   +8.8      0         +5.4     58,309
last fixes, after route    +6.5      0         -6.2     58,309 2,218
second run, after repair   +6.0      0         +5.0     58,323
second run, after route    +6.0      0         +5.1     58,323 2,246
final                                                          92
========================== ========= ========= ======== ====== ========

Setup is at SS; hold is the worse of SS and FF, with the engines' arcs
derated to 0.90 on the early side in the last fixes' rows. Worst setup
endpoints after the second run (``eco_refix_endpoints.txt``)::

  u_collector.u_output.skid_valid$_SDFFE_PP0P_/D  1747.27 1741.31    5.95 (MET)
  vtx_tlast$_SDFFE_PN0P_/D                         1752.53 1744.41    8.11 (MET)
  u_router.u_cosine_squared.high_wide[21]$_DFF_P_/D 1794.26 1785.46    8.79 (MET)

Routed layout
-------------

``images/honeyeater_vtx_final_fifteenth.png`` (``make
build/honeyeater_vtx/final.png``): the same floorplan as the
fourteenth pass; the changes are 23 and 14 cells.

Sign-off
--------

``signoff run signoff/honeyeater_vtx.toml -j 12 --record`` on the
fifteenth pass's final database (16:38 UTC, 3,540 s)::

  PASS  slack        36 of 36 items passed, 2291 s
  PASS  clocks       16 of 16 items passed, 3197 s
  figures: ... setup_slack_ns=0.003879 hold_slack_ns=0.005075 ...
  SIGNOFF PASS honeyeater_vtx: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=============================== =================================================================
Check                           Result
=============================== =================================================================
setup, func, SS                 +3.9 ps: ``vtx_tready`` to ``u_collector.u_output.skid_valid`` (next: +6.0 ps to ``vtx_tlast``, +8.8 ps in the router)
setup, func, TT and FF          +161.0 ps and +248.5 ps
hold, func and shift            +23.2 ps at SS, +14.4 ps at TT, +5.1 ps at FF (scan path from ``g_link[0].u_link_rx.u_track_fifo.entry[4]`` to ``entry[213]/SI``)
port skew of clk                28.1 ps at SS, 25.6 ps at TT, 23.5 ps at FF (``g_link[0].u_link_rx.main_last``), 0 of 602 over 51.98 ps
clock-pin slew                  33.45 ps at TT against 60 ps
slew and capacitance            0 pins over
IR drop                         VDD 0.578%, VSS 0.558% against 1.0%
DRC, LVS, routing               pass; 0 opens, 0 shorts, 0 router violations
=============================== =================================================================

Worst setup path at SS (``timing/func/SS/setup.rpt`` of the sign-off folder, columns cut at 110 characters, the clock paths shortened to their last lines)::

  Startpoint: vtx_tready (input port clocked by clk)
  Endpoint: u_collector.u_output.skid_valid$_SDFFE_PP0P_
            (rising edge-triggered flip-flop clocked by clk)
  Path Group: clk
  Path Type: max
  Fanout       Cap      Slew     Delay      Time   Description
  -------------------------------------------------------------------------------------
                                0.0000    0.0000   clock clk (rise edge)
  ...
      16   11.3905    0.0214    0.0305    0.8453 ^ clkbuf_4_10__f_u_router.g_pending[2].pending_clk/Y (BUFx12_AS
                      0.0224    0.0025    0.8478 ^ u_router.g_pending[2].pending_word[124]$_DFF_P_/CLK (SDFHx1_A
                                0.5200    1.3678 v input external delay
       1    6.9814    0.0333    0.0166    1.3843 v vtx_tready (in)
       2    3.7563    0.0238    0.0362    1.4205 v input617/Y (BUFx2_ASAP7_75t_L)
       2    3.0349    0.0196    0.0334    1.4539 v hold11057/Y (BUFx2_ASAP7_75t_L)
       1    0.8272    0.0118    0.0334    1.4874 v hold18491/Y (BUFx2_ASAP7_75t_R)
       1    0.8339    0.0118    0.0295    1.5169 v hold23810/Y (BUFx2_ASAP7_75t_R)
       1    0.6670    0.0198    0.0431    1.5600 v _65295_/Y (OR4x1_ASAP7_75t_L)
       1    0.5608    0.0106    0.0316    1.5916 v hold23811/Y (BUFx2_ASAP7_75t_R)
       1    0.7855    0.0116    0.0288    1.6205 v hold18492/Y (BUFx2_ASAP7_75t_R)
       1    0.6555    0.0110    0.0288    1.6493 v hold23812/Y (BUFx2_ASAP7_75t_R)
       1    0.5302    0.0104    0.0282    1.6775 v hold11058/Y (BUFx2_ASAP7_75t_R)
       1    0.7851    0.0116    0.0288    1.7062 v hold23813/Y (BUFx2_ASAP7_75t_R)
       1    0.5434    0.0123    0.0117    1.7180 ^ _65296_/Y (INVx1_ASAP7_75t_R)
       1    0.6311    0.0111    0.0254    1.7433 ^ hold11059/Y (BUFx2_ASAP7_75t_R)
                      0.0111    0.0001    1.7434 ^ u_collector.u_output.skid_valid$_SDFFE_PP0P_/D (SDFHx1_ASAP7_
                                          1.7434   data arrival time
                                1.0396    1.0396   clock clk (rise edge)
  ...
       1   13.3703    0.0251    0.0345    1.6540 ^ clkbuf_3_7_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
       4   21.1198    0.0346    0.0385    1.6926 ^ clkbuf_3_7_1_clk_regs/Y (BUFx12_ASAP7_75t_L)
       1   16.3528    0.0293    0.0566    1.7491 ^ port_leafbuf_1/Y (BUFx12_ASAP7_75t_L)
       7    3.9408    0.0167    0.0515    1.8006 ^ leaf_clkbuf_8/Y (BUFx8_ASAP7_75t_L)
                      0.0168    0.0001    1.8007 ^ u_collector.u_output.skid_valid$_SDFFE_PP0P_/CLK (SDFHx1_ASAP
                               -0.0300    1.7707   clock uncertainty
                                0.0000    1.7707   clock reconvergence pessimism
                               -0.0235    1.7473   library setup time
                                          1.7473   data required time
  slack +0.0039 ns

The input path runs through nine hold buffers (268 ps at SS); the hold
that they serve was not read. The last fixes' second run took none of
them, since it read this endpoint at +6.0 ps, over its 5 ps target.

The figures went to ``runs/signoff.csv``. Sign-off reads the worst setup
endpoint 2.1 ps worse than the second run's own timing (+6.0 ps), as in
the fourteenth pass (2.0 ps).

Own checks
----------

``make own-checks`` on this pass's build and sign-off folder (flat
timing, the clock check, the IR sum and the size targets in parallel):

============================ ==============================================================
Check                        Result
============================ ==============================================================
flat timing, func, SS        pass: setup +3.9 ps at the top's endpoints, as sign-off, +0.2 ps in the engines, +189.2 ps across the engine pins; hold +17.5 ps, across the engine pins +17.5 ps
flat timing, func, FF        pass: setup +248.5 ps; hold +5.1 ps, across the engine pins +7.4 ps
flat timing, shift, SS, FF   pass: hold +17.5 ps and +5.1 ps
clock check, SS              pass: into the engines 17.8 to 86.1 ps, out of them 18.1 to 87.0 ps, limit 109.6 ps (116.1 and 117.0 ps with the setup uncertainty counted in)
clock check, FF              pass: into the engines -2.4 to 50.1 ps, out of them 14.2 to 71.4 ps
IR sum                       pass: worst VDD 0.916% at ``u_engine2`` (engine 0.817%, top 0.099%) against 2.5%
floorplans                   pass (both levels)
size targets                 SLVT 10.8% of the top's 58,323 cells; the top's 36,849 logic cells after synthesis against 32,000 (fail, pending)
============================ ==============================================================

The clock check's worst paths are those traced in the fourteenth pass's
record: out of ``u_engine2`` from ``trk_credit`` to
``g_relay[2].u_track_credit.g_stage[0].u_relay.control_out`` (87.0 ps)
and into ``u_engine3`` from ``engine_cfg_wdata[12]`` (86.1 ps), each
relay on another engine's feed.

``make scan-shift SCAN_LEVELS=honeyeater_vtx`` on the final netlist: 20
chains of 91 to 2,962 flops shifted (Verilator), PASS.
