Esraj-VCE specification
=======================

Esraj-VCE identifies the channel of each of the four line-side lanes of a PAM4
receiver as a third-order Volterra model. For every received sample a lane
predicts the sample from the 16 decided symbols around it, using the kernel set
of the sample's ADC interleave phase, and moves that kernel set along the LMS
gradient. The top evaluates each lane's model over every three-symbol pattern
and keeps the result as a table of reference levels, which it streams to the
lane's sequence detector on request.

The block is built in ASAP7 at 1.0 GHz. It holds four copies of one hardened
partition (``vce_lane``) and the top logic (``vce_top``). Ports and registers
are listed in :doc:`interface`, the physical plan in :doc:`physical`, and the
review findings in :doc:`design_review`. The bit-exact reference model is
``model/vce_model.py``.

The release sets ``NUM_COEFFS`` to 24, with six kernel macros a lane. A
derivative with ``NUM_COEFFS`` = 32 and eight kernel macros a lane (levels
``vce32_lane`` and ``vce32_top``) is built from the same sources. Everything
in this specification holds for it with ``NUM_COEFFS`` = 32. What changes
with the count (macros, export beats and load slices, the table builder's
coefficients, sizes) is listed in :doc:`derivative`.

Clocks and levels
-----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Name
     - Value
   * - Top level
     - ``vce_top``
     - one instance
   * - Partition
     - ``vce_lane``
     - placed four times, ``u_lane0`` to ``u_lane3``
   * - DSP clock
     - ``dsp_clk``
     - 1.000 ns
   * - Fabric clock
     - ``fab_clk``
     - 2.000 ns, asynchronous to ``dsp_clk``
   * - Scan shift
     - both clock ports, mode ``shift``
     - 10.000 ns
   * - Resets
     - ``dsp_rst_n``, ``fab_rst_n``
     - active low

The lanes, the export collector, the table builder, the table stores, the table
ports and the status counters run on ``dsp_clk``. Only the AHB-Lite slave and
the fabric end of the clock-domain crossing run on ``fab_clk``.

Number formats
--------------

All values are two's complement.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width
     - Format
   * - Received sample ``s``
     - 8
     - integer, -128 to 127 (sample units)
   * - Coefficient ``c_k``
     - 16
     - 8 fractional bits, so one sample unit is 256
   * - Model sum ``acc``
     - 28
     - 8 fractional bits, exact (the largest sum needs 27 bits)
   * - Error ``err``
     - 9
     - integer sample units, -256 to 255
   * - Step-scaled error ``e_step``
     - 13
     - coefficient units
   * - Reference level
     - 8
     - integer sample units, -128 to 127

Symbols
-------

The symbol field carries 16 symbols of two bits. Symbol ``d_i`` (``i`` = 0 to
15) is ``smp_symbols[2i+1:2i]``, and its code maps to a PAM4 level as
``level = 2*code - 3``:

.. list-table::
   :header-rows: 1

   * - Code
     - 0
     - 1
     - 2
     - 3
   * - Level
     - -3
     - -1
     - +1
     - +3

Term map
--------

Coefficient ``k`` multiplies the product ``x_k`` of one, two or three symbol
levels. A product is always one of ±1, ±3, ±9 and ±27. The first 16
coefficients are the linear terms, ``x_k = d_k``. The nonlinear terms follow in
a fixed order, and a lane with ``NUM_COEFFS`` coefficients uses the first
``NUM_COEFFS - 16`` of them. ``NUM_COEFFS`` is 24, 28, 32, 36 or 40, with one
kernel macro for every four coefficients.

.. list-table::
   :header-rows: 1

   * - k
     - Taps
     - Order
     - k
     - Taps
     - Order
   * - 16
     - 4, 4
     - pair
     - 28
     - 3, 3, 3
     - triple
   * - 17
     - 3, 4
     - pair
     - 29
     - 5, 5, 5
     - triple
   * - 18
     - 4, 5
     - pair
     - 30
     - 3, 3, 5
     - triple
   * - 19
     - 3, 3
     - pair
     - 31
     - 3, 5, 5
     - triple
   * - 20
     - 5, 5
     - pair
     - 32
     - 2, 4
     - pair
   * - 21
     - 3, 5
     - pair
     - 33
     - 4, 6
     - pair
   * - 22
     - 4, 4, 4
     - triple
     - 34
     - 2, 3
     - pair
   * - 23
     - 3, 4, 5
     - triple
     - 35
     - 5, 6
     - pair
   * - 24
     - 3, 4, 4
     - triple
     - 36
     - 2, 2
     - pair
   * - 25
     - 4, 4, 5
     - triple
     - 37
     - 6, 6
     - pair
   * - 26
     - 3, 3, 4
     - triple
     - 38
     - 2, 4, 4
     - triple
   * - 27
     - 4, 5, 5
     - triple
     - 39
     - 4, 4, 6
     - triple

The same map, by ``NUM_COEFFS``:

.. list-table::
   :header-rows: 1

   * - NUM_COEFFS
     - Macros
     - Linear
     - Pairs
     - Triples
   * - 24
     - 6
     - 0 to 15
     - 16 to 21
     - 22, 23
   * - 28
     - 7
     - 0 to 15
     - 16 to 21
     - 22 to 27
   * - 32
     - 8
     - 0 to 15
     - 16 to 21
     - 22 to 31
   * - 36
     - 9
     - 0 to 15
     - 16 to 21, 32 to 35
     - 22 to 31
   * - 40
     - 10
     - 0 to 15
     - 16 to 21, 32 to 37
     - 22 to 31, 38, 39

Symbols 3, 4 and 5 form the detector's window. Every term up to ``k`` = 31 uses
window symbols alone, so the table builder sees all of them. The terms from 32
on reach symbols 2 and 6, and the builder leaves them out (see below).

Kernel store
------------

A kernel set is the ``NUM_COEFFS`` coefficients of one phase. Kernel macro
``m`` holds coefficients ``4m`` to ``4m+3`` of all 64 phases, one 64-bit word
per phase at address ``phase``, with coefficient ``4m+j`` in bits
``16j+15:16j``. The same layout is used for a load beat and an export beat of
slice ``m``. The write mask is tied to all ones.

The macros are not cleared by any reset. After power-up their contents are
unknown, and software loads every kernel set before it enables adaptation.

Update
------

For an admitted sample with value ``s``, phase ``p``, symbols ``d_0`` to
``d_15``, step setting ``step`` and kernel set ``c`` of phase ``p``:

.. code-block:: text

   acc     = sum over k < NUM_COEFFS of c_k * x_k          (exact)
   e_full  = 256 * s - acc
   err     = clamp(floor((e_full + 128) / 256), -256, 255)
   v       = 16 * err
   e_step  = v                                              if step = 0
           = sign(v) * floor((|v| + 2^(step-1)) / 2^step)    otherwise
   u_k     = e_step * x_k
   c'_k    = clamp(c_k + u_k, -32768, 32767)
   sat     = 1 if any c_k + u_k lies outside that range

The new kernel set ``c'`` is written back to phase ``p``. ``err`` rounds half
up, so only exact ties are biased. The step scaling rounds half away from zero,
so a small error of either sign gives zero and the kernels do not drift
(review finding m1). At ``step`` = 0 the effective LMS gain is 2^-4 in sample
units, and every step halves it. For random PAM4 symbols the mean of the sum
of ``x_k^2`` is 768 at 24 coefficients and 2,728 at 32, and steps from 6 (24
coefficients) or 8 (32) up are stable. Adaptation stops once every ``|err|`` is
below 2^(step-5) sample units, so a channel with less noise than that is
identified only to within about that error.

Lane pipeline
-------------

R is the edge at which a kernel macro registers the read address. The read
address of a sample and its write-back are seven edges apart, macro read
included. Every port is registered at R-2, so that the macro's address and
enable, and later its write data, come straight from registers.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Work
   * - R-2
     - port
     - sample port registered
   * - R-1
     - input
     - hazard check; symbol products formed; read address and enable registered
   * - R
     - read
     - macro read of phase ``p`` (not issued for a hazard)
   * - R+1
     - read data
     - 64 bits a slice registered beside the macro
   * - R+2
     - terms
     - each product recoded into at most three shifted rows; one carry-save pair a slice
   * - R+3
     - tree
     - the slices' pairs and ``256 * s + 128`` reduced to one pair
   * - R+4
     - error
     - carry-propagate add, ``err`` rounded and saturated
   * - R+5
     - step
     - ``e_step`` registered at every slice
   * - R+6
     - update
     - ``u_k`` by shift-add, ``c'_k`` clamped into the write register
   * - R+7
     - write
     - the macro writes ``c'`` at this edge

The coefficients read at R+1 are carried to R+5 beside the update lanes.

Hazards
-------

A phase may return after eight samples at the earliest. A sample read at R+8
then sees the write at R+7, so no forwarding is needed.

An admitted sample is a hazard when its phase equals the phase of a sample
that was admitted in one of the seven cycles before it and is not a hazard
itself (review finding m2). Those are exactly the samples that write back at
edges R to R+6. The window counts cycles, not samples, so a gap in the sample
stream or a DRAIN shortens the list of samples compared. For a hazard the lane
issues no macro read and no write-back, so a read and a write never meet on one
word at one edge (m5). The hazard is reported on ``upd_hazard`` and counted.
Its ``upd_error`` and ``upd_saturated`` are zero, and it is left out of the
error statistics.

The hazard check compares only with samples that write back, so a phase that is
stuck at one value adapts once every eight samples and never stops.

Lane states
-----------

.. list-table::
   :header-rows: 1

   * - State
     - Samples
     - ``kld_ready``
     - Leaves when
   * - IDLE
     - dropped
     - high, unless ``ctl_adapt`` is high
     - ``ctl_adapt`` is high and no load beat is left in the lane: to ADAPT
   * - ADAPT
     - admitted when ``smp_valid`` is high
     - low
     - ``ctl_adapt`` is low: to DRAIN
   * - DRAIN
     - dropped
     - low
     - eight cycles have passed: to IDLE

The lane leaves reset in IDLE. ``ctl_adapt`` and ``ctl_step`` are registered
together, and a sample is admitted only in a cycle in which the state is ADAPT
and the registered ``ctl_adapt`` is high. Each sample uses the step setting
that was registered with it, so a control value that clears ``adapt`` and
changes ``step`` together never applies the new step to any sample. In DRAIN the samples admitted before
``ctl_adapt`` fell write back, so a load beat can never meet an update write
(review finding R3). DRAIN always runs its eight cycles, even if ``ctl_adapt``
rises again meanwhile. The sample port has no ready, and a sample presented
while the lane does not admit is dropped without trace.

Each admitted sample gives one ``upd_valid`` pulse, in sample order, with
``upd_error``, ``upd_saturated`` and ``upd_hazard``.

Kernel load
-----------

A load beat writes one 64-bit macro word: slice ``kld_slice`` of phase
``kld_phase``. It transfers on an edge at which ``kld_valid`` and ``kld_ready``
are both high at the lane's ports, and it is written within two cycles. A beat
whose slice is ``NUM_COEFFS/4`` or more is dropped. The lane never admits a
sample while a transferred beat is still unwritten.

Kernel export
-------------

An export request asks for the whole kernel set of one phase. The top raises
``kxp_req`` with ``kxp_phase`` and holds both until the first beat of the
answer arrives, or until it withdraws the request. Between two requests
``kxp_req`` is low for at least two cycles.

The lane serves a pending request for phase ``p`` at whichever comes first:

- the next write-back of phase ``p``, when every slice captures its write data
  (the new kernel set);
- a cycle in which the read port is free (no sample read and no load write at
  that edge) and no admitted sample of phase ``p`` that will write back is in
  flight. The lane then reads phase ``p`` itself and captures the read data.

The answer is ``NUM_COEFFS/4`` beats on consecutive cycles, slice 0 first, each
with ``kxp_valid`` high, the slice number on ``kxp_slice`` and the word on
``kxp_data``. The first beat leaves at most four cycles after the capture. A
request is captured at most three cycles after ``kxp_req`` falls at the lane's
port, so every beat of an answer starts within eight cycles of the fall. After
its last beat the lane takes no new request until it has seen ``kxp_req`` low.

The top serves loads and exports of one lane one at a time. The lane also
issues no direct read at an edge where it writes a load beat.

Withdrawal
~~~~~~~~~~

A request that has waited 256 cycles without a first beat is withdrawn (review
finding R2): ``kxp_req`` falls, and the top raises no request to that lane for
the next 16 cycles. Beats that start in those 16 cycles answer the withdrawn
request and are collected for its phase. This closes the case in which a
write-back captures the phase in the same cycle as the withdrawal. A readback
whose beats start in those 16 cycles ends done with their data. ``busy`` stays
set until then, and withdrawn is set only when no beat starts.

Top
---

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Job
   * - ``vce_ahb_regs``
     - ``fab_clk``
     - AHB-Lite slave, lane control and load staging registers, the fabric end of register accesses
   * - ``vce_cdc``
     - both
     - command and response handshakes with held data, reset synchronizers
   * - ``vce_kernel_io``
     - ``dsp_clk``
     - one per lane: the ordered path of control, load beats and export requests, the withdrawal timer
   * - ``vce_export_collector``
     - ``dsp_clk``
     - one export at a time for the builder or a readback, beats into one kernel buffer
   * - ``vce_table_builder``
     - ``dsp_clk``
     - evaluates one phase of one lane, eight patterns a cycle
   * - ``vce_table_store``
     - ``dsp_clk``
     - one per lane: a ``fakeram_256x128`` and its arbiter
   * - ``vce_table_port``
     - ``dsp_clk``
     - one per lane: streams the table as 512 beats
   * - ``vce_status``
     - ``dsp_clk``
     - per-lane counters and the DSP-side registers

Ordered path
~~~~~~~~~~~~

Control values, load beats and export requests for one lane leave the top in
the order in which they were issued, through one path, so control can never
overtake a load beat. A load beat waits in the path until the lane's
``kld_ready`` takes it, and everything behind it waits too.

A load beat is accepted only while the lane's control value, as last written,
has ``adapt`` low. Otherwise the AHB write of ``KLD_CMD`` ends with ERROR and
nothing is sent. Without this rule the beat would wait for IDLE in front of the
control value that would stop the lane, and the lane's path would deadlock.

The ``ctl_adapt`` that a lane sees is the written ``adapt`` bit and the lane's
table-complete flag together. After a DSP reset or a kernel load, the lane
therefore stays in IDLE until the builder has finished one full pass. Phases
that the ADC never uses are then built once from the kernels that stay in
force, and the table can be completed although only some phases return.

Export collector
~~~~~~~~~~~~~~~~

The collector serves one export at a time for the whole block, either for the
builder or for a software readback. A readback waits for the collector to
become free and is served before the builder's next request. A readback
captures only the requested slice into ``XP_DATA``. A withdrawn readback sets
withdrawn in ``XP_STATUS`` and leaves ``XP_DATA`` unchanged.

A readback waits for at most one builder export and then for its own. An
export holds the collector for at most 275 cycles, the time that a withdrawal
takes. While no control value or load beat is sent meanwhile, ``busy``
therefore falls at most 290 ``dsp_clk`` cycles after the DSP side takes
``XP_CMD`` when the lane is idle, and at most 550 cycles when it adapts. These
are bounds of the design.

Table builder
~~~~~~~~~~~~~

The builder visits the lanes in turn, 0 to 3, and keeps a next phase for each,
counting 0 to 63 and wrapping. For a visit it has the collector export that
phase, then evaluates 64 reference levels, eight patterns a cycle, and writes
them to the lane's table. The pattern index is the three window codes,
``{d5, d4, d3}`` as bits 5:4, 3:2 and 1:0, which is ``smp_symbols[11:6]``.

The reference level of pattern ``q`` at phase ``p`` is the lane's model with
symbols 3, 4 and 5 set from ``q`` and every other symbol set to zero:

.. code-block:: text

   acc_w = sum over k < NUM_COEFFS with taps in {3, 4, 5} of c_k * x_k(q)
   level = clamp(floor((acc_w + 128) / 256), -128, 127)

The phase pointer advances after a visit whether the export was served or
withdrawn. A withdrawn phase is tried again on the next pass, and a lane whose
stream has not yet sent its next phase is skipped for this turn.

A lane's table is complete once all 64 phases have been written from exports
requested after the last clear. The complete flag is cleared by a DSP reset and
by every load beat sent to that lane. An export requested before a load beat is
not counted, even if it is evaluated after it.

With every lane idle and no readback running, a visit takes
``NUM_COEFFS/4 + 21`` cycles. A lane's table is then complete at most 257
visits (the visit in progress and 64 rounds of four) after its last load beat,
the end of a DSP reset or the last beat of a stream of that lane, whichever
comes last, which is 6,939 cycles at 24 coefficients. A visit to an
adapting lane takes up to 290 cycles instead, because its export can wait 256
cycles and the 16 cycles after its withdrawal. Both are bounds of the design.

Table layout and stream
~~~~~~~~~~~~~~~~~~~~~~~

Table word ``4p + (q >> 4)`` holds the 16 levels of phase ``p`` whose pattern
has ``q[5:4]`` equal to the word's low address bits. The level of pattern ``q``
is in bits ``8*(q & 15) + 7 : 8*(q & 15)``.

A stream sends 512 beats. Beat ``b`` carries bits ``64*(b & 1) + 63 :
64*(b & 1)`` of word ``b >> 1``, so byte ``i`` of beat ``b`` is the level of
pattern ``8*(b mod 8) + i`` at phase ``b / 8``. ``tbl_last`` is high on beat
511. The beats follow AXI-Stream rules: once ``tbl_valid`` is high, data and
``tbl_last`` hold until ``tbl_ready`` takes the beat, and valid may be low
between beats.

Software requests a stream through ``TBL_CTL``. It starts when the lane's table
is complete and the builder is not inside a visit to that lane. While it runs,
the builder writes only phases that the stream has already sent, so every
stream is one consistent table. A builder write has priority over a stream read
of the same macro, and the stream read waits one cycle (the macro is single
ported). A DSP reset ends a stream without ``tbl_last``, so the sequence
detector must be reset with ``dsp_rst_n``.

While ``tbl_ready`` is high a stream sends one beat a cycle, and its first beat
leaves four cycles after it starts. Each builder visit to the lane while the
stream runs can hold it for one cycle. Visits to one lane start at least 27
cycles apart, so with ``tbl_ready`` high a stream ends at most 532 cycles after
its first beat, a bound of the design.

Status counters
~~~~~~~~~~~~~~~

Each lane has four 32-bit counters on ``dsp_clk``, cleared by a DSP reset and
by a clear command. They saturate at 2^32 - 1. The lane's update pulse is
registered at the top on one edge and counted on the next.

.. list-table::
   :header-rows: 1

   * - Counter
     - Adds
   * - ``UPD_COUNT``
     - 1 for each write-back
   * - ``HAZ_COUNT``
     - 1 for each hazard
   * - ``SAT_COUNT``
     - 1 for each write-back with ``upd_saturated``
   * - ``ERR_SUM``
     - ``|err|`` for each write-back

A read returns a snapshot of one counter, taken on the DSP side when the read
request arrives and returned through the held-data handshake (review finding
m6).

A write to any counter address of lane ``N`` sends a clear command for lane
``N`` (revision 2 of the register map). The DSP side takes it like a read and
acts on the edge at which it takes it: all four counters of the lane become
zero on that edge, as if their synchronous reset were asserted for one cycle,
and an event that would have been counted on that edge is dropped by all four
alike. ``UPD_COUNT`` and ``ERR_SUM`` therefore always hold the same
write-backs. The counters are not behind a clock gate, so a clear reaches them
whether or not an event is counted. Revision 1 (releases 1.0 and 1.1) ignores
the write.

The clear acts when the DSP side takes it, not in the lane's ordered path. A
control value reaches the lane at most eight cycles after its handshake ends
when nothing waits ahead of it in the lane's path, and a sample admitted just
before that is counted up to 13 cycles later (the lane's registered control,
its eight-stage pipeline, and the top's registered update pulse). So that an
interval starts after a control change, software waits 24 ``dsp_clk`` cycles
after ``STATUS[1]`` falls before it writes the clear. An export request of the
builder can hold the path for up to 256 cycles before the collector withdraws
it, so 300 cycles cover every case. The four counters are read one at a time, and while the lane
adapts, two reads a round trip apart (about 20 cycles) see different numbers
of write-backs. For an exact mean error (``ERR_SUM / UPD_COUNT``) software
stops the lane, waits as above and then reads both.

Clock-domain crossing
---------------------

Every access from the AHB side to DSP-side state is a command: a request toggle
with held data from ``fab_clk`` to ``dsp_clk``, answered by an acknowledge
toggle with held data. One command is in flight at a time. An AHB access that
needs the DSP side waits, with ``HREADYOUT`` low, until the answer arrives. The
commands are: a lane control value, a load beat, an export readback, a stream
request and a register read. A control value reaches the lane's ``ctl_adapt``
and ``ctl_step`` ports at most eight ``dsp_clk`` cycles after its handshake has
completed (``STATUS[1]`` low), provided nothing is queued ahead of it in the
lane's path.

Resets
------

Each reset input passes through a synchronizer in each domain: two stages with
asynchronous clear, then two ordinary stages, whose output is the only one
distributed. Assertion therefore reaches every flop on a clock edge, and a
running domain never sees part of its state cleared one cycle later than the
rest. In ``test_mode`` the synchronized resets follow the reset ports directly.
Flops have synchronous resets, and a clock gate opens while its register's
reset is asserted (review finding R5).

Both ends of every crossing are held in reset while either reset is asserted.
The receiving end of each handshake is released before its sending end, so a
reset of one domain alone can neither replay a transfer nor create one (review
finding R1).

.. list-table::
   :header-rows: 1

   * - Reset
     - DSP domain
     - Fabric domain
   * - ``dsp_rst_n`` alone
     - lanes to IDLE, pipelines emptied, counters, table-complete flags,
       streams, builder and collector cleared; kernel and table macros keep
       their contents
     - lane control and load staging registers kept; a waiting access ends
       with ERROR; accesses to DSP-side registers end with ERROR until the
       DSP domain is out of reset; afterwards the four lane control values are
       sent again
   * - ``fab_rst_n`` alone
     - the DSP end of the crossing is cleared; a command not yet taken is
       dropped; everything else keeps running
     - registers to their reset values; a transfer sampled before the
       register slave leaves reset ends with ERROR; afterwards the four lane
       control values (now with ``adapt`` low) are sent, so the lanes drain to
       IDLE

A partition sees ``dsp_rst_n`` already synchronized by the top, and registers
it once more, so it leaves reset one cycle after the top's DSP logic. The top
holds every request to a lane until the lane answers, so a request in the first
cycle after reset is not lost (review finding m3).

Each reset must be held low for at least 32 ns. The longest chain that it must
clear is the other domain's synchronizer (four ``fab_clk`` cycles, 8 ns), then
a handshake's receiving end and its acknowledge path back (four more cycles of
each clock, 12 ns), then the clock-gate latch and the lane's registered reset
(two ``dsp_clk`` cycles). That is 22 ns, and we round up to 32 ns.

``STATUS[0]`` falls at the fourth rising ``fab_clk`` edge after ``dsp_rst_n``
rises (the fifth when the release falls within a flop's setup window of an
edge). By design, a read whose address phase is sampled 10 ns or more after the
release therefore finds it low.

Test
----

Every flop except the asynchronous stages of the reset synchronizers is a scan
flop. Each lane has four chains and the top four (three on ``dsp_clk``, one on
``fab_clk``). ``scan_in[4n+j]`` and ``scan_out[4n+j]`` are chain ``j`` of lane
``n``, and ``scan_in[16+j]`` and ``scan_out[16+j]`` are the top's chains. Clock
gates take ``scan_en`` as their test enable. ``scan_en``, ``test_mode``,
``scan_in`` and ``scan_out`` are not registered, because a register on them
would itself be shifted (review finding R4).

Size
----

The plan gave the block about 116,000 placed cells, with four lanes of about
26,000 each, for which ``NUM_COEFFS`` = 24 was chosen (lane-sizing), and 12,000
for the top's logic. With ``NUM_COEFFS`` = 24, release 1.0 (make-signoff-6)
gives the counts below. Placed counts are taken at the placement stage, and
final counts include the clock tree, hold buffers and repair.

.. list-table::
   :header-rows: 1

   * - Level
     - Plan
     - Synthesized
     - Placed
     - Final
     - Run
   * - ``vce_lane``
     - about 26,000
     - 23,082
     - 23,565
     - 28,696
     - make-signoff-6
   * - ``vce_top``
     - 12,000
     - 21,501
     - 22,708
     - 28,935
     - make-signoff-6
   * - Block, four lanes and the top
     - about 116,000
     - 113,829
     - 116,968
     - 143,719
     - make-signoff-6

At placement the block meets its plan, but the top holds almost twice its
share and each lane about 2,400 cells less than its own. The clock tree,
the slew repair and hold repair then add 26,751 cells, and the final block is
24% over the plan. Most of the growth is hold repair: the lane keeps 10 ps
of hold at FF for flat timing, and the top's repair after global routing
aims at 20 ps (doc/physical.rst, doc/physical_top.rst). With buffers alone
for hold, make-signoff-2 ended at 153,301 cells; hold repair now uses the
platform's delay cells too.

We correct the planned sizes to these figures, with no padding and no
function removed:

.. list-table::
   :header-rows: 1

   * - Level
     - Placed
     - Final
   * - ``vce_lane``
     - about 23,600
     - about 28,700
   * - ``vce_top``
     - about 22,700
     - about 28,900
   * - Block
     - about 117,000
     - about 143,700

``signoff`` counts the logic without buffers and ties, and its size check
passes at both levels in release 1.0, with 22,422 cells a lane, 20,000 at
the top and 109,688 over all levels.

Top logic
~~~~~~~~~

To find where the top's cells go, we assigned every cell of the synthesized
netlist of top-final-1 to the registers and macro pins that it feeds. A cell
that feeds several units counts in equal parts to each.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Logic
     - Cells
     - Content
   * - ``vce_table_builder``
     - 1,073
     - 7,748
     - 8,821
     - eight patterns a cycle, each summed in carry-save trees from the
       window coefficients and their multiples by 3, 9 and 27, with pipeline
       registers between the stages
   * - ``vce_table_port``, four
     - 1,680
     - 3,209
     - 4,889
     - per lane, two 128-bit word slots, a 64-bit skid register and the
       64-bit output register, which keep ``tbl_ready`` off the macro's read
       path (top-place-3)
   * - ``vce_status``
     - 626
     - 3,161
     - 3,787
     - sixteen saturating 32-bit counters with their adders, and the
       snapshot for a read
   * - ``vce_cdc`` and the DSP-side read
     - 229
     - 1,297
     - 1,526
     - held command and response data, and the read multiplexer in front of
       the response register
   * - ``vce_ahb_regs``
     - 159
     - 642
     - 801
     -
   * - ``vce_kernel_io``, four
     - 81
     - 491
     - 572
     -
   * - ``vce_export_collector``
     - 213
     - 310
     - 523
     -
   * - Logic to ports only, table store selects, ties
     - 2
     - 580
     - 582
     -
   * - Total
     - 4,063
     - 17,438
     - 21,501
     -

The table builder, the table ports and the status counters account for
17,500 of the 21,501 cells. Placement then replaced the 1,499 buffers of the
synthesized netlist with its own. The final 25,679 cells of top-final-1 are:

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
   * - Synthesized logic without its buffers
     - 15,939
   * - Registers and clock gates
     - 4,063
   * - Hold buffers, about 2,100 of them on the shift paths (``QN`` to ``SI``)
     - 3,490
   * - Repair buffers from placement and routing
     - 1,453
   * - Clock tree buffers and dummy loads
     - 690
   * - Other buffers and ties
     - 44

Each lane grows the same way, from 23,565 cells at placement to 27,801 with
3,353 hold buffers and about 880 clock tree cells (lane-final-4).
