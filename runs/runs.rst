Runs
====

One row for each flow run that decided something. Times are slow-corner
slack in ns with 5% OCV. Placement and global-route rows use ideal clocks and
estimated parasitics, the clock-tree row propagated clocks (its fast-corner
hold is -0.012 ns). Overflow is the global route's total. DRC is the
detailed router's count of violations left, and on sign-off rows the
markers of the kit's rule deck. Area is standard-cell area in mm2 (fill
aside).

======= ======================= ====== ======== ====== ======== ======= ==== =====================
commit  stage reached           WNS    TNS      hold   overflow DRC     area record
======= ======================= ====== ======== ====== ======== ======= ==== =====================
553cfdf detailed placement      -5.412 -8.759   0.283  n/a      n/a     1.61 placement (depth 6)
553cfdf detailed placement      -0.204 -4.792   0.267  n/a      n/a     1.44 placement, sizing
bc83438 detailed placement      -0.871 -23.596  0.283  n/a      n/a     1.31 placement
092abe2 detailed placement      -0.36  -22.5    0.283  n/a      n/a     1.31 placement
7d5c510 placement, report       -0.039 -0.580   0.283  26,817   n/a     1.31 placement, congestion
7d37179 placement, report       -0.053 -0.246   0.283  3,934    n/a     1.29 congestion
8465497 clock tree              -0.454 -3.499   0.051  n/a      n/a     n/a  route first pass
8465497 global route            n/a    n/a      n/a    44,879   n/a     n/a  route first pass
29926f7 clock tree by band      -0.024 -0.222   0.051  n/a      n/a     n/a  clock tree
29926f7 global route            -2.723 -424.877 -0.479 1,178    n/a     n/a  congestion
4441f84 detailed route          n/a    n/a      n/a    n/a      7,443   1.40 first routed database
4441f84 sign-off, extracted     -5.785 -2205    -0.263 n/a      n/a     1.40 first routed database
f960174 sign-off, extracted     -5.785 -2205    -0.263 n/a      100,578 1.40 first routed database
e2cf075 global route            -1.047 -168.695 -0.044 122      n/a     n/a  first routed database
e2cf075 global route, repaired  0.006  0.000    0.050  194      n/a     n/a  first routed database
e2cf075 detailed route, stopped n/a    n/a      n/a    n/a      626     n/a  first routed database
309e521 detailed placement      n/a    n/a      n/a    n/a      n/a     1.29 frozen outline
309e521 clock tree              -0.005 -0.015   0.050  n/a      n/a     n/a  frozen outline
309e521 global route            -3.016 -1409.99 -0.179 35       n/a     n/a  frozen outline
309e521 global route, repaired  -0.813 -54.417  -0.011 n/a      n/a     n/a  frozen outline
309e521 detailed route, stopped n/a    n/a      n/a    n/a      1,076   n/a  frozen outline
98f5491 clock tree              -0.005 -0.028   0.050  n/a      n/a     n/a  band N
98f5491 global route            -2.109 -472.268 -0.195 23       n/a     n/a  band N
98f5491 global route, repaired  0.005  0.000    -0.015 n/a      n/a     n/a  band N
2f1f912 detailed route          n/a    n/a      n/a    n/a      67      n/a  band N
2f1f912 antenna stage           -2.477 -1457.22 -0.192 n/a      1,347   n/a  band N
3e055cc clock tree (final)      -2.062 -16.503  0.050  n/a      n/a     n/a  final revision
3e055cc global route (final)    -5.666 -2080.36 -0.329 1,682    n/a     n/a  final revision
8653074 global route            -0.123 -0.431   -0.052 0        n/a     n/a  detours
8653074 global route, repaired  0.202  0.000    0.051  n/a      n/a     n/a  detours
8653074 detailed route          n/a    n/a      n/a    n/a      3,661   n/a  detours
a97e705 clock tree (final)      -0.009 -0.009   0.050  n/a      n/a     n/a  final revision, 2nd
a97e705 global route (final)    -0.182 -2.051   -0.148 0        n/a     n/a  final revision, 2nd
a97e705 global route, repaired  0.203  0.000    0.051  n/a      n/a     n/a  final revision, 2nd
a97e705 detailed route (final)  n/a    n/a      n/a    n/a      5,795   n/a  final revision, 2nd
774cc5d clock tree              -0.094 -0.249   0.050  n/a      n/a     n/a  TopMetal1 tracks
774cc5d global route            -5.505 -3002.27 -0.194 153      n/a     n/a  TopMetal1 tracks
774cc5d clock tree (final)      -0.003 -0.005   0.050  n/a      n/a     n/a  TopMetal1 tracks
774cc5d global route (final)    -6.639 -2283.29 -1.046 93       n/a     n/a  TopMetal1 tracks
774cc5d global route, repaired  -0.701 -10.338  0.028  n/a      n/a     n/a  TopMetal1 tracks
0a767d7 global route            -0.139 -1.239   -0.132 0        n/a     n/a  TopMetal1 tracks
0a767d7 global route, repaired  0.214  0.000    0.050  n/a      n/a     n/a  TopMetal1 tracks
0a767d7 detailed route          n/a    n/a      n/a    n/a      791     n/a  TopMetal1 tracks
0a767d7 global route (final)    -0.142 -2.459   -0.107 0        n/a     n/a  TopMetal1 tracks
0a767d7 global route, repaired  0.092  0.000    0.050  n/a      n/a     n/a  TopMetal1 tracks
0a767d7 detailed route (final)  n/a    n/a      n/a    n/a      1,113   n/a  TopMetal1 tracks
51d1705 antenna stage           n/a    n/a      n/a    n/a      974     n/a  TopMetal1 tracks
ed0ab19 ECO stage, extracted    -0.611 -105.834 -0.019 n/a      n/a     n/a  TopMetal1 tracks
ed0ab19 ECO stage, repaired     0.007  0.000    0.100  n/a      831     n/a  TopMetal1 tracks
ed0ab19 sign-off, extracted     -0.677 -185.5   0.039  n/a      37      1.44 TopMetal1 tracks
b1ad021 clock tree              -0.242 -1.962   0.050  n/a      n/a     n/a  channel buffers
b1ad021 global route            -0.132 -3.312   -0.132 0        n/a     n/a  channel buffers
b1ad021 global route, repaired  0.201  0.000    0.050  n/a      n/a     n/a  channel buffers
b1ad021 detailed route, stopped n/a    n/a      n/a    n/a      2,289   n/a  channel buffers
b1ad021 clock tree (final)      -0.027 -0.264   0.050  n/a      n/a     n/a  channel buffers
b1ad021 global route (final)    -0.170 -4.303   -0.162 0        n/a     n/a  channel buffers
b1ad021 global route, repaired  0.184  0.000    0.050  n/a      n/a     n/a  channel buffers
289fa21 clock tree              -0.239 -1.860   0.051  n/a      n/a     n/a  channel buffers
83b96d7 clock tree              -0.005 -0.013   0.050  n/a      n/a     n/a  channel buffers
83b96d7 global route            -0.154 -0.347   -0.035 0        n/a     n/a  channel buffers
83b96d7 global route, repaired  0.217  0.000    0.051  n/a      n/a     n/a  channel buffers
f710e70 detailed route          n/a    n/a      n/a    n/a      524     n/a  eighth pass
f710e70 antenna stage           n/a    n/a      n/a    n/a      384     n/a  eighth pass
f710e70 ECO stage, extracted    -0.529 -110.127 -0.053 n/a      n/a     n/a  eighth pass
f710e70 ECO stage, repaired     0.037  0.000    0.100  n/a      621     n/a  eighth pass
f710e70 sign-off, extracted     -0.637 -113.9   0.029  n/a      38      1.43 eighth pass
207c5b1 antenna stage           n/a    n/a      n/a    n/a      212     n/a  eighth pass
207c5b1 ECO stage, repaired     0.037  0.000    0.100  n/a      485     n/a  eighth pass
207c5b1 sign-off, extracted     -0.598 -125.3   0.029  n/a      23      1.43 eighth pass
f710e70 clock tree (final)      -0.042 -0.085   0.050  n/a      n/a     n/a  eighth pass
f710e70 global route (final)    -0.140 -3.359   -0.196 0        n/a     n/a  eighth pass
f710e70 global route, repaired  0.201  0.000    0.050  n/a      n/a     n/a  eighth pass
f710e70 detailed route (final)  n/a    n/a      n/a    n/a      113     n/a  eighth pass
f710e70 antenna stage (final)   n/a    n/a      n/a    n/a      191     n/a  eighth pass
f710e70 ECO stage (final), ext. -1.053 -40.066  -0.037 n/a      n/a     n/a  eighth pass
f710e70 ECO stage, repaired     0.067  0.000    0.100  n/a      350     n/a  eighth pass
207c5b1 antenna stage (final)   n/a    n/a      n/a    n/a      84      n/a  ECO parasitics
810e964 ECO stage, extracted    -1.089 -516.814 -0.046 n/a      n/a     n/a  ECO parasitics
810e964 ECO stage, repaired     0.100  0.000    0.100  n/a      893     n/a  ECO parasitics
810e964 final timing            -0.290 -1.761   0.074  n/a      n/a     n/a  ECO parasitics
810e964 sign-off, extracted     -0.290 -1.758   0.040  n/a      45      1.44 ECO parasitics
75ad7b0 ECO stage (final), ext. -1.705 -401.001 -0.032 n/a      n/a     n/a  ECO parasitics
75ad7b0 ECO stage, repaired     -0.248 -5.799   0.100  n/a      418     n/a  ECO parasitics
75ad7b0 final timing (final)    -0.186 -0.306   0.070  n/a      n/a     n/a  ECO parasitics
709fdf3 global route            -1.356 -625.541 -0.064 0        n/a     n/a  GR sign-off parasitics
709fdf3 global route, repaired  0.103  0.000    0.050  n/a      n/a     n/a  GR sign-off parasitics
709fdf3 detailed route, stopped n/a    n/a      n/a    n/a      6,075   n/a  GR sign-off parasitics
4715000 global route            -1.644 -1283.27 -0.035 0        n/a     n/a  GR sign-off parasitics
4715000 global route, repaired  0.047  0.000    0.050  n/a      n/a     n/a  GR sign-off parasitics
4715000 detailed route          n/a    n/a      n/a    n/a      2,811   n/a  GR sign-off parasitics
4715000 global route (final)    -1.895 -1806.02 -0.150 0        n/a     n/a  GR sign-off parasitics
4715000 global route, repaired  0.036  0.000    0.051  n/a      n/a     n/a  GR sign-off parasitics
4715000 detailed route (final)  n/a    n/a      n/a    n/a      1,194   n/a  GR sign-off parasitics
ce6a064 global route, repaired  0.039  0.000    0.050  n/a      n/a     n/a  GR sign-off parasitics
ce6a064 detailed route          n/a    n/a      n/a    n/a      174     n/a  GR sign-off parasitics
ce6a064 global route, repaired  0.096  0.000    0.051  n/a      n/a     n/a  GR sign-off parasitics
ce6a064 detailed route (final)  n/a    n/a      n/a    n/a      197     n/a  GR sign-off parasitics
ce6a064 antenna stage (final)   n/a    n/a      n/a    n/a      187     n/a  GR sign-off parasitics
ce6a064 ECO stage (final), ext. -0.704 -3.367   -0.038 n/a      n/a     n/a  GR sign-off parasitics
ce6a064 ECO stage, repaired     0.105  0.000    0.100  n/a      433     n/a  GR sign-off parasitics
ce6a064 final timing (final)    0.130  0.000    0.072  n/a      n/a     n/a  GR sign-off parasitics
ce6a064 antenna stage           n/a    n/a      n/a    n/a      48      n/a  GR sign-off parasitics
ce6a064 ECO stage, extracted    -0.781 -6.212   -0.029 n/a      n/a     n/a  GR sign-off parasitics
ce6a064 ECO stage, repaired     0.086  0.000    0.100  n/a      317     n/a  GR sign-off parasitics
ce6a064 final timing            0.076  0.000    0.085  n/a      n/a     n/a  GR sign-off parasitics
ce6a064 sign-off, extracted     0.076  0.000    0.079  n/a      18      1.44 GR sign-off parasitics
ce6a064 sign-off (final), ext.  0.157  0.000    0.038  n/a      34      1.49 GR sign-off parasitics
7d707dd release, sign-off       0.076  0.000    0.079  n/a      18      1.44 release 1.0 run
7d707dd release (final), s-o    0.157  0.000    0.038  n/a      34      1.49 release 1.0 run
92d08a1 clock tree (b1)         -0.285 -3.453   0.050  n/a      n/a     n/a  crossing trials
92d08a1 global route (b1)       n/a    n/a      n/a    259,574  n/a     n/a  crossing trials
47018c3 detailed placement (b3) 0.00   0.00     n/a    n/a      n/a     1.32 crossing trials
47018c3 clock tree (b3)         -0.182 -0.366   0.050  n/a      n/a     n/a  crossing trials
47018c3 global route (b3)       n/a    n/a      n/a    57,457   n/a     n/a  crossing trials
744aa0c detailed placement (b5) 0.00   0.00     n/a    n/a      n/a     1.33 crossing trials
744aa0c clock tree (b5)         -0.109 -1.148   0.050  n/a      n/a     n/a  crossing trials
744aa0c global route (b5)       n/a    n/a      n/a    25,213   n/a     n/a  crossing trials
744aa0c clock tree (b5, final)  -0.660 -3.110   0.050  n/a      n/a     n/a  crossing trials
744aa0c global route (b5, fin.) n/a    n/a      n/a    129,239  n/a     n/a  crossing trials
744aa0c global route (g1)       n/a    n/a      n/a    5,712    n/a     n/a  crossing trials
744aa0c global route (g2)       n/a    n/a      n/a    20,652   n/a     n/a  crossing trials
744aa0c global route (g1, fin.) n/a    n/a      n/a    104,851  n/a     n/a  crossing trials
744aa0c global route (p1)       n/a    n/a      n/a    19       n/a     n/a  crossing trials
744aa0c global route (p3)       n/a    n/a      n/a    16       n/a     n/a  crossing trials
744aa0c global route (p4)       n/a    n/a      n/a    77       n/a     n/a  crossing trials
5f5e6eb clock tree              -0.006 -0.032   0.050  n/a      n/a     n/a  crossing trials
5f5e6eb global route            -2.042 -732.986 -0.043 0        n/a     n/a  crossing trials
5f5e6eb global route, repaired  -0.116 -0.116   0.052  n/a      n/a     n/a  crossing trials
5f5e6eb detailed route          n/a    n/a      n/a    n/a      3       n/a  crossing trials
5f5e6eb antenna stage           n/a    n/a      n/a    n/a      0       n/a  crossing trials
5f5e6eb ECO stage, extracted    -0.300 -1.304   -0.024 n/a      n/a     n/a  crossing trials
5f5e6eb ECO stage, repaired     0.110  0.000    0.100  n/a      6       n/a  crossing trials
5f5e6eb final timing            0.048  0.000    0.094  n/a      n/a     n/a  crossing trials
5f5e6eb sign-off, extracted     0.048  0.000    0.089  n/a      0       1.47 crossing trials
717c50c reroute stage           n/a    n/a      n/a    n/a      2       n/a  crossing trials
717c50c sign-off, extracted     0.032  0.000    0.089  n/a      0       1.47 crossing trials
28e63e2 global route            -1.860 -581.795 -0.100 0        n/a     n/a  crossing trials
28e63e2 global route, repaired  0.092  0.000    0.051  n/a      n/a     n/a  crossing trials
28e63e2 global route (final)    n/a    n/a      n/a    0        n/a     n/a  crossing trials
28e63e2 detailed route          n/a    n/a      n/a    n/a      5       n/a  crossing trials
28e63e2 antenna stage           n/a    n/a      n/a    n/a      13      n/a  crossing trials
28e63e2 ECO stage, extracted    -0.089 -0.184   0.014  n/a      n/a     n/a  crossing trials
28e63e2 ECO stage, repaired     0.145  0.000    0.100  n/a      30      n/a  crossing trials
28e63e2 reroute stage           n/a    n/a      n/a    n/a      9       n/a  crossing trials
28e63e2 sign-off, extracted     0.181  0.000    0.086  n/a      3       1.46 crossing trials
45db549 placement (final)       0.002  0.000    n/a    n/a      n/a     n/a  crossing trials
45db549 global route (final)    -1.996 -902.338 -0.105 0        n/a     n/a  crossing trials
45db549 global route, rep. (f.) -0.260 -0.260   0.026  n/a      n/a     n/a  crossing trials
45db549 detailed route (final)  n/a    n/a      n/a    n/a      114     n/a  crossing trials
5f5e6eb clock tree (final)      -0.149 -1.467   0.050  n/a      n/a     n/a  crossing trials
5f5e6eb global route (final)    n/a    n/a      n/a    121      n/a     n/a  crossing trials
768d870 clock tree              -0.049 -0.388   0.045  n/a      n/a     n/a  frame and writer defects
768d870 clock tree (final)      -0.093 -0.096   0.050  n/a      n/a     n/a  frame and writer defects
768d870 global route            -2.223 -657.608 -0.141 0        n/a     n/a  frame and writer defects
768d870 global route, repaired  -0.036 -0.208   0.039  0        n/a     n/a  frame and writer defects
768d870 global route (final)    -1.862 -1051.00 -0.148 0        n/a     n/a  frame and writer defects
768d870 global route, rep. (f.) 0.091  0.000    0.050  0        n/a     n/a  frame and writer defects
768d870 detailed route          n/a    n/a      n/a    n/a      11      n/a  frame and writer defects
768d870 detailed route (final)  n/a    n/a      n/a    n/a      14      n/a  frame and writer defects
75d8719 antenna stage           n/a    n/a      n/a    n/a      84      n/a  frame and writer defects
75d8719 antenna stage (final)   n/a    n/a      n/a    n/a      153     n/a  frame and writer defects
75d8719 ECO stage, extracted    0.055  0.000    -0.044 n/a      n/a     n/a  frame and writer defects
75d8719 ECO, extracted (final)  0.104  0.000    -0.050 n/a      n/a     n/a  frame and writer defects
75d8719 ECO stage, repaired     0.146  0.000    0.100  n/a      209     n/a  frame and writer defects
75d8719 ECO, repaired (final)   0.104  0.000    0.100  n/a      717     n/a  frame and writer defects
75d8719 reroute stage           n/a    n/a      n/a    n/a      33      n/a  frame and writer defects
75d8719 reroute stage (final)   n/a    n/a      n/a    n/a      274     n/a  frame and writer defects
75d8719 sign-off, extracted     0.237  0.000    0.061  n/a      8       1.48 frame and writer defects
75d8719 sign-off (final)        0.083  0.000    0.070  n/a      18      1.56 frame and writer defects
======= ======================= ====== ======== ====== ======== ======= ==== =====================

The rows of f710e70 are the base's eighth pass from the global route of
83b96d7 (route stage run at 1d95070, whose route script is that of
f710e70) and the final revision's fourth pass from its third pass's
placement (runs: eighth pass). The ECO rows' DRC is the router's count
after the ECO stage's antenna round, and their hold is the fast corner's.
The sign-off row's TNS counts 550 endpoints; its hold is the worst of
both modes and three corners.

The rows of 774cc5d and 0a767d7 are the base's sixth pass and the final
revision's third (runs: TopMetal1 tracks). The rows of ed0ab19 carry the
sixth pass through the ECO stage and the final stage with the scripts of
that commit: the ECO stage's first row is extracted from the antenna
stage's wires, its second has the new nets estimated, and its DRC count
is the router's after the stage's antenna round. The sign-off row's DRC
is the rule deck's marker count and its hold the worst of both modes and
three corners. The rows of b1ad021 are the seventh pass, from the sixth
pass's global placement with the channel buffers (runs: channel buffers);
its detailed route was stopped in iteration 7, and 2,289 is the count
after iteration 6. The clock-tree row of 289fa21 is the clock-gate
balance on the seventh pass's placement, and the rows of 83b96d7 the
eighth pass (the sixth pass's placement with the clock-gate balance). The final's repaired row at
774cc5d is the final revision's; the base's global route there was stopped
in its repair. The clock-tree rows are from 774cc5d's placement, which
0a767d7 reuses.

The detailed route of 4441f84 left 7,443 router violations. Its hold
figures are fast-corner slack, and its sign-off TNS counts 1,350 endpoints.
The global-route rows of e2cf075 use the global route's parasitics and
start from the tree database of f960174. Its detailed route was stopped in
iteration 14, and 626 is the count after iteration 13.

The rows of 98f5491 and 2f1f912 are the fourth pass of the base (row D
lifted), and the antenna-stage row's timing is extracted from its routed
wires. The rows marked final are the final revision's first pass, stopped
during the global route's repair.

The rows of 309e521 start from the synthesized netlist of f960174 with the
frozen outline. Its detailed route was stopped in iteration 16, and 1,076 is
the count after iteration 15. Its global-route hold is the worst of both
corners before repair and the fast corner after it.

The clock-tree and global-route rows at 8465497 started from the placement
of 7d5c510, before the routing channels. The congestion record also lists two rejected floorplan variants (7,974 and
11,228 overflow).

The rows of 810e964 are the base's eighth pass from the antenna stage of
207c5b1, and those of 75ad7b0 the final revision's fourth pass from its
antenna stage rerun at 207c5b1 (runs: ECO parasitics). Their extracted
ECO rows read the SPEF at sign-off's slow-corner capacitance (1.12), their
repaired rows estimate the changed nets from the global route, and their
DRC is the router's listed count after the antenna round, which repeats
the ECO route's markers. The final-timing rows are the flow's own timing
of the final database at sign-off's corner factors; their hold is the
fast corner's.

The rows of 709fdf3, 4715000 and ce6a064 are the base's ninth and tenth
passes and the final revision's fifth and sixth passes, from the tree
databases of the eighth and fourth passes (runs: global route with
sign-off's parasitics). Their global-route rows estimate with sign-off's
parasitics (the kit's vias, layer values scaled to extraction, corner
capacitance factors); the ninth pass's first global route (709fdf3) also
ran with them. The 709fdf3 route was stopped after iteration 7. The
global-route rows without "(final)" after 709fdf3 are the base's; of
the rows of ce6a064, the global route's second repaired row (0.096) and
the ECO stage's first repaired row (0.105) are the final revision's, and
the rows from the base's antenna stage on are the base's. The sign-off
rows of ce6a064 are the recorded runs of the tenth and sixth passes. The
release rows are `make -j2 signoff` from a clean clone (flow of ce6a064,
sign-off at 7d707dd), which rebuilt both passes to the byte.

The rows marked b1, b3 and b5 are trials of release 1.1 on TopMetal1's legal
pitch (runs: crossing trials), and those marked g1 to p4 are b5 routed or
placed again in scratch work trees with the change that the record names.
The rows of 5f5e6eb are main's flow with the free placement; its global
route wrote the same database as trial p2's, whose detailed route it
took. The rows of 28e63e2 hold band N to 45% at the channel's north
mouth during global placement. Their global routes stopped on congestion,
so they have no slack at global route. Clock-tree rows give the fast
corner's hold.

The rows of 28e63e2 from the antenna stage on continue the base's chain
with the mouth limit in a scratch build folder; 45db549's flow places the
base identically (md5), so they stand for main's base. Their ECO rows
give the fast corner's hold, and their DRC is the router's count of
markers. The rows of 45db549 marked final are the final revision with the
L1 skid buffers moved beside their frame builders, run in a scratch work
tree whose scripts differ from 45db549's only in comments; its placement
row uses ideal clocks and sign-off's scaled estimates (runs: crossing
trials).

The rows of 768d870 are both revisions laid out again with the RTL of the
frame and writer mends, from an empty build folder (runs: frame and writer
defects). Their clock-tree and global-route rows give the fast corner's
hold, and their global-route overflow is the count of congested gcells on
every route of the stage.
