P4: cloning, clock tree and global route
========================================

The database of P3 (same RTL and flow settings; detailed placement gave the
same +0.776 ns again) went through the cloning stage, the clock tree with hold
repair at both corners, and global routing with antenna repair. The clock
tree stage read the cloned database through a copy of its script in the build
folder, because the committed clock tree script still read the placed one at
the time of the run. Detailed routing was started after it.

Cloning
-------

40 registers were cloned (24 ``u_fir.sequence_select`` bits, the one-hot
frame select, and 16 ``u_fir.window_sample`` bits, the broadcast sample), 64
clones added, 308 buffers of the old fan-out trees removed and 302 leaf and
data buffers added. Cone slack at the slow corner with placement parasitics,
a few of the 40 rows of ``reports/6_clone_registers.txt``::

    register                              before  after, per copy   before    after
    u_fir.sequence_select[1]                  42  2/24/18            0.911    1.656
    u_fir.sequence_select[2]                  51  2/31/20            0.978    1.748
    u_fir.sequence_select[8]                  48  26/23              0.954    1.149
    u_fir.sequence_select[22]                 49  2/30/19            1.064    1.823
    u_fir.window_sample[7]                    48  26/23              2.161    3.025
    u_fir.window_sample[8]                    41  22/20              1.702    2.194

No cone got worse, and the worst cloned cone rose from 0.911 to 1.149 ns. The
design's worst slack is elsewhere, so it stayed at +0.776 ns. The clones stay
in the scan chains, which grew from 1,206 to 1,215 or 1,216 flip-flops.

Clock tree and global route
---------------------------

==================================  ===================  ===================
figure                              clock tree           global route
==================================  ===================  ===================
parasitics                          placement estimate   global route
slow setup WNS / TNS                +0.435 / 0.00 ns     -0.019 / -0.02 ns
fast setup WNS                      +3.311 ns            +3.302 ns
slow hold WNS                       +0.213 ns            +0.310 ns
fast hold WNS                       +0.089 ns            +0.101 ns
hold at SRAM inputs, slow / fast    +0.324 / +0.106 ns   +0.327 / +0.103 ns
cells                               65,672               65,878
clock tree cells                    1,586                1,586
overflow                            n/a                  0
antenna nets after repair           n/a                  0
utilization                         61.0 %               61.0 %
==================================  ===================  ===================

The one failing endpoint at global route is
``u_solver.u_bin_unit.stage2_mantissa[14]`` (-0.02 ns), the solver's
normalization stage. The solver's stage spread on the global-routed
database, still with placement parasitics, is 0.645 ns (worst 0.886 ns,
best 1.531 ns).

Detailed routing (8 threads) was started on this database. Its violation
count fell from 13,045 in the first pass to 163, 121, 112, 104, 88, 41, 30,
22, 20 and 11 over the following iterations; at iteration 15, 50 minutes in,
11 router violations were left when the session ended, so no routed database,
extracted timing or DRC count of the two-lane design is recorded here.

Not checked in this run: extracted timing, DRC, LVS, IR drop and the sign-off
command.
