Static IR drop on the bump-fed grid
===================================

The sign-off's ir check feeds each rail at the points that
``scripts/bump_sources.py`` finds on the M9 straps under the SoC's bumps
(50 um pitch, VDD and VSS alternating, 16 um pads; three points along each
strap under a pad) and allows 3% of 0.7 V per rail. The first row comes
from the whole sign-off run on its layout (record "Full sign-off on the
routed layout"), the others from ``signoff run signoff/etsch_niu.toml
--only ir`` on theirs.

.. list-table::
   :header-rows: 1

   * - run
     - M8 and M9 straps
     - feed points
     - VDD
     - VSS
   * - ``final-416-freeze-8``
     - 1.6 um, 10 um pitch a net, M9 offset 2.5 um
     - VDD 60, VSS 30
     - 2.92%
     - 4.56% (31.9 mV), attribute register file ``g_macro[0]``
   * - ``final-416-freeze-9``
     - 1.6 um, 10 um pitch a net, M9 offset 1.5 um
     - VDD 60, VSS 60
     - 2.93% (20.5 mV), port A check buffer ``g_bank[0]``
     - 4.03% (28.2 mV), the same register file, at (120.7, 17.7)
   * - ``final-416-freeze-11``
     - 1.5 um, 5 um pitch a net
     - VDD 90, VSS 120
     - 2.01% (14.1 mV), attribute register file ``g_macro[2]``
     - 2.75% (19.2 mV), register file ``g_macro[0]``

Cause
-----

In run ``final-416-freeze-9`` the VSS map (the highest node voltage in
each 20 um square) read 6 to 10 mV next to VSS bumps, 13 to 17 mV midway
between them, and 23 to 28 mV in the south middle, around x = 120 um and
y = 0 to 40 um. There a VDD bump lies over the block at (125, 25), and the
nearest VSS bumps are 50 um away, at (75, 25), (175, 25) and (125, 75).
The register files and tracker macros of the south middle draw their VSS
current over that distance. The solver's branch currents there were
largest on M8 (about 2 mA on each horizontal strap towards x = 75 and
x = 175 um) and on M9, against under 1.7 mA on any via from M5 to M6
under the register file; M8 and M9 straps of 1.6 um at 0.401 ohm a square
give 0.25 ohm a micron; by that estimate the spreading on those two layers
made most of the drop.

Change
------

``flow/pdn.tcl`` now places M8 and M9 straps every 5 um for each net (1.5
um wide, 1.0 um apart): 3.0 um of metal a net in each 10 um against 1.6,
within the kit's 2 um maximum width and its 1 um spacing for wide metal.
Each pad then lies over three VDD or four VSS straps.

The layout of run ``final-416-freeze-11`` is that of run
``final-416-freeze-10`` with this grid (the RTL change of record
"Gate-level failure from random power-up states" came in between): VSS
fell from 4.03% to 2.75% and VDD from 2.93% to 2.01%, both within 3%.
