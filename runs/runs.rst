Tamarack-EQ runs
===  ========================  =  ================  ========  =====  ========  ========  ===  ===================================
run  RTL                       L  stage reached     WNS (ns)  TNS    hold WNS  overflow  DRC  area
===  ========================  =  ================  ========  =====  ========  ========  ===  ===================================
P0   snapshot before d7eab6e   4  synthesis         n/a       n/a    n/a       n/a       n/a  136,076 cells, 2.46 mm2
P1   snapshot before d7eab6e   4  detail placement  +0.064    0.00   -0.417    n/a       n/a  74,286 cells, 57.8 % of 2201 x 1572
P2   a66f289, solver of 03:05  2  detail placement  +0.060    0.00   -0.658    n/a       n/a  63,237 cells, 58.0 % of 2080 x 1486
P3   c1a0d00, flow 0e9e403     2  detail placement  +0.776    0.00   -0.572    n/a       n/a  63,398 cells, 58.0 % of 2080 x 1486
P4   c1a0d00, flow 0e9e403     2  global route      -0.019    -0.02  +0.310    0         n/a  65,878 cells, 61.0 % of 2080 x 1486
===  ========================  =  ================  ========  =====  ========  ========  ===  ===================================

Records: `p0_p1_first_synthesis_and_placement.rst`, `p2_two_lanes.rst`,
`p3_setup_margin.rst`, `p4_clone_clock_tree_global_route.rst`. Picture of the latest run: `p3_placement.png`.
