Fifth pass
==========

The fifth pass routes and signs off the clean ``make signoff`` clone's top
with the mended ECO stage, traces the gap between the project's flat
timing and sign-off at the top's own endpoints, and finds the cause of the
top's IR drop at the engines.

Flat timing against sign-off at the top's ports
-----------------------------------------------

The fourth pass's flat timing (``make own-checks``, func mode at SS) read
-117.6 ps of setup at the top's own endpoints where sign-off, timing the
top on the engine's Liberty view, read -18.2 ps. Both worst paths run from
the input port ``trk0_tvalid`` into ``g_link[0].u_link_rx.main_data[8]``.
The port's input delay is budgeted from a reference register chosen by
``at_mean_arrival`` (the register nearest the mean clock arrival), which
the project's SDC calls in whatever session reads it. Sign-off's effective
SDC of the top names ``g_link[3].u_link_rx.main_data[4]$_DFFE_PP_/CLK``;
the flat session, whose registers include the four engines', chose
``engine_cfg_wdata[15]$_DFF_P_/CLK``, whose clock arrives at 896.1 ps at
SS, so every link input launched about 100 ps later than sign-off's.

The flat check now reads the top's constraints as sign-off applied them:
the effective SDC of sign-off's timing run of that mode and corner
(written in ns, fF and kOhm, and read in those units), so that the top's
port budgets count from the top's own registers as the limits define
them (commit 5257870). The first trial read the file in the session's
ps and failed every endpoint by about 1 ns. The second, in ns, gave the
engines' endpoints -204.9 ps of setup at SS: without the project SDC's
arrival search between the two reads of the parasitics, the second read
of each engine's SPEF (``read_spef -path``) doubled the wire capacitance
of the engines' nets (``u_engine0/_06250_``: 26.6 fF against 13.3 fF, seen
with ``report_net`` in both sessions). The check now reads the parasitics
once, and stops when the file's clock period is not in ns. A copy of
the top's sign-off folder without its timing runs makes the check fail
(``... effective.sdc is missing``).

On the fourth pass's clean clone (sign-off outputs of commit d8e1715's
top), the changed check reads:

============ ========== ============ ========= ===========
Mode, corner Setup, top Setup, whole Hold, top Hold, whole
============ ========== ============ ========= ===========
func, SS     -18.2 ps   -18.2 ps     -28.2 ps  -40.4 ps
func, FF     +223.4 ps  +223.4 ps    -49.8 ps  -77.6 ps
shift, SS    +514.2 ps  +514.2 ps    -54.1 ps  -81.6 ps
shift, FF    +674.5 ps  +674.5 ps    -49.8 ps  -93.5 ps
============ ========== ============ ========= ===========

The top's own endpoints now read sign-off's figure in func mode at SS
(setup -18.2 ps, TNS -94.3 ps over 17 endpoints; hold -28.2 ps). The
worst hold is on paths from the top's registers into the engines'
registers: at FF, ``engine_trk_data[96]`` into
``u_engine3/track_data[96]`` reads -77.6 ps flat against -62.8 ps at the
engine's pin on its view. On that path the engine's clock pin arrives at
418.0 ps and its register at 623.5 ps (205.5 ps inside the engine at FF),
while the top's register is clocked at 449.1 ps: the fourth pass's ECO put
the engine feed late (see the fourth pass's record), so the engines'
registers capture 174 ps after the top's launch. The 15 ps between flat
timing and the view on this path was not traced further here.

The top's IR drop at the engines
--------------------------------

The fourth pass's top sign-off read VDD 2.09% at ``u_engine2`` and VSS
2.18% at ``u_engine1``, the first to count each engine's 48.82 mW. Sign-off's
drop analysis reports one node for each engine, at the engine's centre,
and feeds the net from every M7 strap of the top. The top's grid over an
engine is not weak: 285 M6-M7 via arrays of 3 x 2 cuts a rail join the
15 M7 straps of each rail to the engine's 19 M6 supply straps. The drop
came from where the engine's current enters: the analysis draws a hard
block's current at the middle of each rectangle of its supply pins, and
the engine's abstract wrote each M6 strap, 160 um long across the whole
engine, as one rectangle. So each strap took 3.7 mA at one point in the
middle of the engine (in ``u_engine2``, 0.8 um of M6 from the nearest
via array),
where the engine's cells in fact draw it at the engine's own M5-M6 vias
every 5.4 um along the strap.

Runs of the same analysis (sign-off's generated script for the clean
clone's top, with the top's final DEF read over a changed engine LEF in
place of the database, 2 threads each):

=========================================== ========= ========= ================
Engine abstract                             VDD drop  VSS drop  Engine nodes
=========================================== ========= ========= ================
as written (one rectangle a strap)          2.09%     not run   14.6 mV (2.1%)
cut every 5.4 um (same metal)               0.58%     not run   not read
one rectangle a via, cut halfway            0.58%     0.56%     0.7 mV (0.1%)
one rectangle a via, overlapping by half    0.58%     0.56%     0.7 mV (0.1%)
=========================================== ========= ========= ================

The first row reproduces sign-off's figure. With the engine's current
spread over its vias, the top's drop is the top's own (0.58% and 0.56%,
as the third pass read with the engines at 0 mW), worst at the sine
table's SRAM. The top's grid stage, run on each changed engine LEF from
the clean clone's synthesised top (floorplan 15 s, grid 218 to 255 s),
showed that pdngen joins each pin rectangle separately: with rectangles
cut halfway between vias, 224 of the 285 VDD arrays over ``u_engine2``
came out as 3 x 1 cuts, since a cut fell under the M7 strap. With
rectangles that run from the via before to the via after, overlapping
their neighbours by half, the grid had the same 163,935 supply shapes as
the clean clone's (sorted lists of every shape and via, equal MD5), with
285 arrays of 3 x 2 cuts a rail over each engine.

The abstract writer now writes the supply pins that way (commit
9643197): each rectangle on a supply pin layer again as one rectangle
for each via below it, from the via before it to the via after it. The
writer stops when no rectangle has two vias below it, as on the engine's
floorplan database. The engine's and the top's abstracts change, and so
the top rebuilds from its floorplan; no layout with it has been signed
off in this pass.

The clean clone's top with the mended ECO stage
-----------------------------------------------

The clean clone's checkout moved from d8e1715 to a86fe7a, whose ECO
stage measures the latency match on the routed extraction at one corner
(commits d80e388 and 9b7e9bb). ``make top THREADS=8`` with the engine's
views and GDS held back (``make -o``; the engine's ECO stamp is stale on
the changed script, whose engine path is unchanged) ran the top's ECO
stage and everything after it:

================= ============= ======== ======== ========= ====================
Stage             Time          WNS (ps) TNS (ps) Hold (ps) Note
================= ============= ======== ======== ========= ====================
ECO, start        -             -97.7    -2,649   -43.5     detailed route's
                                                            extraction
ECO, repaired     -             +2.6     0        +10.0     53,719 cells
ECO, routed       7,623 s       -14.6    -38.0    -20.6     0 router violations
threshold swaps   218 s         +5.7     0        -20.6     43 swaps, 108 slower
final             91 s          -        -        -
stream            41 s          -        -        -
abstracts         111, 106,     -        -        -         slow, typical, fast
                  102 s
================= ============= ======== ======== ========= ====================

The latency match read the registers at 754.0 ps at SS and the engine
clock pins at 485.6 to 494.6 ps, with 357.9 ps inside the engine, and put
four delay buffers ahead of the registers' tree in three steps (registers
at 867.4 ps, engine pins at 497.5 to 506.5 ps, gap -7.4 ps), as the
fourth pass's trial did. The repair sized 42 drivers for slew, buffered
91 slow loads, and put in 265 hold buffers (1,535 endpoints under the
10 ps margin). The reroute kept the wires of 1,114 unchanged clock nets
and routed 50,698 nets again in five rounds (10,386, 1,130, 745, 6 and 0
violations), without a DRT-1231.

The global route under this ECO is the clean clone's global-route stage
(checkout f44f819, fourth pass), whose usage table reads (excerpt of
``build/honeyeater_vtx/global_route.log``)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1633682        294459           18.02%             0 /  0 /  0
    M3             2083835        181708            8.72%             0 /  0 /  0
    M4             1601933        243464           15.20%             0 /  0 /  0
    M5             1583428         19295            1.22%             0 /  0 /  0
    M6             1072870         96000            8.95%             0 /  0 /  0
    M7             1064152             8            0.00%             0 /  0 /  0
    Total          9039900        834934            9.24%             0 /  0 /  0

The ECO's incremental global route prints no such table.

The reroute took hold from +10.0 ps to -20.6 ps at FF, on paths from the
track relays' input registers into their stage registers (such as
``g_relay[2].u_track.data_in[40]`` into ``data_stage[179]``): the input
registers hang behind the router's output clock gate at 498.2 ps, the
stage registers on the register tree at 625.7 ps, and the five hold
buffers of the path give 91 ps. Which of the clock and data wires moved
by how much was not measured; the capture's leaf
(``clkbuf_leaf_271_clk_regs``) sits 120 um from its driver on a kept
clock net and takes 82.9 ps at FF.

The top's sign-off
------------------

``make signoff-top THREADS=14 SIGNOFF_FLAGS=--record`` in the clean clone
(checkout a86fe7a, engine views and GDS held back with ``make -o``; no
flow stage ran) failed electrical and IR and left slack open; the other
groups passed, DRC (the deck on 276 of the die's 1,377 windows) and LVS
among them:

* Setup, func mode at SS: -27.9 ps, 111 of 19,021 endpoints, 1.12 ns in
  all. The worst is a clock gating check: the port ``vtx_tready``, budgeted
  520 ps after the register that its reference pin names (clocked at
  908 ps), reaches the output clock gate's enable
  (``u_collector.u_output.u_out_gate.u_icg/ENA``) through four hold
  buffers (``hold15384``, ``hold10676``, ``hold11315``, ``hold18170``).
  No flow stage timed gating checks, so hold repair saw no setup cost on
  that pin.
* Hold, func mode: -10.4 ps at SS (``u_engine0/cand_data[64]`` into
  ``g_relay[0].u_candidate.data_stage[181]``), -11.0 ps at TT, -20.6 ps at
  FF (298 endpoints, 2.97 ns in all; the relay path above). Shift mode:
  -68.8 ps at SS, -51.4 ps at TT, -44.5 ps at FF, from ``scan_in[16]``
  into ``u_router.b_fields[3]/SI``. Func mode cuts the scan ports, and
  no flow stage timed their hold.
* Slew: 0.324 ns at ``u_collector.g_hold[3].held[2]$_DFF_P_/D`` against
  0.32 ns, in both modes at SS.
* IR: VDD 2.09% at ``u_engine2``, VSS 2.18% at ``u_engine1``, as in the
  fourth pass (same grid, same engine abstract); see above.

A last hold repair on the routed wires
--------------------------------------

Three of the top's misses come from what the flow did not time or did
before its last route: the reroute of every signal net after the ECO's
repair (hold -20.6 ps at FF where the repair read +10.0 ps), the scan
ports' hold (func mode cuts the scan ports; shift mode gives them the
same 0 ps of input and output delay at the clock's mean arrival, so
their hold paths are the same in both modes), and the clock gates'
enables (OpenSTA times gating checks only when asked). The flow now has
(commit 354fbd9):

* a stage ``eco_hold`` after the ECO stage. It loads the ECO's database
  with the extraction that the ECO wrote after saving it, repairs hold on
  those wires, and routes again only the nets whose pins or cells the
  repair changed, with every other wire kept (the ECO's DRT-1231
  fallback included). A level with no hold miss on the ECO's wires keeps
  the ECO's database and extraction byte for byte. The threshold swaps
  read its database and extraction.
* the routed stages (ECO, last hold repair, threshold swaps) time the
  scan ports' hold where func mode cuts them (the false paths are taken
  off and put back for setup only). On the ECO's routed top this showed
  ``scan_in[16]`` into ``u_router.b_fields[3]/SI`` at -109.6 ps at the
  slow corner, where sign-off's shift mode read -68.8 ps at SS: the flow's
  session, with two corners loaded, names another reference register
  for the port's budget.
* the routed stages time gating checks and recovery and removal, as
  sign-off does.

The procedures that the ECO stage kept to itself moved to
``flow/lib/eco_procs.tcl``, so the ECO stage of both levels runs again
in the next clean build; the engine's ECO path now also times gating
checks, so whether it writes the signed-off database again is not known.

A trial of the stage's first version (without the scan-port and gating
checks), on a copy of the clean clone's routed top (ECO database and
extraction of this pass, 6 threads, beside the sign-off, 6,371 s in
all): hold -20.6 ps at the start, 694 endpoints under the 10 ps margin;
the resizer reported 73 hold buffers, and the database gained 1,089
buffers (17,461 against 16,372 counted by master); +10.0 ps after the
repair, setup unchanged at -14.6 ps. The repair's own net edits had
already taken the wires off the nets it changed, so the stage kept the
wires of all 53,470 other nets. The router took five rounds (1,084, 364,
337, 8 and 0 violations; 95 minutes), with no DRT-1231, and the routed
database read setup -13.6 ps, TNS -39.7 ps and hold +1.7 ps on its new
extraction, where the ECO's full reroute had read -14.6 ps and -20.6 ps.
A route that keeps every other wire thus cost as much router time here
as routing every signal net again, and kept hold within 8.3 ps of the
repair's reading.

Own checks on the fifth pass's top
----------------------------------

``make own-checks THREADS=4`` in the clean clone after the sign-off, with
the flat timing of commit 5257870 (the clone's checkout otherwise at
a86fe7a):

============ ========= ============== ========= ============= ===========
Mode, corner Setup     Setup, engines Hold, top Hold, engines Hold, whole
============ ========= ============== ========= ============= ===========
func, SS     -27.9 ps  +0.4 ps        -22.7 ps  +26.4 ps      -22.7 ps
func, FF     +197.9 ps +420.6 ps      -20.6 ps  +2.3 ps       -20.6 ps
shift, SS    +492.2 ps not read       -68.8 ps  +26.4 ps      -68.8 ps
shift, FF    +657.6 ps not read       -44.5 ps  +2.3 ps       -44.5 ps
============ ========= ============== ========= ============= ===========

(Setup and hold of the engines are their worst endpoints inside the four
copies, to compare with the engine alone: +0.4 and +26.4 ps at SS, +2.7 ps
of hold at FF.) Flat timing now equals sign-off at the top's endpoints
except for func hold at SS: ``u_engine0/cand_data[64]`` into
``g_relay[0].u_candidate.data_stage[181]`` reads -22.7 ps flat against
-10.4 ps on the engine's view. On that path the engine's clock pin
arrives at 458.5 ps on the view, and flat its driver ``feed_clkbuf_8``
switches at 455.6 ps; the view's clock-to-output arc to
``cand_data[64]`` reads 438.5 ps (at 29.3 fF), while flat the output
buffer ``output559`` switches at 874.6 ps, about 417 ps after the clock
pin. Why the view's early
arc is 22 ps slower than the engine's own netlist was not traced. Hold
into the engines' registers, which
read -40.4 ps at SS and -77.6 ps at FF flat on the fourth pass's top, now
reads as inside the engine alone: the mended latency match put the
engines' registers back beside the top's.

The clock-arrival check (``check_clocks``) fails at SS: on the 185 paths
from the top's registers into each engine's registers the skew is 174.6
to 272.2 ps against its 109.6 ps, and one path out of ``u_engine2`` reads
111.6 ps; it passes at FF. It reads the engines' own trees at 336.5 to
336.8 ps from clock pin to mean register flat, 97 ps less than it takes
from the engine's view; the cause was not traced in this pass. The IR
sum fails on the top's drop at the engines (VDD 2.908% at ``u_engine2``,
VSS 2.856% at ``u_engine1``, against 2.5% over both levels). The size
targets fail only on the top's cell count, as before; the floorplan
check passes (utilization 63.5%). Each of these misses has a row in
``signoff/pending``.

``make scan-shift SCAN_LEVELS=honeyeater_vtx`` on the fifth pass's final
netlist passed: 20 chains of 91 to 2,961 flops, shifted in 48 s (32
minutes with the Verilator build, beside the own checks).

Sign-off's timing of the trial
------------------------------

The trial's database went on through the threshold swaps and the final
stage of commit 1db1b20 in the scratch checkout (8 threads; the swaps,
which now time the scan ports' hold, read setup +4.0 ps and hold
-96.1 ps on the scan ports that the trial's first version had not
timed, 337 s; final 121 s). ``signoff run signoff/honeyeater_vtx.toml
--only slack -j 12 --out build/signoff_trial`` (1,273 s; no sign-off,
since only one group ran) then read:

* hold, func mode: passes at SS, TT and FF (was -10.4, -11.0 and
  -20.6 ps on the clean clone's top);
* hold, shift mode: -55.2 ps at SS, -43.1 ps at TT, -40.3 ps at FF, 3 to
  4 endpoints, all from ``scan_in[16]`` into ``u_router.b_fields[3]/SI``
  (the scan ports, which the committed stage times and the trial did
  not);
* setup, func mode at SS: -27.9 ps, 138 endpoints, 1.48 ns in all, from
  ``vtx_tready`` into ``collector_tvalid``. The port's budget counts from
  ``u_collector.g_hold[3].held[18]``, a register behind a clock gate
  clocked at 908 ps; ten hold buffers stand on the path (one of them the
  trial's). Hold (0 ps at the mean) and setup (520 ps) of that port meet
  on these paths; not yet mended.

So the stage mends the func-mode hold that the ECO's reroute broke. A
layout built by the committed flow (scan ports and gating checks timed)
has not been signed off.
