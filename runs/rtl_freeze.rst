RTL freeze
==========

The RTL of both levels is frozen at commit 00434ee. From here on an RTL
change needs a reason from a report, a review or a failing test, named in
its commit and in a run record.

The last changes before the freeze, each with the run that called for it:

==========  ==================================================  ==========================================
commit      change                                              reason
==========  ==================================================  ==========================================
00434ee     the core masks the ring's commit request while      four-state reset of the top failed:
            ``ring_rst_n`` is low (second synchronizer of the   ``depth_ready`` and ``texel_ready``
            ring reset in the core domain)                      unknown after reset (``runs/rpu_checks.rst``)
==========  ==================================================  ==========================================

At the freeze the RTL passes, at both levels, the bench runs, coverage
(lane: 100% of lines and branches; top: 99.9% of lines and 99.0% of
branches; no exclusion) and the mutant draws (lane 30 of 30 and 20 of 20, top 27 of 30
and 18 of 20), by ``signoff run --only lock,design,bench,mutants,coverage``
on commit 00434ee, and the four-state reset check (``make reset-x-rtl``).
The lane's RTL has not changed since commit 7e9da3e, so its layout of
commit 09c71dc, signed off whole, stands.

The RTL has changed once since the freeze, in commit 377089a. A review of the
signed-off design found that bits 3:0 of each edge's E00 on the plane bus
never change a lane's result, because the lane adds only multiples of 16 to
E00 before it tests the sign (Design review, row C2). Those 12 lane pins,
their plane register bits in the top and 192 wires across the top served no
function, so they are gone. The plane bus now carries ``E00 >> 4`` in 29 bits for each edge and is 384 bits
wide instead of 396. The setup registers only those bits of edge 0, and the
lane steps its edge values by A and B instead of 16 A and 16 B. The lane's
outputs are the same for every triangle. When the cases were regenerated
from the model, only the plane words of the two lane cases changed, and
every expected pixel and lane result stayed byte-identical. The lane
evaluator before and after the change, simulated side by side on 120,000
random plane words at four rows with random stalls, gave the same outputs
(a scratch comparison, not kept in the repository). ``signoff run --only
lock,design,bench,mutants,coverage`` passes at both levels on commit
377089a: every bench run is bit-exact to the model, the lane's mutants are
caught 30 of 30 and 20 of 20, and the top's 27 of 30 and 18 of 20, the same
five survivors as before (``runs/rpu_top_mutants.rst``). Both
levels were laid out and signed off again on it (``runs/release_1.0.rst``).
