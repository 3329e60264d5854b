Clock tree trials
=================

The first tree on the placed layout of commit 1188dfc, built with the committed settings
(leaf clusters of 8 and a buffer distance of 100 um), had 1,705 buffers on clk, a depth of
20 to 28 cells and a reported skew of 813 ps. We built it again in a scratch session from
the same placement, five ways, and read the clock arrival of every sink class at the slow
corner with placement wire estimates.

The depth came from the buffer distance. The clock enters at the south centre and the far
corners of the 2.47 x 1.07 mm die are about 2.4 mm away, so repeaters every 100 um gave
trunks of over 20 cells before the first branch. Without a distance the builder spaces the
trunk itself, and the tree had 907 buffers and a depth of 5 to 11.

The reported skew was not skew between registers. The 4,829 register leaves arrived within
0.11 ns of each other in every trial. The figure counts the 196 clock gates (192 curve-entry
gates of 8 flops each, and four gates of 72 to 434 flops) and the 23 memory clock pins as
sinks. The gates must see the clock early by their own delay and their subtree. The memory
pins were early by 0.4 to 0.8 ns, because the builder spends skew on paths where it pays when
no skew bound is given. The gated branches and the scan enable (a buffer tree of its own,
not a clock) were not the cause.

======================  =======  ======  ===========  ======  ===========  ==============
Trial                   Buffers  Depth   Registers    Spread  Memories     Memory inputs
                                         (ns, mean)   (ns)    ahead (ns)   under 0.1 ns
                                                                           hold
======================  =======  ======  ===========  ======  ===========  ==============
distance 100 um         1,705    20-28   2.42         0.10    0.41-0.81    not read
no distance             907      5-11    1.81         0.10    0.42-0.76    72, 4.1 ns
no distance, skew       858      7-9     1.42         0.11    0.02-0.07    233, 80.3 ns
bound 0.15 ns
skew bound 0.15 ns,     1,227    8-14    1.61         0.08    0.48-0.53    147, 16.5 ns
memories set 0.5 ns
early
======================  =======  ======  ===========  ======  ===========  ==============

The last column counts memory input pins whose hold slack is under the 0.1 ns repair margin,
and the sum of their shortfall. With a balanced tree the memory read path still had 0.81 ns
of setup slack, more than the worst register path (0.52 ns), so the plan's early memory clock
is not needed for setup. It is needed for hold: the memory inputs want 0.34 ns of hold at
the fast corner, and a balanced tree left 80 ns of shortfall for hold repair to fill. Setting
the memory pins exactly 0.5 ns early gave the lead the plan asks for, but it raised every
register leaf to make room and cost 320 more buffers, and it still left four times the hold
shortfall of the builder's own choice.

We took the tree without a buffer distance and without a skew bound. In route 3 of
`revision A to GDS <route-a.rst>`_ it has 796 buffers on clk and a depth of 5 to 10, the
register leaves arrive between 1.38 and 1.57 ns at the slow corner (extracted), and the
memory clock pins between 0.76 and 1.04 ns, which is 0.44 to 0.73 ns ahead of the register
mean. The lead is the builder's choice, not a set value, so it can move when the placement
changes.
