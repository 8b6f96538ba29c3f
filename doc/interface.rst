Interface
=========

Zebulonite-RTR is seen by its neighbours through uplink words, a downlink byte stream, four frame streams and the clock
phase. This page defines everything that can be observed at those ports and in the registers, and is the reference for
the testbench and the reference model.

Conventions
-----------

Every port is timed against ``clk_core``. Core edges are rising edges of ``clk_core``. The value of ``core_phase`` in
the core cycle that follows an edge is the phase of that edge.

========================  ===========================================================================
Term                      Meaning
========================  ===========================================================================
bin edge                  a core edge of phase 0; a time bin lasts from one bin edge to the next (4 core cycles)
link edge                 a core edge of phase 0 or 2; a link cycle lasts 2 core cycles
current bin               the value of the time-bin counter during a bin; it is 0 in the first bin after the
                          configuration side leaves reset and wraps from 1023 to 0
release edge ``E``        the bin edge at which a domain leaves reset (see Resets)
========================  ===========================================================================

Ports
-----

=====================  =====  =====  ===================================================================
Port                   Dir    Width  Function
=====================  =====  =====  ===================================================================
``clk_core``           in     1      140 MHz core clock
``clk_scan``           in     1      scan shift clock, used only with ``test_mode`` high
``rst_core_n``         in     1      asynchronous reset, active low
``rst_link_n``         in     1      asynchronous reset, active low
``rst_bin_n``          in     1      asynchronous reset, active low
``down_data``          in     8      configuration byte, one per time bin
``up_data``            in     512    link ``n`` on bits ``32n+31:32n``
``up_marker``          in     32     link ``n`` on bits ``2n+1:2n``
``frame_data``         out    256    stream ``s`` on bits ``64s+63:64s``
``frame_start``        out    1      high while the header word of a frame is presented
``core_phase``         out    2      phase of the last core edge
``core_bin_zero``      out    1      high in the first core cycle of every bin whose number is 0, and
                                     while the configuration side is in reset
``scan_in``            in     20     scan chain inputs
``scan_out``           out    20     scan chain outputs, not defined in functional mode
``scan_enable``        in     1      scan shift enable, low in functional mode
``test_mode``          in     1      selects ``clk_scan`` as the root clock, low in functional mode
=====================  =====  =====  ===================================================================

All outputs except ``scan_out`` change only on core edges. ``frame_data`` and ``frame_start`` change only on link
edges. ``core_bin_zero`` lets a front end load its own bin count from the block instead of from the reset pin, so
that both counts agree whatever the synchronizers resolve.

Uplinks
-------

A link word is presented from a link edge ``E`` and held until ``E+2``, where it is sampled. A word therefore belongs to
the bin in which ``E`` lies. The 2-bit marker is sent as is. The 32 data bits are scrambled with the self-synchronous
polynomial x^58 + x^39 + 1, bit 31 first in time. With ``s`` the scrambled bit stream of one link and ``d`` the
descrambled one, ``d[t] = s[t] ^ s[t-39] ^ s[t-58]``. Every word that is sampled enters the descrambler history,
whatever its marker and whether or not the link is enabled.

======  =====================================================
Marker  Meaning
======  =====================================================
2'b10   packet
2'b01   idle word, ignored
2'b00   marker error: the word is dropped and counted
2'b11   marker error: the word is dropped and counted
======  =====================================================

A descrambled packet holds the time bin ``tb`` in bits 31:24, the superpixel address in 23:16, the hit map in 15:8 and
the charge in 7:0. Its stream is ``tb % 4``. Its age is ``(b - tb) mod 256``, where ``b`` is the current bin of the bin
in which the word was presented.

Each sampled word of an enabled link is classified once, in this order:

1. The first two words sampled after the datapath leaves reset only fill the descrambler history. They are dropped and
   not counted.
2. If the link's bit in ``link_enable`` is 0, the word is ignored and not counted.
3. An idle word is ignored.
4. A marker error increments ``marker_errors``.
5. A packet whose age lies outside ``window_min <= age <= window_max`` (unsigned) increments ``window_drops``.
   With ``window_min > window_max`` every packet is dropped this way.
6. A packet whose queue holds 64 packets increments ``full_drops``.
7. Otherwise the packet is accepted, counted in ``accepted``, and will leave exactly once on its stream.

The queue of a link and stream is the storage between the uplink and the merges. It holds at least 64 packets that have
not left; a packet is dropped as full only while 64 or more of that link's packets of that stream are waiting, so a test
that keeps fewer than 64 waiting never sees a full drop. A packet waits from the edge at which its word is sampled until
the link edge from which its frame word is presented, and the rule counts those waiting at the sample edge of the
dropped word. How far above 64 a queue reaches before it drops depends on the prefetch and is not promised.

The window settings and ``link_enable`` that apply to a word are those that the registers hold in the bin after the
bin in which the word was presented.

Frames
------

Each stream sends frames of sixteen 64-bit words, one word per link cycle. Frames of all four streams start together
and follow each other without gaps. ``frame_start`` is high while word 0 is presented.

====  ========  ==============================================================================
Word  Bits      Content
====  ========  ==============================================================================
0     63:48     sync pattern 16'h5AC3
0     47:46     stream number
0     45:44     zero
0     43:32     frame number, 0 in the first frame after the configuration side leaves reset, counting up by one
                each frame and wrapping from 4095 to 0
0     31:0      reply slot (see Configuration); zero when it carries no reply
1-14  31:0      packet slot ``2(w-1)``, the first of the word ``w``
1-14  63:32     packet slot ``2(w-1)+1``
15    63:36     slot mask, bit ``36+k`` set when slot ``k`` carries a packet
15    35:16     zero
15    15:0      CRC-16 of the frame
====  ========  ==============================================================================

A packet leaves exactly as it was descrambled, with its original 8-bit time bin. An empty slot is all zero and its mask
bit is clear. A word is never held back to wait for a second packet.

The CRC-16 uses the polynomial x^16 + x^12 + x^5 + 1 (0x1021), starts at 16'hFFFF, is neither reflected nor inverted,
and covers words 0 to 14 and then bits 63:16 of word 15, each word from bit 63 down.

After the configuration side leaves reset at the release edge ``E``, the first header is presented from link edge
``E+2``, and a frame follows every 32 core cycles. During a datapath reset frames go on with every slot empty.

Ordering and rates
------------------

Packets of one link and one stream leave in the order in which they arrived. Between links the order is free. Each
merge takes the oldest of the candidates present at that moment, measured as ``(now - bin) mod 1024`` on the 10-bit
bin, and a tie goes to the lower link or partition number. Which packets are candidates at any moment depends on queue
timing that the ports do not show, so no order between links can be checked at the ports.

While at least two links hold packets of a stream and of no other stream, or every link holds packets of every stream,
every slot of its frames is filled, which is 28 packets in 32 core cycles (875 per 1000 core cycles). A link supplies
at most one packet per core cycle to its four streams together, and at most ``PREFETCH_DEPTH``/5, and at most one,
packet per core cycle to one stream (3/5 as built). Without contention, which means that no other packet of its stream is
waiting or presented meanwhile, a packet is presented in a frame word at most 24 core cycles after the core edge from
which its link word was first presented.

Configuration
-------------

A downlink byte is presented from a bin edge, held for the whole bin, and sampled at the next bin edge. The idle byte is
8'h00 and is never a command. A packet is five bytes in consecutive bins:

====  ===========================================
Byte  Content
====  ===========================================
1     command: 8'h57 write, 8'h52 read
2     register address
3     data, bits 15:8
4     data, bits 7:0
5     CRC-8 of bytes 1 to 4
====  ===========================================

The CRC-8 uses the polynomial x^8 + x^2 + x + 1 (0x07), starts at 8'h00, is neither reflected nor inverted, and runs
over bytes 1 to 4, bit 7 first.

The decoder leaves reset hunting. While hunting it ignores every byte until it has seen five idle bytes in a row, and
then waits for a command. Idle bytes between packets are allowed. A non-idle byte in the command position that is not
a known command, or a packet whose CRC byte does not match, is dropped, increments ``config_errors``, and sends the
decoder back to hunting; the unknown command does so at once and the CRC mismatch after byte 5. Five idle bytes in a
row can only follow the end of a packet, because a packet never holds more than four zero bytes after its command.
After a configuration reset the decoder therefore takes the first command that follows five idle bytes. After a lost
reply the sender must send nine idle bytes before its next command: a corrupted byte can start a false packet that
absorbs four of them, and the decoder then needs five more.

A valid packet whose byte 5 is presented in bin ``j`` executes at the bin edge that ends bin ``j+1``. A write loads
the register there, and applies to uplink words presented from bin ``j+1`` on. A read changes nothing. Both return
in a reply the value that the register held just before that edge. Writes to read-only or unused addresses change
nothing and still reply. If the reply queue is full at that edge, the packet is not executed and ``config_errors`` is
incremented, but the decoder stays in step. With one downlink byte per bin at most two replies enter the queue in a
frame, so this cannot happen in operation, and the reply slots of streams 2 and 3 stay zero.

A reply is 32 bits: the command byte in bits 31:24, the address in 23:16 and the previous value in 15:0. Replies wait in
a four-entry queue. Each frame's headers carry the oldest waiting replies, at most four, in streams 0, 1, 2 and 3 in
that order. A reply leaves the queue at the link edge that ends its frame's trailer, which is the next header's edge, and
counts towards a full queue until then. A reply that enters the queue while a frame is under way waits for the next
header. A reply that the first header after its executing edge does not carry was lost.

Registers
---------

Registers are 16 bits wide. Bits beyond a field read as zero.

==========  ==================  ======  =========  =================================================
Address     Name                Access  Reset      Function
==========  ==================  ======  =========  =================================================
8'h00       ``id``              RO      16'h5A52   identification
8'h01       ``link_enable``     RW      16'hFFFF   bit ``n`` enables link ``n``
8'h02       ``window_min``      RW      8'h00      lowest accepted age
8'h03       ``window_max``      RW      8'hFF      highest accepted age
8'h04       ``time_bin``        RO      0          current bin, 10 bits
8'h05       ``config_errors``   RC      0          bad CRC, unknown command, full reply queue
8'h40+4n    ``accepted``        RC      0          link ``n`` (0 to 15): packets accepted
8'h41+4n    ``window_drops``    RC      0          link ``n``: packets outside the window
8'h42+4n    ``full_drops``      RC      0          link ``n``: packets dropped on a full queue
8'h43+4n    ``marker_errors``   RC      0          link ``n``: words with marker 00 or 11
others      none                RO      0          read as zero
==========  ==================  ======  =========  =================================================

RC counters saturate at 16'hFFFF. A write to one clears it and a read leaves it. The clear loads the counter with the
events counted at that same edge, so that each event is in the reply or in the new count, and never in both or neither.
The event of a word presented from link edge ``L`` is counted at link edge ``L+10``. ``config_errors`` counts an error
at the bin edge after the one that sampled the offending byte.

Resets
------

The three reset pins are asynchronous and active low. Each is synchronized to ``clk_core``, and the block asserts and
releases its internal resets only on bin edges. A pin must be held low for at least 4 core cycles. A pin sampled low at
core edge ``k`` asserts the internal resets that it drives at the first bin edge after ``k``.

=================  =================================================  ==============================================
Pin asserted       Reset                                              Keeps running
=================  =================================================  ==============================================
``rst_core_n``     datapath: uplinks, queues, prefetch, merges,       time bin, configuration, counters, frames
                   frame packing
``rst_link_n``     datapath, as above                                 as above
``rst_bin_n``      datapath, time bin, configuration, reply queue,    clocks
                   counters, frame sequencer
all three          all of the above; ``core_phase`` is held at 0      ``clk_core``
=================  =================================================  ==============================================

During a datapath reset no uplink word is sampled or counted, every queued packet is lost, and frames carry empty slots.
The frame word presented from the edge at which a datapath reset asserts still carries the packets popped before that
edge. A word sampled in the last 24 core cycles before the internal reset asserts may or may not be counted, and may be
lost though counted. A packet that leaves has been counted. Packets accepted before the reset that have not left are
lost as the tail of their link and stream.

During a configuration reset no downlink byte is sampled, no frame is sent, the registers return to their reset values
and waiting replies are lost. ``frame_data`` and ``frame_start`` are 0 during a configuration reset and until the first
header at ``E+2``.

A domain leaves reset at its release edge ``E``: the first bin edge that comes at least three core edges after the first
core edge at which every pin that resets it is sampled high. After a datapath release the first word sampled is the one
presented from link edge ``E+2``, and it and the next word only fill the descrambler history. After a configuration
release the first byte sampled is the one presented from ``E``; the decoder then hunts for five idle bytes. Bin 0 begins
at ``E``.

With all three pins asserted, ``core_phase`` is 0 from the core edge after the one at which the last of them is sampled
low. It reads 1 from the third core edge after the first core edge at which one of them is sampled high.

The front ends must reset their own bin count together with the block, and should load it from ``core_bin_zero``.
At power-up all three pins must be asserted together.

Test
----

In functional mode ``test_mode`` and ``scan_enable`` are low. In shift mode both are high, ``clk_scan`` clocks every
flip-flop, the internal resets are held inactive, and ``scan_in[i]`` shifts to ``scan_out[i]`` through chain ``i``.
Chains 0 to 3 lie in the top and chains ``4+4k`` to ``7+4k`` in partition ``k``.
