P10: the rtl check, and a netlist with the RTL's registers
==========================================================

Runs P7 to P9 passed every sign-off check but ``rtl``, which compares the
final netlist with the RTL register by register from matching arbitrary
states. It reported ``cfg_rdata[30]`` and 4,384 of 8,307 register next
states as different, with 426 RTL and 374 netlist registers that found no
partner.

Cause
-----

We ran the check on the synthesized netlist alone, with a scratch
configuration whose ``odb`` was a database linked from it (about three
minutes a run). It failed the same way (4,111 of 8,269 next states, 423 and
355 registers without partner), so the cause lay in synthesis, not in the
layout. We sorted the registers without partner by what synthesis had done
to them, comparing the RTL as the check reads it with the synthesized
netlist:

==============================================================  ==========
class                                                            registers
==============================================================  ==========
input constant, register replaced by its reset value             86
equal to another register, merged (read data bits 28 and 30,     148
twiddle and noise bits), or fed only by constant ones
state machine recoded (estimator state, noise step)              9
FIR window array widened into one memory, bits renamed           288
==============================================================  ==========

From an arbitrary start a merged or constant register of the RTL can hold
another value, so every register and output that reads it differs, which
gives the 4,384. Sizing ``tap_return_lane`` and its like from the lane
count would remove only a few of these.

Fix
---

Synthesis now maps processes, flattens and turns arrays into flip-flops the
way that a plain reading of the RTL does, names each flip-flop, and holds it
in a stand-in cell while the logic around it is optimized. No pass can then merge, remove
or recode a register. A first version split the nets before naming, and
two runs of the same script gave 55,843 to 56,468 logic cells, because
``splitnets`` orders its new wires by address. Naming without it gives the
same netlist every run.

With the new netlist, setup repair after placement strung single-load
buffers in rows of up to 61 on side paths, and one of them (``x_state[4]``
to ``x_state[13]`` in the code generator) reached -1.56 ns at global route.
The placement stage now removes every run of three or more such buffers and
repairs by sizing alone.

Check on the new netlist
------------------------

``signoff run --only rtl`` on the synthesized netlist of the new script, with
the same scratch configuration::

    PASS  rtl          7 of 7 items passed, 156 s
        note: compared only with scan_en = 0
        note: not a full proof: 10 of 27476 compare points rest on 20000
              random cycles (u_estimator.u_power.square[14], ...)

===================================  ==============  ==============
figure                               P9 netlist      P10 netlist
===================================  ==============  ==============
flip-flops                           8,515           8,688
logic cells (buffers, ties aside)    54,579          56,306
all cells                            113,617         117,119
rtl check, register next states      4,111 differ    all proved or
                                                     random-tested
===================================  ==============  ==============

The 86 constant registers include ``tap_flight_lane[2:1]``,
``tap_return_lane[2:1]`` and ``tap_set_clear_user[2:1]``, which are sized for
five lanes and hold 0 at two. They are kept as the RTL has them. Sizing them
from the lane count would save about a dozen flip-flops and was not done,
since the check passes without it.

Names after cloning
-------------------

The first version named each flip-flop after the register that it drives in
its own module. The check then passed on the synthesized netlist, but on the
database after cloning, scan, the clock tree and global route (nets renamed
as the final stage does, so that the netlist can be written) it failed
again::

    PASS  equiv        6 of 6 items passed
    FAIL  rtl          5 of 6 items passed
        fail registers: 735 of 8685 registers' next states differ from the
          RTL: u_fir.lane_slot[0], u_fir.lane_slot[1], ...
        note: 27 registers of the RTL have no partner:
          u_fir.gen_lane[0].u_lane.sequence_select[23], ...
        note: 82 registers of the final netlist have no partner:
          u_fir.first_delay[0], ..., u_fir.sequence_select[0]$_DFF_PN0__clone1

A reading of the flattened RTL gives a register the smallest of the public
names of the net that it drives, so ``sequence_select`` is named after lane
0's input port. Without copies the check paired the differently named
registers by their logic; with two copies of each sequencing register it no
longer could. Each flip-flop now takes that smallest name (the front end's
temporaries such as ``_8138_`` aside), and its output net the same. 8,684 of
8,688 names then equal the RTL reading's; the other four are bits of the
weight rounding, which the RTL reading names after an intermediate wire.
The crossing constraints and the sign-off's crossing entries named the
register port's registers by their old names (``u_cfg_port.request_level``
and the like), which now matched nothing, so placement timed the crossing
paths as ordinary ones (slow WNS -2.86 ns before cloning). They now use the
new names (``core_request_level``, ``core_payload_*``, ``core_done_level``,
``core_read_data``); the placement with them was not run in this round.

The new names and placement also stopped scan stitching ("a scan chain has
no flip-flop with a reset"). Its rule kept every name with ``stage`` in it
from a chain's end, the solver's ``stage<k>_*`` pipeline registers too, and
one placed slice then had no allowed end. The rule now skips only registers
named ``stage<k>`` (the synchronizers), and a chain without an allowed end
takes the nearest one from another chain of its clock.

The check after cloning still fails with these names. On the database after
placement and cloning (nets renamed as the final stage does), first with
copies driving any load and then with flip-flop data inputs kept on the
original register:

=====================================  ==============  ==============
rtl check after cloning                any load        D on original
=====================================  ==============  ==============
register next states that differ       789 of 8,684    694 of 8,689
RTL registers without partner          31              24
netlist registers without partner      93              81
equiv (final against synthesized)     pass            pass
=====================================  ==============  ==============

What remains is the one-hot ``sequence_select`` register and its 48 copies.
Its next state is computed by gates that also read the copies (the frame
boundary term, for one), so from an arbitrary start the check can't take a
copy for its original, and every register that reads the chain follows.
Next: let copies drive no logic in the fan-in of the cloned registers
themselves, or clone the sequencing register's loads by duplicating the
register in the RTL, so that each copy is a register of the RTL.

Layout
------

The flow ran from a fresh clone with an empty build folder (commit 5ced445
with the first naming, fast-forwarded to 91f3879 during detailed routing,
which changed only route repair). Figures at the slow corner, flow
estimates:

==========================  ==============  ==============
stage                       P9              P10
==========================  ==============  ==============
after the clock tree        +0.384 ns       +0.406 ns      
global route                -0.314 ns       -0.050 ns
global route overflow       0               0
detailed route markers      0               1 after 64 iterations
==========================  ==============  ==============

Detailed routing did not converge. After its first 4 iterations 6 markers
were left, all where FIR nets cross the tap store: shorts on TopMetal1
between ``sequence_select`` copies and ``window_sample`` data nets, and
Metal4 shorts inside the SRAM against its VDD and VSS stripes. The router's
stubborn-tile passes took 64 iterations (66 minutes) to come down to one
short. After the antenna diodes the second pass was again at 3 to 24
markers after 55 iterations, and the run was stopped. In P9 the same stage
ended with 0 markers at the fourth iteration.

The crossing nets connect copies of ``window_sample`` and ``sequence_select``
that the cloning stage placed on both sides of the tap store, which sits
centred on the east edge between the FIR lanes. Signals may cross an SRAM
only on TopMetal1, between the supply straps. A trial with the global
router's TopMetal1 capacity over the tap store cut to 40 % (scratch, 6
threads) still ended its tenth iteration with two Metal4 shorts of one
``window_sample`` data net inside the SRAM. Route repair now routes afresh
the signal nets that the previous stage's marker report names, but that was
not run to the end.

Not done in this round: routing the new netlist to a clean database, the
full sign-off run and ``make signoff`` from a clean clone. ``runs/signoff.csv``
still holds P9's figures, so the record check will fail on the new netlist
(synthesized cells 117,067 against 113,617) until it is written again.
Next: keep the copies of one register on one side of the tap store in the
cloning stage, or give the crossing nets a route round its west end, then
route and sign off.
