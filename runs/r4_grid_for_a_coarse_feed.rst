R4: power grid for a 43.2 um feed pitch
=======================================

With a supply point on each rail every 43.2 um, the grid of R3 read 3.62% on VDD, over the specification's 3% a rail. The trials ran the whole flow on the RTL with the stream input registers, each followed by sign-off's drop check (TT, 0.7 V, the workload's activity, about 74.9 mW, SRAMs at the specification's powers).

Cause
-----

- North band: the band under the north macro row read 17 to 25 mV, against 5 to 8 mV at the south edge. The SRAMs draw 55 of the 75 mW, and their current runs about 30 um north from the feed rows at y 34.4 um and 77.6 um. A net's vertical layers added up to about 2.1 ohm a square.
- Channel tops: the SRAM clock buffers sit at the top of each macro channel, above VDD's last row. In T1 they drew 0.63 mA up one 0.12 um M5 strap and through one V5 via of two bars: 6.0 mV in the strap and 3.6 mV in the via.
- Feed offset: the VDD feed point lies 2.3 um from the nearest VDD M8 row, so its 14.5 mA north runs along one M9 stripe first, about 4 mV.

Fix
---

M9 stripes (1.6 um) and M7 straps (0.288 um) go from every 10.8 um to every 5.4 um a net. Each net's columns (M5, M7, M9) lie on one line and its rows (M6, M8) on another, the two nets 2.7 um apart, so that M5 to M9 meet in one stack at every crossing of a net. M5 straps widen from 0.12 to 0.216 um, so each M6 crossing takes four V5 bars, and V6 takes four bars at a 78 nm cut pitch. A net's vertical resistance falls to about 1.0 ohm a square, and the channel's extra drop from about 8 to about 4.5 mV.

Figures
-------

=====  ============================================  ==================  ==================  ========================  ============  ==========
Trial  Grid                                          43.2 um VDD / VSS   21.6 um VDD / VSS   Worst spot                Overflow/DRV  Setup, SS
=====  ============================================  ==================  ==================  ========================  ============  ==========
S2     R3's grid, RTL of S2                          3.5 / .             1.80 / 1.27         u_vec0/u_vec1 channel     0 / 0         +16.9 ps
T0     R3's grid, stream registers, 409 rows         3.62 / 2.61         not run             clock buffer of u_vec0    0 / 0         +24.4 ps (flow)
T1     M9 and M7 at 5.4 um, stacked, four V6 bars    3.21 / 2.13         not run             clock buffer of u_vec1    0 / 0         +26.4 ps (flow)
T2     T1 with 0.216 um M5                           2.55 / 1.79         1.48 / 0.93         clock buffer of u_vec1    0 / 0         +31.6 ps
=====  ============================================  ==================  ==================  ========================  ============  ==========

T2 went into the flow, and the sign-off feed moved to 43.2 um. Its DRC passed on the command's sample of 56 of 276 windows with no judged marker; V7.M8.AUX.2, which stock blocks also break, doubled with the doubled V7 stacks. Global route peaked at 119% in one area, with 3.9% of the die over 100% (S2: 4.3%); M7 carries 8.0% of the signal wire. LVS and the whole sign-off ran later, in S3. The T0 to T2 trials ran on a 409-row outline; the final layout has 407 rows, and its drop is in S3's record.
