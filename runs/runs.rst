Runs
====

One row per run that reached a stage. Slack is in ps at the SS corner with 5% derate and the
specification's uncertainty; before the clock tree the clocks are ideal and hold is not yet
repaired. Area is standard-cell area without taps and fill. Each run's record is named in the
last column. At sign-off the slack is the worst over every clock, mode and corner, and DRC counts
the markers of rules that stock blocks do not break. Global routing overflow was 2 tracks on 2
gcell edges in R3, over the adjusted capacity only, with free physical tracks.

====  ==========  ====  ===========  ===========  ===========  ========  =====  ==========  =====================
Run   RTL         TAPS  Stage        WNS eq/h/q   TNS          Hold WNS  DRC    Area um2    Record
====  ==========  ====  ===========  ===========  ===========  ========  =====  ==========  =====================
R1    c025337     10    placement    +12/+236/    0            -3.4      n/a    5,917       taps.rst
                                     +305
R2    c025337,    12    placement    +28/+167/    0            -4.8      n/a    6,530       taps.rst
      TAPS=12                        +399
R3    c48b949     12    global       +8/+280/     0            +10.0     n/a    n/a         signoff_first.rst
                        route        +343
R3    c48b949     12    sign-off     +32.9        0            +8.5      0      6,737       signoff_first.rst
====  ==========  ====  ===========  ===========  ===========  ========  =====  ==========  =====================
