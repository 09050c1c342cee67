==============================
Ashwell-PCT Engine Flat Timing
==============================


1. Design
=========

Flat timing checks the assembled engine across both levels, which the
sign-off command does not judge. The script scripts/flat_timing.tcl runs in
OpenSTA (``sta``) with one corner loaded. It reads the standard-cell and
register-file Liberty of that corner, the slice netlist and the engine
netlist, and links ``pct_engine``, in which ``u_slice0`` to ``u_slice7`` are
instances of ``pct_slice``. The engine SPEF is read at the top, and the slice
SPEF once for each instance with ``read_spef -path u_sliceN``. The engine SDC
is then read with ``ENGINE_MODE`` set, and the clock is propagated. The engine
port budgets count from the engine registers alone (section 3.1).

The register file has a typical view only, so its cell arcs are derated by 10%
early and late, as in the slice SDC. The engine SDC sets no such derate,
because at its own level the register files are hidden inside the slice
views.

``make flat-timing`` runs the four sessions below, one after the other, and
writes the summary to build/flat/timing/summary.txt. The sessions are
independent and can run in parallel with ``make -j 4``. Each session has its
own folder there, named after the session, with full path reports.

=============  ======  ======  ====================  ==========================
Session        Mode    Corner  Liberty               Checks
=============  ======  ======  ====================  ==========================
``func_ss``    func    SS      platform WC files     setup, hold, boundary
``shift_ss``   shift   SS      platform WC files     setup, hold, boundary
``func_ff``    func    FF      platform BC files     hold, boundary (min)
``shift_ff``   shift   FF      platform BC files     hold, boundary (min)
=============  ======  ======  ====================  ==========================

The Liberty list of each corner is taken from the slice flow
(``print-LIB_FILES`` with ``CORNER`` set), so it holds the LVT and RVT files
that the flow maps to and the register file's view.


2. Inputs
=========

The inputs are each level's final netlist and extracted SPEF from the flow,
which ``make flat-inputs`` lays out under build/flat/inputs as a sign-off run
lays out its own (layout/final.v, parasitics/SS.spef and FF.spef). The flow
extracts with the kit's one RC set, so the two SPEF files are the same. The
inputs are make variables, and the defaults are given below.

=========================  ===================================================
Variable                   Default
=========================  ===================================================
``FLAT_SLICE_RUN``         build/flat/inputs/pct_slice
``FLAT_ENGINE_RUN``        build/flat/inputs/pct_engine
``FLAT_SLICE_NETLIST``     ``$(FLAT_SLICE_RUN)``/layout/final.v
``FLAT_ENGINE_NETLIST``    ``$(FLAT_ENGINE_RUN)``/layout/final.v
``FLAT_SPEF_ss``           SS, giving ``RUN``/parasitics/SS.spef
``FLAT_SPEF_ff``           FF, giving ``RUN``/parasitics/FF.spef
``FLAT_OUT``               build/flat/timing
``FLAT_IDEAL_CLOCK``       0
``SLICE_BUDGET_SET``       rebudget
``FLAT_REBUDGET``          ``$(FLAT_OUT)``/rebudget.txt
=========================  ===================================================

One slice SPEF serves all eight instances, because every instance is the same
hardened layout.


3. Budgets
==========

3.1 Engine reference
--------------------

The engine SDC counts its port budgets from the register whose rising clock
arrival is nearest the mean arrival at the engine registers. In the engine's
own session the sign-off helper ``at_mean_arrival`` finds that register,
because the slices are block masters there and are left out. In the flat
session the slice registers are ordinary cells, and the helper would average
over them too. The flat script therefore defines the proc
``flat_engine_reference``, and the engine SDC, when the proc exists, takes
its result in place of the helper's. The proc takes the mean over the
registers whose names do not start with ``u_sliceN/`` and ranks them as the
helper does. Each register counts with the midpoint of its early and late
latency, and the register whose rising arrival is nearest the mean is chosen
(the lower name on a tie).

The proc runs inside ``read_sdc`` right after the helper, with the clock,
derates, case analysis and drivers set and before any port delay, so the
port delays are set once. OpenSTA can't replace or unset an input delay that
has a reference pin, and the SDC must therefore never be read a second time
in the same session. Without the proc the SDC behaves as before. A session
stops if the SDC never calls it.

The chosen register, its arrival, the engine mean and the mean of all
registers (the figure that the helper alone would use) are given in the
session log, in boundary.rpt and in the summary. The log also names the
register that the helper picked. With an ideal clock both means are
zero and no reference pin is named.

3.2 Slice budgets
-----------------

The slice port groups and their budgets are defined once, in
constraints/pct_slice_budgets.tcl, which both the slice SDC and the flat
script source. Each set gives a -max and a -min delay in ps for every group.
The -max value is for the 1000 ps functional period and scales with the period
in shift. The -min value is the same in both modes. ``SLICE_BUDGET_SET``
names the set in both places.

The table below gives the two sets in ps.

==============  ==========================================  ============  ============  ======  ======
Group           Slice ports                                 rebudget max  rebudget min  s5 max  s5 min
==============  ==========================================  ============  ============  ======  ======
``row_in``      ``row_valid``, ``row_data``                 650           -15           650     0
``row_out``     ``row_ready``                               650           0             650     0
``control_in``  ``rst_n``, ``cfg_*``, ``ctl_*``             735           -5            600     0
``result_in``   ``res_req``, ``res_bank``                   500           -15           600     0
``result_out``  ``res_valid``, ``res_data``, ``sta_idle``   630           -20           600     0
``scan_in``     ``dft_se``, ``dft_tm``, ``dft_si``          755           -30           600     0
``scan_out``    ``dft_so``                                  705           75            600     0
==============  ==========================================  ============  ============  ======  ======

Set s5 holds the budgets that runs S5 and E4 were built with, and rebudget is
the default.


4. Outputs
==========

4.1 Reports
-----------

Each session folder contains the reports below.

=======================  ======================================================
File                     Contents
=======================  ======================================================
setup.rpt                20 worst setup paths (SS only)
setup_endpoints.rpt      worst setup path of up to 1,000 endpoints (SS only)
hold.rpt                 20 worst hold paths
hold_endpoints.rpt       worst hold path of up to 1,000 endpoints
boundary.rpt             slice boundary figures, every instance and port group
margin_max.txt           setup-side margins against the slice budgets (SS)
margin_min.txt           hold-side margins against the slice budgets
slack.txt                the session's line of slack in the summary
reference.txt            the session's line of the engine reference
delays.txt               equivalent slice delay of every instance, group, side
annotation.rpt           ``report_parasitic_annotation -report_unannotated``
check_setup.rpt          ``check_setup -verbose``
=======================  ======================================================

The summary names the budget set and gives setup WNS and TNS at SS and hold
WNS at both corners for each mode. It then gives the engine reference of each
session, the per-instance margin tables of ``func`` and ``shift`` (setup side
at SS, hold side at FF) and the rebudget table.

4.2 Slice boundary
------------------

The boundary figures show how the assembled engine uses the slice port
budgets, so that the slice constraints can be rebudgeted from them. Every figure counts from the mean clock arrival at the registers of
the same slice instance, taken as the slice SDC takes it (the midpoint of
early and late latency at each register, without register files and clock
gates). With an ideal clock the mean is zero.

An input pin has no timing node of its own in the flat netlist, so its
arrival is taken at the loads inside the slice on the same net, which are the
slice's input buffers. The required time of an output is taken at its driver
inside the slice. Each figure is then turned into the delay that the slice SDC
would have to state for that pin, and compared with the slice budget as shown
below. T is the period, and U the setup or hold uncertainty that the timer
applied on the worst path of that side.

======  ====  ===================================  =================
Pin     Side  Equivalent SDC delay                 Margin
======  ====  ===================================  =================
input   max   arrival - mean                       budget - delay
output  max   mean + T - U - required              budget - delay
input   min   arrival - mean                       delay - budget
output  min   mean + U - required                  delay - budget
======  ====  ===================================  =================

The budget is that of the group in the chosen set (section 3.2). A negative
margin means that the slice constraints promise less than the assembled
engine needs. boundary.rpt names the worst pin of each group and the number
of timed leaf pins. A pin held constant by case analysis has
no arrival and is not counted.

4.3 Rebudget table
------------------

The rebudget table (rebudget.txt, and the end of the summary) gives for each
port group the worst equivalent delay over the eight instances, with the
instance, mode, corner and pin that set it. The slice budgets are set from
it. Each group has the three rows below.

=====  ===================================  =======================
Side   Sessions                             Worst
=====  ===================================  =======================
max    ``func_ss``                          largest delay
max    ``shift_ss``                         largest delay
min    all four                             smallest delay
=====  ===================================  =======================

The shift row is kept apart because its budget is ten times the functional
one. The budget and margin columns are those of the chosen set. The table is
built by scripts/flat_rebudget.tcl from the delays.txt of each session, and
``make flat-rebudget`` rebuilds it alone, for example against another set
(``SLICE_BUDGET_SET``) into another file (``FLAT_REBUDGET``). The step stops
with ``FLAT FAIL`` if a session file is missing, has a line it can't parse,
or lacks an instance, group or side.

A row with a negative margin fails the step too, once the table and the
summary are written: ``make flat-timing`` and ``make flat-rebudget`` then end
with ``FLAT FAIL`` and list each group side outside the chosen set. The
slice is closed on these budgets, so such a row is a miss of the assembled
design, not a figure to note. ``make flat-rebudget-fail`` (part of
``make ci``) runs the table on made-up delays from
scripts/flat_rebudget_cases.tcl: every group at its budget passes, and one
``result_in`` delay 1 ps over its ``-max`` budget, or one ``row_in`` delay
1 ps under its ``-min`` budget, must fail with its own line. Run R1's flat
delays fail it on ``result_in`` (-45.3 ps at ``u_slice3``).

4.4 Excerpts
------------

``make flat-excerpt FLAT_EXCERPT=folder`` writes short excerpts of
``FLAT_OUT`` for a run record, listed below. Each file starts with a line
that names the command and the report it was taken from.

===========================  ==================================================
File                         Contents
===========================  ==================================================
flat_summary.txt             summary.txt
flat_boundary_SESSION.txt    boundary.rpt of each session
flat_setup_SESSION.txt       first path of setup.rpt (``func_ss``, ``shift_ss``)
flat_hold_SESSION.txt        first path of hold.rpt of each session
===========================  ==================================================

A missing report, or one without a complete first path, stops the target
before anything is written.


5. Failure
==========

A session stops with a non-zero exit and a line starting with ``FLAT FAIL``
on any of the conditions below.

=============================================  =================================
Condition                                      Detected by
=============================================  =================================
variable unset, mode other than func or shift  check of the environment
input file missing or unreadable               check before any read
warning or error while reading or linking      messages of every read captured
instance ``u_sliceN`` missing or not linked    instance check after linking
register file Liberty not read                 library check after reading
any driver unannotated or partly annotated     ``report_parasitic_annotation``
unknown ``SLICE_BUDGET_SET``                   budget file read
engine SDC without ``flat_engine_reference``   check after ``read_sdc``
no register of a level on ``clk``              mean clock arrival
port group without pins on an instance         boundary figures
no clock uncertainty on the worst path         boundary figures
setup WNS below zero (SS session)              slack after every report is written
hold WNS below zero (SS or FF session)         slack after every report is written
Tcl error or crash                             exit code of ``sta``
=============================================  =================================

The kit's standard-cell Liberty gives warning 1212 (timing group from an
output port) for many cells, and only that warning is let through. A net that
crosses into a slice stays partly annotated until that instance's SPEF is
read, so a missing ``read_spef -path`` is caught by the annotation check.
The tree builder's dummy loads (``clkload*``) drive no net and have nothing
to annotate, so an unannotated driver without a net is counted apart and
does not fail the session.

A session with negative slack writes its reports and ``slack_miss.txt``
before it stops, so that ``make flat-timing`` still writes the summary, lists
the sessions with negative slack at its end, and then fails. The target
therefore fails on negative slack in any session, in either mode, as well as
on the rebudget table of section 4.3.

``make flat-timing-fail`` breaks one input at a time and expects each session
to stop with its own message: the engine SPEF missing, the slice netlist
empty (every ``u_sliceN`` unlinked), the slice SPEF cut after 2,000 nets, an
unknown budget set, and the engine SDC with a setup uncertainty of 1,000 ps
(func at SS) or a hold uncertainty of 300 ps (func at FF). The last two run on
the placed inputs with an ideal clock and must stop on negative setup and
hold slack. The target passes only if all six stop for the expected reason.
It writes to ``FLAT_FAIL`` (build/flat/fail).


6. Placed Inputs
================

Until the sign-off runs exist, ``make flat-placed`` writes both netlists and
an estimated SPEF (``estimate_parasitics -placement -spef_file``) from the
placed databases of each level into build/flat/placed, and times them into
build/flat/placed_timing. ASAP7 has one RC set, so the FF SPEF is a copy of
the SS one. Because neither level has a clock tree, these inputs are timed with
an ideal clock (``FLAT_IDEAL_CLOCK=1``). With a propagated clock the
unbuffered clock nets would add tens of nanoseconds of latency, and the
figures would mean nothing. The taps are removed from the written netlists,
because they have no Liberty view.
