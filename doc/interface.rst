Alstonite-FMT interface
=======================

This page gives what is seen at the ports of the top level (``alstonite_fmt``)
and of the slice partition (``fmt_slice``). Formats and registers are those of
the specification.

Top-level ports
---------------

=====================  =========  ======  ================================================
Port                   Direction  Edge    Meaning
=====================  =========  ======  ================================================
``clk``                in         south   core clock, 0.998 ns
``rst_n``              in         south   synchronous reset, active low
``in0_valid`` to       in         south   a beat on input k (k = 0 to 3)
``in3_valid``
``in0_first`` to       in         south   first beat of an event
``in3_first``
``in0_data[287:0]``    in         south   four 72-bit slots
to ``in3_data``
``out_valid``          out        north   an output word is offered
``out_ready``          in         north   the serializer takes the word
``out_data[127:0]``    out        north   header, payload or trailer word
``out_last``           out        north   the word is an event's trailer
``scan_en``            in         south   scan shift enable
``scan_in[45:0]``      in         south   chains: slice k on [10k+9:10k], spine on [45:40]
``scan_out[45:0]``     out        north   chain outputs, same numbering
=====================  =========  ======  ================================================

Input k (ports ``in0_`` to ``in3_``) has no ready signal. A beat is accepted
in every cycle in which its ``valid`` is high and ``rst_n`` is high. Bits
[71:52] of every slot are unread.

Slice ports
-----------

All slice ports lie on the spine-facing edge. Every slice port is registered
on both sides.

====================  =========  ===============================================
Port                  Direction  Meaning
====================  =========  ===============================================
``clk``               in         core clock
``rst_n``             in         synchronous reset from the spine's reset pipeline
``in_valid``          in         a candidate beat
``in_first``          in         with ``in_valid``: the beat starts an event; without
                                 it: close the open event and start none
``in_data[207:0]``    in         four 52-bit slots
``cfg_valid``         in         a register write
``cfg_addr[7:0]``     in         register address
``cfg_data[31:0]``    in         write data
``ev_valid``          out        an event beat is offered
``ev_ready``          in         the spine takes the beat
``ev_data[127:0]``    out        descriptor or payload beat
``ev_last``           out        the beat is the event's last
``scan_en``           in         scan shift enable
``scan_in[9:0]``      in         chain inputs
``scan_out[9:0]``     out        chain outputs
====================  =========  ===============================================

Input protocol
--------------

Each input is valid-only. A beat is taken in every cycle with the input's ``valid``
high, because the regional layer cannot stall. A configuration beat (type 7 in
slot 0) writes one register of slice k and is not part of any event. A beat
with ``first`` high starts an event, and the event takes the next 63
candidate beats of that input. Gaps in ``valid`` are allowed anywhere.

Output protocol
---------------

Outside reset, ``out_valid``, ``out_data`` and ``out_last`` are held while
``out_valid`` is high and ``out_ready`` is low. A word moves in every cycle in
which ``out_valid`` and ``out_ready`` are both high. Each event is its header,
its payload beats and its trailer, and ``out_last`` marks the trailer.
``out_ready`` may be held low for any length of time. The block then truncates
regions, stores no more events, and finally withholds events, each time with a
flag in the event header. The same stages follow with ``out_ready`` high
whenever the events are longer than the 25 words a crossing that the output
can carry. No crossing is lost while fewer than 2^32 withheld events wait,
which takes at least 1.07 s of blocked output at four firsts a cycle.

Slice event port
----------------

``ev_`` is valid/ready. The slice offers only finished events, each as a
descriptor beat and its payload beats with ``ev_last`` on the final one, or a
lone descriptor beat for a crossing that was not stored. A slice never offers
the next event before the spine has taken the previous one's last beat.

Conflicts
---------

The table gives the outcome wherever two requests meet on one register or
resource.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - Configuration write to ``REGION_CENTER[r]`` and a beat of region r
       compressed in the same cycle
     - The write lands first. The beat after the configuration beat on that
       input uses the new center, and every earlier beat the old one.
   * - Configuration write to ``REGION_LIMIT[r]`` and the last beat of
       region r
     - A region uses the limit in force when its last beat is compressed. A
       write that follows the last beat never changes that region, and a
       write that precedes it always does.
   * - Bank write and bank read in the same cycle
     - Writes come first. A bank that is written in a cycle is not read in
       it, and the read waits for a free cycle. The read-ahead buffer hides
       the wait at the workload's rate.
   * - Region against a full event builder
     - The region is written as its header alone, count 0 and ``overflow``
       set. Nothing stalls and no unread word is overwritten.
   * - An event's first whole region against a full event builder or
       descriptor queue
     - The event is not stored and leaves as an empty event. An event that
       closes before a whole region needs only a free descriptor entry at its
       close.
   * - ``first`` against a full order queue
     - The event is withheld and leaves as an empty event with ``withheld``
       set.
   * - Early ``first`` inside an event
     - The open event is closed after its last whole region and marked
       ``short``, and the partial region is discarded.
   * - Missing ``first``
     - An event ends after 64 beats, and later beats are dropped until the
       next ``first``.
   * - Firsts accepted on several inputs in one cycle
     - Their events leave in order of input number.
   * - Firsts on several inputs in one cycle with fewer free order-queue
       entries than firsts
     - The lower input numbers take the free entries, and the rest are
       withheld.
   * - Order-queue push and pop in one cycle
     - The entry that the pop frees can be taken from the next cycle on.
   * - Input beat while ``rst_n`` is low
     - The beat is dropped. The first cycle with ``rst_n`` high accepts a
       beat.
   * - ``out_ready`` while ``rst_n`` is low
     - A word can move at the first edge that samples ``rst_n`` low and the
       next word at the second. From the second edge that samples ``rst_n``
       low, ``out_ready`` is ignored, and ``out_valid`` is low after that
       edge.
