Alstonite-FMT specification
===========================

Alstonite-FMT is the output formatter of a Level-1 trigger correlator. Crossings
arrive every 25 cycles of the 1.002 GHz core clock (period 0.998 ns, 25 times
the 40.08 MHz crossing clock) and are time-multiplexed over four slices, so
each slice receives one event every 100 cycles on its own input. A slice
compresses each particle-flow candidate, sorts every region by transverse
momentum (pT), truncates it to a configured count, packs the survivors behind a
region header and stores the finished event in four SRAM banks. The spine at
the center of the die carries the four inputs to the slices, turns in-band
configuration beats into register writes, and merges the finished events in
crossing order onto one 128-bit output, adding an event header and a CRC-32
trailer.

The slice (``fmt_slice``) is one hardened partition placed four times. The
spine is the top level's own logic (``alstonite_fmt``).

Sizes
-----

The sizing parameter ``CANDIDATES_PER_REGION`` (N) is 8. The RTL accepts 8 or
16, and every other size follows from it. Trial synthesis of the slice gave
43,672 cells at N = 16 and 24,400 at N = 8, so 8 is the size nearest the
planned 27,000 cells a slice.

================================  ===========  ====================================
Quantity                          Value        Rule
================================  ===========  ====================================
Candidates per beat               4            fixed by the input format
Beats per region                  2            N / 4
Regions per event (R)             32           256 / N
Beats per event                   64           256 / 4
Event period at each slice        100 cycles   4 slices x 25 cycles
Sorter layers and stages          6 and 3      Batcher odd-even merge, 2 layers a stage
Words of a full region            8            ceil((16 + 48 N) / 64) + 1
Headers of an event               8 words      R x 16 bits
Event builder                     1,024 words  four banks of 256 x 64, bank = address [1:0]
================================  ===========  ====================================

The spine was planned at 13,000 cells. Its planned size is now about 20,100
cells at synthesis (20,101 in the flow's synthesis of the top in the signed-off
make signoff run recorded in the runs folder), within its limit of 26,000:

=====================================  ==============
Spine unit                             Cells (about)
=====================================  ==============
``fmt_merger``                         12,500
``fmt_input_pipe``, four copies,       5,200
with their configuration decoders
``fmt_output_stage``                   1,100
``fmt_reset_pipe`` and top-level       1,300
logic
Total                                  20,100
=====================================  ==============

The merger holds a two-beat receive buffer of 128 bits for each slice, the
64-entry order queue with four write ports, the event header fill and the
CRC-32 over 128 bits a cycle, which the plan did not count in full.

Data formats
------------

Input slot
~~~~~~~~~~

Each input beat carries four 72-bit slots, slot s in ``data[72 s + 71 : 72 s]``.
Only bits [51:0] of a slot are used. Bits [71:52] belong to the regional
layer's format and are never registered.

=========  ============  ===================================================
Bits       Field         Meaning
=========  ============  ===================================================
[15:0]     ``pt``        transverse momentum, unsigned, 0 means no candidate
[27:16]    ``eta``       pseudorapidity, two's complement
[38:28]    ``phi``       azimuth, two's complement, 2048 steps a turn
[41:39]    ``type``      particle type 0 to 6; 7 marks a configuration beat
[51:42]    ``z0``        longitudinal impact parameter, two's complement
=========  ============  ===================================================

The spine passes slots [51:0] to the slice, so the slice's ``in_data`` holds
four 52-bit slots, slot s in ``in_data[52 s + 51 : 52 s]``.

Configuration beat
~~~~~~~~~~~~~~~~~~

A beat whose slot 0 has ``type`` 7 is a configuration beat. It carries one
register write for the slice of its input and no candidates. Its ``first`` bit
is ignored, and it is not counted as a beat of an event.

=====================  ==========================================
Bits of the beat       Field
=====================  ==========================================
slot 0 [7:0]           register address
slot 1 [31:0]          write data
=====================  ==========================================

Every other bit of a configuration beat is ignored, and so are the write-data
bits above a register's fields.

Packed candidate
~~~~~~~~~~~~~~~~

==========  ===========  ==================================================
Bits        Field        Rule
==========  ===========  ==================================================
[14:0]      ``pt``       min(pt, 32767)
[24:15]     ``deta``     eta - center eta, saturated to [-512, 511]
[34:25]     ``dphi``     phi - center phi modulo 2048 as 11-bit two's
                         complement, then saturated to [-512, 511]
[37:35]     ``type``     unchanged
[47:38]     ``z0``       unchanged
==========  ===========  ==================================================

The center is the one of the candidate's region, read when its beat is
compressed.

Region header
~~~~~~~~~~~~~

==========  ================  ============================================
Bits        Field             Meaning
==========  ================  ============================================
[15:11]     ``region``        region index within the event, 0 to R-1
[10:6]      ``count``         candidates that follow, 0 to N
[5]         ``overflow``      the region did not fit and was dropped
[4:0]       spare             read as zero
==========  ================  ============================================

Event payload
~~~~~~~~~~~~~

The payload of an event is a stream of 16-bit units. Each stored region adds
its header, then its surviving candidates in sorted order, each as three units
(bits [15:0], [31:16], then [47:32]). Unit j lies in bits
[16 (j mod 8) + 15 : 16 (j mod 8)] of payload beat j / 8. The last beat is
filled with zeros. Regions are written in order of their index. Regions that
the event never completed are not written (see Early and missing first).

Event header
~~~~~~~~~~~~

The first output word of an event.

==========  =================  =============================================
Bits        Field              Meaning
==========  =================  =============================================
[15:0]      ``beats``          payload beats that follow, 0 for an empty event
[16]        ``empty``          the event was not stored and has no payload
[17]        ``short``          an early ``first`` closed the event before R regions
[18]        ``overflow``       at least one region of the event was dropped
[19]        ``withheld``       the spine dropped the event because its order
                               queue was full (``empty`` is set too)
[21:20]     ``slice``          the slice that built the event
[31:22]     reserved           zero
[63:32]     ``crossing``       events sent since reset, modulo 2^32, first is 0
[127:64]    reserved           zero
==========  =================  =============================================

Trailer
~~~~~~~

The last word of an event holds the CRC-32 in bits [31:0] and zeros above. The
CRC is the one of IEEE 802.3 (polynomial 0x04C11DB7, reflected, initial value
0xFFFFFFFF, final inversion), computed over the header and payload words, each
taken as 16 bytes with byte 0 in bits [7:0]. It equals zlib's ``crc32`` of
those bytes.

Registers
---------

Each slice has its own registers, written by configuration beats on its input.
There is no read access. A write to an address that is not listed is ignored.

=========  =====================  ==========  ================================
Address    Register               Reset       Fields
=========  =====================  ==========  ================================
0x00+r     ``REGION_CENTER[r]``   0           eta center [11:0], phi center
                                              [22:12], both two's complement
0x20+r     ``REGION_LIMIT[r]``    N           limit [4:0]; values above N act
                                              as N
=========  =====================  ==========  ================================

r runs from 0 to R-1. A center applies to every beat compressed after the
write, including later beats of a region that is in progress. A region's limit
is the value in force when its last beat is compressed, and travels with the
region, so a write never changes a region that came before it.

Operation
---------

Sort, truncate and suppress
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Candidate i of a region is slot i mod 4 of the region's beat i / 4. The region
is sorted by packed pT, highest first, and candidates with equal pT keep their
input order. A candidate is kept when its pT is not zero and fewer than
``limit`` candidates ahead of it in that order are kept. The header's count is
the number kept.

Events and first
~~~~~~~~~~~~~~~~

An event starts with an accepted beat whose ``first`` is set. Each later
candidate beat of that input belongs to it, until 64 beats have been received.
After reset, and after an event has received its 64 beats, beats without
``first`` are dropped until the next ``first``.

A ``first`` that arrives while an event is open (an early ``first``) closes
that event. The region that is in progress is discarded, and the event keeps
its whole regions and is marked ``short``. An event that is closed without one
whole region has no payload and is sent with both ``empty`` and ``short`` set,
unless its slice has no descriptor entry free (see Event builder and
overflow). Every accepted ``first`` gives exactly one event at the output.

Crossing order
~~~~~~~~~~~~~~

Events leave in the order in which their ``first`` beats were accepted at the
south input registers. Firsts accepted in the same cycle are ordered by input
number, lowest first. The ``crossing`` field counts events at the output, so
it follows that order.

Event builder and overflow
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each slice stores events in 1,024 words, four banks with the bank chosen by
word address [1:0]. Every event starts on an even word, so it reads out as
whole 128-bit beats. The builder never stalls the pipeline and never
overwrites a word that has not been read.

- When an event's first whole region reaches the packer, room for all R of
  its headers is reserved. If that room or a descriptor entry is missing, the
  event is not stored. It is sent with no payload and ``empty`` set, and its
  ``short`` and ``overflow`` are zero, even when an early ``first`` closed it.
  An event that closes before a whole region needs no room. It is sent empty
  and short when a descriptor entry is free at its close, and is not stored
  otherwise.
- A region fits when its header and candidates, with the headers still
  reserved for the event's later regions, fit in the free space counted in
  whole beats. A region that does not fit is written as its header alone, with
  count 0 and ``overflow`` set, and the event's ``overflow`` flag is set. A
  region that keeps no candidate can therefore overflow as well.

Which regions overflow depends on how long the output has been blocked, so the
reference model does not predict it. A region that overflowed keeps its index,
and every other field of the event stays exact.

Up to 32 finished events wait in a slice, not counting those whose descriptor
beat the slice has already offered on ``ev_``. Events that were not stored are
counted, not queued, so they take no descriptor entry.

Order queue
~~~~~~~~~~~

The spine keeps the slice number of each accepted ``first`` in an order queue.
Besides its 64 entries, the merger holds up to four events that it has taken
from the queue. When a ``first`` is accepted while the queue is full, the spine
withholds that event. The slice never sees its beats, and the output carries an
empty event with ``empty`` and ``withheld`` set in its place, whose ``slice``
field is zero. If that slice had an event open, it is closed as by an early
``first``. Configuration beats on that input still apply while the withheld
event's candidate beats are dropped.

Each queue entry carries the number of withheld events that come before it, up
to 255. A ``first`` is queued only while fewer than 251 withheld events wait
behind the newest entry, so that their count fits the next entry. Otherwise it
is withheld as well, even if the queue has room. Once the queue is empty, the
merger takes every waiting withheld event at once (a 32-bit count) and sends
them in order with their own crossing numbers. Queueing resumes in the cycle
after the merger takes the count, before those events are sent. No crossing is
lost while fewer than 2^32 withheld events wait, which takes at least 1.07 s of
blocked output at four firsts a cycle.

A withheld event can leave while its input is still sending the beats that are
dropped. An event that its slice did not store leaves only after its input
closes it.

While the output is blocked, regions are truncated first, then events are not
stored, and finally events are withheld. The same stages follow whenever the
events are longer than the output can carry. Events of more than 25 words,
sent without pause, fill the four event builders with more events than the
queue has entries, so firsts are withheld with ``out_ready`` high as well
(about 28% of crossings when every candidate is kept, at the crossing rate).

Output
~~~~~~

The output sends each event as its header, its payload beats and its trailer,
with ``out_last`` on the trailer. It sends at most one word a cycle and leaves
no idle cycle between events when the next one is ready. Idle cycles can fall
inside an event, because an event that starts on an idle output pauses after
its header, and reads wait while the slice writes the bank being read. At the
workload's rate the read-ahead buffer hides these waits. An event of header, 23
payload beats and trailer occupies 25 cycles, one crossing period. At that size
the output is busy in every cycle, so a backlog left by a stall drains only
while events are shorter, and meanwhile the event builders truncate regions as
described above.

Reset
~~~~~

``rst_n`` is active low and synchronous to ``clk``. Its minimum length is 4
cycles. No input beat is taken at an edge that samples ``rst_n`` low. The
output stage takes its reset from the south register, so it still runs at the
edge that first samples ``rst_n`` low. A word can move at that edge and the
next word at the following one, and ``out_valid`` is low after the second edge.
Every word still inside the block is discarded. ``out_ready`` is ignored while
``out_valid`` is low. Reset clears every valid bit, counter, queue and register
of the register map. The SRAM contents are not cleared and are never read
before they are written. The first cycle after ``rst_n`` rises accepts an input
beat, which is handled like any other (a beat without ``first`` is dropped).

Latency
-------

Cycles are counted from the clock edge that captures a region's last beat in
the slice input register (edge 1).

======  ======================  ==========================================
Edge    Unit                    Work
======  ======================  ==========================================
1       ``fmt_slice_input``     input register, beat and region counters
2       ``fmt_compress``        four lanes into the region register, limit
                                sampled with the last beat
3-5     ``fmt_sorter``          6 compare-and-swap layers, 2 per stage
6       ``fmt_select``          keep mask, count, header
7-9     ``fmt_packer``          one group of four candidates a cycle, then
                                the funnel shift register
10      ``fmt_event_builder``   last word written to its bank
======  ======================  ==========================================

The limit is 16 cycles from edge 1 to the last word written, so 6 cycles are
left. The input path takes 4 edges from the south pins to the slice input
register (south register, configuration decode, repeater at the slice pins,
slice input register), which is the limit of 4. Both figures are measured by
the latency test (``make check-latency``).

Slice units
-----------

The slice is a straight pipeline with no back-pressure before the event
builder. Every unit is clocked by ``clk``, and every wide data register stage
is gated by its stage valid through ``fmt_clock_gate``. Valid and token bits
are never gated and are reset. Wide data registers are not reset.

Tokens
~~~~~~

``fmt_slice_input`` turns the beat stream into tokens that travel in order
through the pipeline:

- a region token, when the last beat of a region is captured, with its region
  index, its ``last`` bit (region R-1) and its limit;
- a close token, when an early ``first`` or a withheld event closes an open
  event.

A region token follows another by at least N/4 cycles. A close token can follow
a token in the next cycle, and closes can come in consecutive cycles. A region
token follows a close by at least N/4 - 1 cycles.

Interfaces between units
~~~~~~~~~~~~~~~~~~~~~~~~

=====================  ===========  =====================================================
Signal                 Width        Meaning
=====================  ===========  =====================================================
``beat_valid``         1            input register to compress: a candidate beat
``beat_slots``         4 x 52       the beat's used slot bits
``beat_index``         log2(N/4)    beat position within its region
``beat_region``        5            region index
``beat_token``         1            the beat is its region's last
``beat_last``          1            the region is the event's last (R-1)
``beat_close``         1            a close token, with no beat
``sort_in_*``          N x 52       region register: packed candidate, then 4-bit
                                    position in [51:48]; token bits as above, with the
                                    limit (5 bits)
``sel_valid``          1            select to packer: a region
``sel_cand``           N x 48       sorted candidates, rank 0 in [47:0]
``sel_keep``           N            keep mask by rank
``sel_count``          5            number of kept candidates
``sel_region``         5            region index
``sel_last``           1            the event closes after this region
``sel_close``          1            a close token, with no region
=====================  ===========  =====================================================

The packer and event builder decide whether an event is stored, when its first
region reaches the packer, and whether each region fits. They write the
region's header with its final count and overflow flag. The packer places the
candidates that ``sel_keep`` marks, in rank order, and never assumes that they
form a prefix. A partly filled word is written at once, zero-filled, and
written again when the next region fills it, so the region latency never
waits for the next region.

Slice output
~~~~~~~~~~~~

The slice sends each event on ``ev_`` as a descriptor beat followed by the
event's payload beats, with ``ev_last`` on the final beat. An event that was not
stored is a descriptor beat alone. The descriptor beat has the layout of the
event header with ``crossing``, ``slice`` and ``withheld`` zero, and the spine
fills those fields in.

Clocking, reset and scan
------------------------

There is one clock, ``clk``, generated outside the block. The top's tree
enters on the south edge, runs up the spine, and is balanced to the slices'
clock-pin latency as their timing views give it. Each slice builds its own
tree. The SRAM clock pins are clocked about 50 ps ahead of the packer's
registers, which covers the banks' write hold. The same 50 ps comes off the
packer-to-bank write path and is added to the bank-to-register read path.

``rst_n`` passes through two registers. The first is at the south edge, and
the spine's units behind the south input registers take their reset from it.
The second sits in the spine between the slices' pins and drives the ``rst_n``
pin of every slice. The slice's units take their reset from that pin directly,
so they enter reset at the third edge that samples ``rst_n`` low. Reset takes
effect at a unit no later than the first beat that follows it, because the
reset path to every unit is shorter than the data path.

Scan is full. Flip-flops are mapped to ``DFFHQN`` cells and swapped for
``SDFH`` scan cells after floorplan, then stitched by location after global
placement. Each slice has 10 chains and the spine 6, each of at most 1,000
flops, with room for the planned change's registers. ``scan_en`` drives the
test enable of every clock gate, so shift reaches every register. The modes
are ``func`` (0.998 ns, ``scan_en`` low) and ``shift`` (10 ns). The shift
constraints hold the scan flops' SE pins high rather than ``scan_en``, because
a timer passes no clock through a gate whose test enable is constant, and
the flow stops at scan stitching when either mode leaves an endpoint
unconstrained.

Floorplan
---------

Slice
~~~~~

The slice is drawn as the west slice (R0), with every pin on its east edge on
M4, ordered from south to north as ``in_``, then ``clk``, ``rst_n``, ``cfg_``
and scan, then ``ev_``. Mirroring about a vertical axis keeps that order. The
four banks sit in a row along the north edge, upright, as two facing pairs
(bank 0 MY, bank 1 R0, bank 2 MY, bank 3 R0) with a 10 um pin channel inside
each pair. The packer and the event builder's control sit below the row, with
an ECO area of 33.57 by 10.8 um beside them, kept at a placement density of
30% (see Planned change, Location of the change).
The sorter fills the middle, and the input register and compress lanes sit at
the south-east corner next to the ``in_`` pins.

The outline follows from 48% utilization of the standard-cell area, the core
less the banks and their 2 um halos. The figures below are from the floorplan
stage of the placement run recorded in the runs folder.

=========================================  ==============
Item                                       Area (um2)
=========================================  ==============
Cells at synthesis                         3,379
Scan flops over plain flops                422
ECO area, 2,000 cells at the mean size     277
Repair buffers, 3%                         114
Cells to place                             4,192
Standard-cell area needed at 48%           8,734
Banks with halos                           3,647
Core needed                                12,381
Core drawn, 101.52 x 123.12 um             12,499
Slice die, 103.68 x 125.28 um              12,989
=========================================  ==============

The core keeps 1.22 times as high as wide, and its sides are rounded up to the
placement grid, so the drawn core leaves 8,852 um2 for cells and the planned
utilization is 47.4%. The die adds a 1.08 um margin on every side. The outline
was fixed at RTL freeze as ``SLICE_DIE`` in the slice's flow settings, so the
floorplan no longer derives it from the netlist.

Top
~~~

The die is 274.752 by 264.864 um (72,772 um2), so its sides differ by 3.7%,
within the 10% that near-square allows here. The spine is 60.48 um wide at the
center, full height, and its axis lies within 1 um of the die's. The slices sit as a south pair and a north pair, the
west ones in R0 and the east ones in MY, so each slice faces the spine. The
channels are 3.456 um at the east and west edges, 4.992 um at the south and
north edges and 4.32 um between the pairs, all under the 10 um limit. The
input pins (1,209) lie within the spine's span on the south edge on M3, M5 and
M7, grouped by input, and the output pins lie on the north edge above the
merger.

Layers
~~~~~~

The slices route on M1 to M6 and the top on M1 to M7. M8 and M9 carry supply
only. One third of the M6 tracks (45 of every 135, in bands 8.64 um apart)
carry no metal of either level, across the whole die from the west edge to the
east one, for the chip's trigger-timing and monitoring buses. The north slices
sit 15 band periods (129.6 um) above the south ones, so one band pattern runs through
both pairs, the spine and the channels.

Power grid
~~~~~~~~~~

Both grids feed the cells from M1 and M2 rails under M5 straps every 5.4 um.
The slice's grid ends in M6 straps, one VDD and VSS pair each 8.64 um band
period, placed in the two thirds of M6 that the bands leave free. These straps
are the slice's supply pins. The banks' M4 pins join the M5 straps over them.

The top repeats the M6 straps on the same offset over the spine and channels,
so they line up with the slices' pins, and adds M7 straps every 8.64 um over
the whole die, which join the slices' M6 pins. M8 and M9 carry 1.6 um straps in
VDD and VSS pairs every 5.76 um. The kit allows M8 and M9 at most 2 um wide,
and the slices' current (about 40 mA each) must reach the bumps within the
top's 1.5% drop budget, so the pitch is this fine. The M9 straps are the
top's supply pins.

The package's bumps are 16 um pads, one for each rail every 51.84 um in x and
50 um in y, each centred on an M9 strap of its net. Sign-off feeds every rail at
the points where the M9 straps of its net run under a pad.
``flow/alstonite_fmt/bumps.py`` derives these points from the grid and writes
them into both of the top's sign-off configurations, frozen and with the ECO
slice, so it must be run again whenever the grid's pitch or offset changes.

RTL freeze
----------

The RTL is frozen at the commit that fixed the slice's outline. Any later RTL
change needs a reason from a report, a review finding or a failing test, and
is recorded in the runs folder with it. The planned change below lands as an
ECO on the frozen database, with its RTL as a patch.

Planned change
--------------

After sign-off, zero-pT suppression becomes a programmable minimum pT per
candidate type, and the region header's spare bits carry the number of
candidates suppressed. The change lands in the slice as an ECO on the frozen
database. The outline, pins, pin order and bank placement do not change, and
the RTL, model and test changes are patches that the build applies to a copy
of the frozen sources.

Registers
~~~~~~~~~

=========  =====================  ==========  ================================
Address    Register               Reset       Fields
=========  =====================  ==========  ================================
0x40+t     ``MIN_PT[t]``          1           minimum packed pT [14:0] for
                                              type t (0 to 7)
=========  =====================  ==========  ================================

The type is the packed candidate's type field [37:35]. A candidate of type 7,
which only slots 1 to 3 of a candidate beat can carry, is judged by
``MIN_PT[7]``. Write-data bits above
[14:0] are ignored. A reset value of 1 keeps the frozen behaviour, so a slice
whose thresholds are never written gives the frozen output exactly. Before the
change, a write to 0x40 to 0x47 is ignored like any unlisted address.

Keep rule and header
~~~~~~~~~~~~~~~~~~~~

A candidate passes when its pT is not zero and is at least ``MIN_PT`` of its
type. The region is sorted as before, and a candidate is kept when it passes
and fewer than ``limit`` passing candidates come ahead of it in the sorted
order. Kept candidates therefore need not form a prefix of the sorted region,
and the packer places them in rank order.

The header's spare bits [4:0] become ``suppressed``, the number of candidates
in the region with non-zero pT below the minimum of their type, whether or not
the limit would also have cut them. A region written as its header alone
because it overflowed keeps zero there, as it keeps count zero. A region whose
candidates are all suppressed is written as its header with count zero and its
suppressed count, unless it overflowed. Whether a region fits the event builder
is decided on its count after the thresholds, so suppressed candidates take no
space.

Thresholds in force
~~~~~~~~~~~~~~~~~~~

A region is judged with the thresholds in force when its last beat is
compressed, as for its limit. A threshold write therefore applies to every
region whose last beat follows the configuration beat on that input, and to
none before it, including a region whose first beat came before the write.
Reset clears the thresholds to 1 and discards every write that is still on its
way to them, although the write delay is longer than the minimum reset.

Pipeline
~~~~~~~~

The compare cannot share the select cycle. Looking up ``MIN_PT`` by the type
field, a 15-bit compare and the running count of passing candidates that a
non-prefix keep set needs add about 470 to 580 ps to the select path, which has
about 220 ps to spare at placement. The change therefore adds a stage of its
own, ``fmt_threshold``, between select and the packer, placed in the ECO area
beside the packer:

======  ======================  ==========================================
Edge    Unit                    Work
======  ======================  ==========================================
S+3     ``fmt_select``          keep mask and count of the zero-pT rule,
                                as frozen
S+4     ``fmt_threshold``       pass mask, keep mask, count, suppressed
                                count
S+5...  ``fmt_packer``          as frozen, one edge later
======  ======================  ==========================================

S is the number of sorter stages (3 at N = 8, 5 at N = 16). Region tokens
reach select at least N/4 cycles apart, so the select register still holds a
region's candidates in the cycle after it. The threshold stage therefore
forwards the tokens, the new keep mask, the count and the suppressed count but
not the candidates, and the packer reads the candidates from select one cycle
later than before. The region latency becomes 11 of the 16 cycles.

Select does not change. Its keep mask marks the first min(limit, nonzero)
ranks, and fewer passing than nonzero candidates can come ahead of a passing
one, so that number cuts the passing candidates exactly as the limit does. The
threshold stage reads select's mask as the limit in thermometer code and
select's count as the limit in binary, so the limit needs no new register.

Each rank's minimum is looked up from ``MIN_PT`` by the rank's type field on
the edge at which select registers the rank, into a register of its own, and
the compare reads that register. The lookup and its fan-out on the type bits
then leave the threshold stage's cycle, which holds the compare and the counts.

A write to ``MIN_PT`` reaches its register S + 1 edges later than a write to
``REGION_LIMIT`` reaches its register, which is the distance from the compress
register to select's register. A region whose last beat is compressed at edge
c has its minima looked up at edge c + S + 1, so it sees exactly the writes
that its limit saw. At N = 8 the delay is 4 cycles and at N = 16 it is 6. On
one input a configuration beat and a candidate beat never reach the slice in
the same cycle, so through the spine a delay of S gives the same output. Only
S + 1 also matches the limit when a write and a region's last beat arrive at
the slice pins together.

Location of the change
~~~~~~~~~~~~~~~~~~~~~~

The ECO area is drawn 33.57 by 10.8 um (362.5 um2) below banks 1 and 2,
beside the packer, and about 319 um2 of it is left free after the placer's
prefill. At N = 8 the change adds 344 flops (340 in ``fmt_threshold``, 120 of
them for the looked-up minima, and four header bits of the packer that were
constant before) and 14 clock gates, and renames or removes no register of the
frozen design. Synthesis of the patched slice with the slice's settings grows
it from 24,385 to 27,813 cells, and the netlist transplant onto the routed
slice adds 3,169 cells (400 um2) and removes 359.

The change therefore has more cell area than the ECO area. It is placed
beside the banks, in a zone that holds the ECO area, the free sites along the
macro row's south edge, the two pin channels and the strip east of bank 3.

Location rule. Every cell of the change, its clock, scan, repair and hold
buffers included, lies in the ECO area or inside the outline of the macro row
(the four banks) grown by 15 um on every side, within the core. An exception
is listed by name pattern in the ECO's layout settings
(``ECO_LOCATION_EXCEPTIONS``) with its reason here. One is listed:
``eco_hold_*``, the routed repair's hold buffers in front of a frozen
endpoint: every buffer of its first pass, which repairs every endpoint to the
frozen slice's margin, frozen ones included, and each buffer of its second
pass that drives only frozen loads, directly or through more of that pass's
buffers, where a net of the change reaches a frozen register. A frozen path
that the change leaves short of hold (its clock moved by the change's taps,
its launching net loaded by the change, or its logic made faster by the setup
stage's threshold swaps) lies where the frozen slice placed it, and its buffer
stands on it. The floorplan check judges
the rule on the final ECO slice against the frozen final slice. The 15 um
reach is the ECO area's own depth below the row (12.8 um) and one more row of
bins: it gives the change about 1,480 um2 of free sites for its 545 um2
(400 um2 and one site of padding on each side of each cell), while the sorter
and select stay outside it.

The change's logic reads the sorter's output and select's registers, which
lie below the zone, and the configuration registers, and it drives the packer
beside the banks. Each path that crosses into the zone is a whole cycle: the
looked-up minima and the other inputs of the threshold stage are registered at
select's edge, and the threshold stage's own registers feed the packer. The
ECO layout record gives the change's cells by what they read and drive.

Placement. The new cells are placed by global placement at a target density
of 0.7 with every frozen cell fixed and the core outside the zone blocked. A
cell that the placer or the repair leaves outside the zone is moved to the
zone's nearest point before each legalization, which keeps to the zone too.

Routing. Only the nets whose pins changed, the new nets, and the frozen nets
whose wires cross a new cell on M1 or M2 lose their wires. The global router
sees every other wire as fixed metal: while it runs, each such net is a special
net with a copy of its shapes, and it gets its own wire back after. The
detailed router then routes the open nets with every frozen wire in place as
its initial routing. It keeps a frozen wire unless a spacing rule between it
and a new wire needs it moved, and then routes that net again as well; sign-off
counts every such net in ``nets_rerouted``, which has a goal of its own. The
M6 bands stay reserved, and no wire rises above the frozen abstract's upper
edge.

Scan enable. The new scan flops' enable pins are driven by new buffers in the
zone, one for each group of at most as many pins as the largest net of the
scan enable's frozen tree drives, each fed from the nearest net of that tree.

Clock. The new registers hang on the slice's routed clock tree, which is not
built again, aimed at the mean clock arrival of the packer's registers. Each
new register without a gate is hung on the leaf within 25 um whose arrival is
nearest that mean. Each new clock gate drives its registers through buffers of
its own, one for each group of at most as many registers as the tree's largest
leaf, and a gate with more than four such buffers drives them through a level
of larger buffers, four to each. The gate stands at the centre of its loads.
Its clock pin is hung on a net of the ungated tree with a frozen load within
25 um, at most two new gates to a net: the two nets whose arrival suits best
are tried, each directly and through a delay buffer, and the gate keeps the
one that puts its registers furthest inside the packer's range of arrivals,
measured on placement parasitics. Hold is repaired again, with the same
margin, on every net that the change touches.

Routed repair. On the routed and extracted ECO slice, the cells of paths short
of 12 ps of setup take the faster threshold flavour of the same footprint. A
new register that launches a path within 12 ps of a setup miss takes the
size of its flavour that serves that path best, and a new gate or register
that still launches a path short of 3 ps moves to a net of the ungated tree
that clocks it earlier. The change's loads on a frozen net over the slew limit
move behind a buffer of their own at their centre. Hold is repaired to 16 ps
at every endpoint, frozen ones included, so that the ECO slice keeps at least
the frozen slice's hold margin at FF, and to 20 ps on the change's own nets.
What moved is routed again in the same way. The routed slice is then
extracted again, and a new register that still launches a path within 12 ps
of a setup miss takes the faster threshold flavour of its size, which moves
no pin and no wire.
Flat hold at FF is checked after the change in all four placements.

Verification of the change
~~~~~~~~~~~~~~~~~~~~~~~~~~

The testbench's random configuration writes random data to every address,
including 0x40 to 0x47, so under the change those writes set thresholds, and
the model must apply them. The threshold cases join the existing runs, because
the bench already has the sign-off command's maximum of twelve runs.
