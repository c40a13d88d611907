P13: floorplan of the four-lane level
=====================================

P13 placed and globally routed ``tamarack_eq_l4`` twice on its fixed outline
(2,211.84 x 1,580.04 um), from the same synthesized netlist (RTL ac1e47e,
65,919 logic cells, 10,605 flip-flops) and the same flow, to choose how the
lanes are arranged. Both copies put the tap store at the top of the band,
against the east core edge under the pin strip of bank 3, with its pins
facing south into the band (R0). They differ in the lanes:

- Lane block (``LANE_BLOCK=1``, flow 9bfdde3). Each lane's 480 tap registers
  and 20 selected-tap registers are held in a slice 186.5 um wide in front of
  the tap store's pins (a tap area of 746 x 360 um, flush with the east
  edge), in columns by select bit. The window (384), its next word, its
  sample and the frame's select registers form a block of 380 x 180 um
  centred 120 um below the tap area. The east pins are limited to the lane
  block's height. The registers are held through global placement and
  released with the capture registers.
- Lanes left to the placer (``LANE_BLOCK=0``). Nothing is held but the
  capture registers at the macro pins, and the east pins may use the band
  below the tap store.

Both copies then ran detail placement, cloning, clock tree and global route
unchanged. The figures below are the stage reports' (flow margins, placement
or global-route parasitics) and, where marked, ``flow/lane_compare.tcl``,
which reads the SDC as written.

Result
------

===============================================  ==============  ==============
figure                                           lane block      placer
===============================================  ==============  ==============
global placement, setup WNS (compare script)     -0.897 ns       -0.705 ns
global placement, setup TNS (compare script)     -48.47 ns       -34.83 ns
cloning, setup WNS before / after                0.770 / 0.685   0.735 / 0.735
clock tree, setup WNS                            +0.428 ns       +0.570 ns
global route, setup WNS (stage report)           -0.272 ns       -0.089 ns
global route, setup TNS (stage report)           -1.42 ns        -0.49 ns
global route, setup WNS (compare script)         -0.227 ns       +0.157 ns
global route, overflow                           0               0
routing demand, all layers                       630,181         540,886
routing demand, Metal4 / Metal5 / TopMetal1      128,899 /       87,403 /
                                                 131,091 /       96,294 /
                                                 4,882           596
signal nets across the tap store, placement      20              16
signal nets across the tap store, global route   67              46
===============================================  ==============  ==============

At global placement both copies are limited by the scheduler's event
registers (``event_start``, ``event_bank``), not by the lanes. At global
route the lane block's three worst endpoints are the clones of
``sequence_select[3]`` (-0.23 ns): the one-hot frame select drives the tap
selects of all four slices and the window block, and with the registers held
its loads span the whole 746 um tap area. The placer packs the four lanes
into about the same place, south of the tap store between x = 1,221 and
2,195 um, and its worst paths at global route are inside the solver, as at
two lanes. Congestion is low in both (no overflow, Metal2 at 52 to 54 %),
but the lane block needs 14 % more wire in all and eight times the TopMetal1
of the placer's arrangement.

Pictures, lane block on the left, placer on the right:
``p13_placement.png`` (global placement) and ``p13_global_route.png``
(global route). The lane block's held registers show as the regular grid
under the tap store.

Decision
--------

We keep the tap store at the top of the band with its pins facing the
lanes, and leave the lanes to the placer. The lane block stays in the flow
behind ``LANE_BLOCK=1`` so that the comparison can be repeated. The
floorplan check expects the tap store at the top of the band, R0, flush with
the east edge and 10 um below the pin strip of bank 3, and no east pin beside
the tap store. Run on the placer's layout with the lane block's expectation
switched on, the check failed with every tap register of lane 0 outside its
slice, as it should.

At two lanes (release 1.0) the worst path crossed the tap store from lane
1's selected taps to its multiplier. The four-lane comparison shows no gain
from holding the lanes, so ``tamarack_eq`` keeps its floorplan with the tap
store centred on the east edge, and its rebuild for the resized lane
registers (run P14) was started with that floorplan.

Not done: detailed routing of the lane-block copy.
