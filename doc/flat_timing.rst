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
is then read with ``ENGINE_MODE`` set, and the clock is propagated.

The register file has a typical view only, so its cell arcs are derated by 10%
early and late, as in the slice SDC. The engine SDC sets no such derate,
because at its own level the register files are hidden inside the slice
views.

``make flat-timing`` runs the four sessions below, one after the other, and
writes the summary to build/flat/timing/summary.txt. Each session has its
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
=========================  ===================================================

One slice SPEF serves all eight instances, because every instance is the same
hardened layout.


3. Outputs
==========

3.1 Reports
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
slack.txt                the session's line of the summary
annotation.rpt           ``report_parasitic_annotation -report_unannotated``
check_setup.rpt          ``check_setup -verbose``
=======================  ======================================================

The summary gives setup WNS and TNS at SS and hold WNS at both corners for
each mode. It then gives the per-instance margin tables of ``func`` and
``shift``, on the setup side at SS and on the hold side at FF.

3.2 Slice boundary
------------------

The boundary figures show how the assembled engine uses the slice budgets of
constraints/pct_slice.sdc, so that the slice constraints can be rebudgeted
from them. Every figure counts from the mean clock arrival at the registers of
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

======  ====  ===================================  ===========  =================
Pin     Side  Equivalent SDC delay                 Slice value  Margin
======  ====  ===================================  ===========  =================
input   max   arrival - mean                       budget       budget - delay
output  max   mean + T - U - required              budget       budget - delay
input   min   arrival - mean                       0            delay
output  min   mean + U - required                  0            delay
======  ====  ===================================  ===========  =================

The budgets are those of the slice SDC: 65% of the period for the row port
(``row_valid``, ``row_data``, ``row_ready``) and 60% for every other port
group. A negative margin means that the slice constraints promise less than
the assembled engine needs. boundary.rpt names the worst pin of each group
and the number of timed leaf pins. A pin held constant by case analysis has
no arrival and is not counted.


4. Failure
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
no register of a level on ``clk``              mean clock arrival
port group without pins on an instance         boundary figures
no clock uncertainty on the worst path         boundary figures
Tcl error or crash                             exit code of ``sta``
=============================================  =================================

The kit's standard-cell Liberty gives warning 1212 (timing group from an
output port) for many cells, and only that warning is let through. A net that
crosses into a slice stays partly annotated until that instance's SPEF is
read, so a missing ``read_spef -path`` is caught by the annotation check.
The tree builder's dummy loads (``clkload*``) drive no net and have nothing
to annotate, so an unannotated driver without a net is counted apart and
does not fail the session.

``make flat-timing-fail`` breaks one input at a time and expects each session
to stop with its own message: the engine SPEF missing, the slice netlist
empty (every ``u_sliceN`` unlinked), and the slice SPEF cut after 2,000 nets.
It passes only if all three stop for the expected reason.


5. Placed Inputs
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
