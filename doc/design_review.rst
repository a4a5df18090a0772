Design review
=============

The plan was reviewed from the requirements and the plan alone, by working
concrete cases through it. Each finding below failed on the plan as first
written. The table gives the case, its severity, the fix that went into the
specification, and the test or run that covers it. Test names are runs of the
top-level testbench (``+test=NAME``) unless another file is named.

.. list-table:: Findings
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - An 8-bit tag, a 46-bit address and a 10-bit sequence number need 66 bits of opcode, address and sequence in a 64-bit log word. Keeping the numbers in flops would cost 5,120 flops.
     - serious
     - The command word is opcode and attributes, tag, address and two reserved bits. The log word drops the tag, which is its address, and keeps the 10-bit sequence number.
     - The word layouts in the specification, and the replay-order check in ``sequence_window``
   * - 2
     - A read held outstanding while 699 later commands issue is ranked newer than a write numbered 699, modulo 1024, and is replayed after it.
     - serious
     - ``sch_cmd_ready`` is held low while the next issue would be 512 ahead of the oldest outstanding command.
     - ``sequence_window`` (one read held across more than 511 issues, then an error, with replay order asserted at the DIMM model), and the replay pipeline model with a 3-bit sequence number
   * - 3
     - With replay waiting for window entries, 16 entries and a round trip of 84 PHY cycles let 256 writes take 1,344 cycles, over the 1,300 budget.
     - serious
     - Replay runs at the full frame rate, and only live reads wait for the window. The specification derives the replay time as T plus 808 to 1,066 cycles.
     - ``replay_cycles`` from ``workload`` with all reads logged before all writes, and ``long_trip`` at T = 200
   * - 4
     - A reset of one side of a link FIFO leaves the other side's pointer behind, so stale data is sent and ``tx_start`` slips for good. ``rx_trained`` falling mid-frame shifts every later frame.
     - serious
     - A reset or flush of either side clears both sides through a synchronized handshake. Each FIFO entry carries a start-of-frame bit, and recovery empties both FIFOs.
     - ``fifo_resets`` (each of ``rst_mc_n``, ``rst_phy_tx_n`` and ``rst_phy_rx_n`` alone with the transmit FIFO full, and ``rx_trained`` falling in each beat of a frame), ``resets`` and ``reset_offsets``, and the link FIFO unit bench (resets at every offset of a pointer transfer). The receive FIFO cannot fill within the specification, since mc_clk drains it faster than phy_rx_clk fills it, so its resets are tested with traffic in flight.
   * - 5
     - 32 replayed writes fill the window and the frame with their completions fails. The DIMM never completes them again, so live reads never resume.
     - serious
     - Recovery clears the window, and writes enter again when they are replayed again.
     - ``replay_errors`` (an error during replay with the window full, and a second error during recovery), the window case of ``model_cases``, and the message model with two errors
   * - 6
     - A scan chain from a phy_tx_clk flop through a lock-up latch into an mc_clk flop's SI fails setup in ``func``, because the scan flop checks SI whatever ``scan_en`` is.
     - moderate
     - ``func.sdc`` bounds every lock-up latch path between asynchronous domains with a maximum delay and no hold check.
     - The first whole sign-off run (``runs/flow_signoff_first.rst``): the ``exceptions`` check found the two bounds into phy_tx_clk matching no path, since the cfg_clk latch goes on into mc_clk; ``func.sdc`` now bounds ``scan_lockup_15_0``, ``scan_lockup_13_0`` and ``scan_lockup_1_0`` into the domains that their chains enter, and times the cfg_clk to mc_clk latch. The release run's whole sign-off (``runs/flow_release.rst``, commit 3e5cb4e) judged that: every exception matched a path; the check failed only on its stale pending row, since removed.
   * - 7
     - Against the clock pin, ``rx_*`` data arrives 100 ps after the edge at SS, while a tree for about 260 registers inserts about 155 ps, so every input misses hold.
     - moderate
     - About 100 ps of delay cells on every ``rx_*`` input, inside the hold-buffer budget, and no lead on the receive FIFO's write clock.
     - Per-corner hold reports for ``rx_*`` and the hold-buffer share, on the second routing with sign-off's extracted parasitics (``runs/hold/``, ``runs/flow_second_route.rst``): the worst ``rx_*`` hold is +45.1, +38.4 and +31.2 ps at SS, TT and FF, and hold cells take 4.45% of cell area. On the release run (``runs/flow_release.rst``): +43.5, +36.1 and +28.7 ps, hold cells 4.13% of standard-cell area. Release 1.0 (``runs/flow_release_1_0.rst``, sign-off's extraction): +41.0, +33.9 and +26.6 ps, hold cells 4.47% of standard-cell area
   * - 8
     - Fifteen SRAM clock pins tapped 60 ps early, with 30 ps of spread among the flops, give 90 ps of skew.
     - moderate
     - Skew counts every sink including the SRAM clock pins, and the lead is 40 ps at SS.
     - The skew report over all sinks and the FF hold report at the SRAM inputs, on the second routing with extracted parasitics (``runs/flow_second_route.rst``): the SRAM clock pins lead the registers around them by -57.9 to +48.8 ps at SS (one receive FIFO write clock late), and FF hold at the SRAM inputs is +5.5 ps in func and +5.9 ps in shift. On the release run (``runs/flow_release.rst``): mc_clk skew over all 8,473 sinks 164.5 ps at SS (a miss against 80), SRAM leads -17.2 to +72.5 ps at SS, FF hold at the SRAM inputs +2.7 ps in func and +16.5 ps in shift. After the routed ECO's clock step on the routed tree of 1173701 (``runs/flow_clock_eco.rst``, sign-off's extraction): mc_clk skew 67.1 / 73.4 / 79.7 ps at SS / TT / FF over all 8,473 sinks, SRAM leads -18.8 to +38.0 ps at SS, FF hold at the SRAM inputs +3.2 ps in func and shift (the worst hold endpoint of the design). Release 1.0 (``runs/flow_release_1_0.rst``, sign-off's extraction): mc_clk skew 64.4 / 71.3 / 78.7 ps at SS / TT / FF over all 8,473 sinks, SRAM leads -18.8 to +38.2 ps at SS, FF hold at the SRAM inputs +4.7 ps in func and shift (the worst hold endpoint of the design).
   * - 9
     - The core was to be sized from a synthesis at depth 32 before the depth is chosen.
     - minor
     - The depth is set from the first synthesis, the core is sized from the synthesis at that depth, and the planned size is corrected if the count is still off.
     - The cell counts per depth in the run records

Second review
-------------

A second reading of the plan found two more cases.

.. list-table:: Findings
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 10
     - A line with an uncorrectable error returns an error status on every read. Each one starts recovery, the replayed read fails again, and the channel never leaves recovery. A command the DIMM never answers does the same through its timeout.
     - serious
     - Each tag has a retry bit. A second failure after a replay retires the tag with an error: ``sch_rd_error`` for a read, FAILED_WRITE and ``cfg_irq`` for a write.
     - ``persistent``, the retry-limit case of ``model_cases``, and the message model's liveness check
   * - 11
     - A read of line A is followed by a write of A. The read's response is lost, and the replayed read returns the written data, which the original order forbids.
     - serious
     - The scheduler must not issue a write to a line while a read of that line is outstanding. The DIMM model and the reference model follow this rule.
     - The message model, with a counterexample when the rule is dropped, the scheduler-rule case of ``model_cases``, and the reference model's read check in every run

Hand-off review
---------------

Reading release 1.0's hand-off as chip integration reads a hard block found
two faults that would stop it being taken as it was.

.. list-table:: Findings
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 12
     - The integration notes asked the chip to bring ``cfg_clk`` to its pin at most 5.1 ps before ``mc_clk``, the hold margin at FF from ``u_csr_axi.timeout_period[8]_reg`` to ``u_command_log.prescaler[8]_reg``. A top-level tree that feeds sixteen tiles from one divider cannot hold two pins that close, and the chip cannot repair hold inside the block.
     - serious
     - Release 1.1 allows the two pins 20 ps apart either way, stated as an inter-clock uncertainty on the pair (``eco/cfg_window.sdc``), and an ECO on release 1.0's database puts eight delay cells ahead of the prescaler inputs that then missed hold. Nothing of release 1.0 moves.
     - ``runs/flow_window_eco.rst``: the pair's paths before and after at SS, TT and FF (cfg_clk to mc_clk hold at FF -14.9 ps before, +8.4 ps after, with the window), and sign-off of ``signoff/bise_eru_1_1.toml`` with its frozen check (8 cells added, 16 nets rerouted, nothing moved); ``runs/flow_release_1_1.rst``
   * - 13
     - The SDC views were copies of the constraints, which source a file of the sign-off tool's installation and pick each port budget's reference register while they are read. Chip integration has neither the tool nor our flow, so it could not read them.
     - serious
     - The views are written per mode and corner as plain SDC, with each reference pin as sign-off resolves it at that corner and the cfg_clk window in the func views (``flow/sdc_view.tcl``).
     - ``make check-views`` in the release run of release 1.1 (``runs/flow_release_1_1.rst``, VIEWS PASS): each SDC view read alone on the kit's Liberty with the netlist and SPEF views, worst setup and hold per clock pair and port group equal to the block's at every corner; ``make check-views-counterexample`` fails on a view without the ``tx_*`` output budgets (integration notes, Hand-off views)


Release 1.2 review
------------------

The plan for release 1.2, the link error injection built as a functional ECO
on release 1.1, was reviewed in the same way before its RTL was written.

.. list-table:: Findings
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 14
     - The TX armed flag is placed beside the framer, whose nearest mc_clk leaf is behind a clock gate enabled only while the CRC stage is busy. Software writes INJECT_TX with the link idle, the gate stays off for both mc_clk cycles of the command, the flag never sets and no NAK follows.
     - serious
     - Every new flop goes on a leaf of the clock that the patched RTL gives it: the armed, taken, queued and sent flags on ungated mc_clk leaves, ``crc_inject`` on the CRC stage's gated leaf. ``eco/inject.tcl`` traces each leaf it uses to the clock's root and stops if the clock gates passed differ from the RTL's.
     - Sign-off ``equiv`` (clocks compared) and ``rtl`` on the ECO's netlist; the idle-link INJECT_TX case of ``errors``; the ECO log's list of each leaf and its gates (``runs/flow_inject_eco.rst``)
   * - 15
     - The CRC path into the transmit FIFO's SRAM write data had 4.7 ps of hold at FF with the SRAM's 40 ps clock lead. An armed flag beside the XOR on a leaf without that lead launches through one XOR into the SRAM pin and misses hold by about 35 ps at FF.
     - serious
     - The flag that inverts the CRC bit (``crc_inject``) is clocked from the CRC registers' own gated leaf. The ECO reads the new and changed endpoints at SS, TT and FF with the cfg_clk window before routing, and puts delay cells ahead of any under 5 ps, counted in the 10% budget.
     - The ECO's endpoint reports before and after (``runs/inject_eco/``), sign-off ``slack`` in both modes at every corner, ``runs/hold`` and the hold-buffer share of release 1.2
   * - 16
     - With CONTROL = 0x6, a READ frame takes the TX injection, and the RX injection fails the next RESP frame a few cycles later. Recovery empties the transmit FIFO before the READ frame is sent, replay resends its command with a good CRC, and no NAK ever comes. ``rst_phy_tx_n`` alone does the same.
     - moderate
     - The TX injection stays pending (taken, then queued) until its frame has been read out of the transmit FIFO, and is armed again if the FIFO clears first. Recovery drains the FIFO before its flush, so the frame goes out and its NAK arrives in QUIESCE.
     - CONTROL = 0x6 idle and in traffic in ``errors``; ``rst_phy_tx_n`` with the injected frame in a full transmit FIFO in ``fifo_resets`` (one bad-CRC frame at the DIMM and one NAK for it)
   * - 17
     - INJECT_TX written in two consecutive cfg_clk cycles holds a command level for four mc_clk cycles. An edge detector arms once, a frame takes the flag, and the second write makes no new edge, so one NAK comes instead of two.
     - moderate
     - ``csr_axi`` inverts a toggle on each INJECT write and the mc_clk side arms on every change. A second TX injection also waits, in ``inject_sent``, until the recovery of the first has stopped the link, because the DIMM ignores every frame after a bad one until the SYNC.
     - Two writes in traffic and a sweep of 11 gaps between two writes in ``errors`` (two NAKs), and the testbench's count of injected frames against INJECT_TX writes in every run
   * - 18
     - With ``rst_mc_n`` asserted alone, ``csr_axi`` accepts an INJECT_TX write with OKAY while the mc_clk flops are held in reset, so the injection never happens, and whether a write near the reset's release is kept depends on its phase.
     - moderate
     - The AXI write channel is not ready from the first cfg_clk edge that sees the mc_clk domain's synchronized reset until one cfg_clk cycle after it clears, so a write offered then waits and is carried out. The specification states each reset's effect on armed injections and on a write in flight.
     - INJECT_TX offered in each cfg_clk cycle from 5 before to 3 after the release of ``rst_mc_n`` in ``reset_offsets``; ``resets`` (armed flags and a write just before ``rst_mc_n`` and ``rst_cfg_n``, an access in the first cycle after each) and the testbench's check that the write readies stay low while the mc_clk logic is in reset, which also runs through every run's power-on, where ``rst_cfg_n`` is released at least eight mc_clk cycles before ``rst_mc_n``

Release 2.0 review
------------------

The plan for release 2.0, a base for tape-out with spare cells, clock nets
on a spacing rule and a tree balanced at every corner, was reviewed from
the requirements, the whole plan and release 1.2's flow and records.

.. list-table:: Findings
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 19
     - Spare SDFHx1 flops with clock, scan enable, scan input and data tied low: the CI constraint check lists each as an unclocked register, scan stitching stops on a flop with no clock, the chain check finds it in no chain and the scan-enable check fails on an SE pin driven by a tie.
     - serious
     - Scripts that walk flops or scan pins leave out ``spare_*`` by name, each with its reason. Spare flops take their SE from the ``scan_en`` tree. Sign-off's ``constrained``, ``clocks``, ``structure``, ``equiv``, ``rtl`` and ``gatesim`` are tried on the first placed database with the spares.
     - ``make flow-checks`` in CI with the spares placed; the scan-enable check counting the spare SE pins; ``--early`` and ``--only`` on the first placed database (``runs/flow_spares.rst``)
   * - 20
     - The changed-net router holds every net that it does not route as an obstruction at minimum spacing, so a hold buffer of a routed ECO step, or of a later metal change, takes the track beside the scan_clk branch into the mc_clk root mux, as ``net16960`` did in release 1.2 (6.7 fF, 14.3 ps on every mc_clk register in shift mode).
     - serious
     - Double spacing on M4 to M7 for every clock net above the leaves and the scan_clk branches. The router widens held rule-net shapes by the extra spacing and its check fails on a new wire inside it. The coupling report runs after every routed ECO step.
     - ``make check-clock-rule-counterexample`` (the check failing on a wire beside ``net12743``), the coupling report of each routed ECO step (``runs/flow_clock_rule.rst``, ``runs/coupling/``)
   * - 21
     - Release 1.2's stages add up to about 412 minutes before the shift and setup steps, and a three-corner clock step at the SS step's 78 rounds costs 80 to 140 minutes more, so the release run fits neither six hours nor one session.
     - serious
     - One three-corner round is timed on release 1.2's routed database and the rounds are capped at 40. The release run is split at the final database over two sessions, and the record run has a session of its own.
     - The timed rounds (``runs/flow_clock_rounds.rst``), the release run's stage times
   * - 22
     - The data-log SRAM pairs face each other across 10 um channels closed by macros, and with clusters kept out of the rows in front of SRAM pins the middle of a channel is about 44 um from the nearest cluster, where eight of release 1.2's ten worst hold paths at FF end.
     - moderate
     - Hold clusters of eight delay cells in three sizes at a sixth, half and five sixths of each SRAM channel's height and beside the cfg_clk to mc_clk capture registers, and general clusters on a 15.12 um grid elsewhere.
     - ``make report-spares``: every data-log input within 14.7 um of a hold cluster, every site within 14.4 um of a general cluster (``runs/flow_spares.rst``)
   * - 23
     - HEAD builds only release 2.0 and its release run starts from an empty ``build/``, so release 1.2's LEF would need a second full run at its own commit and the comparison of ports, pins and outline would be skipped.
     - moderate
     - Release 1.2's pin and outline table is written once from its LEF view into ``tests/cases/release_1_2_pins.tsv`` by ``scripts/lef_pins.py``, and the views' check compares release 2.0's LEF with it.
     - ``make check-views`` in the release run, and ``make check-views-pins-counterexample`` (one pin moved by one track fails)
