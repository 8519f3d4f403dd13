ECO revision on the rebuilt base
================================

``make eco eco-gds`` on the routed base of slice-signoff-5
(``build/slice/final.odb``), with the ECO flow of this record's commit and the
patched RTL of ``eco/rtl.patch`` on RTL c7424b5.

=====================  =======================================================
run                    what it is
=====================  =======================================================
eco-2                  plan, edit, held routing and finish on the base
eco-signoff-1          ``signoff run signoff/slice_eco.toml`` on eco-2,
                       stopped after ``grid`` failed on the supply pins
eco-signoff-2          the same after the finish stage was fixed
eco-ir-2               ``--only ir`` on the same layout, with the 2:1 feed
                       points
eco-record-2           ``--only`` the figure checks with ``--record``
=====================  =======================================================

Plan and edit
-------------

The plan (``eco/plan.py``) compares the base netlist with the synthesized
patched RTL, gates the 33 route bits that the allocator reads whole, copies
the cones of the nine new flops and the changed read data, and proves the
result on random patterns before it writes the edit. The guard's hold terms
now come from the read pointer flop's own output one gate deep; the earlier
five-gate chain took 0.24 ns once routed in the trial on the earlier base
(eco-trial-1).

::

    plan: 205 cells after the cone copy
    plan: 205 cells added (9 flops), 65 pins moved, 1 gates left without loads
    count: 205 added, 0 moved, 0 removed, 0 resized; 205 added or moved, limit 250
    count: PASS

The nine new flops join the ungated core_clk leaves
``clknet_3_7_0_core_clk_root_regs`` (the eight refusal counters, beside the
allocator) and ``clknet_3_3_0_core_clk_root_regs`` (the sticky STARVED flop,
beside the AXI slave), and the top's scan chains.

Routing
-------

Every net but the 317 across the new cells was held as a special net in a
scratch database, so the router's passes touched only the changed nets:
2,060 violations after the first pass, 0 after the seventh, 526 s. The
wiring was spliced back into the base's DEF.

Timing in the flow (extracted)
------------------------------

=========================================  ==========  ==========  ==========
figure                                     base        global      after
                                                       route       routing
=========================================  ==========  ==========  ==========
116 grant endpoints, worst setup at SS     +58.9 ps    +142.9 ps   +57.8 ps
new flops, worst setup at SS               -           +104.6 ps   +38.1 ps
new flops, worst hold at FF                -           -           +49.0 ps
whole slice, worst setup at SS             -           -           +8.9 ps
whole slice, worst hold at FF              +1.4 ps     -           +1.5 ps
=========================================  ==========  ==========  ==========

The grant endpoints keep their setup slack within 1.1 ps. The base itself
keeps 58.9 ps there, short of the 120 ps that the specification's ECO
provision asks of the base; that miss belongs to the base and is open in the
README.

Supply pins
-----------

The first sign-off of eco-2 failed ``grid``: 1,156,770 supply pins on no
net. The finish stage reads the spliced DEF into a new database, which holds
no global connection rules, so its ``global_connect`` tied nothing. The stage
now states the base's two rules (VDD and VSS pins) before it connects, and
the run was finished again from the same routing; the count stayed 205
cells added, none moved.

eco-signoff-2
-------------

::

    PASS  frozen       6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        17 of 17 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  grid         7 of 7 items passed
    PASS  clocks       13 of 13 items passed
    fail setup/func/SS: -0.001572 ns (at least 0), xnet_e_in[50] to g_cluster[1].u_cluster/xnet_sw_in[2]; 1 of 5783 endpoints miss
    fail rules/Corner_Spacing/M2: 66 in .../routing/violations.txt: _00255_ and clknet_2_1__leaf_router_clk_regs at 104.862 213.093 um ...
    fail rules/Corner_Spacing/M3: 61 ...; rules/Corner_Spacing/M4: 11; rules/Lef58EolKeepOut/M3: 9, M4: 9; rules/Lef58SpacingEndOfLine/M3: 2
    fail rule/M2.S.6: 51 of 'Min. corner-to-corner spacing between two M2 : 20nm'; rule/M3.S.6: 60; rule/M4.S.2: 4
    SIGNOFF FAIL slice_eco (not signed off): 26 passed; failed: routing, ir, drc, record; open: slack

Equivalence with the patched RTL, the frozen clusters and clock tree (nine
new sinks allowed), the ECO bench with its 17 runs, gate-level simulation and
mutants pass. The setup miss is the base's, on the same path. The routing
and DRC faults all lie in the ECO's area beside the allocator, between the
ECO's new wires and held wires: the scratch database holds every other net as
a special net, against whose shapes the router does not apply corner and
end-of-line spacing, so its own check read 0. They are open, with that
cause, in signoff/pending. ``ir`` could not run because
signoff/slice_eco.toml still held the feed points of the old outline (a
point at x = 191.7 um, beyond the 182.14 um die); it now takes the slice's,
and eco-ir-2 ran it alone.

eco-ir-2, on the slice's feed points::

    drop/VDD 1.1671 % (at most 2), 8.17 mV at g_cluster[3].u_cluster (137.43, 78.996)
    drop/VSS 1.3219 % (at most 2), 9.25 mV at g_cluster[3].u_cluster (137.43, 79.38)

eco-record-2 wrote the ECO revision's figures to runs/signoff.csv (cell area
1,900.4 um2, 8,499 synthesized cells, 12,828 timed endpoints, 151.63 mW).
