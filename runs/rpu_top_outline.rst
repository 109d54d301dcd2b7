rpu_top at 2:1
==============

The signed-off top was 385.776 x 226.800 um, 1.70:1, against the
specification's rectangle of about 2:1 (read as 1.9:1 to 2.1:1). Its height
comes from the two lane rows and the 70.2 um spine, and the spine cannot
shrink, because the nets that cross the texel SRAM row need its tracks. So
the spine now runs on past the lane array at both ends, as far as 2:1 needs
(specification, Floorplan and clocking). The SRAMs keep their place over
the lane array, the grid SRAMs move into the west end, and each P1 copy is
fenced at the centre of its half of the lane array.

Each attempt was judged at global route: the tracks over the router's
reserve, the nets whose global routes cross the texel SRAM row (a vertical
cut 250 um east of the lane array's west edge, within the spine), and the
worst setup at SS before repair. All three were then routed to the end.

==================================  =========  =========  =========  =========  =========
global route                        1.70:1     2:1, 396   2:1, 384   2:1,       2:1,
                                    (signed    bits       bits       repair to  spaced
                                    off)                             30 ps      clocks,
                                                                                ECO
==================================  =========  =========  =========  =========  =========
outline (um)                        385.776 x  453.600 x  449.280 x  449.280 x  449.280 x
                                    226.800    226.800    224.640    224.640    224.640
tracks over the router's reserve    1,055      1,254      1,874      2,276      1,673
edges short of tracks               0          0          0          0          0
nets across the texel SRAM row      1,237      1,314      1,338      1,336      1,194
setup WNS at SS before repair (ps)  -35.5      -34.4      -20.9      -24.3      -16.4
setup WNS at SS, final (ps)         +24.7      not run    +11.5      +33.4      +28.4
hold WNS at FF, final (ps)          +6.3       not run    +7.6       +2.8       +7.4
detailed route violations           0          0          0          0          0
==================================  =========  =========  =========  =========  =========

The first 2:1 attempt still had the lane of the 396-bit plane bus. Its
figures differ from the signed-off top's in the outline and the P1 fences
alone: the east copy's fence lies over the texel SRAM row, so the bus from
P0 runs east over four SRAMs and back west to column 4, and the nets across
the row rose by 6%, as the floorplan's review predicted. No edge ran short
of tracks, and the detailed route was clean.

The second attempt has the lane of the 384-bit plane bus, 37.584 x
75.060 um, so the lane array is 382.320 um and the ends 33.696 and
33.264 um. The router's overflow over its reserve rose, but no edge ran
short and the detailed route was clean. Setup after repair came out at
+11.5 ps, on a multiplier path in setup whose clocks are 41 ps apart.
Repair stopped there because it aimed at 5 ps, so the third attempt aims
at 30 ps, near the signed-off top's margin. It reached +33.4 ps, but failed
the crosstalk bound of flat timing by 29.8 ps. The last layout spaces the
clock nets below the trunk and the scan ports' nets, and repairs under the
bound after routing (``runs/rpu_top_crosstalk.rst``). It is the one signed
off. Its static IR drop at sign-off is 1.04% on VDD and 1.02% on VSS,
against 1.18% and 1.10% on the 1.70:1 top. The floorplan's review
expected that, since the texel SRAMs moved under more of the spine's M5
straps; we did not check the cause further.

The static IR drop of the placed grid was not measured at global route for
the attempts. The grid is the signed-off one, drawn over the wider spine,
and sign-off measured it on the last layout only (and on attempt 3, where
it also passed).
