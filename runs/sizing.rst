Lane count
==========

The lane count was set from the first synthesis of both levels at the slow
corner, by ``scripts/choose_lanes.py`` (``make lane-count``), which picks
the even L from 12 to 16 that brings L lanes plus the top nearest to the
planned 368,000 cells, and fails when ``rpu_top``'s ``LANES`` differs.

.. code-block:: text

   L = 12: 12 x 9135 + 32742 = 142362 cells
   L = 14: 14 x 9135 + 32742 = 160632 cells
   L = 16: 16 x 9135 + 32742 = 178902 cells
   lane 9135 cells, top 32742 cells, chosen L = 16

With ``LANES`` set to 14 in a copy of the top, the script stops with
``rpu_top has LANES = 14, but the cell counts choose 16``.

L stays at 16, the most the plan accepts, and every count below 368,000
picks it. The design is well short of the planned size at both levels:

=========  ============  ==================  =====================
level      planned       synthesized         placed (scan, repair)
=========  ============  ==================  =====================
lane       22,000        9,135               10,670
top        16,000        32,742              about 51,000
block      368,000       178,902             about 222,000
=========  ============  ==================  =====================

The lane is far below its estimate because its arithmetic is incremental.
Setup sends each plane as a value at the tile origin and two gradients, so
the lane forms its row base with a 4-bit multiple of one gradient and then
steps four pixels a cycle with adders alone: no multiplier is left in it.
Its 2,137 flops are mostly the two banks of 16 pixels (1,280) and the plane
register (396). The top is above its estimate because setup computes about
32 products a triangle at one triangle every four cycles, and the vertex
unit's transform and reciprocal need wide products too. Nothing was added
or removed to move either count.
