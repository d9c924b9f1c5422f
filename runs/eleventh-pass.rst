Eleventh pass
=============

The eleventh pass builds both levels from synthesis on a new machine, with
the scan port budgets of the specification (4.5 ns outside the top and
7.0 ns outside the engine in ``shift``), the first-event mend of
``link_rx`` and a new step of the top's tree stage that delays early port
registers. The engine ran on commit 89769e2's flow files (``make engine
THREADS=12``), whose engine stages' inputs are the same at the later
commits, since the later flow changes are the top's own files and
``flow/lib/eco_route.tcl`` (the name of the binary that the last fixes
stage starts, a stage that the engine ran with that change in place).
The top ran on commit 4a89c40 (``make top THREADS=12`` with the engine's
views held as built).

Engine
------

Stage times at 12 threads: synthesis 144 s, global placement 317 s,
placement 62 s, tree 63 s, tree repair 671 s, global route 66 s,
detailed route 1,802 s, ECO 2,389 s, last hold repair 70 s, threshold
swaps 191 s, last fixes 65 s, final 64 s, stream 7 s, views 54 to 71 s.
The routed engine reads as the sixth pass's did: setup +0.2 ps, hold
+7.2 ps, 53,705 cells.

``signoff run signoff/vtx_engine.toml -j 3 --record`` (2,505 s)::

  figures: bench_event_cycles=393 synth_cells=47411 ... setup_slack_ns=0.000214 hold_slack_ns=0.007237
  SIGNOFF PASS vtx_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The shift-mode port budgets of 7.0 ns are met (slack passes all 36 of its
items). The recorded figures equal the earlier rows of ``runs/signoff.csv``.

Hand-off constraints of the engine
----------------------------------

``make views-engine THREADS=2`` (638 s) wrote the six standalone
constraint files and read each back from the view folder::

  views_check: vtx_engine_func_ss.sdc gives the flow's slack at 696 port slacks, within 0.004 ps
  views_check: vtx_engine_shift_ss.sdc gives the flow's slack at 450 port slacks, within 0.004 ps

and the same within 0.002 to 0.003 ps at TT and FF. The check was seen to
fail three times on bad input. The generator's first draft subtracted the
early arrival from the output budgets, and the check read 312 port slacks
40.38 ps off (the early-to-late spread of the reference register). On a
copy of the view folder with one input budget changed from 825.53 to
600.00 ps it read 186 port slacks off, and with a ``source`` line added it
stopped with ``still reads another file``. The top's views were not
written in this pass.

Top
---

Stage times at 12 threads: synthesis 109 s, grid 254 s, global
placement 482 s, placement 57 s, tree 172 s, tree repair 372 s, global
route 92 s, detailed route 2,520 s, ECO 3,439 s, last hold repair
2,217 s, threshold swaps 235 s, last fixes 54 s, final 66 s, stream 25 s.

The tree stage of commit 4a89c40 moved the early port registers of each
leaf onto a copy of the leaf buffer and delayed it::

  cts: as built, clk port registers from 729.3 to 849.3 ps, mean 797.5 ps, at most 68.2 ps from it (605 registers)
  cts: after 45 delay buffers on 19 split leaves, clk port registers from 799.4 to 854.3 ps, mean 818.7 ps, at most 35.6 ps from it (605 registers)

============================ ========= ========= ======== ======
Stage (top)                  WNS (ps)  TNS (ps)  Hold     Cells
============================ ========= ========= ======== ======
tree repair                  -79.4     -565.6    +8.3     54,036
global route                 -107.8    -23,031   -37.4    54,036
detailed route               -60.1     -7,689    -47.7    54,036
ECO                          -34.5     -1,563    -16.3    57,326
last hold repair             -28.4     -584.6    +8.6     57,806
threshold swaps, last fixes  -20.2     -43.8     +3.1     57,806
============================ ========= ========= ======== ======

The tenth pass's global route read -91.5 ps and -6,415 ps. Here the worst
path ran from ``u_collector.read_in_flight`` (a port register, clocked at
902.9 ps after its leaf's delay) to the output staging
``u_collector.u_output.u_staging.entry[0]`` (695.1 ps), 208 ps of skew
that the delay put between neighbours. After the last fixes stage four
endpoints miss setup, all clock-gate enables of the links' track FIFOs
(``g_link[1].u_link_rx.u_track_fifo.g_entry[0].u_gate.u_icg/ENA`` at
-20.2 ps, three of link 0's at -11.5 to -3.6 ps). Their cause was not
traced: they lie in the changed ``link_rx`` and among the delayed link
registers alike.

A diagnostic session on the final database and its extraction, with the
tree script's own procedures (not one of the project's checks and not
sign-off), read the port registers::

  cts: final layout at slow, clk port registers from 819.3 to 900.7 ps, mean 851.2 ps, at most 49.5 ps from it (605 registers)
  cts: final layout at fast, clk port registers from 530.0 to 608.4 ps, mean 553.8 ps, at most 54.6 ps from it (605 registers)

So the leaf delays brought SS under the 51.98 ps limit and left FF over it
(the tenth pass's sign-off read 55.6 ps at SS and 38.5 ps at FF), and a
balance measured at one corner does not hold the other.

Commit bdff276 replaces the leaf delays with branch delays: the buffers go
at the highest tree node below which every register is early, so that
the registers around a port register move with it. Run to the tree stage
alone, on a scratch copy of this pass's placed top::

  cts: 25 early branches
  cts: round 0, clk branch clkbuf_1_1_0_clk (2514 registers) from 730.9 to 797.7 ps, 78.4 ps early, 2 buffers of 25.0 ps
  cts: after 17 delay buffers, clk port registers from 779.5 to 848.3 ps, mean 815.5 ps, at most 36.0 ps from it (605 registers)

The same commit then ran in the real build from the tree to the global
route (``make build/honeyeater_vtx/global_route.odb THREADS=6``, the
same tree readings as the scratch run):

============================ ============== ============== ==============
Reading                      Leaf delays    Branch delays  Tenth pass
                             (4a89c40)      (bdff276)
============================ ============== ============== ==============
delay buffers at the tree    45             17             none
tree repair, WNS / TNS       -79.4 / -565.6 -42.8 / -171.7 -
global route, WNS / TNS      -107.8 /       -81.3 /        -91.5 /
                             -23,031        -16,501        -6,415
global route, hold           -37.4          -43.6          -12.9
============================ ============== ============== ==============

The global route has no overflow (9.25% of the resources used). Its
worst endpoints are clock-gate enables: ``u_router.g_pending[3]``'s
output gate at -81.3 ps, two of link 0's track-FIFO gates at -54.5 ps and
the collector's output gate at -54.1 ps (20 endpoints miss). The run was
stopped there, at the end of the session.

.. image:: images/honeyeater_vtx_final_eleventh.png

The routed top of this pass (commit 4a89c40), every wire drawn.

Not run
-------

- The top's sign-off, its own checks, scan shift and views on this
  layout, because it misses setup by 20.2 ps.
- The branch delays of commit bdff276 past the global route, and any
  reading of them at FF.
- The timing of the first-event mend by itself: its paths were not
  separated from the effect of the port-register delays.
