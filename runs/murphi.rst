===============================================
Texel cache protocol, Murphi model runs
===============================================

1 Runs
======

The two models in model/murphi were checked with rumur 2025.02.02 from the
Debian package. The C that rumur emits was built with ``cc -O2 -mcx16`` and
run under a 300 s time-out by ``make model``. The probe pipeline model runs
in three configurations, each under five minutes. Table 1.1 gives the
tool's own summary lines.

The runs of table 1.1 follow the eighth change after freeze (specification,
section 7.7). The epoch of each way's last use sits in flip-flops beside the
tag word, and every pixel that passes the compare, hit or allocation,
registers a mark that writes its epoch there one edge later. The compare
sees the flip-flops with that registered mark applied. A hit writes no tag
and never waits for the tag write queue, and the tag words, the queued
writes and the port B registers carry no epoch. The runs used 3 threads
(``make model MURPHI_THREADS=3``) on a machine shared with other runs, and
every run passes. The state vectors of the probe pipeline are 371 to 384
bits.

The fourth change after freeze gave the port B timing that the model still
follows. A popped tag write stands one cycle in the port B stage and
one in the pin registers, and the macro writes it at the edge after that.
The pixel in the issue stage, the model's address slot, reads its tag word
at the first edge at which reads are allowed, whether or not the hold keeps
it there, and keeps the word current with the port B writes until it moves
on. A word read from the macro takes the staged write, which the read did
not see. A read whose set is that of the staged write is not made, and the
pixel is held for one cycle and reads at the next edge. The queue pops at
every edge while it holds a write. Those runs, with 2 threads and the
epochs in the tag word, passed after 1968071, 861184 and 2990088 states in
97.1 s, 29.3 s and 95.2 s for the three pipeline configurations, with state
vectors of 399 to 412 bits.

The end-of-frame sweep of the model writes the tags at the edges of its
counter, not through the port B registers. The sweep therefore starts in
the model only when the stage and the pin registers are empty, which keeps
the order of the RTL, where the sweep writes pass through the same
registers behind the last queued write.

The second change after freeze checked a popped tag write against the read
set up for the edge that wrote it, and a record written to an empty store
entered the record buffer at the next edge without passing through the
store. Those runs, with 3 threads, passed after 1839793, 759294 and 2644312
states in 66.8 s, 18.2 s and 61.2 s for the three pipeline configurations.

The change before it, which registers every macro input beside its pins,
added the port B registers: a popped tag write stays there for one cycle
and is checked against the read at the edge that writes it. Its first run
found "line replaced while a pixel needs it" after 185,875 states, a fault
of the model, not of the design: the epoch of the write in the port B
registers was not shifted at a retirement, as the epochs of the queued
writes are, so the write landed one epoch late. Those runs passed, with
2 threads, after 2,604,251, 1,134,054 and 3,624,336 states in 126.3 s,
38.0 s and 121.3 s for the three pipeline configurations.

==========================  ========================  ===============  =======================================================
Run                         Overridden constants      Wall time        rumur summary
==========================  ========================  ===============  =======================================================
fill_protocol               none                      33.3 s           No error found. 1172611 states, 4482895 rules fired
probe_pipeline              none                      62.7 s           No error found. 1603483 states, 4493283 rules fired
probe_pipeline_reset        NUM_BLOCKS=2,             20.4 s           No error found. 755444 states, 2032085 rules fired
                            CORE_RESET=true
probe_pipeline_frames       NUM_BLOCKS=2,             64.4 s           No error found. 2565788 states, 6375125 rules fired
                            FRAME_ENDS=true,
                            MAX_FLIGHT=3
==========================  ========================  ===============  =======================================================

Before the macro pin registers, with 4 threads, the three pipeline runs
passed 2347203, 1043584 and 3409136 states in 62.9 s, 20.3 s and 59.9 s.
The state vectors are 116 bits (fill protocol) and 385 to 398 bits (probe
pipeline). Neither model found a fault in the cache design as specified,
with the fixes of the design review in place.

2 Seeded faults
===============

``make model-seeded`` rebuilds each model with one protocol fault and passes
only if the checker reports it with the expected message. Table 2.1 lists
the results.

=======================  ===========================================  ====================================================================  ===========
Run                      Fault                                        Tool output                                                           States
=======================  ===========================================  ====================================================================  ===========
fill_protocol_seed1      controller fill channel not reset by rst_n   invariant "one fill in flight per line, and only while waiting"       61
                                                                      failed
probe_pipeline_seed1     queued tag writes not forwarded to the       Assertion failed: ... line replaced while a pixel needs it            309
                         compare
probe_pipeline_seed2     epoch window includes the probed pixel       Assertion failed: ... no pixel leaves while draining                  22284
probe_pipeline_seed3     read checked against the write in the pin    Assertion failed: ... port B write meets a port A read of its set     500
                         registers, not the staged write that the
                         macro makes at the read's edge
probe_pipeline_seed4     read checked against the staged write only   Assertion failed: ... port B write meets a port A read of its set     1985
                         for a pixel that moves on, not for one that
                         the hold keeps
probe_pipeline_seed5     staged write not applied to a word read      Assertion failed: ... line replaced while a pixel needs it            5100
                         from the macro
probe_pipeline_seed6     registered epoch mark of the pixel that      Assertion failed: ... line replaced while a pixel needs it            86274
                         passed one edge earlier left out of the
                         compare
=======================  ===========================================  ====================================================================  ===========

The states are those explored up to the report, with 3 threads, after the
eighth change of section 1. Seed 6 was added for it. After the fourth
change, with 2 threads, the first six took 66, 76, 1094023, 863, 19867 and
3896 states. Seeds 3 and 4 were restated for the fourth change, because the
queue no longer checks a pop against a read, and seed 5 is the missing
forwarding of the extra edge. After the second change, with 3 threads, the
first five took 61, 140, 22598, 173 and 19708 states. With the port B
registers alone, and 2 threads, the first four took 66, 298, 1317049 and
326 states, and before them, with 4 threads, the first three took 56, 262
and 246468.

The first run of probe_pipeline_seed2 used epochs of two pixels and ended
with "No error found" after 1093059 states. With two ways the deadlock of the
design review's first finding needs three pixels in one epoch, so an epoch of
two pixels can never show it. EPOCH_PIXELS was raised to 3 and the fault was
then caught. The design's 64-pixel epoch is not affected.

3 State space
=============

The first versions of both models did not fit the five-minute limit. The
fill protocol kept the controller's outstanding fills in numbered slots, so
every order of the same set was a separate state, and it ran 64470414 states
in 1373 s. The probe pipeline passed 12 million states in 300 s without
finishing. The changes below brought both within the limit. Every one of
them removes only states that behave identically, except the stale-epoch
abstraction and the configuration cuts of section 4.

* Outstanding fills indexed by line, and sets, ways and blocks as scalarsets
  with symmetry reduction (fill protocol).
* Sequence numbers and epochs relative to the oldest pixel in flight, with an
  epoch older than every pixel in flight folded into one value.
* A discarded texel read cleared as soon as it reaches the pins, and the
  end-of-frame flag cleared once the tag read is issued.
* Frame identity replaced by a stale bit on each data line that the
  end-of-frame sweep sets.
* rumur's liveness pass was replaced in the pipeline model by a drain check
  (section 4), because the pass proved a few hundred constraints per second
  on 600000 states.

Table 3.1 compares the first and final runs.

=====================  ==================================  ===============================
Model                  First run                           Final run
=====================  ==================================  ===============================
fill_protocol          64470414 states, 1373 s, passed     1172611 states, 26.5 s, passed
probe_pipeline         over 12000000 states at 300 s,      three runs of 1.0 to 3.4 million
                       cut off                             states, 20 to 63 s, passed
=====================  ==================================  ===============================

4 Left out
==========

The fill protocol model has two sets, two ways, three blocks per set and a
two-entry request queue. Which way the probe may take is left to the pipeline
model, so any way without an outstanding fill may be allocated.

The probe pipeline model has one set, two ways, at most four pixels in
flight, a two-entry in-flight store, the three-entry record buffer, two-entry
tag write and fill request queues and an epoch of three pixels. The
configurations with frame ends or core reset have two blocks, and the one
with frame ends has at most three pixels in flight. Frame ends and core
reset are not checked together. That run passed 16 million states in 300 s
without finishing, and it is not part of ``make model``.

The following are not modelled:

* A second set. A port B write to one set beside a port A read of another is
  therefore not checked, and every staged write in the model holds every
  pixel that would read.
* Read elision by set. Every pixel reads its word once in the model, where
  the design elides a read of the set that its bank read last. A pixel that
  the hold keeps reads only once in both.
* Quads that span two or four blocks, so the four tag copies are one array
  and every pixel reads one line.
* Aliasing of a stale 3-bit epoch into the window, which only adds a stall.
* The recently-used vectors, and with them the two stored epoch bits and the
  bit 8 that the design restores from the vectors. The model keeps the whole
  relative epoch of each way. The cache unit testbench checks the restored
  epoch of every recent way that a miss sees against the epoch of its last
  use.
* The stages past the hit decision and the two-entry output skid buffer.
  pix_ready low at the decision is a replay.
* The valid/ready register on the fill response port and the release skew of
  the controller's reset, which are covered by the fill protocol model only.
* Liveness in the pipeline model is a bounded drain check: from every state,
  with no new pixels, every request taken at once, one fill answered per cycle
  in any order and pix_ready high, a pixel must leave at least every 16
  cycles. A starvation that needs continuous raster input is not covered.
