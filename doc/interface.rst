Tamarack-EQ interface
=====================

This note gives what is seen at the ports and registers of `tamarack_eq`, and
the outcome wherever two requests meet on one address or resource. Timing
inside the block is in the specification.

Ports
-----

=============== ==== ===== ====== ==============================================
port            dir  width side   meaning
=============== ==== ===== ====== ==============================================
clk_core        in   1     north  datapath clock, 122.88 MHz
clk_cfg         in   1     north  register port clock, 50 MHz, asynchronous
rst_core_n      in   1     north  core reset, active low, asynchronous assertion
rst_cfg_n       in   1     north  register port reset, active low
chip_data       in   32    west   antenna 0 I 7:0, Q 15:8; antenna 1 I 23:16, Q 31:24
chip_valid      in   1     west   one chip instant on this cycle
chip_slot       in   1     west   first chip of a cell slot (with chip_valid)
eq_valid        out  1     east   one equalized chip on this cycle
eq_user         out  3     east   user (lane) of the chip
eq_i, eq_q      out  10    east   equalized chip, signed
eq_slot         out  1     east   first chip of the user's slot
cfg_req         in   1     north  register request, four-phase
cfg_we          in   1     north  write when 1, read when 0
cfg_addr        in   8     north  register address
cfg_wdata       in   32    north  write data
cfg_ack         out  1     north  access done
cfg_rdata       out  32    north  read data, valid while cfg_ack is high
scan_en         in   1     north  scan shift enable, 0 in functional mode
scan_mode       in   1     north  test mode, 0 in functional mode
scan_in         in   8     north  scan chain inputs
scan_out        out  8     north  scan chain outputs
=============== ==== ===== ====== ==============================================

chip_* and eq_* are synchronous to clk_core, with 3.7 ns of input delay and
3.3 ns of output delay allowed outside. cfg_* are synchronous to clk_cfg with
10 ns each way. ``scan_en`` and ``scan_mode`` must be 0 in functional mode.

Front end
  ``chip_valid`` is high for one cycle per chip instant, nominally every 32
  cycles and never more often than every 28. Any longer spacing is allowed.
  ``chip_slot`` is read only with ``chip_valid``. Chips arriving during a core
  reset and at the first two rising edges of clk_core after ``rst_core_n``
  rises are dropped.

Despreader
  Results of one chip instant leave in lane order, one every floor(24 / L)
  cycles (12 at L = 2, six at L = 4), for active users only. Lane u always
  takes the slot u times floor(24 / L) cycles after lane 0's, so an inactive
  lane leaves a gap with ``eq_valid`` low. ``eq_valid`` has no
  back-pressure. Each user delivers one chip per chip instant, 3.84 Mcps, from
  the first chip of the frame at which it became active, D = 3,700 chip
  instants after that chip entered, until the chip at which it became
  inactive. Lane 0's result of chip n leaves at most 32 + 27 L cycles after
  chip n + D is written. ``eq_slot`` is set on the first chip of each of the
  user's slots.
  While ``eq_valid`` is low, ``eq_user``, ``eq_i``, ``eq_q`` and ``eq_slot``
  hold the values of the last chip delivered (0 after a core reset).

Register port
-------------

The host drives ``cfg_addr``, ``cfg_we`` and ``cfg_wdata``, in the same
clk_cfg cycle as ``cfg_req`` or earlier, and holds all four until ``cfg_ack``
is high. It then drops ``cfg_req`` and waits for ``cfg_ack`` to fall before
the next request. ``cfg_rdata`` is valid while ``cfg_ack`` is high after a
read. Outside resets, ``cfg_ack`` rises at most four clk_cfg cycles and four
clk_core cycles after the later of two clk_cfg edges: the first at which
``cfg_req`` is high, and the fifth after ``cfg_ack`` fell at the end of the
previous access.

Registers
~~~~~~~~~

Data is 32 bits. Unused bits read 0 and are ignored on write. Writes to
read-only registers and bits are ignored without a flag. An address not listed,
including those of users u >= L, reads 0, and a write to it sets
``STATUS.REJECTED``.

======================= =============== ======== =============================================
address                 name            access   content
======================= =============== ======== =============================================
0x00                    ID              RO       0x54455131
0x01                    LANES           RO       lane count L
0x02                    SOLVER_LATENCY  RO       Ls in clk_core cycles
0x03                    LAG             RO       D = 3,700 chips
0x04                    CELL_SLOT       RW       write 3:0 slot number; read 3:0 slot of the last chip written, 4 load pending
0x05                    STATUS          W1C/RO   0 REJECTED (W1C), 1 OVERFLOW (RO)
0x10 + 16 u + 0         CODE            RW       23:0 long scrambling code number, reset 0
0x10 + 16 u + 1         OFFSET          RW       15:0 user frame start in chips, 0 to 38,399, reset 0
0x10 + 16 u + 2         PILOTS          RW       3:0 pilot bits per slot, 3 to 8, reset 8
0x10 + 16 u + 3         CONTROL         RW/RO    0 ENABLE (RW), 1 BUSY, 2 ESTIMATOR_ACTIVE, 3 FIR_ACTIVE
0x10 + 16 u + 4         FLAGS           W1C      0 MISSED, 1 REJECTED
0x10 + 16 u + 5         SOLVE_CYCLES    RO       cycles of the user's last solve, reset 0
0x10 + 16 u + 6         LATE_POWER      RO       estimate power at delays 12 to 15, reset 0
0x10 + 16 u + 7         WINDOW_POWER    RO       estimate power at delays 0 to 11, reset 0
======================= =============== ======== =============================================

User u exists for u = 0 to L - 1. W1C bits are cleared by writing 1 and
unchanged by writing 0.

``CELL_SLOT``
  A written slot number is loaded at the next chip with ``chip_slot``, which
  becomes cell position 2,560 times that number. Until a load, the cell
  position counts from 0 at the first chip after a core reset. A later write
  replaces a pending number. A write is rejected, with ``STATUS.REJECTED``
  set, if its value is 15 or if any user is enabled or busy.

``CONTROL.ENABLE``
  Setting it makes the user active at the first chip whose cell position
  equals ``OFFSET``, clearing it makes the user inactive at its next slot
  boundary. Both are counted from the first chip that enters after the write
  is performed. Setting it is rejected while a ``CELL_SLOT`` load is pending.
  ``BUSY`` is 1 from the write until the FIR has applied the change.
  ``ESTIMATOR_ACTIVE`` and ``FIR_ACTIVE`` show the two sides. Call A the chip
  at which the change applies. ``ESTIMATOR_ACTIVE`` changes when chip A is
  written. ``FIR_ACTIVE`` and ``BUSY`` change when the FIR takes the event,
  within the bound given under Despreader after chip A + D is written.

``STATUS.OVERFLOW``
  Set when an FIR event queue or the estimator request queue is full when an
  entry arrives. It marks a design error, never happens with the specified
  chip timing, and is cleared only by a core reset.

``SOLVE_CYCLES``
  Measured for every solve: the cycles from the first estimate into the
  solver to the twelfth tap written, taken when that write is made. It equals
  ``SOLVER_LATENCY`` for every user and slot.

``LATE_POWER`` and ``WINDOW_POWER``
  Sums of squared 12-bit estimates after the block exponent, over both
  antennas. A first path outside delays 0 to 11 shows as a large
  ``LATE_POWER`` against ``WINDOW_POWER``. Both change when the user's
  estimate ends, at most L x 8,358 + 100 cycles after the chip with
  c = 256 Np + 15 of the slot is written (c counts the user's chips from 0 at
  the start of its slot).

Where requests meet
-------------------

================================================ ====================================================================
case                                             outcome
================================================ ====================================================================
writer and both readers on the chip buffer       One access per cycle, writer first, then FIR, then estimator. A
                                                 reader that loses waits. The writer never waits, and neither
                                                 reader can miss its chips, because a chip stays in the buffer for
                                                 4,096 chip instants and the FIR and estimator read it within 3,716.
solver writes and FIR swap reads on the tap      The solver's writes come at fixed cycles of its solve and always
store                                            win. A swap read waits for the next free cycle. A swap finds a tap
                                                 set only once its twelfth word is written.
write to CODE, OFFSET or PILOTS while the user   Rejected, ``FLAGS.REJECTED`` is set, nothing changes.
is enabled, busy or active on either side
CONTROL write that changes ENABLE while BUSY     Rejected, ``FLAGS.REJECTED`` is set, nothing changes.
enable or disable performed one chip before a    Takes effect at that boundary (a frame start for an enable). One
slot boundary                                    performed during the boundary chip's entry counts from the next
                                                 chip, so it waits for the following boundary.
user disabled and reprogrammed on the same index The new settings can be written only once ``BUSY`` is 0. ``BUSY``
                                                 falls once the FIR has taken the stop. The old user's last chip
                                                 leaves the east pins at most 5 + (L - 1) floor(24 / L) cycles
                                                 later.
two users' pilot fields ending on one chip       Both are queued and served in user order. The later one's taps are
                                                 still written before its swap, for every accepted L.
register access caught by a core reset           Not acknowledged during the reset. The request waits and is
                                                 performed after the reset on the reset register state, so it is
                                                 performed once in full. An acknowledge that is high at the first
                                                 clk_cfg edge after ``rst_core_n`` falls counts as taken, and the
                                                 access is not performed again.
register access caught by a cfg reset            Performed in full with the host's address and data if the core had
                                                 already taken the request, otherwise not at all. ``cfg_ack`` stays
                                                 low, and the host repeats the access after the reset.
access in the first cycle after a reset ends     Accepted and performed normally.
================================================ ====================================================================

Resets
------

Each reset must be held for at least 4 clk_cfg cycles and 10 clk_core cycles,
with both clocks running (81.4 ns with clk_cfg at 50 MHz). A core reset
clears the whole core: every register returns to its reset value, every user
is disabled, the cell position and the buffer write address return to 0, and
tap sets and the FIR window are discarded. Chips are ignored and ``eq_valid``
stays low during the reset, and output starts again D chips after the first
frame start of the first user enabled after it. A cfg reset clears only the register port's clk_cfg side.
``cfg_ack`` never rises while either reset is asserted. A core reset makes
it fall at the next rising edge of clk_cfg, and a cfg reset at once.

Test
----

With ``scan_mode`` at 1 the clock gates are open and both resets come from
their pins. With ``scan_en`` at 1 the eight chains shift from ``scan_in[k]``
to ``scan_out[k]``. Chains 0 to 6 are clocked by clk_core and chain 7 by
clk_cfg. Both clocks run at 25 MHz in shift.
