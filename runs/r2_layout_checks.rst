R2: first routed layout through the sign-off layout checks
==========================================================

The first routed layout (R1) met setup after repair but failed two sign-off checks in a run of ``slack, electrical, clocks, placement, routing, macros, grid``:

::

    electrical slew/func/SS fail 5 pins over; worst rebuffer24/A 0.3213 ns (at most 0.32)
    electrical port_buffers fail 60 ports meet logic with no buffer or pad between: ahb_haddr[10], ...

A third fault, two M4 spacing markers between back-to-back macros 0.022 um apart, showed in the router's check.

Cause and fix
-------------

- Slew: repair works on estimated wires, and the extracted slew came out 1.3 ps over the limit. Repair now keeps 10% of each slew limit in hand.
- Port buffers: the flow placed no buffer on the ports, and a later repair rebuilt one port buffer into logic. Every port now gets a buffer, and repair keeps them.
- Macro spacing: back-to-back macros stand 0.108 um apart, two sites, over the M4 spacing of 0.024 um.

============================  ==========  ==========
Figure                        R1          R2
============================  ==========  ==========
Setup WNS, SS (ps)            -10.0       +14.6
Hold WNS, FF (ps)             +9.2        +9.5
Electrical                    fail        pass
Sign-off checks passing       5 of 7      7 of 7
Utilisation                   56.76%      56.55%
============================  ==========  ==========

In R2's sign-off subset: setup +20.9 ps at SS, hold +9.3 ps at FF, clock latency 177 ps, skew 34 ps, port skew 21 ps, clock slew 48 ps. Not run in R2: power, IR drop, DRC and LVS. Utilisation is 2.5 points over the 54% target, since the outline was sized before the tree and repair.
