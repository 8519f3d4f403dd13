Cluster to routed GDS
=====================

The placed cluster (flow at b07b886) was stitched into ten scan chains,
given its clock tree, repaired at the slow corner for setup and at the fast
corner for hold, and routed on M1 to M6.

==============================  ===================================
item                            figure
==============================  ===================================
scan chains                     10, of 293 to 294 flops
setup WNS, slow, global route   +1.2 ps
hold WNS, fast, global route    +6.8 ps
hold WNS, slow, global route    +25.2 ps
global route overflow           0 (28.4% of the resources used)
global wire length              266,986 um, 29,788 nets
detailed route violations       0
antenna violations              0
detailed route time             66 minutes on 8 threads
==============================  ===================================

The memories were moved down onto the M4 track grid by less than one pitch
before this run, because every fakeram7_256x32 pin is a 24 nm square that the
router reaches only along its own M4 track.

.. image:: pictures/cluster_route.png

The final stage then filled the rows (187,053 filler cells), extracted
parasitics with the platform's RC rules, and streamed the GDS. With the
extracted parasitics, as the flow's own sta reads them:

==============================  ===================================
item                            figure
==============================  ===================================
setup WNS, slow                 +6.1 ps (``xnet_n_in[10]`` to the
                                memory of element 0)
setup WNS, fast                 +137.7 ps
hold WNS, fast                  +4.8 ps
hold WNS, slow                  +29.2 ps
==============================  ===================================

The hand-off views (abstract LEF, one Liberty per corner, each written in
its own session, and SPEF) were written from this database. Not run at this
point: the cluster's full sign-off run, so these are the flow's figures, not
sign-off's, and the memories' typical-only view makes them estimates. The
slice was at global routing on the cluster's placement-based views.
