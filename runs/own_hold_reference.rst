Hold reports against sign-off on the release database
======================================================

Bise-ERU is timed in two modes. In ``func`` each domain runs on its own clock,
and in ``shift`` every clock mux passes ``scan_clk`` and ``scan_en`` is held
at 1, which opens all 43 ICG clock gates and selects SI at every scan flop.
The port budgets of both SDC files count from the register nearest each
clock's mean arrival. Our own hold report (``scripts/report_hold.tcl``) read
-130.9 ps in shift mode at SS on the release database of commit 3e5cb4e, where
sign-off read -2.5 ps. The report now takes its reference the way sign-off
does, and the two agree at every mode and corner.

How sign-off takes the reference
--------------------------------

We read it from sign-off's own scripts and logs in the release run
(``timing/MODE/CORNER/sta.tcl``, ``sta.log.cmd``, ``sta.tsv``) and from
``signoff help timing`` and ``signoff help closing``.

* Each mode and corner is one openroad session (``-threads 1``) with that
  corner's Liberty alone, so ``at_mean_arrival`` measures one corner and the
  reference is chosen again for each corner and each mode.
* The session reads the Liberty, the routed database and the corner's SPEF,
  sources ``/opt/signoff/sdc.tcl``, sets ``clock_tree_built`` and then reads
  the SDC from the project's root.
* ``at_mean_arrival CLOCK`` averages the latency (midway between early and
  late) over every register clock pin that the clock reaches, with the macros
  left out, and returns ``-clock CLOCK -reference_pin PIN`` for the register
  whose rising arrival is nearest that mean. Each ``set_input_delay`` and
  ``set_output_delay`` then counts from the clock's arrival at that pin.
* After the SDC it propagates every clock, sets on-chip variation, enables
  recovery, removal and clock-gating checks, and reads the SPEF once more.
* Its sequential Liberty is a copy of the kit's in which the falling
  CLK to GCLK arc of the ten ICG cells has lost its ``when`` condition
  (``(ENA) + (!ENA * SE)``). The kit's files are read unchanged otherwise.

Cause of the difference
-----------------------

With the kit's Liberty, OpenSTA passes no rising edge through an ICG whose
ENA or SE is held at 1. In shift mode ``scan_en`` holds SE at 1 on all 43
gates, so our session saw ``scan_clk`` at only the 4,992 ungated registers,
with a mean of 533.6 ps at SS, and chose ``u_csr_axi.write_address[1]_reg/CLK``
as the reference. Sign-off saw all 10,982 registers, with a mean of 575.0 ps,
and chose ``u_tx_framer.frame_data[153]_reg/CLK``. The early clock arrival at
the reference, from which each ``scan_in`` input is launched, was 430.05 ps in
our report and 558.47 ps in sign-off's. That 128.4 ps is exactly the gap on
the worst path:

.. code-block:: text

    scan_in[5] to u_tx_fifo.u_read_pointer_sync.first_stage[1]_reg/SI, SS
                  reference   input delay   arrival at SI   required   slack
      ours before    430.05        100.00          602.14     733.02  -130.88
      ours now       558.47        100.00          730.56     733.02    -2.46
      sign-off                                                          -2.458

The same cause also left the registers behind the gates without a clock in
our shift reports. At SS the old report checked hold at 10,014 register
inputs and 897 output ports, and sign-off at 23,353 and 1,418. In func mode
SE is held at 0, and the func figures were the same before and after the
change.

The report now writes the same Liberty copies (under
``$(METRICS_REPORT_DIR)/liberty``, passed as ``LIBERTY_DIR``) and reads them
in place of the kit's sequential files. The copies equal sign-off's line for
line, apart from one header line and the blank line left where the condition
was. The report also reads the SPEF again after the SDC, enables the same
checks, prints the reference register of each clock, and counts register
inputs (hold) and output ports (output hold) apart, as sign-off does.

Results
-------

Release database ``flow/final.odb`` of 3e5cb4e with sign-off's
``parasitics/SS.spef``, ``TT.spef`` and ``FF.spef``, one session per mode and
corner at 3 threads, run as::

    make report-hold METRICS_DB=<release build>/flow/final.odb \
      METRICS_SPEF=<release build>/signoff/bise_eru/parasitics/%.spef \
      METRICS_THREADS=3

Sign-off's figures are the items ``hold/MODE/CORNER`` and
``output_hold/MODE/CORNER`` of the release run's ``report.json``, and its
endpoint counts are from ``sta.tsv``. Slack is in ps, and the endpoint column
gives violating and checked endpoints.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Check
     - Ours
     - Sign-off
     - Ours, endpoints
     - Sign-off, endpoints
     - Worst endpoint (both)
   * - func
     - SS
     - hold
     - 15.3
     - 15.273
     - 0 of 23,334
     - 0 of 23,334
     - ``u_tx_framer.frame_data[449]_reg/SI``
   * - func
     - SS
     - output hold
     - 170.2
     - 170.25
     - 0 of 1,402
     - 0 of 1,402
     - ``sch_rd_data[110]``
   * - func
     - TT
     - hold
     - -9.2
     - -9.209
     - 6 of 23,334
     - 6 of 23,334
     - ``u_tx_framer.frame_data[449]_reg/SI``
   * - func
     - TT
     - output hold
     - 133.8
     - 133.82
     - 0 of 1,402
     - 0 of 1,402
     - ``sch_rd_data[110]``
   * - func
     - FF
     - hold
     - -23.6
     - -23.585
     - 29 of 23,334
     - 29 of 23,334
     - ``u_tx_framer.frame_data[449]_reg/SI``
   * - func
     - FF
     - output hold
     - 111.7
     - 111.73
     - 0 of 1,402
     - 0 of 1,402
     - ``sch_rd_data[110]``
   * - shift
     - SS
     - hold
     - -2.5
     - -2.458
     - 1 of 23,353
     - 1 of 23,353
     - ``u_tx_fifo.u_read_pointer_sync.first_stage[1]_reg/SI`` from ``scan_in[5]``
   * - shift
     - SS
     - output hold
     - -27.8
     - -27.835
     - 3 of 1,418
     - 3 of 1,418
     - ``scan_out[0]``
   * - shift
     - TT
     - hold
     - -9.2
     - -9.209
     - 6 of 23,353
     - 6 of 23,353
     - ``u_tx_framer.frame_data[449]_reg/SI``
   * - shift
     - TT
     - output hold
     - -20.1
     - -20.072
     - 3 of 1,418
     - 3 of 1,418
     - ``scan_out[0]``
   * - shift
     - FF
     - hold
     - -23.6
     - -23.585
     - 29 of 23,353
     - 29 of 23,353
     - ``u_tx_framer.frame_data[449]_reg/SI``
   * - shift
     - FF
     - output hold
     - -11.8
     - -11.841
     - 1 of 1,418
     - 1 of 1,418
     - ``scan_out[0]``

Every figure agrees to the 0.1 ps that our report prints, with the same
worst path and the same counts. The reference registers agree too:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Reference registers (both)
   * - func
     - SS
     - mc_clk ``u_tx_framer.header_q[4]_reg``, cfg_clk ``u_csr_axi.timeout_period[12]_reg``, noc_clk ``u_pass_through.stage_east[252]_reg``
   * - func
     - TT
     - mc_clk ``u_rx_checker.head_slot[28]_reg``, cfg_clk ``u_csr_axi.write_data[11]_reg``, noc_clk ``u_pass_through.stage_east[4]_reg``
   * - func
     - FF
     - mc_clk ``u_replay_engine.g_ring[1].g_place[1].word[58]_reg``, cfg_clk ``u_csr_axi.irq_enable[10]_reg``, noc_clk ``u_pass_through.stage_east[197]_reg``
   * - shift
     - SS
     - scan_clk ``u_tx_framer.frame_data[153]_reg``
   * - shift
     - TT
     - scan_clk ``u_tx_framer.frame_data[153]_reg``
   * - shift
     - FF
     - scan_clk ``u_tx_framer.stage_data[471]_reg``

In shift mode the worst register hold at TT and FF is the functional path
from ``u_tx_framer.g_queue[3].entry[17]_reg/QN`` to
``u_tx_framer.frame_data[449]_reg/SI``. It is a scan path inside mc_clk, and
the shared tree gives it the same slack in both modes. The first-line figure
of our report (worst over every check) is now -27.8, -20.1 and -23.6 ps at
SS, TT and FF in shift mode, where the earlier reports read -130.9, -87.6
and -69.9 ps. ``runs/hold/`` now holds the new reports, run on the same
release database.

What was not checked
--------------------

Setup, recovery and removal were not compared. The sessions ran at 3 threads
where sign-off runs one. Hold at the SRAM inputs rests on the macros'
typical-only model, so those figures are estimates. The routed ECO read the
kit's Liberty in the release run, so its shift step saw the ungated
registers alone and a reference about 128 ps early at SS, and may have
added more delay at ``scan_in`` than needed. It reads the same copies since
0656ae9 (``flow/ungated_liberty.tcl``), though with three corners loaded,
so its reference is taken once for the three.
