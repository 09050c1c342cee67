================================
Ashwell-PCT Engine Specification
================================


1. Design
=========

Ashwell-PCT is the grouped exact-percentile engine of the data-warehouse
accelerator. For every group of a batch it returns the key at a given
percentile (PERCENTILE_DISC) or the lower median (MEDIAN). It is built in ASAP7
for 1.0 GHz at the SS corner (0.63 V, 100 C), with hold also closed at FF.

The engine ``pct_engine`` contains eight placed copies of the hardened slice
``pct_slice`` (``u_slice0`` to ``u_slice7``) and a top level with four units.
Rows and configuration arrive on one 256-bit valid/ready stream, four rows to a
beat, and results leave on a 64-bit valid/ready stream. Each slice owns
``BANKS`` groups (seven in this design) and holds one histogram bank for each
of them, a 128 x 64 two-port SRAM that stores 256 counts of 32 bits. The key
of a group is found by radix selection on 8-bit digits, most significant digit
first, in four passes over the same rows.

The sizes below are set in the package ``pct_pkg``. The values given are
those of the design as built, ``BANKS`` = 7, chosen in section 10.1.

=============  =====  ==================================================
Name           Value  Meaning
=============  =====  ==================================================
``BANKS``      7      banks, and groups, per slice (6 to 12 allowed)
``SLICES``     8      slices
``GROUPS``     56     groups per batch, ``SLICES`` x ``BANKS``
``GROUP_W``    7      group index width
``KEY_W``      32     key width, compared unsigned
``DIGIT_W``    8      digit width, one digit per pass
``PASSES``     4      passes per batch
``WORDS``      128    words per bank, two 32-bit counts in each
``PCT_W``      40     percentile code width, 39 fraction bits
=============  =====  ==================================================

Group g belongs to slice g mod 8 (``g[2:0]``) and to bank g div 8 of that
slice (``g[6:3]``). Group indices from ``GROUPS`` to 127 (56 to 127) are out
of range.
The interleave spreads dense group indices over the slices and needs no
divider.


2. Function
===========

2.1 Rank rule
-------------

For a group with n rows (n >= 1) and percentile code c, the engine returns the
key of rank r in ascending unsigned order, where

    ``r = min(n, max(1, ceil(n * c / 2**39)))``

Duplicate keys count individually. Keys are order-normalized codes and cannot
be averaged, so MEDIAN returns the lower median. It ignores the code and uses
c = 2\ :sup:`38`, which gives r = ceil(n / 2). A code above 2\ :sup:`39` acts
as 2\ :sup:`39` and returns the largest key. A code of 0 returns the smallest
key. A group that receives no rows returns an EMPTY record.

Pass k (k = 1 to 4) uses digit ``key[39-8k -: 8]``, so pass 1 uses
``key[31:24]`` and pass 4 uses ``key[7:0]``.

2.2 Percentile code
-------------------

The code is an unsigned 40-bit number with 39 fraction bits, so 1.0 is
2\ :sup:`39` and is exact. The host must encode a percentile p as
``floor(p * 2**39)``. It must truncate and never round up, because rounding up
moves the rank to the next row whenever n x p is an integer, which is the
common case for whole percentages.

Truncation lowers n x c / 2\ :sup:`39` below n x p by less than
n / 2\ :sup:`39`. When n x p is an integer k, the lowered product stays above
k - 1 for every n below 2\ :sup:`39`. When it is not an integer and p has d
decimals, n x p lies at least 10\ :sup:`-d` above the integer below it. The
rank is therefore exact under the bounds below.

===================================  ==================================
Percentile given with                Rank exact for
===================================  ==================================
whole percentages, two decimals      every n below 2\ :sup:`32`
four decimals                        n <= 54,975,581
d decimals                           n <= 2\ :sup:`39` / 10\ :sup:`d`
===================================  ==================================

The reference model computes r from the decimal p as a rational number, not
from the code, so an encoding that rounds up shows as a mismatch. The cases
below are used by the testbench.

=====  ===  ===================  =====================  ==================
p      n    code (truncated)     r from truncated code  r from code + 1
=====  ===  ===================  =====================  ==================
0.1    10   ``40'h0CCCCCCCCC``   1                      2
0.05   20   ``40'h0666666666``   1                      2
0.5    4    ``40'h4000000000``   2                      3
0.99   100  ``40'h7EB851EB85``   99                     100
=====  ===  ===================  =====================  ==================


3. Input Stream
===============

3.1 Handshake
-------------

A beat is transferred at a rising edge of ``clk`` at which ``in_valid`` and
``in_ready`` are both 1. ``in_valid`` must not depend on ``in_ready``, and
``in_data`` must stay stable while ``in_valid`` is 1 and ``in_ready`` is 0.
``in_valid`` may fall before its beat is transferred, and that beat is then
not taken. ``in_ready`` is the AND of two registers loaded at the same edge,
one with the decode of the accepted beat's type and one with the phase and
queue room.

3.2 Beat types
--------------

The beat type is held in ``in_data[255:248]``. Lane i (i = 0 to 3) is
``in_data[64*i +: 64]``. The types are listed below.

=========  =============  ===========================================
Type       Name           Use
=========  =============  ===========================================
``8'h01``  ROWS           zero to four rows
``8'h02``  PASS_END       end-of-pass marker, lanes ignored
``8'h10``  CFG_ENTRY      configuration of four groups
``8'h11``  CFG_END        CRC-32C of the packet's entry beats
other      none           TYPE error
=========  =============  ===========================================

3.3 Row beats
-------------

Each lane of a ROWS beat carries one row in the fields below. Bits 63 to 40
are ignored. A ROWS beat may carry any number of valid lanes, including none.

===========  ======  ================================================
Bits         Field   Meaning
===========  ======  ================================================
``[31:0]``   key     order-normalized key
``[38:32]``  group   dense group index
``[39]``     valid   1 when the lane carries a row
===========  ======  ================================================

3.4 Configuration packets
-------------------------

A configuration packet is exactly E = ``GROUPS`` / 4 = 2 x ``BANKS``
CFG_ENTRY beats followed by one CFG_END beat, so E is 14 (16 at
``BANKS`` = 8). Entry beat j (j = 0 to E - 1, its position in the packet)
configures groups 4j to 4j + 3, one in each lane, with the fields below. Bits
63 to 41 of each lane are ignored but are covered by the CRC.

==========  ========  ============================================
Bits        Field     Meaning
==========  ========  ============================================
``[39:0]``  code      percentile code (section 2.2)
``[40]``    function  0 PERCENTILE_DISC, 1 MEDIAN
==========  ========  ============================================

Lane i of entry beat j therefore reaches slice 4 x (j mod 2) + i, bank j div 2.
Beats with even j configure slices 0 to 3 and beats with odd j configure
slices 4 to 7.

CFG_END carries the packet's CRC-32C in ``in_data[31:0]`` as a 32-bit number.
Its other bits are ignored and are not covered by the CRC.

3.5 CRC-32C
-----------

The CRC follows the conventions below.

=======================  ===========================================
Parameter                Value
=======================  ===========================================
Polynomial               ``32'h1EDC6F41`` (reflected ``32'h82F63B78``)
Initial value            ``32'hFFFFFFFF``
Input and output         reflected
Final XOR                ``32'hFFFFFFFF``
Check value              ``32'hE3069283`` for ASCII "123456789"
=======================  ===========================================

The message is the packet's E entry beats in order, each taken as 32 bytes.
Byte b of a beat is ``in_data[8*b+7 : 8*b]``, byte 0 goes first, and each byte
goes least significant bit first. The serial bit stream of a beat is therefore
``in_data[0]``, ``in_data[1]`` and so on to ``in_data[255]``.

For one input bit d the reflected state s moves to
``(s >> 1) ^ (((s[0] ^ d) != 0) ? 32'h82F63B78 : 0)``. The map is linear, so
one beat of 256 bits gives s' = F\ :sup:`256` s XOR H d, where F is the
one-bit transition matrix and H the 32 x 256 input matrix. This is the matrix
form of "Design and Implementation of Parallel CRC for High Speed
Application", section 3. The entries of F\ :sup:`256` and H follow from running
the serial register symbolically over one beat and cancelling repeated terms,
as in "Enhanced Reliability Design Automation Methodology considering the
Generation of Parallel CRC Modules based on arbitrary CRC Polynomials and
unlimited Data-Word Widths", section 2.

H d does not depend on the state, so it is computed one pipeline stage ahead
of the state loop. The loop then holds only F\ :sup:`256` s and one XOR. This
is the pipelining outside the feedback loop of "High-Speed CRC Generators Using
State-Space Transformation Techniques", section 3.3.2. The paper on parallel
CRC modules cited above reports six levels of logic for a 256-bit word (section 3,
table 1), so the H stage fits in one cycle.

The vectors below were computed with ``packet_crc`` of the reference model
(model/pct_model.py). The testbench checks its own serial CRC against the
check value in its self-test and uses it for every packet it sends, but it
does not check these vectors. A one-beat message is the CRC of 32 bytes. In
the packet vectors every lane of every entry beat carries the same fields,
and all other bits except the type are zero. A packet vector holds only for
its E, which is 14 in this design.

=================================================  ================
Message                                            CRC-32C
=================================================  ================
one beat, ``in_data`` all zero                     ``32'h8A9136AA``
one beat, ``in_data`` all one                      ``32'h62A8AB43``
one beat, byte b equal to b                        ``32'h46DD794E``
14 entry beats, code 2\ :sup:`38`, function 0      ``32'h20C59893``
14 entry beats, code 0, function 1                 ``32'hF6734A65``
16 entry beats, code 2\ :sup:`38`, function 0      ``32'hECBABEBD``
16 entry beats, code 0, function 1                 ``32'h718B3E0B``
=================================================  ================


4. Result Stream
================

The result stream follows the handshake rules of section 3.1, with the engine
as the source. ``res_valid`` and ``res_data`` come from a two-entry output
buffer, which is fed by an eight-entry record queue in the collector.
``res_ready`` drives only the output buffer's load enables.

Each record is 64 bits with its kind in ``res_data[63:60]``. The record kinds
and their fields are listed below. All bits not listed are 0.

=========  =========  =====================================================
Kind       Name       Fields
=========  =========  =====================================================
``4'h1``   RESULT     ``[31:0]`` key, ``[38:32]`` group, ``[40]`` function
``4'h2``   EMPTY      ``[38:32]`` group, ``[40]`` function, key field 0
``4'h3``   BATCH_END  ``[31:0]`` rows dropped as out of range in pass 1,
                      saturating, ``[38:32]`` ``GROUPS`` - 1 (55)
``4'hE``   ERROR      ``[7:0]`` error code, ``[15:8]`` phase code
=========  =========  =====================================================

The error and phase codes of an ERROR record are listed below.

=====  =========  =====  ==========
Error  Name       Phase  Name
=====  =========  =====  ==========
1      CRC        0      IDLE
2      LENGTH     1      CONFIG
3      SEQUENCE   2      ROWS
4      TYPE
=====  =========  =====  ==========

A good batch produces ``GROUPS`` records (56), one for each group in group
order 0 to ``GROUPS`` - 1, followed by one BATCH_END. Records of a batch are
never interleaved with an ERROR record, because records leave in the order in
which they were written into the record queue and an error is detected only
after the batch's BATCH_END has been written.


5. Batch Operation
==================

5.1 Pass sequence
-----------------

A batch is one configuration packet, then the same N rows four times, in any
order and packing into beats, each pass closed by a PASS_END beat. The engine
then sends the ``GROUPS`` group records and BATCH_END.

In pass k a row counts for its group only if the upper 8(k - 1) bits of its
key equal the group's prefix. It then increments the count of bucket digit k
in the group's bank. Pass 1 also counts the group's rows, n, and the rank of
every group is computed from n and the code once pass 1 has drained. After
each pass the scan reads the 256 counts of every bank in order and finds the
first bucket b at which the counts up to and including b reach the remaining
rank. It appends b to the prefix and subtracts the counts below b from the
rank. After pass 4 the prefix is the result. The scan writes zero behind each
read, so every bank holds zero when the next pass or batch starts.

The engine does not check that the four passes carry the same rows. If they
differ, every record is still sent in order, but the keys are unspecified.

5.2 Sequencer phases
--------------------

The decoder and sequencer run through the phases below. Only IDLE, CONFIG and
ROWS accept beats, apart from the end of SCAN(1) to SCAN(3) described below.

=========  ==========  ==========================  =============================
Phase      in_ready    Entered                     Left
=========  ==========  ==========================  =============================
CLEAR      0           after reset, after an       clear sweep done, to IDLE
                       aborted batch
IDLE       1           end of CLEAR, RESULTS or    CFG_ENTRY accepted, to CONFIG
                       a configuration error
CONFIG     1, then 0   first CFG_ENTRY             good CFG_END, to ROWS(1),
                       from CFG_END                or error, to IDLE
ROWS(k)    1           batch start (k = 1), end    PASS_END accepted, to
                       of SCAN(k - 1)              DRAIN(k), or error, to CLEAR
DRAIN(k)   0           PASS_END accepted           drain done, to SCAN(k)
SCAN(k)    0, then 1   ``ctl_scan_start``          fixed length, to ROWS(k + 1)
                                                   or, after pass 4, to RESULTS
RESULTS    0           end of SCAN(4)              BATCH_END written into the
                                                   record queue, to IDLE
=========  ==========  ==========================  =============================

``in_ready`` falls at the edge that accepts CFG_END or PASS_END. Its next state
is decoded from the pin register for this purpose, because the next beat
belongs to a phase that has not started. After a good CFG_END it rises again
once ``ctl_batch_start`` has reached the slices. In ROWS it is 1 only while
every slice queue has room for the rows of every beat that can still arrive
before the queue's level is seen. While no slice receives more than one row a
cycle, ``in_ready`` stays 1 in ROWS, apart from a few cycles at the start of
passes 2 to 4 while the queues still hold the beats accepted in the 10 cycles
before the scan ended. With groups drawn at random it can fall for a few
cycles while a queue fills. A batch of 2,048 rows with uniformly drawn groups
holds it at 0 for a few to about 30 cycles.

RESULTS ends when BATCH_END is written into the record queue, not when it is
transferred, so ``in_ready`` can rise while up to ten records of the batch
(nine group records and BATCH_END) still wait in the record queue and the
output buffer.

In SCAN(1) to SCAN(3) ``in_ready`` rises 10 cycles before the scan ends, and
the beats accepted then belong to the next pass. Their rows wait in the slice
queues, because every slice holds ``row_ready`` at 0 until its scan has
written the new prefixes, so no row of the next pass reaches a bank early.
This saves about 27 cycles a batch.

Configuration entries are written into the slices' group state as they
arrive, without a commit step. A failed packet starts no batch and a good
packet writes every group, so partial contents are never used.

5.3 Drain and scan start
------------------------

The PASS_END marker is released, and DRAIN ends, only when the decoder pin
stage, the band repeater and every slice queue are empty. The distributor
keeps for each slice a count of the rows sent towards it. A row is counted at
the edge at which it leaves the pin stage, and uncounted one edge after it
leaves its slice queue (the queue's pop comes back over the band). The count
never falls below the rows really held by the repeater and the queue, so the
sequencer needs no wait after the marker: it releases the marker at the first
edge at which every count is zero and the pin stage holds no live row. That
edge comes L\ :sub:`f` edges after the last row reaches its slice pin
(section 7.3).

After the release the scan may start only when the last row of the pass has
been written. The first scan read of a bank must come at least six edges after
the edge that loads the last row into its queue head, because the slice pin,
intake, read, read data and write stages follow it. In pass 1 the rank computation runs between the release and the
scan (``ctl_rank_start``, fixed length T\ :sub:`rank`).

The same empty condition, followed by ``FLUSH_CYCLES`` (4) edges for the
last row's write, is required before the clear sweep after an aborted batch,
because rows still in the band would otherwise be written into a bank after
the sweep has cleared it.

The case that tests the count is one beat with four rows for one slice
followed by PASS_END in the next cycle. The four rows leave the queue on four
consecutive cycles, and the count holds the marker until the fourth has left.

5.4 Errors and out-of-order beats
---------------------------------

The outcome of each beat type in each accepting phase is listed below.

===========  ================  =======================  =======================
Beat         IDLE              CONFIG                   ROWS(k)
===========  ================  =======================  =======================
ROWS         discarded         SEQUENCE                 rows distributed
PASS_END     discarded         SEQUENCE                 ends the pass
CFG_ENTRY    opens a packet    entries 1 to E stored,   SEQUENCE, batch aborted
                               entry E + 1 is LENGTH
CFG_END      LENGTH            fewer than E entries     SEQUENCE, batch aborted
                               is LENGTH, bad CRC is
                               CRC, else batch start
other type   TYPE              TYPE                     TYPE, batch aborted
===========  ================  =======================  =======================

Each error produces one ERROR record with the phase in which it was seen. The
offending beat is discarded. The decoder returns to IDLE, through CLEAR when a
batch was running, since the banks then hold partial counts. ROWS and PASS_END
beats that follow are discarded without a record until a good configuration
packet has been accepted. When CFG_END both ends a short packet and fails the
CRC, LENGTH is reported.

``in_ready`` may stay 0 for a few cycles after an error beat, and the
testbench must not rely on their number. It stays 0 while an ERROR record
waits for room in the record queue, so that no record is lost while the
result stream is stalled.

A packet with more than E entries gives a LENGTH error at entry E + 1. The
entries after it open a new packet in IDLE, which ends in a second LENGTH
error at its CFG_END unless it is complete. The other cases below need no
record.

========================================  ====================================
Case                                      Outcome
========================================  ====================================
lane with ``[39]`` = 0                    ignored
lane with group ``GROUPS`` to 127         dropped, counted in pass 1 into
                                          BATCH_END ``[31:0]``
ROWS beat without valid lanes             accepted, no effect
pass without rows                         every group EMPTY
group without rows in pass 1              EMPTY record
========================================  ====================================

A pass must carry fewer than 2\ :sup:`32` rows, the range of n and of a count.


6. Reset
========

The engine has one clock and one reset, so a reset always covers the whole
engine. ``rst_n`` is synchronous and active low. It is registered at the
engine pin (stage 1), again at the top (stage 2, which drives the top copies
and the slices' ``rst_n`` ports) and at each slice pin (stage 3). The top
logic is reset from a stage-3 copy as well, so both levels enter and leave
reset on the same edge.

The sequence below counts edges from R, the first rising edge that samples
``rst_n`` low, and from E, the first that samples it high again. A port's
value at an edge is the value that the edge samples.

=======  ===================================================================
Edge     Event
=======  ===================================================================
R        stage 1 samples ``rst_n`` low
R + 1    ``in_ready`` register cleared from stage 1, stage 2 low, last edge
         that can accept a beat
R + 2    stage 3 low at every slice pin and in the top copies, ``in_ready``
         0 from this edge
R + 3    top and slice logic reset, ``res_valid`` cleared, last edge that
         can transfer a record
E        stage 1 samples ``rst_n`` high
E + 3    first edge at which the logic runs, the sequencer is in CLEAR
E + 142  first edge that can accept a beat
=======  ===================================================================

A beat can still be accepted at edge R + 1, since ``in_ready`` may be 1 in the
cycle before it. That beat is discarded, together with every beat of the
batch that the reset interrupts. Records transferred at edges up to R + 3 are
complete and correct. Records not transferred by then are lost. Group state
does not survive a reset, so the next batch must start with a configuration
packet.

The minimum reset length is 4 edges, so ``rst_n`` must be sampled low at four
consecutive rising edges (E >= R + 4). From E + 1 the ``in_ready`` register
follows its next-state logic, which reads the decoder and sequencer state.
That state is reset from R + 3, so ``in_ready`` stays 0 when E >= R + 3. The
fourth edge keeps the rule if either level's reset tree gains a register.
Shorter pulses are not supported.

After reset the sequencer waits in CLEAR until every slice reports
``sta_idle``, sends ``ctl_clear_start`` and waits for the clear sweep's fixed
length. It then enters IDLE with ``in_ready`` at 1. ``res_valid`` is 0 at
every edge from R + 4 until a new record exists. No port accepts a transfer
during reset or the clear sweep.


7. Latency and Throughput
=========================

7.1 Row latency
---------------

A row's count is written within eight edges of the edge that accepts its beat,
when its slice queue holds no earlier row. The stages are listed below, with
edge 0 as the accepting edge. Edge 8 is spare. The bound is held by an
assertion in the RTL.

====  =====  =============================================================
Edge  Level  Register reached
====  =====  =============================================================
0     top    decoder pin register
1     top    band repeater register, halfway along the band
2     top    slice queue write, head register drives ``row_valid`` and
             ``row_data``
3     slice  pin register
4     slice  intake register (prefix compare, digit select, bank decode)
5     slice  read address captured by the macro
6     slice  read data register
7     slice  incremented count written through the macro write port
====  =====  =============================================================

7.2 Result latency
------------------

The slice samples ``res_req`` and ``res_bank`` in its pin register at edge e
and loads ``res_valid`` and ``res_data`` into its output flops at edge e + 1.
The request and the answer cross the band stations in equal numbers of
registers for every slice, so the collector sees one round trip for all of
them, seven edges from a request to its record. The collector writes every
record into its record queue of eight entries (``RECORD_DEPTH``). It keeps
one credit for each free entry, spends one for every request, for BATCH_END
and for every ERROR record, and sends a request only while it holds a credit,
so every answer finds room. The eight entries cover the round trip, so
records leave at one per cycle while ``res_ready`` stays 1.

7.3 Fixed counts
----------------

The fixed counts and sizes below are set in the RTL. The planned values are
the ones used in section 7.4. The RTL column is filled in from the RTL, with
the parameter that sets a value where there is one, and those values are
binding for the testbench. The scan and clear lengths count from the edge at
which the slice pin register captures the pulse. The values marked as
measured were taken at the ports at ``BANKS`` = 7.

=====================================================  =======  =======================================
Item                                                   Planned  RTL
=====================================================  =======  =======================================
T\ :sub:`start`, CFG_END accepted to first row beat    5        5, measured
L\ :sub:`f`, flag lag before the marker release        3        2 (``EMPTY_LAG``)
Release to first scan read                             4        4 (``CTL_EDGES`` + ``SLICE_SCAN_READ``)
T\ :sub:`rank`, rank computation in pass 1             12       ``BANKS`` + 5 (``SLICE_RANK_DONE``)
Scan length, 128 reads and tail                        131      133 (``SLICE_SCAN_DONE``)
Clear sweep length                                     131      131 (``SLICE_CLEAR_DONE``)
T\ :sub:`res`, end of SCAN(4) to first record          12       10
Record queue depth (entries)                           12       8 (``RECORD_DEPTH``)
Slice queue depth (rows)                               16       16 (``SLOT_W`` = 4), and a head register
Reset stages, engine pin to logic                      3        3
``rst_n`` release (E) to ``in_ready`` = 1              140      142, measured
PASS_END accepted to ``in_ready`` = 1, pass 1          -        136, measured
PASS_END accepted to ``in_ready`` = 1, passes 2 and 3  -        pass 1 less ``RANK_CYCLES`` (124);
                                                                for a PASS_END accepted in the 10
                                                                cycles before the scan ends, counted
                                                                from the last of those 10 edges
=====================================================  =======  =======================================

7.4 Throughput
--------------

The figure ``batch_cycles`` counts the cycles from the edge that accepts the
first CFG_ENTRY beat to the edge that accepts BATCH_END. It is measured by the
testbench with N >= 2048 rows per pass, groups drawn uniformly from 0 to
``GROUPS`` - 1 and no idle cycles on either stream.

Each pass costs N/4 row beats plus P cycles from the marker's acceptance to
the next pass's first beat. The budget of P is derived below for q rows left
in the fullest queue when the marker is accepted. With groups spread evenly q
is 0 to 2.

=======================================================  ==========
Step after the marker's acceptance                       Cycles
=======================================================  ==========
last rows written into their queues, queues drained      1 + q
queue flags registered and returned to the sequencer     2
``ctl_scan_start`` sent                                  1
scan start reaches the slices, word 0 read               3
words 1 to 127 read                                      127
scan tail (read data, accumulate, prefix and rank)       3
``in_ready`` 1 and next beat accepted                    1
P                                                        138 + q
=======================================================  ==========

The parts that occur once per batch are listed below.

=======================================================  ==========
Item                                                     Cycles
=======================================================  ==========
configuration packet, 14 entries and CFG_END             15
T\ :sub:`start`                                          5
T\ :sub:`rank`                                           12
T\ :sub:`res`                                            12
records, 56 groups and BATCH_END                         57
K                                                        101
=======================================================  ==========

Each bank adds two entry beats, one rank cycle and eight records, so in
general K = 24 + 11 x ``BANKS``, which is 101 at seven banks.

With P held to 140, a batch of N rows takes

    ``batch_cycles = N + 4 * P + K = N + 560 + 101``

At N = 2048 this is 2709 cycles, and the ratio to N + 560 = 2608 is 1.039. The
specification's limit of 1.05 allows 2738 cycles, which leaves 29 cycles for
the RTL's fixed counts to exceed the planned values. The ratio falls as N grows.

The limit of 1.05 holds for ``BANKS`` = 7. At another allowed ``BANKS`` a
batch must take at most N + 560 + K + 29 cycles, because K grows by 11 cycles
a bank. At ``BANKS`` = 12 (K = 156) the budget alone is 2,764 cycles at
N = 2048, which is above 1.05 x 2608.

The ``workload`` run on commit 682ad52 measured 2,673 cycles at N = 2048
(ratio 1.025) with ``signoff run signoff/pct_engine.toml -j 4 --only
lock,design,bench``, which reported ``bench_batch_cycles=2673``.


8. Top Units
============

The top level contains the units below, beside the clock-gate wrapper
``pct_clock_gate``.

===================  ===========================================================
Unit                 Function
===================  ===========================================================
``pct_decoder``      pin register, beat type decode, phases, packet length,
                     errors, configuration bus
``pct_crc32c``       256-bit parallel CRC-32C (section 3.5)
``pct_distributor``  band repeater, one queue per slice, ``in_ready``,
                     out-of-range drop and count
``pct_sequencer``    phases after the decoder, ``ctl_*`` pulses, fixed counts,
                     marker release, clear sweep
``pct_collector``    result requests, chained result bus, records, record
                     queue, output buffer
===================  ===========================================================

The decoder registers ``in_valid`` and ``in_data`` at the pins and forwards
configuration entries to the slices on one common configuration bus. Each
transfer on that bus carries the four entries of one beat, with ``cfg_bank``
= j div 2, and slice s takes lane s mod 4 from beats whose j mod 2 equals
s div 4.

The distributor's repeater register sits halfway along the band, because the
beat crosses about 500 um of band and one cycle would close only with LVT
cells. Each slice queue sits under or over its slice's row port and takes up
to four rows a cycle and gives one. Lanes with a group of ``GROUPS`` or more
are dropped here and counted in pass 1. The ``in_ready`` register is cleared by
the pin decode of CFG_END and PASS_END and by reset stage 1.

The sequencer starts the clear sweep only when every slice reports
``sta_idle``, so a slice cannot miss it. The collector requests results in
group order (g = 8 x bank + slice), builds the records with the function bits
kept from the configuration bus and writes them into the record queue,
which feeds the output buffer.


9. Slice Units
==============

9.1 Intake
----------

The intake registers the row at the pins. In the next stage it compares the
key's upper 8(k - 1) bits with the bank's prefix, selects digit k and decodes
the bank from ``row_data[35:32]``. In pass 1 it also counts n for the bank.
Rows that miss the prefix are dropped here. A slice receives at most one row
per cycle, so the intake feeds at most one bank pipeline per cycle.

9.2 Bank pipeline
-----------------

Each bank has its own pipeline. Word w = digit[7:1] holds buckets 2w (bits
31 to 0) and 2w + 1 (bits 63 to 32). The pipeline reads word w, registers the
read data, increments the half selected by digit[0] and writes that half back
through the write mask.

Forwarding matches on the word address, not on the bucket. A row whose word
equals the word of the row one stage ahead (W1) or two stages ahead (W2) uses
that row's whole written 64-bit word instead of its read data, with W1 first.
The row two stages ahead writes at the edge that captures this row's read
address, so the macro's read-during-write result would be used otherwise. It
never is. From three stages apart the read follows the write.

The update loop is the forward register, the forward multiplexer and a 32-bit
incrementer, about ten gates, fed by the registered read data. The
incrementer output also drives the macro's write data, so a run of rows on one
bucket is counted at one per cycle.

9.3 Banks
---------

Each bank is one ``fakeregfile_128x64`` (two ports, 128 words of 64 bits, bit
write mask) behind the wrapper ``pct_bank_ram``. The macro's read port, write
port and clock-to-output (218 ps, typical view) are given in its Liberty
file. Its contents start unknown, and it returns X for a read of the word
written at the same edge.

9.4 Scan
--------

``ctl_scan_start`` makes every bank read words 0 to 127 in lockstep, one a
cycle, and write zero behind each read. For each bank the scan accumulates the
two counts of every word against the remaining rank and records the first
bucket b at which the counts up to and including b reach it. At the end it
sets prefix = {prefix, b} and subtracts the counts below b from the rank. A
bank with n = 0 is marked empty and is skipped. ``ctl_clear_start`` runs the
same sweep with zero writes only.

9.5 Group state and rank multiplier
-----------------------------------

Each bank keeps the group state below.

==========  ====  ==========================  ======================
Field       Bits  Written by                  Cleared by
==========  ====  ==========================  ======================
code        40    configuration entry         none
function    1     configuration entry         none
n           32    intake, pass 1              ``ctl_batch_start``
rank        32    rank multiplier, scan       ``ctl_batch_start``
prefix      32    scan                        ``ctl_batch_start``
empty       1     rank step, when n = 0       ``ctl_batch_start``
==========  ====  ==========================  ======================

After ``ctl_rank_start`` one pipelined 40 x 32 multiplier per slice serves
banks 0 to ``BANKS`` - 1 in turn, one a cycle. The last rank is written
``BANKS`` + 5 edges after the slice pin register captures the pulse, and the
sequencer's rank wait follows from ``BANKS``. It forms the 72-bit product of n
and the code, with 2\ :sup:`38` for MEDIAN and codes above 2\ :sup:`39` limited
to 2\ :sup:`39`. The rank is bits 71 to 39 of the product, plus 1 when bits 38
to 0 are not all zero, limited to the range 1 to n.

The multiplier stages are listed below, with edge 0 as the edge at which the
slice pin register captures ``ctl_rank_start``. Bank b is one edge behind
bank 0 at every stage, so the last bank (bank 6) writes its rank at edge 12,
which sets T\ :sub:`rank`.

=====  =============================================================
Edge   Register reached by bank 0
=====  =============================================================
1      operand register (count, factor)
2      stage 1, partial products reduced from 33 rows to 7
3      stage 2, 7 rows reduced to sum and carry
4      stage 3, carry out of the 39 fraction bits
5      stage 4, final add of sum, carry and carry in
6      rank register in the group state
=====  =============================================================

9.6 Result port
---------------

The result port answers a request with ``res_data`` = {empty, prefix} of the
requested bank at the latency of section 7.2. It has no ready, because the
collector requests only with room for the answer.


10. Floorplan
=============

10.1 Slice outline
------------------

Utilization counts cells and macros over the core, without well taps, fill
and decap cells. The slice core is fixed at 134.676 x 87.480 um, derived
below from the routed cell area of run S5, so that the routed slice comes to
54% at about 1.5:1 on the placement grid (0.054 um sites, 0.27 um rows). The
outline script takes the core from ``SLICE_CORE_WIDTH`` and
``SLICE_CORE_HEIGHT`` and only logs the utilization that the netlist's area
gives. The core must also be 14.04 um wider than the macro row of section
10.2, because a narrower strip of rows between the macro halves gets no well
tap.

``BANKS`` is set to the count whose slice, at first synthesis, comes nearest
the estimate of 26,000 cells. The counts at seven and eight banks are listed
below. Synthesis was at the SS corner, before scan insertion and placement.
The eight-bank figures are from run P1. The seven-bank cell count comes from
the synthesis recorded with commit 682ad52, and its flop count and core from
the trial placement described below.

==============================  ========  ================  ================
Item                            Estimate  BANKS = 8 (P1)    BANKS = 7
==============================  ========  ================  ================
``pct_slice`` cells and macros  26,000    27,982            25,594
``pct_slice`` macros            8         8                 7
``pct_slice`` flops             3,300     4,775             4,278
``pct_engine`` top cells        17,000    31,742            32,000
``pct_engine`` top flops                  6,579             6,572
Slice core (um)                 122 x 81  141.156 x 94.230  133.758 x 89.370
==============================  ========  ================  ================

At seven banks the slice is 1.6% under the estimate and at eight it is 7.6%
over, so ``BANKS`` is 7. The RTL and the testbench pass every run at each
``BANKS`` from 6 to 12 (runs/B1.rst).

The top level comes to 32,000 cells at ``BANKS`` = 7, which is 88% over its
estimate of 17,000 and within the ceiling of 34,000. The count by unit below
is from the synthesis of run E4 (hierarchy kept). Its flop column counts every
sequential cell, the 138 clock gates of the stations and the collector
included, so the registers proper number 6,572.

=================================================  ======  =====
Unit                                               Cells   Flops
=================================================  ======  =====
band stations, 8 (``u_distributor/g_station[*]``)  23,999  5,314
packet decoder with CRC-32C (``u_decoder``)        3,541   392
collector (``u_collector``)                        2,065   532
distributor, own logic (``u_distributor``)         1,543   175
band repeater (``u_distributor/u_repeater``)       623     262
sequencer (``u_sequencer``)                        224     35
top-level glue                                     5       0
total                                              32,000  6,710
=================================================  ======  =====

The stations take three quarters of the top. Each holds a queue of 16 rows
of 36 bits (bank and key) written by up to four lanes a cycle and read by
one, with its four-way write steering, a 16-to-1 read multiplexer, the lane
delay registers that line up the columns and its stage of the chained result
bus, about 3,000 cells and 664 sequential cells. The eight queues alone are
larger than the whole estimate, and they account for most of the
difference.

The earlier outlines were sized from each netlist's cell area with an
assumed growth of 16% from the scan netlist to the routed slice. Run S5
routed on a core of 134.244 x 89.640 um (12,033.6 um2) and came to 53.0%,
because the cells grew by 13.3%, not 16%. The core was therefore derived once
more from the routed area of run S5, and it is not changed afterwards.

=======================================================  ==========
Item                                                     um2
=======================================================  ==========
macros, 7 x 8.36 x 33.6 um                               1,966.3
cells of the scan netlist, 4,321 flops as SDFH           3,896.2
cells routed in run S5, 13.3% more                       4,413.4
cells and macros routed in run S5                        6,379.7
core at 54% utilization                                  11,814.3
core on the placement grid, 134.676 x 87.480 um          11,781.5
die with 1.08 um margins, 136.836 x 89.640 um            12,266.0
=======================================================  ==========

At 1.5:1 the core would be 133.12 x 88.75 um. Its height is set by the
register files' pins, which lie on M4 at the macros' side edges: the macros
stand flush with the core's north edge, so their pins meet the M4 tracks
(0.048 um pitch) in the same phase as in run S5 only when the core has 4
rows more than a multiple of 8. A core of 328 rows (88.560 um) put every pin
half a track off, and detailed routing stopped in the macro channels
(DRT-0255, runs/S6.rst). The core is therefore 324 rows (87.480 um) high,
and 2,494 sites (134.676 um) wide, a width that keeps the eastern macros in
the same phase on M3 and M5 as in run S5 and the die within the 12,300 um2
outline goal. With the cell area of run S5 the core comes to 54.2%, and the
macro row and its strip need 90.52 + 14.04 = 104.56 um of the width.

Before synthesis the outline was estimated at eight banks and 10% growth from
the cell count below.

=====================================================  ==========  ==========
Item                                                   Count       um2
=====================================================  ==========  ==========
macros, 8.36 x 33.6 um each                            8           2,247
scan flops (SDFHx1, 0.3645 um2)                        3,300       1,203
other cells, about 0.07 um2 on average                 22,700      1,600
cells after synthesis                                  26,000      2,800
cells after 10% growth                                             3,080
core at 54% utilization                                            9,860
=====================================================  ==========  ==========

At 1.5:1 this gave an outline of about 122 x 81 um (9,880 um2), where a growth
of 8% lowers the utilization to 53% and a growth of 24% raises it to 58%.

10.2 Slice placement
--------------------

The seven macros stand upright along the north edge, flush with the core.
Banks 0 to 5 form three mirrored pairs, the even bank MY on the west and the
odd bank R0 on the east, with their pin edges facing one common channel of
8 um. Bank 6 has no partner. It is placed R0 with a channel of its own, also
8 um wide, on its pin side (west). The units are listed below from west to
east.

======  ======  ===========  ============  ==========
Unit    Banks   Orientation  Flush with    Width (um)
======  ======  ===========  ============  ==========
pair    0, 1    MY, R0       west edge     24.72
pair    2, 3    MY, R0       west edge     24.72
pair    4, 5    MY, R0       east edge     24.72
single  6       R0           east edge     16.36
======  ======  ===========  ============  ==========

The row holds 7 x 8.36 um of macros and four channels, 90.52 um of the
133.758 um edge, and leaves a strip of rows 43.2 um wide between pair 2/3
and pair 4/5. The floorplan check accepts a single bank only when the bank
count is odd, and then exactly one, R0 at the east edge of the core with at
least one channel width free on its pin side. Each channel holds only the
read data registers, the write drivers and the macros' hold buffers. Each
bank's pipeline, scan and group state are placed in the 55.8 um below its
unit, with intake, multiplier, reset and result logic near the pins.

All 142 signal pins are on the south edge, with the row port at its centre.
At two M3 or M5 tracks apiece they take less than 15 um of the edge.

10.3 Engine and band
--------------------

The engine is two rows of four slices around a horizontal distributor band.
The upper row (``u_slice0`` to ``u_slice3``, west to east) is placed R0 with
its pins facing south. The lower row (``u_slice4`` to ``u_slice7``) is placed
MX with its pins facing north. Channels between neighbouring slices are plain
and at most 10 um wide. The decoder, CRC, sequencer and collector sit at the
west end of the band, and each slice queue sits next to its slice's row port.

M7 is vertical and M8 and M9 carry power, so every east-west net in the band
runs on M2, M4 or M6. M2 is left to cell pins, and the band height is set from
the M4 and M6 tracks. The nets that cross the band at its west end are counted
below. None of them depends on ``BANKS``, because a bank number is four bits
wide (``BANK_W``) at every allowed count.

=========================================================  ======
Net group                                                  Nets
=========================================================  ======
lane fields, 4 x (key 32, group 7, valid 1)                160
configuration bus, 4 x 41, valid, bank 4, slice half 1     170
result requests, one per slice, bank 4                     12
chained result bus, valid, empty, key 32                   34
sequencer controls, ``ctl_pass`` 2 and four pulses         6
status to the west end, ``sta_idle`` 8, queue flags 16     24
reset and test enables                                     3
slice scan chains, 32 in and 32 out                        64
total                                                      473
=========================================================  ======

M4 has one track per 48 nm and M6 one per 64 nm, so each um of band height
gives 36.5 tracks, and half of them is 18.2. The 473 nets need 26 um at no
more than half of the M4 and M6 tracks. The band is set to 35 um (130 rows),
which keeps the crossing nets at 37% of the tracks and leaves the rest of the
half budget to the queues and the west-end units.

The engine's 400 signal pins are on the west edge within the band's height, on
M4 and M6 at two tracks apiece, which offers 637 places.

10.4 Die
--------

The engine outline script places the slices flush with the core edges, with
5.4 um channels (``ENGINE_CHANNEL``) and 1.08 um core margins, and sizes the
band from the crossing nets of the top netlist, which gave 42.93 um in run P2
instead of the planned 35 um. Run P2 placed eight-bank slices by this rule on
a die of 591.678 x 237.870 um.

The die for the fixed slice outline of section 10.1 (136.836 x 89.640 um
with its margins) is derived below with the band of run P2. The core width
also holds four M5 track pitches (0.192 um), because each slice may move east
by up to one pitch to put its pins on the engine's tracks, and it is rounded
up to the site grid.

=========  ======================================================  =======
Direction  Items                                                   um
=========  ======================================================  =======
width      4 x 136.836 slices, 3 x 5.4 channels, 0.192 pin shift,  565.920
           rounding to 10,440 sites, 2 x 1.08 margins
height     2 x 89.640 slices, 42.93 band, 2 x 1.08 margins         224.370
=========  ======================================================  =======

The die is 126,975 um2, within the outline goal of 128,000 um2.

10.5 Layers and power
---------------------

Slice signals use M1 to M6 and engine signals use up to M7. M8 and M9 carry
only power. The slice grid ends at M6 and its supply pins are M6 straps. The
engine adds M8 and M9 over the whole die, with via stacks through M7 onto the
slices' M6 pins, and its own supply pins are on M9. A slice draws most of its
current at the register files' supply taps, in clusters a few um wide under
its macro row, and its M6 pins (0.288 um wide) carry that current sideways to
the nearest M7 strap. The engine's M7 straps therefore repeat about every
2.7 um for each net (2.684 um), which keeps every cluster within about
1.3 um of a strap.

The sign-off IR analysis draws each slice's current at the centres of its M6
pins, which all lie on the slice's centre column. The engine's M7 and M9
straps come in VSS-VDD pairs whose middles lie on every slice's centre
column: M7 every 2.684 um (a 53rd of the slices' 142.224 um pitch) and M9
every 5.47 um (a 26th). M8 repeats every 4.0 um, and the vias from M6 to M7
stand 0.078 um apart in both directions.

The static IR-drop limit of 3% per rail is divided between the levels, because
their drops add. The slice is allowed 2.0% and the engine 1.0%. The 3 mW of
each macro is counted on top of the register file's own Liberty power: the
slice's power run adds 3 mW to each of its seven register files (``[power]
macro_mw`` of the slice's limits), and the slice's power figure is the sum of
its logic and these register files (64.78 mW in run S5, 59.57 mW of it in the
register files). The engine counts each slice with its own run's figure. The
engine's IR-drop run must draw each slice's full power at the slice's M6
supply pins, not only the top logic's, and where the slice draws it: at each
of the slice's vias from M6 down to M5, in proportion to that via's current
in the slice's own IR-drop run.


11. Clocking and Constraints
============================

11.1 Clock and modes
--------------------

``clk`` is the only clock. It enters on the engine's west edge and is built as
one tree, balanced so that the top's band registers are clocked together with
the slices' internal registers. The modes are listed below.

=========  ========  ==========  ==========  =========================
Mode       Period    ``dft_se``  ``dft_tm``  Use
=========  ========  ==========  ==========  =========================
``func``   1.0 ns    0           0           functional, 1.0 GHz
``shift``  10.0 ns   1           1           scan shift, 100 MHz
=========  ========  ==========  ==========  =========================

``dft_se`` and ``dft_tm`` are held constant by case analysis in each mode.
In ``func`` every scan flop takes D, because ``dft_se`` is 0, so the scan
inputs ``dft_si`` change no register: an SDFH flop takes SI only while SE
is 1, and every SE pin is ``dft_se`` through buffers. Any setup bound on
them is therefore safe in ``func``, and both levels give them the ten cycles
of a shift period (a multicycle of 10 for setup and 9 for hold, so that hold
is checked at the edge that launches them). A false path in place of the
multicycle would leave them without a bound, and the sign-off command would
take them as asynchronous inputs (run E6, 32 crossings at the engine). The
flow's own constraints leave
``dft_se`` and ``dft_tm`` free, so that shift paths are repaired for hold,
and give the paths from ``dft_se``, ``dft_tm`` and ``dft_si`` the ten cycles
of a shift period for setup. The testbench stops on a change of ``dft_se``
or ``dft_tm`` sooner than ten cycles after the last one.

``rst_n`` is free in ``shift``. After the return to ``func`` a reset of the
minimum length (section 6) must follow before any transfer, because shifting
leaves chain data in every register.

11.2 Port budgets
-----------------

Port budgets count from the mean clock arrival at the registers. The engine's
budgets are listed below for ``func``. The last column is what the cycle
leaves inside the engine after the 30 ps setup uncertainty.

====================================  =====  ==========  ===========
Ports                                 Dir    Budget ps   Inside ps
====================================  =====  ==========  ===========
``in_valid``, ``in_data``             in     450         520
``in_ready``                          out    450         520
``res_valid``, ``res_data``           out    500         470
``res_ready``                         in     500         470
``rst_n``                             in     500         470
``dft_se``, ``dft_tm``, ``dft_si``    in     250         720
``dft_so``                            out    250         720
====================================  =====  ==========  ===========

The slice's ports are budgeted by group, with one constraint set for all
eight placements (constraints/pct_slice_budgets.tcl). The row port keeps
650 ps outside the slice in both directions, because the distributor
arbitrates and drives in the same cycle in which ``row_ready`` reaches it.
The slice's first register therefore sits at the pins and ``row_ready``
comes from a flop. The other groups started at 600 ps outside and 0 ps on
the hold side (set ``s5``, which closed run S5). They were rebudgeted once
from the flat timing of runs S5 and E4 (set ``rebudget``), and the row port's
hold side with them.

Each rebudgeted value covers the worst of the eight placements, in both
modes, setup at SS and hold at SS and FF, with a margin. The ``-max`` budget
is the largest equivalent slice input or output delay plus 25 ps, and the
``-min`` budget is the smallest minus 10 ps, each rounded outward to 5 ps.
The flat figures are those of the rebudget table (Ashwell-PCT Engine Flat
Timing, section 4.3) of the flat timing run on the final netlists and SPEF of
runs S5 and E4 with the engine's budgets counted from the engine's own
registers (that document, section 3.1). The excerpt kept with run E4
(runs/E4/flat_timing.txt) counts the engine's budgets from the mean of all
registers, slices included, so its scan figures differ and are not used
here. The setup margin allows for the engine's placement moving when it is
rebuilt on the new slice. The hold margin allows for hold inside a slice
timing 4 to 6 ps worse in the flat design than alone. The table below gives
the budgets in ps and the flat figure that set each.

==========  =====  ======  ========  ===============================  =========
Group       Side   Before  Flat      Instance, mode, corner            After
==========  =====  ======  ========  ===============================  =========
row_in      max    650     285.3     ``u_slice3``, func, SS           650
row_in      min    0       -1.1      ``u_slice6``, shift, FF          -15
row_out     max    650     499.2     ``u_slice4``, func, SS           650
row_out     min    0       10.0      ``u_slice5``, func, FF           0
control_in  max    600     707.1     ``u_slice3``, func, SS           735
control_in  min    0       7.5       ``u_slice4``, shift, FF          -5
result_in   max    600     473.4     ``u_slice7``, func, SS           500
result_in   min    0       -3.1      ``u_slice6``, shift, FF          -15
result_out  max    600     601.9     ``u_slice4``, func, SS           630
result_out  min    0       -6.3      ``u_slice3``, func, FF           -20
scan_in     max    600     726.3     ``u_slice7``, func, SS           755
scan_in     min    0       -19.7     ``u_slice0``, shift, FF          -30
scan_out    max    600     676.3     ``u_slice3``, func, SS           705
scan_out    min    0       85.1      ``u_slice4``, func, FF           75
==========  =====  ======  ========  ===============================  =========

The groups are the row inputs (``row_valid``, ``row_data``), ``row_ready``,
the control inputs (``rst_n``, ``cfg_*``, ``ctl_*``), the result requests
(``res_req``, ``res_bank``), the result outputs (``res_valid``,
``res_data``, ``sta_idle``), the scan inputs (``dft_se``, ``dft_tm``,
``dft_si``) and ``dft_so``. In ``shift`` the ``-max`` budgets scale with the
10 ns period and the ``-min`` budgets stay as they are. The budgets are set
once. If a later flat run misses, the slice or engine implementation is
fixed, not the budgets.

The control inputs' 735 ps leaves 235 ps inside the slice before the 30 ps
uncertainty. Synthesis built the next state of ``sta_idle`` and
``row_ready`` as AND trees with ``rst_n`` at the deepest gate, four and two
levels from the flop (run S7 missed setup by 3.8 ps there). The slice flow
therefore moves ``rst_n`` to the last gate of every AND chain that it
enters on its way to a register (flow/common/late_inputs.tcl, at the
floorplan). AND being associative, the function is unchanged, and the
sign-off command's ``equiv`` check proves the final netlist against the
synthesized one. On the floorplan database of run S8, whose synthesized
netlist equals that of run S9, it took the slack estimated without wires of
``sta_idle`` from +39 to +158 ps and of ``row_ready`` from +134 to +158 ps.

The engine flow holds its paths into every slice to these budgets. Its
timing view of the routed slice gives each input pin the real setup and
hold constraint, which is usually looser than the budget: run E7 timed
``res_bank[2]`` into ``u_slice3`` against the view alone, with 223.6 ps of
slack, and flat timing then put it 45.3 ps beyond the 500 ps
``result_in`` budget. The flow (not sign-off, not flat timing) therefore
reads copies of the slice views in which every input pin's constraints
are raised to what its group's budgets allow, and every output pin's
clock-to-output delay is moved to the latest (SS) or earliest (FF) time
that its group's budgets allow (scripts/budget_views.py, from
constraints/pct_slice_budgets.tcl and the engine SDC):

=================  =====================================  ===============
Arc                Bound                                  Corners
=================  =====================================  ===============
input setup        at least T - Us - L - MAX              SS
input hold         at least L + MIN - Uh                  SS and FF
clock to output    at least L + T - Us - MAX              SS
clock to output    at most L + Uh - MIN                   FF
=================  =====================================  ===============

T is the functional period, Us and Uh the engine's setup and hold
uncertainty, MAX and MIN the group's budgets, and L the mean clock arrival
at the slice's registers from its ``clk`` pin at that corner, which the
view session writes beside each view (pct_slice_CORNER.mean; run S9:
226.65 ps at SS, 134.57 ps at FF). The top's checks at the pin then read
arrival <= clk + L + MAX and arrival >= clk + L + MIN, where clk is the
arrival at the slice's ``clk`` pin, which is the flat table's own rule up to
the clock derate on the way to that pin (early for setup, late for hold, so
the flow's check is the stricter one) and the wire inside the slice from
its pin to its input buffer. For an output, the top's setup check then
leaves its own part of the path at most MAX after the slice's mean clock
arrival, less the setup uncertainty, and its hold check at least MIN,
which is how the flat table reads the output groups. ``dft_se`` and
``dft_tm`` have no arc in the ``func`` view and are left as they are. One
Liberty table serves both checks of a corner, so the SS view's later
clock-to-output delays make the flow's hold at SS optimistic on the paths
out of a slice; hold binds at FF, whose view holds them early. Run E8 had
the input groups alone bounded, and missed ``result_out`` by 32.3 ps at
``u_slice4``: ``res_valid`` runs through two stations' OR gates and five
levels of the collector into the enable of a record clock gate, whose
clock pin comes about 120 ps before the band registers' mean. The same
mean L is the slice's internal latency to which the engine's slice trunk
is balanced (flow/pct_engine/clock.tcl); it replaces the midpoint of the
view's clock tree paths (247.4 ps at SS in run S9). The band's mean clock
arrival is set 13 ps after the slices' in the tree step's estimate (within
4 ps, the last delay buffer sized to fit), since the routes moved the band
earlier against the slices by 14.6 ps in run R1 and 11.4 ps in run E8.
On run E9's route, whose trunk had segments of 71 to 143 um along the
band, the western branch came out about 47 ps slower than estimated
instead, and flat timing missed hold at the western slices (runs/E9.rst,
section 3.3). The trunk is therefore repeated so that no segment is
longer than 48 um (21 BUFx12), which keeps each segment's wire delay, and
what coupling to the band's wires adds to it, to a few picoseconds; it
also puts the slices' registers at 653.3 ps at SS in the tree step's
estimate (run E9: 574.2 ps), and the band's root takes six delay buffers
to follow. On run E11's routes the slices' mean register clock spreads
over 29.1 ps (run E9: 51.2 ps). What the routes still move is left to the
route stage's hold repair on the extracted routes (flow/pct_engine/
post_drt.tcl, runs/E11.rst, section 3.2), since the flow's last hold
repair before it runs on the global routes. The lead stays at 13 ps.

The paths from the band into the eastern slices (``u_slice3``,
``u_slice7``) are the longest at this level: ``u_slice3`` and ``u_slice7``
take ``res_req`` and ``res_bank`` straight from the repeater register
(``DELAY`` = 0), about 250 um west of their pins. Their slack falls most
between the tree's placement estimate and the routes, since the band
registers' clock arrives later and the long wires are slower once routed.
In the first trial of run E8 (views held to the budgets, no extra margin),
``request_bank_out[3]`` into ``u_slice3`` read +27.4 ps at the tree's repair
and -38.1 ps on the global routes (flow/common/report_stage.tcl). The tree
step's repair therefore adds 60 ps to the setup uncertainty at the clock
pins of those two slices (flow/pct_engine/clock.tcl). The flow's stage SDCs
carry it on to global routing and routing; the sign-off command, the
engine's ECO and the stage reports read constraints/pct_engine.sdc, which
does not hold it. With it, the same trial's global-route report read
-0.2 ps worst (``in_ready``), and no path into a slice among the five worst.

The port budgets of the engine SDC count from the register nearest the
mean clock arrival, which the SDC picks when it is read, on the
parasitics loaded at that moment, and the analysis credits no common
clock path between that reference and the register at the other end of a
port path, so the 5% derates fall on the whole clock latency of both. On
run E9's tree the registers within 2 ps of the mean at SS have their late
arrival at SS 34 to 41 ps over the mean and their early arrival at FF 20
to 26 ps under it, so each session's pick moves a port path by a few
picoseconds, and the stage SDCs keep the tree step's pick while the routes
move it (2.6 ps at FF on run E9's global routes). The engine's ECO and its
stage reports read the SDC only once the wires have parasitics
(flow/pct_engine/late_sdc.tcl); before that change they picked their
reference on none, 15.5 ps (SS) and 10.7 ps (FF) off the mean on run E9's
global routes, and read every port path 10 to 17 ps off.

From the tree step's repair to routing the flow keeps 15 ps more on the
port paths, carried on and left out as the margin above:

* hold uncertainty of 23 ps at the clock pins of the registers that the
  row and result inputs (``in_valid``, ``in_data``, ``res_ready``) reach
  with over 100 ps of setup slack, which are the decoder's ``beat``
  registers (run E8 missed hold at FF by 1.2 ps on ``in_data[46]`` into
  ``beat[46]`` after the repair had ended at its 8 ps margin);
* setup uncertainty of 45 ps at the registers that they reach with less,
  the decoder's control registers;
* a second output delay on every data output, 15 ps later for setup and
  15 ps earlier for hold.

A first trial set the inputs' ``-min`` delay to -15 ps instead; the
tree's repair then put hold buffers into the decoder's setup-critical
logic and stopped at -41.0 ps in its own view.

The repair on the global routes leaves hold misses whose endpoint is an
output port. After it, the global-route stage gives each output port
whose hold slack is under the stage's 8 ps margin delay buffers in front
of the port (flow/pct_engine/port_hold.tcl); on run E9's global routes it
found none in its own view.

11.3 Corners, derates and cells
-------------------------------

The derates and limits below apply at both levels.

===================================  ===============================
Item                                 Value
===================================  ===============================
setup uncertainty                    30 ps
hold uncertainty                     8 ps
on-chip variation                    5%, early and late
extra derate on the SRAM view        10% (typical view only)
SLVT cells                           at most 28% of cells per level
setup corner                         SS, 0.63 V, 100 C
hold corners                         SS and FF
===================================  ===============================

Timing through the macro rests on its typical-only view, so those figures are
estimates.


12. Scan and Clock Gates
========================

Scan flops are SDFH cells, swapped in for the DFFHQN flops by a project script
after synthesis. Both cells have a QN output, so the swap is one for one. The
flops are stitched into chains by placement location. Each slice has 4
chains and the top has 4, and the engine ports carry all 36. Chains 0 to 3
belong to the top and chains 4 + 4s to 7 + 4s to slice s. ``dft_so`` is tied
to 0 in the RTL until scan insertion. The macros are not on the chains.

``clk``, ``dft_se`` and ``dft_tm`` are exempt from the slice's pin registers.
A registered test control would become a scan flop itself and would load chain
data in shift mode.

Clock gates sit behind the wrapper ``pct_clock_gate``, which contains
``ICGx1_ASAP7_75t_R``. Each bank pipeline, each scan accumulator and each slice
queue has one. The gate's test enable is ``dft_tm`` or ``dft_se``, so every
gated clock runs in ``shift``.


13. Verification
================

The self-checking testbench drives ``pct_engine`` and checks every record
against the reference model. Each run is selected by ``+test=NAME`` and covers
the cases below.

============  ================================================================
Run           Cases
============  ================================================================
workload      one batch, N >= 2048 rows per pass, uniform groups, no idle
              cycles, prints ``FIGURE batch_cycles`` and ``FIGURE batch_rows``
random        random batches, codes, functions and group spreads, empty and
              out-of-range groups, random ``in_valid`` gaps and ``res_ready``
errors        every row of the table in section 5.4, aborted batch then good
              batch
review        adjacent buckets of one word at distances 1, 2 and 3, beat in
              the cycle after PASS_END and after CFG_END, alternating
              ``res_ready``, the drain case of section 5.3, the codes of
              section 2.2
reset         resets in ROWS, SCAN, RESULTS with ``res_ready`` at 0, the
              clear sweep and garbage traffic, 4 to 20 edges long, counts
              left in the banks, next batch offered in the first cycle after
              reset
reset_random  4-edge resets from a random start state, at random cycles of a
              batch and while records leave at one per cycle, a beat offered
              and ``res_ready`` at 1 at every edge from R + 2 to E + 3
mapping       every group's slice and bank, configuration lanes, last
              bank's ranks changed between batches
large         groups 48 and 55 with 9,437,184 rows each at 95% and 1.0, so
              that both ranks lie above 2\ :sup:`23`
============  ================================================================

The ``large`` run takes about 38 million cycles and is run by ``make
sim-large``, not by the sign-off command, whose runs must stay short.

The reset rules of section 6 are covered by the runs below. In every run,
``in_ready`` must be 0 at each edge from R + 2 to E + 3 and ``res_valid`` at
each edge from R + 4 to E + 3, and both must stay 0 until the clear sweep
ends. Records transferred up to R + 3 are compared with the model, and the
batch after each reset is checked in full.

=========================================  ===================================
Rule                                       Runs
=========================================  ===================================
reset in mid-traffic                       ``reset`` (one stream at a time),
                                           ``reset_random`` (both streams)
access in the first cycle after reset      ``reset_random`` (both streams),
                                           ``reset`` (row stream)
minimum length from a random start state   ``reset_random``
no transfer while the logic is in reset    every run, ``reset_random`` with
                                           traffic at every edge
=========================================  ===================================

The ``reset_random`` runs start from random register values, drawn by the
Verilator build's ``--x-initial unique`` with ``+verilator+rand+reset+2`` and
the seed given by ``+verilator+seed+N`` on the run line. Their power-up reset
is the first reset of minimum length. A run fails when the ports read all
zeros before that reset, or when any edge of a reset lacks a beat or
``res_ready``. ``make reset-runs-broken`` passes only when every
``reset_random`` run fails on two copies of the RTL, one without the reset of
the ``in_ready`` registers and one whose collector never sees reset.

The eight-edge bound of section 7.1 is checked by assertions in the RTL during
every run. The testbench takes its sizes from ``pct_pkg``, and every run must
pass at each ``BANKS`` from 6 to 12.

The testbench also stops when ``dft_se`` or ``dft_tm`` changes less than ten
cycles after its previous change, which is the condition under which the
flow's ten-cycle multicycle path on both inputs holds.

13.1 RTL Freeze
---------------

The RTL is frozen from the commit that adds this section. The sign-off runs
of both levels measure 100% of the slice's lines and branches and, at the
engine, 100% of the lines and 99.3% of the branches, and coverage is part of
``make ci`` from here on. A later change to rtl/ must name, in its commit
message, the report, review finding or failing test that calls for it.
