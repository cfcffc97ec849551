Runs
====

One row per run that decided something. Slack is at the slow corner (SS,
0.63 V, 100 C, 5% OCV, 25 ps setup uncertainty) unless the column says FF.
Area is standard-cell area without fill, taps or macros. A dash means the
stage was not reached or the figure was not taken. WNS and hold of the
routed runs are the flow's own figures after routing; sign-off's are in the
records. Overflow is global routing's count of tracks over the capacity
left by the 25% layer adjustment; every such edge still had free tracks,
and detailed routing ended with 0 violations each time. The way-strip and
merge trials of R5 are in its record. The trials T4 to T7 of release 1.1 ran
in scratch checkouts from synthesis on; their ranges and each trial's figures
are in the records of R8, the layout of release 1.1. The ECO trials E1 to
E7 ran on the rebuilt R10 layout; the E1-E6 row gives the worst of them, and
each trial's figures are in its record. The clock-gating trials T9a to T16
of release 1.3 ran from synthesis, in scratch checkouts or in the main
one; the T9-16 row gives the worst of them. The slack and hold of R16 to
R21 and of R24 to R26 are sign-off's. R20 repeats R19 on a commit that adds own checks and
changes no input of the layout or of sign-off. R21 rebuilds tag ``v1.2``
(release 1.1's layout and the ECO, whose setup was +20.8 ps), each step of
its whole run on its own since the locked bench fails the tag's ``lock``
item; its figures are those of the release 1.1 configuration. R22 and R23
rebuild tag ``v1.1`` so; R22's sign-off run compared no locked files
(``lock`` not applicable) and its SLVT step did not run, so R23 repeats it
with the corrected script. T19 to T21 are the layout trials of release 1.4
(flow figures; T20 is R24's layout) and ``v1.3`` in that record is the tag
rebuilt for its census. R24 failed sign-off's setup goal alone; R25 is the
whole run of release 1.4 and R26 its release run on R25's build.

=====  ==========  ================  =========  =========  ==========  ========  =====  ==========  ===========================
run    commit      stage reached     WNS (ps)   TNS (ps)   hold (ps)   overflow  DRC    area (um2)  record
=====  ==========  ================  =========  =========  ==========  ========  =====  ==========  ===========================
T1     (working)   synthesis         0          0          --          --        --     --          `trial_synthesis.rst`
T2     (working)   placement         0          0          --          --        --     8,582       `trial_layout.rst`
T3     (working)   detailed route    0          0          +8.8 (FF)   716 (GR)  0      11,073      `trial_layout.rst`
I1     6ea8005     placement         0          0          --          --        --     11,673      `i1_placement.rst`
R1     0eb9932     sign-off (whole)  0          0          +9.2 (FF)   2,809     0      12,801      `r1_route_signoff.rst`
R2     a8a68fa     sign-off (whole)  0          0          +9.5 (FF)   2,475     0      12,775      `r2_r3_grid.rst`
R3     (reverted)  power and IR      0          0          +9.5 (FF)   2,563     0      12,792      `r2_r3_grid.rst`
R4a    (working)   power and IR      0          0          +7.0 (FF)   3,512     0      12,804      `r4_static_drop.rst`
R4b    (working)   power and IR      0          0          +9.3 (FF)   594       0      12,982      `r4_static_drop.rst`
R5     b518951     detailed route    0          0          +9.0 (FF)   153       0      12,919      `r5_overflow.rst`
R6     9dda801     sign-off (whole)  +57.1      0          +8.1 (FF)   153       0      12,919      `r6_signoff.rst`
R6b    e37e623     bench, mutants    --         --         --          --        --     --          `r6_signoff.rst`
R7     d6a4c12     release           +57.1      0          +8.1 (FF)   153       0      12,919      `r6_signoff.rst`
T4     (working)   final (6 trials)  0          0          +2.3 (FF)   85-825    0      --          `r8_hold_clock_plan.rst`
T5     (working)   threshold stage   0          0          +9.1 (FF)   --        0      --          `r8_threshold_recovery.rst`
T6     (working)   final (3 trials)  0          0          +9.3 (FF)   222-973   0      --          `r8_feedthrough_m7.rst`
T7     (working)   power (4 trials)  0          0          +2.3 (FF)   450-825   0      --          `r8_area_power.rst`
R8     20be346     final             +14.7      0          +4.7 (FF)   744       0      12,277      `r8_*.rst`
R9     f77711b     sign-off (whole)  +32.6      0          -0.0 (FF)   487       0      12,677      `r9_r11_signoff.rst`
T8     2153dba     sign-off (flow)   +15.0      0          +5.0 (FF)   299       0      12,371      `r9_r11_signoff.rst`
R10    20be346     sign-off (whole)  +12.8      0          +0.9 (FF)   744       0      12,277      `r9_r11_signoff.rst`
R11    db64cf2     release           +12.8      0          +0.9 (FF)   744       0      12,277      `r9_r11_signoff.rst`
R12    (working)   gate simulation   --         --         --          --        --     --          `r12_clock_gating_gatesim.rst`
E1-E6  (working)   ECO final         -65.4      --         +4.4 (FF)   --        0      --          `r13_eco_return_count.rst`
E7     034b350     ECO final         +15.0      0          +4.7 (FF)   --        0      12,295      `r13_eco_return_count.rst`
R13    034b350     sign-off (whole)  +20.8      0          +0.9 (FF)   --        0      12,295      `r13_eco_return_count.rst`
R14    99fe1f9     release (whole)   +20.8      0          +0.9 (FF)   --        0      12,295      `r14_release_excerpt.txt`
R15    d2423ff     final, power      +13.1      0          +5.0 (FF)   229       0      12,268      `r16_clock_gating.rst`
T9-16  (working)   final, power      -3.3       -4.1       +3.3 (FF)   251-435   0      --          `r16_clock_gating.rst`
R16    5d5c719     sign-off (whole)  +15.3      0          +3.3 (FF)   355       0      12,142      `r16_clock_gating.rst`
R17    b8d06d1     release (whole)   +15.3      0          +3.3 (FF)   355       0      12,142      `r16_clock_gating.rst`
R18    5836e00     release           +15.3      0          +3.3 (FF)   355       0      12,142      `r18_release_excerpt.txt`
R19    5836e00     release (whole)   +15.3      0          +3.3 (FF)   355       0      12,142      `r19_signoff_excerpt.txt`
R20    7ee0e90     release (whole)   +15.3      0          +3.3 (FF)   355       0      12,142      `r20_signoff_excerpt.txt`
R21    99fe1f9     tag v1.2 (whole)  +12.8      0          +0.9 (FF)   744       0      12,277      `r21_tag_rebuild.rst`
R22    a5d4379     tag v1.1 (whole)  +12.8      0          +0.9 (FF)   744       0      12,277      `r21_tag_rebuild.rst`
R23    a5d4379     tag v1.1 (whole)  +12.8      0          +0.9 (FF)   744       0      12,277      `r23_tag_rebuild_excerpt.txt`
T19    (working)   final             +14.9      0          +5.1 (FF)   463       0      12,203      `r24_release_1_4.rst`
T20    3edaee9     final             +15.0      0          +5.1 (FF)   882       0      12,413      `r24_release_1_4.rst`
T21    (scratch)   final             +15.0      0          +5.0 (FF)   735       0      12,355      `r24_release_1_4.rst`
R24    3edaee9     sign-off (whole)  +6.2       0          +2.5 (FF)   882       0      12,413      `r24_release_1_4.rst`
R25    1c3a31c     sign-off (whole)  +20.9      0          +2.6 (FF)   882       0      12,413      `r25_signoff_excerpt.txt`
R26    584a85b     release           +20.9      0          +2.6 (FF)   882       0      12,413      `r25_signoff_excerpt.txt`
=====  ==========  ================  =========  =========  ==========  ========  =====  ==========  ===========================
