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
