Tamarack-EQ design review
=========================

The plan was read against the requirements before design work started, in
three passes (ordinary operation, limits and mode changes, budgets), each
working concrete cases by hand from the requirements, the plan and the kit's
LEF and Liberty files. No flow was run for it. A second reading of the plan
added cases P1 to P5. The specification carries every fix below. The "cover"
column names the testbench run (``+test=NAME``), model test or flow report that
shows the case.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - failing case
     - severity
     - fix
     - cover
   * - 1
     - No frame reference: a user whose frame starts 10,496 chips after a cell
       frame start gets its code at an arbitrary phase and the wrong slot's
       pilot bits, so all estimates are noise.
     - high
     - ``CELL_SLOT`` loaded at the next strobe; ``OFFSET`` is the user's frame
       start in chips; the code reloads at each user frame start and the pilot
       pattern is indexed by the user's slot number.
     - bench ``frame`` (``OFFSET`` 36,100 and 38,000 after a ``CELL_SLOT`` load
       of 14, Np = 8 and 3) and ``workload`` (offsets 37 and 1,201, Np = 3 and
       8, both users from slot 14 into slot 0; at L = 4 four users at offset
       37, Np = 3, 4, 8 and 6), every output against the model;
       model ``test_generator_matches_frame_code_and_restores`` and
       ``test_tables``
   * - 2
     - Pending set overwritten: at L = 5, D = 3,650 and Np = 3, slot k's taps
       overwrite slot k-1's set in "the inactive bank" before its swap.
     - high
     - Each set goes to the bank of its own slot and is swapped at that slot's
       start; see also P2.
     - bench ``workload``: user 0 (Np = 3) has two sets pending in every slot
       and every output is compared with the model; model
       ``test_pending_sets_at_five_lanes`` (L = 5, Np = 3, 4 and 8, on the
       model's timing bounds). The bench also runs at L = 4, where the
       ``workload`` run compares every output of its four users (user 0 at
       Np = 3) with the model.
   * - 3
     - The throughput goal of 15.3 Mcps in all could fail at L = 3.
     - high
     - The goal is 3.84 Mcps per lane (``eq_mcps`` over ``eq_lanes``); L is
       chosen on logic cells.
     - bench ``workload`` (``FIGURE eq_mcps`` and ``eq_lanes``, and all L
       lanes delivering in at least 85 % of the chip periods); the cell
       counts of ``make cells`` in the specification, section Lane count
   * - 4
     - A disable applied at once drops the 1.5 slots still buffered, and an
       offset change moves ``eq_slot`` ahead of the chips.
     - medium
     - Changes are stamped with the chip and applied in each unit's own time;
       settings are locked while a user is enabled or busy (P3, P4).
     - bench ``registers`` (enables and disables mid-slot, on a boundary chip
       and one chip before it, ``OFFSET`` and ``PILOTS`` writes refused while
       enabled or busy, outputs with ``eq_user`` and ``eq_slot`` against the
       model); model ``test_enable_and_disable_timing``
   * - 5
     - A flat channel at 10 dB: noise in estimate units is 104,858 against
       bins of 32, so the equalizer becomes a matched filter; a weak user's
       bins are 1 to 4 LSB.
     - medium
     - Block exponent on the estimates, noise brought into bin units
       (divided by 1,024 and by the exponent squared), no divider.
     - model ``test_taps_against_float_solve`` (flat and two-path channels at
       0, 10 and 20 dB), ``test_full_scale_input``, ``test_weak_user`` and
       ``test_zero_channel``; bench ``scaling`` (full-scale input, a user 30 dB
       down, a slot of zero input, a zero channel)
   * - 6
     - A cfg reset clears the payload after the core sampled the request, so
       the core writes 0 to address 0; a core reset lets ``cfg_ack`` rise with
       cleared read data.
     - medium
     - Payload loads only while idle and has no reset; ``cfg_ack`` is gated by
       a core-ready chain that the core reset clears.
     - bench ``resets`` at both clk_cfg phases: the transfer sweep asserts each
       reset alone and both together every 4 ns across a write and a read, then
       reads the other settings
   * - 7
     - With one stage per multiplier the stage slacks spread over 3 ns.
     - medium
     - Two stages per multiplier, boundaries cut by delay.
     - solver stage slack table (``make solver-slack``), which ``make signoff``
       runs on the final layout; a spread of 1.266 ns in release 1.0 (run P12)
   * - 8
     - A 1.398 core with 17.5 um margins gives a 1.388 die, outside 1.39 to
       1.41.
     - medium
     - The die is set at 1.4:1 and the core derived inside it.
     - floorplan check in CI (``make check-floorplan``); ``die_aspect`` goal
   * - 9
     - SRAM input hold of 0.9 to 1.0 ns at the slow corner is missed by about
       0.8 ns on about 660 macro inputs.
     - medium
     - Hold repaired at both corners; room for delay cells in front of the
       macro pins.
     - stage reports from the clock tree on (hold at the SRAM inputs per
       corner); sign-off hold of run P12 (+0.086 ns at fast, SRAM inputs
       included)
   * - 10
     - A single path at delay 14 falls outside the 12-tap window, so the user's
       output is zero.
     - medium
     - Window fixed to delays 0 to 11; ``LATE_POWER`` reports delays 12 to 15;
       the host is asked to place the first path near delay 4 (P1).
     - model ``test_single_path_at_each_delay``; bench ``late`` (one path at
       each delay from 0 to 15 over eight slots, ``LATE_POWER`` and
       ``WINDOW_POWER`` read after every estimate)

Second reading of the plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - failing case
     - severity
     - fix
     - cover
   * - P1
     - A window on r(n) to r(n+11) with the first path at delay 0 has no taps
       on earlier chips, so a channel of 1 and 0.5 at delays 0 and 1 stays at
       6 dB signal to interference.
     - medium
     - The host places the first path near delay 4, which leaves four
       precursor taps and equalizes paths at delays 4 to 11.
     - model ``test_window_against_untruncated_solution``
   * - P2
     - Slots 14 and 0 are both even, so with the bank taken from the slot's
       parity and Np = 3, slot 0's taps overwrite slot 14's before its swap.
     - high
     - A per-user bank bit inverted at every slot boundary, carried with the
       tap set to its swap.
     - model ``test_bank_alternates_across_frame_end`` and
       ``test_pending_sets_at_five_lanes``; bench ``workload`` at both lane
       counts (user 0 at Np = 3 from slot 14 into slot 0)
   * - P3
     - A user enabled just before slot 1 has no valid code state, and stepping
       from the frame start costs up to 35,840 cycles.
     - high
     - Enable takes effect at the user's next frame start, so the code is
       always loaded at slot 0.
     - bench ``registers`` (enables one chip before a frame start and on it)
       and ``enable_at_reset``; model
       ``test_enable_one_chip_before_frame_start``
   * - P4
     - A user disabled and reprogrammed on the same index before the FIR has
       finished with it gets the new user's slot boundaries.
     - medium
     - ``BUSY`` until the FIR has applied a change; settings writes rejected
       while enabled or busy.
     - bench ``registers`` (user 0 disabled mid-slot, writes refused while
       ``BUSY``, then reprogrammed and enabled again); model
       ``test_write_rules``
   * - P5
     - Estimates and noise both carry the pilot length N = 256 Np, so weights
       scale with 1/N and the output at Np = 3 is 8/3 of that at Np = 8.
     - medium
     - The weights are multiplied by Np in the bin unit, which cancels the
       factor.
     - model ``test_pilot_count_cancels`` and
       ``test_pilot_count_cancels_exactly``

Review of the specification
---------------------------

The first specification was read by a reviewer who had no part in it, with
the requirements and the specification only, working cases by hand and with
small scripts. The lag budget, the reciprocal over every mantissa, the
transforms against a floating-point DFT, the tap mapping, the noise units and
the accumulator widths were found correct. The faults below were found there,
or while the units were built (U1, U2), and are fixed in the specification.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - failing case
     - severity
     - fix
     - cover
   * - S1
     - After a reset the user counters are aligned to ``OFFSET`` 0. The host
       writes ``OFFSET`` 20,000 and enables at cell position 30,000; the
       enable takes effect where the old counters wrap, 20,000 chips off the
       true frame start. A ``CELL_SLOT`` load under a running user also
       shortens a slot so that the estimate trigger never comes.
     - high
     - An enable takes effect at the chip whose cell position equals
       ``OFFSET``; ``CELL_SLOT`` writes are rejected while any user is enabled
       or busy, and enables while a load is pending.
     - bench ``registers`` (``CELL_SLOT`` refused under an enabled or busy
       user, an enable refused while a load is pending), ``frame`` (users start
       at ``OFFSET`` after a ``CELL_SLOT`` load) and ``enable_at_reset``
       (``OFFSET`` 2,559 enabled before the first chip); model
       ``test_cell_slot_and_enable_exclude_each_other``
   * - S2
     - A cfg reset at 10 ns lets the payload reload at 20 ns while the core
       performs the old request at 21.3 ns, so it reads ID instead of writing
       ``CONTROL``.
     - medium
     - The payload cannot load while the cfg side is in reset or in the cycle
       after; with the minimum reset length the core has finished or dropped
       the request by then.
     - bench ``resets`` (transfer sweep with a cfg reset)
   * - S3
     - With clk_cfg at 5 MHz an 80 ns core reset falls between two clk_cfg
       edges, the done synchronizer never falls and stale read data is
       acknowledged.
     - medium
     - The minimum reset length is 4 clk_cfg cycles and 10 clk_core cycles,
       with both clocks running, in the specification and the integration
       notes.
     - none: a rule for the host; the bench runs clk_cfg at 50 MHz only
   * - S4
     - The correlation indexed the code by chip within the slot, so every
       slot but slot 0 would be correlated with the wrong code.
     - low
     - The code is indexed by the chip's place in the user's frame.
     - model ``test_generator_matches_frame_code_and_restores``; bench
       ``workload`` (more than 15 slots per user)
   * - S5
     - GAIN, FIR_SHIFT, Ls and the 448-cycle limit were not given.
     - low
     - All are in the specification; Ls is read from ``SOLVER_LATENCY``.
     - bench: every run compares ``SOLVE_CYCLES`` across users and slots and
       with ``SOLVER_LATENCY``, and prints ``solver_latency``
   * - S6
     - Bins read from bit-reversed places and weights written in natural
       order in one array: a short bin pipeline overwrites bin 24 with W(3)
       before reading it.
     - low
     - Each weight is written back to the register its bin came from, so no
       bin is overwritten before it is read; the inverse transform then reads
       in bit-reversed order.
     - bench: every run compares every output bit for bit with the model. No
       test of the solver alone exists.
   * - S7
     - 2,048 chips at (-128, -128) give E = 2^26, one above a signed 27-bit
       register.
     - low
     - E is unsigned.
     - model ``test_zero_and_full_scale_inputs`` (energies near 2^26 stay below
       2^27); bench ``scaling`` (full-scale input with clipping). No bench run
       has a slot of constant (-128, -128) chips.
   * - S8
     - Rejection rules for ``CELL_SLOT`` 15, read-only registers and users
       u >= L were not given.
     - low
     - Table in the interface description.
     - bench ``registers`` (undefined and read-only addresses, users 2 and up,
       ``CELL_SLOT`` 15, ``STATUS`` read after each); model
       ``test_write_rules``
   * - S9
     - A disable could have queued both a boundary event and a stop event,
       three events in a two-entry queue.
     - low
     - One event per boundary carries the start and stop flags; a full queue
       sets ``STATUS.OVERFLOW``.
     - bench: every run reads ``STATUS`` at its end and fails on ``OVERFLOW``,
       which covers only the last segment of a run with core resets; the
       ``registers`` run disables users on a boundary chip and one chip before
       one
   * - U1
     - A core reset after ``cfg_ack`` rose but before the host sampled it
       returned read data from before the reset; a write already seen
       acknowledged was performed again after a core reset.
     - medium
     - The request level falls once the host has sampled the acknowledge;
       an access caught by a core reset before the acknowledge rose is
       performed after the reset.
     - bench ``resets`` (transfer sweep with a core reset before and after the
       acknowledge)
   * - U3
     - ``cfg_ack`` was the acknowledge flip-flop gated by the core-ready
       level, so it fell at once on a core reset, while the port sampled the
       pin through its own short path. A host whose flip-flop takes the pin
       8.7 ns before its clk_cfg edge, with the core reset 6.6 ns before that
       edge, took the acknowledge of a CONTROL write that sets ENABLE; the
       port did not, and performed the write again after the reset, so the
       user came up enabled with reset settings. In the other order the port
       hung.
     - high
     - ``cfg_ack`` is the acknowledge flip-flop itself, and the port samples
       that flip-flop. A core reset clears it at the next clk_cfg edge, and
       an acknowledge that is high at that edge counts as taken.
     - bench ``resets``, both runs (the host takes ``cfg_ack`` 8.7 ns before
       its clk_cfg edge, a minimum-length core reset falls 6.6 ns before that
       edge, and CONTROL, CODE, OFFSET and PILOTS of user 1 must read their
       reset values afterwards; CONTROL read 0x3 on the RTL before the fix)
   * - U2
     - A tap swap takes about 27 cycles per lane, not 14, because a
       requester is granted at most every second cycle.
     - low
     - The lag budget is recomputed with five swaps of 133 cycles; D = 3,700
       still holds.
     - bench ``scaling`` (both lanes swap on one chip) and ``enable_at_reset``
       (solver writes among a swap's reads), no swap missed. Five swaps at
       L = 5 are not simulated.

Review of the four-lane derivative
----------------------------------

The plan of ``tamarack_eq_l4`` was read against the requirements, the plan
and the released block's specification, interface description and run
records. The four-lane cases of ordinary operation held: output spacing of
six cycles, four swaps on one chip, the last of four users' tap sets written
by chip 3,115 against D = 3,700, the register map of users 0 to 3, the cell
ceiling and IR drop. Two faults were found.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - failing case
     - severity
     - fix
     - cover
   * - D1
     - The plan put the four lanes west of the tap store with its pin edge
       facing them, but every signal pin of the 256x48 SRAM is on its
       596 um long edge. At R0 or MX on the east edge the pins face south or
       north, so every tap word would run along that edge first, and four
       lanes do not fit behind it.
     - medium
     - The tap store moves to the top of the band (R0, pins south), with the
       lanes on its pin side and the east pins below it. A lane block held in
       front of its pins was compared with the placer's arrangement; the
       placer's was kept.
     - run record P13 (placement and global route of both arrangements:
       worst paths, layer usage, nets across the tap store); the floorplan
       check's tap store and pin places for the level
   * - D2
     - The plan said that 4 users x 2 banks x 16 words fill the 256 words of
       the tap store; they fill 128.
     - low
     - At L = 4 the sets occupy words 0 to 127, 96 of them written, and
       words 128 to 255 are never addressed (specification, tap words).
     - the tap store's ``user_in_range`` assertion (address user field below
       L on every access), which every bench run at L = 4 exercises with
       reads and writes of users 2 and 3 and which failed every run when its
       bound was damaged; the vector generator refuses a run in which a user
       loads no tap set
