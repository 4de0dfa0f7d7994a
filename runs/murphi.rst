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

The runs of table 1.1 follow the change that registers every macro input
beside its pins (specification, section 7.7): the pipeline model keeps a
popped tag write in the port B registers for one cycle and checks it against
the read at the edge that writes it. They ran with 2 threads (``make model
MURPHI_THREADS=2``), on a machine shared with other runs. The first run of
the changed model found "line replaced while a pixel needs it" after 185,875
states. Its trace showed a fault of the model, not of the design: the epoch
of the write in the port B registers was not shifted at a retirement, as the
epochs of the queued writes are, so the write landed one epoch late. With
the shift added every run passes.

==========================  ========================  ===============  =======================================================
Run                         Overridden constants      Wall time        rumur summary
==========================  ========================  ===============  =======================================================
fill_protocol               none                      35.4 s           No error found. 1172611 states, 4482895 rules fired
probe_pipeline              none                      126.3 s          No error found. 2604251 states, 7053355 rules fired
probe_pipeline_reset        NUM_BLOCKS=2,             38.0 s           No error found. 1134054 states, 3007050 rules fired
                            CORE_RESET=true
probe_pipeline_frames       NUM_BLOCKS=2,             121.3 s          No error found. 3624336 states, 8932649 rules fired
                            FRAME_ENDS=true,
                            MAX_FLIGHT=3
==========================  ========================  ===============  =======================================================

Before the change, with 4 threads, the three pipeline runs passed 2347203,
1043584 and 3409136 states in 62.9 s, 20.3 s and 59.9 s. The state vectors
are 116 bits (fill protocol) and 363 to 376 bits (probe pipeline). Neither
model found a fault in the cache design as specified, with the fixes of the
design review in place.

2 Seeded faults
===============

``make model-seeded`` rebuilds each model with one protocol fault and passes
only if the checker reports it with the expected message. Table 2.1 lists
the results.

=======================  ===========================================  ====================================================================  ===========
Run                      Fault                                        Tool output                                                           States
=======================  ===========================================  ====================================================================  ===========
fill_protocol_seed1      controller fill channel not reset by rst_n   invariant "one fill in flight per line, and only while waiting"       66
                                                                      failed
probe_pipeline_seed1     queued tag writes not forwarded to the       Assertion failed: ... line replaced while a pixel needs it            298
                         compare
probe_pipeline_seed2     epoch window includes the probed pixel       Assertion failed: ... no pixel leaves while draining                  1317049
probe_pipeline_seed3     popped tag write checked against the read    Assertion failed: ... port B write meets a port A read of its set     326
                         at the edge that pops it, not the edge that
                         writes it
=======================  ===========================================  ====================================================================  ===========

The states are those explored up to the report, with 2 threads, after the
change of section 1 (before it, with 4 threads: 56, 262 and 246468).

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
  therefore not checked, and every read in the model blocks every write.
* Quads that span two or four blocks, so the four tag copies are one array
  and every pixel reads one line.
* Aliasing of a stale 3-bit epoch into the window, which only adds a stall.
* The stages past the hit decision and the two-entry output skid buffer.
  pix_ready low at the decision is a replay.
* The valid/ready register on the fill response port and the release skew of
  the controller's reset, which are covered by the fill protocol model only.
* Liveness in the pipeline model is a bounded drain check: from every state,
  with no new pixels, every request taken at once, one fill answered per cycle
  in any order and pix_ready high, a pixel must leave at least every 16
  cycles. A starvation that needs continuous raster input is not covered.
