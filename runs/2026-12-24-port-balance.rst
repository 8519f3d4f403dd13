Late port register branches and the ECO provision
=================================================

The ECO provision's tightening (``SLICE_ECO_PROVISION=1``) has kept more
than the 120 ps that the specification's ECO provision asks for on the
allocator's grant endpoints, but every slice built with it from an empty
folder failed sign-off. Besides the X-net slew that fdc370f mended, the
second cause was the port registers' clock spread: one stage-2 input's slot
registers stood 62.9 ps (slice-signoff-19) and 70.5 ps (provision-trial-3)
after the mean at SS, against sign-off's 58.8 ps. This record finds the
branch, moves late branches in the tree stage, and gives the provision's
fifth trial.

===================  ========================================================
run                  what ran
===================  ========================================================
provision-trial-4    the slice at dd3fba9 with ``SLICE_ECO_PROVISION=1`` on
                     cluster-make-10's databases (a copy of that folder),
                     ``make slice-gds eco-gds``; stopped in detailed routing
                     to free the cores once its global route had been read
default-check-1      the tree stage of e24f4ee with the defaults, on
                     cluster-make-10 and slice-route-9's databases up to the
                     scan stitch
provision-trial-5    the slice at e24f4ee with ``SLICE_ECO_PROVISION=1``
                     (and so ``SLICE_PORT_BALANCE=1``) from provision-trial-4's
                     scan-stitched database, then ``signoff run
                     signoff/slice.toml`` with an output folder of its own
===================  ========================================================

All ran beside the release run at low priority (``nice 19``), on the
machine of the record of the X-net repeaters.

Cause
-----

On provision-trial-4's global route with its calibrated estimate, the
project's clock-skew script (a scratch copy that also lists the latest
registers) read the core_clk port registers from -25.3 to +49.1 ps of the
mean at SS, the latest ones stage-2 input 7's slot registers. Their clock
path (``report_checks -format full_clock_expanded`` on ``slot_q[34]``)::

    clkbuf_1_1__f_core_clk_root/Y         1353.8   (then 12 delay buffers)
    delaybuf_23_core_clk/Y        31.5    1632.9
    clkbuf_leaf_4_core_clk_root/Y 43.2    1676.1
    _12738_/GCLK (ICGx2)          21.6    1697.7
    clkbuf_0__06558_/Y            22.8    1720.5
    clkbuf_1_0__f__06558_/Y       26.9    1747.4
    slot_q[34]/CLK                 5.7    1753.1

The ungated registers end at a leaf such as ``clkbuf_leaf_4``; a slot
register's clock goes on through the input buffer's clock gate and a
two-level subtree below it, about 77 ps more. The tree builder balances such
a gated branch against a free one only coarsely, and the tree stage mended
early port registers only. On slice-route-9's sign-off layout (the base,
without the tightening) the latest port registers were stage-2 input 6's
slot registers at +45.4 ps (clock-skew-13), under the limit.

Fix (e24f4ee)
-------------

In the tree stage's balancing passes on a global route, each clock gate
whose port registers reach more than 30 ps after the mean at SS takes its
clock from an earlier net of its own branch (the same walk up the buffers
that the spine balancing uses), by the middle of its port registers'
spread, never so far that its earliest port register comes more than 30 ps
before the mean. It is on with ``SLICE_PORT_BALANCE=1``, which follows
``SLICE_ECO_PROVISION`` unless given, so it is off by default. The passes
now also print the port registers' spread.

default-check-1 ran the tree stage of e24f4ee with the defaults on the same
inputs as slice-route-9's: its ``cts.odb`` equals slice-route-9's byte for
byte (``cmp``); the log differs only in the new report lines and the run
time.

The fifth trial
---------------

provision-trial-5's tree stage (``cts.log``)::

    cts: before balancing: 504 core_clk port registers  -31.1 to  +58.9 ps of the mean at the slow corner
    cts: _12776_                                   17 port registers  +55.9 to  +56.8 ps of the mean, moved  -64.4 ps
    ...
    cts: pass 1 moved 55 spine branches and 7 port register branches, removed 4 idle delay buffers
    cts: after pass 1: 504 core_clk port registers  -13.0 to  +46.3 ps of the mean at the slow corner
    cts: pass 2 moved 31 spine branches and 3 port register branches, removed 1 idle delay buffers
    cts: after pass 2: 504 core_clk port registers  -16.1 to  +29.9 ps of the mean at the slow corner
    cts: after pass 3: 504 core_clk port registers  -16.4 to  +24.0 ps of the mean at the slow corner

The slice routed; the hold stage put in 224 delay buffers and left 32
endpoints without one for lack of setup slack; the final stage split and
sized nothing for slew and its setup check found no endpoint under 3 ps.
The ECO stage read the 116 grant endpoints at +145.5 ps of setup at SS on
the base (``eco: base: 116 grant endpoints, worst setup slack 145.5 ps at
SS``), above the 120 ps asked for.

Its sign-off::

    PASS  clocks       13 of 13 items passed, 657 s
    FAIL  slack        34 of 36 items passed, 229 s
            fail hold/func/FF: -0.002464 ns (at least 0), xnet_s_in[47] to g_cluster[3].u_cluster/xnet_n_in[31]; 4 of 5763 endpoints miss, by 0.004618 ns in all
            fail hold/shift/FF: -0.00329 ns (at least 0), xnet_s_in[47] to g_cluster[3].u_cluster/xnet_n_in[31]; 5 of 5769 endpoints miss, by 0.008236 ns in all
    SIGNOFF FAIL slice (not signed off): 24 passed; failed: power, ir, slack, levels, record; not applicable: lock, frozen, antenna, rebuilt, faults

- The port registers' clock spread now passes: core_clk port registers
  within 28.4 ps of the mean at SS, 22.9 ps at TT and 21.0 ps at FF (limit
  58.8 ps), where the two earlier builds with the tightening read 62.9 and
  70.5 ps.
- Setup +5.6 ps at SS. Hold misses by 2.5 ps (func) and 3.3 ps (shift) at
  FF at cluster 3's X-net inputs. The worst, ``xnet_n_in[31]``, stood at
  -13.8 ps of hold with 37.9 ps of setup before the hold stage, which
  bought one of the three buffers that its 10 ps target asks for (30 ps of
  setup a buffer; ``holdfix: ... short of its target``). The post-route
  stage read cluster 3's registers +15.6 ps after the top's mean at SS.
- power, IR, levels and record failed because the cluster's sign-off was
  not run in the trial's folder (the same cluster passed as
  cluster-signoff-14): without it the power item has no cluster figure.
- The mutants passed, with survivors 5, 18 and 29 (29 is the equivalent
  mutant of the README).

What is open
------------

The provision's tightening stays off by default. Its remaining miss is the
hold stage's buffer allowance at cluster inputs with little setup slack, the
item the README lists for the hold stage; no build from an empty folder has
been made with e24f4ee and the tightening.
