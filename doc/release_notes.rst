Release notes
=============

Release 1.0
-----------

Release 1.0 is the first hand-off of Baradero-BRU to chip integration: the design of commit b9156fe, signed off by sign-off run S3, with the views and release checks of commit 6c962d3. ``make release`` from a clean checkout of 6c962d3 rebuilt it as run S6 and passed the release bars.

Contents
~~~~~~~~

- RTL: the block ``bru`` with ``LANES`` at 7, frozen at commit 7e9801c and changed once since, by the two-entry stream input registers that make ``mv_tready`` and ``px_tready`` register outputs.
- Layout: 224.10 x 112.05 um, 41,902 placed cells and nine SRAM macros, 54.30% utilisation, signals on M2 to M7, the power grid to M9.
- Views, built by ``make flow-views``: GDS with the SRAMs as the platform's black boxes, abstract LEF, the final netlist with scan, Liberty at SS and FF, SPEF at SS and FF, and the SDC of ``func`` and ``shift``.
- Documents: the specification, the interface description, the integration notes and the design review.

What was run
~~~~~~~~~~~~

====================================  ==========================================================================
Run                                   Result
====================================  ==========================================================================
Sign-off S3, ``--record``             SIGNOFF PASS, 29 checks, both modes at SS, TT and FF
Release run S4, ``--release``         SIGNOFF PASS, 30 checks, the record within 2% of S3's figures
``make release``, clean checkout, S6  sign-off run: SIGNOFF PASS, 30 checks, S3's figures to the last digit; release run: SIGNOFF PASS, 31 checks, the faults check taking each check of the views to a bad copy
Own measurements on S3's files        7 of 7 pass: utilisation, clocks, stage balance, Vt mix, fanout, latency, input-to-output paths
Scan shift test on S3's netlist       16 chains, from zeros, ones, random and unknown
Lanes regression                      44 of 44 runs bit-exact at LANES 4 to 7
Four-state reset check                no control output unknown after reset
Checks of the views, S6               Liberty at SS and FF, LEF, netlist, SDC and GDS pass; every port group within 0.6 ps of flat timing
====================================  ==========================================================================

Known limits
~~~~~~~~~~~~

- SRAMs: the platform gives them a typical view only and no layout. Timing and power through an SRAM are estimates, and the GDS holds each SRAM as an empty cell of the platform's name at its place.
- IR drop: the block's own static drop is 2.55% on VDD and 1.79% on VSS with feed points at 43.2 um, 1.6 um square, on its M9 stripes. The chip's drop up to these points must stay within the rest of the 3%.
- Hold: the least hold slack is +5.5 ps at FF, from ``px_tdata`` into the pixel input register, with the specification's minimum input delay of 0 ps. Without a driving cell on the inputs it is +2.5 ps.
- DRC: the deck ran on the sign-off command's sample of the die's windows.
- Register copies: the flow's stage that copies the current-row and reference-row registers is off, since the equivalence proof does not close with copies.
- Liberty models: they are timed as sign-off times the block, so a gate whose inputs carry one signal and switch together is not slowed for it. The largest such delay seen is 5.2 ps, on ``mv_tvalid``'s path at SS, which has 69.7 ps of slack.
- Scan: the shift test runs without delays; shift timing is left to sign-off, which passes.
