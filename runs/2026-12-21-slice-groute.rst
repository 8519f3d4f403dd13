Slice clock tree and global routing on provisional cluster views
================================================================

The slice (flow at b07b886) was stitched into six top chains with three
lockup latches, given its clock tree and globally routed on M2 to M7, with
the cluster's views still taken from its placed database (no clock tree
inside the cluster, 518 fF on its clock pin).

==================================  ======================================
item                                figure
==================================  ======================================
global route overflow               0 (9.4% of the resources used)
global wire length                  227,624 um, 14,172 nets
setup WNS, slow, global route       -103.3 ps (``xnet_w_in[55]`` into
                                    cluster 0)
hold WNS, fast, global route        -17.3 ps (``xnet_s_in[8]`` into
                                    cluster 2)
cluster clock pins, slow            511 to 526 ps after the source, 46 to
                                    62 ps before the top's mean arrival
==================================  ======================================

From the tree step::

    cts: slow   g_cluster[0].u_cluster/clk  pin  511.1 ps + insertion  57.8 ps,  -61.7 ps against the top's mean  630.5 ps

Cause: every failing path is an X-net input port into a cluster. The port
budgets count from the mean clock arrival of the top's registers, and the
clusters' clock pins arrive up to 62 ps earlier, so a cluster captures its
X-net inputs that much sooner; the provisional views also hold no clock
insertion of the cluster's own. The next run balances each cluster pin
against the top's mean arrival using the routed cluster's views, which carry
its real insertion delay.

These figures rest on provisional cluster views and a typical-only memory
model, so they are estimates. Detailed routing of the slice had started at
this point and was not finished.
