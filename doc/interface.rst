=============================
Ashwell-PCT Engine Interfaces
=============================


1. Engine Ports
===============

``pct_engine`` has one clock, one synchronous reset, an input stream for rows
and configuration, a result stream and the scan ports. Every port is sampled
or driven at the rising edge of ``clk``. The ports are listed below.

=============  ===  =====  ====================================================
Port           Dir  Width  Meaning
=============  ===  =====  ====================================================
``clk``        in   1      clock, 1.0 GHz in ``func``, 100 MHz in ``shift``
``rst_n``      in   1      synchronous reset, active low
``in_valid``   in   1      beat offered
``in_ready``   out  1      beat can be accepted, AND of two registers
``in_data``    in   256    beat, layout in the specification, section 3
``res_valid``  out  1      record offered, from the output buffer
``res_ready``  in   1      record can be taken
``res_data``   out  64     record, layout in the specification, section 4
``dft_se``     in   1      scan enable
``dft_tm``     in   1      test mode
``dft_si``     in   36     scan inputs, chains 0 to 3 top, 4 + 4s to 7 + 4s
                           slice s
``dft_so``     out  36     scan outputs, same chain order, 0 before scan
                           insertion
=============  ===  =====  ====================================================

A transfer happens at an edge at which valid and ready are both 1. The source
must not make valid depend on ready and must hold its data while valid is 1
and ready is 0. The testbench obeys these rules on ``in_*`` and the engine
obeys them on ``res_*``.


2. Port Behaviour
=================

2.1 Input ready
---------------

``in_ready`` is 0 in the conditions below and 1 otherwise.

=====================================================  =======================
Condition                                              ``in_ready`` is 0
=====================================================  =======================
reset                                                  at every edge from
                                                       R + 2
phase CLEAR (clear sweep after reset or abort)         whole phase
CFG_END accepted                                       from that edge until
                                                       batch start reaches
                                                       the slices, or IDLE
PASS_END accepted                                      from that edge until
                                                       10 cycles before the
                                                       scan ends, after pass
                                                       4 until RESULTS ends
PASS_END discarded in IDLE                             the next cycle
phases DRAIN, RESULTS                                  whole phase
a slice queue without room for the beats in flight     while it lasts
error beat accepted                                    a few cycles, and while
                                                       the ERROR record waits
                                                       for room in the record
                                                       queue
=====================================================  =======================

R is the first edge that samples ``rst_n`` low. Edge R + 1 is the last that
can accept a beat, and that beat is discarded. The full reset sequence and
the beats it discards are given in the specification, section 6.

2.2 Result valid
----------------

``res_valid`` is 1 while the output buffer holds a record. A record stays on
``res_data`` unchanged until it is transferred. A batch sends 56 group
records in group order 0 to ``GROUPS`` - 1 (55), then BATCH_END. An ERROR
record comes alone, after the beat that caused it. ``res_valid`` is 0 at every
edge from R + 4 of a reset until a new record exists.

2.3 Configuration state
-----------------------

The engine has no register interface. Its only host-written state is the
code and function of each group, written by configuration packets and seen
only through the records, as listed below.

============  ====  ================================  ==========================
Field         Bits  Written by                        Seen in
============  ====  ================================  ==========================
code          40    lane ``[39:0]`` of a CFG_ENTRY    rank of the RESULT record
function      1     lane ``[40]`` of a CFG_ENTRY      record bit ``[40]``
============  ====  ================================  ==========================

Entries are written as each beat is accepted. A packet that ends in an error
may leave some groups with new values and others with old ones, but no batch
runs on them until a good packet has rewritten every group. The state has no
defined value after reset.


3. Slice Ports
==============

``pct_slice`` is placed eight times. Every output comes from a flop, and every
functional input goes to a flop at its pin. ``clk``, ``dft_se`` and ``dft_tm``
are exempt from the pin registers. The ports are listed below.

===================  ===  =====  ==============================================
Port                 Dir  Width  Meaning
===================  ===  =====  ==============================================
``clk``              in   1      clock
``rst_n``            in   1      reset from a top stage-2 flop, stage 3 at pin
``row_valid``        in   1      row offered by the slice queue
``row_data``         in   36     ``[35:32]`` bank 0 to 6, ``[31:0]`` key
``row_ready``        out  1      1 out of reset and outside scan and clear
``cfg_valid``        in   1      configuration write
``cfg_bank``         in   4      bank written, 0 to 6
``cfg_data``         in   41     ``[40]`` function, ``[39:0]`` code
``ctl_pass``         in   2      pass number minus 1, stable through a pass
``ctl_batch_start``  in   1      pulse, clears n, prefix, rank and empty
``ctl_rank_start``   in   1      pulse, computes every bank's rank
``ctl_scan_start``   in   1      pulse, scans and clears every bank
``ctl_clear_start``  in   1      pulse, clears every bank
``res_req``          in   1      result request
``res_bank``         in   4      bank requested, 0 to 6
``res_valid``        out  1      answer valid, one cycle per request
``res_data``         out  33     ``[32]`` empty, ``[31:0]`` key
``sta_idle``         out  1      out of reset, pipelines empty, no scan, clear
                                 or rank step running
``dft_se``           in   1      scan enable
``dft_tm``           in   1      test mode
``dft_si``           in   4      scan inputs
``dft_so``           out  4      scan outputs, 0 before scan insertion
===================  ===  =====  ==============================================

The slice port timing seen from the top is listed below. Edge t is the edge at
which the top's driving flop is loaded.

=============================  ================================================
Port                           Behaviour
=============================  ================================================
``row_valid``, ``row_ready``   transferred at an edge where both are 1, slice
                               pin register at t + 1
``cfg_*``                      pin register at t + 1
``ctl_*`` pulses               pin register at t + 1, one pulse starts one
                               action
``res_req``, ``res_bank``      pin register at t + 1, ``res_valid`` and
                               ``res_data`` loaded at t + 2
``sta_idle``                   registered, 0 in reset, lags the slice state
                               by one edge
=============================  ================================================

The top sends a ``ctl_*`` pulse only in the phase that uses it and sends rows
only in ROWS, so ``row_ready`` is 0 only during reset, scan and clear, when no
row is offered.


4. Requests on One Address or Resource
======================================

The cases below are the places where two requests can meet on one address,
one port or one buffer. Each gives the outcome, or states that the order is
free, and the testbench run that covers it.

4.1 Same bucket and same word
-----------------------------

Rows of one bank arrive at most one per cycle. Their counts are updated by
the read, read data and write stages of the bank pipeline (specification,
section 9.2). Word w = digit[7:1] holds buckets 2w and 2w + 1.

==============================  ==========================================  ======
Rows of one bank                Outcome                                     Run
==============================  ==========================================  ======
same bucket, 1 apart            second row uses the first row's written     review
                                word (W1), both counted
same word, other half, 1 apart  second row uses the whole written word      review
                                (W1), both halves correct
same word, 2 apart              second row uses W2, since its read address  review
                                is captured at the first row's write edge
same word, 1 and 2 apart        W1 is used                                  random
same word, 3 or more apart      the read follows the write and is used      review
different words                 read data used                              random
==============================  ==========================================  ======

The macro returns X for a read of the word written at the same edge. That
result is discarded in every case above, and the macro model used in
simulation returns X there so that a missed forward shows. A run of rows on one
bucket is counted at one per cycle, without a stall.

4.2 Rows of one beat to one slice
---------------------------------

A beat can carry up to four rows for one slice, also for one group or one
bucket. They enter that slice's queue at one edge and leave it on consecutive
cycles. The order in which they leave is free, because the counts do not
depend on it. Every row is counted once. The ``random`` and ``review`` runs
cover it.

4.3 Configuration against rows
------------------------------

Configuration is accepted only in IDLE and CONFIG, and rows are counted only
in ROWS, so the configuration bus never writes group state that a batch is
using. A CFG_ENTRY or CFG_END in ROWS is a SEQUENCE error and aborts the
batch. A ROWS or PASS_END beat in CONFIG is a SEQUENCE error. The next
packet's entries can arrive only after BATCH_END has been written into the
record queue, when every result has been read from the slices.
``ctl_batch_start`` clears other fields than the configuration writes, so
their order at the slice is free. The ``errors`` and ``mapping`` runs cover
these cases.

4.4 Marker against rows in the band
-----------------------------------

PASS_END can be accepted in the cycle after a beat whose rows are still in the
pin stage or the repeater, in no queue yet. The marker is released only when
the pin stage, the repeater and every queue are empty, judged on each
slice's count of rows sent towards it, which is raised when the rows leave the
pin stage (specification, sections 5.3 and 7.3). The scan then reads word 0
only after the last row's write.

The deciding case is a pause, then one beat of four rows that all go to one
slice (keys whose pass-2 digit is 0, in pass 2), then PASS_END in the next
cycle. All four rows must be counted in pass 2 and the records must match the
model. The ``review`` run covers it. The same release rule holds before the
clear sweep of an aborted batch, which the ``errors`` run covers.

4.5 Result back-pressure
------------------------

``res_ready`` drives only the load enables of the two-entry output buffer,
which is fed by the collector's eight-entry record queue. The collector
keeps one credit for each free entry of the queue and requests a slice result
only while it holds a credit, so a slice answer never meets a full queue. An
ERROR record is written whenever the queue has a free entry. For any pattern
of ``res_ready``, every record is delivered once and in order. The
``random`` run uses random patterns and the ``review`` run uses 0, 1, 0, 1, 1
and alternating patterns.

4.6 Reset against traffic
-------------------------

The outcome of a reset on each stream is listed below. The ``reset_random``
run applies the minimum length of four edges from a random start state, in
mid-traffic on both streams, and offers a beat and takes a record in the first
cycle after reset. The ``reset`` run resets in mid-pass, in the scan and
while records leave.

==================================  ===========================================
Transfer                            Outcome
==================================  ===========================================
beat accepted at edge R + 1         discarded
beats of the interrupted batch      discarded with the batch
record transferred up to R + 3      delivered and correct
record not transferred by R + 3     lost
beat offered during CLEAR           held off, ``in_ready`` 0
first beat after CLEAR              accepted at the first edge with
                                    ``in_ready`` 1, handled in IDLE
==================================  ===========================================

4.7 Scan against rows
---------------------

The bank scan and the bank pipeline share each macro's read and write ports,
but they never overlap. ``in_ready`` is 0 from the edge that accepts
PASS_END until the scan has ended, and the scan's first read follows the write
of the pass's last row (section 4.4). Rows of the next pass reach the intake
only after the prefix and rank have been updated and every word has been
cleared. The ports therefore need no arbitration, and a row is never counted
into a word that is being scanned. The ``review`` and ``workload`` runs cover
this, with the eight-edge assertion in the RTL.

4.8 Clear sweep against the first beat after reset
--------------------------------------------------

After reset and after an abort, every bank is cleared before any beat is
accepted. The sequencer starts the sweep only when every slice reports
``sta_idle``, and holds ``in_ready`` at 0 until the sweep's fixed length has
passed. The first beat after reset can therefore only reach a bank that has
been cleared, and a slice that leaves reset late cannot miss the sweep. The
first row beat after reset is discarded in IDLE in any case, since a batch
needs a configuration packet first. The ``reset`` run covers this with
non-zero bank contents before the reset.

4.9 Other common resources
--------------------------

The other common resources are listed below.

===================================  ==========================================
Resource                             Outcome
===================================  ==========================================
rank multiplier, every bank          banks served in turn after
                                     ``ctl_rank_start``, order fixed
record queue, ERROR and results      never interleaved, since records leave
                                     in the order written and an error is
                                     detected only after the batch's
                                     BATCH_END has been written
macro write port, sweep and rows     never both, ``in_ready`` is 0 in CLEAR
configuration bus, four entries      one beat per transfer, each group once
                                     per packet
===================================  ==========================================
