The write channel's hold-off through power-on
=============================================

Rule. Interface specification, Link error injection: the AXI write channel
(``axi_awready``, ``axi_wready``) is low while the mc_clk logic is in reset,
and rises one cfg_clk cycle after the first cfg_clk edge that sees the mc_clk
logic out of reset.

A one-line fault in ``csr_axi`` broke that rule and passed every run of the
testbench: ``address_free`` cleared to 1 instead of 0 in the cfg_clk reset
(``rtl/csr_axi.sv``, the reset branch of the write channel's registers).
With it, ``axi_awready`` is high for the first cfg_clk cycle after the
synchronized cfg_clk reset clears, whatever the state of the mc_clk reset, and
is low again in the next, because the cfg_clk reset also sets the register
that remembers the mc_clk reset. ``axi_wready`` stays low, so a write offered
then is not carried out before the hold-off ends, but its address is taken
while the mc_clk logic is still in reset.

Why no test saw it
------------------

The testbench's check of the rule (``bise_eru_checks``, the write readies
against the mc_clk reset) ran only once every reset had acted, from the end
of power-on. Power-on is the one place in every run where ``rst_cfg_n`` is
released while ``rst_mc_n`` is still low: it releases ``rst_cfg_n`` with the
PHY and pass-through resets in a random order and ``rst_mc_n`` at least eight
mc_clk cycles after the last of them. In every later ``rst_cfg_n`` pulse of
the testbench the mc_clk logic is out of reset
before the cfg_clk logic leaves its own: they come alone, or, where all five
resets are pulsed together, with an ``rst_mc_n`` pulse of four mc_clk cycles
inside one of four cfg_clk cycles. The check's window ends at the fourth
mc_clk edge after the release of ``rst_mc_n``, before the cfg_clk logic leaves
its reset there, and the ``rst_mc_n`` pulses alone leave ``rst_cfg_n`` high.

The test
--------

The same check now also runs through power-on (``powering_on``, set by the
testbench's power-on task until the checks are enabled). The check needs
``rst_cfg_n`` high and at least four mc_clk edges of ``rst_mc_n``, so it
starts with the cfg_clk logic's release and covers every cfg_clk cycle from
there to the fourth mc_clk edge after the release of ``rst_mc_n``.

Runs
----

Each with ``make bench`` (Verilator, the 12 runs of ``design.json``), in
scratch copies of the tree that are not kept:

.. list-table::
   :header-rows: 1

   * - RTL
     - Testbench
     - Result
   * - with the fault
     - before the change
     - 12 of 12 runs BENCH PASS: the fault survives
   * - with the fault
     - with the change
     - 12 of 12 runs BENCH FAIL, each with one failed check, "AXI write
       channel ready while the mc_clk logic is in reset", during power-on
       (31 ns in ``resets``)
   * - as frozen at ``9a0db84``
     - with the change
     - 12 of 12 runs BENCH PASS

``make ci-function`` (sign-off's lock, design, bench, coverage and mutants
groups) on the tree with the change: lock, design, bench (20 of 20 items),
coverage (100% of lines, 99.7% of branches) and mutants (93.3%, 28 of 30,
and 100% in control; survivors 6 and 24, the ones that the README explains)
pass, the same figures as release 2.0's record run. The testbench is not an
input of the layout, so the record run's database and its other figures
stand.

Sign-off's ``gatesim`` group with the change, on the synthesized netlist of
the frozen RTL (``make synth``, the same ``synth.v`` as the record run's build
by its SHA-256): all 12 runs pass from three random starts and from all ones.
Its final-netlist item was not run, because no final database was on this
machine (it failed as "no file build/flow/final.odb"); the next run of the
whole sign-off runs it.
