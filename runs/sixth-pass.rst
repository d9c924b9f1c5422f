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
views and the top from its grid at 12 threads (``make top THREADS=12``).
