Repair stall in timing-driven global placement
==============================================

The first global placement of the full design (depth 16) stopped in the
resizer. Timing-driven placement runs ``repair_design`` at its first timing
iteration, and that call had not finished one progress step after more than
20 minutes::

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
   [INFO GPL-0101]    Iter: 249, overflow: 0.634, keep resizer changes at: 1, HPWL: 469023253
   Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
           0 |     +0.0% |       0 |       0 |             0 |     57095

We stopped the run. Stack samples showed the time in the delay calculator's
root seeding (``seedRootSlew``, ``reduceToPiElmore``), which is redone after
every repaired net. Two drivers with no timing input fed nets of over 10,000
pins: the ``scan_en`` port, which the scan swap connects to every SE pin, and
the single tie cell on every SI pin. Each repair step reduced both nets again,
for each of the three corners that the stage had loaded.

The fix has three parts. The scan swap ties SI in groups of 32 flops (336 tie
cells), and the placement stage regroups them by location in 12 um bins
(441 tie cells). The global placement stage buffers every port
(``buffer_ports``) and puts a buffer of its own on ``scan_en`` and
``scan_mode``, which ``buffer_ports`` skips under case analysis. Global
placement loads the SS corner only, since it times setup alone, while the
repair stage keeps SS, TT and FF.

.. list-table:: Global placement stage, depth 16
   :header-rows: 1

   * - Run
     - Corners
     - Stage time
     - Result
   * - Before
     - SS, TT, FF
     - over 20 min
     - stopped in the first repair_design
   * - After
     - SS
     - 5 min 51 s
     - repair_design added 4.7% and 1.1% of cell area in its two iterations

The first fix left a second fault in view. ``repair_design`` skips nets that
case analysis holds constant, so the 10,725-pin ``scan_en`` net kept no
buffer tree, and the placement reports showed 10,941 slew violations on SE
pins (118 ns at the far end). The placement stage now lifts the case on
``scan_en`` for ``repair_design`` alone and sets it again before timing
repair. That inserted 202 buffers, and no slew, capacitance or fanout
violation was left.

The SI tie nets are constant too and get no repair, which is why they are
regrouped by location. They are replaced when the chains are stitched.
