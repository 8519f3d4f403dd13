Slice at 2:1 on the rebuilt cluster
===================================

The slice was rebuilt from synthesis by ``make`` in an empty build folder, on
the 2:1 cluster of cluster-signoff-3, RTL c7424b5. Its stages up to detailed
routing ran on the cluster's planning views while the cluster was routed.

=====================  =======================================================
run                    what it is
=====================  =======================================================
slice-groute-4         the first global routing on the new shape, with
                       planning views as the old flow wrote them (no inside
                       OCV)
slice-groute-5         the same with corrected views and the X-net budgets
                       split by link end
slice-groute-6         and with hold buffers kept off the X-net input pins
slice-groute-7         and with a setup repair after the last slew repair;
                       routed
slice-route-3          detailed routing and the stages after it
slice-signoff-3        ``signoff run signoff/slice.toml``
=====================  =======================================================

Instruction registers
---------------------

Synthesis had merged the four cluster instruction registers into one that
drove all four clusters (259 ps of slew at placement in slice-place-2). The
slice's synthesis now keeps them (``flow/slice/canonicalize.tcl``): 1,996 top
flops against 1,790. Placement of the new shape read setup +5.0 ps at SS
(slice-place-2: +1.6 ps).

Global routing
--------------

The X-net inputs into the clusters bound every run. The tool's lines on the
worst path of each:

* slice-groute-4, setup -18.0 ps: ``xnet_e_in[55]`` to ``g_cluster[1]``
  ``xnet_sw_in[7]``. The input delay counts from the reference register's
  late arrival (666.7 ps), the cluster pin's is early (377.2 ps), and the
  5% OCV on the 620 ps tree costs about 60 ps with no credit for the common
  path. The near input paths were hold-critical at the same time (+1.3 ps at
  FF on ``xnet_s_in[8]``), with 12 to 34 ps of setup.
* slice-groute-5, setup -42.7 ps: the same path through a hold buffer placed
  between the pin and its port buffer (``hold10882``, 28.7 ps), which served
  the near cluster and delayed the far one, and a setup value 27 ps larger in
  the corrected view (93.0 against 65.6 ps).
* slice-groute-6, setup -25.8 ps: no hold buffer on the pin's net any more,
  but the final slew repair had split the crossing with a BUFx3 (83.8 ps).
* slice-groute-7, setup -6.4 ps, TNS -8.3 ps, hold -1.5 ps (FF), no overflow.

The changes, each from those lines: the cluster's views carry its inside OCV
and a 40 ps slew limit on every data input; the X-net budgets keep 870 ps
inside the two ends of a link as before but give the input end 465 ps and
the output end 405 ps (525 and 345 ps on the spine rows' words, whose
diagonals cross the spine); hold repair keeps off the net between an X-net
pin and its port buffer; and a setup repair without buffer removal follows
the last slew repair.

Routing and the stages after it
-------------------------------

.. image:: pictures/slice_route_3.png

Detailed routing (slice-route-3, 8 threads) took 7,168 s on a loaded machine
and ended with 0 violations and 0 antenna violations; the first pass left
5,398 and the stubborn tiles held 21 to 25 for some ten passes before they
cleared. The routed cluster's abstract equals the planning one
(``abstract_match.txt`` is empty).

The stages after routing time the slice with the routed cluster's views. Its
insertion delay at SS is 31 ps below the planning view's (206.9 against
237.9 ps from the views' clock tree paths), because the planning views
estimated the cluster's clock wires with the platform's figures, which read
clock nets heavy. So the clusters' registers came out 20 to 41 ps before the
top's mean instead of 12 ps after it, and setup opened at -60.5 ps, TNS
-2,213 ps, on the X-net inputs into the clusters. The new post-route clock
balance moved the buffers below each root gate from LVT to RVT::

    postroute: g_cluster[0].u_cluster/clk registers +14.0 ps against the top's mean at SS, -20.0 ps before the swaps
    postroute: g_cluster[1].u_cluster/clk registers +13.0 ps against the top's mean at SS, -21.0 ps before the swaps
    postroute: g_cluster[2].u_cluster/clk registers -6.6 ps against the top's mean at SS, -40.5 ps before the swaps
    postroute: g_cluster[3].u_cluster/clk registers -2.5 ps against the top's mean at SS, -36.7 ps before the swaps

Clusters 2 and 3 ran out of LVT buffers to slow. The VT repair and the slew
swaps then left the flow's timing (both corners in one session) at:

=========================  ===================  ============================
figure                     before the stages    after them
=========================  ===================  ============================
setup, SS                  -60.5 ps             -12.0 ps (TNS -22.5 ps),
                                                ``xnet_e_in[46]`` into
                                                ``g_cluster[3]``
hold, FF                   -11.4 ps             -11.4 ps, 31 endpoints under
                                                5 ps, ``u_staging.rows_done``
                                                into ``u_axi_slave.rows_copy_q``
                                                (core_clk to axi_clk)
=========================  ===================  ============================

The hold misses are the same core_clk to axi_clk paths as in slice-signoff-2:
the global-route stage still repairs hold on the platform's wire figures,
which read them up to 40 ps better than extraction, and the post-route delay
stage, which converged on a copy of the old layout, is still off. Both fixes
are in the repository (``flow/slice/estimate.tcl``, ``flow/slice/holdfix.tcl``
with ``SLICE_HOLD_ECO=1``) and were not run on this layout for lack of time.

Three causes remain for the next pass, each with its fix in hand: the
planning views' clock estimate (write them with the fitted wire figures of
``flow/slice/clock_rc.tcl``), hold repair on the fitted figures at global
routing, and the post-route hold stage.

Flat timing of the earlier layouts
----------------------------------

Run flat-timing-3 repeated the flat timing of slice-signoff-2 and
cluster-signoff-1 with the reworked script (both modes, every abutted link
bit, each level's own mean) and split the 80.3 ps between flat-timing-2
(-81.7 ps) and sign-off (-1.4 ps) on ``xnet_e_in[43]`` into
``g_cluster[3]``:

=====================================================  ==========
cause                                                  share
=====================================================  ==========
the flat mean counted the clusters' registers           25.2 ps
(542.9 ps against the top's own 522.0 ps at SS)
the cluster view had no OCV of the cluster's inside     23.5 ps
the view's check values hold for an ideal edge; this    34.4 ps
pin saw 179 ps of slew (72.2 ps at 0 ps slew, 106.6
ps at 179 ps)
the rest (clock pin load and slew in the view)          -2.8 ps
=====================================================  ==========

The clusters' clock pins spread by 29.2 ps at SS on their midpoints, not 51
ps; the 51 ps of the earlier record compared one cluster's late arrival with
another's early one. With the mean fixed the flat run read -56.5 ps at SS,
hold -6.1 ps (func FF) and -2.7 ps (shift FF), and all 128 abutted rows (16
links, setup and hold, two modes, two corners) passed with every bit timed.
The first cause is fixed in the script, the second and third in the cluster's
views (``flow/cluster/view_ocv.tcl``), which the 2:1 slice was built on.

Sign-off
--------

``signoff run signoff/slice.toml`` on the routed slice (slice-signoff-3) gave
SIGNOFF FAIL with 26 checks passed; every failing item is now on a pending
row::

    FAIL  slack        34 of 37 items passed
    FAIL  clocks       11 of 13 items passed
    FAIL  ir           (power.sources of the old outline lay on no strap)
    FAIL  record       13 of 17 items passed

DRC, LVS, routing, grid, electrical, equivalence, gate-level simulation,
bench, coverage, mutants, power and the goals pass.

================================  ============================================
figure                            slice-signoff-3
================================  ============================================
die                               182.14 x 397.17 um, 72,341 um2 (goal 74,500)
setup, func SS / TT               -21.4 ps (5 endpoints) / +103.6 ps
hold, func FF / TT / SS           -6.9 ps (9 endpoints) / +4.7 ps / +20.4 ps
hold, shift FF                    +0.9 ps (missed by 1.8 ps in slice-signoff-2)
clock-pin slew, TT                66.4 ps at 3 of 1,999 pins (limit 60)
port register skew                51.8 ps (limit 58.8)
cells, top                        16,020 placed, 1,991 um2 of cell area
power, workload                   151.9 mW
DRC, router, antenna              0, 0, 0
================================  ============================================

The drop analysis failed because ``signoff/slice.toml`` named the chip's feed
points of the old outline, two of which fell outside the new die. The points
now follow the 2:1 outline: the M7 straps every 10.8 um and the west column's
center-line pair (the east column's pair would overlap the regular strap at
137.7 um and is not drawn). ``signoff run --only ir`` on the new points (run slice-ir-3) read VDD 1.17% and VSS 2.28% (16 mV) against the 2% share, both worst at ``g_cluster[3]`` on the east column's center line, where the pair is missing::

    fail drop/VSS: 2.2803 % (at most 2), 16 mV at g_cluster[3].u_cluster (137.43, 79.38)

The project's checks on the 2:1 layouts: ``make check-outline`` passes (both
aspects, channel 11.90 um, rings 4.02 to 4.25 um, 320 abutted pin pairs);
``make vt-share`` passes (cluster 1.6%, slice 0.0% SLVT); ``make scan-shift``
passes (46 chains, the longest 381 flops); ``make reset-xcheck`` and ``make
gate-idle`` pass. ``make idle-power`` passes: idle is 2.90% of full load (1.50 of 51.57 mW of standard cells), and none of the 879 drivers without parasitics has a load. ``make flat-timing`` and ``make clock-skew`` were not run on
the 2:1 layouts in this pass.
