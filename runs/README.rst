Runs
====

Each row is a run of the project's flow that decided something. Times are
setup slack at SS with OCV derates and 30 ps of uncertainty. Placement rows
have ideal clocks and placement parasitics. Tree rows have the built tree
with placement parasitics, and global-route rows the router's parasitics;
their hold is the worse of SS and FF. Hold, overflow and DRC read "not run"
where the stage does not measure them. The cell area of the top includes
its four engines and SRAMs. The record of each run gives the tool's lines,
the cause and the fix.

======================= ======= =============== ========= ========= ======== ======= ======== ======= ===============
Run                     Commit  Level           Stage     WNS (ps)  TNS (ps) Hold    Overflow DRC     Cell area (um2)
======================= ======= =============== ========= ========= ======== ======= ======== ======= ===============
:doc:`first-synthesis`  0b9d62e engine, 2 lanes synthesis not timed -        not run not run  not run 10,501
:doc:`first-synthesis`  0b9d62e top             synthesis not timed -        not run not run  not run 4,967
:doc:`engine-placement` 7a987cb engine          placement -296.8    -182,031 not run not run  not run -
:doc:`engine-placement` 72c1efa engine          placement -8.9      -21      not run not run  not run -
:doc:`engine-placement` a999a44 engine          placement -3.6      -9.2     not run not run  not run 6,227
:doc:`top-placement`    72c1efa top             placement -313.1    -11,462  not run not run  not run -
:doc:`top-placement`    dd22163 top             placement -176.6    -176.6   not run not run  not run -
:doc:`engine-placement` 568796d engine          placement -7.7      -125.8   not run not run  not run -
:doc:`top-placement`    568796d top             placement +50.0     0        not run not run  not run -
:doc:`clock-trees`      6437fc1 engine          tree      -66.9     -1,104   +8.7    not run  not run 8,217
:doc:`clock-trees`      6437fc1 engine          glob. rt. -103.7    -9,137   -3.9    0        not run 8,217
:doc:`clock-trees`      8c01fb8 engine          tree      -33.5     -236     +9.2    not run  not run 8,030
:doc:`clock-trees`      6437fc1 top             tree      -0.7      -0.8     -126.5  not run  not run 81,221
:doc:`clock-trees`      8c01fb8 top             tree      -0.1      -0.1     -122.6  not run  not run 81,221
:doc:`clock-trees`      29f958c top             tree      -0.1      -0.1     +10.0   not run  not run -
:doc:`clock-trees`      8c01fb8 top             glob. rt. -111.6    -22,674  -192.6  0        not run 81,221
:doc:`first-full-pass`  9a7b2ac engine          tree      -29.1     -357     +8.4    not run  not run -
:doc:`first-full-pass`  9a7b2ac engine          glob. rt. -69.5     -5,334   -1.6    0        not run -
:doc:`first-full-pass`  9a7b2ac engine          sign-off  -48.6     -1,532   -9.0    0        0       6,904
:doc:`first-full-pass`  9a7b2ac top             tree      -10.4     -11.6    +6.2    not run  not run -
:doc:`first-full-pass`  9a7b2ac top             glob. rt. -104.8    -12,817  -77.3   0        not run -
:doc:`first-full-pass`  9a7b2ac top             sign-off  -137.1    -6,923   -195.9  0        not run -
:doc:`second-pass`      c8ac486 engine          tree      -29.1     -357     +8.4    not run  not run -
:doc:`second-pass`      c8ac486 engine          glob. rt. -72.2     -5,475   -16.9   0        not run -
:doc:`second-pass`      c8ac486 engine          routed    -47.6     -1,614   -16.5   0        not run -
:doc:`second-pass`      c8ac486 engine          sign-off  -6.1      -14      +3.2    0        0       6,929
:doc:`second-pass`      6367c9a engine          sign-off  +0.2      0        +3.2    0        0       6,929
:doc:`second-pass`      3c8f4ca top             tree      +10.1     0        +9.0    not run  not run -
:doc:`second-pass`      3c8f4ca top             glob. rt. -93.4     -7,330   -72.1   0        not run -
:doc:`second-pass`      3c8f4ca top             sign-off  -128.7    -756     -108.8  0        not run -
:doc:`third-pass`       e4d8a6f engine          glob. rt. -72.2     -5,475   -16.9   0        not run -
:doc:`third-pass`       e4d8a6f engine          routed    -10.5     -75      +2.1    0        not run -
:doc:`third-pass`       e4d8a6f engine          sign-off  +0.4      0        -1.5    0        0       6,929
:doc:`third-pass`       387dc49 engine          sign-off  +0.4      0        +2.7    0        0       6,929
:doc:`third-pass`       e4d8a6f top             glob. rt. -57.2     -14,485  -30.8   0        not run -
:doc:`third-pass`       387dc49 top             sign-off  -4.0      -28      -87.7   0        0       -
:doc:`fourth-pass`      f44f819 top             glob. rt. -49.4     -14,821  -23.2   0        not run -
:doc:`fourth-pass`      f44f819 top             routed    -97.7     -2,649   -43.5   0        0       -
:doc:`fourth-pass`      d8e1715 top             sign-off  -18.2     -94      -89.4   0        0       -
:doc:`fifth-pass`       a86fe7a top             routed    -14.6     -38      -20.6   0        0       -
:doc:`fifth-pass`       a86fe7a top             sign-off  -27.9     -1,120   -68.8   0        0       -
:doc:`sixth-pass`       7a71de5 top             glob. rt. -48.9     -15,166  -27.4   0        not run -
:doc:`sixth-pass`       7a71de5 top             det. rt.  -53.8     -2,057   -50.3   0        0       -
:doc:`sixth-pass`       7a71de5 top             routed    -53.8     -460     -24.2   0        1,509   -
:doc:`sixth-pass`       533dcad engine          sign-off  +0.2      0        +7.2    0        0       -
:doc:`sixth-pass`       533dcad top             glob. rt. -61.4     -6,329   -68.1   0        not run -
:doc:`seventh-pass`     7855724 top             det. rt.  -59.2     -212     -57.4   0        0       -
:doc:`seventh-pass`     7855724 top             routed    -54.4     -535     -20.1   0        0       -
:doc:`seventh-pass`     7855724 top             sign-off  +9.6      0        -18.0   0        0       -
:doc:`eighth-pass`      f51102f top             routed    -62.8     -898     -3.9    0        0       -
:doc:`eighth-pass`      f51102f top             sign-off  +7.9      0        +0.1    0        0       -
:doc:`ninth-pass`       53a7782 top             routed    +6.0      0        +2.1    0        0       -
:doc:`ninth-pass`       53a7782 top             sign-off  +6.0      0        +6.1    0        0       -
:doc:`shared-trunk`     6d72d02 top             glob. rt. -91.5     -6,415   -12.9   0        not run -
:doc:`tenth-pass`       6d72d02 top             det. rt.  -33.6     -1,564   -52.1   0        0       -
:doc:`tenth-pass`       6d72d02 top             routed    -28.6     -3,015   -20.3   0        0       -
:doc:`tenth-pass`       6d72d02 top             routed    -32.7     -3,943   +2.4    0        0       -
:doc:`tenth-pass`       4bb2f10 top             routed    +5.7      0        +5.2    0        0       -
:doc:`tenth-pass`       4bb2f10 top             sign-off  +3.2      0        +4.0    0        0       -
:doc:`eleventh-pass`    89769e2 engine          routed    +0.2      0        +7.2    0        0       -
:doc:`eleventh-pass`    89769e2 engine          sign-off  +0.2      0        +7.2    0        0       -
:doc:`eleventh-pass`    4a89c40 top             glob. rt. -107.8    -23,031  -37.4   0        not run -
:doc:`eleventh-pass`    4a89c40 top             det. rt.  -60.1     -7,689   -47.7   0        0       -
:doc:`eleventh-pass`    4a89c40 top             routed    -20.2     -43.8    +3.1    0        0       -
:doc:`eleventh-pass`    bdff276 top             glob. rt. -81.3     -16,501  -43.6   0        not run -
:doc:`twelfth-pass`     bdff276 top             det. rt.  -75.6     -8,144   -48.2   0        0       -
:doc:`twelfth-pass`     e2a6f3d top             routed    -12.5     -486.9   -9.7    0        0       -
:doc:`twelfth-pass`     e2a6f3d top             routed    -0.9      -1.0     +0.2    0        0       -
:doc:`twelfth-pass`     1145173 top             routed    +3.9      0        +1.8    0        0       -
:doc:`thirteenth-pass`  ec8f3c7 top             tree      -748.7    -36,249  -808.2  not run  not run -
:doc:`thirteenth-pass`  ec8f3c7 top             glob. rt. -143.6    -13,139  -50.2   0        not run -
:doc:`thirteenth-pass`  ec8f3c7 top             det. rt.  -104.4    -1,141   -45.7   0        0       -
:doc:`thirteenth-pass`  ec8f3c7 top             routed    -103.4    -148.2   -62.1   0        0       -
:doc:`thirteenth-pass`  ec8f3c7 top             routed    +1.7      0        +5.4    0        0       -
:doc:`fourteenth-pass`  abb5b41 top             routed    -55.8     -145.2   +8.1    0        0       -
:doc:`fourteenth-pass`  14e4bdc top             routed    +1.7      0        -6.2    0        0       -
:doc:`fourteenth-pass`  14e4bdc top             routed    +1.1      0        +5.1    0        0       -
:doc:`fourteenth-pass`  14e4bdc top             sign-off  -0.9      -0.9     +5.1    0        0       -
:doc:`fifteenth-pass`   b031906 top             routed    +6.5      0        -6.2    0        0       -
:doc:`fifteenth-pass`   b031906 top             routed    +6.0      0        +5.1    0        0       -
:doc:`fifteenth-pass`   b031906 top             sign-off  +3.9      0        +5.1    0        0       -
======================= ======= =============== ========= ========= ======== ======= ======== ======= ===============

Sign-off rows are the sign-off command's figures on the routed layout,
with its DRC marker count. The first-full-pass rows come from the clean
``make signoff`` run; the other tree and global-route rows are trials on the placed databases of
commit 568796d's files, with the flow of the named commit; the top's rows
read the engine's view from its tree stage. The top's global route read the
database of the 8c01fb8 tree row, before the second hold pass.
The third-pass engine rows come from the clean ``make signoff`` of that
pass, whose checkout moved forward as its record says; its top rows come
from a scratch checkout laid out on the second pass's engine views.
The fourth-pass rows are the top of that clean clone, laid out on the
signed-off engine's views (the checkout at f44f819 from the floorplan to
the detailed route; routed rows count the router's violations as DRC).
The fourth-pass sign-off row and the fifth-pass rows are that clone's top
after its ECO stage of the named commit; the routed row is the ECO
stage's own reading after its reroute.
The sixth-pass rows are the same clone's top laid out again from its
grid on the signed-off engine's views written by the named commit; its
routed row is the ECO stage's route that kept the unchanged wires and
ended with 1,509 router violations. The sixth pass's rows of commit
533dcad are a clean clone of that commit: the engine built from
synthesis and signed off, and the top on its views to the global route.
The seventh-pass rows are that clone, brought to the named commit, taking
the top from that global route; its routed row is the ECO stage's own
reading after its reroute, and its sign-off row follows the threshold
swaps (the last hold repair was stopped and the ECO's database carried
forward).
The eighth-pass rows are that clone, brought to the named commit, taking
the top from the seventh pass's ECO database: its routed row is the last
hold and slew repair's own reading after its route of every signal net,
and its sign-off row follows the threshold swaps (hold is the worst of
SS, TT and FF on the engines' views).
The ninth-pass rows are that clone, brought to the named commit, taking
the top from the eighth pass's threshold swaps: its routed row is the
last fixes stage's own reading after its route (hold with the engines'
arcs derated to 0.90), and its sign-off row is the sign-off run with the
slew row taken out of the pending list (hold on the views, worst of SS,
TT and FF).
The shared-trunk row is a scratch run of the tree stage to global route
on the sixth pass's placed top, with the engine views of commit d805997.
The tenth-pass rows are a clean clone of commit 6d72d02 on the engine of
the sixth pass with the views of commit d805997; its global route repeated the shared-trunk
row exactly, and its first three routed rows are the ECO stage's and then the last
hold repair's own readings after each one's route of every signal net.
Its rows of commit 4bb2f10 are the same clone brought to that commit,
which changed only the last fixes stage: that stage's own reading after
its route (hold with the engines' arcs derated to 0.90), and the
sign-off run (hold on the views, worst of SS, TT and FF), which failed
on the port skew at SS alone.
The eleventh-pass rows are a new build of both levels from synthesis: the
engine with the flow of the named commit, and the top on that engine's
views with commit 4a89c40; the top's routed row is the last fixes stage's
own reading, with the engines' arcs at 0.90 on the early side.
The twelfth-pass rows take the top of the eleventh pass's build on from
its global route (commit bdff276): the detailed route of that commit,
the ECO stage's own reading after its route (commit e2a6f3d), the last
fixes stage of e2a6f3d (which kept the threshold swaps' database) and
of commit 1145173, each the stage's own reading (hold with the engines'
arcs at 0.90 on the early side).
The thirteenth-pass rows lay the top out again from the eleventh pass's
placed database with the flow of commit ec8f3c7: the tree stage, the
global and detailed routes, the ECO stage's own reading after its route
and the last fixes stage's (hold with the engines' arcs at 0.90 on the
early side).
The fourteenth-pass rows take the thirteenth pass's top on from its
threshold swaps: the clock fixes stage (commit abb5b41), the last fixes
and their second run on their own route (commit 14e4bdc), each the
stage's own reading after its route (hold with the engines' arcs at 0.90
on the early side), and the sign-off run. The fifteenth-pass rows take it
on from those clock fixes with the last fixes of commit b031906: both
runs' own readings after their routes, and the sign-off run (SIGNOFF
PASS).

The engine row of commit a999a44
was placed with a working copy of ``flow/vtx_engine/floorplan.tcl`` that
differed from that commit. The rows of commit 568796d were placed from that
commit's files.

Layout pictures of the rows of commit 568796d: ``images/vtx_engine_place.png``
(with ``images/vtx_engine_place_small.png``) and
``images/honeyeater_vtx_place.png``.
