Design review
=============

The plan was reviewed before design work by independent reviews that took no
part in it, working concrete cases through it by reading. A second review of the plan
added cases S1 to S4, and a review of the 2:1 partition outline added F1 to
F4. The table keeps each finding with its failing case, its
severity, the fix and the testbench run (``+test=NAME``), check or flow run
that covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - One flagged instruction followed by idle: the cluster gate closed one edge after the instruction arrived, so the OR result never came and the sequencer waited forever. A cluster held open by its router ran ahead of a gated neighbour.
     - serious
     - The root-gate enable ORs the valid bits of every instruction in flight up to the cluster OR register, the same term in every cluster.
     - ``idle`` (single flagged instruction then idle, idle gap with one cluster's router busy)
   * - R2
     - Reset while idle: no cluster register saw an edge, so valid outputs stayed unknown. Leaf gates reset a register only when its enable is 1.
     - serious
     - Root-gate enables hold the synchronized reset for the reset pipeline's depth plus one cycle, and every leaf gate's enable includes the reset.
     - ``core_reset``; the four-state reset check (``make reset-xcheck``)
   * - R3
     - A flit for an idle cluster was freed on an edge at which the cluster's gate was still closed, and the tail was taken as a head.
     - serious
     - The cluster enable takes the stage-2 grant one cycle ahead, and registers facing a slice port stay on ungated clocks.
     - ``router`` and ``idle`` (packets into idle clusters and from each chip port after idle)
   * - R4
     - Mirrored clusters put outputs where the abutted slice has outputs, and a corner element had no path to its diagonal neighbour.
     - serious
     - A 4 um ring for port buffers and reordering, slice pins that meet pin to pin under translation, and a corner port each way at each corner.
     - slice floorplan script and ``make check-outline`` (pin order against the abutted copies); ``make flat-timing``
   * - R5
     - With 470 ps outside on each side, two abutted slices need 1,342 ps of a 1,141 ps window.
     - serious
     - X-net input and output delays of 706 ps in the SDC, leaving 435 ps inside each slice.
     - ``make flat-timing`` (abutted copies on every edge and corner)
   * - R6
     - A send into a full buffer, or a packet that no element takes, had no defined outcome.
     - serious
     - Sends and receives never block; a refused send or empty receive sets a flag. An untaken packet blocks the network, and the programming model states it.
     - ``router`` (back-to-back sends, full receive buffer)
   * - R7
     - The ECO sticky bit on a router leaf missed its clear with the router empty, and the clear lasted two core cycles.
     - serious
     - An ungated core_clk leaf next to the allocator and a one-core-cycle strobe for a write of 1; set wins over clear.
     - ECO testbench runs (set and clear in one cycle, clear with the router empty), not yet written
   * - R8
     - About 800 X-net ports had no room for buffers, and the cluster had no height margin.
     - serious
     - The 4 um ring, element rows of 44 um and a derived outline.
     - cluster and slice floorplan and placement runs; ``make check-outline``
   * - R9
     - Slices left reset on different cycles, and AXI paths from core registers missed their budget.
     - moderate
     - A stated quiet time after reset, every AXI port registered on axi_clk, and the phase error carried as uncertainty.
     - ``core_reset``, ``axi_reset``
   * - R10
     - At 10 elements a 32-row block needs 320 entries of a 256-entry bank.
     - moderate
     - A block is floor(256 / elements) rows with a short last block.
     - ``reload`` at the chosen size (42-row blocks at 6 elements)
   * - R11
     - The starvation guard adds gate levels to the one-cycle allocator with no slack kept.
     - moderate
     - The base keeps 120 ps of setup slack on the grant endpoints.
     - slice placement record (+204 ps); on the rebuilt 2:1 base the ECO script reads 58.9 ps with extracted parasitics (``eco-2``), short of the 120 ps, and listed as open in the README

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A packet to the slice one place east leaves with offset +1; if stage 3 only forwards it, the destination slice sees a non-zero offset and sends it out again.
     - serious
     - Every packet that arrives on a chip port is delivered in this slice whatever its offset, and its offset field is cleared on delivery.
     - ``router`` (packets with random non-zero offsets from each chip port)
   * - S2
     - Banks rotated by 90 degrees cannot be made in a FinFET process, and the spine height rested on the rotation.
     - serious
     - Only R0, MX, MY and R180 are allowed, the floorplan scripts fail on any other, and the spine is sized from the upright bank.
     - cluster and slice floorplan scripts; ``make check-outline``
   * - S3
     - The slice's IR analysis counted the staging banks but no power for the four clusters.
     - serious
     - Each cluster instance counts with its own measured full-load power from the cluster's own sign-off run.
     - slice sign-off, ir (run ``slice-signoff-2``: 1.19% VDD, 1.20% VSS against the 2% share; at 2:1, run ``slice-signoff-5``: 1.17% VDD, 1.32% VSS)
   * - S4
     - A host write accepted after the core reset was asserted reached logic in reset and was lost.
     - serious
     - The AXI ready outputs fall before the core logic enters reset.
     - ``core_reset`` (assertion on both axi_clk phases)

Review of the 2:1 partition outline
-----------------------------------

The cluster was reshaped from 90.07 x 133.11 um (1.48:1) to 81.00 x 148.50 um
(1.83:1), which makes the slice 182.14 x 397.17 um (2.18:1). Before it was
built, an independent review that took no part in the new floorplan worked pins per edge,
X-net crossing lengths, spine pin slots, the cluster port budgets and the
instruction path to the far element row through the trial floorplan of the
synthesized cluster and the slice floorplan derived from it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The cluster floorplan check still expected the corner words on the north and south edges. On the new floorplan, whose corner words stand at the ends of the west and east edges, it reported 128 misplaced pins, so the CI run would fail on a correct floorplan.
     - moderate
     - The check expects nw and sw on the west edge and ne and se on the east edge. The trial floorplan then gives 0 misplaced pins, and the placed cluster of the old shape, as the bad input, still fails with 128.
     - ``make check-floorplan``
   * - F2
     - The branch from a slice X-net port at the spine's end to the far cluster's ``xnet_sw_in`` grows from 118.9 and 124.9 um to 125.3 and 131.3 um, because the taller element rows move the port word 5.4 um farther from the spine. This was the slice's worst setup path (10.2 ps at SS after routing in the old shape, with an unbuffered last segment of 110 um). About 5.8% more wire adds 5 to 7 ps. The path takes about 122 ps from port to cluster pin, against the 70 ps that the cluster's 776 ps budget leaves for it.
     - moderate
     - No floorplan fix, since the growth comes from the 2:1 element rows. The half-way repeater of the slice placement follows the new pins, and the slice's setup repair at global routing keeps 15 ps so that the port buffers are sized before routing. If the routed slack is negative, the four ``xnet_sw_in`` words need a cluster input budget of about 830 ps with its derivation.
     - slice sign-off, setup at SS; ``make flat-timing``
   * - F3
     - The documents gave the old outline: 44 um element rows, a 90.07 x 133.11 um cluster, a 200.3 x 366.4 um slice and a 117 um crossing branch, and the integration notes gave the old block size and centre-line strap positions (48.716 and 150.686 um, now 44.180 and 137.078 um).
     - moderate
     - The specification's floorplan table, the integration notes and the README take the figures of the routed runs of the new shape.
     - none; no check compares the documents with the built outline
   * - F4
     - No project check held the die areas (cluster 12,028.5 of 12,300 um2, slice 72,342 of 74,500 um2), and the aspect margins are small: the slice at 2.18:1 breaks 2.2:1 with clusters 1.75 um taller, the cluster at 1.83:1 is near the floor of 1.8.
     - minor
     - The die areas are goals of both levels' sign-off configurations (``die_area_um2``), so the project writes no check of its own. ``make check-outline`` holds both aspects to 1.8 to 2.2:1.
     - sign-off goals of ``cluster`` and ``slice``; ``make check-outline``
