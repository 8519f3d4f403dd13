Cluster placement at 1,176 ps
=============================

The cluster was placed at full size (six elements, six upright 256x32
memories, 26,411 cells) at the real clock from the first run. Four runs
decided the RTL of the element's execute stage. Each followed an RTL change
that removed the worst path of the run before.

=============  ========  =========  =============================================
RTL            WNS (ps)  TNS (ps)   worst path
=============  ========  =========  =============================================
33d8a23        -299      -7,771     X-net input, XMOV, zero flag, mask, the next
                                    store's write enable (16 cells)
5c9bca0        -68.6     -510       X-net input, XMOV, zero detect, flag register
50968c3        -70.3     -6,502     X-net input, ALU result tree, store-data
                                    bypass, memory ``wd_in``
c7424b5        +15.5     0          X-net input to memory ``wd_in``, 5 cells
=============  ========  =========  =============================================

Cause and fix
-------------

Every X-net input of the cluster arrives 776 ps into the cycle (the slice's
706 ps plus 70 ps for the ring), so the execute stage has 365 ps for anything
that starts at a neighbour's word.

The first run showed the mask of a store depending on the zero flag of a XMOV
in the instruction before it. The specification now has a mask condition read
the flags that earlier instructions left (5c9bca0). The second run showed the
zero detect itself on the X-net path; the zero flag is now decided from the
result register a cycle later, which is legal because only the next
instruction's mask reads it (50968c3). The third run showed the neighbour word
passing through the five levels of the ALU result mux before the store-data
bypass; the neighbour word now joins after the ALU at one 2:1 level
(c7424b5).

From the last run's report::

    Startpoint: xnet_e_in[28] (input port clocked by core_clk)
    Endpoint: element[1].u_element/u_sram/u_macro
    ...
                              15.5   slack (MET)

Per path group: X-net inputs +15.5 ps, register to register +69.3 ps, spine
inputs +222.7 ps, outputs +81.6 ps. Utilization is 46.9% (cells, taps and
memories over the core of 88.99 x 132.03 um). 28 cells (0.1%) became SLVT in
timing repair; with SLVT barred the run gives +15.0 ps, so SLVT is margin, not
a need.

.. image:: pictures/cluster_place.png

Not checked in this run: hold (clocks are ideal before the tree), routing
and congestion, and the shift mode's timing (left to the sign-off runs).
