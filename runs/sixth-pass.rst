Sixth pass
==========

The sixth pass traces the two top misses that the fifth pass left
untraced in its timing (the setup miss from ``vtx_tready`` and the flat
func hold gap out of the engines), mends both in the flow, and lays the
top out again from its floorplan on the signed-off engine's new views.

The setup miss from vtx_tready
------------------------------

Sign-off's setup miss of the fifth pass's top (-27.9 ps at SS) runs from
the input port ``vtx_tready`` into ``collector_tvalid`` and the output
clock gate's enable, through ten hold buffers. On the trial of the last
hold repair stage (a copy of that top, threshold-swapped), sign-off's
timing at FF, run again in OpenSTA from its own script with a report of
the paths through ``hold18170``, reads those endpoints' hold at +47.8 ps
(``vtx_tlast``), +49.1 ps, +57.3 ps (``collector_tvalid``) and +98.0 ps
(the clock gate's enable): the buffers were more than sign-off needs.

The port's input delay counts from a reference register that
``at_mean_arrival`` chooses when the constraints are read. Sign-off reads
the extraction first; every flow stage read the constraints first. On
that trial database (``vt_swap.odb`` with its extraction), read as the
flow read it, the mean arrival of ``clk`` was 614 ps at the slow corner
and 363 ps at the fast, and the register chosen was
``g_relay[0].u_track.data_in[46]``. On the extracted wires the means are
852 ps and 532 ps, and that register arrives 44.3 ps and 40.3 ps before
them: every ``clk`` port path was timed 40 ps early, its setup optimistic
at the slow corner and its hold pessimistic at the fast. Read after the
extraction, the two-corner session chooses
``u_registers.counter[471]``, 0.8 ps and 1.0 ps off the means, and reads
``vtx_tready`` into ``collector_tvalid`` at -25.0 ps of setup and
+58.6 ps of hold, where sign-off read -27.9 ps and +57.3 ps.

Mended: the routed stages (ECO, last hold repair, threshold swaps) read
their extraction before the constraints (commit 7459f39), and the stages
after the tree estimate the wires from placement before reading them
(commit ebaf0a5, the flow's common loading, an input of every stage of
both levels).

The flat func hold gap out of the engines
-----------------------------------------

Flat timing read -22.7 ps of func hold at SS into
``g_relay[0].u_candidate.data_stage[181]`` from ``u_engine0/cand_data[64]``,
where sign-off, timing the engine on its view, read -10.4 ps. Three
things were measured:

- The top derates the engine's arc like any cell's. On the fifth pass's
  final top (its own final database and extraction, slow corner, the
  project's constraints), the arc from ``u_engine0/clk`` to
  ``cand_data[64]`` reads 438.45 ps in that hold path, and 461.53 ps with
  the global derates set to 1.0 (0.95 of it).
- ``write_timing_model`` writes the same table with and without the
  engine's derates: 434.90 ps from ``clk`` to ``cand_data[64]`` (rise, at
  the least load) in four sessions on the signed-off engine's final
  database, with the constraints read before or after the extraction and
  the derates as set or at 1.0.
- The abstract writer read the constraints (whose port-budget search
  times the block) before the extraction, and wrote the view with no
  timing report between: the fifth pass's slow view reads 423.60 ps
  there, and its fall arc is 9.4 ps under the tables of those four
  sessions, each of which reported a path before writing, at each of the
  three loads compared (1.44, 23.04 and 46.08 fF). The cause is taken to
  be timing left from before the extraction; it was not traced inside the
  tool.

A first mend (commit 7459f39) divided the views' delay arcs by the late
derate, on the reading that the view carried it; the four sessions above
showed that it does not, and commit 7a71de5 took the division out before
any stage after the top's grid had used it. The abstract writer now reads
the extraction first (commit ebaf0a5). The gap between flat timing and
sign-off on this path is not explained by these: the views written after
the extraction put the arc later still (by about 9 ps at the top's load),
so that sign-off's hold on it should read better and flat timing worse.
Open; the sixth pass's own checks measure it again.

The views changed, and make kept the old layout
-----------------------------------------------

The new engine views left the top's floorplan database byte for byte as
it was (it holds no Liberty), and every later stage's stamp named only
the stage before it: make went from the floorplan straight to the
detailed route of the old global route. Every stage of the top now stamps
the engine's views (commit ac97a81).

The top laid out again
----------------------

The clean clone of the fifth pass (``/var/cache`` checkout, the engine's
final database and GDS held back with ``make -o`` since the flow's
scripts changed), brought to commit 7a71de5, rebuilt the engine's three
views and the top from its grid at 12 threads (``make top THREADS=12``),
beside the clean engine pass below (4 threads).

========================= ========= ========== ========= ======== ===========
Stage                     Time (s)  WNS (ps)   TNS (ps)  Hold     Cells
========================= ========= ========== ========= ======== ===========
grid                      210       -          -         -        -
global placement          380       -138.8     -49,716   +37.5    40,488
placement                 66        +58.9      0         +37.8    40,890
clock tree                120       -780.8     -38,311   -853.5   42,328
tree repair               244       -18.6      -28.8     +1.9     49,747
global route              112       -48.9      -15,166   -27.4    49,747
detailed route            3,863     -53.8      -2,057    -50.3    49,747
ECO, after repair         -         +10.5      0         +10.0    52,334
ECO, after its route      9,117     -53.8      -460.1    -24.2    52,334
========================= ========= ========== ========= ======== ===========

Each stage's own report line (``build/honeyeater_vtx/*.log``): the tree
and its repair on placement estimates, the global route on the router's
parasitics, the detailed route and the ECO on their extractions; hold is
the worse of the slow and fast corners. The global route had no overflow
(9.21% of the resources used, M2 18.05% the most). The detailed route
ended with 0 violations. Against the fifth pass's clean clone, the tree
repair ended with 1,223 fewer cells (49,747 against 50,970) and -18.6 ps
of setup against +5.8 ps, and the detailed route read -53.8 ps against
-97.7 ps; the ECO's repair read +10.5 ps and +10.0 ps of hold (fifth
pass: +2.6 ps and +10.0 ps), with 91 buffers for slow loads and two
delay buffers ahead of the register tree (the latency gap went from
+81.4 ps to +3.7 ps).

The global route's usage table (``global_route.log``)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1633668        294906           18.05%             0 /  0 /  0
    M3             2083835        181036            8.69%             0 /  0 /  0
    M4             1601933        242590           15.14%             0 /  0 /  0
    M5             1583428         18775            1.19%             0 /  0 /  0
    M6             1072870         95646            8.91%             0 /  0 /  0
    M7             1064152             8            0.00%             0 /  0 /  0
    Total          9039886        832961            9.21%             0 /  0 /  0

The detailed route's worst setup endpoints were the collector's beat
registers (``u_collector.beat_low[38]`` at -53.8 ps), which the ECO's
repair brought to +10.5 ps on the same wires.

The ECO stage of commit 7a71de5 kept the wires of every net that its
changes left alone (47,992 nets) and routed 2,597 nets again. The router
stopped in its third round with DRT-1231 (a pin without an access point)
on ``u_router.c_fields[52]/SI``, and again on
``engine_cfg_wdata[48]/D``; each time the stage took that net's wires off
and routed again from the first round. The third try passed its third
round, but its violations went 7,597, 2,273, 2,174, 1,517 and then stayed
at 1,509 from the sixth round to the 64th: M1 and M2 spacing (258 and
404), M2 shorts (464), end-of-line keep-outs and cut spacing on V3 and V5,
many between clock nets (``clknet_0_*``, ``u_registers.setting_clk``) and
the rails. The database has those violations and is not used further.
The ECO stage again routes every signal net (commit b9632e0). The cause
of the stuck violations was not traced.

The clean engine pass
---------------------

The flow's changes reach every stage of the engine after its tree, so a
clean clone of commit 533dcad builds the engine again from synthesis
(``make engine THREADS=4`` and then ``make signoff-engine``), beside the
top above. Its ECO stage started on the scripts of that commit; commits
f2c6b16 and b9632e0 changed only the branch of the ECO procedures that
keeps wires, which the engine does not take. The engine's stages ran at
4 threads beside the top's 12, and took longer than in the third pass
(detailed route 8,490 s against 4,486 s).

========================= ========= ========== ========= ======== ===========
Stage                     Time (s)  WNS (ps)   TNS (ps)  Hold     Cells
========================= ========= ========== ========= ======== ===========
synthesis                 210       -          -         -        -
global placement          503       -63.7      -2,339    +12.4    50,169
placement                 127       -7.7       -125.2    +12.5    50,468
clock tree                141       -73.2      -6,358    -390.2   51,080
tree repair               1,832     -29.2      -358.4    +8.4     53,425
global route              134       -71.4      -5,561    -7.9     53,425
detailed route            8,490     -51.4      -1,637    -8.8     53,425
ECO, after repair         -         +9.9       0         +10.0    53,705
ECO, after its route      7,755     -10.9      -56.1     +7.2     53,705
last hold repair          115       -10.9      -56.1     +7.2     53,705
threshold swaps           351       +0.2       0         +7.2     53,705
========================= ========= ========== ========= ======== ===========

The detailed route and the ECO's route (every net) ended with 0
violations. The last hold repair found no hold miss and kept the ECO's
database; its copies kept the ECO's date, older than the stage's stamp,
so that the next make call ran the stage again (commit 7166b3e dates the
copies). Final, stream and the three views took 117, 17 and 98 to 100 s.

The engine's sign-off on that clone (``make signoff-engine THREADS=4``,
2,372 s, without ``--record``): **SIGNOFF PASS vtx_engine**, 30 checks
passed, frozen, antenna, rebuilt and levels not applicable. Its figures:

================================ ===========================================
Item                             Reading
================================ ===========================================
setup, func, SS                  +0.21 ps (``g_lane[0]`` residual into its multiplier)
setup, func, TT / FF             +273.6 ps / +419.2 ps
hold, func and shift, SS/TT/FF   +24.2 ps / +13.5 ps / +7.2 ps
clock-pin slew, TT               44.75 ps against 60 ps
port-register skew, SS           13.6 ps against 52.0 ps
IR drop                          VDD 0.817%, VSS 0.675% against 1.5%
slew, capacitance                worst 0.297 ns against 0.32 ns; 11.5 fF against 23.04 fF
DRC, LVS, routing                pass; 0 of 54,093 signal nets open
power on the workload            48.82 mW
cells after synthesis            47,411
================================ ===========================================

.. image:: images/vtx_engine_final_sixth.png

The signed-off engine of that clone, every wire drawn
(``flow/lib/image.tcl`` with ``STAGE=final`` on its final database).

Before ``make`` went on to the top in that clone, the last hold repair's
copies were dated with ``touch``, as commit 7166b3e's stage now dates
them, so that make did not run the stage again.

The top on the new engine
-------------------------

The same clone then built the top from synthesis to its global route on
the new engine's views (``make build/honeyeater_vtx/global_route.odb
THREADS=6``, commit 533dcad's files, which the top's stages to the global
route share with the later commits): synthesis 160 s, grid 239 s,
global placement 510 s, placement 69 s (+10.1 ps), tree 128 s, tree
repair 298 s (-19.6 ps, hold +8.3 ps, 50,494 cells), global route 246 s
(-61.4 ps, TNS -6,329 ps, hold -68.1 ps on the router's parasitics; no
overflow, 9.23% of the resources used). The next session goes on from there
with the later commits' ECO stage (every signal net routed again), whose
stamps the engine's ECO and last hold repair stages will also read as
changed: their scripts changed since 533dcad only in the branch that keeps
wires and in the copies' dates, which the engine does not use or which
do not change its database.

