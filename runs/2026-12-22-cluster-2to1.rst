Cluster at 2:1, rebuilt by make
================================

The cluster was reshaped to about 2:1 and built by ``make cluster-gds
cluster-views`` from an empty ``build/`` on RTL c7424b5 (the frozen RTL), with
the flow of 9c1b871. Its synthesized netlist is byte-identical to that of
cluster-signoff-1. ``signoff run signoff/cluster.toml`` on the result passed
every check but ``record``, whose figures it compares with runs/signoff.csv
(cell area 3,886.6 against 3,771.6 um2 recorded); the renewed figures were
then written with ``--record`` (run ``cluster-record-3``).

=====================  =======================================================
run                    what it is
=====================  =======================================================
cluster-place-3        floorplan to placement of the new shape
cluster-route-3        clock tree to detailed routing; the first attempt was
                       killed by the kernel for lack of memory in its second
                       pass and was started again
cluster-signoff-3      ``signoff run signoff/cluster.toml`` in full
cluster-record-3       ``--only`` the checks that give the recorded figures,
                       with ``--record``
=====================  =======================================================

.. image:: pictures/cluster_route_3.png

Outline
-------

Element rows of 182 placement rows (49.14 um) with the SRAMs centred, and a
79.92 um core. The south edge could not hold the 230 unit pins and the corner
words at that width (the east group ran 4 um past its limit in a trial), so
the corner words moved to the ends of the west and east edges. The review of
the new floorplan (F1 to F4 in doc/design_review.rst) found the floorplan
check still expecting the old edges, and the spine-crossing X-net branch 5.4
um longer.

=======================  ==========================  ==========================
figure                   cluster-signoff-1           cluster-signoff-3
=======================  ==========================  ==========================
die                      90.07 x 133.11 um, 1.48:1   81.00 x 148.50 um, 1.83:1
die area                 11,989.5 um2                12,028.5 um2 (goal 12,300)
cell area                3,771.6 um2                 3,886.6 um2
utilization, placed      46.9%                       45.5% (51.5% routed)
setup, func SS           +3.8 ps                     +11.3 ps
hold, func FF            +6.4 ps                     +4.8 ps
clock-pin slew, TT       35.1 ps (cluster-make-2)    24.6 ps
port register skew       33.5 ps                     21.0 ps (limit 58.8)
static IR drop           0.58%                       0.38% (limit 1%)
power, workload          34.6 mW                     34.8 mW
mutants, control         30/30, 20/20                30/30, 18/20
DRC, router, antenna     0, 0, 0                     0, 0, 0
=======================  ==========================  ==========================

Reproducibility
---------------

The clean build of the old flow (cluster-make-2) missed hold at FF by 2.7 ps
on an X-net input into a memory's write data. That path is setup- and
hold-critical at once, and the hold repair at global routing stopped short
of its 10 ps margin (RSZ-0064) with extraction later reading up to 12.7 ps
less. The margin is now 20 ps. The repair again stopped short (+7.5 ps on
``xnet_n_in[30]`` into ``element[0]``'s ``wd_in[14]``, estimate), but sign-off
read +4.8 ps on the routed block::

    slack hold/func/FF pass 0.004775 ns (at least 0), xnet_n_in[31] to element[1].u_element/u_sram/u_macro/wd_in[15]
    slack setup/func/SS pass 0.011286 ns (at least 0), xnet_w_in[39] to element[2].u_element/u_sram/u_macro/wd_in[23]

The figures come from a database that ``make`` built from committed files in
an empty build folder. The cluster routing ran once to completion, so the
repeatability of a second clean build was not measured in this run.

Views
-----

The views now carry the OCV of the cluster's inside behind each input and are
characterized at 40 ps of input slew, which is each data input's limit
(``flow/cluster/view_ocv.tcl``): up to 31.4 ps at SS, 22.9 ps at TT and 20.6
ps at FF on the views of this run. The planning views, written the same way
from the cluster's global routing for the slice's stages up to routing, gave
a mean register arrival of 232.3 ps at SS against 206.9 ps in the routed
block's view. The platform's wire figures make the clock trees look slow, as
the slice's hold analysis found too. The abstracts of the two are identical.

Not checked
-----------

The memories have a typical-only view, so every figure at the memory pins is
an estimate. The cluster's own flat timing inside the slice is in the slice's
record.
