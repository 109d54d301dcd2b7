make signoff from an empty folder
=================================

A clone of commit 46088c1 with no build folder ran ``make signoff``
(50 minutes on the 15-core machine, 8 layout threads). It synthesized and
laid out both levels, wrote the lane's views, ran ``signoff run --release``
on the lane and then on the top, and then the project's own checks with
their bad inputs. It exited 0:

.. code-block:: text

   SIGNOFF PASS rpu_lane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS rpu_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   PASS clock: 40840 clock pins, insertion 340.7 to 396.2 ps, skew 55.5 ps
   PASS level figures
   PASS flat timing SS func
   PASS flat timing SS shift
   PASS flat timing FF func
   PASS flat timing FF shift
   PASS scan shift rpu_lane: 2 of 2 chains
   PASS scan shift rpu_top: 40 of 40 chains
   PASS reset check rpu_lane: every control output known from the fourth edge after reset
   PASS reset check rpu_top: every control output known from the fourth edge after reset
   PASS reset check rpu_top: every control output known from the fourth edge after reset

Every bad input of the checks was caught, as listed in
``runs/rpu_checks.rst``. The clone had no locked limits beside it, so
sign-off's ``lock`` check had nothing to compare there; it passed in the
working tree's runs. The lane's and the top's GDS and the top's DEF came
out identical, byte for byte, to those of the working tree, on which the
sign-off runs in ``runs/rpu_lane_route.rst`` and ``runs/rpu_top_route.rst``
were made.
