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
stage from synthesis to GDS, built in one clean `make signoff` clone
(`runs/third-pass.rst`, `runs/fourth-pass.rst`, `runs/fifth-pass.rst`).
The engine is signed off (SIGNOFF PASS), and signed off again on the
committed flow in a clean clone of commit 533dcad (sixth pass); the
top's latest sign-off (fifth pass) is on the third pass's engine. The
clean clone's top, laid out again from its routed database with the mended ECO stage (fifth pass),
misses setup by 27.9 ps, hold by 20.6 ps in func mode and 68.8 ps in
shift mode, the slew limit on one pin by 4 ps, and IR drop (2.09% against
its 1.0% share); its other checks pass, DRC and LVS included. The IR
miss is the engine abstract's doing: drawn one rectangle a strap, its
supply pins take the engine's whole current at their middles, and the
abstract now written one rectangle a via reads 0.58% on the same routed
top. That abstract, a last hold repair on the routed wires that also
times the scan ports, gating checks in the routed stages, and the sixth
pass's mends (below) are in the flow. The sixth pass laid the top out
again on them to its ECO stage (`runs/sixth-pass.rst`): the detailed
route had no violations, but the ECO's route, which kept every unchanged
wire, was left with 1,509 violations, and the ECO stage again routes
every signal net. No layout built by the committed flow has been signed
off. What each level misses
stands in `signoff/pending`. See "Closed and open" below.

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
| Top setup slack at SS, routed | at least 0 | -27.9 ps, input port `vtx_tready` into the output clock gate's enable and `collector_tvalid` (open; cause found in the sixth pass: the flow chose the port budgets' reference register on clock arrivals with no wires, 40 ps early) | `make signoff-top` in the clean `make signoff` clone, ECO stage of commit a86fe7a (`runs/fifth-pass.rst`) |
| Top hold slack, routed | at least 0 | -10.4 ps at SS, -11.0 ps at TT, -20.6 ps at FF in func mode; -68.8 ps at SS, -51.4 ps at TT, -44.5 ps at FF in shift mode, from `scan_in[16]` (open) | same run |
| Top static IR drop | 1.0% of 2.5% | VDD 2.09%, VSS 2.18% at the engines' supply nodes (open); 0.58% / 0.56% on the same routed top with the engine abstract of commit 9643197, which no layout uses yet | same run; the IR analysis run again on its final DEF (`runs/fifth-pass.rst`) |
| Top DRC | clean | pass; the deck ran on 276 of 1,377 windows | same run |
| Top LVS, clock tree, RTL match, equivalence, gate-level bench, grid, mutants, parasitics, corners, macros | pass | pass | same run |
| Top slew | 0.32 ns | 0.324 ns on one pin, `u_collector.g_hold[3].held[2]` (open) | same run |
| Engine cells | 27,000 estimate, 54,000 ceiling | 43,518 logic cells after synthesis (1.61 times the estimate) | CI run of commit 568796d |
| Top cells (own logic) | 16,000 estimate, 32,000 ceiling | 36,854 logic cells after synthesis, over the ceiling (open) | CI run of commit 568796d |
| Engine outline | about 1.6:1 | 160.5 x 100.4 um core, 164.9 x 104.8 um die | engine floorplan, commit 9a7b2ac |
| Top outline | about 5:1, engines at most 12 um apart | 800.6 x 160.1 um core, 5.00:1, spine 55.4 um, 11.0 um between engines | top floorplan, commit 9a7b2ac |
| Four-state simulation | no control output unknown after reset | passes at both levels | `make fourstate` in the clean `make signoff` clone (RTL frozen since ae9aa4c) |
| Scan shift | every chain shifts | engine 4 x 1,247 flops (fourth pass) and the top's 20 chains of 91 to 2,961 flops pass (Verilator) | `make scan-shift` on the final netlists of the clean `make signoff` clone: engine and top of the fourth pass, 2,247 s; the top again on the fifth pass's final netlist (`SCAN_LEVELS=honeyeater_vtx`) |

![Routed quadrant engine](runs/images/vtx_engine_final.png)

The routed quadrant engine of the third pass's clean `make signoff` (commit
387dc49's threshold swaps), with every wire drawn.

![Routed top](runs/images/honeyeater_vtx_final.png)

The routed top of the fifth pass (the clean clone's top after the mended ECO stage of commit a86fe7a, on the signed-off engine's views): the four engines
(as their abstracts) in a row on the south edge, the event buffers and sine
table at the west end, the candidate list at the east end, and the spine
above the engines.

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
  timing-repair (ECO) stage on the routed database, a last hold repair
  that routes only what it changes (in no layout yet), threshold swaps
  that keep every wire, fill, stream, and the abstract and Liberty views. Routed
  stages are timed on one extraction read into each corner, which equals
  sign-off's slack.
- The engine grid over the SRAMs (static drop 0.82% against the 1.5% share)
  and the top grid kept out of the engines (LVS clean).
- The top's clock tree: the engine pins fed by a repeated spine tree, the
  register tree matched to the engines' own latency.
- The top's RTL match: the ranked lists' registers, which synthesis maps as
  wide memory rows, are matched by proof (`[[retimed]]`).
- The engine, signed off: SIGNOFF PASS in the clean `make signoff` clone
  (commit ec687a2), setup +0.42 ps at SS, hold +2.7 ps at FF, clock-pin
  slew 47.5 ps at TT, IR drop 0.817%, DRC 0 and LVS clean.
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
- Top, clean clone, fifth pass (ECO stage of commit a86fe7a, with the
  latency match measured on the routed extraction): setup -27.9 ps at SS
  on the gating check of the output clock gate's enable from the port
  `vtx_tready`; hold -10.4 ps at SS, -11.0 ps at TT and -20.6 ps at FF in
  func mode (track relay registers into their stage registers) and
  -68.8 ps at SS in shift mode (`scan_in[16]`); slew 0.324 ns on one pin
  against 0.32 ns. The ECO's repair had read +2.6 ps and +10.0 ps; its
  reroute of every signal net moved hold to -20.6 ps, the flow did not
  time the scan ports' hold (func mode cuts them) nor the clock gates'
  enables, and sized for slew only before the reroute.
- Sixth pass (`runs/sixth-pass.rst`), in the flow, in no finished layout
  yet: the stages after the clock tree choose the port budgets'
  reference register on wires (placement estimates, or the routed
  extraction in the routed stages) as sign-off does on its extraction;
  chosen with no wires, it was 40 to 44 ps early on the trial top's
  extracted wires, which made the flow's port-path setup optimistic and
  its hold pessimistic, the cause of the `vtx_tready` miss and its ten
  hold buffers. The abstract writer reads the extraction before the
  constraints: written the other way, the views held arcs 9.4 to 11.3 ps
  under the same engine's view written on its extracted timing. Every
  stage of the top stamps the engine's views. The gap between flat timing
  and sign-off on the path out of `u_engine0/cand_data[64]` is not
  explained by these. The sixth pass's top ECO, keeping every unchanged
  wire, stopped twice on pins without access points (DRT-1231) and then
  stayed at 1,509 router violations for 59 rounds (cause not traced);
  the ECO stage routes every signal net again, and a stage that keeps
  wires (the last hold repair) also frees the signal nets of cells within
  0.3 um of a changed cell, which no route has used yet. A clean clone
  of commit 533dcad built the engine again on the committed flow and
  signed it off (SIGNOFF PASS, setup +0.21 ps at SS, hold +7.2 ps at FF;
  not written to `runs/signoff.csv`), and built the top on its views to
  the global route; the top's detailed route, ECO, last hold repair and
  sign-off on that engine are the next step.
- Mended in the flow, in no layout yet: a last hold repair stage
  (`flow/lib/eco_hold.tcl`) after the ECO stage, which repairs on the
  ECO's routed wires and routes again only the nets it changes, and which
  times the scan ports' hold as shift mode does; the routed stages now
  time gating and recovery/removal checks. A trial of that stage's first
  version on a copy of the clean clone's routed top took hold from
  -20.6 ps to +1.7 ps after routing only the changed nets, and sign-off's
  timing of it (`--only slack`) passed func hold at every corner; shift
  hold from `scan_in[16]` (not timed by that version) and setup -27.9 ps
  from `vtx_tready`, whose hold and setup budgets meet on paths with ten
  hold buffers, stayed open (`runs/fifth-pass.rst`); the sixth pass
  traced that setup miss (above).
- Top IR drop: VDD 2.09% and VSS 2.18% at the engines against the top's
  1.0% share. Cause: the analysis draws a hard block's current at the
  middle of each supply pin rectangle, and the engine's abstract drew each
  M6 strap across the engine as one rectangle. The abstract writer now
  writes one rectangle for each via below the strap (commit 9643197); on
  the same routed top the drop then reads 0.58% and 0.56%, and the top's
  grid built on it has the same shapes. The top rebuilds from its
  floorplan on it; no layout with it exists yet.
- The clean clone's top was built with the engine's final database and
  GDS held back (`make -o`) after the ECO script changed; the engine's ECO
  stage, run again on the d8e1715 script in a scratch checkout, wrote the
  same database. The flow has changed since (shared ECO procedures,
  scan-port and gating checks, the constraints read on wires in every
  stage after the tree), so the engine's stages from the tree on run
  again in the next clean build and its sign-off must be run again; the
  sixth pass's top uses the signed-off engine's database with views
  written by the committed abstract writer.
- Own checks on the fifth pass's top (`make own-checks`): flat timing
  equals sign-off at the top's endpoints but for func hold at SS
  (-22.7 ps flat against -10.4 ps on the engine's view, on a path out of
  `u_engine0`; not traced); the engines' registers read as alone. The
  clock-arrival check fails at SS (skew 174.6 to 272.2 ps into the
  engines against 109.6 ps; cause not traced); the IR sum fails on the
  top's drop at the engines (2.908% VDD, 2.856% VSS against 2.5%). Each
  miss stands in `signoff/pending`.
- The top's own logic is over the planned cell ceiling.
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
  keep wires by the level's name; its DRT-1231 fallback (a kept net's
  wires taken off when the router finds a pin without access) has run
  only in the sixth pass's kept-wire ECO, twice, each time followed by a
  route from the first round, and that route did not converge. No stage
  sizes for slew after the last route. The engine's flow reads the hold of its `scan_in[0]` path 4.4 ps better than sign-off;
  not traced.
- The engine's views hold no derate (`write_timing_model` writes the
  same arcs with and without the engine's derates), so the top's 5%
  derates stand for the engine's own; arcs that pass the engine's
  typical-only memories get 5% at the top where the engine's constraints
  give them 10%. The abstract session leaves only the clock undriven: the
  engine's data and scan inputs keep their BUFx4 driving cell, where the
  hand-off asks for views written from constraints without a driving
  cell.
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
| `make engine` | `vtx_engine` from synthesis to GDS: floorplan, grid, placement, clock tree, repair, routing, ECO stage, last hold repair on the routed wires, threshold swaps, fill, stream, and its abstract (LEF, Liberty at SS, TT and FF) |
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
