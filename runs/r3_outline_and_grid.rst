R3: outline for 54% at the final layout, grid without wide M7 pads
===================================================================

Sign-off run S1 left three faults on the layout of R2: utilisation 56.55% against the specification's 54%, 92 DRC markers of M7.W.2 and one of V0.M1.AUX.3.

Cause
-----

- Utilisation: the outline was sized for 54% from the synthesized area. Placement repair, the clock tree, hold buffers and routing repair then grew the cell area from 5,573.8 to 6,278.5 um2 (port buffers apart), 11.1%.
- M7.W.2: the M6-to-M9 via stacks landed M7 pads as wide as the 1.6 um mesh stripes; M7 allows at most 640 nm across.
- V0.M1.AUX.3: the router's M1 wires and patches widened a cell pin over its V0 cut.

Fix
---

- Outline: sized for the synthesized area plus the measured growth of 11.1% (405 rows, core 220.86 x 109.35 um, die 223.02 x 111.51 um); the floorplan stage reports the planned final figure.
- Grid: 0.288 um M7 straps under each M9 stripe, joined to M6 by bars of the strap's width; M8 stripes at a 5.4 um pitch a net, each over an M6 strap of its own net; the nets' M6 straps 2.7 um apart. M6 to M9 meet in one stack at every crossing of a net's M6 strap and M9 stripe.
- Routing: signal wires from M2; M1 carries only the pin-access vias.

Figures
-------

=============================  ==================  ==================
Figure                         R2, S1              R3
=============================  ==================  ==================
Utilisation                    56.55%              54.03%
M7.W.2 markers                 92                  0
V0.M1.AUX.3 markers            1                   0
IR drop VDD, TT                2.55%               1.80%
IR drop VSS, TT                2.81%               1.27%
Setup WNS clk, SS, sign-off    +20.9 ps            +16.9 ps
Hold WNS, FF, sign-off         +9.3 ps             +7.8 ps
Placed cells                   41,510              41,180
=============================  ==================  ==================

The R3 column comes from sign-off subsets on the layout (placement, grid, macros, electrical, slack, routing, clocks; power and ir; drc and lvs). The deck ran on three draws of 56 of the die's 276 windows, with no judged marker. Replacing the via stacks with M7 straps alone raised VDD's drop to 2.48%; the stacks at every same-net crossing brought it to 1.80%. The stock rule V7.M8.AUX.2, which stock blocks also break, rose from 1,283 to 14,870 markers with the wider M8 over more V7 cuts; it is not judged. A trial with feed points at 43.2 um read 3.5% on VDD. The worst drop lies in the channel between ``u_vec0`` and ``u_vec1``, where clock buffers draw about 0.5 mW in 55 um2.
