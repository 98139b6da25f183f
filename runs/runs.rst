..
   ===========================================================================
   runs.rst                    table of flow runs
   ===========================================================================

=============
Flow runs
=============

Every run below is ``make place`` (synthesis through global placement) at
the slow corner (SS, 0.63 V, 100 C) with ideal clocks, 35 ps of setup
uncertainty and 5% derates, on 8 threads. Slack is the worst setup slack
of ``core_clk`` after global placement. No run has reached the clock
tree, so hold, routing overflow and DRC do not exist yet. Cell counts
include the taps and exclude the twelve macros.

=====  ============  =======  ===========  ===========  ======  ========  =====  ===========  ==========
run    commit        entries  stage        WNS (ps)     TNS     hold      DRC    cells        util. (%)
                                                        (ns)                                  
=====  ============  =======  ===========  ===========  ======  ========  =====  ===========  ==========
R01    8bd6c42       48, 32   synthesis    not timed    n/a     n/a       n/a    69,966,      n/a
                                                                                 57,815
R02    38f3765       48       global       -88          -27.3   n/a       n/a    77,100       52.9
                              placement
R03    d8e2a69 (1)   32       global       -257         -124.4  n/a       n/a    85,516       53.5
                              placement
R04    d8e2a69       32       global       -249         -133.2  n/a       n/a    67,415       51.2
                              placement
R05    4cfb552       32       global       -158         -117.6  n/a       n/a    66,045       51.0
                              placement
R06    ad7a558       32       global       -196         -102.7  n/a       n/a    73,002       50.7
                              placement
=====  ============  =======  ===========  ===========  ======  ========  =====  ===========  ==========

(1) R03 ran on the working tree just before that commit, with the scan
flops mapped in synthesis but the tie cells not yet removed; the commit
holds the fix that R04 measured.

The records R01 (trial synthesis) and R02 (placement) give causes and
fixes.
