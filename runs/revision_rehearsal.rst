Rehearsal of a metal-only release
=================================

Release 2.1's ECO (``runs/eco_2_1.rst``) replaced the rehearsal: its stage,
its sign-off configuration and ``make revision-rehearsal`` are no longer in
the repository, and this record stays as history.

The release after 2.0 is to be a change of the metal layers alone on 2.0's
routed database, judged by sign-off's ``[frozen]`` table with its base layers
kept. Run revision-rehearsal-3 made the smallest such change on release 2.0's
routed top, as run release-signoff-2.0-2 rebuilds it, to see that the base
layout allows it: revision bit 0 of ``ID``
moves from its tie-low cell to its tie-high cell, which would make ``ID``
read 0x4C420201. It is ``make revision-rehearsal`` (16 minutes on four
threads), and it is not part of the release. Runs revision-rehearsal-1 and
revision-rehearsal-2, the same on two earlier layouts of the respin, had
passed alike.

``flow/lbist_top/revision_change.tcl`` moves the one gate input that reads
the bit to the net of the bit's tie-high cell, removes the wires of the two
nets, and routes them again globally and in detail. No cell is added, moved,
resized or removed, the fill included::

  revision: bit 0 moved to _10583_, 1 gate inputs, 0 antenna faults

Sign-off's layout groups and ``[frozen]`` (``signoff/lbist_top_revision.toml``,
start ``build/lbist_top/10_eco.def``) judged the result:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - frozen: base layers, clock tree, ports, pins, pin order, outline
     - pass, 0 changes each; cells added, removed, resized and moved 0,
       nets rerouted 2
   * - routing, antenna
     - pass
   * - DRC, LVS
     - pass

The four-state reset check on the changed netlist (engine and top) reads
``ID`` as 0x4C420201 at edge 27 with every bit known, and so fails against
the bench's 0x4C420200, as it must until a release changes ``ID_REVISION`` in
the RTL package and ``ID_VALUE`` in the bench package together.

Not run: the RTL, bench, equivalence, timing and power groups, which need the
RTL of such a release. The two rerouted nets are local to the revision
cluster, so timing is not expected to move, but that was not measured.
