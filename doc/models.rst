Models
======

The configuration protocol and the ordering of the queues, prefetch buffers and merges are model-checked in Murphi
with Rumur. Each model describes the design edge by edge at the smallest size at which requests collide, and carries
its checker as assertions, invariants and cover properties beside the design. Fields that hold nothing are undefined,
so that equivalent states are stored once.

Running
-------

``make model`` generates the verifiers into ``build/model`` with Rumur 2025.02.02 (Debian package ``rumur``), compiles
them with ``gcc -O2 -mcx16`` and runs each with four threads and a limit of 300 s. A model passes only when its
verifier reports no error. The target then builds variants that each change one constant of a model and must fail with
a given message, so every kind of check is seen to fail. A time-out, a crash or a missing tool fails the target.

============  ==========  ===========  ========  ========
Model         States      Rules fired  Time (s)  Result
============  ==========  ===========  ========  ========
``config``    4,683,672   18,432,792   118       no error
``pipeline``  1,231,041   n/a          108       no error
============  ==========  ===========  ========  ========

The configuration model's figures are from four threads on the build host. The pipeline model's are from ``make model
MODEL_THREADS=2`` on two cores shared with layout runs, run on the model of the five-cycle loop as committed, where
the configuration model took 271 s and the whole target, variants included, 15.6 minutes from an empty build folder.
Times on a loaded host vary by up to a factor of 2. The configuration model explores its states in about 30 s on four
threads and spends the rest proving its liveness property.

Configuration model
-------------------

The configuration model (``model/config.m``) takes one step for each link edge. The model contains:

* the downlink line with one byte per bin, the byte register at the west pins and the decoder, which hunts for
  five idle bytes, waits for a command and assembles five bytes
* execution at the bin edge after the one that sampled byte 5, with the reply holding the register value from
  before that edge
* one read-write register with two values and a reset value of 1
* the four-entry reply queue, the four header reply slots and the frame sequencer of 16 link cycles, whose first
  header follows the release edge by two core cycles
* removal of a frame's replies at the header edge of the next frame, which loads its slots from the entries behind
  them
* the configuration reset, which clears the byte register, decoder, register, queue and frame sequencer at any
  link edge and is released at a bin edge.

The sender is not reset. It sends idle bytes and packets with gaps of any length, so after a release it may be in the
middle of a packet. A byte is known only as zero, a command value (8'h57 or 8'h52) or another value, together with
the packet byte it carries. A line error replaces one byte with any of the three. Bad CRC bytes and unknown commands
are covered by these error bytes. A packet passes the CRC exactly when its five bytes are the five bytes of one sent
packet, unchanged and in order.

The checker follows every sent packet (a request) and checks that:

* every executed request gets exactly one reply, in the first header after its execution, in sending order, with its
  command and the value of the last replied write (or the reset value)
* every request sent while the sender is in step is executed, where the sender is in step after five intact idle
  bytes following a release, or nine following a line error, with no error since
* the reply queue is never full at an execution and a header never carries more than two replies
* from every state the decoder can reach the waiting state with an empty queue (liveness).

Cover properties show that four replies are queued at once, that one header carries two replies and that writes are
executed.

The model leaves out:

* ``rst_core_n`` and ``rst_link_n`` on their own, which reach none of these registers and stop no clock. With
  ``rst_bin_n`` they let the configuration reset start at any link edge, which the model allows
* the register map, the counters and ``config_errors``
* a misaligned or corrupted packet whose CRC-8 matches by chance (one in 256), which the model never executes
* a second line error before the sender is in step again
* the frame number, the frame CRC and the frame contents other than the header reply slots.

Pipeline model
--------------

The pipeline model (``model/pipeline.m``) takes one step for each core edge. It contains one stream with two partitions of two links each and:

* a queue of two entries for each link, with pointers one bit wider and full at a difference of 2, written at link
  edges and read at core edges
* the read scheduler with a credit count of ``PREFETCH_DEPTH`` = 2, which reads when the queue is not empty and the
  credit, counting a credit that returns in the same cycle, is above zero
* the SRAM output after the read edge, the read-data register one edge later and the prefetch entry one edge after
  that
* the pop registered in the merge band and returned as a credit one edge later
* the candidate register of each partition, loaded from its pop or no-pop successor by ``cand_pop``
* the global merge, which compares candidates against the top's bin counter and pops in the same cycle
* the formatter's slot pattern scaled to 3 of 4, with slots at the core edges of phase 2, 3 and 0 and frames
  starting at phase 2.

Every link can write a packet at every link edge, with an age of 0 or 1 bins against the partition's counter, while at
most five packets are inside the four links. The hardware compares ``(now - bin) mod 2^k``, which depends only on the
difference. The model therefore keeps each packet's true age against the top's counter, and the design compares it
modulo ``BINS`` = 8 (3-bit bins). Both pointers of a queue are turned back after every edge until the read pointer is
zero, because the queue logic depends only on their difference and on slot indices modulo the depth.

The checker verifies:

* ownership, in that a read takes a written slot, a write never meets an unread slot, the two ports never use one
  address at one edge, and a prefetch buffer never overruns
* credits, in that the credit count, the buffer entries, the two read stages and a returning pop add up to the
  initial credit, which equals ``PREFETCH_DEPTH``
* data, in that the packets of each link hold consecutive sequence numbers in queue order, a pop takes the oldest
  packet of its link and the candidate equals its link's head, so every packet leaves exactly once and unchanged
* order, in that each pop takes the oldest candidate by true age (the lower partition on a tie), and each candidate
  register holds the oldest head present in the cycle before (the lower link on a tie)
* ages at the top of at most 5 bins, below 2^k
* that while the stream holds a packet, no more than four open slots in a row pass without a pop.

Cover properties show a full queue, a full prefetch buffer, two competing candidates and a candidate taken from the
popped link's second entry.

The model leaves out:

* the second stream, so the scheduler never chooses between streams. It would square the link state
* more than five packets inside at once. A run with six, on the model of the six-cycle loop, took 364 s, explored 11,496,084 states and found no error
  with the same limits
* the uplink, descrambler and classify stages, full-drop counting and the datapath reset
* the links 2 and 3 of each partition and the 28-of-32 slot pattern
* packet contents other than age and sequence number, since packets move as whole records
* the design's depth of 3. With three entries the two variants that show a buffer overrun and a full queue no longer
  fail within five packets inside (618,362 states, no error in either), and with six inside the model takes 236 s on two
  threads, too near the 300 s limit, so the model keeps two entries

Variants
--------

==========================  ===================================  ==========================================
Variant                     Change                               Expected failure
==========================  ===================================  ==========================================
``config-recovery-5``       five idle bytes after a line error   request sent in step was not executed
``config-recovery-8``       eight idle bytes after a line error  request sent in step was not executed
``config-hunt-3``           decoder hunts for three idle bytes   request sent in step was not executed
``config-queue-3``          three-entry reply queue              reply queue full at an execution
``config-slots-1``          one reply slot per frame             executed request without a reply
``pipeline-bins-4``         2-bit bins                           pop of a younger candidate
``pipeline-credits-3``      three credits for two entries        prefetch buffer overrun
``pipeline-full-3``         queue full at a difference of 3      both ports on one address
``pipeline-age-4``          age limit of 4 bins                  ages stay within the limit
``pipeline-starve-3``       three open slots without a pop       stream with packets stopped popping
``pipeline-lag-1``          returning credit counted one edge    ages stay within the limit
                            late (``CREDIT_LAG`` = 1)
==========================  ===================================  ==========================================

A decoder that hunts for four idle bytes also fails (``HUNT_IDLES`` = 4, run once, 4 s), as described under
Decisions. The two limit variants show that the age and slot limits are the smallest that hold.

Counterexamples
---------------

Each case below starts with the decoder in step and waiting for a command. Bytes are given in the order in which they
are presented, one per bin.

C1, an error byte in a gap
  An idle byte between packets is received as 8'h57. The decoder takes it as a command and the next four idle bytes
  as the rest of a packet (57 00 00 00 00), which fails the CRC and starts hunting. If only eight idle bytes follow
  the error byte before a read of ``id`` (52 00 00 00 D0), the read is ignored, ``config_errors`` rises by one and no
  reply comes. With nine idle bytes the read executes and its reply carries 16'h5A52.

C2, five idle bytes after a lost reply
  A write of 16'h0057 to ``id`` (57 00 00 57 3C) is sent with its command byte received as 8'h00. The decoder stays
  waiting through 00 00 00, takes the fourth byte as a command and fails the CRC on 57 3C 00 00 00, which consumes
  three idle bytes after the packet. The sender sees no reply in the first header after the bin edge that ends the bin
  after byte 5. That header can come two core cycles after that edge, so the sender has sent two idle bytes and then
  sends five more before it repeats the write. The repeated write is ignored and no reply comes. With eight idle bytes
  in all it executes. Five idle bytes after a lost reply, as the Interface page gives in its Configuration section,
  are therefore not enough.

P1, ages beyond the bin range (scaled)
  With 2-bit bins, partition 0 writes on link 0 a packet of age 1 and on link 1 one of age 0 (against the
  partition's counter) at one link edge. At the next link edge, which is a bin edge, partition 0 writes a packet of
  age 0 on link 0 and partition 1 one of age 1 on link 1. Five edges later partition 1's candidate has age 4 at the
  top and partition 0's has age 3. The top reads 4 as 0 and pops partition 0's younger packet. At full size this needs an
  age of 1024 bins, which the age bound excludes, so the testbench case is a check at every pop that the popped
  packet's age against the top's counter is below 1024, with its largest value recorded under a stream flooded from
  all sixteen links with ``window_max`` at 255.

Decisions
---------

The models rest on the following choices, which the specification and interface pages must state.

1. After a line error or a lost reply, a sender must present nine idle bytes before its next command, because a
   misread byte can start a packet that swallows four idle bytes (C1, C2). Five idle bytes are enough after a
   configuration reset, because the decoder then starts hunting.
2. The byte register resets to the idle byte, and the decoder counts it at the first bin edge after the release.
   With a hunt for four idle bytes, the reset value and zero bytes 2 to 4 of a packet cut by the reset would bring
   the decoder to the waiting state before byte 5. The model, in which byte 5 can be any value, then loses a
   request. Real traffic escapes only because the CRC-8 of a command and three zero bytes (8'h9E, 8'hD0) is no
   command value, so five idle bytes, as specified, are needed for a margin that does not rest on the CRC.
3. The replies carried by a frame leave the queue at the header edge of the next frame, and that header takes its
   slots from the entries behind them.
4. With one downlink byte per bin and eight bins per frame, at most two replies enter the queue in one frame. Every
   reply is carried by the first header after it enters, the queue holds at most four replies, the reply slots of
   streams 2 and 3 are always zero, and the rule for a full reply queue can never apply, so no testbench can exercise
   it.
5. A configuration reset can start at any link edge (when all three pins are asserted) and discards the queued
   replies. A sender takes a reply as lost when the first header after its executing edge does not carry it.
6. A packet written into a prefetch buffer at core edge ``W`` is compared in the cycle after ``W`` and can be the
   candidate from ``W+1``. A packet written at the edge at which its link's head is popped is not part of that edge's
   pop successor.
7. The credit count of a link and stream plus its buffer entries, its reads in the SRAM output and read-data
   register, and a pop on its way back always equals ``PREFETCH_DEPTH``.
8. Ages against the top's counter are one bin larger than against the partition's copy, because the copy is
   registered at the bin edge. The bound on ages at the merge must be taken against the top's counter and include that
   bin, the bin edge that can fall between classify and write, and the pipeline from write to pop, in addition to
   ``window_max``, the drain time and the wait behind a younger head of the packet's own queue. These add a few bins
   to the bound of about 860, which stays below 1024.
9. While a stream holds a packet, a pop follows within four open slots in the model. A packet written into an empty
   queue at edge ``L`` is popped at ``L+5`` at the earliest, as in the data path table of the specification page.
