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

**Status: not signed off.** The RTL is frozen. Both levels have every
stage from synthesis to GDS, built by the committed flow in one clean
clone (`runs/sixth-pass.rst` to `runs/ninth-pass.rst`). The engine is
signed off (SIGNOFF PASS, clean clone of commit 533dcad, sixth pass;
judged again on its GDS streamed anew in the ninth pass). The top, taken
from its threshold swaps through the last fixes stage of commit 53a7782
(ninth pass), passes every sign-off check that the command makes: setup
+6.0 ps at SS, hold +21.9 ps at SS, +13.6 ps at TT and +6.1 ps at FF in
both modes, no pin over the slew limit (worst 0.2785 ns), IR drop 0.63%
against its 1.0% share, DRC, LVS and routing clean, and sign-off reads
SIGNOFF PASS honeyeater_vtx (29 groups; commit 8d2ab57's pending list).
Flat timing of the whole design now meets setup and hold (hold +12.5 ps
at SS and +3.3 ps at FF). The design is still not signed off, because
two of the project's own checks miss at the top: its cell count after
synthesis (36,854 against the planned ceiling of 32,000) and the clock
skew across the engine pins (up to 272.8 ps at SS against 109.6 ps).
What each level misses stands in `signoff/pending`.

Commits after that run change what the next layout of the top will read,
and no signed-off layout has used them yet: d805997 writes the engine's views
without any driving cell, 53ead8b streams GDS without timestamps, and
6d72d02 rebuilds the top's clock tree on one trunk for the skew across
the engine pins (`runs/shared-trunk.rst`). The tenth pass
(`runs/tenth-pass.rst`) lays the top out again on all three, on the
sixth pass's engine, which read SIGNOFF PASS again on its GDS of commit
53ead8b's stream; the engine's tree and ECO stages, run again on commit
6d72d02's scripts, gave the same databases byte for byte. The top has
been routed and taken through its ECO stage, its last hold repair
(setup -32.7 ps, hold +2.4 ps on its extraction, 0 router violations)
and its threshold swaps (setup +5.7 ps, hold +5.3 ps). Its last fixes
stage, final stage and sign-off have not finished, so the figures below
are still the ninth pass's.

## RTL freeze

The RTL is frozen at the `rtl/` of commit ae9aa4c, which every run since
commit 568796d has used. From here on an RTL change needs a reason from a
report, a review or a failing test, and is listed in the design review
table.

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
| Engine sign-off verdict | SIGNOFF PASS | SIGNOFF PASS (30 checks pass; frozen, antenna, rebuilt and levels not applicable) in both | same runs |
| Engine power on the workload | none | 48.8 mW (SRAM power estimated) | same run |
| Top setup slack at SS, routed | at least 0 | +6.0 ps (`u_router.e_fields[36]` into `u_router.g_pending[3].pending_word[36]`) | `signoff run --record` on the sixth pass's clean clone brought to 53a7782 (and 8d2ab57's pending list), top from the eighth pass's threshold swaps through the last fixes stage (`runs/ninth-pass.rst`) |
| Top hold slack, routed | at least 0 | +21.9 ps at SS, +13.6 ps at TT, +6.1 ps at FF, both modes, on the engines' views; flat: +12.5 ps at SS, +3.3 ps at FF | same run; flat by `make own-checks` |
| Top static IR drop | 1.0% of 2.5% | VDD 0.63%, VSS 0.61% | same run |
| Top DRC | clean | pass; the deck ran on 276 of 1,377 windows | same run |
| Top LVS, clock tree, RTL match, equivalence, gate-level bench, grid, mutants, parasitics, corners, macros | pass | pass | same run |
| Top slew | 0.32 ns | 0 pins over; worst 0.2785 ns at SS (`_42453_/A2`) | same run |
| Top power on the workload | none | 231.1 mW, each engine counted at 48.82 mW | same run |
| Top sign-off verdict | SIGNOFF PASS | SIGNOFF PASS (29 checks pass; frozen, antenna, rebuilt, faults and record not applicable) | same run |
| Top clock skew across the engine pins | 109.6 ps (what the port budgets leave) | 178.0 to 272.8 ps into the engines at SS, 94.9 to 173.1 ps at FF; out of them 16.1 to 83.0 ps (open) | `make own-checks`, same clone |
| Engine cells | 27,000 estimate, 54,000 ceiling | 43,518 logic cells after synthesis (1.61 times the estimate) | CI run of commit 568796d |
| Top cells (own logic) | 16,000 estimate, 32,000 ceiling | 36,854 logic cells after synthesis, over the ceiling (open) | CI run of commit 568796d |
| Engine outline | about 1.6:1 | 160.5 x 100.4 um core, 164.9 x 104.8 um die | engine floorplan, commit 9a7b2ac |
| Top outline | about 5:1, engines at most 12 um apart | 800.6 x 160.1 um core, 5.00:1, spine 55.4 um, 11.0 um between engines | top floorplan, commit 9a7b2ac |
| Four-state simulation | no control output unknown after reset | passes at both levels | `make fourstate` in the clean `make signoff` clone (RTL frozen since ae9aa4c) |
| Scan shift | every chain shifts | engine 4 x 1,247 flops (fourth pass) and the top's 20 chains of 91 to 2,962 flops pass (Verilator) | `make scan-shift` on the final netlists of the clean `make signoff` clone: engine and top of the fourth pass, 2,247 s; the top again on the seventh, eighth and ninth passes' final netlists (`SCAN_LEVELS=honeyeater_vtx`, `runs/ninth-pass.rst`) |

![Routed quadrant engine](runs/images/vtx_engine_final_sixth.png)

The signed-off quadrant engine of the sixth pass (clean clone of commit
533dcad), with every wire drawn.

![Routed top](runs/images/honeyeater_vtx_final_ninth.png)

The routed top of the ninth pass, as sign-off read it (flow of commit
53a7782 from the eighth pass's threshold swaps, on the sixth pass's
engine): the four engines (as their abstracts) in a row on the south
edge, the event buffers and sine table at the west end, the candidate
list at the east end, and the spine above the engines.

Figures that rest on the SRAM models are estimates, because every macro has
a typical-only timing view. Each run is recorded in `runs/`.

## Closed and open

Closed:
- The specification (`doc/`), the interface and datapath definitions, and
  the design review table (R1 to R10 and R13 to R16 covered by named runs).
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
  the changed nets and their neighbours' signal nets (ninth pass), fill,
  stream, and the abstract and Liberty views. Routed
  stages are timed on one extraction read into each corner, which equals
  sign-off's slack.
- The engine grid over the SRAMs (static drop 0.82% against the 1.5% share)
  and the top grid kept out of the engines (LVS clean).
- The top's clock tree: the engine pins fed by a repeated spine tree, the
  register tree matched to the engines' mean latency in their views (the
  skew across the engine pins is still open, below).
- The top's RTL match: the ranked lists' registers, which synthesis maps as
  wide memory rows, are matched by proof (`[[retimed]]`).
- The engine, signed off: SIGNOFF PASS in the clean `make signoff` clone
  (commit ec687a2), setup +0.42 ps at SS, hold +2.7 ps at FF, clock-pin
  slew 47.5 ps at TT, IR drop 0.817%, DRC 0 and LVS clean; and again,
  built from synthesis by the committed flow, in a clean clone of commit
  533dcad (sixth pass): setup +0.21 ps, hold +7.2 ps at FF, 44.75 ps.
- The top's setup (+6.0 ps at SS), hold at SS, TT and FF in both modes
  (+21.9, +13.6 and +6.1 ps on the engines' views), slew (worst
  0.2785 ns) and IR drop (0.63% against 1.0%) pass in the ninth pass's
  sign-off, with DRC, LVS, routing, clocks, equivalence and the
  gate-level bench.
- Hold out of the engines: the last fixes stage times the engines' arcs
  at an early derate of 0.90 in place of the constraints' 0.95, since
  the views' register-to-output arcs come from one analysis and read
  the engines' outputs late (23.6 ps on `cand_data[49]` at SS, eighth
  pass). Flat timing of the ninth pass's top meets hold at SS (+12.5 ps)
  and FF (+3.3 ps) in both modes, where the eighth pass read -14.4 ps
  and -10.2 ps.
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
- The design is not signed off; `signoff/pending` lists every miss seen
  with its figure.
- Clock skew across the engine pins (`make own-checks`, ninth pass):
  178.0 to 272.8 ps into the engines at SS and 94.9 to 173.1 ps at FF,
  against the 109.6 ps that the port budgets leave; out of them 16.1 to
  83.0 ps. The relays that face the engines hang on the top's register
  tree, which splits from the engines' clock feed at the clk port, so
  those paths get no common-path credit; that tree spreads 243.7 ps at
  SS, from leaf buffers 60 to 160 um from their drivers, and its match
  to the engines counts the view's mean latency (356.9 ps) where the
  engines' port registers sit at about 315.5 ps, and the mean of every
  top register. On placement estimates, even a relay tree with no spread
  reads about 126 ps. Commit 6d72d02 hangs the 1,249 relays on each
  engine's feed and the register tree on a tap of that feed, so that
  all three share the feed's first buffers (`runs/shared-trunk.rst`).
  In a scratch run to global route its skew was predicted from measured
  arrivals (not read by the check) at 53.4 to 110.8 ps into the engines
  at SS (14 of 1,249 paths over the limit, by at most 1.2 ps) and 30.3
  to 72.9 ps at FF, with setup at -91.5 ps (TNS -6,415 ps) and 4,925
  hold buffers, against -61.4 ps (TNS -6,329 ps) and 8,130 buffers for
  the ninth pass's tree. On the tenth pass's detailed route the same
  prediction read 57.9 to 103.4 ps into the engines and 46.6 to 93.1 ps
  out of them at SS, and at most 66.5 ps and 86.6 ps at FF, with no
  relay path over the limit. No routed layout of it has been signed
  off, and the clock check has not read it.
  Its scripts are read by the engine's tree and ECO stages too, which
  take none of its branches; both stages, run again from them, gave
  the same databases (tenth pass).
- The setup of the top rests on the threshold swaps: after the last
  hold repair's route the worst setup path read -62.8 ps, and the swaps
  moved 199 cells to the fastest flavour (+8.2 ps); the fixes stage
  left +6.0 ps. In the seventh pass the ECO's route had left
  `u_collector.pick_engine[0]` at -54.4 ps, its capture clock 164 ps
  before its launch clock.
- The engines' hold margin at the top rests on one derate (0.90),
  calibrated on two paths of the eighth pass (-13.9 ps and -10.7 ps in
  the stage's timing against -14.4 ps and -10.2 ps flat); the other
  engine outputs were not compared one by one. Only the fixes stage
  applies it; the earlier stages of the top still repair hold on the
  views as they are, and so leave the engines' outputs short until the
  fixes stage (507 hold buffers in the ninth pass).
- Own checks on the ninth pass's top: flat setup equals sign-off at the
  top's endpoints (+6.0 ps) and in the engines (+0.2 ps); flat hold
  passes in both modes; the floorplans, SLVT share (10.2%), scan shift
  (20 chains) and the IR sum (worst VDD 0.916% at `u_engine2` against
  2.5%) pass. These checks miss at the top: the clock skew across the
  engine pins and the cell ceiling, above and below.
- Stamps held by hand: in the clone of the seventh to ninth passes, the
  stamps of stages whose scripts changed without changing what they do
  were rewritten to the new contents and given back their dates (commit
  0684070, a refactor, in the eighth pass; commit a7e0ffa, a message's
  format, for the top's last hold repair in the ninth), so those stages
  kept their databases (`runs/eighth-pass.rst`, `runs/ninth-pass.rst`).
  A clean `make signoff` of the present commit would run them again.
- The hand-off views: commit d805997 writes them without any driving
  cell, but the engine's views that the ninth pass's top was laid out
  on, and that sign-off read, still hold the BUFx4 driving cell on the
  engine's data and scan inputs (the input arcs move by 6 to 14 ps at
  SS without it; the output arcs and the LEF stay the same). The top
  is laid out again on the new views in the next pass.
- The top's own logic is over the planned cell ceiling (36,854 logic
  cells after synthesis against 32,000).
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
  `route_eco` routes again in the same session; the two kept-wire routes
  that got stuck (sixth pass: 1,509 violations; seventh pass's trial:
  551) had each first stopped on DRT-1231 and been routed again so, while
  the fixes stage's kept-wire route of 3,127 nets met no DRT-1231 and
  reached 0 violations in four rounds (ninth pass). The fixes stage
  repeats the last hold repair's repair, legalization and report lines;
  one procedure for both would change `flow/lib/eco_procs.tcl`, an input
  of every ECO stage of both levels. The engine's flow reads the hold of
  its `scan_in[0]` path 4.4 ps better than sign-off; not traced.
- The engine's views hold no derate (`write_timing_model` writes the
  same arcs with and without the engine's derates), so the top's 5%
  derates stand for the engine's own; arcs that pass the engine's
  typical-only memories get 5% at the top where the engine's constraints
  give them 10%.
- ECO revisions and their sign-off configurations are not started.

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
| `make engine` | `vtx_engine` from synthesis to GDS: floorplan, grid, placement, clock tree, repair, routing, ECO stage, last hold and slew repair on the routed wires, threshold swaps, last slew and hold fixes that keep the other wires, fill, stream, and its abstract (LEF, Liberty at SS, TT and FF) |
| `make top` | The same for `honeyeater_vtx`, laid out on the routed engine's views and streamed with its GDS |
| `make signoff` | Both levels from a clean checkout to GDS, `signoff run` on both, then the own checks and simulations below; each stage's time goes to `build/LEVEL/stage_times.txt`. `SIGNOFF_FLAGS=--record` renews the levels' rows of `runs/signoff.csv` |
| `make views` | Hand-off views of both levels under `build/views/` |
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
