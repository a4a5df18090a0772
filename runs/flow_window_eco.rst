cfg_clk window ECO on release 1.0
==================================

Release 1.0 asked the chip to bring ``cfg_clk`` to its pin at most 5.1 ps
before ``mc_clk`` and at most 28.7 ps after it. A top-level tree that feeds
sixteen tiles cannot hold two pins that close, and the chip cannot repair
hold inside the block. Release 1.1 allows the two pins 20 ps apart either
way. This run states that window in the constraints, reads the paths
between the two clocks with it, and repairs the ones that miss by an ECO on
release 1.0's final database (``build/flow/final.odb``), which stays as
make builds it.

The window
----------

``eco/cfg_window.sdc`` is read after ``constraints/func.sdc`` wherever
release 1.1 is timed (sign-off, our reports, the func SDC views). It sets an
inter-clock uncertainty on the pair, each clock's own uncertainty plus 20 ps:

.. list-table::
   :header-rows: 1

   * - Paths
     - Setup (ps)
     - Hold (ps)
   * - cfg_clk to mc_clk
     - 57.5 (mc_clk's 37.5 + 20)
     - 28 (8 + 20)
   * - mc_clk to cfg_clk
     - 95 (cfg_clk's 75 + 20)
     - 28 (8 + 20)

A cfg_clk edge that comes late shortens cfg_clk to mc_clk setup and mc_clk
to cfg_clk hold, and one that comes early shortens the other two, so the
four values cover the whole window. An inter-clock uncertainty replaces the
clocks' own on the pair's paths alone. A source latency range on
``cfg_clk`` was not used, because it would also move cfg_clk's launch and
capture edges against each other on paths inside cfg_clk, depending on how
the analysis treats a range on a single clock.

Paths before the repair
-----------------------

``make eco-pair`` (``eco/report_pair.tcl``) on release 1.0's final database
with release 1.0's sign-off parasitics and the window, one corner a
session. Reports in ``runs/window_eco/before_*.txt``.

.. list-table:: Worst slack with the window, release 1.0 (ps)
   :header-rows: 1

   * - Paths, check
     - SS
     - TT
     - FF
   * - cfg_clk to mc_clk, setup
     - 8.7
     - 355.1
     - 531.3
   * - cfg_clk to mc_clk, hold
     - 128.4
     - 42.6
     - **-14.9**
   * - mc_clk to cfg_clk, setup
     - 367.7
     - 590.7
     - 711.1
   * - mc_clk to cfg_clk, hold
     - 30.0
     - 28.0
     - 29.3

Only cfg_clk to mc_clk hold at FF misses. Seven endpoints miss and one more
is under 5 ps, all in the command log's timeout prescaler: the reload value
``u_csr_axi.timeout_period[i]`` (cfg_clk) into ``u_command_log.prescaler[i]``
(mc_clk), and the scan input of ``prescaler[11]`` from the lock-up latch
``scan_lockup_1_1``, whose chain leaves cfg_clk there. The worst path
(``runs/window_eco/before_FF_cfg_clk_hold.path``)::

  u_csr_axi.timeout_period[8]_reg/CLK (SDFHx1_ASAP7_75t_R)   208.0
  u_csr_axi.timeout_period[8]_reg/QN                          251.9
  hold13497/Y (HB4xp67_ASAP7_75t_R)                           295.2
  u_command_log.prescaler[8]_reg/D                            337.8   data arrival
  clkbuf_leaf_0_mc_clock_regs/Y (BUFx10_ASAP7_75t_SL)         315.9
  u_command_log.prescaler[8]_reg/CLK                          317.2
  inter-clock uncertainty                                      28.0
  library hold time                                             7.5   required 352.7
                                                                      slack -14.9

The prescaler's flops sit on a late mc_clk leaf (317 ps at FF) and the CSR
flops on an early cfg_clk branch (208 ps), so the pair starts 109 ps apart
at FF.

Setup of the pair is limited elsewhere. At SS, the 31 cfg_clk to mc_clk
endpoints within 40 ps of setup all start at ``u_csr_axi.retrain_pulse_reg``
and end in ``u_rx_checker.sch_rd_tag`` and ``u_command_log.tag_age`` (8.7 ps
at worst, ``before_SS_cfg_clk_setup.path``). The hold-limited prescaler
endpoints have 541 to 762 ps of setup at SS (``before_SS.txt``, listed with
every hold endpoint within 200 ps there), so a delay on them is on no
setup-critical path of the pair.

The repair
----------

``eco/cfg_window.tcl`` (``make eco``) reads release 1.0's final database,
extracts it in a session of its own (``flow/extract.tcl``), times it at SS,
TT and FF with the window, and puts one delay cell ahead of each pin of the
pair whose hold slack is under 5 ps at any corner, on that pin's branch
alone, with the cell sized to the need. It checks first that the pin keeps
40 ps of setup. Every cell of release 1.0 is locked while the new cells are
legalized into the free sites beside their flops, the filler is placed
again, and only the new cells' nets lose their wires. The incremental
global router gives them guides, and the changed-net router of the routed
ECO (``flow/eco_route.tcl``) routes them alone, every other wire held.
``flow/final.tcl`` and ``flow/gds.sh`` then write the final database, views
and GDS into ``build/eco/``.

.. list-table:: Cells added (``runs/window_eco/changes.txt``)
   :header-rows: 1

   * - Endpoint
     - Hold at FF before (ps)
     - Setup at SS (ps)
     - Cell
   * - ``prescaler[8]_reg/D``
     - -14.9
     - 610.9
     - ``window_hold_0``, HB3xp67
   * - ``prescaler[4]_reg/D``
     - -14.3
     - 703.7
     - ``window_hold_1``, HB3xp67
   * - ``prescaler[11]_reg/SI``
     - -13.7
     - 762.1
     - ``window_hold_2``, HB3xp67
   * - ``prescaler[1]_reg/D``
     - -12.6
     - 594.2
     - ``window_hold_3``, HB2xp67
   * - ``prescaler[12]_reg/D``
     - -12.3
     - 600.8
     - ``window_hold_4``, HB2xp67
   * - ``prescaler[14]_reg/D``
     - -11.9
     - 541.3
     - ``window_hold_5``, HB2xp67
   * - ``prescaler[11]_reg/D``
     - -10.3
     - 600.2
     - ``window_hold_6``, HB2xp67
   * - ``prescaler[7]_reg/D``
     - 1.4
     - 616.8
     - ``window_hold_7``, HB1xp67

The ECO's own session, with three corners and its own extraction, read the
same slacks as the single-corner reports on sign-off's parasitics, to the
tenth of a picosecond. One round was enough: with the cells in, no pin of
the pair was under 5 ps. Legalizing moved the new cells 0.5 um at most.
The changed-net router routed the 16 nets in its first attempt, and its
checks passed. The final database has 65,204 cells (8 more) and 9,447.0 um2
of cells (0.6 um2 more).

Margins after
-------------

``make eco-pair`` on the ECO's final database with sign-off's parasitics of
it (``runs/window_eco/after_*.txt``):

.. list-table:: Worst slack with the window, before and after (ps)
   :header-rows: 1

   * - Paths, check
     - SS
     - TT
     - FF
   * - cfg_clk to mc_clk, setup
     - 8.7 / 8.7
     - 355.1 / 355.1
     - 531.3 / 531.3
   * - cfg_clk to mc_clk, hold
     - 128.4 / 155.6
     - 42.6 / 67.5
     - -14.9 / 8.4
   * - mc_clk to cfg_clk, setup
     - 367.7 / 367.6
     - 590.7 / 590.7
     - 711.1 / 711.1
   * - mc_clk to cfg_clk, hold
     - 30.0 / 30.0
     - 28.0 / 28.0
     - 29.3 / 29.3

The window is met in both directions for both checks at every corner. With
it, the thinnest margins are cfg_clk to mc_clk hold at FF (8.4 ps, now
``prescaler[15]``, which had no cell) and cfg_clk to mc_clk setup at SS
(8.7 ps), so the pins could in fact stand 28.4 ps apart one way and 28.7 ps
the other. The repaired endpoints read 9.2 to 17.7 ps.

Sign-off of the ECO
-------------------

``signoff run signoff/bise_eru_1_1.toml --only frozen,placement,routing,antenna,parasitics,slack,electrical,size,structure,equiv``
on the working build, ahead of the whole run:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - frozen
     - ports, logic, pins, pin order, outline, clock tree and placement: 0
       changes each; cells added 8, removed 0, resized 0, moved 0; nets
       rerouted 16
   * - slack
     - 36 of 36: setup +6.1 ps at SS, hold +17.2 / +11.2 / +4.7 ps at SS /
       TT / FF in both modes, the same endpoints as release 1.0
   * - routing, placement, electrical, equiv, structure, size, parasitics
     - pass

The first configuration listed ``FILLER_*`` under ``except``, for the
filler placed again around the new cells. The frozen check failed on it,
since its placement keep counts no change of filler, and the entry was
removed.

What was not run here
---------------------

The whole sign-off of release 1.1, its record and release runs, the views
and our own checks on the ECO's database are recorded in
``runs/flow_release_1_1.rst``.
