Clock-net coupling of release 1.2
=================================

Release 1.2's changed-net router put a reset net beside the scan_clk branch
into the mc_clk root mux, and every mc_clk register clocked 14.3 ps later in
shift mode. Release 2.0 holds its clock nets above the leaves on a spacing
rule, so we measure the coupling of every clock net on release 1.2 first, as
the figure to compare against.

``scripts/report_coupling.tcl`` traces the clock networks in the database
from the six clock ports through the root muxes, buffers, delay cells and
clock gates to the register and macro clock pins, and reads each net's
coupling and total capacitance from the SPEF. A net that drives register or
macro clock pins only is a leaf net, and every other clock net is a trunk net.
The report was run on release 1.2's final database and sign-off's SS SPEF
from the release run of 95e7cad, with ``build/`` standing for that run's
build folder::

   DB=build/eco_1_2/final.odb SPEF=build/signoff/bise_eru_1_2/parasitics/SS.spef \
     CORNER=SS REPORT=release_1_2_SS.txt openroad -no_init -exit scripts/report_coupling.tcl

It took 28 s with 4 threads and 0.8 GB, most of it spent reading the Liberty
and the 115 MB SPEF. The 1,030 traced nets are exactly the nets that the
database marks as clock nets. The report is ``release_1_2_SS.txt``.

.. list-table:: Clock nets of release 1.2 at SS (wire capacitance, fF)
   :header-rows: 1

   * - Class
     - Nets
     - Total
     - Coupling
     - Share
     - Worst share
   * - Trunk
     - 280
     - 1,668.5
     - 855.2
     - 51.3%
     - 79.0% (``delaynet_37_mc_clk``)
   * - Leaf
     - 750
     - 2,856.6
     - 1,226.2
     - 42.9%
     - 83.0% (``clock_split_60_y``)

The report reproduces the earlier measurement of ``net12743``, the scan_clk
branch into ``u_mc_clock_mux.u_mux/B1``. It gives a total of 16.65 fF with
7.97 fF of coupling, of which 6.70 fF is to ``net16960``, against 16.6 fF and
6.7 fF measured before. The other two scan_clk branches in the worst 40 have
one large aggressor each as well: ``net12529`` has 7.99 fF to ``net11100``
and ``net12744`` (into ``u_phy_rx_clock_mux.u_mux/B1``) has 7.53 fF to
``net873``. The worst trunk net is ``clknet_1_1__leaf_u_tx_framer.frame_gated_clock``
with 23.55 fF of coupling in 34.53 fF.

Sign-off extracts with a single corner model, so its TT and FF SPEFs of
release 1.2 are byte for byte the SS file. The report at TT and FF was run
and equals the SS report line for line after its first line, so it is not
kept.

The report was seen failing on bad inputs, each with a non-zero exit status
and a FAIL line: a SPEF cut short at 60 MB, a SPEF without ``net12743``'s section,
a SPEF with an unknown line in a net and one with an unknown section keyword,
a missing database and a missing SPEF.
