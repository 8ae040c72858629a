Runs
====

One row per run that decided something. Slack is the worst setup and hold
slack of ``clk_core`` in ps at the slow corner (hold at the fast corner after
the clock tree), TNS in ns, area the standard-cell area in um2.

=========================  ==========  =====================  ======  ======  =====  ========  ===  ========
Run                        Commit      Stage reached          WNS     TNS     Hold   Overflow  DRC  Area
=========================  ==========  =====================  ======  ======  =====  ========  ===  ========
trial-synthesis, 2 lanes   0eba94e     synthesis              -176    n/a     n/a    n/a       n/a  21,849
trial-synthesis, 1 lane    0eba94e     synthesis              -180    n/a     n/a    n/a       n/a  19,351
=========================  ==========  =====================  ======  ======  =====  ========  ===  ========
