Runs
====

One line for each run that decided something. Slack in ps at the slow corner;
placement runs use ideal clocks. Each run's record is in its folder.

============  =======  =====  ==========  ========  ======  ========  =====  ========  ==========
run           level    NTAPS  stage       WNS       TNS     hold      ovfl   DRC       area um2
============  =======  =====  ==========  ========  ======  ========  =====  ========  ==========
lane_place_1  lane     3      3_place     -9.0      -9.0    +40.6     n/a    n/a       6,627
lane_place_2  lane     2      3_place     -57.1     -57.1   +40.6     n/a    n/a       5,272
lane_place_3  lane     2      3_place     +67.8     0       +40.3     n/a    n/a       5,273
============  =======  =====  ==========  ========  ======  ========  =====  ========  ==========
