r19: ECO placement and route trials on r15's final database
==========================================================
The late change was placed on the final database of the full run r15 and
routed in several ways, to find a route step that converges. None did. The
runs used the ECO scripts of the working tree between commits 5138dde and
15e50f8, with r15's final database, synthesis netlist and final netlist
linked into a folder of their own, on 3 to 6 threads beside the full run
r17.

ECO placement
-------------
``make build/qtx/eco/placed.odb`` with the frozen inputs held old (``make
-o``), 4 threads, 11 min 54 s, 5.9 GB.

===================================== =====================================
Figure                                Value
===================================== =====================================
Compare points rewired                2,564; 26 registers added
Cells copied by scripts/eco_cones.py  6,631 (815 nets taken by structure,
                                      1,119 by value)
New cells                             3,446, and 3,211 dead gates reused
Dead gates removed                    4,195
Cells added by repair                 2,258 (1,802 slew and fanout buffers
                                      of ``repair_design`` on 412 nets,
                                      44 by setup repair, 372 hold buffers)
Frozen cells changed                  571 (sized or moved by repair)
Setup at SS, placement estimate       -727.6 ps before repair, -71.2 ps
                                      after, 123 endpoints
Hold after repair                     +10.0 ps
Nets to route                         13,068
===================================== =====================================

The worst path after repair runs from ``select.packet_used[0]_reg`` through
22 cells, 6 of them new, to ``select.context_bank[1]`` write data bit 71
(-73.2 ps at SS on placement estimates). In the RTL that is the packet
close adder (packet bytes plus overhead, added to the connection's bytes
sent) into the context word that C3 writes. The frozen design has the same
adder, and the change puts the selection of its two new outcomes (hold and
limit) between the adder and the write. The path ends in four wire and
slew buffers on the way to the bank. Setup repair's table read -158.9 ps
from its 1,008th iteration to its last (the 1,816th), and its final line
-71.2 ps with 123 failing endpoints.

Route attempts
--------------
============================================ ===============================
Attempt                                      Result
============================================ ===============================
Incremental global route of the 13,068       134 s, no overflow, 5.0% of the
changed nets, every signal wire removed      capacity used: only the changed
before it starts; whole-block detailed       nets counted as demand. Detailed
route along the guides (6 threads)           route: 87,555 violations after
                                             its first pass, 83,251 at 20% of
                                             its second; stopped
Whole-block global route with the route      still removing overflow after 25
stage's layer adjustments, 4 threads         of 50 rounds (40 min); stopped.
                                             Pin access took 474 s
The same, two rounds, overflow allowed       4,833 overflowing edges,
                                             1,562,346 um (r15's route stage:
                                             1,451,678 um)
One site of padding each side of every new   4,323 overflowing edges after
cell in legalization                         two rounds; setup after repair
                                             -82.8 ps
Global placement of the new cells only,      setup after repair -664.6 ps,
frozen cells locked, density 0.6, 0.8 or     1,136 endpoints; the density
0.9                                          made no difference; not routed
============================================ ===============================

The r14 attempts (around the frozen wires, and the whole block along
guides that saw the frozen wires) are in the plan's ECO section.

Cause
-----
Of the 4,833 overflowing edges of the two-round probe, 2,505 lie in the
20 um square at (120, 140) um and 1,267 in the three squares next to it.
1,231 new cells sit in that square, which then holds 324 um2 of cells in
400 um2 (81%). The padding trial still put 1,087 new cells there. Every
new cell starts at the mean place of its placed neighbours, and many new
cones share the same neighbours (selector registers and context bank pins),
so they meet in one place. The dead gates that they replace were spread
over the selector: 470 of them in the square at (100, 120) um, 283 at
(160, 120) um, 236 at (40, 200) um.

Starting places at the dead gates
---------------------------------
A fourth placement trial started each new cell at the nearest dead gate
within 30 um of its mean place that no other new cell had taken (2,293 of
the 3,446 found one). The two-round probe then left 3,299 overflowing edges
(793 in the square at (120, 140) um, which still held 927 new cells, and
703 in the square at (100, 160) um), but setup after repair fell to
-167.5 ps on placement estimates, with 358 failing endpoints, and 733
frozen cells changed. It was not kept.

Next
----
No placement trial has brought the overflow near zero without a large
setup loss, so the crowding and the setup miss are one problem: the new
cones of the context write are many and their paths are long. The next
attempt changes the patch so that the sum of packet bytes and overhead is
formed a cycle earlier, which takes the new outcome selection off the
close adder's path, and with it reopens the review of the selector change;
then the placement is judged again by the two-round probe.
