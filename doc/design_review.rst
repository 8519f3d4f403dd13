Design review
=============

The plan was reviewed before design work by reviewers who had no part in it,
working concrete cases through it by reading. A second review of the plan
added cases S1 to S4. The table keeps each finding with its failing case, its
severity, the fix and the testbench run (``+test=NAME``) or flow run that
covers it.

First review
------------

====  ==========================================  ========  ===========================================  ==============================
id    failing case                                severity  fix                                          covered by
====  ==========================================  ========  ===========================================  ==============================
R1    One flagged instruction followed by idle:   serious   The root-gate enable ORs the valid bits of   ``idle`` (single flagged
      the cluster gate closed one edge after the            every instruction in flight up to the        instruction then idle, idle
      instruction arrived, so the OR result never           cluster OR register, the same term in every  gap with one cluster's router
      came and the sequencer waited forever. A              cluster.                                     busy)
      cluster held open by its router ran ahead
      of a gated neighbour.
R2    Reset while idle: no cluster register saw   serious   Root-gate enables hold the synchronized      ``core_reset``; the four-state
      an edge, so valid outputs stayed unknown.             reset for the reset pipeline's depth plus    reset simulation
      Leaf gates reset a register only when its             one cycle, and every leaf gate's enable
      enable is 1.                                          includes the reset.
R3    A flit for an idle cluster was freed on an  serious   The cluster enable takes the stage-2 grant   ``router`` (packets into idle
      edge at which the cluster's gate was still            one cycle ahead, and registers facing a      clusters and from each chip
      closed, and the tail was taken as a head.             slice port stay on ungated clocks.           port after idle)
R4    Mirrored clusters put outputs where the     serious   A 4 um ring for port buffers and             slice floorplan script (pin
      abutted slice has outputs, and a corner               reordering, slice pins that meet pin to pin  order against the abutted
      element had no path to its diagonal                   under translation, and a corner port each    copy); flat timing of abutted
      neighbour.                                            way at each corner.                          copies
R5    With 470 ps outside on each side, two       serious   X-net input and output delays of 706 ps in   flat timing of abutted copies
      abutted slices need 1,342 ps of a 1,141 ps            the SDC, leaving 435 ps inside each slice.
      window.
R6    A send into a full buffer, or a packet      serious   Sends and receives never block; a refused    ``router`` (back-to-back
      that no element takes, had no defined                 send or empty receive sets a flag. An        sends, full receive buffer)
      outcome.                                              untaken packet blocks the network, and the
                                                            programming model states it.
R7    The ECO sticky bit on a router leaf missed  serious   An ungated core_clk leaf next to the         ECO testbench runs (set and
      its clear with the router empty, and the              allocator and a one-core-cycle strobe for a  clear in one cycle, clear
      clear lasted two core cycles.                         write of 1; set wins over clear.             with the router empty)
R8    About 800 X-net ports had no room for       serious   The 4 um ring, element rows of 44 um and a   cluster and slice floorplan
      buffers, and the cluster had no height                derived outline.                             and placement runs
      margin.
R9    Slices left reset on different cycles, and  moderate  A stated quiet time after reset, every AXI   ``core_reset``, ``axi_reset``
      AXI paths from core registers missed their            port registered on axi_clk, and the phase
      budget.                                               error carried as uncertainty.
R10   At 10 elements a 32-row block needs 320     moderate  A block is floor(256 / elements) rows with   ``reload`` at the chosen size
      entries of a 256-entry bank.                          a short last block.
R11   The starvation guard adds gate levels to    moderate  The base keeps 120 ps of setup slack on the  slice placement and sign-off
      the one-cycle allocator with no slack kept.           grant endpoints.                             timing reports
====  ==========================================  ========  ===========================================  ==============================

Second review
-------------

====  ==========================================  ========  ===========================================  ==============================
id    failing case                                severity  fix                                          covered by
====  ==========================================  ========  ===========================================  ==============================
S1    A packet to the slice one place east        serious   Every packet that arrives on a chip port is  ``router`` (packets with a
      leaves with offset +1; if stage 3 only                delivered in this slice whatever its         non-zero offset from each
      forwards it, the destination slice sees a             offset, and its offset field is cleared on   chip port)
      non-zero offset and sends it out again.               delivery.
S2    Banks rotated by 90 degrees cannot be made  serious   Only R0, MX, MY and R180 are allowed, the    cluster and slice floorplan
      in a FinFET process, and the spine height             floorplan scripts fail on any other, and     scripts
      rested on the rotation.                               the spine is sized from the upright bank.
S3    The slice's IR analysis counted the         serious   Each cluster instance counts with its own    slice sign-off, ir
      staging banks but no power for the four               measured full-load power from the cluster's
      clusters.                                             own sign-off run.
S4    A host write accepted after the core        serious   The AXI ready outputs fall before the core   ``core_reset`` (assertion on
      reset was asserted reached logic in reset             logic enters reset.                          both axi_clk phases)
      and was lost.
====  ==========================================  ========  ===========================================  ==============================
