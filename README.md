# honeyeater-vtx

honeyeater-vtx is the Kalman track-to-vertex association and refit unit of a
Level-1 displaced-track trigger ASIC, in ASAP7 at 961.9 MHz. It takes tracks
on four 64-bit AXI4-Stream links, associates them with vertices in four
quadrant engines, refits each vertex with a Kalman update, and sends the best
16 vertices of each event on a 64-bit AXI4-Stream output, one event every 432
cycles. Software sets it up over APB4. The design has two levels: the top
`honeyeater_vtx` and the quadrant engine `vtx_engine`, hardened once and
placed four times.

![Placed quadrant engine](runs/images/vtx_engine_place_small.png)

The placed quadrant engine (run of the files of commit 568796d): one chi-square lane,
its two vertex stores and reciprocal table, and the three track stores on the
south edge, with every port on the north edge.

**Status: both levels pass sign-off; the design is not handed off.**
The engine is signed off (SIGNOFF PASS, eleventh pass, flow of commit
89769e2: setup +0.2 ps at SS, hold +7.2 ps at FF, the scan ports' 7.0 ns
budgets met). The top of the fifteenth pass (`runs/fifteenth-pass.rst`,
build of commit b031906 on the eleventh pass's engine) passes sign-off
(SIGNOFF PASS): setup +3.9 ps at SS, hold +5.1 ps at FF, its 602 port
registers within 28.1, 25.6 and 23.5 ps of the clock's mean arrival at
SS, TT and FF against 51.98 ps, DRC, LVS, IR drop, slew and the scan
budgets. Of the project's own checks on that layout, flat timing, the
clock check across the engine pins, the IR sum, the floorplans and scan
shift pass; the top's cell count stays over its planned ceiling
(`signoff/pending`). ECO revisions are not started. What each level
misses stands in `signoff/pending` and below.

## RTL freeze

The RTL was frozen at the `rtl/` of commit ae9aa4c. Since then one change
has landed, with its reason in the design review table (R18): the
first-event mend of `rtl/top/link_rx.sv` (commit 4a89c40), which the top
testbench's `first_event` cases failed before. An RTL change needs a
reason from a report, a review or a failing test.

## Targets and measured results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Event rate, top bench workload | at most 432 cycles | 394 cycles | `signoff run --only bench`, CI run of commit 9a7b2ac |
| Event rate, engine bench workload | at most 432 cycles | 393 cycles | `signoff run --only bench`, CI run of commit 9a7b2ac |
| Coverage, engine | 90% of lines and branches | 99.6% of lines, 98.9% of branches | `--only coverage`, RTL of commit 85b0292 (`runs/coverage.rst`) |
| Coverage, top | 90% of lines and branches | 99.5% of lines, 98.9% of branches | `--only coverage`, RTL of commit 85b0292 |
| Mutants caught, engine | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | `--only mutants`, commit 85b0292 (`runs/mutants.rst`) |
| Mutants caught, top | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | `--only mutants`, commit 85b0292 |
| Engine setup slack at SS, routed | at least 0 | +0.21 ps (sixth pass); +0.42 ps on the third pass's engine, which the fifth pass's top uses | `make signoff-engine` in the clean clone of commit 533dcad (`runs/sixth-pass.rst`); third pass: clean `make signoff` clone, commit ec687a2 (`runs/third-pass.rst`) |
| Engine hold slack, routed | at least 0 | +7.2 ps at FF (third pass: +2.7 ps) | same runs |
| Engine static IR drop | 1.5% of 2.5% | VDD 0.817%, VSS 0.675% (both passes) | same runs |
| Engine DRC, LVS, routing, equivalence, gate-level bench, faults | clean | pass; 0 router violations | same runs |
| Engine clock tree | the limits' | port registers within 13.6 ps of their mean; clock-pin slew 44.75 ps at TT against 60 ps (third pass: 13.5 ps, 47.5 ps) | same runs |
| Engine sign-off verdict | SIGNOFF PASS | SIGNOFF PASS (30 checks pass; frozen, antenna, rebuilt and levels not applicable) in both; again in the eleventh pass with the 7.0 ns scan budgets (29 pass, setup +0.2 ps, hold +7.2 ps) | same runs; eleventh pass: `signoff run --record`, flow of commit 89769e2 (`runs/eleventh-pass.rst`) |
| Engine power on the workload | none | 48.8 mW (SRAM power estimated) | same run |
| Top setup slack at SS, routed | at least 0 | +3.9 ps (fourteenth pass: -0.9 ps; thirteenth: +1.7 ps) | `signoff run --record`, fifteenth pass, build of commit b031906 (`runs/fifteenth-pass.rst`); fourteenth pass: the same on the build of commit 14e4bdc (`runs/fourteenth-pass.rst`) |
| Top hold slack, routed | at least 0 | +23.2 ps at SS, +14.4 ps at TT, +5.1 ps at FF, both modes, on the engines' views; flat timing +17.5 ps at SS and +5.1 ps at FF (+17.5 and +7.4 ps across the engine pins) | same runs; flat readings by `make own-checks` on the fifteenth pass's build and sign-off folder |
| Top static IR drop | 1.0% of 2.5% | VDD 0.578%, VSS 0.558% | fifteenth pass's sign-off |
| Top DRC | clean | pass | same run |
| Top LVS, routing, RTL match, equivalence, gate-level bench, grid, mutants, parasitics, corners, macros | pass | pass | same run |
| Top clock tree | the limits' | clock-pin slew 33.45 ps at TT against 60 ps; port registers within 28.1 ps of the clock's mean arrival at SS, 25.6 ps at TT and 23.5 ps at FF (0 of 602 over) against 51.98 ps (thirteenth pass: 100.1, 90.7 and 84.2 ps) | same run |
| Top slew | 0.32 ns | 0 pins over (electrical passes) | same run |
| Top power on the workload | none | 231.5 mW, each engine counted at 48.82 mW | same run |
| Top sign-off verdict | SIGNOFF PASS | SIGNOFF PASS (29 checks pass; frozen, antenna, rebuilt, faults and record not applicable); fourteenth pass: SIGNOFF FAIL on setup at SS alone | same runs |
| Top clock skew across the engine pins | 109.6 ps (what the port budgets leave after setup uncertainty) | 17.8 to 86.1 ps into the engines at SS, -2.4 to 50.1 ps at FF; out of them 18.1 to 87.0 ps at SS, 14.2 to 71.4 ps at FF (pass) | `make own-checks` on the fifteenth pass's build and sign-off folder (`runs/fifteenth-pass.rst`) |
| Engine cells | 27,000 estimate, 54,000 ceiling | 43,518 logic cells after synthesis (1.61 times the estimate) | CI run of commit 568796d |
| Top cells (own logic) | 16,000 estimate, 32,000 ceiling | 36,849 logic cells after synthesis, over the ceiling (open) | CI run of commit 17769cd |
| Engine outline | about 1.6:1 | 160.5 x 100.4 um core, 164.9 x 104.8 um die | engine floorplan, commit 9a7b2ac |
| Top outline | about 5:1, engines at most 12 um apart | 800.6 x 160.1 um core, 5.00:1, spine 55.4 um, 11.0 um between engines | top floorplan, commit 9a7b2ac |
| Four-state simulation | no control output unknown after reset | passes at both levels | `make fourstate` in the clean `make signoff` clone (RTL frozen since ae9aa4c) |
| Scan shift | every chain shifts | engine 4 x 1,247 flops (fourth pass) and the top's 20 chains of 91 to 2,962 flops pass (Verilator) | `make scan-shift` on the final netlists of the clean `make signoff` clone: engine and top of the fourth pass, 2,247 s; the top again on the seventh to tenth and the thirteenth to fifteenth passes' final netlists (`SCAN_LEVELS=honeyeater_vtx`, `runs/fifteenth-pass.rst`); not run on the twelfth pass's netlist |

![Routed quadrant engine](runs/images/vtx_engine_final_sixth.png)

The signed-off quadrant engine of the sixth pass (clean clone of commit
533dcad), with every wire drawn.

![Routed top](runs/images/honeyeater_vtx_final_fifteenth.png)

The signed-off top of the fifteenth pass (build of commit b031906, on the
eleventh pass's engine): the four engines (as their abstracts) in a row
on the south edge, the event buffers and sine table at the west end, the
candidate list at the east end, and the spine above the engines.

Figures that rest on the SRAM models are estimates, because every macro has
a typical-only timing view. Each run is recorded in `runs/`.

## Closed and open

Closed:
- The specification (`doc/`), the interface and datapath definitions, and
  the design review table (R1 to R10 and R12 to R18 covered by named
  runs; R11, the cell ceiling, recorded and open at the top).
- The RTL of both levels, frozen, with `LANES` = 1 chosen from the first
  synthesis.
- The bit-exact reference model, its generated cases, the top bench (12 runs)
  and the engine bench (10 runs), passing in Verilator and in Icarus, with
  mutants and coverage of both levels in CI.
- The two Murphi models (`make model`), each counterexample mapped to the
  bench run that rebuilds it (`doc/models.rst`).
- The flow of both levels from synthesis to GDS: scan, floorplan, grid,
  placement, clock trees, repair at SS and FF, global and detailed route, a
  timing-repair (ECO) stage on the routed database, a last hold and slew
  repair that inserts and sizes cells with every other cell locked and
  then routes every signal net again on its kept global route (eighth
  pass), threshold swaps that keep every wire, a last fixes stage that
  repairs slew and hold with every placed cell locked and routes only
  the changed nets and their neighbours' signal nets (ninth pass), run a
  second time on its own route, a clock fixes stage that moves the top's
  port registers' clock on the routed wires (fourteenth pass), fill,
  stream, and the abstract and Liberty views. Routed
  stages are timed on one extraction read into each corner, which equals
  sign-off's slack.
- The engine grid over the SRAMs (static drop 0.82% against the 1.5% share)
  and the top grid kept out of the engines (LVS clean).
- The top's clock tree: the engine pins fed by a repeated spine tree, the
  relays that face the engines on each engine's feed and the register
  tree on a tap of that feed (commit 6d72d02). The skew across the engine
  pins passes the clock check on the fifteenth pass's top (at most 87.0 ps
  at SS and 71.4 ps at FF against 109.6 ps); the check takes the setup
  uncertainty off OpenSTA's `clk_skew`, which counts it in, since the
  timing plan leaves the 109.6 ps after that uncertainty (commit b42adf9).
- The top's RTL match: the ranked lists' registers, which synthesis maps as
  wide memory rows, are matched by proof (`[[retimed]]`).
- The engine, signed off: SIGNOFF PASS in the clean `make signoff` clone
  (commit ec687a2), setup +0.42 ps at SS, hold +2.7 ps at FF, clock-pin
  slew 47.5 ps at TT, IR drop 0.817%, DRC 0 and LVS clean; and again,
  built from synthesis by the committed flow, in a clean clone of commit
  533dcad (sixth pass): setup +0.21 ps, hold +7.2 ps at FF, 44.75 ps.
- The top, signed off: SIGNOFF PASS on the fifteenth pass's top (build
  of commit b031906), setup +3.9 ps at SS, hold +23.2, +14.4 and +5.1 ps
  at SS, TT and FF in both modes on the engines' views, the scan ports'
  4.5 ns budgets in `shift`, slew, clock-pin slew (33.45 ps at TT), port
  skew (28.1, 25.6 and 23.5 ps) and IR drop (0.58% against 1.0%), with
  DRC, LVS, routing, equivalence, the gate-level bench, mutants and
  coverage; and the own checks on that layout: flat timing in both modes,
  the clock check across the engine pins, the IR sum (0.916%), floorplans
  and scan shift.
- Port registers balanced against the mean arrival of all `clk`
  registers, the reference of sign-off's check and of the port budgets
  (commits 6ecf57b and 4ad91d5): the tree stage feeds late port leaves
  from the net above their parent and delays early branches toward the
  mean (on the placed top, from 81.7 ps off the mean as built to within
  34.9 ps), and the ECO stage balances them again at SS and FF on the
  detailed route's extraction, with the nets that it changes estimated
  from placement (within 17.2 ps by that reading). The clock fixes stage
  (commit abb5b41) then decides on the routed wires alone: on the
  fourteenth pass it took out the delay buffer `port_delay_8` and moved
  the feed copy `port_leafbuf_1` to the middle of its 201.8 um wire, which
  took the port registers from -18.4..+100.2 ps off the mean to
  -17.7..+28.4 ps (`runs/fourteenth-pass.rst`).
- Clock gates clocked later where their enable misses setup (the top's
  ECO and last fixes stages), with their registers, where the paths that
  those registers start have room and no port register lies below; and
  surplus hold buffers taken off setup paths in the last fixes stage
  (commits e2a6f3d and 1145173, `runs/twelfth-pass.rst`), where setup
  lies under 5 ps and each corner keeps its hold margin against the
  buffer's delay at that corner (commit b031906, fifteenth pass: eight
  buffers, among them the one on the fourteenth pass's -0.9 ps path).
- Hand-off constraints that stand alone: each level's per mode and corner,
  with the port budgets folded in and the reference clock arrival
  written as numbers from the final layout, read back from the view
  folder by `make views` (engine, eleventh pass: every port slack within
  0.004 ps of the flow's; the check was seen to fail on a changed budget
  and on a `source` line; top, twelfth pass: within 0.006 ps at 854
  port slacks in `func` and 802 in `shift`).
- The scan port budgets in `shift` are the specification's, 4.5 ns
  outside the top and 7.0 ns outside the engine; the engine meets them
  in the eleventh pass's sign-off and the top in the twelfth to
  fifteenth.
- The first event after `rst_n` opens by the cycle of its header at the
  port (commit 4a89c40, top bench run `first_event`, eight cases).
- The hand-off views without a driving cell (commit d805997): the tenth
  pass's top was laid out on them, and its sign-off read them.
- Hold out of the engines: the last fixes stage times the engines' arcs
  at an early derate of 0.90 in place of the constraints' 0.95, since
  the views' register-to-output arcs come from one analysis and read
  the engines' outputs late (23.6 ps on `cand_data[49]` at SS, eighth
  pass). Flat timing of the tenth pass's top meets hold at SS (+12.7 ps)
  and FF (+4.0 ps) in both modes (ninth pass: +12.5 ps and +3.3 ps),
  where the eighth pass read -14.4 ps and -10.2 ps.
- Repair on the routed database: the ECO stage splits clock leaves whose
  register pins read over 60 ps on the routed wires (the engine's clock-pin
  slew went from 88.6 ps to 47.5 ps at TT), sizes up drivers and buffers
  loads over 280 ps (the top's scan inputs had read up to 1.7 ns at the
  engine pins), and the threshold-swap stage also slows paths under 5 ps of
  hold by one flavour.
- The project's own checks: four-state simulation, scan shift (Verilator,
  Icarus on request), flat timing, clock arrivals at the engine pins, the
  IR-drop sum, SLVT share, utilization and cell counts, each seen to fail on
  a bad input. Flat timing reads the top's constraints as sign-off applied
  them (its effective SDC of each mode and corner), so that the port
  budgets count from the same register; it then equals sign-off at the
  top's own endpoints (commit 5257870, `runs/fifth-pass.rst`).

Open:
- The design is not handed off: ECO revisions are not started, the
  top's own logic is over its cell ceiling, and `signoff/pending` lists
  every miss seen with its figure.
- The top's setup rests on the threshold swaps (-111.0 ps before them,
  +1.7 ps after, in the thirteenth pass) and on the last fixes stage's
  gate delays and hold-buffer removal (fifteenth pass: from -58.0 ps
  after the clock fixes to +6.5 ps). Hold repair of the earlier stages
  leaves long chains of hold buffers on the port paths (13 on
  `trk0_tdata[60]`'s path), sized against reference registers and trees
  that later stages move.
- The flow's stage timing reads the top's worst setup endpoint about 2 ps
  better than sign-off on its own extraction (fourteenth pass: +1.1 ps
  against -0.9 ps; fifteenth: +6.0 ps against +3.9 ps); the cause was not
  traced. The last fixes' 5 ps setup target covers it on these two passes.
- The engine's later stages are stale: `flow/lib/eco_fix.tcl` and the
  stages after the threshold swaps changed in commits 1145173, abb5b41,
  14e4bdc and b031906 without changing what the engine's stages do (it
  has no fixes of its own, and its clock fixes and second last-fixes run
  keep their source databases); they were not run on the engine, so
  `make engine` would run them and the engine's fill, stream and views
  again.
- Relays on another engine's feed: the tree stage hangs each relay on the
  feed of the engine nearest to it in x, not of the engine whose pin its
  data meets. The two worst paths across the engine pins at SS run so:
  `g_relay[2].u_track_credit.g_stage[0]` lies at x = 144 um above
  `u_engine0` and takes `u_engine2`'s `trk_credit` (87.0 ps of skew), and
  `engine_cfg_wdata[12]` lies above `u_engine2` and feeds `u_engine3`
  (86.1 ps); each shares the feed only to the split between the two
  engines (`runs/fourteenth-pass.rst`). Both are within the 109.6 ps;
  what moved them from the tenth pass's 77.1 ps (on the same measure)
  was not traced, since the tenth pass's databases are not on this
  machine. Hanging relays by their engine changes the tree stage and
  needs a new top layout from it.
- The top's standalone hand-off views (`make views-top`) were not
  written again from the fifteenth pass's layout.
- The clock fixes stage reports early port registers and leaves them as
  they are (fourteenth pass: -17.7 ps at worst, within the band).
- The top's ECO stage makes its delay buffers in two places (the port
  step's `add_clock_buffer` and the gate step) with the same lines;
  merging them changes that stage's inputs, so it waits for the next
  top run.
- The top's ECO port step averages each corner's register arrivals
  itself (`corner_arrivals`, `mean_offsets`), where the constraints'
  `::clock_arrival::measure` gives the same means, and
  `register_arrivals` and `branch_span` in `flow/honeyeater_vtx/procs.tcl`
  are one-corner forms of the same walks. The tree stage's header says
  the ECO stage balances them on the extracted wires, which holds only
  for the nets that it leaves alone. The last fixes stage still reads
  the ECO stage's procedures by parsing its file. Each waits for the
  next top run, since editing them changes stages the layout was built
  with.
- The engines' hold margin at the top rests on one derate (0.90),
  calibrated on two paths of the eighth pass (-13.9 ps and -10.7 ps in
  the stage's timing against -14.4 ps and -10.2 ps flat); the other
  engine outputs were not compared one by one. Only the fixes stage
  applies it; the earlier stages of the top still repair hold on the
  views as they are, and so leave the engines' outputs short until the
  fixes stage (507 hold buffers in the ninth pass).
- Stamps held by hand: in the clone of the seventh to ninth passes, the
  stamps of stages whose scripts changed without changing what they do
  were rewritten to the new contents and given back their dates (commit
  0684070, a refactor, in the eighth pass; commit a7e0ffa, a message's
  format, for the top's last hold repair in the ninth), so those stages
  kept their databases (`runs/eighth-pass.rst`, `runs/ninth-pass.rst`).
  A clean `make signoff` of the present commit would run them again.
- The top's own logic is over the planned cell ceiling (36,849 logic
  cells after synthesis against 32,000, CI run of commit 1145173).
- Review findings not mended: synthesis keeps every register (a blanket keep
  in `flow/lib/synth.tcl`); moving the keep into the RTL was measured
  (engine 43,588 logic cells and -7.1 ps at placement, top 36,626 cells and
  +32.9 ps against +50.0 ps) and not landed, because the top's placed slack
  fell. The update's 18-bit clamp still stands beside the package's saturate
  functions, and its shared version costs about 600 engine cells after
  mapping. The ECO stage finds the top's clock feed by the instance name
  `feed_clkbuf_1`, which ties it to the tree stage's naming. The tree
  stage's leaf scan and the leaf split of the ECO stage repeat the same
  nine-line loop over buffered clock nets (`flow/lib/leaves.tcl`); folding
  it into one procedure changes the tree stage's inputs and so waits for
  the next layout from the tree stage.
- Also not mended: the ECO stage redefines the tree stage's
  `register_mean` (without its placement estimate) and `block_arrival`
  (one corner) from `flow/lib/feed.tcl` instead of mending them there,
  since `feed.tcl` is an input of both levels' tree stage; it chooses to
  keep wires by the level's name. The DRT-1231 fallback of
  `route_eco`, which the ECO stage and the last hold repair use, routes
  again in the same session; every kept-wire route that did so stalled
  (sixth pass: 1,509 violations; seventh pass's trial: 551; tenth pass's
  last fixes stage: 303). Commit 4bb2f10 moves the last fixes stage
  alone to routes in new sessions, which took the tenth pass's stage
  from the same DRT-1231 to 0 violations; the other two stages still
  route again in the same session, since `flow/lib/eco_procs.tcl` is an
  input of every ECO stage of both levels. The fixes stage
  repeats the last hold repair's repair, legalization and report lines;
  one procedure for both would change `flow/lib/eco_procs.tcl`, an input
  of every ECO stage of both levels. The engine's flow reads the hold of
  its `scan_in[0]` path 4.4 ps better than sign-off; not traced.
- The engine's views hold no derate (`write_timing_model` writes the
  same arcs with and without the engine's derates), so the top's 5%
  derates stand for the engine's own; arcs that pass the engine's
  typical-only memories get 5% at the top where the engine's constraints
  give them 10%.
- The top's last fixes (`flow/honeyeater_vtx/eco_fix.tcl`) define the
  ECO stage's clock-gate procedures by reading the `proc` commands of
  `flow/honeyeater_vtx/eco.tcl` and rename the new buffers by a string
  map on one body, instead of sharing a file of procedures: moving them
  changes the ECO stage's inputs and so waits for the next layout from
  that stage. The gate step keeps a gate's arrival where a port register
  lies below it (the collector's output gate). The hold-buffer step takes
  the slow corner's delay from the late arrivals, more than the early
  delay that hold sees there.

## Using the repository

The test command, which CI runs:

    make ci

It runs the model's tests, `signoff run --only lock,design,bench,mutants,coverage`
on both levels, the engine's flow through global placement with the project's
checks of constraints, floorplan, scan and targets, and `signoff run --early`
on both levels.

Other targets:

| Target | Does |
|---|---|
| `make engine` | `vtx_engine` from synthesis to GDS: floorplan, grid, placement, clock tree, repair, routing, ECO stage, last hold and slew repair on the routed wires, threshold swaps, a level's own clock fixes decided on the routed wires (the top's port registers; the engine has none), last slew and hold fixes that keep the other wires, run again on their own route, fill, stream, and its abstract (LEF, Liberty at SS, TT and FF) |
| `make top` | The same for `honeyeater_vtx`, laid out on the routed engine's views and streamed with its GDS |
| `make signoff` | Both levels from a clean checkout to GDS, `signoff run` on both, then the own checks and simulations below; each stage's time goes to `build/LEVEL/stage_times.txt`. `SIGNOFF_FLAGS=--record` renews the levels' rows of `runs/signoff.csv` |
| `make views` | Hand-off views of both levels under `build/views/` (`make views-engine`, `make views-top` for one), with standalone constraints per mode and corner, each read back from its folder |
| `make own-checks` | Flat timing of both levels, clock arrivals at the engine pins, the IR-drop sum and the size targets on the final databases |
| `make scan-shift` | Shift through every scan chain of both levels on the final netlists (`STAGE=place` for an earlier stage) |
| `make fourstate` | Four-state Icarus run of both levels: no control output is unknown after reset |
| `make images` | Layout pictures of both placed levels |
| `make model` | The Murphi models (needs the Debian package rumur) |
| `python3 model/gen_cases.py` | Regenerates `tests/cases/` |

Set `THREADS` to pin the thread count of the flow (default 4). Builds go to
`build/`.

Tools: the sign-off command `signoff` (the project's sign-off; only SIGNOFF
PASS is signed off), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator,
KLayout, Python 3 with pytest, rumur for `make model`, and the ASAP7 platform
of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.

## Layout

| Folder | Holds |
|---|---|
| `doc/` | Specification, interface, datapath, protocol models, design review, integration notes |
| `rtl/` | SystemVerilog: `engine/`, `top/`, `common/` wrappers, `macros/` SRAM models for simulation |
| `tb/` | Top and engine testbenches |
| `model/` | Reference model, case generator, model tests, Murphi models |
| `tests/cases/` | Generated bench cases |
| `constraints/` | SDC by level and mode |
| `flow/` | Tcl flow library and the per-level scripts |
| `scripts/` | The project's own checks and their faults |
| `signoff/` | Sign-off configurations, locked limits, pending list |
| `runs/` | Run table, run records, layout pictures |
