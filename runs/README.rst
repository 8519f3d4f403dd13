Runs
====

Each row is a run that decided something, failed ones too, with its record.
Timing is at the slow corner (SS, 0.63 V, 100 C) in the func mode with 5% OCV
and 35 ps of setup uncertainty. Before the clock tree, clocks are ideal and
hold is not judged (shown as -). Area is standard-cell area without the
memories.

=====================  =======  ==================  =======  ==========  ========  ==========  ========  ===  ==========
run                    level    stage reached       RTL      WNS (ps)    TNS (ps)  hold (ps)   overflow  DRC  area (um2)
=====================  =======  ==================  =======  ==========  ========  ==========  ========  ===  ==========
`synth-ce8`_           cluster  synthesis, 8 elem.  33d8a23  -           -         -           -         -    4,147
`place-ce6-1`_         cluster  placement           33d8a23  -299        -7,771    -           -         -    -
`place-ce6-2`_         cluster  placement           5c9bca0  -68.6       -510      -           -         -    -
`place-ce6-3`_         cluster  placement           50968c3  -70.3       -6,502    -           -         -    -
`place-ce6-4`_         cluster  placement           c7424b5  +15.5       0         -           -         -    3,329
`slice-place-1`_       slice    placement           50968c3  -158        -50,204   -           -         -    -
`slice-place-2`_       slice    placement           c7424b5  +1.6        0         -           -         -    1,182
`cluster-route-1`_     cluster  detailed routing    c7424b5  +1.2 (grt)  0         +6.8 (FF)   0         0    -
`slice-groute-1`_      slice    global routing      c7424b5  -103.3      -         -17.3 (FF)  0         -    -
`cluster-final-1`_     cluster  GDS, extracted      c7424b5  +6.1        0         +4.8 (FF)   0         0    -
`cluster-signoff-1`_   cluster  SIGNOFF PASS        c7424b5  +3.8        0         +6.4 (FF)   0         0    3,772
`slice-groute-2`_      slice    global routing      c7424b5  -25.9       -276      +2.8 (FF)   0         -    -
`slice-groute-3`_      slice    detailed, stopped   c7424b5  +3.8 (grt)  0         +1.1 (FF)   0         107  -
`slice-route-1`_       slice    detailed routing    c7424b5  +5.2 (grt)  0         -15.4 (FF)  0         0    -
`cluster-make-1`_      cluster  SIGNOFF FAIL        c7424b5  +5.1        0         +4.2 (FF)   0         0    3,730
`slice-signoff-1`_     slice    sign-off, failed    c7424b5  +2.2        0         -12.4 (FF)  0         0    -
`slice-route-2`_       slice    GDS                 c7424b5  +1.4 (grt)  0         +14.8 (FF)  0         0    -
`slice-signoff-2`_     slice    SIGNOFF OPEN        c7424b5  -1.4        -1.4      -6.1 (FF)   0         0    1,842
`cluster-make-2`_      cluster  timing sign-off     c7424b5  +5.2        0         -2.7 (FF)   0         0    -
`cluster-place-3`_     cluster  placement, 2:1      c7424b5  +15.2       0         -           -         -    -
`cluster-route-3`_     cluster  detailed routing    c7424b5  +1.9 (grt)  0         +7.5 (FF)   0         0    -
`cluster-signoff-3`_   cluster  SIGNOFF PASS        c7424b5  +11.3       0         +4.8 (FF)   0         0    3,887
`slice-groute-4`_      slice    global routing      c7424b5  -18.0       -562      +1.3 (FF)   0         -    -
`slice-groute-5`_      slice    global routing      c7424b5  -42.7       -1,055    -2.1 (FF)   0         -    -
`slice-groute-6`_      slice    global routing      c7424b5  -25.8       -553      -1.5 (FF)   0         -    -
`slice-groute-7`_      slice    global routing      c7424b5  -6.4        -8.3      -1.5 (FF)   0         -    -
`slice-route-3`_       slice    detailed routing    c7424b5  -12.0       -22.5     -11.4 (FF)  0         0    -
`slice-signoff-3`_     slice    SIGNOFF FAIL        c7424b5  -21.4       -52.2     -6.9 (FF)   0         0    1,991
`slice-ir-3`_          slice    drop, 2:1 points    c7424b5  -           -         -           -         -    -
`flat-timing-3`_       both     flat, earlier       c7424b5  -56.5       -8,848    -6.1 (FF)   -         -    -
`eco-trial-1`_         slice    ECO, routed         c7424b5  -66.2       -339      -6.1 (FF)   -         0    -
`flat-timing-4`_       both     flat, 2:1           c7424b5  -12.0       -         -14.1 (FF)  -         -    -
`clock-skew-2`_        slice    clock spread, 2:1   c7424b5  -           -         -           -         -    -
`cluster-make-3`_      cluster  GDS, rebuilt        c7424b5  +1.9 (grt)  0         +7.5 (FF)   0         0    -
`cluster-signoff-4`_   cluster  SIGNOFF PASS        c7424b5  +10.3       0         +4.5 (FF)   0         0    3,887
`slice-groute-8`_      slice    global routing      c7424b5  -4.5        -         -2.4 (FF)   0         -    -
`slice-route-4`_       slice    detailed routing    c7424b5  -25.6       -         -1.4 (FF)   0         0    -
`slice-signoff-4`_     slice    SIGNOFF FAIL        c7424b5  -1.6        -1.7      +2.3 (FF)   0         0    1,877
`slice-signoff-5`_     slice    SIGNOFF FAIL        c7424b5  -0.8        -0.8      +2.3 (FF)   0         0    1,877
`slice-final-6`_       slice    final, not judged   c7424b5  -4.8        -         -           0         0    -
`flat-timing-5`_       both     flat, rebuilt       c7424b5  +4.1        0         -0.9 (FF)   -         -    -
`clock-skew-3`_        slice    clock spread        c7424b5  -           -         -           -         -    -
`eco-2`_               eco      ECO, routed         c7424b5  +8.9        -         +1.5 (FF)   -         -    -
`eco-signoff-2`_       eco      SIGNOFF FAIL        c7424b5  -1.6        -1.6      +3.0 (FF)   -         158  1,900
`view-check-1`_        slice    hold, two views     c7424b5  -           -         +14.0 (FF)  -         -    -
`slice-groute-9`_      slice    global routing      c7424b5  -17.6       -         -2.6 (FF)   0         -    -
`slice-groute-10`_     slice    global routing      c7424b5  +4.4        0         -2.6 (FF)   0         -    -
`slice-route-5`_       slice    GDS, flow extr.     c7424b5  +22.9       0         -0.2 (FF)   0         0    -
`slice-signoff-6`_     slice    SIGNOFF FAIL        c7424b5  +12.9       0         +5.1 (FF)   0         0    1,889
`flat-timing-6`_       both     flat                c7424b5  +22.7       0         -0.2 (FF)   -         -    -
`clock-skew-4`_        slice    clock spread        c7424b5  -           -         -           -         -    -
`eco-3`_               eco      ECO, routed         c7424b5  -1.6        -         +3.0 (FF)   -         0    -
`cluster-make-4`_      cluster  GDS, rebuilt        c7424b5  +1.9 (grt)  0         +7.5 (FF)   0         0    -
`cluster-signoff-5`_   cluster  SIGNOFF PASS        c7424b5  +12.3       0         +5.5 (FF)   0         0    3,887
`slice-signoff-7`_     slice    SIGNOFF FAIL        c7424b5  +10.7       0         +1.0 (FF)   0         0    1,886
`slice-final-7`_       slice    GDS, wires split    c7424b5  +4.5        0         +1.0 (FF)   0         0    -
`slice-signoff-8`_     slice    SIGNOFF PASS        c7424b5  +4.5        0         +1.0 (FF)   0         0    1,888
`eco-4`_               eco      ECO, routed         c7424b5  +18.0       0         -           -         0    -
`eco-signoff-4`_       eco      SIGNOFF PASS        c7424b5  +5.3        0         +2.3 (FF)   0         0    1,911
`flat-timing-7`_       both     flat                c7424b5  +12.2       0         -2.4 (FF)   -         -    -
`clock-skew-5`_        slice    clock spread        c7424b5  -           -         -           -         -    -
`views-bound-1`_       slice    hold, stopped       c7424b5  +2.0 (grt)  0         -18.7 (FF)  0         -    -
`tree-balance-1`_      slice    SIGNOFF FAIL        c7424b5  -6.6        -6.9      +2.3 (FF)   0         0    1,895
`clock-skew-6`_        slice    clock spread        c7424b5  -           -         -           -         -    -
`slice-signoff-9`_     slice    SIGNOFF FAIL        c7424b5  +2.7        0         +1.9 (FF)   0         0    1,895
`eco-5`_               eco      SIGNOFF FAIL        c7424b5  -0.6        -0.6      +3.2 (FF)   0         0    1,918
`cluster-signoff-6`_   cluster  SIGNOFF PASS        c7424b5  +12.3       0         +5.5 (FF)   0         0    3,887
`slice-signoff-10`_    slice    SIGNOFF PASS        c7424b5  +2.7        0         +1.9 (FF)   0         0    1,895
`eco-6`_               eco      ECO, routed         c7424b5  +72.2       -         +26.5 (FF)  -         0    -
`eco-signoff-6`_       eco      SIGNOFF PASS        c7424b5  +0.9        0         +3.3 (FF)   0         0    1,918
`flat-timing-8`_       both     flat                c7424b5  +10.2       0         -1.4 (FF)   -         -    -
`clock-skew-7`_        slice    clock spread        c7424b5  -           -         -           -         -    -
`skew-estimate-1`_     slice    clock estimates     c7424b5  -           -         -           -         -    -
`hold-cost-1`_         slice    buffer delays       c7424b5  -           -         -           -         -    -
`tree-balance-2`_      slice    detailed routing    c7424b5  +1.8 (grt)  0         -4.4 (grt)  0         0    -
`slice-views-1`_       slice    views               c7424b5  -           -         -           -         -    -
`cluster-make-5`_      cluster  GDS, from empty     c7424b5  -           -         -           -         -    -
`cluster-signoff-7`_   cluster  SIGNOFF PASS        c7424b5  +9.1        0         +4.4 (FF)   0         0    3,887
`slice-signoff-11`_    slice    sign-off, 2 groups  c7424b5  -6.8        -8.8      -1.6 (FF)   0         0    -
`eco-7`_               eco      ECO, routed         c7424b5  +15.7       -         -9.5 (FF)   -         -    -
`clock-skew-8`_        slice    clock spread        c7424b5  -           -         -           -         -    -
`flat-timing-9`_       both     flat                c7424b5  +4.3        0         -4.8 (FF)   -         -    -
`postroute-trial-1`_   slice    post-route stage    c7424b5  -8.1        -         -5.3 (FF)   -         -    -
`postroute-trial-2`_   slice    post-route stage    c7424b5  -1.0        -         -2.6 (FF)   -         -    -
`slice-signoff-12`_    slice    sign-off, 2 groups  c7424b5  +3.4        0         -5.2 (FF)   0         0    -
`eco-8`_               eco      ECO, stopped        c7424b5  -           -         -           -         -    -
`postroute-trial-3`_   slice    post-route stage    c7424b5  +2.4        -         -0.8 (FF)   -         -    -
`cluster-signoff-8`_   cluster  SIGNOFF PASS        c7424b5  +9.1        0         +4.4 (FF)   0         0    3,887
`slice-signoff-13`_    slice    SIGNOFF FAIL        c7424b5  -2.9        -5.2      +2.0 (FF)   0         0    1,896
`eco-9`_               eco      ECO, routed         c7424b5  +51.7       -         +29.5 (FF)  -         0    -
`eco-signoff-9`_       eco      SIGNOFF FAIL        c7424b5  -4.2        -7.9      +4.2 (FF)   0         0    1,919
`flat-timing-10`_      both     flat                c7424b5  +6.2        0         -1.1 (FF)   -         -    -
`clock-skew-9`_        slice    clock spread        c7424b5  -           -         -           -         -    -
`reference-1`_         slice    timing read again   c7424b5  -2.87       -         -           -         -    -
`slice-signoff-14`_    slice    timing, routing     c7424b5  -2.7        -2.7      +4.2 (FF)   0         0    -
`slice-signoff-15`_    slice    timing, routing     c7424b5  +3.2        0         +2.7 (FF)   0         0    -
`slice-signoff-16`_    slice    timing, routing     c7424b5  +3.2        0         +2.7 (FF)   0         0    -
`cluster-signoff-9`_   cluster  SIGNOFF PASS        c7424b5  +9.1        0         +4.4 (FF)   0         0    3,887
`slice-signoff-17`_    slice    SIGNOFF PASS        c7424b5  +3.2        0         +2.7 (FF)   0         0    1,920
`eco-10`_              eco      ECO, routed         c7424b5  +2.0        0         +2.4 (FF)   -         0    -
`eco-signoff-10`_      eco      SIGNOFF FAIL        c7424b5  +2.1        0         +2.4 (FF)   0         0    1,943
`eco-signoff-10a`_     eco      SIGNOFF PASS        c7424b5  +2.1        0         +2.4 (FF)   0         0    1,943
`flat-timing-11`_      both     flat                c7424b5  +14.3       0         +0.5 (FF)   -         -    -
`clock-skew-10`_       slice    clock spread        c7424b5  -           -         -           -         -    -
`provision-trial-1`_   slice    hold stage, stop    c7424b5  +11.7 grt   0         -5.3 (FF)   0         -    -
`provision-trial-2`_   slice    SIGNOFF PASS        c7424b5  +7.0        0         +3.0 (FF)   0         0    1,923
`cluster-signoff-10`_  cluster  SIGNOFF PASS        c7424b5  +12.3       0         +5.5 (FF)   0         0    3,887
`slice-signoff-18`_    slice    SIGNOFF FAIL        c7424b5  -0.24       -0.24     +5.2 (FF)   0         0    1,913
`eco-11`_              eco      ECO, routed         c7424b5  +67.8       -         +27.7 (FF)  -         0    -
`eco-signoff-11`_      eco      SIGNOFF PASS        c7424b5  +1.0        0         +5.2 (FF)   0         0    1,936
`cluster-signoff-11`_  cluster  SIGNOFF PASS        c7424b5  +12.3       0         +5.5 (FF)   0         0    3,887
`slice-signoff-19`_    slice    SIGNOFF FAIL        c7424b5  -3.9        -3.9      +6.3 (FF)   0         0    1,903
`eco-12`_              eco      ECO, routed         c7424b5  +68.3       -         +29.2 (FF)  -         0    -
`eco-signoff-12`_      eco      SIGNOFF FAIL        c7424b5  -5.6        -5.6      +3.8 (FF)   0         0    1,926
`flat-timing-12`_      both     flat                c7424b5  +8.7        0         +2.9 (FF)   -         -    -
`clock-skew-11`_       slice    clock spread        c7424b5  -           -         -           -         -    -
`flat-timing-13`_      both     flat                c7424b5  +5.2        0         +3.5 (FF)   -         -    -
`clock-skew-12`_       slice    clock spread        c7424b5  -           -         -           -         -    -
`swap-trial-1`_        slice    timing group only   c7424b5  +2.2        0         +5.2 (FF)   -         -    -
`cluster-make-8`_      cluster  GDS, from empty     c7424b5  -           -         -           -         -    -
`cluster-signoff-12`_  cluster  SIGNOFF PASS        c7424b5  +8.6        0         +5.1 (FF)   0         0    3,887
`slice-route-6`_       slice    detailed, stopped   c7424b5  -           -         -           -         25   -
`slice-route-7`_       slice    detailed routing    c7424b5  -           -         -           -         0    -
`cluster-make-9`_      cluster  GDS, from empty     c7424b5  -           -         -           -         -    -
`cluster-signoff-13`_  cluster  SIGNOFF PASS        c7424b5  +10.2       0         +4.3 (FF)   0         0    3,887
`slice-route-8`_       slice    final stage         c7424b5  -12.9       -         -           -         0    -
`slice-signoff-20`_    slice    SIGNOFF FAIL        c7424b5  -12.9       -22.0     +4.1 (FF)   0         -    -
`provision-trial-3`_   slice    SIGNOFF FAIL        c7424b5  +6.2        0         +3.2 (FF)   0         0    1,916
`cluster-make-10`_     cluster  GDS, from empty     c7424b5  -           -         -           -         -    -
`cluster-signoff-14`_  cluster  SIGNOFF PASS        c7424b5  +9.1        0         +4.4 (FF)   0         0    3,887
`slice-route-9`_       slice    final stage         c7424b5  +8.2        0         +2.5 (FF)   -         0    -
`slice-signoff-21`_    slice    SIGNOFF PASS        c7424b5  +10.0       0         +3.0 (FF)   0         0    1,930
`repeater-trial-1`_    slice    post-route stage    c7424b5  +4.7        0         +3.7 (FF)   -         0    -
`eco-13`_              eco      ECO, routed         c7424b5  +58.0       -         +29.3 (FF)  -         0    -
`eco-signoff-13`_      eco      SIGNOFF PASS        c7424b5  +7.3        0         +2.7 (FF)   0         0    1,953
`flat-timing-14`_      both     flat                c7424b5  +21.0       0         +1.7 (FF)   -         -    -
`clock-skew-13`_       slice    clock spread        c7424b5  -           -         -           -         -    -
`provision-trial-4`_   slice    global routing      c7424b5  +3.3        0         -7.5 (FF)   -         -    -
`default-check-1`_     slice    tree stage          c7424b5  -           -         -           -         -    -
`provision-trial-5`_   slice    SIGNOFF FAIL        c7424b5  +5.6        0         -3.3 (FF)   0         0    1,900
`cluster-make-11`_     cluster  GDS, from empty     c7424b5  +8.9        0         +5.0 (FF)   -         0    -
`cluster-signoff-15`_  cluster  SIGNOFF PASS        c7424b5  +8.6        0         +5.1 (FF)   0         0    3,887
`slice-route-10`_      slice    final stage         c7424b5  +6.0        0         +1.3 (FF)   -         0    -
`eco-14`_              eco      ECO, routed         c7424b5  +77.8       -         +28.2 (FF)  -         0    -
`slice-signoff-22`_    slice    SIGNOFF PASS        c7424b5  +5.2        0         +0.7 (FF)   0         0    1,911
`eco-signoff-14`_      eco      SIGNOFF FAIL        c7424b5  -1.2        -1.2      +1.6 (FF)   0         0    1,934
`checks-early-1`_      both     project checks      c7424b5  -           -         -           -         -    -
`flat-timing-15`_      both     flat                c7424b5  +16.1       0         -3.0 (FF)   -         -    -
`clock-skew-14`_       slice    clock spread        c7424b5  -           -         -           -         -    -
`size-trial-1`_        slice    post-route stage    c7424b5  -           -         -           -         -    -
`cluster-make-12`_     cluster  GDS, from empty     c7424b5  +5.1        0         +3.6 (FF)   -         0    -
`cluster-signoff-16`_  cluster  sign-off, stopped   c7424b5  -           -         -3.2 (FF)   -         -    -
`budget-check-1`_      cluster  sdc item, old SDC   c7424b5  -           -         -           -         -    -
`cluster-signoff-17`_  cluster  sign-off, stopped   c7424b5  -           -         -           -         -    -
`cluster-signoff-18`_  cluster  SIGNOFF PASS        c7424b5  +3.4        0         +3.8 (FF)   0         0    3,916
`slice-route-11`_      slice    GDS, from empty     c7424b5  +2.0        0         -4.4 (FF)   0         0    -
`slice-signoff-23`_    slice    SIGNOFF FAIL        c7424b5  +1.2        0         -5.0 (FF)   0         0    1,901
`flat-timing-16`_      both     flat                c7424b5  +11.4       0         -7.9 (FF)   -         -    -
`clock-skew-15`_       slice    clock spread        c7424b5  -           -         -           -         -    -
`eco-15`_              eco      GDS                 c7424b5  +0.8        0         -3.2 (FF)   -         0    -
`eco-signoff-15`_      eco      SIGNOFF FAIL        c7424b5  +4.5        0         -4.6 (FF)   0         0    1,923
`checks-2`_            both     project checks      c7424b5  -           -         -           -         -    -
`trim-estimate-1`_     slice    estimate check      c7424b5  -           -         -           -         -    -
`trim-trial-1`_        slice    global routing      c7424b5  -4.4        -20.9     -8.2 (FF)   0         -    -
`slice-route-12`_      slice    GDS                 c7424b5  +2.5        0         +2.2 (FF)   0         0    -
`slice-signoff-24`_    slice    FAIL, stale row     c7424b5  +1.9        0         +2.0 (FF)   0         0    1,900
`slice-signoff-25`_    slice    SIGNOFF PASS        c7424b5  +1.9        0         +2.0 (FF)   0         0    1,900
`eco-16`_              eco      GDS                 c7424b5  +2.0        0         +4.1 (FF)   -         0    -
`eco-signoff-16`_      eco      SIGNOFF PASS        c7424b5  +2.5        0         +3.0 (FF)   0         0    1,922
`checks-early-2`_      both     checks, flow RC     c7424b5  +12.3       0         -1.1 (FF)   -         -    -
`flat-timing-17`_      both     flat                c7424b5  +12.3       0         -1.1 (FF)   -         -    -
`clock-skew-16`_       slice    clock spread        c7424b5  -           -         -           -         -    -
`checks-3`_            both     project checks      c7424b5  -           -         -           -         -    -
`cluster-views-1`_     cluster  views, 3 corners    c7424b5  -           -         -           -         -    -
`slack-tables-1`_      slice    slack, new views    c7424b5  +10.6       0         -1.6 (FF)   -         -    -
`slice-route-13`_      slice    GDS                 c7424b5  +5.8        0         +5.2 (FF)   0         0    -
`slice-signoff-26`_    slice    SIGNOFF PASS        c7424b5  +5.5        0         +6.0 (FF)   0         0    1,895
`eco-17`_              eco      GDS                 c7424b5  +5.0        0         +4.8 (FF)   -         0    -
`eco-signoff-17`_      eco      SIGNOFF PASS        c7424b5  +5.0        0         +4.8 (FF)   0         0    1,918
`checks-early-3`_      both     checks, flow RC     c7424b5  +7.1        0         +5.3 (FF)   -         -    -
`flat-timing-18`_      both     flat                c7424b5  +7.1        0         +5.3 (FF)   -         -    -
`clock-skew-17`_       slice    clock spread        c7424b5  -           -         -           -         -    -
`checks-4`_            both     project checks      c7424b5  -           -         -           -         -    -
`cluster-signoff-19`_  cluster  SIGNOFF PASS        c7424b5  +3.4        0         +3.8 (FF)   0         0    3,916
`cluster-make-13`_     cluster  GDS, from empty     c7424b5  +5.2        0         -11.3 (FF)  -         0    -
`grt-sram-1`_          cluster  global routing      c7424b5  +4.3        0         +5.8 (FF)   0         -    -
`grt-sram-2`_          cluster  global routing      c7424b5  +2.4        0         +2.0 (FF)   0         -    -
`cluster-make-14`_     cluster  GDS                 c7424b5  +12.1       0         +5.3 (FF)   -         0    -
`cluster-signoff-20`_  cluster  SIGNOFF PASS        c7424b5  +11.6       0         +5.3 (FF)   0         0    3,945
`slice-route-14`_      slice    GDS                 c7424b5  +4.1        0         +4.7 (FF)   0         0    -
`slice-signoff-27`_    slice    SIGNOFF PASS        c7424b5  +2.4        0         +4.0 (FF)   0         0    1,923
`eco-18`_              eco      GDS                 c7424b5  +2.1        0         +6.7 (FF)   -         0    -
`checks-5`_            both     project checks      c7424b5  -           -         -           -         -    -
`flat-timing-19`_      both     flat                c7424b5  +4.2        0         +4.4 (FF)   -         -    -
`clock-skew-18`_       slice    clock spread        c7424b5  -           -         -           -         -    -
`eco-signoff-18`_      eco      SIGNOFF PASS        c7424b5  +2.0        0         +4.7 (FF)   0         0    1,945
`outline-1`_           both     project check       c7424b5  -           -         -           -         -    -
`hold-correlation-1`_  cluster  hold per endpoint   c7424b5  -           -         -           -         -    -
`repair-hold-1`_       cluster  tree repair         c7424b5  +20.0       0         -3.8 (FF)   -         -    -
`grt-hold-1`_          cluster  global routing      c7424b5  +8.7        0         +1.6 (FF)   0         -    -
`grt-hold-2`_          cluster  global routing      c7424b5  +0.7        0         +6.7 (FF)   0         -    -
`cluster-make-15`_     cluster  GDS                 c7424b5  +3.0        0         +8.8 (FF)   -         0    -
`cluster-signoff-21`_  cluster  SIGNOFF PASS        c7424b5  +5.2        0         +8.6 (FF)   0         0    3,855
`slice-route-15`_      slice    GDS                 c7424b5  +2.3        0         +3.7 (FF)   0         0    -
`outline-2`_           both     project check       c7424b5  -           -         -           -         -    -
`eco-19`_              eco      GDS                 c7424b5  +1.7        0         +6.3 (FF)   -         0    -
`slice-signoff-28`_    slice    SIGNOFF FAIL        c7424b5  -1.1        -2.0      +2.4 (FF)   0         0    1,899
`checks-6`_            both     project checks      c7424b5  -           -         -           -         -    -
`flat-timing-20`_      both     flat                c7424b5  +1.0        0         +3.0 (FF)   -         -    -
`clock-skew-19`_       slice    clock spread        c7424b5  -           -         -           -         -    -
`eco-signoff-19`_      eco      SIGNOFF FAIL        c7424b5  -1.8        -4.2      +2.7 (FF)   0         0    1,922
=====================  =======  ==================  =======  ==========  ========  ==========  ========  ===  ==========

The placement rows come from the flow at 3eacf04 (cluster) and de05653
(slice), the first routing rows from the flow at b07b886, all on RTL c7424b5.
slice-groute-2 ran the flow of 5e87068 with the second M5 track pattern,
slice-groute-3 the flow of cf27729, slice-route-1 and slice-signoff-1 the
flow of 851bb17, and cluster-make-1 the cluster flow of cf27729. In slice-route-1 the
hold figure is after detailed routing with extracted parasitics, before the
hold repair stage. slice-route-2, slice-signoff-2 and cluster-make-2 ran the
flow committed with their record; cluster-make-2 was judged by ``signoff run
--only slack,clocks`` alone. The flat timing of slice-signoff-2 (run
flat-timing-2) is in the same record.

The 2:1 runs use the flow of each row's record: cluster-place-3 to
cluster-signoff-3 the cluster flow of 9c1b871, built by make from an empty
build folder; slice-groute-4 the slice flow of 9eb2379 on the first
planning views; slice-groute-5 and -6 the corrected views and budgets of
6aa515d (-6 with the hold change of the same commit made to work); and
slice-groute-7 the flow of 6aa515d, which added the last setup repair;
slice-route-3 and slice-signoff-3 the slice flow of 54e7d83 (post-route
clock balance) with the feed points of this record's commit. In
slice-route-3 the figures are the flow's own timing after the post-route
stages, both corners in one session. flat-timing-3 timed the layouts of
slice-signoff-2 and cluster-signoff-1 with the flat-timing script of
219830b.
eco-trial-1 ran the ECO flow of d3a054c on a copy of the slice-signoff-2
layout, whose timing it reports against.
flat-timing-4 and clock-skew-2 timed the layouts of slice-signoff-3 and
cluster-signoff-3; their logs were not kept, and the figures are those that
the pending rows carried. The rebuilt rows come from one ``make`` of both
levels from an empty build folder on a new machine: cluster-make-3 and
cluster-signoff-4 with the cluster flow of 9c1b871, slice-groute-8 and
slice-route-4 with the slice flow of 1465036, slice-signoff-4 with the
stages after routing of a6707dd, slice-signoff-5 with the post-route repair
to 15 ps of the commit that records it. In slice-route-4 the figures are
the extracted timing before the hold stage; in slice-final-6 the flow's own
extraction. flat-timing-5 and clock-skew-3 timed slice-signoff-5's layout.
eco-2 and eco-signoff-2 ran the ECO flow of the commit that records them
on the slice-signoff-5 base; eco-2's figures are the flow's own extraction,
and the DRC column of eco-signoff-2 counts the router's rule faults.
The rows from views-bound-1 on use the flow of the commit that their record
names for each: views-bound-1 55bdba5 (its figures are the flow's global
route and its hold stage's lists, read while it ran; its folder was not
kept), tree-balance-1 and clock-skew-6 e95604b with the hold stage of
8af03a9, slice-signoff-9 and eco-5 8af03a9 with release 1.0's tree, and the
release run (cluster-signoff-6 to clock-skew-7) 15164e7. In eco-5's row the
timing is its sign-off's; in eco-6's row the grant endpoints' worst setup and
hold in the flow's extraction.

The rows from skew-estimate-1 on are in the record of the spine balancing.
skew-estimate-1 and hold-cost-1 read tree-balance-1's and release 1.1's
layouts; tree-balance-2 ran the tree stage of c554ff0 on release 1.1's
placement (its figures are the global-route stage's, with platform wire
figures); slice-views-1 ran the view script of 35f4870 on release 1.1's
slice. The first release run (cluster-signoff-7 to flat-timing-9) built the
cluster at f526d83 and the slice from placement at 60a5cd9, its views at
35f4870; the second (slice-signoff-12, eco-8) the slice from the tree stage
at 7213690; the third (cluster-signoff-8 to clock-skew-9) the slice from
placement at b071a8c. slice-signoff-11 and -12 ran ``--only timing,routing``. reference-1 read
slice-signoff-13's layout (its row gives the slow corner alone, as sign-off).
slice-signoff-14 and -15 built the slice from the tree stage at 53b5256 on the
third run's cluster and scan stitch, without and with the spine balancing;
-16 is -15's slice after the final stage of 8b1f7ac; these three ran
``--only timing,routing``. The release run after them (cluster-signoff-9 to
clock-skew-10) ran ``make signoff`` on -16's databases at 8b1f7ac, and
eco-signoff-10a ran the ECO's sign-off again at d429da4 after its pending row
was removed. eco-10's row gives the flow's extraction of the whole ECO
revision.
provision-trial-2 built provision-trial-1's slice from the hold stage on with
the flow of cde27d6, on release 1.2's cluster; its row is the slice's
sign-off (the ECO revision passed at +7.4 and +4.2 ps). cluster-signoff-10 to
eco-signoff-11 are ``make signoff`` from an empty folder at 3dd562d, and
cluster-signoff-11 to eco-signoff-12 the same at d711d6f, with the
provision's tightening on; eco-11's and eco-12's rows give the grant
endpoints' worst setup and hold in the flow's extraction after the ECO.
flat-timing-12 and clock-skew-11 ran by hand on the first of those builds'
layouts, flat-timing-13 and clock-skew-12 on the second's.
swap-trial-1 is sign-off's timing group alone on a copy of
slice-signoff-18's database with one input buffer swapped to LVT.
cluster-make-8 to slice-route-6 are ``make signoff`` from an empty folder at
34fd209 on a replaced machine, stopped by hand in the slice's detailed
routing; slice-route-7 is that slice again from its power grid stage on at
4b21674, on the same cluster, in a copy of that build folder.
cluster-make-9 to slice-signoff-20 are ``make signoff`` from an empty folder
at 9c56fb4; slice-route-8's WNS is the final stage's setup check at SS.
provision-trial-3 is the slice at 9c56fb4 with the provision's tightening on
cluster-make-8's databases, built and signed off by hand.
cluster-make-10 to slice-signoff-21 are ``make signoff`` from an empty folder
at fdc370f (the cluster built at bc704ab from the same cluster files);
slice-route-9's figures are the final stage's own extraction, and
slice-signoff-21 ran by hand beside ``make``, with an output folder of its
own. repeater-trial-1 is fdc370f's
slice placement on cluster-make-9's databases, to the post-route stage.
eco-7's and eco-9's rows give the flow's extraction: eco-7's the whole ECO
revision's worst setup and hold, eco-9's the grant endpoints'. The
post-route trials ran on slice-signoff-11's (1, 2) and slice-signoff-12's (3)
hold stages and give the post-route stage's own timing after its repair.

.. _synth-ce8: 2026-12-21-element-count.rst
.. _place-ce6-1: 2026-12-21-cluster-placement.rst
.. _place-ce6-2: 2026-12-21-cluster-placement.rst
.. _place-ce6-3: 2026-12-21-cluster-placement.rst
.. _place-ce6-4: 2026-12-21-cluster-placement.rst
.. _slice-place-1: 2026-12-21-slice-placement.rst
.. _slice-place-2: 2026-12-21-slice-placement.rst
.. _cluster-route-1: 2026-12-21-cluster-route.rst
.. _slice-groute-1: 2026-12-21-slice-groute.rst
.. _cluster-final-1: 2026-12-21-cluster-route.rst
.. _cluster-signoff-1: 2026-12-21-cluster-signoff.rst
.. _slice-groute-2: 2026-12-21-slice-route.rst
.. _slice-groute-3: 2026-12-21-slice-route.rst
.. _slice-route-1: 2026-12-21-slice-route.rst
.. _cluster-make-1: 2026-12-21-slice-route.rst
.. _slice-signoff-1: 2026-12-21-slice-route.rst
.. _slice-route-2: 2026-12-21-slice-signoff-2.rst
.. _slice-signoff-2: 2026-12-21-slice-signoff-2.rst
.. _cluster-make-2: 2026-12-21-slice-signoff-2.rst
.. _cluster-place-3: 2026-12-22-cluster-2to1.rst
.. _cluster-route-3: 2026-12-22-cluster-2to1.rst
.. _cluster-signoff-3: 2026-12-22-cluster-2to1.rst
.. _slice-groute-4: 2026-12-22-slice-2to1.rst
.. _slice-groute-5: 2026-12-22-slice-2to1.rst
.. _slice-groute-6: 2026-12-22-slice-2to1.rst
.. _slice-groute-7: 2026-12-22-slice-2to1.rst
.. _eco-trial-1: 2026-12-22-eco-trial.rst
.. _slice-route-3: 2026-12-22-slice-2to1.rst
.. _slice-signoff-3: 2026-12-22-slice-2to1.rst
.. _flat-timing-3: 2026-12-22-slice-2to1.rst
.. _slice-ir-3: 2026-12-22-slice-2to1.rst
.. _flat-timing-4: 2026-12-22-rebuild.rst
.. _clock-skew-2: 2026-12-22-rebuild.rst
.. _cluster-make-3: 2026-12-22-rebuild.rst
.. _cluster-signoff-4: 2026-12-22-rebuild.rst
.. _slice-groute-8: 2026-12-22-rebuild.rst
.. _slice-route-4: 2026-12-22-rebuild.rst
.. _slice-signoff-4: 2026-12-22-rebuild.rst
.. _slice-signoff-5: 2026-12-22-rebuild.rst
.. _slice-final-6: 2026-12-22-rebuild.rst
.. _flat-timing-5: 2026-12-22-rebuild.rst
.. _clock-skew-3: 2026-12-22-rebuild.rst
.. _eco-2: 2026-12-22-eco-2.rst
.. _eco-signoff-2: 2026-12-22-eco-2.rst
.. _view-check-1: 2026-12-22-xnet-repeaters.rst
.. _slice-groute-9: 2026-12-22-xnet-repeaters.rst
.. _slice-groute-10: 2026-12-22-xnet-repeaters.rst
.. _slice-route-5: 2026-12-22-xnet-repeaters.rst
.. _slice-signoff-6: 2026-12-22-xnet-repeaters.rst
.. _flat-timing-6: 2026-12-22-xnet-repeaters.rst
.. _clock-skew-4: 2026-12-22-xnet-repeaters.rst
.. _eco-3: 2026-12-22-xnet-repeaters.rst
.. _cluster-make-4: 2026-12-22-release.rst
.. _cluster-signoff-5: 2026-12-22-release.rst
.. _slice-signoff-7: 2026-12-22-release.rst
.. _slice-final-7: 2026-12-22-release.rst
.. _slice-signoff-8: 2026-12-22-release.rst
.. _eco-4: 2026-12-22-release.rst
.. _eco-signoff-4: 2026-12-22-release.rst
.. _flat-timing-7: 2026-12-22-release.rst
.. _clock-skew-5: 2026-12-22-release.rst
.. _views-bound-1: 2026-12-23-hold-and-skew.rst
.. _tree-balance-1: 2026-12-23-hold-and-skew.rst
.. _clock-skew-6: 2026-12-23-hold-and-skew.rst
.. _slice-signoff-9: 2026-12-23-hold-and-skew.rst
.. _eco-5: 2026-12-23-hold-and-skew.rst
.. _cluster-signoff-6: 2026-12-23-hold-and-skew.rst
.. _slice-signoff-10: 2026-12-23-hold-and-skew.rst
.. _eco-6: 2026-12-23-hold-and-skew.rst
.. _eco-signoff-6: 2026-12-23-hold-and-skew.rst
.. _flat-timing-8: 2026-12-23-hold-and-skew.rst
.. _clock-skew-7: 2026-12-23-hold-and-skew.rst
.. _skew-estimate-1: 2026-12-23-spine-balance.rst
.. _hold-cost-1: 2026-12-23-spine-balance.rst
.. _tree-balance-2: 2026-12-23-spine-balance.rst
.. _slice-views-1: 2026-12-23-spine-balance.rst
.. _cluster-make-5: 2026-12-23-spine-balance.rst
.. _cluster-signoff-7: 2026-12-23-spine-balance.rst
.. _slice-signoff-11: 2026-12-23-spine-balance.rst
.. _eco-7: 2026-12-23-spine-balance.rst
.. _clock-skew-8: 2026-12-23-spine-balance.rst
.. _flat-timing-9: 2026-12-23-spine-balance.rst
.. _postroute-trial-1: 2026-12-23-spine-balance.rst
.. _postroute-trial-2: 2026-12-23-spine-balance.rst
.. _slice-signoff-12: 2026-12-23-spine-balance.rst
.. _eco-8: 2026-12-23-spine-balance.rst
.. _postroute-trial-3: 2026-12-23-spine-balance.rst
.. _cluster-signoff-8: 2026-12-23-spine-balance.rst
.. _slice-signoff-13: 2026-12-23-spine-balance.rst
.. _eco-9: 2026-12-23-spine-balance.rst
.. _eco-signoff-9: 2026-12-23-spine-balance.rst
.. _flat-timing-10: 2026-12-23-spine-balance.rst
.. _clock-skew-9: 2026-12-23-spine-balance.rst
.. _reference-1: 2026-12-23-reference-register.rst
.. _slice-signoff-14: 2026-12-23-reference-register.rst
.. _slice-signoff-15: 2026-12-23-reference-register.rst
.. _slice-signoff-16: 2026-12-23-reference-register.rst
.. _cluster-signoff-9: 2026-12-23-reference-register.rst
.. _slice-signoff-17: 2026-12-23-reference-register.rst
.. _eco-10: 2026-12-23-reference-register.rst
.. _eco-signoff-10: 2026-12-23-reference-register.rst
.. _eco-signoff-10a: 2026-12-23-reference-register.rst
.. _flat-timing-11: 2026-12-23-reference-register.rst
.. _clock-skew-10: 2026-12-23-reference-register.rst
.. _provision-trial-1: 2026-12-23-reference-register.rst
.. _provision-trial-2: 2026-12-23-empty-folder-builds.rst
.. _cluster-signoff-10: 2026-12-23-empty-folder-builds.rst
.. _slice-signoff-18: 2026-12-23-empty-folder-builds.rst
.. _eco-11: 2026-12-23-empty-folder-builds.rst
.. _eco-signoff-11: 2026-12-23-empty-folder-builds.rst
.. _cluster-signoff-11: 2026-12-23-empty-folder-builds.rst
.. _slice-signoff-19: 2026-12-23-empty-folder-builds.rst
.. _eco-12: 2026-12-23-empty-folder-builds.rst
.. _eco-signoff-12: 2026-12-23-empty-folder-builds.rst
.. _flat-timing-12: 2026-12-23-empty-folder-builds.rst
.. _clock-skew-11: 2026-12-23-empty-folder-builds.rst
.. _flat-timing-13: 2026-12-23-empty-folder-builds.rst
.. _clock-skew-12: 2026-12-23-empty-folder-builds.rst
.. _swap-trial-1: 2026-12-23-empty-folder-builds.rst
.. _cluster-make-8: 2026-12-24-edge-straps.rst
.. _cluster-signoff-12: 2026-12-24-edge-straps.rst
.. _slice-route-6: 2026-12-24-edge-straps.rst
.. _slice-route-7: 2026-12-24-edge-straps.rst
.. _cluster-make-9: 2026-12-24-rebuild-9c56fb4.rst
.. _cluster-signoff-13: 2026-12-24-rebuild-9c56fb4.rst
.. _slice-route-8: 2026-12-24-rebuild-9c56fb4.rst
.. _slice-signoff-20: 2026-12-24-rebuild-9c56fb4.rst
.. _provision-trial-3: 2026-12-24-rebuild-9c56fb4.rst
.. _cluster-make-10: 2026-12-24-xnet-repeaters.rst
.. _cluster-signoff-14: 2026-12-24-xnet-repeaters.rst
.. _slice-route-9: 2026-12-24-xnet-repeaters.rst
.. _slice-signoff-21: 2026-12-24-xnet-repeaters.rst
.. _repeater-trial-1: 2026-12-24-xnet-repeaters.rst
.. _eco-13: 2026-12-24-xnet-repeaters.rst
.. _eco-signoff-13: 2026-12-24-xnet-repeaters.rst
.. _flat-timing-14: 2026-12-24-xnet-repeaters.rst
.. _clock-skew-13: 2026-12-24-xnet-repeaters.rst
.. _provision-trial-4: 2026-12-24-port-balance.rst
.. _default-check-1: 2026-12-24-port-balance.rst
.. _provision-trial-5: 2026-12-24-port-balance.rst
.. _cluster-make-11: 2026-12-24-make-signoff-dd3fba9.rst
.. _cluster-signoff-15: 2026-12-24-make-signoff-dd3fba9.rst
.. _slice-route-10: 2026-12-24-make-signoff-dd3fba9.rst
.. _eco-14: 2026-12-24-make-signoff-dd3fba9.rst
.. _slice-signoff-22: 2026-12-24-make-signoff-dd3fba9.rst
.. _eco-signoff-14: 2026-12-24-make-signoff-dd3fba9.rst
.. _checks-early-1: 2026-12-24-make-signoff-dd3fba9.rst
.. _flat-timing-15: 2026-12-24-make-signoff-dd3fba9.rst
.. _clock-skew-14: 2026-12-24-make-signoff-dd3fba9.rst
.. _size-trial-1: 2026-12-24-make-signoff-dd3fba9.rst
.. _cluster-make-12: 2026-12-25-output-budgets.rst
.. _cluster-signoff-16: 2026-12-25-output-budgets.rst
.. _budget-check-1: 2026-12-25-output-budgets.rst
.. _cluster-signoff-17: 2026-12-25-output-budgets.rst
.. _cluster-signoff-18: 2026-12-25-output-budgets.rst
.. _slice-route-11: 2026-12-25-output-budgets.rst
.. _slice-signoff-23: 2026-12-25-output-budgets.rst
.. _flat-timing-16: 2026-12-25-output-budgets.rst
.. _clock-skew-15: 2026-12-25-output-budgets.rst
.. _eco-15: 2026-12-25-output-budgets.rst
.. _eco-signoff-15: 2026-12-25-output-budgets.rst
.. _checks-2: 2026-12-25-output-budgets.rst
.. _trim-estimate-1: 2026-12-25-cluster-trim.rst
.. _trim-trial-1: 2026-12-25-cluster-trim.rst
.. _slice-route-12: 2026-12-25-cluster-trim.rst
.. _slice-signoff-24: 2026-12-25-cluster-trim.rst
.. _slice-signoff-25: 2026-12-25-cluster-trim.rst
.. _eco-16: 2026-12-25-cluster-trim.rst
.. _eco-signoff-16: 2026-12-25-cluster-trim.rst
.. _checks-early-2: 2026-12-25-cluster-trim.rst
.. _flat-timing-17: 2026-12-25-cluster-trim.rst
.. _clock-skew-16: 2026-12-25-cluster-trim.rst
.. _checks-3: 2026-12-25-cluster-trim.rst
.. _cluster-views-1: 2026-12-25-view-slew-tables.rst
.. _slack-tables-1: 2026-12-25-view-slew-tables.rst
.. _slice-route-13: 2026-12-25-view-slew-tables.rst
.. _slice-signoff-26: 2026-12-25-view-slew-tables.rst
.. _eco-17: 2026-12-25-view-slew-tables.rst
.. _eco-signoff-17: 2026-12-25-view-slew-tables.rst
.. _checks-early-3: 2026-12-25-view-slew-tables.rst
.. _flat-timing-18: 2026-12-25-view-slew-tables.rst
.. _clock-skew-17: 2026-12-25-view-slew-tables.rst
.. _checks-4: 2026-12-25-view-slew-tables.rst
.. _cluster-signoff-19: 2026-12-25-view-slew-tables.rst
.. _cluster-make-13: 2026-12-26-sram-clock-taps.rst
.. _grt-sram-1: 2026-12-26-sram-clock-taps.rst
.. _grt-sram-2: 2026-12-26-sram-clock-taps.rst
.. _cluster-make-14: 2026-12-26-sram-clock-taps.rst
.. _cluster-signoff-20: 2026-12-26-sram-clock-taps.rst
.. _slice-route-14: 2026-12-26-sram-clock-taps.rst
.. _slice-signoff-27: 2026-12-26-sram-clock-taps.rst
.. _eco-18: 2026-12-26-sram-clock-taps.rst
.. _checks-5: 2026-12-26-sram-clock-taps.rst
.. _flat-timing-19: 2026-12-26-sram-clock-taps.rst
.. _clock-skew-18: 2026-12-26-sram-clock-taps.rst
.. _eco-signoff-18: 2026-12-26-sram-clock-taps.rst
.. _outline-1: 2026-12-26-hold-margins.rst
.. _hold-correlation-1: 2026-12-26-hold-margins.rst
.. _repair-hold-1: 2026-12-26-hold-margins.rst
.. _grt-hold-1: 2026-12-26-hold-margins.rst
.. _grt-hold-2: 2026-12-26-hold-margins.rst
.. _cluster-make-15: 2026-12-26-hold-margins.rst
.. _cluster-signoff-21: 2026-12-26-hold-margins.rst
.. _slice-route-15: 2026-12-26-hold-margins.rst
.. _outline-2: 2026-12-26-hold-margins.rst
.. _eco-19: 2026-12-26-hold-margins.rst
.. _slice-signoff-28: 2026-12-26-hold-margins.rst
.. _checks-6: 2026-12-26-hold-margins.rst
.. _flat-timing-20: 2026-12-26-hold-margins.rst
.. _clock-skew-19: 2026-12-26-hold-margins.rst
.. _eco-signoff-19: 2026-12-26-hold-margins.rst
