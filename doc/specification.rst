Tamarack-EQ specification
=========================

Tamarack-EQ is the chip-level LMMSE equalizer for the HSUPA users of one cell.
It takes the two-antenna chip stream from the front end, estimates each user's
channel from the DPCCH pilot field of every slot, solves a 12-tap equalizer per
antenna for that slot and filters the slot's chips with it. The equalized chips
of every user go to the despreaders. The block is a hard macro `tamarack_eq` on
IHP SG13G2 with five kit SRAMs, one clock at 122.88 MHz for the datapath
(`clk_core`) and one at 50 MHz for the register port (`clk_cfg`).

The NumPy model in ``model/`` is bit-exact with the RTL. Where this document
and the model disagree, both are wrong until one is fixed.

Main figures
------------

=============================  ==========================================
quantity                       value
=============================  ==========================================
clk_core period                8.138 ns (122.88 MHz)
cycles per chip                32 (3.84 Mcps)
chips per slot, per frame      2,560 and 38,400 (15 slots)
lanes L                        2 (``tamarack_eq``) or 4 (``tamarack_eq_l4``)
users                          L, user u is served by lane u
FIR frame                      24 cycles per chip (12 delays, 2 antennas)
FIR lag D                      3,700 chips
solver latency Ls              234 cycles
chip buffer                    4,096 chip instants in four 512x64 SRAMs
tap store                      one 256x48 SRAM, L users x 2 banks x 12 words
=============================  ==========================================

All arithmetic is two's complement. ``rnd(x, k)`` is rounding half-up of
x / 2^k, computed as ``(x + 2^(k-1)) >> k`` with an arithmetic shift
(``rnd(x, 0) = x``). ``sat(x, b)`` clamps x to the range of a signed b-bit
number. Every rounding in the block is ``rnd`` followed by ``sat`` where the
result can leave its range.

Data flow
---------

Chips enter at the west pins, are registered and written into the chip
buffer. For each enabled user, the scheduler follows the user's slots. When a
slot's pilot field and 15 further chips are in the buffer, the user is queued
for the pilot estimator, which reads those chips back and correlates 16 delays
per antenna. The estimate goes to the tap solver, which writes 12 taps per
antenna into the tap store, in the bank that belongs to that slot. The FIR
filters every chip n once chip n + D has been written. When it reaches the
first chip of a user's slot it loads that slot's taps from the tap store into
the user's lane. Results leave at the east pins one user at a time.

Lane count
----------

The lane count is chosen after the first synthesis as the value in 2 to 5
whose logic cell count, buffers and ties aside, comes nearest 32,000. The
counts below come from the hierarchical synthesis pass (``make cells``) of the
RTL as first integrated. Each lane adds about 5,700 cells with its share of the
scheduler, registers and output. Every lane count lies well above 32,000,
mainly because the kit has no full-adder cell, so the multipliers of the solver
and the lanes are large. We therefore set L = 2.

===== ============= ==========
L     logic cells   flip-flops
===== ============= ==========
2     80,885        8,642
3     86,557        9,608
4     92,106        10,568
5     98,153        11,537
===== ============= ==========

Levels
------

Two macros are built from the same RTL. ``tamarack_eq`` is release 1.0 at
L = 2. ``tamarack_eq_l4`` is the four-lane derivative for cells with up to four
HSUPA users. Both tops include one port list and one body
(``teq_top_ports.svh``, ``teq_top_body.svh``) and differ only in their name and
the default of ``LANES``, so every register has the same name at both levels.
Clocks, modes, ports, budgets, supply, layers and the IR limit are the same.

At L = 4 the block has two more FIR lanes (each with 480 bits of tap
registers, its tap select, a complex 8 x 10 multiply-accumulate and its
rounding), four users' registers and status, four users in the scheduler and
the estimator queue, and four result slots at the output, one every six
cycles. The window, its select, the chip buffer's traffic, the solver, D and
the five SRAMs are unchanged. The solver serves up to four users a slot, at
Ls = 234 cycles each.

=================  ==========  ============  ==========  =============
level              L           logic cells   flip-flops  eq_mcps
=================  ==========  ============  ==========  =============
tamarack_eq        2           56,314        8,682       7.68
tamarack_eq_l4     4           65,919        10,605      15.36
=================  ==========  ============  ==========  =============

The cell counts are those of the flat synthesis (``reports/synth_cells.txt``,
buffers and ties aside) of the release 1.1 RTL. The planned size of about
32,000 cells was made for four lanes. Both levels lie above it for the reason
given under Lane count, and below the ceiling of 1.5 times 64,000.

Chip input and chip buffer
--------------------------

The front end delivers one chip instant per ``chip_valid`` cycle, nominally
every 32 cycles and never more often than every 28 cycles. ``chip_data`` holds
antenna 0 I in bits 7:0, antenna 0 Q in 15:8, antenna 1 I in 23:16 and
antenna 1 Q in 31:24. ``chip_slot`` marks the first chip of a cell slot and is
read only on a valid cycle. The three inputs are registered at the pins.

The write count w (12 bits) is the buffer address of the next chip and is 0
after a core reset. Bits 11:10 select the bank, bits 9:1 the word and bit 0
the half word (half 0 in data bits 31:0, half 1 in 63:32). A write uses the bit
mask so that the other half keeps its chip.

One access per cycle is granted over the four banks, in the order writer, FIR,
estimator. Each bank's read data is captured in flip-flops next to its pins,
so read data is available two cycles after the request is granted. A requester
that loses arbitration keeps its request.

Cell timing
-----------

The cell position (0 to 38,399) is the position of the chip being written
within the cell frame. It is 0 for the first chip after a core reset and
advances by one per chip, modulo 38,400. A write to ``CELL_SLOT`` is held as
pending until the next chip with ``chip_slot`` set, whose cell position then
becomes 2,560 times the written slot number. Without a pending write,
``chip_slot`` is ignored.

Users
-----

Each user has the settings ``CODE`` (long scrambling code number n, 24 bits),
``OFFSET`` (0 to 38,399) and ``PILOTS`` (Np, 3 to 8 pilot bits per slot). The
user's frame starts where the cell position equals ``OFFSET``. Per user, a
chip-in-slot counter c (0 to 2,559) and a slot number s (0 to 14) are set to 0
on every chip whose cell position equals ``OFFSET`` and otherwise advance with
every chip. A slot boundary is a chip with c = 0, and its buffer address is the
slot start A.

Activation and the stamped changes
  A user is enabled or disabled by ``CONTROL.ENABLE``. An enable takes effect at
  the first chip whose cell position equals ``OFFSET``, where the counters are
  reloaded as well, so the user starts on a true frame start whatever the
  counters held before. A disable takes effect at the user's next slot
  boundary. "Next" means the first such chip written after the cycle in which
  the register write is performed, so a write one chip before a boundary takes
  effect at that boundary. A chip counts as written in the cycle after its
  ``chip_valid`` cycle at the pins. The change is applied in the writer's time,
  where the estimator follows it, and is carried to the FIR with the chip's
  buffer address, where it takes effect D chips later. From the write until the
  FIR has applied the change, ``CONTROL.BUSY`` reads 1.

Write rules
  ``CODE``, ``OFFSET`` and ``PILOTS`` are accepted only while the user is
  disabled and not busy. A ``CONTROL`` write that changes ``ENABLE`` is accepted
  only while the user is not busy, and one that sets it only while no
  ``CELL_SLOT`` load is pending. A ``CELL_SLOT`` write is accepted only while
  every user is disabled and not busy, and otherwise sets
  ``STATUS.REJECTED``, so the cell position never jumps under an active user.
  Writes to read-only registers and bits are ignored without a flag. A rejected write changes nothing and sets
  ``FLAGS.REJECTED``. A ``CONTROL`` write that leaves ``ENABLE`` as it is does
  nothing. An ``OFFSET`` above 38,399 or a ``PILOTS`` value outside 3 to 8 is
  rejected the same way. So the estimator and the FIR never see settings change
  under a running user, and a user can be reprogrammed only after the FIR has
  finished with the old settings.

Tap banks
  Each active user has a bank bit, 0 at its first slot after an enable and
  inverted at every later slot boundary. The tap set estimated from a slot goes
  into the bank of that slot, and the FIR loads it at that slot's start. Two
  pending sets of one user therefore never share a bank, across frame ends too.

Events to the FIR
  At every slot boundary of an active user, and at the chip where a user
  becomes active or inactive, the scheduler queues one event for the user's
  lane with the slot start A, the bank bit and the flags start and stop (a
  disable gives one event with stop set, not a boundary event and a stop
  event). Each lane's queue holds two events. Because D is below two slots, two
  are enough.

Pilot estimator
---------------

A user is queued for estimation when the chip with c = 256 x Np + 15 of a slot
that it was active at the start of is written. Requests are served in the order
of their chips; requests on the same chip are served in user order.

Scrambling code
  The long scrambling code follows 3GPP TS 25.213, "Spreading and modulation
  (FDD)", section 4.3.2.2 (long scrambling sequence). For code number n with
  bits n0 (least significant) to n23, the sequence x starts with
  x(0..23) = n0..n23 and x(24) = 1, and y starts with y(0..23) = 1 and
  y(24) = 0. Then x(i+25) = x(i+3) xor x(i) and
  y(i+25) = y(i+3) xor y(i+2) xor y(i+1) xor y(i). With z(i) = x(i) xor y(i),
  c1(i) = 1 - 2 z(i) and c2(i) = 1 - 2 z(i + 16,777,232), the code chip is
  C(i) = c1(i) (1 + j (-1)^i c2(2 floor(i/2))), where i is the chip index in
  the user's frame. The generator holds x and y for chip i, with bit k of
  each 25-bit state holding x(i + k) or y(i + k), and forms
  z(i + 16,777,232) as the parity of the x state masked with ``25'h0040090``
  xor the parity of the y state masked with ``25'h0020050`` (that is,
  x(i + 4), x(i + 7), x(i + 18), y(i + 4), y(i + 6) and y(i + 17)). It is
  loaded from the code number at slot 0, and for the other slots from the
  state that it stored for the user after the previous slot, advanced to the
  next slot's first chip.

Pilot pattern
  The DPCCH pilot bits follow 3GPP TS 25.211, "Physical channels and mapping
  of transport channels onto physical channels (FDD)", section 5.2.1.1 (uplink
  DPCCH pilot bit patterns). With the frame synchronization words

  ==== =================================
  word slots 0 to 14
  ==== =================================
  C1   1 0 0 0 1 1 1 1 0 1 0 1 1 0 0
  C2   1 0 1 0 0 1 1 0 1 1 1 0 0 0 0
  C3   1 1 0 0 0 1 0 0 1 1 0 1 0 1 1
  C4   0 0 1 0 1 0 0 0 0 1 1 1 0 1 1
  ==== =================================

  the pilot bits of slot s are, in order: Np = 3: C1 C2 1; Np = 4: 1 C1 C2 1;
  Np = 5: C1 C2 1 C3 C4; Np = 6: 1 C1 C2 1 C3 C4; Np = 7: 1 C1 C2 1 C3 C4 1;
  Np = 8: 1 C1 1 C2 1 C3 1 C4 (each Ck taken at slot s). Pilot bit k covers
  chips 256 k to 256 k + 255 of the slot, and b = 1 - 2 x bit.

Correlation
  The DPCCH rides the Q branch, so the pilot chip is p(i) = j b C(f), with the
  code indexed by the chip's place in the user's frame, f = 2,560 s + i. With
  i = 0 to N - 1 (N = 256 Np) the chip's index in slot s, c1 and c2 taken at
  f, s2 = (-1)^f c2(2 floor(f/2)) and r_a(i) the sample of antenna a at buffer address
  A + i, the estimator accumulates for delays d = 0 to 15

  * acc_a(d) += conj(p(i)) r_a(i + d), with conj(p(i)) = -b c1(f) (s2 + j),
  * E_a += I^2 + Q^2 of r_a(i).

  Each accumulator component fits 21 bits (signed) and each E_a 27 bits
  (unsigned, at most 2^26). The
  estimator works on four delays of both antennas per cycle, so a chip takes
  four cycles.

Block exponent and scaling
  With M the largest magnitude among the 64 components of acc and bitlen(M)
  its bit count (0 for M = 0), the block exponent is
  e = max(0, bitlen(M) - 11). The 12-bit estimates are
  h_a(d) = sat(rnd(acc_a(d), e), 12) per component.

Noise term
  The noise is the received power that the 16 taps don't explain, brought
  into the units of the scaled transform's bins (tap power / 1,024, with the
  block exponent applied twice). With T1 = (256 Np (E_0 + E_1)) >> 2e (floor)
  and T2 the sum of h_r^2 + h_i^2 over both antennas and all 16 delays,

  noise = min(max(rnd(T1 - floor(T2 / 2), 10), 1), 2^24 - 1).

  The pilot length 256 Np needs no divider because the noise is compared in
  units of N times power, and the estimates carry the same factor.

  The estimate explains only the pilot's share of the user's power, so the
  user's own data channels count as noise. With the data channels well above
  the DPCCH, the weights therefore lean toward a matched filter and leave
  more intersymbol interference than a solve with the true noise would.

Status
  For each estimate the user's ``LATE_POWER`` register takes the sum of
  h_r^2 + h_i^2 over both antennas at delays 12 to 15, and ``WINDOW_POWER``
  the same sum at delays 0 to 11.

Hand-off
  The estimator passes h_0(d) and h_1(d) for d = 0 to 15 to the solver in 16
  consecutive cycles, with the user, the bank bit, e, Np and the noise term on
  the first. The first of these cycles is cycle 0 of the solve.

Tap solver
----------

The solver treats the banded Toeplitz system as circulant and solves it per
bin of a 32-point transform. Its latency is fixed: Ls cycles from the first
estimate in to the last tap written, the same for every user and channel. It
is idle between solves.

Forward transform
  Each antenna has an array X_a(0..31) of complex 12-bit values, loaded with
  h_a(0..15) and zeros at 16 to 31. The transform is a radix-2 decimation in
  frequency, in place, in five stages. In stage g = 0 to 4 with
  half = 16 >> g, every index a whose bit (4 - g) is 0 forms a butterfly with
  b = a + half and twiddle index t = (a mod half) x 2^g:

  * X(a) <- rnd(X(a) + X(b), 1)
  * X(b) <- sat(rnd((X(a) - X(b)) x T(t), 11), 12) per component

  where T(t) = (round(1024 cos(2 pi t / 32)), round(-1024 sin(2 pi t / 32)))
  with round-half-up to integers. Bin k then lies at X(bitrev5(k)).

Bin unit
  For k = 0 to 31, with H_a = X_a(bitrev5(k)):

  * P = ``|H_0|^2 + |H_1|^2`` (25 bits) and Dn = P + noise (26 bits, at least 1).
  * Normalization: p is the position of the leading one of Dn, and
    m = Dn << (15 - p) if p <= 15, else Dn >> (p - 15) (truncated), so
    2^15 <= m < 2^16.
  * Seed: x0 = SEED(m bits 14:9) with SEED(i) = round(2^23 / (129 + 2 i)).
  * Newton step: q = m x0, v = (2^32 - q) >> 15, x1 = rnd(x0 v, 16).
    x1 is 17 bits and approximates 2^16 / (Dn 2^-p).
  * Weights: Y = Np x1, and W_a = conj(H_a) Y per component, scaled by
    2^(GAIN - 16 - e - p) with rounding half-up for a right shift, and
    saturated to 12 bits (``GAIN`` = 20, a constant of the model and the
    RTL).
  * The inverse transform takes W_a(k) as X_a(k), the weights in natural
    order.

Inverse transform
  The same five stages run on the weights with the conjugate twiddles
  (round(1024 cos), round(+1024 sin)), which gives w_a(m) = (1/32) sum over k of
  W_a(k) e^(+j 2 pi k m / 32), at X_a(bitrev5(m)).

Window
  Output y(n) = sum over j of tau(j) r(n + j) realizes W, so tap j is the
  weight at m = (32 - j) mod 32. The taps are
  tau_a(j) = sat(rnd(w_a((32 - j) mod 32), 2), 10) for j = 0 to 11, which
  covers delays 0 to 11 of the estimate. The integration notes ask the host to
  time each user so that its first path lies near delay 4, which gives four
  taps on earlier chips for the channel's precursor and equalizes paths at
  delays 4 to 11. Power at delays 12 to 15 is reported in ``LATE_POWER``.

Tap words
  Tap j of a user is one word at address {user (3 bits), bank, j (4 bits)}
  with antenna 0 I in bits 9:0, antenna 0 Q in 19:10, antenna 1 I in 29:20 and
  antenna 1 Q in 39:30. Bits 47:40 are never written. Only users below L
  own tap sets, so at L = 4 user bit 2 is never set. The sets occupy words 0
  to 127, of which 96 are written (12 of every 16), and words 128 to 255 are
  never addressed. The tap store asserts on every access that the user field
  is below L. The solver writes the
  twelve words at fixed cycles of the solve and has the tap store's port
  first. A solve ends with its twelfth tap write, in whichever cycle it
  falls. The tap set of that user and bank is then marked written, and the
  user's ``SOLVE_CYCLES`` register takes the number of that cycle, counted
  from cycle 0.

Schedule
  Every solve runs the same schedule, counted from cycle 0. Estimate d is
  written to X_a(d) in cycle d, which also clears X_a(d + 16). Each antenna
  has one butterfly, which reads one pair per cycle and writes its results
  three cycles later. The forward transform reads in cycles 16 to 95, stage by
  stage and in increasing a. The bin unit reads one bin per cycle in cycles
  99 to 130 and writes each weight eight cycles after reading it. The inverse
  transform reads in cycles 139 to 218. Tap j is read in cycle 222 + j and
  written to the tap store in cycle 223 + j, so the last word is written in
  cycle Ls = 234, which ``SOLVE_CYCLES`` then reads. A first estimate that
  arrives while a solve runs is ignored.

  Each array is split into two banks by the parity of the index, so that the
  two entries of a butterfly always lie in different banks. The bin unit
  writes each weight back to the register that held its bin, so the inverse
  transform addresses the array in bit-reversed order and w_a(m) ends in
  register m. The bin unit reads each bin a second time three cycles later
  for conj(H_a), taking the bins in an order whose parity alternates so that
  the two reads of a cycle use different banks. Over all 32,768 mantissas v
  lies in 65,029 to 66,044 and x1 in 32,768 to 65,532, so the RTL carries
  v - 2^16 in 10 bits and x1 in 16 bits.

Stage structure
  Every squarer, reciprocal multiplier and butterfly complex multiplier has two
  register stages. A multiplier's first stage ends with its Booth partial
  products reduced to a sum and a carry row, and its second stage adds them.
  Stage boundaries are placed by delay so that every arithmetic stage has a
  similar delay after placement, where wires and fan-out weigh most on the
  stages that read the arrays. No stage borrows time from another: the solver
  has no retiming, latches or useful skew. Pipeline registers of the solver
  are named ``stage<k>_<what>`` within their unit, so that the slack table can
  group endpoints by stage.

  ============ ===== ======================================================
  unit         stage work
  ============ ===== ======================================================
  butterfly    1     array read, rnd(X(a) + X(b), 1), X(a) - X(b), twiddle
  butterfly    2     both products of each component and 2^10, carry-save
  butterfly    3     carry-propagate add, shift by 11, saturation
  bin unit     1     array read, squares of the four components, carry-save
  bin unit     2     Dn = P + noise, leading-zero count, normalization to m
  bin unit     3     seed, -m x0 modulo 2^25, carry-save
  bin unit     4     v - 2^16, x0 v + 2^15 as carry-save, second read of H_a
  bin unit     5     x1, conj(H_a) Np
  bin unit     6     the four weight products, carry-save
  bin unit     7     weight sums, shift by the multiple of 16
  bin unit     8     remaining shift, rounding, saturation
  window       1     array read, rnd(w_a, 2), saturation to 10 bits
  ============ ===== ======================================================

Stage slack
  The worst setup slack of each stage at the slow corner, on the sign-off's
  maximum-RC extraction with 5 % OCV, from run P11 (``make solver-slack`` on
  the final layout). Every stage lies within 1.5 ns of the worst one.

  Placement and routing alone do not hold that line: the two-lane layout of
  run P21 came out of route repair with butterfly 1's twiddle product at
  2.155 ns and the squares at 0.385 ns. So the ECO stage raises the setup
  uncertainty of every stage register that lies more than 1.3 ns below the
  best stage by the shortfall, resizes under it, and buffers the slowest
  output on each such stage's worst path, before it repairs the whole block.

  ============ ===== ===================================== ==========
  unit         stage worst endpoint                        slack (ns)
  ============ ===== ===================================== ==========
  butterfly 0  1     ``stage1_difference_re[11]``          0.927
  butterfly 0  2     ``stage2_imag_sum[12]``               1.575
  butterfly 0  3     ``butterfly_bank0[22]``               1.078
  butterfly 1  1     ``stage1_difference_im[11]``          0.655
  butterfly 1  2     ``stage2_imag_sum[14]``               1.628
  butterfly 1  3     ``butterfly_bank0[42]``               1.247
  bin unit     1     ``stage1_square_sum[82]``             0.362
  bin unit     2     ``seed_index[4]``                     0.470
  bin unit     3     ``stage3_product_sum[11]``            0.794
  bin unit     4     ``stage4_reciprocal_sum[16]``         0.888
  bin unit     5     ``g_weight[3].u_booth.a[15]``         1.063
  bin unit     6     ``stage6_weight_sum[18]``             1.125
  bin unit     7     ``stage7_weight[123]``                0.973
  bin unit     8     ``stage8_weight[42]``                 1.392
  window       1     ``tap_write_data[15]``                0.663
  ============ ===== ===================================== ==========

  The spread is 1.266 ns (0.362 to 1.628 ns). A register that drives a port
  of its unit is named after the port in the netlist (``butterfly_bank0`` for
  a butterfly's third stage, ``tap_write_data`` for the window's rounding).

  In release 1.1 the same table gives a spread of 1.084 ns (0.682 to
  1.766 ns) for ``tamarack_eq`` (run P17) and 1.214 ns (0.316 to 1.530 ns)
  for ``tamarack_eq_l4`` (run P16), whose worst stage is butterfly 1's first
  and also its worst setup path. The four-lane table is in run record P16.

FIR
---

All lanes work in lockstep on the same chip n, each with its own user's taps.
A window of 12 chip instants of both antennas (384 bits) holds r(n) to
r(n + 11). Frame n may start once chip n + D has been written. In cycle
k = 0 to 23 of a frame, a shared 24:1 select picks antenna k mod 2 at delay
floor(k / 2), registers the sample and broadcasts it to every lane. Each lane
selects its tap with the same index from its 480 bits of tap registers, forms
the complex 8 x 10 product and accumulates 24 products. The result is

  y_u(n) = sat(rnd(sum over j and a of tau_a(j) r_a(n + j), FIR_SHIFT), 10)

per component, where ``FIR_SHIFT`` = 7 is a constant of the model and the
RTL. After frame n the window shifts by one chip.

Swaps
  Before frame n the FIR takes each lane's queued event whose slot start A
  equals n. A stop event makes the lane inactive from chip n. Otherwise the
  lane becomes or stays active, and if the tap set of its bank is marked
  written, the FIR reads the 12 words into the lane's tap registers and clears
  the mark. If it is not written, the old taps stay and ``FLAGS.MISSED`` is
  set. A swap pauses the FIR for the 12 reads and their pipeline. A requester
  of the tap store is granted at most every second cycle, so a swap takes
  about 27 cycles per lane (61 cycles for two lanes on one chip, 133 for
  five). The FIR catches up at 8 cycles per chip.

Output
  The results of a frame leave in lane order, one every floor(24 / L) cycles,
  for active lanes only, with ``eq_user`` the lane's user and ``eq_slot`` set on
  the chip of a slot start. An inactive lane keeps its slot, in which
  ``eq_valid`` stays low. There is no back-pressure.

Sustained load
  The power figure of each level is taken from the testbench's workload run,
  in which every user is served at the full chip rate through a user frame
  end. In that run all L lanes must deliver a result in the same FIR frame in
  at least 85 % of the chip periods from the first chip in to the end of the
  run. A lane delivers nothing until its user's first slot reaches the FIR, D
  chips after the user's frame start. The run ends a frame, D and 400 chips
  after the last user's offset, so about 91 % can be reached at L = 4, where
  every user starts at chip 37, and about 89 % at L = 2, where the second
  user starts at chip 1,201.

Choice of D
  All users' pilot fields, 8 symbols each, may end on the same chip. An
  estimate takes 4 x (2,048 + 16) cycles of correlation, up to 2,560 - 256 Np
  cycles of code positioning (at most 512 at Np = 8) and about 100 cycles of
  scaling and hand-off, about 8,900 cycles in all. At L = 5 the last user's
  estimate is done 44,500 cycles (1,391 chips) after its pilot field, and its
  taps are written Ls cycles later (under 15 chips). The tap set is therefore
  written by chip 2,048 + 16 + 1,391 + 15 = 3,470 of the slot, while the FIR
  reaches the slot's start at chip D. Five swaps on one chip (133 cycles)
  delay the FIR by under 5 chips, and the window reads chip n + 11. The writer
  must not reach chip n + 4,096 - 1 before the FIR has read it, which holds for
  D + 12 + 5 < 4,096. We set D = 3,700, which leaves 230 chips of margin for the
  tap set and 379 before the writer. The estimator as built serves a user in at
  most 8,358 cycles at Np = 8, under the 8,900 assumed here.

Choice of GAIN and FIR_SHIFT
  In accumulator units the weight of bin k is

    ``W_a(k) = 32 Np 2^GAIN conj(A_a(k)) / (|A_0(k)|^2 + |A_1(k)|^2 + 2^(10 + 2e) noise)``

  where A_a is the unscaled 32-point transform of acc_a. The block exponent
  cancels, and so does the factor 256 Np that acc carries. Where the 12 taps
  can invert the channel and the noise term is small, the DPCCH leaves the
  FIR at 2^(GAIN - 6 - FIR_SHIFT) per component and the data channels at
  their amplitude ratio to it. We set GAIN = 20 and FIR_SHIFT = 7, which
  gives 128. Over the typical range (total input 25 to 50 LSB rms per
  component, DPCCH 6 to 12 dB below the data channels, one to four paths,
  SNR 0 to 20 dB, Np 3 to 8, one to four users) the model's scaling test
  finds no saturation, with weights below 1,400 of 2,047, taps below 320 of
  511 and output peaks below 300 of 511. The weights and taps scale
  inversely with the input level, so the largest come at 25 LSB rms. A
  DPCCH sent without data at high SNR over a multipath channel saturates
  some weights, and one more bit of GAIN would do so inside the typical
  range.

Register port
-------------

The host holds ``cfg_addr``, ``cfg_we`` and ``cfg_wdata`` while ``cfg_req`` is
high. The access is performed in the core domain. ``cfg_ack`` rises when it is
done and stays high, with ``cfg_rdata`` valid for a read, until the host drops
``cfg_req``. The host must then wait for ``cfg_ack`` to fall before the next
request. The registers and their rules are in the interface description.

The cfg side holds a request level and the payload registers (address, write
flag, data). The payload has no reset and loads only when a request starts,
which needs the handshake idle (request level, synchronized done level and the
host's acknowledge all low) and the cfg side out of reset for at least one
cycle. Because a cfg reset lasts at least 4 clk_cfg cycles, by its end the core
has either performed a request that it had already taken, with the old
payload, or dropped it. The core side takes the request level through a
two-flop synchronizer, performs the access in one cycle, captures read data
and raises its done level, which returns through a two-flop synchronizer. The
cfg side captures the read data and raises ``cfg_ack`` when the synchronized
done level arrives while the core is out of reset.

``cfg_ack`` is the output of a clk_cfg flip-flop, and the request level
falls once that flip-flop has been high at a clk_cfg edge, which is when the
host samples it, not when the host drops ``cfg_req``. The host and the port
therefore always agree on whether the acknowledge was taken, so a core reset
after the host has seen the acknowledge cannot repeat the access. A core reset
clears the acknowledge flip-flop at the first clk_cfg edge after
``rst_core_n`` falls, so ``cfg_ack`` falls within one clk_cfg cycle of the
reset. An acknowledge that is high at that edge counts as taken. If the reset
comes before the acknowledge rises, the core performs the access again after
its reset. A host that drops ``cfg_req`` before the acknowledge ends the
request once the core has answered. No new request starts until the host has
dropped ``cfg_req``.

Floorplan
---------

The outline follows from the scan netlist at the first synthesis of the full
RTL at L = 2: 988,440 um2 of standard cells (synthesis buffers removed, tie
cells shared) and 671,260 um2 of macros. At 56 % starting utilization the core
needs 2,963,750 um2. With the die 1.4 times as wide as it is high and the core
36 sites (17.28 um) and 5 rows (18.90 um) inside the die edge on each side,
the die is 2,079.84 x 1,485.54 um (383 rows), with a core of
2,045.28 x 1,447.74 um. It is fixed from RTL freeze on and does not grow.

==================== ============================ ==========================================
object               place                        reason
==================== ============================ ==========================================
chip buffer banks    0 and 1 on the south core    all four pin edges face the logic band
0, 1                 edge, mirrored (MX), flush   between the strips, 1,065 um high
                     with the corners
chip buffer banks    2 and 3 on the north core
2, 3                 edge (R0), flush with the
                     corners
tap store            east core edge, centred in   next to the FIR lanes and the eq_* pins
                     the band (R0), pins south
chip_* pins          west edge                    the writer and input registers sit there
eq_* pins            east edge, above and below   the output registers sit beside the lanes
                     the tap store
register port,       north edge, in the 476 um    the register file and scheduler lie under
clocks, resets,      gap between banks 2 and 3,   the gap; clk_core enters at its middle
scan                 clk_core in the middle
==================== ============================ ==========================================

The four-lane level follows the same rule from its own first synthesis: the
scan netlist holds 1,205,112 um2 of standard cells and 671,260 um2 of macros,
so 56 % needs a core of 3,350,664 um2. With the same aspect and margins the
die is 1,578.3 um high, rounded to 408 rows, which gives 2,211.84 x
1,580.04 um with a core of 2,177.28 x 1,542.24 um (55.9 % at the start). It
is fixed and does not grow. Its floorplan differs from the table above only
in the tap store and the east pins:

==================== ============================ ==========================================
object               place (tamarack_eq_l4)       reason
==================== ============================ ==========================================
tap store            east core edge at the top of its pins face the four lanes, which the
                     the band, 10 um below the    placer arranges below it
                     pin strip of bank 3 (R0),
                     pins south
eq_* pins            east edge, below the tap     the output registers sit beside the lanes
                     store
==================== ============================ ==========================================

Holding each lane's tap registers in a slice in front of the tap store was
tried against the placer's arrangement at placement and global route (run
record P13). It spread the frame select and window broadcasts over the
746 um of the slices and was 0.38 ns worse at global route, with 14 % more
wire, so the lanes are left to the placer.

Each macro has a hard keep-out of 10 um on its exposed sides and 4 um in front
of its pin edge. Beyond that, a strip 30 um deep along the pin edge is held at
50 % cell density, so that the capture flip-flops sit at the pins and the two
hold delay cells that every driven macro input needs still find room. The
density holds in global placement, and the strip is soft from detailed
placement on, because the legalizer would otherwise empty it. The
flip-flops fed straight from a macro output are placed in the two rows in
front of its pins. Signals route on Metal2 to TopMetal1.

The supply grid has Metal1 rails under every row, vertical TopMetal1 straps of
2.2 um at a 75.6 um pitch, which are the block's supply pins, and horizontal
Metal5 straps of 2.2 um at a 22.68 um pitch over the SRAMs, which cross their
Metal4 supply pins (VDD!, VDDARRAY!, VSS!). TopMetal2 is left to the chip's
grid, which feeds the block where its straps cross the TopMetal1 straps.

Spare cells
-----------

Both levels carry spare cells, so that a functional fix after tape-out can
be made in the metal and via layers alone. They are placed in groups, each
group a row of the same mix:

=================== ====== =============================================
cell                count  use
=================== ====== =============================================
``sg13g2_nand2_2``  2      gates
``sg13g2_nor2_2``   2      gates
``sg13g2_a21oi_1``  1      and-or-invert, a small mux or an enable
``sg13g2_inv_2``    2      inverters
``sg13g2_mux2_2``   1      multiplexer
``sg13g2_xor2_1``   1      exclusive-or, a parity or a compare bit
``sg13g2_buf_2``    1      buffer, a repeater on a rerouted net
``sg13g2_dfrbp_1``  1      flip-flop with reset, on clk_core
``sg13g2_tielo``    3      ties every input but the reset
``sg13g2_tiehi``    1      ties the flip-flop's ``RESET_B``
=================== ====== =============================================

A group holds 15 cells and 192 um2, 11 of them spare logic. Each tie cell
drives at most 8 inputs, the Liberty fanout limit. The spare flip-flop's
clock pin is on clk_core and it is a sink of the clock tree like any other
register, so a change that uses it needs no new clock branch. It is no scan
flip-flop and is on no chain. Outputs are left open.

Groups stand on two grids. Over the whole core the pitch is 240 um, about an
eighth of the core's width, so that no placed cell lies more than about
170 um from a group. A change is likeliest in the lanes and their tap
selects, the scheduler, the register port and the output stage, and over
each of these the pitch is 150 um. A unit's region is the box between the
10th and 90th percentile of its registers' places after global placement.
The lanes overlap, so a place nearer than 90 um to one already taken is
dropped. A place inside a macro's keep-out or hold strip moves straight up,
down, left or right to the nearest free place. A base grid place inside a
unit's region (widened by half the dense pitch) gives way to the dense grid
there.

The spares go in after global placement and before the clock tree, and
detailed placement legalizes them. Gates and ties are set dont_touch so that
repair neither removes nor resizes them. On the placements of release 1.1
the rule gives 62 groups (930 cells, 11,924 um2, 1.1 % of the cell area) at
L = 2 and 66 groups (990 cells, 12,694 um2) at L = 4. The floorplan check
counts them from detailed placement on, checks every group's mix, ties and
clock, and fails if a placed cell lies farther than 240 um from a group or a
unit's region holds none.

Clocks, resets and test
-----------------------

================= ========= ======================================================
clock             period    use
================= ========= ======================================================
clk_core          8.138 ns  everything but the register port's cfg side
clk_cfg           20 ns     the register port's cfg side, asynchronous to clk_core
both, shift mode  40 ns     scan shift
================= ========= ======================================================

Both resets are active low, asserted asynchronously and released through a
two-flop synchronizer in their own domain (``u_reset_core``, ``u_reset_cfg``).
Each reset must stay asserted for at least 4 cycles of clk_cfg and at least 10
cycles of clk_core, with both clocks running (81.4 ns with clk_cfg at 50 MHz).
That clears the request and done synchronizers of the register port in both
domains and the core-ready synchronizer described below.

A core reset alone returns every core register to its reset value: users
disabled and idle, ``CELL_SLOT`` not pending, cell position and write count 0,
FIR and estimator idle, tap registers 0, written marks clear. The SRAM contents
are kept but never read before they are written again. During a core reset
chip words are ignored and ``eq_valid`` stays low. A register request from the
host waits, unacknowledged, until the core is out of reset, and is then
performed.

A cfg reset alone clears the cfg side's request level, acknowledge and read
data capture. The core keeps every register. A request that the core had
already seen is performed in full with the payload, which a cfg reset does not
clear. One it had not seen is not performed.

``cfg_ack`` never rises during either reset. The acknowledge flip-flop is
set only while the core-ready level is high, a two-flop chain in the clk_cfg
domain that ``rst_core_n`` clears asynchronously. A core reset clears the
flip-flop at the next clk_cfg edge, and a cfg reset clears it at once.

Full scan uses mux-D scan flip-flops in 8 chains: chains 0 to 6 hold the
clk_core flip-flops and chain 7 the clk_cfg flip-flops. ``scan_en`` selects
shift. ``scan_mode`` forces the test enable of every clock gate and makes both
resets come straight from their pins. Clock gates are the kit's
``sg13g2_slgcp_1`` behind the wrapper ``teq_clock_gate``. They cover each
lane's tap registers, the FIR window, the estimator accumulators and the
solver.

The clk_core tree is built by the tree builder from the clock pin at the
middle of the north edge. Registers are clustered by 8 within 60 um, the
Liberty fanout limit, and the trunk is rebuffered every 100 um, which puts
16 to 18 cells between the port and a register. Each clock gate is a sink
of the upper tree and has a tree of its own below it, which the builder
balances against the ungated registers with delay buffers. The SRAM clock
pins are left out of the tree and each is driven by a buffer beside the
leaf buffer of its nearest capture register, so that a read and its capture
see the same latency. A register that the builder leaves on a net that also
drives clock buffers gets a buffer of its own, so that it is no stage ahead
of its neighbours. A clock gate on such a net gets none, since that would
undo the builder's balance.

Names used by the constraints
  ===================================== ==========================================
  instance or register                  role
  ===================================== ==========================================
  ``u_reset_core``, ``u_reset_cfg``     reset synchronizers (``stage1``, ``stage2``)
  ``u_cfg_port.request_level``          request level, clk_cfg
  ``u_cfg_port.payload_*``              held address, write flag and data, clk_cfg
  ``u_cfg_port.u_done_sync``            done level synchronizer, clk_cfg
  ``u_cfg_port.u_core_ready_sync``      core-ready chain, clk_cfg
  ``u_cfg_port.read_data``              captured read data, clk_cfg
  ``u_registers.u_request_sync``        request level synchronizer, clk_core
  ``u_registers.done_level``            done level, clk_core
  ``u_registers.read_data``             read data held for the cfg side, clk_core
  ===================================== ==========================================
