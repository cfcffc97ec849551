Runs
====

One row per run that decided something. Slack is at the slow corner (SS,
0.63 V, 100 C, 5% OCV, 25 ps setup uncertainty) unless the column says FF.
Area is standard-cell area without fill, taps or macros. A dash means the
stage was not reached or the figure was not taken.

=====  ==========  ================  =========  =========  ==========  ========  =====  ==========  ===========================
run    commit      stage reached     WNS (ps)   TNS (ps)   hold (ps)   overflow  DRC    area (um2)  record
=====  ==========  ================  =========  =========  ==========  ========  =====  ==========  ===========================
T1     (working)   synthesis         0          0          --          --        --     --          `trial_synthesis.rst`
T2     (working)   placement         0          0          --          --        --     8,582       `trial_layout.rst`
T3     (working)   detailed route    0          0          +8.8 (FF)   716 (GR)  0      11,073      `trial_layout.rst`
I1     6ea8005     placement         0          0          --          --        --     11,673      `i1_placement.rst`
=====  ==========  ================  =========  =========  ==========  ========  =====  ==========  ===========================
