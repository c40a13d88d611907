P6 to P8: routed layouts and the first sign-off reads
=====================================================

Three routed layouts of the same netlist (RTL c1a0d00) led to the flow of
run P9. Each was started from the stage that its change touched, with 8
threads for the back-end stages.

P6: hold-only route repair
--------------------------

P6 carried the fixes of P5 (port buffers, SRAM route blockages, hold-only
repair after detailed routing, tie and scan nets named apart). Its
detailed-routed layout, extracted with nominal rules:

==================================  ===============
figure                              detailed route
==================================  ===============
slow setup WNS                      +0.513 ns
fast hold WNS                       +0.038 ns
router markers, antenna nets        0, 0
worst slew, tap select bit 9        2.82 ns (limit 2.51)
worst slew, SRAM BIST address       0.57 ns at fast (limit 0.38)
worst slew, SRAM A_DIN              0.63 ns (limit 0.595)
==================================  ===============

Three causes were read from the layout:

- The SRAM BIST address pins of bank 2 shared a tie cell with four pins of
  bank 1, 1,100 um away (net ``_208812__35_net``). Fix: every tied SRAM pin
  gets its own tie.
- Tap select bit 9 is driven by a ``sg13g2_nand3b_1`` south of the tap store
  and read by a register north of it. Its global route went over the tap
  store; its detailed route went round. The same holds for SRAM write data,
  where one buffer drives two pins 430 um apart along the pin strip. Fix: a
  slew ECO on the extracted layout in the route repair stage.
- At the typical corner, two register clock pins read 0.31 ns and several
  leaf buffer inputs 0.5 ns (global-route estimate). The level-6 branch
  buffers of the south-east quadrant sit at y = 850 um, north of the tap
  store, and drive leaf buffers down to y = 255 um.

The route repair stage itself failed at its report, because its script was
edited while it ran, and the stage's database was removed.

P7: every long clock wire buffered
----------------------------------

P7 added the per-pin ties, ``repair_clock_nets -max_wire_length 250`` after
the tree (69 buffers on 36 nets), and the slew and setup ECO. Its scripts
are those of commit 9ca4d6d, with that command in place of the far-register
buffers, one round of route repair, and clone nets still named with '$'
(renamed by the final stage). The buffers
brought every clock pin under 0.14 ns at typical, but they moved latencies.
After detailed routing the worst path had 0.54 ns of negative skew and a
0.92 ns hold delay cell on a tap select register that also feeds a scan
path:

==================================  ===============  ===============
figure                              detailed route   route repair
==================================  ===============  ===============
slow setup WNS                      -0.548 ns        +0.277 ns
slow / fast hold WNS                +0.100 / +0.008  +0.230 / +0.100
nets changed by the slew ECO        n/a              12
router markers, antenna nets        0, 0             0, 0
==================================  ===============  ===============

Setup sizing alone (four cells upsized) took the worst path from -0.548 to
+0.182 ns before rerouting. The sign-off command read P7 in full. It passed
DRC (0 violations; density not checked), LVS, electrical, clocks (worst
register clock pin 95.7 ps at typical), slack (setup +0.010 ns, hold
+0.065 ns), IR drop (0.115 %, 189 feed points a net), gate-level simulation,
equivalence, routing and antenna. The flow's nominal extraction had read
setup 0.27 ns better than sign-off's maximum RC, so the route repair's setup
margin became 0.35 ns for P9. It failed structure, on the register port bits that no register drives or reads
(listed under ``[[allow]]`` since, with the register map as the reason), and
rtl (see run P9).

P8: far registers given their own clock buffer
----------------------------------------------

P8 dropped the general clock wire repair and buffered only registers far out
on trunk nets. It kept setup: +0.362 ns after detailed routing, +0.359 ns
after one round of route repair, +0.133 ns at sign-off (hold +0.044 ns). DRC,
LVS, slack, IR drop and gate-level simulation passed. The sign-off read of
that round failed:

- electrical: SRAM A_DIN[52] and A_DIN[20] of bank 3 at 0.663 and 0.651 ns
  against 0.595 ns at maximum RC. Their nets were changed by the round's
  hold buffers after the ECO had looked at them. Fix: route repair runs
  twice.
- clocks: three register clock pins at up to 196.6 ps at typical
  (``u_fir.window_sample[15]``, 385 um from its driver). ``insert_buffer``
  had found no load pins for names with escaped brackets and warned
  ``RSZ-3015`` instead of failing, so only one of 13 far registers was moved.
  Fix: the buffers are made and connected through odb.

Not checked: the second route repair round of P8 was stopped for P9.
