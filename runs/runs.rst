Tamarack-EQ runs
===  ========================  =  ================  ========  =====  ========  ========  ===  ===================================
run  RTL                       L  stage reached     WNS (ns)  TNS    hold WNS  overflow  DRC  area
===  ========================  =  ================  ========  =====  ========  ========  ===  ===================================
P0   snapshot before d7eab6e   4  synthesis         n/a       n/a    n/a       n/a       n/a  136,076 cells, 2.46 mm2
P1   snapshot before d7eab6e   4  detail placement  +0.064    0.00   -0.417    n/a       n/a  74,286 cells, 57.8 % of 2201 x 1572
P2   a66f289, solver of 03:05  2  detail placement  +0.060    0.00   -0.658    n/a       n/a  63,237 cells, 58.0 % of 2080 x 1486
P3   c1a0d00, flow 0e9e403     2  detail placement  +0.776    0.00   -0.572    n/a       n/a  63,398 cells, 58.0 % of 2080 x 1486
P4   c1a0d00, flow 0e9e403     2  global route      -0.019    -0.02  +0.310    0         n/a  65,878 cells, 61.0 % of 2080 x 1486
P5   c1a0d00, before 1f8194e   2  route repair      +0.545    0.00   -0.003    0         0    66,000 cells, 61.1 %
P6   c1a0d00, flow 1f8194e     2  route repair      +0.513    0.00   +0.038    0         0    66,051 cells, 61.1 %
P7   c1a0d00, see record       2  sign-off          +0.010    0.00   +0.065    0         0    67,129 cells, 61.5 %
P8   c1a0d00, flow 9ca4d6d     2  sign-off          +0.133    0.00   +0.044    0         0    67,129 cells, 61.4 %
P9   c1a0d00, flow 2231a3c     2  sign-off          +0.185    0.00   +0.069    0         0    67,156 cells, 61.4 %
P10  c1a0d00, flow 91f3879     2  detailed route    -0.050    -0.05  +0.074    0         n/a  68,067 cells, 61.8 %
P11  c1a0d00, flow 0b06545     2  sign-off          +0.046    0.00   +0.086    0         0    68,519 cells, 61.9 %
P12  c1a0d00, flow 215675c     2  sign-off, clean   +0.046    0.00   +0.086    0         0    68,519 cells, 61.9 %
P13  ac1e47e, flow 9bfdde3     4  global route      -0.272    -1.42  +0.010    0         n/a  79,854 cells, 61.5 % of 2212 x 1580
P13  ac1e47e, placer's lanes   4  global route      -0.089    -0.49  +0.100    0         n/a  79,742 cells, 61.5 % of 2212 x 1580
P14  ac1e47e, flow d97c263     2  sign-off          +0.113    0.00   +0.101    0         0    68,259 cells, 61.9 %
P15  ac1e47e, flow d97c263     4  detailed route    -0.003    -0.00  +0.100    0         0    79,755 cells, 61.5 % of 2212 x 1580
P16  ac1e47e, flow 12654a6     4  sign-off          +0.316    0.00   +0.036    0         0    79,895 cells, 61.6 % of 2212 x 1580
P17  ac1e47e, flow ef7c15b     2  sign-off, clean   +0.113    0.00   +0.101    0         0    68,259 cells, 61.9 %
P18  ac1e47e, flow 29bcfcc     2  sign-off, clean   +0.113    0.00   +0.101    0         0    68,259 cells, 61.9 %
P18  ac1e47e, flow 29bcfcc     4  sign-off, clean   +0.316    0.00   +0.036    0         0    79,895 cells, 61.6 % of 2212 x 1580
P19  ac1e47e, flow bc72301     2  sign-off          +0.154    0.00   +0.101    0         0    68,238 cells, 61.9 %
P20  ac1e47e, flow 7464198     2  sign-off, clean   +0.236    0.00   +0.106    0         0    69,240 cells, 62.4 %
P20  ac1e47e, flow 2075ed5     4  sign-off          +0.147    0.00   +0.079    0         0    80,927 cells, 62.0 % of 2212 x 1580
P21  ec739da, flow ec739da     4  global route      n/a       n/a    n/a       91        n/a  see record
P21  ec739da, flow fcc1d31     2  sign-off          +0.137    0.00   +0.099    0         0    69,433 cells, 62.5 %
P21  ec739da, flow 3d963af     2  sign-off          +0.137    0.00   +0.099    0         0    69,439 cells, 62.5 %
P21  ec739da, flow baefd7c     4  sign-off          +0.422    0.00   +0.081    0         0    80,963 cells, 62.0 % of 2212 x 1580
===  ========================  =  ================  ========  =====  ========  ========  ===  ===================================

WNS and hold are the flow's extracted figures (nominal RC) up to P6 and the
sign-off command's (maximum and minimum RC, 5 % OCV) from P7 on. DRC is the
router's marker count up to P6 and sign-off's DRC count from P7 on.

P12 is ``make signoff`` from a fresh clone, release 1.0; its layout equals
P11's file for file.

WNS, TNS and hold of P10 are the flow's global-route figures (slow setup,
fast hold); its detailed routing was stopped unconverged (run record P10).

P14 is ``tamarack_eq`` rebuilt for the resized lane registers, with the
sign-off ECO stage; its first sign-off before the ECO missed setup by
37 ps. P15 is the four-lane working build after the clk_core pin fix; its
detailed routing reached 0 markers in three passes (WNS, TNS and hold
are its global-route figures).

P16 continues P15 from route repair to sign-off; its first sign-off failed
one capacitance item, which the ECO stage's new capacitance step repaired.
P17 is ``make signoff`` of ``tamarack_eq`` from a fresh clone with the release
bars; every stage database equals P14's file.
P18 is release 1.1: ``make signoff`` of both levels from fresh clones of
29bcfcc with the release bars. Every stage database equals the working
builds' files (P14 and P16).
P19 rebuilt ``tamarack_eq`` from the clock tree on with the SDC read after
the parasitics in every stage, and ran the release bars on it.
P20 is the release 1.2 build of both levels from fresh clones of 7464198
(parasitics before the SDC, four-lane workload, clock tree fix, spare
cells). The two-lane layout passed every check at 2075ed5; its first
sign-off at 7464198 failed only the record. The four-lane build was
continued from the ECO stage at 2075ed5 after its first sign-off failed the
record and two SRAM input slews.

P21 rebuilt both levels for the register port fix (RTL ec739da). The first
four-lane build overflowed global routing; detailed placement onward was
rebuilt at 31058cf with soft hold strips. The two-lane layout signed off at
fcc1d31 failed the solver stage spread (1.770 ns), and its ECO stage was
run again at 3d963af with the solver stage balance. The four-lane ECO run
again at f1920ac and 3d963af gave the same database.

P13 is the four-lane level's floorplan comparison: the first line holds the
lanes in a block in front of the tap store, the second leaves them to the
placer, which was kept. Its WNS and TNS are the flow's global-route figures
(slow setup, fast hold).

Records, one for each run or group of runs, under the titles that the run
numbers above name, and the record of the project's own checks. Pictures:
`p3_placement.png` (placed), `layout_small.png` (routed, run P21),
`layout_l4_small.png` (routed, four lanes, run P21),
`p13_placement.png` and `p13_global_route.png` (four lanes, both
arrangements).
