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

