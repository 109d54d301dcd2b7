SRAM clocks and the strict and bound readings
==============================================

Release 1.2 met every judged reading, but hold into the texel SRAMs missed
under the two readings of crosstalk that are only reported. Each SRAM's
clock pin hung on its own BUFx12f, driven from the net above the leaf
buffer nearest the pin, so it got one stage more than the registers around
it. The clock report now lists each SRAM against the registers whose
outputs reach its inputs. On the layouts of release 1.2 (rebuilt byte for
byte at c8b25bb) it gave, in ps, with no derates:

======================  ======  ========  =======  ======  ========  =======
SRAM                    SS pin  earliest  SS late  FF pin  earliest  FF late
                                at SS                      at FF
======================  ======  ========  =======  ======  ========  =======
grid u_even             361.2   333.8     +27.4    219.0   199.2     +19.8
grid u_odd              359.0   333.8     +25.2    215.4   199.2     +16.3
texel window 0, bank 0  370.0   337.9     +32.1    222.3   206.8     +15.5
texel window 0, bank 1  370.8   338.0     +32.8    221.9   206.8     +15.1
texel window 0, bank 2  374.7   337.9     +36.8    223.4   206.8     +16.5
texel window 0, bank 3  370.1   337.7     +32.4    220.7   206.8     +13.9
texel window 1, bank 0  369.3   337.9     +31.4    219.8   206.8     +13.0
texel window 1, bank 1  370.8   338.0     +32.9    221.5   206.8     +14.6
texel window 1, bank 2  371.9   337.9     +34.0    222.5   206.8     +15.7
texel window 1, bank 3  383.5   337.7     +45.8    228.8   206.8     +22.0
======================  ======  ========  =======  ======  ========  =======

The flat reports of release 1.2 split the hold misses into their clock and
data parts. Launch and capture are the clock arrivals at the two ends of
the worst path of the class, and data runs from the launch clock pin,
clock-to-output included:

=======  ======  ===========  ======  ======  =====  =======  =========
reading  corner  class        slack   launch  data   capture  capture -
                                                              launch
=======  ======  ===========  ======  ======  =====  =======  =========
plain    FF      into SRAMs   +14.1   192.0   106.3  230.9    38.9
bound    FF      into SRAMs   -7.6    186.2   84.4   224.9    38.7
strict   FF      into SRAMs   -22.7   186.2   84.7   240.7    54.5
strict   SS      into SRAMs   -2.4    308.8   137.9  401.1    92.3
strict   FF      scan hops    -6.7    184.9   38.4   222.5    37.6
strict   SS      scan hops    -5.8    295.4   74.3   372.2    76.8
strict   FF      input ports  -1.4    190.6   53.7   234.2    43.6
=======  ======  ===========  ======  ======  =====  =======  =========

Every miss is in the clock part. The SRAM path of -22.7 ps starts at a
register of the texel FIFO, which hangs on tap 2 of the west trunk, and
ends at a texel SRAM on tap 4 of the east trunk: the two clocks part at the
root. The strict reading derates and doubles the coupling on the capture
clock's 200 ps below the root and takes it away on the launch clock's, so
the 15.8 ps between the two pins at midpoint became 54.5 ps. The input
port paths carry no common clock pessimism removal at all, because their
launch is the reference register of the port budgets.

Fixes
-----

The top's clock tree script now picks, for each SRAM, the tree net below
the taps and the size of its own buffer (BUFx6f, BUFx8, BUFx12f or
BUFx16f, placed beside the pin) whose arrival puts the pin nearest an aim
before the earliest launch register, 12 ps at SS and 20 ps at FF. It
measures on the placement's wires, gives each net one SRAM, and corrects
each SRAM's stage over four rounds. Once routed, the pins came out up to
12 ps earlier against their registers than these estimates.

The ECO then adds hold margins at the capture pins of the ends whose two
clocks part near the root, on top of the core clock's 2.5 ps: 20 ps at the
SRAMs, 16 ps at registers that input ports reach, and 10 ps at scan hops
between flops on different taps. The recovery after the ECO gives its worst
endpoint 1.5 ps of tolerance, 3 ps at the others, and takes four passes at
a least batch of 32 cells, because with the SRAMs clocked early the ECO
left 35% of the top's cells SLVT.

Runs
----

Each run rebuilt the top from its clock tree on (H from its floorplan, with
the lane), then flat and per-level timing and the clock report. Figures are
in ps. SRAM late is the range over the ten SRAMs at SS, then at FF.

===  ==================================  =================  ==========  =========  =====  ==============================
run  change                              SRAM late          strict FF   strict FF  SLVT   outcome
                                                            into SRAMs  worst
===  ==================================  =================  ==========  =========  =====  ==============================
A    net by measured arrival, aims 3     not measured       -15.9       -15.9      26.2%  several SRAMs on one net; the
     and 7 ps early, buffer beside the                                                    top alone missed windowed
     pin                                                                                  setup by 4.7 ps at
                                                                                          scan_out[38]
B    one SRAM a net, buffer beside the   not measured       -3.4        -8.2       25.6%  the long wire into the pin
     tree cell, aims 12 and 20 ps early                                                   made FF later against SS;
                                                                                          inputs -6.4
C    buffer beside the pin, four sizes,  -31.2 to +10.9,    -6.6        -12.3      17.7%  one SRAM found no free net in
     reach 50 um, 400 recovery timings   -21.0 to +3.4                                    reach; inputs -12.3
D    reach 80 um, the restitch change,   not measured       not run     not run    26.7%  the recovery gave back three
     800 recovery timings                                                                 batches in four
E    recovery tolerances 3 and 1.5 ps,   -27.5 to -0.6,     -3.7        -8.4       9.0%   every SRAM within the rule;
     least batch 32, four passes         -20.5 to -0.7                                    inputs -14.6 at SS
F    end margins: SRAMs 12 ps, inputs    not measured       -4.1        -7.7       9.9%   scan hops -7.7
     16 ps
G    SRAMs 20 ps, scan hops across taps  within the rule,   +2.5        -1.1       9.0%   1,323 hold buffers
     10 ps                               table not kept
H    the larger margin where a pin has   -27.9 to -1.1,     +3.2        -1.2       8.7%   the release candidate
     two kinds; every setting as         -20.4 to -1.0
     committed
===  ==================================  =================  ==========  =========  =====  ==============================

On D's ECO database the recovery alone was run with each change in turn.
With 1.5 ps of tolerance at every endpoint SLVT came to 14.6%, with a least
batch of 32 as well 11.6%, and with 3 ps (1.5 at the worst endpoint) and
three passes 10.0%. Keeping the cells that load a net on a path below the
margin took out only 56 candidates and changed nothing, so it was dropped:
the 0.7 ps moves came from crosstalk windows, not from input loads.

Results
-------

Run H against release 1.2, flat unless named:

======================================  ====================  ====================
figure                                  release 1.2           run H
======================================  ====================  ====================
SRAM clock against the earliest launch  +25.2 to +45.8        -27.9 to -1.1
register, SS
the same at FF                          +13.0 to +22.0        -20.4 to -1.0
bound reading, hold, SS / FF            +10.5 / -7.6          +12.3 / +2.2
strict reading, hold, SS / FF           -5.8 / -22.7          -1.8 / -1.2
strict into SRAMs, hold, SS / FF        -2.4 / -22.7          +38.8 / +3.2
strict into SRAMs, top alone, SS / FF   not measured          +38.8 / +3.2
strict scan hops, hold, SS / FF         -5.8 / -6.7           +8.1 / -1.2
strict input ports, hold, SS / FF       +6.0 / -1.4           +26.3 / +5.0
windowed, setup / hold, SS              +15.0 / +8.4          +14.8 / +7.2
windowed, setup / hold, FF              +184.8 / +1.1         +201.0 / +1.1
insertion at SS, skew                   330.8 to 383.5, 52.7  311.2 to 388.7, 77.5
top hold buffers                        990                   1,325
top SLVT share                          5.9%                  8.7%
top cell area (um2)                     6,656.5               6,511.1
======================================  ====================  ====================

The strict reading still misses by 1.8 ps at SS, on a path inside the top
(``u_blend.blend_pixel[10]`` to ``u_pixel_out.g_entry[3].entry[10]``), and
by 1.2 ps at FF, on a scan hop (``u_texel_store.full[1]`` to
``u_texel_store.write_window``). Both are better than release 1.2's -5.8
and -22.7 ps. Figures of classes that meet the strict reading fell in some
places: the inputs' setup at SS from +65.7 to +33.4 ps, because the hold
margin pads their paths, and the stall's setup at SS from +235.8 to
+214.7 ps.

Not done
--------

The placement's estimate put the SRAM pins 1.5 to 10.7 ps later against
their registers than routing left them (run H), so the aims are met only
within that. The SRAM clock buffers
are not trimmed again on the routed database. The run table above comes
from scratch builds of the flow between commits 763cd5b and e4fee96; only
run H matches a commit.

Release 1.5
-----------

Release 1.5 keeps each SRAM's own buffer beside its pin, but a net of the
tree may take it only if the buffer pushes the net's other sinks later by
6 ps at most, measured with the buffer on and off, and only as far as the
latest register below the net stays within 12 ps of the top's median
register at SS. At release 1.4 the buffers had pushed their nets 2.3 to
14.8 ps, and one BUFx4 in tap 4's tree went from 14 to 45 ps of slew. The
aims are now 8 ps (SS) and 10 ps (FF) before the earliest launch
register, and a stage on the routed wires trims each SRAM that falls
outside 2 to 13 ps before at SS by its buffer's size, or by the tree net
that it hangs on. ``runs/clock_tree.rst`` gives the rule, the trim's
rounds and the figures.
