Third pass
==========

The third pass mends what the second pass's sign-off found open at each
level, and starts the clean ``make signoff`` of one commit.

What changed (commits 4cca0e8, f3fe3a3 and e4d8a6f):

* Top floorplan: no row starts in the 0.81 um above an engine. The
  second pass's top read a 12.85% VSS drop at ``clkbuf_3_6_0_clk_regs``
  in the first row above engine 2. Read from the grid of that run: the
  engine's top edge lies at y = 106.92 um, the first row above it at
  107.46 um with its VSS rail on its lower edge, and the VSS straps on M5
  above the engine begin at 107.977 um (VDD at 107.707 um), because the
  grid blocks M5 and M6 over each engine while pdngen runs. That rail met
  no strap over the engine's whole width and was fed from the channels
  alone. With the band kept clear, the first row above each engine is the
  one at 107.73 um, whose VDD rail (107.73 um) and VSS rail (108.0 um)
  both meet straps; this was read from the third pass's grid (``pdn``
  stage) at engines 0 and 2.
* ECO stage, clock leaves: each leaf whose register clock pins read over
  60 ps at SS on the routed wires gives the slow registers a copy of its
  buffer, fed from the leaf's own input and placed among them. The
  engine's open clock-pin slew (88.6 ps at TT on 10 pins of
  ``clknet_leaf_9`` of the lane clock) was not a spread leaf, as the
  second pass's record guessed: the 9 slow registers lie 17 to 20 um
  from the leaf buffer, where registers 40 to 50 um from the BUFx12
  drivers of other clock nets read under 45 ps at TT; the leaf's routed
  net sums 3.8 kOhm over its 74 resistors, one of them 543 Ohm.
  Measured on the second pass's routed engine at the start of its ECO
  stage, the split moved 4 and 9 registers of that leaf to two copies.
* ECO stage, slew: drivers of nets whose cell pins read over 280 ps at SS
  on the routed wires are sized up a step at a time (three rounds), and
  the loads still over 280 ps get buffers: a chain of repeaters every
  100 um on a net with one load, one buffer for the slow loads of a wider
  net. The flow had repaired slew only on placement estimates;
  ``repair_design`` on the routed top of the second pass found none of the
  18 pins that sign-off found over Liberty's 320 ps. On that routed top
  the sizing took 37 of 41 drivers up in its first round, and the buffers
  went on 56 nets (92 buffers), among them the scan inputs, which ran
  from the west edge to the engines' scan pins on single M4 wires of up
  to 10.5 kOhm and read 1.5 to 1.7 ns at the engine pins, where the
  engine's view sets no limit for sign-off to read.
* ECO stage, estimates: every net whose pins these steps change is timed
  on placement estimates instead of its extracted wires, which no longer
  hold (the ECO copies the extraction without those nets before reading
  it into each corner).

Trials of the changed ECO stage up to its reroute, on the second pass's
routed databases: engine setup +9.3 ps and hold +10.0 ps (226 hold
buffers, 44 clock buffers at late registers), top setup +10.1 ps and hold
+10.0 ps (187 hold buffers), no pin over Liberty's slew limit.

Clean ``make signoff``
----------------------

``make signoff THREADS=8`` ran in a fresh clone of commit 4cca0e8 under
``/var/cache``, with an empty ``build/``. Its checkout was moved forward
twice while it ran, each time before ``make`` reached a stage whose inputs
the move changed: to commit e4d8a6f before the engine's ECO stage (only
``flow/lib/eco.tcl`` and the pending list differ), and to commit efb2e84
for the pending list. The engine's stages through detailed routing wrote
a database byte for byte equal to the second pass's, so the flow is
repeatable at 8 threads.

Engine stage times (s), 8 threads, with the scratch top run below beside
it on 6 threads of 15 cores:

======================= ======
Stage                   Time
======================= ======
synthesis               274
floorplan               16
grid                    57
global placement        488
placement               96
tree                    118
tree repair             1,096
global route            113
detailed route          4,486
ECO stage (with reroute) 4,904
threshold swaps         622
final (fill)            97
stream                  11
abstracts (SS, TT, FF)  101, 84, 88
sign-off                1,542
======================= ======

Engine, stage by stage (setup at SS, hold the worse of SS and FF, as the
flow's own report reads them):

============== ========= ========= ========= ======
Stage          WNS (ps)  TNS (ps)  Hold (ps) Cells
============== ========= ========= ========= ======
placement      -7.7      -125.2    +12.5     50,468
tree, repaired -29.1     -357.2    +8.4      53,317
global route   -72.2     -5,475.2  -16.9     53,317
detailed route -47.6     -1,614.1  -16.5     53,317
ECO, rerouted  -10.5     -75.0     +2.1      53,609
threshold swap +0.4      0         +2.9      53,609
============== ========= ========= ========= ======

Global route: no overflow on any layer (23.67% of the resource used).
Detailed route and the ECO's reroute: 0 violations. The ECO stage split
the lane clock's ``clknet_leaf_9`` (4 and 9 registers to two copies of its
buffer), sized three drivers over 280 ps, buffered one net
(``net10893``, 14 of 82 loads at 291.8 ps), put 44 clock buffers at late
registers and 226 hold buffers, and routed the engine again.

The engine's sign-off in this run (``signoff run signoff/vtx_engine.toml
-j 8``, pending list of commit e4d8a6f) ended SIGNOFF FAIL with 28 checks
passing:

* setup +0.42 ps at SS (``u_update.product_ut[22]`` to
  ``u_update.u_mul_second.partial_high[31]``), +271.8 ps at TT;
* hold -1.5 ps at FF in both modes, 1 of 10,336 endpoints: ``scan_in[0]``
  through ``hold13667`` and ``scan_in_buffer_0`` to
  ``candidate_data[102]/SI``; +7.6 ps at TT;
* clock-pin slew 47.5 ps at TT against 60 ps (was 88.6 ps), port
  registers within 13.5 ps of their mean arrival at SS (351.5 ps); the
  clocks check failed only because the pending row for the slew had
  nothing left to cover;
* static IR drop VDD 0.817%, VSS 0.675% against 1.5%; power 48.8 mW on
  the workload; DRC 0, LVS, routing (0 router violations), equivalence,
  gate-level bench, faults (8 of 8) and mutants pass.

The hold miss led to commit 387dc49, in which the threshold-swap stage
also slows by one flavour the logic on paths under 5 ps of hold. The clean
run's top had reached its tree repair when it was stopped for the engine's
stages to run again from the threshold swaps under that commit
(``make signoff-engine THREADS=8`` in the same clone, checkout moved to
387dc49; no stage before the threshold swaps ran again).

============== ======
Stage          Time (s)
============== ======
threshold swap 652
final (fill)   124
stream         18
abstracts      121, 101, 91
sign-off       1,429
============== ======

The threshold swaps put 81 cells on SLVT (setup +0.4 ps in the stage's
own timing) and 3 cells one flavour slower for hold (hold 2.9 to
5.2 ps). Sign-off then (pending list of commit efb2e84) passed every check
but one: the pending row for the engine's hold had nothing left to cover.
Setup +0.42 ps at SS, hold +2.7 ps at FF (+26.4 ps at SS, +13.0 ps at TT),
clock-pin slew 47.5 ps at TT, port registers within 13.5 ps of their mean
arrival (351.5 ps at SS), IR drop VDD 0.817% and VSS 0.675%, power
48.8 mW, DRC 0, LVS and routing pass. Commit ec687a2 drops that row, and
the engine's sign-off ran once more on the same build:
SIGNOFF PASS, 30 checks passing (frozen, antenna, rebuilt and levels not
applicable), in 1,592 s.

Commit 0b2bbb0 folds the threshold-swap stage's two loops into one
procedure. Run on the clean run's ECO database at 8 threads, it wrote a
``vt_swap.odb`` byte for byte equal to the signed-off one, with the same
log lines; since the stage's script changed, ``make`` in the clean clone
will run that stage and the ones after it again.

The engine's scan shift (``make scan-shift SCAN_LEVELS=vtx_engine``, in
Verilator) passed on the final netlist of the first threshold swaps: 4
chains of 1,247 flops each. The later swaps change cell flavours only. It
was not run again on the last netlist.

Top on the second engine's views
--------------------------------

The clean run's top could not finish in the session, so the top was laid
out once more in a scratch checkout on the second pass's routed engine
views (its abstracts and GDS), with the flow files of commit 387dc49 (the
floorplan through the ECO stage ran under the files of e4d8a6f, which
differ from 387dc49 only in ``flow/lib/vt_swap.tcl``), at 6 threads
beside the clean run's engine. The outline is unchanged: core 800.550 x
160.110 um, 5.00:1, spine 55.4 um.

============== ======== ========= ========= ========= ======
Stage          Time (s) WNS (ps)  TNS (ps)  Hold (ps) Cells
============== ======== ========= ========= ========= ======
floorplan      13       +259.5    0         +15.1     39,416
grid           178
global place   333
placement      51       +58.9     0         +37.8     40,890
tree           136
tree repair    255      +5.8      0         +0.1      50,971
global route   77       -57.2     -14,485.1 -30.8     50,971
detailed route 6,842    -76.3     -1,214.9  -43.9     50,971
ECO, estimate           +13.1     0         +10.0     52,320
ECO, rerouted  8,047    -106.7    -1,470.6  -60.1     52,320
threshold swap 353      +0.2      0         -60.1     52,320
final (fill)   164
stream         65
============== ======== ========= ========= ========= ======

Global route: no overflow (9.23% of the resource used). Detailed route
and the ECO's reroute: 0 violations. The ECO stage sized 54 drivers over
280 ps in three rounds, put 92 buffers on 54 slow nets (the scan inputs
among them), moved the engine clock pins 61 ps later to meet the
registers (the registers' tree read 813.9 ps at SS against the engine
pins' 382.0 ps plus the engine's 360.8 ps), put 1,254 hold buffers, and
routed the top again. The threshold swaps put 165 cells on SLVT and
cleared setup.

Hold did not converge: the ECO's estimate before its reroute read
+10.0 ps and the rerouted top -60.1 ps. The worst paths are short hops
inside the track relays and from the collector to the event-info
pointer, and their skew comes from the register tree's routed wires: at
FF the leaf buffer ``clkbuf_leaf_283_clk_regs`` reads 101.9 ps of delay
and ``clkbuf_leaf_269_clk_regs`` 90.5 ps, where the leaf nets themselves
hold 4.2 fF, because the net above them, ``clknet_5_29_1_clk_regs``
(33.3 fF), carries one 2.0 kOhm segment, so the far leaves see a slow
input edge. Each full reroute lays the tree's wires anew, so hold that
the ECO repaired on the old clock wires does not hold on the new ones.
The fix belongs to the tree's routing (clock nets kept short and on the
upper layers before the signal nets), not to more hold buffers.

The top's sign-off (``signoff run signoff/honeyeater_vtx.toml -j 8``,
7,159 s) ended in SIGNOFF FAIL: 25 checks passed, among them lock, size,
design, structure, bench (16 of 16), equivalence, coverage, gate-level
bench, mutants, RTL match, corners, crossings, LVS, clocks, constraints,
SDC, grid, DRC (0 markers), power (35.8 mW), macros and routing. Slack is
open: setup -4.0 ps at SS (13 of 19,021 endpoints, 28.3 ps in all; input
ports ``trk0_tvalid`` and ``trk3_tvalid`` into the link receivers' data
registers), hold -50.1 ps at SS and -56.8 ps at TT in func mode, -87.7 ps
at FF in shift mode (``scan_in[1]`` into ``u_engine0``; 1,480 endpoints,
39.2 ns in all). Electrical and IR failed only on their pending rows,
which no longer had anything to cover: the worst slew read 0.292 ns at SS
against 0.32 ns, and the static IR drop VDD 0.578% and VSS 0.558% against
the top's 1.0% share, where the second pass read VSS 12.85%; the row
keep-out above the engines mends that drop. Levels failed because this
checkout had not signed off the engine whose GDS it streamed (the second
pass's), and record because ``runs/signoff.csv`` had no row for the top.

Report excerpts
---------------

Engine, last line of ``signoff run signoff/vtx_engine.toml -j 8``
(clean clone, commit ec687a2)::

    SIGNOFF PASS vtx_engine: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Engine, global route (``build/vtx_engine/global_route.log``)::

    Total          2095889        496197           23.67%             0 /  0 /  0

Top, global route (``build/honeyeater_vtx/global_route.log``)::

    Total          9039902        834831            9.23%             0 /  0 /  0

Top, worst hold path at SS in func mode (sign-off's
``timing/func/SS/hold.rpt``, lines kept: the launch and capture clock's
last buffers and the totals)::

    Startpoint: u_collector.beat_low[16]$_DFF_P_
    Endpoint: u_event_info.read_ptr[0]$_SDFFE_PN0P_
         2   15.5147    0.0311    0.0289    0.5225 ^ clkbuf_leaf_6_clk/Y (BUFx8_ASAP7_75t_L)
         1    0.9898    0.0206    0.0456    0.5682 ^ u_collector.u_insert_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
                        0.0163    0.0002    0.6573 ^ u_collector.beat_low[16]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                            0.7935   data arrival time
         9    9.2996    0.0290    0.1059    0.8665 ^ clkbuf_leaf_221_clk_regs/Y (BUFx8_ASAP7_75t_L)
                        0.0297    0.0025    0.8689 ^ u_event_info.read_ptr[0]$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
                                            0.8435   data required time
                                           -0.0501   slack (VIOLATED)

The capture register's clock arrives 211.6 ps after the launch
register's; the leaf buffer ``clkbuf_leaf_221_clk_regs`` alone reads
105.9 ps.
