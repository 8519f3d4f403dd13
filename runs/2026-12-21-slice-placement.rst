Slice placement at 1,176 ps
===========================

The slice top (9,291 placed cells, two upright 256x128 banks) was placed with
the four clusters as hard macros, mirrored about the slice's centre lines, in
an outline of 200.3 x 366.4 um (1.83:1): a 4 um ring, 11.97 um between the
two clusters of a row, and a 91.9 um spine sized from the upright banks.

==================  ========  =========  ==========================================
cluster views       WNS (ps)  TNS (ps)   worst path
==================  ========  =========  ==========================================
provisional         -158      -50,204    X-net input ports into the cluster pins
(RTL 50968c3)                            (all 512 failing)
placed cluster      +1.6      0          ``xnet_e_in[45]`` into cluster 3
(RTL c7424b5)
==================  ========  =========  ==========================================

Cause and fix
-------------

The first run used views made from an earlier placed cluster, whose setup arcs
from the X-net pins were 493 ps median and 544 ps worst against the 435 ps
that the slice has inside for an X-net path. The ring took a median 30 ps and
at most 91 ps. The cluster's RTL fixes (see the cluster placement record)
brought its X-net arcs under budget, and with views from the placed cluster
every path group of the slice meets timing: X-net inputs +1.6 ps,
``stg_out_ready`` into the staging clock enable +5.9 ps, top to top more than
+200 ps.

The stage-2 allocator keeps the slack that the first ECO needs on its grant
endpoints (at least 120 ps), read from the placed database with placement
parasitics:

==========================================  =========  ===================
endpoints                                   count      worst setup slack
==========================================  =========  ===================
wormhole locks (``locked_q``)               8          +291 ps
tail routing (``current_q``)                48         +407 ps
output registers (``u_fifo`` heads)         152        +204 ps
==========================================  =========  ===================

.. image:: pictures/slice_place.png

The cluster views come from a placed database without a clock tree, so the
cluster's clock latency is zero in this run, and the figures are estimates
until the routed cluster's views replace them. The memories have a typical
view only (10% derate). Hold is not judged before the tree.
