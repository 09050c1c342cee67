==========
Run Record
==========

1. Runs
=======

Each run that decided something has a record beside this file. The table
below gives the stage each run reached and its main figures. Slack is setup
slack at the SS corner with placement parasitics and an ideal clock, and hold
is the same estimate for hold. Area is the standard-cell area without macros
or slices.

=====  ==========  =========  ========  =========  =========  =========  =====  ==========
Run    Level       Stage      WNS (ps)  TNS (ps)   Hold (ps)  Overflow   DRC    Area (um2)
=====  ==========  =========  ========  =========  =========  =========  =====  ==========
P1     pct_slice   placement  -25.0     -291.2     -2.5       0          n/a    4,275
P1     pct_engine  placement  -290.0    -449.8     -1.3       0          n/a    4,937
P2     pct_engine  placement  41.0      0.0        -0.7       0          n/a    4,946
P3     pct_slice   placement  11.3      0.0        -6.6       0          n/a    4,251
P4     pct_slice   sign-off   29.4      0.0        1.4        0          0      4,361
S4     pct_slice   sign-off   30.7      0.0        4.1        0          0      4,348
E2     pct_engine  sign-off   20.6      0.0        -0.9       0          0      5,514
S5     pct_slice   sign-off   30.7      0.0        4.1        0          0      4,348
E4     pct_engine  sign-off   5.2       0.0        3.8        0          0      5,790
S6     pct_slice   sign-off   -31.6     -40.7      -20.6      0          0      4,463
E5     pct_engine  global rt  -48.6     -108.0     5.8        0          n/a    5,478
S7     pct_slice   sign-off   -3.8      -3.8       6.4        0          0      4,432
E6     pct_engine  sign-off   8.2       0.0        4.8        0          0      5,466
S9     pct_slice   sign-off   11.7      0.0        4.6        0          0      4,449
E7     pct_engine  sign-off   4.6       0.0        1.7        0          0      5,476
E8a    pct_engine  global rt  -38.1     -105.2     -3.8       0          n/a    5,456
E8     pct_engine  sign-off   6.5       0.0        -1.2       0          0      5,457
E9a    pct_engine  tree       -17.9     -123.5     -7.9       n/a        n/a    5,446
E9b    pct_engine  global rt  -15.9     -175.8     -6.8       0          n/a    5,556
E9     pct_engine  sign-off   8.2       0.0        3.0        0          0      5,555
E10    pct_engine  global rt  4.0       0.0        0.5        0          n/a    5,524
E11e   pct_engine  sign-off   4.0       0.0        5.4        0          0      5,559
E11    pct_engine  sign-off   4.0       0.0        6.1        0          0      5,560
S10    pct_slice   sign-off   11.7      0.0        4.6        0          0      4,449
E12    pct_engine  sign-off   4.0       0.0        6.1        0          0      5,560
E13    pct_engine  sign-off   2.9       0.0        5.4        0          0      5,545
E14    pct_engine  sign-off   2.8       0.0        6.5        0          0      5,546
=====  ==========  =========  ========  =========  =========  =========  =====  ==========

From P4 on, slack and hold are the sign-off command's (setup at SS, hold at
FF, extracted parasitics). E2's sign-off run was not recorded, and run E3
(the tree balance trial) stopped at global route, as did trial E8a, whose
figures are the global-route report's (setup at SS, hold at FF). Trial E9a
stopped at global route and its figures are the tree step's report; trial
E9b's are its global-route report. Both reports picked the reference
register of the port budgets before any parasitics were loaded, which
made their port paths read 10 to 20 ps worse (runs/E9.rst, section 3.2).
Trial E10 was stopped in detailed routing; its figures are the
global-route report's, with the SDC read on the routes. Variant ``d`` of
run E11 has no row: its sign-off run was stopped once ``routing`` and
``lvs`` had failed (runs/E11.rst, section 3.2). Run C1 built both clock trees
and tried the slice's routing outside the make rules, only to try the layout
checks and the clock report.

2. Records
==========

* P1.rst: first synthesis and placement of both levels.
* P2.rst: engine placement after the ``in_ready`` change.
* B1.rst: testbench and RTL at every ``BANKS`` from 6 to 12.
* C1.rst: layout checks and clock report before routing.
* P3.rst: slice placement after the rank, scan and intake fixes.
* P4.rst: the slice at seven banks, first run to GDS and sign-off run S1.
* P5.rst: scan output buffers and the routed-database ECO, sign-off runs
  S2 to S4 (SIGNOFF PASS in S4, summary in S4/signoff_pct_slice.txt).
* E1.rst: the engine's clock tree against the slices' internal latency.
* E2.rst: the engine at seven-bank slices to GDS, with an unrecorded
  sign-off run and flat timing on its final database.
* E3.rst: the register balance of the engine's tree, a trial to global
  route.
* S5.rst: the slice's recorded sign-off run on its rebuilt final database.
* E4.rst: the engine with the balanced band to GDS, its recorded sign-off
  run and flat timing (summaries in E4/).
* S6.rst: the slice on the fixed outline and the rebudgeted constraints.
* E5.rst: an engine trial on the S6 views, to global route.
* S7.rst: the slice with the scan-input and late-input fixes.
* E6.rst: the engine on the S7 slice to GDS, its sign-off run, flat timing
  and own checks (summaries, fanout lists and pictures in E6/).
* R1.rst: the release run, one ``make signoff`` on a clean checkout of
  commit 7f927cc: slice run S9 (SIGNOFF PASS) and engine run E7 (SIGNOFF
  OPEN on the command's IR model), hand-off views, flat timing and own
  checks (summaries and pictures in R1/).
* E8.rst: the engine held to the slice port budgets, on the slice of run
  S9: trial E8a (no extra margin, global route) and run E8 (sign-off FAIL
  on hold at FF, flat timing failing on ``result_out``), with a stopped
  hold ECO trial (summaries and picture in E8/).
* E9.rst: the engine with the slice outputs held to their budgets, port
  margins and the SDC read on parasitics, on the slice of run S9: trials
  E9a and E9b (tree and global route) and run E9 (sign-off OPEN on the
  command's IR model,
  flat timing failing on hold at the western slices, whose clock trunk
  came out about 47 ps late after detailed routing); summaries and
  picture in E9/.
* E10.rst: trial E10, the slice trunk at double width and spacing, on run
  E9's placement: tree and global route, detailed route stopped at 24
  violations after 89 minutes.
* E11.rst: the slice trunk repeated every 48 um and the route stage's hold
  repair on the extracted routes, on run E9's placement: variant ``d``
  (extraction in the router's session, routing check failed), trial E11e
  (the routes before the repair: sign-off OPEN on the command's IR model,
  one boundary group side outside) and run E11; summaries and picture in
  E11/.
* R2.rst: the release run of release 1.1, one ``make signoff`` on a clean
  checkout of commit 35bca16: slice run S10 (SIGNOFF PASS, byte for byte
  run S9) and engine run E12 (SIGNOFF OPEN on the command's IR model, byte
  for byte run E11), hand-off views, the engine's own IR analysis, flat
  timing (every slice port group within the rebudgeted set) and own checks
  (summaries and picture in R2/).
* E13.rst: the engine's own IR check with each slice's current at its
  M6-to-M5 vias, which reads 2.89% and 3.08% on the release 1.1 databases,
  and engine run E13 with M7 every 2.7 um (SIGNOFF OPEN on the command's IR
  model at 1.63%, own check 0.48% and 0.50%, flat timing and own checks
  pass); summaries, checks and picture in E13/.
* E14.rst: the engine grid with its M7 and M9 strap pairs on the slices'
  centre columns, built with slice run S10 by ``make signoff`` on a clean
  clone of commit 2476b8b: both levels SIGNOFF PASS (engine IR 0.81% and
  0.77% by the command), own IR check, flat timing and own checks pass;
  summaries, checks and pictures in E14/.
