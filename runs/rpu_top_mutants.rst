Mutants of the top
==================

The first mutation run of the top (``signoff run signoff/rpu_top.toml
--only mutants,coverage -j 4``, at commit 5dee1e6) caught 23
of 30 mutants drawn over all modules, under the bar of 26, and 16 of 20 in
control logic. Coverage passed at the same time.

Most survivors sat in the lanes' depth rule (a stored depth bit stuck, the
stretched term of the pass condition stuck, the depth clamp at 65535) and
in one seed-table entry of the reciprocal. The cause was the cases, not
the bench: in none of the earlier top cases do two triangles meet on a
pixel, so the depth rule was never decided at the top. The new ``overlap``
case folds slats of close depths over each other and over stretched fills
in every tile row, with ties and one-step differences at every pixel
evaluator, and spreads vertex depths and triangle areas over all 64 seed
entries. The ``core_reset`` run also checks that a tile after a reset
starts at once, which caught a sequencer whose period state comes out of
reset active.

==================  ============  ============
draw                before        after
==================  ============  ============
all (bar 26 of 30)  23            27
control (bar 14)    16            18
==================  ============  ============

Five survivors remain, and for each we found no input that shows it at the
top's ports:

* the depth port's descriptor compare (``rpu_depth_in``, ``kind[0]`` stuck
  at 0 in the word-6 arm): a descriptor beat always has index 0, where the
  default arm gives the same result;
* an empty pixel's v, bit 7, in lane 5: a hole pixel never enables the
  SRAM, the blend weight uses only the low six bits, and hole colour is
  forced to zero;
* lane 9's reset held inactive: the first flag of every tile rewrites all
  pixel states, the bank order is only relative, and the readies stay low
  long after any evaluation in flight has ended;
* the texel store's ``memory_pixel`` reset value: it lasts one cycle and
  every use is gated by ``memory_last``, which resets to 0;
* the sequencer's ``previous_last`` reset: every period start overwrites it
  before it is read.

The lane's own bench observes the lane survivors directly, and its
mutation run catches 30 of 30 and 20 of 20.

After the repairs at the ports (``runs/port_repairs.rst``, commit
7b9ba81) a new draw caught 29 of 30 over all modules and 19 of 20 in
control logic. The survivors were lane 9's reset held inactive and the
sequencer's ``previous_last`` reset, both listed above. The release 1.6
run of commit 4320f16 gave the same figures and the same two survivors,
and so did the release 1.7 run of commit ad9a515, whose twelve bench runs
hold the same 14 tests, and the release 1.8 run of commit 66bc30f.

A fault outside the draw
------------------------

A one-line fault in setup's bounding-box cull makes the last clause, all
three vertices below the last pixel centre row, read an element past the
end of the three-vertex array in place of vertex 2. None of the twelve
sign-off runs shows it: no case that they load holds a drawn triangle with
vertices 0 and 1 below that row and vertex 2 at or above it. Those cases
are locked with the bench: with two such frames added to ``overlap``,
``signoff run signoff/rpu_top.toml --only lock,design,bench,mutants,coverage``
failed its ``lock`` check on the four changed files of that case, so the
frames went into a case of their own. The ``turns``
case holds such triangles in both halves (a quarter turn and a half turn),
and ``make bench-cases`` runs the top bench on it (``+test=backpressure
+case=turns +seed=1``) in the simulator's four states, where the missing
element is unknown and the triangles are dropped. With the fault applied
to a copy of the sources that run failed at pixel 132 (tile 0, row 8,
column 4: a hole, 80000000, where 1bb7e2d7 was expected); without it, it
passes. The sign-off's two-state build of the bench draws unknown values at
random from its seed: with the fault, the same run failed with seeds 1 and
3 and passed with seed 2. The model's check that the case keeps, in each
half, such a triangle whose cull changes its tile's pixels was seen to
fail when pointed at the ``overlap`` case, which holds none.
