Specification
=============

honeyeater-vtx associates displaced tracks with vertices and refits each
vertex with a Kalman update. It is one partition of a Level-1 trigger ASIC in
ASAP7. Eighteen chips take turns, so each chip receives a new event every 18
bunch crossings. With the core clock at 961.9 MHz (24 times the 40.08 MHz
bunch clock), that is one event every 432 cycles, and every unit must sustain
that rate.

The design has two levels. The quadrant engine ``vtx_engine`` is hardened once
and placed four times, one per quadrant of azimuth. The top
``honeyeater_vtx`` contains the link receivers, the event buffers, the router,
the collector, the APB registers and the four engines. The ports, formats and
registers are given in :doc:`interface` and the arithmetic in
:doc:`datapath`.

.. list-table::
   :header-rows: 1
   :widths: 12 20 22 10 16 10

   * - Level
     - Module
     - Own cells (estimate)
     - Macros
     - Routing layers
     - Aspect
   * - Engine
     - ``vtx_engine``
     - 27,000
     - 6
     - M1 to M6
     - 1.6:1
   * - Top
     - ``honeyeater_vtx``
     - 16,000
     - 4
     - M1 to M7
     - 5:1
   * - Whole
     -
     - 124,000 placed, 43,000 unique
     - 28
     -
     -

The engine has one size parameter, ``LANES``, the number of chi-square lanes.
It is 1, and 2 is also supported. Each lane owns two vertex stores and a
reciprocal table and sweeps its own 24 slots in 25 cycles, so an engine
handles 16 tracks per event with either value. An event brings at most 16
tracks to an engine, so at most 16 slots are ever valid in a context and the
24 slots of a single lane are enough. With one lane, the engine's cell count
comes nearer the estimate of 27,000.

Event flow
----------

Tracks arrive on four 64-bit AXI4-Stream links. Each link event is a header
beat, the tracks in two beats each, and a trailer beat with ``tlast``. The
header carries the event number under its own CRC-16, so a link is checked
against the event that the block is collecting (the open event) before any of
its tracks is stored. The trailer repeats the number and gives the track
count. Links are aligned by these numbers and never by arrival. A link that is
ahead is held with ``tready`` low, and its part of the open event is empty and
flagged. A link that is behind discards its beats up to its trailer. A header
that fails its CRC closes the link's part of the open event as empty and
flagged, and the link never aligns to an unchecked number. The full receive
rules are in :doc:`interface`.

The units, in the order that an event passes through them:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Work
   * - ``link_rx`` (x4)
     - Header check and alignment, track CRC-16, displacement cut, 64-track
       limit, four-entry track FIFO, trailer check
   * - ``event_buffer``
     - Two 256x128 buffers, one written while the other is read. Link L owns
       entries 64L to 64L + 63 of each.
   * - ``quadrant_router``
     - Sine and cosine lookup and products, quadrant choice, duplication of
       tracks near a quadrant edge, primary and shared flags, 16-track limit
       per quadrant
   * - ``vtx_engine`` (x4)
     - Association, update and seed, then drain of the finished context
   * - ``collector``
     - One holding register per engine, candidate list, removal of copies,
       best 16 per event, vertex stream
   * - APB registers
     - APB4 slave on ``pclk``, bridge to the configuration registers on
       ``clk``

Each stage hands an event to the next through a store with two contexts: the
event buffer pair, the track store contexts, the vertex store contexts and the
candidate list halves. A context has one owner at a time, and ownership passes
by credits. The router starts with two track credits per engine, spends one at
each ``trk_last`` and gets one back with each ``trk_credit`` pulse. An engine
starts with two candidate credits and gets one back with each ``cand_credit``
pulse. No ready signal crosses the relay registers between the spine and the
engines, because a ready that arrives late through relays lets tracks of the
next event pile up with no context to take them. Backpressure passes stage by
stage back to ``trk*_tready``, and no aligned event is dropped inside the
block.

Association order depends on the data alone. The router reads an event in the
order (track index on its link, link number), whatever order the links
delivered it in. Dropped tracks take no buffer write slot. Tracks beyond 16
per quadrant after duplication are dropped by the router in that same order.
Every drop is counted.

Cycle budget
~~~~~~~~~~~~

Every stage must finish its worst-case event within 432 cycles, because the
next event is already behind it.

.. list-table::
   :header-rows: 1
   :widths: 18 20 44 18

   * - Stage
     - Unit
     - Worst case per event
     - Cycles
   * - Link intake
     - ``link_rx``
     - Header, 128 tracks and trailer on every link, 64 kept per link
     - 386
   * - Buffer writes
     - ``event_buffer``
     - 4 x 64 kept tracks, one write per cycle
     - 256
   * - Router reads
     - ``quadrant_router``
     - 256 tracks, one read per cycle
     - 256
   * - Association
     - ``vtx_engine``
     - 16 tracks of 25 cycles each
     - 400
   * - Drain
     - ``vtx_engine``
     - 8 candidates, one per free read cycle
     - 200
   * - Collection
     - ``collector``
     - 32 candidates, one list write per cycle
     - 32
   * - Output
     - ``collector``
     - 16 vertices of two beats, then the trailer. List writes come first, so
       the next event's candidates can add one cycle each.
     - 33, and up to 32 more

The event buffer takes one track per cycle from the four FIFOs in turn, so
while all four links carry kept tracks, each link runs at half its beat rate.
A link with 128 tracks therefore spends 256 cycles on its 64 kept tracks, 128
cycles on the 64 tracks dropped beyond the limit, and 2 cycles on the header
and trailer, 386 cycles in all. This is where the limit of 128 tracks per link
per event comes from. Past it, a link falls behind the cadence but loses no
aligned event.

The engine sets the rate. Sixteen tracks at 25 cycles each take 400 of the
432 cycles, which leaves 32 idle cycles per event at full load. The drain of
one event runs during the sweep of the next and reads the vertex store only in
cycles that the sweep leaves free. The 25th cycle of every track is free, so
even with the next event running back to back, eight candidates are read
within 200 cycles. ``MIN_TRACKS`` saturates at 2 and an engine sees at most 16
tracks, so it never has more than 8 candidates per event, and the four engines
never give more than the 32 entries of a list half.

Quadrant engine
---------------

The router writes up to 16 tracks of the next event into the free context of
the track store while the engine works on the current one. The engine takes
the tracks of an event in order, one every P = 25 cycles.

Sweep
~~~~~

In each of the first 24 cycles of a track, every lane reads one slot of the
current context from its vertex stores and starts the chi-square pipeline on
it. The pipeline takes L cycles from the store read to the gated chi-square.
The sine and cosine terms and their products come with the track word, so no
per-track term is computed in a lane. Every result carries the slot's state
and its r, V, e and T with it, so the update never reads the store again.

Replay and bypass
~~~~~~~~~~~~~~~~~

The slot changed by the previous track has not reached the store when the
sweep reads it. In the 25th cycle, the replay cycle, the lane that owns that
slot evaluates the current track against the corrected state in the bypass
register, which feeds both lanes. The sweep result for that slot is always
discarded. The bypass register carries its context, and the first track of an
event has no replay, so no track is ever tested against a vertex of another
event.

Select
~~~~~~

Each lane keeps a running minimum of the passing results, and the two lanes
are compared after the replay result. Every compare uses the key
(chi-square, slot index), so the tie-break to the lower slot index holds
whatever order the results arrive in, the replayed slot included. The
decision is ready one cycle after the last result.

Update and seed
~~~~~~~~~~~~~~~

The update corrects the winning slot's position and covariance from the
values that its evaluation carried. When no slot passes, the track seeds the
free slot with the lowest index. Either way, the new state reaches the bypass
register U cycles after the decision, and the store write is issued on the
same edge. U is at most 12 cycles.

Timing loop
~~~~~~~~~~~

Count cycles from the replay cycle of track n. Its result appears L cycles
later, the decision L + 1 cycles later and the corrected state L + 1 + U
cycles later. The replay of track n + 1 reads the bypass register 25 cycles
after that of track n, so

   L + 1 + U <= 25.

The write to the store is issued on the same edge and lands one cycle later.
Track n + 1 reads the slot during its sweep, gets the old state and discards
it. Track n + 2 first reads the slot 26 cycles after the replay of track n,
which is after the write has landed, so the write-back needs the same bound.
With U at most 12, the lane may take up to L = 12 cycles.

This loop runs from the decision through the update, the bypass multiplexer,
the chi-square lane and the select, and no pipelining removes it. Its stage
count is fixed by the bound above, and its stages get the largest timing
margin. The exact values of L and U do not change any output, so the model
and the testbenches do not depend on them.

Drain
~~~~~

Per-slot valid bits, track counts and primary bits are held in flops for both
contexts. After the last update of an event is written, the engine needs one
candidate credit. It then reads every valid slot of the old context whose
count is at least ``MIN_TRACKS``, in increasing slot index, and sends each as a
candidate with the identity of its first shared track. It reads only in free
cycles (replay cycles and idle cycles), sends candidates at least 8 cycles
apart and ends with ``cand_last``. The context is cleared through its valid
bits and given back when the drain ends.

A slot seeded by a duplicate copy is drained as well. A vertex near a quadrant
edge can be built from a duplicate copy in one engine while its primary copy
in the other engine holds a single track, and it would be lost if only
primary slots drained. The collector removes the copies instead.

Collector
---------

Each engine delivers candidates into its own holding register, and the
collector writes them into the candidate list. The list is single-ported, so
writes are served before reads. Engines send at least 8 cycles apart, so four
engines give at most one write every two cycles, and a holding register is
always empty before its engine sends again. The list has two halves of 32
entries, one filling while the other is ranked and sent.

Two candidates with the same valid identity of their first shared track are
taken as copies of one vertex, and only the better by rank key is kept. The
rank key and the output order are given in :doc:`interface`. The result does
not depend on when candidates arrive. Note that two different vertices that
share their first shared track are also taken as copies, and one of them is
lost.

Memories
--------

Every macro sits behind a wrapper module in ``rtl/common``. All of them give
read data one cycle after the read.

.. list-table::
   :header-rows: 1
   :widths: 24 10 20 16 10 12 8

   * - Use
     - Level
     - Macro
     - Wrapper
     - Count
     - Size (um)
     - Ports
   * - Event buffer
     - Top
     - ``fakeram_256x128``
     - ``mem_256x128``
     - 2
     - 16.7 x 84.0
     - 1RW
   * - Sine and cosine table
     - Top
     - ``fakeram7_256x32``
     - ``mem_256x32``
     - 1
     - 8.4 x 42.0
     - 1RW
   * - Candidate list
     - Top
     - ``fakeram7_64x256``
     - ``mem_64x256``
     - 1
     - 33.3 x 46.8
     - 1RW
   * - Track store, 2 contexts of 16 tracks, 138 bits
     - Engine
     - ``fakeregfile_32x46``
     - ``rf_32x46``
     - 3
     - 6.1 x 16.8
     - 1R1W
   * - Vertex store, 2 contexts of 24 slots, 128 bits
     - Engine
     - ``fakeregfile_64x64``
     - ``rf_64x64``
     - 2 per lane
     - 8.4 x 28.0
     - 1R1W
   * - Reciprocal table
     - Engine
     - ``fakeram7_256x32``
     - ``mem_256x32``
     - 1 per lane
     - 8.4 x 42.0
     - 1RW

The tables are written over APB only while ``ENABLE`` is 0 and the block is
idle. The kit has no usable behavioural model of ``fakeram7_64x256`` or of
the register files, so the project keeps its own models with the pins of the
LEF views. The Liberty views of every macro are typical-only. Timing through a
macro carries a 10% derate, and any figure that rests on these views is an
estimate.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 22 30 34

   * - Clock
     - Domain
     - ``func``
     - ``shift``
   * - ``clk``
     - Core, engines
     - 1.0396 ns (961.9 MHz)
     - 10 ns
   * - ``pclk``
     - APB slave, bridge side
     - 10 ns, asynchronous to ``clk``
     - 10 ns

Setup uncertainty is 30 ps and hold uncertainty 8 ps in every mode. Setup is
timed at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV. The only
crossings are the reset synchronizers and the APB bridge. The bridge passes a
four-phase request and acknowledge pair through ``sync_2ff`` synchronizers and
holds its address and data stable while they cross.

Clock gates are ICG cells behind the ``clock_gate`` wrapper. Their test enable
is ``scan_en``, so every gated clock runs during shift.

Resets
------

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Both
are asserted asynchronously and sampled by two-flop synchronizers. ``rst_n``
reaches two of them in the ``clk`` domain, ``u_core_reset`` for the links,
the router, the relays and the registers, and ``u_core_reset_east`` for the
collector and the ``vtx_tvalid`` gate, and one in the ``pclk`` domain.
``presetn`` reaches one in each domain. The two ``clk`` copies can resolve
one edge of ``rst_n`` a cycle apart. This does no harm, because each side
stays in reset for at least 63 common cycles, and no transfer reaches the
collector until software has enabled the links again. Every other
flop uses the synchronized reset synchronously, because no ASAP7 scan flop has
an asynchronous reset. Only control state is reset: valid bits, counters,
state machines and handshakes. Each reset is also synchronized into the other
domain, where it returns that side of the bridge to idle, so either reset
alone leaves the bridge consistent. A reset takes effect two edges after it is
asserted. The engines get the synchronized ``rst_n`` from the top and register
it at their pin.

.. list-table::
   :header-rows: 1
   :widths: 12 20 36 32

   * - Reset
     - Minimum length
     - Clears
     - Seen at the ports
   * - ``rst_n``
     - 64 ``clk`` cycles (66.5 ns)
     - Link alignment, FIFOs, events in flight, credits, engine valid bits
       and contexts, the collector, every counter, the configuration
       registers, and the ``clk`` side of the bridge
     - ``trk*_tready`` and ``vtx_tvalid`` low, a vertex event in flight cut
       without ``vtx_tlast``, APB accesses end with ``apb_pslverr``
   * - ``presetn``
     - 4 ``pclk`` cycles (40 ns)
     - The APB state machine and the ``pclk`` side of the bridge
     - ``apb_pready`` low, the access in flight abandoned, the core keeps
       running with its configuration

The ``rst_n`` length covers its synchronizers, the engines' port register and
the two ``pclk`` cycles that the bridge needs to see it. The ``presetn`` length
covers its synchronizers and the ``clk`` side of the bridge. Table contents are
held in SRAM and are not reset. ``rst_n`` returns the configuration registers
to their reset values, so software must write the configuration again after
every ``rst_n``.

Every handshake output at a port (``trk*_tready``, ``vtx_tvalid``,
``apb_pready``) is gated by its domain's synchronized reset right at the
port. It is low in the same cycle in which the logic behind it enters reset,
so no port accepts a transfer while that logic is in reset. After ``rst_n``,
every link discards its beats up to and including its first trailer, so the
first event after a reset is never mixed. Both resets together reset both
domains, and the bridge is idle when both have ended. The first access after
either reset ends is served normally.

Modes
-----

The block has two modes, ``func`` and ``shift``. ``scan_en`` is 0 in
``func`` and 1 in ``shift``, and is held constant in each, so the constraints
set it by case analysis. There is no other test mode.

Design for test
---------------

Every flop is a scan flop (ASAP7 ``SDFH``), stitched by the project's own
scan script. The ``SDFH`` cells have only an inverted output, so every chain
inverts from flop to flop, and a chain with an odd number of flops returns its
input inverted. Chains never mix clocks. Each engine has 4 chains on ``clk``.
The top has 4 chains of its own, 3 on ``clk`` and 1 on ``pclk``. Chains are
balanced in length within each level and clock. Shift runs at 100 MHz on both
clocks.

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - Top chain
     - Clock
     - Contents
   * - 4e + c (0 to 15)
     - ``clk``
     - Chain c of engine e, wired straight from ``scan_in[4e + c]`` to
       ``scan_out[4e + c]`` through the spine
   * - 16 to 18
     - ``clk``
     - The top's own ``clk`` flops
   * - 19
     - ``pclk``
     - The top's own ``pclk`` flops

Floorplan
---------

The engine below is described as it is built. The sizes given for the top
are the plan's estimates, made from the estimated cell counts. The top's
floorplan sizes its core from the row of event buffers, engines and
candidate list that it places.

Engine
~~~~~~

The engine has one lane, so it holds six macros of 1,126 um2 in all: three
track stores, two vertex stores and one reciprocal table. The floorplan sizes
the core from the synthesized netlist, counting every flop at the area of its
scan twin, at 46% utilization of cells and macros and an aspect of 1.6:1.
For the netlist of 43,518 logic cells this gives a core of 160.5 x 100.4 um.

All 349 engine ports sit on the north edge, facing the top's spine, so no
macro is placed there. The two vertex stores are stacked on the west edge,
mirrored so that their pins (all on one side, on M4) face east into the lane's
logic. The reciprocal table sits on the south edge east of them, across a
12 um channel for the stores' pins. The three track stores sit at the centre
of the south edge, two stacked west of the centre line and one east of it,
with their pins toward a 14 um channel on that line. The track register, the
select and the update are placed in the middle. Each macro is flush with the
core edge, so that no short row loses its taps. The channels are sized from
the pin counts, because the stacked vertex stores bring about 280 live pins
onto 56 um of edge, the track stores about 300 into the centre channel, and
the lane fans 128-bit words into its multipliers every cycle. The engine runs
out of routing before it runs out of placement sites.

Top
~~~

The four engines are placed in one row on the south side, at most 12 um
apart, with their port edges facing north. The engine outline, with the margin
around its core, is about 146 x 92 um, so the row is 4 x 146 + 3 x 12 = 620 um
long. The event buffers and the sine and cosine table sit at the west end,
beside the APB, clock, reset and scan pins. The candidate list and the
collector sit at the east end. The two ends take about 110 um, which makes
the core about 730 um long and, at 5:1, about 146 um high. That leaves a spine
band about 50 um high between the engines' port edges and the north edge,
where the router, the relay registers and the bus wiring are placed.

The link pins start at the west end of the north edge and the vertex stream
pins sit at its east end, above the collector. The track buses to engines 2
and 3 and the candidate buses from engines 0 and 1 run more than 300 um, so
every engine port is driven or captured by a relay register in the spine,
placed near that engine.

Power grid
~~~~~~~~~~

The engine's grid uses M1 rails and straps up to M6, and its supply pins are
on M6. The top's grid adds M7 straps, which are its supply pins and join the
engines' M6 pins from above. The drops of the two levels add, so the static IR
limit of 2.5% per rail is shared out as 1.5% in the engine and 1.0% in the
top. The analysis takes each macro's power as 1.5 mW (``fakeregfile_64x64``,
``fakeregfile_32x46``), 2 mW (``fakeram7_256x32``) and 4 mW
(``fakeram_256x128``, ``fakeram7_64x256``).

Timing plan
-----------

The period is 1,039.6 ps. The 30 ps uncertainty leaves 1,009.6 ps. The 5% OCV
derate takes about 50 ps of that, and the clock-to-output and setup of the
flops take roughly another 110 ps at SS, so a stage holds about 850 ps of
logic. Multipliers are split over two stages, and no stage holds both a macro
read and a multiplier. SLVT cells are kept for the critical paths and stay
below 25% of all cells. Flops and clock buffers are RVT or LVT.

Port budgets
~~~~~~~~~~~~

Each budget is the delay outside the block and holds in both directions.

.. list-table::
   :header-rows: 1
   :widths: 28 12 16 44

   * - Ports
     - Mode
     - Outside
     - Reason
   * - ``trk*``
     - ``func``
     - 420 ps
     - The link receivers of the neighbour abut the north edge
   * - ``vtx_*``
     - ``func``
     - 520 ps
     - The decision logic is far away
   * - ``apb_*``
     - ``func``
     - 4.5 ns
     - Of the 10 ns ``pclk`` period
   * - ``scan_in``, ``scan_out`` (top)
     - ``shift``
     - 4.5 ns
     - Of the 10 ns shift period, as for APB on the same edge
   * - Engine functional ports
     - ``func``
     - 450 ps
     - From the engine's mean register clock arrival
   * - Engine ``scan_in``, ``scan_out``
     - ``shift``
     - 7.0 ns
     - 4.5 ns beyond the top and 2.5 ns of spine wiring

The top's data ports are driven by ``BUFx4_ASAP7_75t_R`` and loaded with 4 fF
(links) or 8 fF (vertex stream, APB, scan). The clock and reset ports take the
same driver. ``rst_n`` and ``presetn`` are bounded by a 1.0 ns maximum delay to
their synchronizers. The bound is less than one ``clk`` period, so it keeps
the copies of one reset within one cycle of each other.

Every engine port is registered next to its pin inside the engine, and the
top drives or captures it from a relay register near the engine. Of the
1,009.6 ps left after uncertainty, 450 ps are outside the engine and 450 ps
inside, both counted from the mean arrival of the clock at the engine's
registers. The remaining 109.6 ps cover the skew between a relay and the port
register and the OCV on the clock paths that the two levels do not share. The
top's clock tree takes the engine's insertion delay from its Liberty view and
clocks the relays to match, so both ends of a port see the same arrival. Hold
on these short paths is fixed at FF.

Clock trees are built after placement with M5 wire estimates and BUFx4 to
BUFx12 buffers in LVT. Leaf clusters hold at most 16 sinks within 40 um, so
each BUFx8 leaf keeps spare fanout for the flops of the later changes. The
SRAM clock pins are not part of the tree builder's macro tree. Each SRAM gets
a copy of its nearest leaf buffer beside its clock pins, fed from the same
parent net, so it is clocked with the flops that feed it. In the engine the
branch behind each clock gate is delayed in 15 ps steps until its mean
arrival is within one step of the latest branch. The top keeps its branches
as built, because its registers already arrive later than the engines' own.
After the tree, each scan chain is ordered again within windows of 48 flops so
that flops on one leaf net follow each other, and only the hops between
leaves need hold buffers.

The engine's scan ports are reached from the west edge through up to 730 um of
spine. A shift path from a top pin to an engine's first flop gets 4.5 ns
outside the top, 2.5 ns in the spine and just under 3 ns inside the engine.

Later changes
-------------

Two functional changes will come as ECOs after netlist freeze, and both are
provided for in the base design. Both revisions are delivered, the base for
the slice test and the ECO for production. Each ECO may add or move at most
400 cells per engine and 100 at the top, and its new flops join existing
clock leaves and scan chains, because the clock tree is frozen.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Change
     - Function
     - Provision in the base
   * - Tie-break
     - On equal chi-square, the slot with the smaller V wins, then the lower
       index. The select key becomes (chi-square, V, slot index).
     - Every lane carries V next to chi-square through the select. The select
       stages keep at least 150 ps of slack at SS.
   * - Covariance floor
     - Cxx and Cyy are raised to at least 2^-k mm^2 after each update, with
       k from ``COV_FLOOR_K``. k = 0 disables the clamp.
     - ``COV_FLOOR_K`` is reserved in the APB map and in the engine's
       configuration space and reads 0. The configuration bus carries whole
       32-bit words, so the field reaches each engine without a new port.
       The update's last stage keeps at least 150 ps of slack.

Each engine keeps placement room near its select and update logic, and the
clock-tree leaves there keep spare fanout for the new flops. The exact
arithmetic of both changes is in :doc:`datapath`.

Verification
------------

The top testbench and the engine testbench compare every output with the
reference model on cases that the model writes. The models are described in
:doc:`models`.
Both print ``FIGURE event_cycles N`` in their ``+test=workload`` run, the mean
number of cycles between events with 16 tracks for every quadrant offered as
fast as the links take them. N must be at most 432. The faults found in the
plan and the runs that cover them are listed in :doc:`design_review`.
