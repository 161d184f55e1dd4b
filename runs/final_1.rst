Layout through GDS
==================

Two runs of the make targets ``cts``, ``route``, ``final`` and ``gds``
(``mk/layout.mk``) decided the stages as they stand. Both started from the
placed design of the flow at 245 tracker entries (78,224 synthesized cells),
in a copy whose floorplan script put the macros on the M4 tracks as the
routing record asks (rows snapped to 0.048 um, 0.48 um between the two port
A rows). Placement there gave 95,458 instances at 61.1% utilization and
-10 ps of setup slack at SS.

- final-1 added a tree of its own on every clock net that a plain gate
  drives. In the runs before, the ring clock mux (an OA222x2) drove its 152
  registers with 770 ps of slew, which broke the slew limit at 154 pins.
- final-2 added the test clock of the ring mux from the trunk and the hold
  repair in shift mode (see the shift-mode record).

From the placed database to the GDS took 3 min 24 s on 8 threads, and a
second ``make`` did nothing. The picture ``runs/layout.png`` is of final-2,
with the supply grid and the fillers hidden.

Results of final-2
------------------

Setup slack by capturing clock and the worst hold slack, in ps, with 5%
derates, one corner a session. The routed figures use the flow's extracted
SPEF.

+------------------+---------+---------+---------+---------+-------------+
| stage, corner    | clk_core| clk_a   | clk_b   | clk_ring| hold, worst |
+==================+=========+=========+=========+=========+=============+
| cts, SS          | +25.9   | +33.3   | +41.6   | +66.9   | +11.2       |
+------------------+---------+---------+---------+---------+-------------+
| cts, FF          | +199.7  | +191.8  | +188.5  | +236.4  | +4.9        |
+------------------+---------+---------+---------+---------+-------------+
| global route, SS | +17.9   | +59.7   | +57.6   | +103.1  | +17.9       |
+------------------+---------+---------+---------+---------+-------------+
| global route, FF | +198.2  | +189.7  | +187.1  | +239.5  | +6.0        |
+------------------+---------+---------+---------+---------+-------------+
| routed, SS       | +10.7   | +33.8   | +65.0   | +15.9   | +17.0       |
+------------------+---------+---------+---------+---------+-------------+
| routed, FF       | +224.0  | +202.3  | +199.7  | +218.8  | +4.8        |
+------------------+---------+---------+---------+---------+-------------+

TNS is 0 at every stage after repair. Routed hold by clock is +20.3, +37.1,
+17.0 and +26.0 ps at SS and +6.0, +8.9, +4.8 and +8.1 ps at FF. The worst
routed setup path at SS runs inside the free-entry finder
(``u_admission.u_finder.pointer`` to ``cand_index``). The clk_ring figure
at SS is the scan input of chain 15 into a ring register, held to one core
period. In shift mode setup has over 2.5 ns at both corners and hold fails
only at the clock gating check that the shift-mode record describes.

Clock trees after routing, from ``flow/report_clocks.tcl`` with the SPEF::

    clock trees at SS, ps from the clock pin, registers only
    clk_core      20994     290.0     337.7    47.8             380         60  pass
    clk_a          1432     306.2     330.4    24.2             450         60  pass
    clk_b           880     313.5     329.4    15.8             450         60  pass
    clk_ring        152     150.3     152.4     2.0               -         60  pass
    clock trees at FF, ps from the clock pin, registers only
    clk_core      20994     195.3     228.2    33.0             380         60  pass
    clk_a          1432     195.0     211.5    16.5             450         60  pass
    clk_b           880     200.6     211.0    10.4             450         60  pass

``flow/report_crossing_skew.tcl`` found 22,035 crossing pairs and none over
60 ps, the worst 30.4 ps at SS and 30.5 ps at FF.

+-------------------------------+-----------------------------------+
| global route overflow         | 155 gcell edges, tightest 112%    |
+-------------------------------+-----------------------------------+
| router violations             | 0                                 |
+-------------------------------+-----------------------------------+
| antenna violations            | 0 (the LEF has no antenna rules)  |
+-------------------------------+-----------------------------------+
| slew, load and fanout         | 0, both corners and modes         |
+-------------------------------+-----------------------------------+
| instances, cell area          | 106,924, 31,115 um2               |
+-------------------------------+-----------------------------------+
| utilization (own script)      | 62.8%                             |
+-------------------------------+-----------------------------------+
| SLVT share (own script)       | 4.7% of 98,489 cells              |
+-------------------------------+-----------------------------------+
| hold cells                    | 9,775 (6,523 end at scan inputs)  |
+-------------------------------+-----------------------------------+

The trunk runs from a BUFx24 at the clock pin on M6 and M7 (110 um on the
first net, 61 um of it on M7). The divider gates hang three buffers below
the root. The SRAM clock pins lead the register mean by 2 to 50 ps.

The GDS holds every cell as an instance, with about 1.1 million via
instances and the SRAM and register-file views as empty cells, since the
kit has no layout for them.

final-1 against final-2
-----------------------

+-------------------------------+-----------+-----------+
| routed                        | final-1   | final-2   |
+===============================+===========+===========+
| setup WNS SS, ps              | +24.7     | +10.7     |
+-------------------------------+-----------+-----------+
| hold SS / FF, ps              | 20.2/5.3  | 17.0/4.8  |
+-------------------------------+-----------+-----------+
| shift-mode hold misses SS / FF| 130 / 160 | 1 / 1     |
+-------------------------------+-----------+-----------+
| clk_core skew SS / FF, ps     | 48.5/34.1 | 47.8/33.0 |
+-------------------------------+-----------+-----------+
| overflow, gcell edges         | 188       | 155       |
+-------------------------------+-----------+-----------+
| instances                     | 106,876   | 106,924   |
+-------------------------------+-----------+-----------+

Not checked
-----------

- The sign-off command was not run, so neither were its extraction, the
  KLayout deck, LVS, IR drop or power.
- The flow's own floorplan still puts the macros off the M4 tracks. On its
  placement the same stages reached the global route (SS +22.7 ps, FF hold
  +6.5 ps, 97 overflowing edges) and the detailed route stopped with
  DRT-0073 on all 3,356 macro pins.
