Integration notes
=================

You receive honeyeater-vtx as the hardened top ``honeyeater_vtx``, which
contains four placed copies of the hardened quadrant engine ``vtx_engine``.
You place and connect the top. The engine views are delivered as well, for
flat timing and for any analysis that must see inside the top. Both revisions
are delivered: the base revision for the slice test and the ECO revision for
production. Ports, formats and registers are specified in :doc:`interface`.

Hand-off views
--------------

``make views`` builds both levels of the base revision and writes their
views under ``build/views/``, one folder per level (``honeyeater_vtx``,
``vtx_engine``). ``make views-engine`` and ``make views-top`` build one level.
The ECO revision has no flow yet, so it has no views. Every file is named
after its module.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - View
     - File
     - Content
   * - Layout
     - ``NAME.gds``
     - Final GDS of the level, macros included
   * - Abstract
     - ``NAME.lef``
     - Outline, pins, supply pins and obstructions
   * - Timing model
     - ``NAME_ss.lib``, ``NAME_tt.lib``, ``NAME_ff.lib``
     - Liberty at SS, TT and FF
   * - Netlist
     - ``NAME.v``
     - Final Verilog netlist, scan stitched, clock tree included
   * - Parasitics
     - ``NAME.spef``
     - Extracted from the final routed layout
   * - Constraints
     - ``NAME_func_ss.sdc``, ``NAME_func_tt.sdc``, ``NAME_func_ff.sdc``,
       ``NAME_shift_ss.sdc``, ``NAME_shift_tt.sdc``, ``NAME_shift_ff.sdc``
     - One standalone constraint set per mode and corner, with the port
       budgets folded in and the mean register clock arrival of each clock
       written as numbers measured on that corner's final layout

Each Liberty view is written in a session of its own with one corner loaded,
from constraints that put no driving cell on ``clk``. The timing-model writer
otherwise adds the clock driver's delay to every arc, and with several corners
loaded it gives every view the slow clock-to-output.

Pins
----

Every wide interface sits on the north edge of the top, in the order of the
link-aggregation neighbour, which abuts without a channel. From west to east:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Group
     - Pins, west to east
   * - Link 0
     - ``trk0_tdata[0]`` to ``trk0_tdata[63]``, ``trk0_tvalid``,
       ``trk0_tlast``, ``trk0_tready``
   * - Link 1 to 3
     - The same for ``trk1``, ``trk2`` and ``trk3``
   * - Vertex stream
     - ``vtx_tdata[0]`` to ``vtx_tdata[63]``, ``vtx_tvalid``, ``vtx_tlast``,
       ``vtx_tready``

The link pins start at the west end of the edge, and the vertex stream pins
sit at the east end, above the collector. The APB, clock, reset and scan pins
enter on the west edge. The LEF gives the layer and position of every pin.

Power
-----

The supplies are ``VDD`` and ``VSS``. The engine's supply pins are its M6
straps, and the top's supply pins are its M7 straps, which also feed the
engines from above. Your grid joins the top on M7. The static IR drop of 2.5%
per rail is shared out as 1.5% inside the engine and 1.0% in the top. Each
share is measured with an ideal supply at that level's own supply pins, so any
drop in your grid comes on top of both.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Port
     - Requirement
     - Note
   * - ``clk``
     - 1.0396 ns (961.9 MHz)
     - 24 times the 40.08 MHz bunch clock. 10 ns in ``shift``.
   * - ``pclk``
     - 10 ns (100 MHz)
     - Asynchronous to ``clk``. 10 ns in ``shift``.
   * - ``rst_n``
     - Low for at least 64 ``clk`` cycles (66.5 ns)
     - Resets the ``clk`` domain. Asserted asynchronously and released
       through two-flop synchronizers, two in the ``clk`` domain and one in
       the ``pclk`` domain.
   * - ``presetn``
     - Low for at least 4 ``pclk`` cycles (40 ns)
     - Resets the ``pclk`` domain. The core keeps running with its
       configuration.

You may assert either reset alone or both together, in any cycle. While
``rst_n`` is in effect, ``trk*_tready`` and ``vtx_tvalid`` are low, a vertex
event in flight is cut without ``vtx_tlast`` and APB accesses end with
``apb_pslverr``. Your receiver must drop a vertex event cut that way. After
``rst_n``, each link discards its beats up to and including its first
trailer. ``rst_n`` returns the configuration registers to their reset
values, so write the configuration again after every ``rst_n``.

Scan
----

The scan ports are ``scan_en``, ``scan_in[19:0]`` and ``scan_out[19:0]``, all
on the west edge. Hold ``scan_en`` at 0 in functional mode and at 1 in
``shift``. Shift runs at 100 MHz on both clocks. The clock gates take
``scan_en`` as their test enable, so every gated clock runs during shift.

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - Chain
     - Clock
     - Contents
   * - 4e + c (0 to 15)
     - ``clk``
     - Chain c of engine e
   * - 16 to 18
     - ``clk``
     - The top's own ``clk`` flops
   * - 19
     - ``pclk``
     - The top's own ``pclk`` flops

Every scan flop is an ASAP7 ``SDFH`` cell, whose only output is inverted, so
the chains invert from flop to flop. A chain with an odd number of flops
returns its input inverted, and your patterns must allow for that. The scan
run in ``runs/`` gives the length of every chain.

Port budgets
------------

The budgets below are the delay allowed outside the top, in both directions.

.. list-table::
   :header-rows: 1
   :widths: 30 12 14 44

   * - Ports
     - Mode
     - Outside
     - Driver and load assumed
   * - ``trk*``
     - ``func``
     - 420 ps
     - ``BUFx4_ASAP7_75t_R``, 4 fF
   * - ``vtx_*``
     - ``func``
     - 520 ps
     - ``BUFx4_ASAP7_75t_R``, 8 fF
   * - ``apb_*``
     - ``func``
     - 4.5 ns
     - ``BUFx4_ASAP7_75t_R``, 8 fF
   * - ``scan_in``, ``scan_out``
     - ``shift``
     - 4.5 ns
     - ``BUFx4_ASAP7_75t_R``, 8 fF

``rst_n`` and ``presetn`` are bounded by a 1.0 ns maximum delay from the pin
to their synchronizers, less than one ``clk`` period, so the copies of one
reset resolve an edge at most one cycle apart. The engine's own port budgets
are derived in the timing plan of :doc:`specification`.

Clock tree
----------

The top's clock tree reaches two kinds of sinks: its own registers, and the
``clk`` pin of each engine, behind which the engine's own tree adds its
insertion delay. The engine pins are fed from the ``clk`` port by a tree of
repeated BUFx16f buffers along the spine, which reaches all four pins
within a few ps. The top's register tree is built apart from them and is
then delayed until its mean arrival at SS equals the engine pins' arrival
plus the engine's own latency. That latency is read from the routed
engine's Liberty view as the mean of its minimum and maximum clock tree
paths. A relay and the engine port register that it talks to therefore see
nearly the same clock arrival. The ``clk`` insertion delay of the whole top
is in its Liberty view, and your tree balances to the top's ``clk`` pin. The
clock tree is frozen before the ECOs, so both revisions have the same tree.

Known limits
------------

* The Liberty views of every SRAM macro are typical-only. Timing through a
  macro uses them with a 10% derate at every corner, so every figure that
  rests on them, the hand-off Liberty views included, is an estimate.
* The macro powers in the IR analysis are assigned figures (1.5, 2 and 4 mW
  per macro), not values from the macro views.
* A link keeps the 432-cycle event cadence with up to 128 tracks per event.
  Beyond that it falls behind the cadence, but no aligned event is lost.
* Two different vertices whose first shared track is the same are taken as
  copies, and only the better one is sent.
* The tie-break ECO awaits the approval of the trigger-menu owners, and the
  covariance-floor ECO that of the emulator owners.
