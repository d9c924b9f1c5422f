Eighth pass
===========

The eighth pass takes the seventh pass's top (the sixth pass's clean
clone of commit 533dcad, brought to 7855724 and then 009726a) from its
ECO database through the last hold repair of commit f51102f, which now
also repairs slew and routes every signal net again, and then through
threshold swaps, final, stream and views, and signs it off again.

The clone and what was held back
--------------------------------

The clone (``/var/cache``, build folder beside it) was brought from
commit 009726a to f51102f with ``git pull``. The first ``make top
THREADS=12`` then found the engine's ECO stamp changed and started the
engine's ECO; it was stopped at once, before the stage wrote its
database (its log of the sixth pass, ``eco.out``, was overwritten by
the stopped session). The cause: commit 0684070, which moved the lock
loop of ``legalize_changes`` into ``lock_placed_cells`` and
``unlock_cells`` in ``flow/lib/eco_procs.tcl``, came after the
seventh pass's stamps were written, and the clone had not run make
since. The diff was read in full: the procedures lock the same cells
as before, and the engine (which keeps no wires) takes the branch
without a lock. As in the seventh pass, the stamps that this change
alone made stale were rewritten to the new contents and given back
their dates (``touch -r``): the engine's ECO and threshold-swap stamps
and the top's ECO stamp. The last hold repair's stamps of both levels
were left to make, since that stage's script changed. The engine's
last hold repair then ran (hold +7.2 ps, no pin over the slew limit on
its ECO's wires; it kept the ECO's database, so its threshold swaps,
final stage, GDS and views are those signed off in the sixth pass), and
every later stage of the top ran from its ECO's database, by ``make top
THREADS=12``.

The script that ran printed the start hold 1e12 times too large
(``sta::worst_slack`` gives ps); commit a7e0ffa mends that message only.

The last hold and slew repair
-----------------------------

On the ECO's wires the top read -20.1 ps of hold (891 endpoints) and one
pin over Liberty's slew limit. With every placed cell locked,
``repair_design -slew_margin 12.5`` found 4 slew misses against 280 ps,
resized 1 cell and inserted 3 buffers, and ``repair_timing -hold``
inserted 1,370 hold buffers to +10.0 ps. The legalizer then placed
the new and resized cells around the locked ones (total displacement
1,397 um, at most 4.2 um). Then 51,898 signal nets lost their wires,
1,117 clock nets kept theirs, and 1,752 nets had none (new nets, and
nets that the repair had cleared); the router took 1 h 16 min at 12 threads (rounds of
22, 34, 14 and 6 minutes, then seconds) from 14,894 violations to 0.

========================= ========= ========== ========= ======== ===========
Stage                     Time (s)  WNS (ps)   TNS (ps)  Hold     Cells
========================= ========= ========== ========= ======== ===========
ECO (seventh pass)        4,781     -54.4      -535.2    -20.1    52,173
last repair, before route -         -54.4      -535.2    +10.0    53,546
last repair, routed       5,051     -62.8      -898.1    -3.9     53,546
threshold swaps           304       +8.2       0         +0.1     53,546
final, stream             132, 55   -          -         -        -
views (slow, typ., fast)  164, 116, 116 -      -         -        -
========================= ========= ========== ========= ======== ===========

Each row is the stage's own report line (``build/honeyeater_vtx/reports``;
hold is the worse of the slow and fast corners). The route moved hold
from +10.0 ps to -3.9 ps at FF on ``u_engine0/cand_data[6]`` into
``g_relay[0].u_candidate.data_stage[123]``, an engine output that the
repair had left with its one placement buffer; the threshold swaps put
199 cells on the fastest flavour (setup -62.8 to +8.2 ps) and one cell a
flavour slower for hold (+0.1 ps at SS, on
``u_engine0/cand_data[68]`` into
``g_relay[0].u_candidate.data_stage[185]``).

The top's sign-off
------------------

``make signoff-top THREADS=14 SIGNOFF_FLAGS=--record`` on that clone
(commit f51102f's files, 5,764 s): **SIGNOFF FAIL honeyeater_vtx**, 27
groups passed; failed: slack, only because the pending hold row no longer
fails (the row is taken out); open: electrical (one pin's slew). Its top
rows of ``runs/signoff.csv`` are the ones committed.

================================ ===========================================
Item                             Reading
================================ ===========================================
setup, func, SS                  +7.9 ps, ``vtx_tready`` into the output clock gate's enable (pass)
hold, func and shift             +0.1 ps at SS, +5.7 ps at TT, +1.8 ps at FF (pass; each worst path leaves ``u_engine0`` by its view)
IR drop                          VDD 0.63%, VSS 0.61% against the top's 1.0% (pass)
slew, func and shift             0.3882 ns at SS, 0.3741 ns at TT, 0.367 ns at FF against 0.32 ns, one pin, ``u_router.g_pending[3].pending_word[104]$_DFF_P_/D`` (open)
DRC, LVS, routing, grid          pass; the deck ran on 276 of 1,377 windows
equivalence, gate-level bench    pass
power on the workload            231.10 mW, each engine counted at 48.82 mW
================================ ===========================================

Excerpts of sign-off's reports (``timing/func/SS/setup.rpt``,
``timing/func/*/hold.rpt``, worst paths first;
``timing/func/SS/max_slew.rpt``)::

    setup, func, SS
    Startpoint: vtx_tready (input port clocked by clk)
    Endpoint: u_collector.u_output.u_out_gate.u_icg      0.0079   slack (MET)
    Startpoint: u_router.e_fields[36]$_DFF_P_
    Endpoint: u_router.g_pending[3].pending_word[36]$_DFF_P_
                                                         0.0103   slack (MET)
    hold, func, SS
    Startpoint: u_engine0
    Endpoint: g_relay[0].u_candidate.data_stage[185]$_DFF_P_
                                                         0.0001   slack (MET)
    hold, func, TT
    Startpoint: u_engine0
    Endpoint: cfg_rdata[17]$_DFF_P_                      0.0057   slack (MET)
    hold, func, FF
    Startpoint: u_engine0
    Endpoint: g_relay[0].u_candidate.data_stage[123]$_DFF_P_
                                                         0.0018   slack (MET)
    max slew, SS
    Pin                                                  Limit      Slew       Slack
    u_router.g_pending[3].pending_word[104]$_DFF_P_/D    0.320000   0.388166   -0.068166 (VIOLATED)

The slew pin's net (``net7157``) is driven by a BUFx6f (``place7158``)
at 493.5 um and loads two registers, at 501.7 um and at 649.4 um in the
same row band; its driver and loads are those of the seventh pass,
where sign-off found no slew miss on it. It reads nearly as slow at FF
as at SS, so its wire sets the slew: the route of every signal net laid
it anew after the slew repair had read it under 280 ps on the ECO's
wires. The seventh pass's pin (``_56479_/Y``, 0.3225 ns) is now under
the limit. No stage repairs slew after the last route.

.. image:: images/honeyeater_vtx_final_eighth.png

The top of the eighth pass that sign-off read, every wire drawn
(``flow/lib/image.tcl`` with ``STAGE=final`` on its final database).

The own checks and the scan shift
---------------------------------

``make own-checks`` on the same clone after sign-off (06:48 to 07:14
UTC): flat timing, clock arrivals, IR sum and the final targets.

================================ ===========================================
Check                            Reading
================================ ===========================================
flat setup, func, SS             +7.9 ps at the top's endpoints, as sign-off; +0.2 ps in each engine, as alone
flat hold, func and shift, SS    -14.4 ps, 54 endpoints, ``u_engine0/cand_data[49]`` into ``g_relay[0].u_candidate.data_stage[166]`` (sign-off on the views: +0.1 ps)
flat hold, func and shift, FF    -10.2 ps, 196 endpoints, ``u_engine0/cand_data[104]`` into ``g_relay[0].u_candidate.data_stage[221]`` (sign-off: +1.8 ps)
flat hold in the engines         +24.2 ps at SS, +7.2 ps at FF, as alone
clock arrivals, SS               skew into the engines 178.3 to 274.6 ps, out of them 12.0 to 68.7 ps, against 109.6 ps
clock arrivals, FF               skew into the engines 95.3 to 174.5 ps, out of them 31.3 to 81.1 ps
IR sum                           pass: worst VDD 0.916% at ``u_engine2`` (engine 0.817% + top 0.099%), against 2.5%
final floorplans and targets     pass (top utilization 63.6%, 53,546 cells, 10.3% SLVT), but the top's cells after synthesis (36,854 against 32,000; pending)
================================ ===========================================

Every flat hold miss leaves an engine by a ``cand_data`` pin into a
candidate relay register: the paths that sign-off reads on the views at
+0.1 to +1.8 ps (next section). The top's register tree spreads
243.3 ps at SS (826.1 to 1,069.4 ps) and 196.3 ps at FF, as in the
seventh pass; the registers that feed the engines still sit late in it.

``make scan-shift SCAN_LEVELS=honeyeater_vtx`` on this final netlist of
the top (Verilator, beside the sign-off): 20 chains of 91 to 2,962
flops, each shifted through in 59 s, pass.

The engine's view and hold out of the engine
--------------------------------------------

Flat hold had read 17.6 ps worse than sign-off on the path out of
``u_engine2/cand_data[68]`` in the seventh pass. A session on the
engine's final database at the slow corner, on the extraction that its
slow view was written from, with the engine's constraints as the view
session reads them and every derate set to 1.0, timed
``cand_data[68]``::

    min path: register clock 304.88 ps, falling output at 435.12 ps
    max path: register clock 317.43 ps, rising output at 458.60 ps
    view (abstract_slow.lib): cell_fall 436.13 to 446.16 ps and
              cell_rise 439.00 to 450.79 ps at 1.44 to 5.76 fF

The same clock path reads 12.6 ps later in the max analysis than in the
min analysis (the Liberty's pin capacitances differ between the two:
11.89 fF against 12.48 fF at the clock port). In the OpenSTA source
read for this (``MakeTimingModel``, a public version, not checked
against the one installed), ``write_timing_model`` builds each
register-to-output arc from one analysis, one table per output edge.
Every entry of the view's tables for this pin lies above the min path's
arrival, already at the table's least load (436.13 ps falling against
435.12 ps at the session's 12.8 fF); so the top reads hold out of an
engine on an arc later than the engine's earliest, which is the
direction of the flat-against-view gap and, with the 12.6 ps of the
clock path, about its size. The arcs at the top's own loads and the
rest of the gap were not measured. Sign-off reads the views; the flat
check reads the engines' own cells. A flow that repairs the top's hold
on the views leaves that much too little on the paths out of the
engines; the next layout of the top can give those paths the margin in
its repair (not yet done).

A trial of a slew repair that keeps wires
-----------------------------------------

A scratch clone of commit 79806d1 (``/var/cache``; the threshold-swapped
top of this pass copied in, the last repair's extraction and the engine's
views linked from the clone above) ran a trial session at 8 threads,
beside a CI run: the top loaded as the threshold swaps
load it, then, with every placed cell locked, ``repair_design
-slew_margin 12.5``, the new cells legalized around the others, and only
the changed nets and their neighbours' signal nets routed again
(``take_wires_off changed``, ``route_eco``), then a new extraction. It is
no flow stage, and its database is in no sign-off.

================================ ===========================================
Step                             Reading
================================ ===========================================
start (threshold swaps' layout)  setup +8.2 ps, hold +0.1 ps, one pin over the slew limit (388.17 ps at ``u_router.g_pending[3].pending_word[104]/D``)
repair                           2 pins over 280 ps, 2 BUFx2 inserted (at 509 to 513 um), every other cell locked (legalization displacement 0.8 um in all)
route                            35 nets routed again, 54,353 kept, 381 had none; violations 280, 162, 161, 0 in four rounds; 58.5 min
after the route, new extraction  setup +8.0 ps, hold -0.6 ps at SS (``u_engine0`` into ``g_relay[0].u_candidate.data_stage[185]``, the path at +0.1 ps before), no pin over the slew limit
================================ ===========================================

So a route that keeps the wires reached 0 violations here, with two new
cells and no DRT-1231 stop; the two routes that kept wires and got stuck
(seventh and sixth passes) had each stopped on DRT-1231 first and then
been routed again in the same session. Its first round still took 27
minutes and read 280 violations (metal spacing 63 on M1 and 100 on M2,
shorts 24 on M2 and 35 on M4, the rest end-of-line and cut spacing),
many for 35 nets; where they lay was not listed. Hold moved by 0.7 ps on
a path through neither new buffer (its launch clock at the engine pin
read 425.1 ps against 424.9 ps before); whether the router rewired
nets on it or the new extraction reads them differently was not
traced. A last fixes stage of this kind needs a hold margin of its
own; it is not yet written.
