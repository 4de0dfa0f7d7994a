==============================================
Texel cache throughput and victim protection
==============================================

1 Run
=====

The texel cache probes its tags ahead of the texel read and parks each
pixel in the in-flight store until its fills return. A way must not be
replaced while a pixel between the compare and the hit decision (the
window) still uses it. This record compares ways of enforcing that rule in
the cycle-level model in model/throughput/, which runs the tag probe, the
tag write and fill request queues, victim protection, the in-flight store,
fill returns and the texel read with head replay.

Every figure in sections 3 to 7 comes from ``python3
model/throughput/run.py`` (375 s on three workers with OMP_NUM_THREADS=1),
except the four-entry columns of table 4.2.
It writes its tables to build/throughput/results.txt, every line to
build/throughput/lines.csv and the step sweep to build/throughput/sweep.csv.
``python3 -m unittest model/throughput/test_model.py`` runs 16 checks of
the set functions and of small cases of the model, and they pass.

Two workloads are run, each with rin_valid, pix_ready and fill_req_ready
held high. The first is a sphere of radius 1100 centred on the 1920 x 1080
raster over a 2048 x 1024 noise texture, one full frame from a cold cache
for each orientation of table 1.1. Its quads are computed in floating
point. The second is the testbench's sustained workload case
(tests/cases/workload), whose coordinates and configuration are decoded and
traced by the bit-exact reference model (model/dve_model.py). The rate of a
line is 1920 over the cycles from its first coordinate accepted to its
last, as the testbench measures it.

Table 1.1 lists the orientations of the full frames. Spin turns the sphere
about its polar axis, tilt leans the north pole toward the viewer, and roll
turns the whole sphere in the raster plane.

===========  ====  ====  ====  ==============================================
Orientation  Spin  Tilt  Roll  Texture direction along a raster line
===========  ====  ====  ====  ==============================================
upright      0     0     0     u, along latitude circles
tilted       40    35    0     u, rows curve toward the pole
oblique      80    20    45    u and v together
sideways     120   0     90    v, along meridians
===========  ====  ====  ====  ==============================================

2 Model
=======

The set index is x3u5 (section 9). Each fill returns 32 to 128 cycles after
its request, uniformly and out of order, and the frame store answers one
response per cycle, earliest first. The response is written to the data
macros on the next edge, and a read on that edge counts as a stamp
mismatch. A head mismatch discards the younger reads, reissues the head
every cycle and costs two bubbles after its match. A coordinate reaches the
compare 25 cycles after it is accepted, and a pixel is read four cycles
after its compare. The raster input is held by the registered copy of the
compare stall.

The tag write and fill request queues hold eight entries each, as in the
cache package of the RTL. A pixel waits at the compare until both queues
hold room for all of its writes and requests. The controller takes one
request per cycle. A port B tag write waits while port A reads the same
set. Every rule set except plan elides the port A read of a bank whose set
equals the one it read last, because forwarding keeps its registered word
current.

The model counts a record as held from its compare until it is read for
the texel read. At most three pixels lie beyond that read and short of the
hit decision (two reads in flight, or the head and two discarded reads
during a replay). Under the vector rules a pixel is therefore admitted only
while fewer than 254 records are held, which keeps the window at 253 + 3 =
256 pixels. A limit of 255 lets the window reach 257 pixels, and the model
then evicts a line in use (test_wide_window_evicts_line_in_use). An RTL
count that starts at the store write must subtract the stages before it as
well.

3 Rule sets
===========

Table 3.1 lists the rule sets. A valid way is protected only while the
window is not empty, and an empty window frees every way. The pixel being
probed is never in the window. A free way is chosen invalid first, then by
the oldest epoch or the fewest vector marks. The flip-flop counts are the
recently-used vectors alone (512 bits each, one per set and way).

=============  ===============================================  =======  ==========
Rules          A valid way is protected while                   Refresh  Flip-flops
=============  ===============================================  =======  ==========
plan           its 3-bit epoch (64 pixels) lies in the window   yes      0
revised        its epoch lies in the window, epochs never       yes      (bound)
               alias
vectors        its bit is set in R0 or R1 (256-pixel periods)   no       1024
epoch-vectors  its bit is set in R0 or R1 and its 3-bit epoch   yes      1024
               lies in the window
gated-2x256    its bit is set in a vector whose period the      no       1024
               window reaches, two of 256 pixels
gated-4x128    as gated-2x256, four vectors of 128 pixels       no       2048
gated-3x128    as gated-2x256, three vectors of 128 pixels      no       1536
gated-5x64     as gated-2x256, five vectors of 64 pixels        no       2560
exact          a pixel of the window uses it                    no       (bound)
=============  ===============================================  =======  ==========

Every pixel that passes the compare sets, in the current vector, the bit of
each line it hits or allocates. When the compare count reaches a multiple
of the period, the oldest vector is cleared and becomes the current one.
Under vectors and the gated rules a hit writes no tag, and the epoch field
of the tag word is unused.

A pixel n marks the vector of period floor(n / T). With N vectors that
vector is cleared when the compare count reaches T (floor(n / T) + N),
which is more than n + (N - 1) T. The probed pixel lies at most 256 pixels
past any pixel of the window, so every rule with (N - 1) T >= 256 keeps
the bit of every pixel in the window. Gating drops only vectors whose
period ends before the oldest pixel of the window. Under epoch-vectors a
set bit bounds the age of a way's last use to less than 512 pixels, which
is at most seven epochs, so its 3-bit epoch compares without aliasing. A
way with neither bit set was last used more than 256 pixels ago, before
every pixel of the window, and is free.

Every replacement of a valid line is checked in the model against the
pixels of the window that use it, and a hit raises ProtectionError and
stops the run. Table 3.2 gives the replacements checked in the run and the
largest window seen at an admitted compare. None was a line in use.

=============  ============  ==============
Rules          Replacements  Largest window
=============  ============  ==============
plan           2208853       144
revised        9773425       155
vectors        9699132       155
epoch-vectors  9710700       155
gated-2x256    2446898       151
gated-4x128    9697082       155
gated-3x128    2539310       149
gated-5x64     2554797       151
exact          2200076       149
=============  ============  ==============

No workload came near the 254-record limit, so the store-room margin is
covered by the unit tests alone.

4 Sustained frames
==================

Table 4.1 gives each rule set on the four full frames. Pass counts the
lines at 0.92 or more out of 1080. Stalls, replays and tag writes are
means per line. Fill request queue and store stalls were zero for every
rule set.

=============  ===========  ======  ====  ======  ====  ======  =====  =======  ======
Rules          Orientation  Worst   Line  Mean    Pass  No way  Tag q  Replays  Writes
=============  ===========  ======  ====  ======  ====  ======  =====  =======  ======
plan           upright      0.5439  905   0.8797  338   287     2      11.5     627
plan           tilted       0.3447  9     0.5588  0     1596    1      47.8     820
plan           oblique      0.3429  3     0.5172  0     1847    15     55.1     873
plan           sideways     0.3392  879   0.5163  11    1932    5      48.7     711
revised        upright      0.9639  1078  0.9992  1080  0       2      0.2      627
revised        tilted       0.8355  5     0.9773  1003  46      1      3.1      820
revised        oblique      0.6162  106   0.9445  866   111     16     6.9      873
revised        sideways     0.5776  738   0.8598  419   349     6      13.7     711
vectors        upright      0.9821  0     1.0000  1080  0       0      0.0      500
vectors        tilted       0.0840  3     0.2899  0     5988    0      90.5     595
vectors        oblique      0.0646  1     0.2354  0     7877    0      114.8    661
vectors        sideways     0.0912  1073  0.3057  72    7011    0      93.1     493
epoch-vectors  upright      0.9639  1078  0.9992  1080  0       2      0.2      627
epoch-vectors  tilted       0.8451  3     0.9774  1003  46      1      3.0      820
epoch-vectors  oblique      0.6152  107   0.9451  865   110     16     6.8      873
epoch-vectors  sideways     0.5797  737   0.8600  420   348     6      13.8     711
gated-2x256    upright      0.9821  0     1.0000  1080  0       0      0.0      500
gated-2x256    tilted       0.3331  19    0.7857  130   619     0      16.9     595
gated-2x256    oblique      0.1409  3     0.6832  42    1310    6      27.0     661
gated-2x256    sideways     0.1950  1075  0.5696  163   2059    1      34.4     493
gated-4x128    upright      0.9821  0     1.0000  1080  0       0      0.0      497
gated-4x128    tilted       0.7317  1077  0.9448  809   118     0      5.8      597
gated-4x128    oblique      0.3408  3     0.8800  581   326     9      10.7     662
gated-4x128    sideways     0.3351  431   0.7536  208   833     1      19.0     492
gated-3x128    upright      0.9821  0     0.9998  1080  0       0      0.1      553
gated-3x128    tilted       0.7253  1072  0.9448  807   119     0      5.7      605
gated-3x128    oblique      0.3468  2     0.8803  581   325     8      10.9     669
gated-3x128    sideways     0.3152  431   0.7532  206   837     1      19.0     508
gated-5x64     upright      0.9821  0     0.9997  1080  0       1      0.1      555
gated-5x64     tilted       0.8351  5     0.9775  1001  46      0      3.0      610
gated-5x64     oblique      0.6339  106   0.9455  870   116     9      6.3      672
gated-5x64     sideways     0.5726  432   0.8603  423   352     1      13.5     513
exact          upright      0.9658  1078  0.9992  1080  0       2      0.2      387
exact          tilted       0.9348  10    0.9909  1080  18      0      1.4      573
exact          oblique      0.8044  8     0.9758  986   40      11     4.2      635
exact          sideways     0.8081  737   0.9367  686   135     2      8.8      442
=============  ===========  ======  ====  ======  ====  ======  =====  =======  ======

The previous record of this model ran the plan and revised rules with
queues of four entries. Table 4.2 compares those figures with the queues
of eight. ``run.py --candidates`` reproduces the four-entry figures.

=======  ===========  ============  ============  ===========  ===========
Rules    Orientation  Worst, 4      Worst, 8      Mean, 4      Mean, 8
=======  ===========  ============  ============  ===========  ===========
plan     upright      0.5329        0.5439        0.8636       0.8797
plan     tilted       0.3440        0.3447        0.5534       0.5588
plan     oblique      0.3389        0.3429        0.5147       0.5172
plan     sideways     0.3297        0.3392        0.5125       0.5163
revised  upright      0.9463        0.9639        0.9936       0.9992
revised  tilted       0.8333        0.8355        0.9719       0.9773
revised  oblique      0.6150        0.6162        0.9396       0.9445
revised  sideways     0.5766        0.5776        0.8560       0.8598
=======  ===========  ============  ============  ===========  ===========

5 Testbench workload case
=========================

The case holds three frames with a commit between them, lines 40 and 180,
lines 360 and 540, and line 810. Each frame starts from a swept cache, and
the lines of a frame follow each other. The case was generated with
CORDIC_ITERATIONS = 10. Table 5.1 gives the rate of each line.

=============  =======  ========  ========  ========  ========  ======
Rules          Line 40  Line 180  Line 360  Line 540  Line 810  Worst
=============  =======  ========  ========  ========  ========  ======
plan           0.5342   0.3347    0.6379    0.3495    0.3845    0.3347
revised        0.9398   0.9052    1.0000    0.9668    0.6134    0.6134
vectors        0.3135   0.2032    0.1945    0.1063    0.0850    0.0850
epoch-vectors  0.9398   0.9052    1.0000    0.9668    0.6134    0.6134
gated-2x256    0.6897   0.5665    0.7733    0.5645    0.2056    0.2056
gated-4x128    0.8840   0.8649    0.9866    0.8044    0.3818    0.3818
gated-3x128    0.8840   0.8649    0.9866    0.8044    0.3818    0.3818
gated-5x64     0.9398   0.9052    1.0000    0.9668    0.6130    0.6130
exact          0.9938   0.9619    1.0000    1.0000    0.8645    0.8645
=============  =======  ========  ========  ========  ========  ======

Line 810 makes 1120 fills. Under epoch-vectors it takes 3130 cycles, with
1071 cycles of no-way stall and 139 of tag write queue stall, and it misses
0.92 even under the exact bound (160 and 141 cycles). The same case
generated with 12 iterations, before the iteration count changed, gave line
810 at 0.7339 under the revised rules, so the worst line moves with small
changes of the quad coordinates.

6 Causes
========

Under vectors a way stays protected for 256 to 512 pixels after its last
use, while the window holds at most 155 pixels in these runs. Any set whose
two ways were both touched in that span stalls a miss until the window is
empty, and because the vectors turn over only as pixels pass the compare,
the stall always lasts until every fill outstanding has returned. The
upright frame escapes because a latitude row walks along u, where x3u5
puts 128 consecutive blocks in distinct sets. Every other frame falls to
about 0.1 on its worst line, and the bench case to 0.085.

Gating the vectors by the window frees ways whose period the window has
left, so the protection lasts from the window plus up to one period. With
256-pixel periods the window nearly always reaches into the older period
and little is gained. With 128-pixel periods the tilted frame reaches a
mean of 0.945 and its worst line 0.73. Gated vectors of 64 pixels
reproduce the revised rules, because they amount to epochs of 64 pixels
that never alias. Three vectors of 128 pixels already cover a 256-pixel
window, and gated-3x128 matches gated-4x128 within 0.02 on every worst
line.

The epoch-vectors rule reaches the same result with two vectors. The
vectors only tell whether the epoch stored in the tag word is recent
enough to be read without aliasing, and the epoch does the fine
protection. It keeps the epoch refresh writes, 627 to 873 tag writes per
line against 493 to 661 without them. With read elision the tag write
queue stalls stay at 16 cycles per line or less.

7 Small spheres
===============

The small-sphere case is an unrotated sphere of radius 200 over a
1920 x 1080 source, whose centre-line texel step is 1.528. Each line is run
after the 16 lines above it. Table 7.1 gives the centre line with v0 odd
(one texel of v_offset) and even.

=============  ====  ======  ======  =====  =======  =======
Rules          v0    Rate    Writes  Fills  No way   Tag q
=============  ====  ======  ======  =====  =======  =======
plan           odd   0.7866  802     721    136      385
plan           even  0.9687  401     316    36       26
revised        odd   0.8287  802     724    0        397
revised        even  0.9801  401     325    6        33
vectors        odd   0.1422  644     644    11467    115
vectors        even  0.1614  245     245    9959     15
epoch-vectors  odd   0.8287  802     685    0        397
epoch-vectors  even  0.9786  401     286    9        33
gated-4x128    odd   0.8556  653     653    85       239
gated-4x128    even  0.9320  254     254    113      27
gated-5x64     odd   0.8727  685     685    0        280
gated-5x64     even  0.9816  257     257    7        29
=============  ====  ======  ======  =====  =======  =======

The odd line needs two tag writes per pixel inside the sphere, and port B
takes one per cycle, so it stays below 0.92 under every rule that refreshes
epochs. The rules without refresh writes make 117 to 158 fewer writes on
it and still miss 0.92.

Table 7.2 gives the largest centre-line step, on a line with v0 odd, that
keeps the line at 0.92 or more. The source width is raised in steps of 32
texels up to 2048 with one turn of longitude per source width, and the
scan stops at the first failing width, whose rate is given in parentheses.
A step without one is limited by the 2048-texel width.

======  ==============  ==============  ==============  ==============
Radius  revised         vectors         gated-4x128     epoch-vectors
======  ==============  ==============  ==============  ==============
100     1.375 (0.9165)  1.375 (0.9182)  1.375 (0.9182)  1.375 (0.9165)
200     0.993 (0.9182)  0.891 (0.8641)  1.222 (0.8968)  0.993 (0.9182)
300     0.866 (0.9173)  0.577 (0.8668)  0.900 (0.9152)  0.866 (0.9173)
400     0.764 (0.9182)  0.509 (0.5396)  0.789 (0.9182)  0.764 (0.9182)
450     0.724           0.453 (0.5433)  0.724           0.724
500     0.652           0.489 (0.5961)  0.652           0.652
550     0.593           0.519 (0.6021)  0.593           0.593
700     0.466           0.466           0.466           0.466
900     0.362           0.362           0.362           0.362
1100    0.296           0.296           0.296           0.296
======  ==============  ==============  ==============  ==============

Under the revised and epoch-vectors rules a centre-line step of 0.59
texels per pixel or less keeps the centre line at 0.92 for every radius
from 100 to 1100, as in the previous record. From radius 450 up a
2048-texel source cannot reach a larger step. Under vectors the limit
falls to 0.45.

8 Decision
==========

The two-vector rule (vectors) is safe but must not be built. It costs 1024
flip-flops and drops the worst line of the bench case to 0.085 and the
tilted frame to 0.084. Four gated vectors of 128 pixels (2048 flip-flops)
recover the tilted frame's mean but not its worst line (0.73), and the
bench case's worst line is 0.382.

The protection proposed for the cache RTL is epoch-vectors: the tag word
keeps its 3-bit epoch of 64 pixels and the refresh writes of hits, reads
of unchanged sets are elided, and two 512-bit vectors with 256-pixel
periods mark the ways whose epoch may be trusted. A way is protected while
the window is not empty, its bit is set in either vector, and its epoch
lies in the window. Its figures equal the revised rules on the bench case
and on every frame within 0.01. The in-flight store must admit a pixel only
while the window stays at 256 pixels or less.

Table 8.1 gives the flip-flop cost of the vector rules. Area is taken at
63.504 um2 per flip-flop (sg13g2_sdfrbpq_1, the scan flip-flop with reset)
and compared with the 0.60 mm2 of placed cells and the 3.68 mm2 L core of
the floorplan estimate. The set decode, the clear and the eight bit reads
per probe are not included.

=============  ==========  =========  ===========  ===========
Rules          Flip-flops  Area mm2   Cell area    Utilization
=============  ==========  =========  ===========  ===========
vectors        1024        0.0650     +10.8%       +1.77 pt
epoch-vectors  1024        0.0650     +10.8%       +1.77 pt
gated-3x128    1536        0.0975     +16.3%       +2.65 pt
gated-4x128    2048        0.1301     +21.7%       +3.53 pt
gated-5x64     2560        0.1626     +27.1%       +4.42 pt
=============  ==========  =========  ===========  ===========

If the vector read is moved a stage ahead of the compare for timing, the
lines marked by the pixel at the compare must be forwarded to it, as tag
writes are.

The sustained rate is still not confirmed. Under epoch-vectors the bench
case's line 810 runs at 0.613 and the sideways frame's worst line at
0.580. Even exact protection leaves line 810 at 0.865 and the sideways
frame at 0.808, so victim protection alone cannot reach 0.92 on these
lines, where more lines of one set are live inside the window than two
ways hold.

9 Set index
===========

Tables 9.1 and 9.2 come from ``python3 model/throughput/run.py
--candidates`` in the previous version of the model, with queues of four
entries, over the 4320 lines of the four frames. The current model
reproduces the x3u5 sideways rows of both rule sets exactly, and the full
candidate run was not repeated. Stall and replay figures are means per
line.

Table 9.1 gives every candidate under the revised rules.

====  ====================================================  ======  =============  ======  =======  =======  =======
Set   Formula                                               Worst   Line           Mean    No way   Tag q    Replays
====  ====================================================  ======  =============  ======  =======  =======  =======
v4u4  {bv[3:0], bu[3:0]}                                    0.2892  upright 1078   0.8715  377      19       15.6
v3u5  {bv[2:0], bu[4:0]}                                    0.3218  sideways 542   0.8853  357      20       14.1
v5u3  {bv[4:0], bu[2:0]}                                    0.1192  upright 5      0.6377  2087     17       40.1
v2u6  {bv[1:0], bu[5:0]}                                    0.0932  sideways 537   0.7933  2162     20       32.8
v6u2  {bv[5:0], bu[1:0]}                                    0.0542  upright 1078   0.4055  7994     16       101.0
v1u7  {bv[0], bu[6:0]}                                      0.0585  sideways 542   0.7559  5470     21       67.8
x4u4  {bv[3:1] ^ bu[6:4], bv[0], bu[3:1] ^ bv[6:4], bu[0]}  0.3925  oblique 31     0.9430  119      20       7.9
x3u5  {bv[2:1] ^ bu[6:5], bv[0], bu[4:1] ^ bv[6:3], bu[0]}  0.5766  sideways 738   0.9403  123      20       8.1
x5u3  {bv[4:1] ^ bu[6:3], bv[0], bu[2:1] ^ bv[6:5], bu[0]}  0.2772  sideways 1073  0.8826  315      20       11.9
x2u6  {bv[1] ^ bu[6], bv[0], bu[5:1] ^ bv[6:2], bu[0]}      0.2890  sideways 1021  0.8832  364      20       12.3
x6u2  {bv[5:1] ^ bu[6:2], bv[0], bu[1] ^ bv[6], bu[0]}      0.2084  tilted 109     0.7009  1394     20       28.8
====  ====================================================  ======  =============  ======  =======  =======  =======

Table 9.2 gives the same candidates under the plan rules.

====  ======  =============  ======  =======  =======  =======
Set   Worst   Line           Mean    No way   Tag q    Replays
====  ======  =============  ======  =======  =======  =======
v4u4  0.2135  oblique 25     0.6003  1390     70       48.1
v3u5  0.2755  sideways 502   0.6211  1436     72       46.8
v5u3  0.1193  upright 5      0.4223  3417     67       74.0
v2u6  0.0906  sideways 575   0.5532  3318     66       63.9
v6u2  0.0542  upright 1078   0.3251  9149     56       126.8
v1u7  0.0590  sideways 537   0.4399  7828     72       111.2
x4u4  0.2486  oblique 49     0.6103  1405     71       46.4
x3u5  0.3297  sideways 879   0.6111  1380     71       45.3
x5u3  0.2045  sideways 541   0.5741  1783     70       50.2
x2u6  0.2076  sideways 814   0.5507  2044     70       53.3
x6u2  0.1274  tilted 69      0.5039  3097     68       65.4
====  ======  =============  ======  =======  =======  =======

The set index is x3u5, set = {bv[2:1] ^ bu[6:5], bv[0], bu[4:1] ^ bv[6:3],
bu[0]}, and tag = {bv[9:3], bu[9:5]}. The block is recovered with
bv[2:1] = set[7:6] ^ bu[6:5], bv[0] = set[5], bu[4:1] = set[4:1] ^ bv[6:3]
and bu[0] = set[0], and a tag holding bv[9:8] = 3 stays invalid. It has the
best worst line under both rule sets and a mean within 0.003 of the best.
Any run of 128 blocks along u or along v lands in distinct sets.

10 Unchecked
============

* The store-room count, its stage offsets and the window bound are the
  model's. The RTL needs its own assertion that the window never exceeds
  256 pixels, and no workload here came near that limit.
* The gate, decode and read logic of the vectors was not synthesized, so
  table 8.1 counts flip-flops only.
* Frame-end sweeps, commits, resets and line blanking are not modelled.
  Every frame starts from an invalid cache with cleared vectors, and what
  a core reset or the end-of-frame sweep must do to the vectors is open.
* The frame store always takes requests and answers one per cycle. The
  testbench draws its own fill latencies, so its line rates will differ
  from table 5.1. Seeds are fixed, one per frame, and the spread with the
  seed was not measured.
* The full frames use floating-point quads, which can move a quad by one
  texel at a texel edge. Only the bench case uses the bit-exact model.

11 Attempts beyond victim protection
====================================

11.1 Model against the testbench
--------------------------------

The present cache runs the epoch-vectors rules of section 8. Table 11.1
compares the workload run of the testbench with the model under those
rules on the five lines of the workload case. The bench was built by
``signoff run signoff/granby_dve.toml --only lock,design,bench`` on the
RTL of commit "Take in the locked limits" (bench_line_throughput 0.616,
every run passing), and its workload run was repeated with ``+seed=1`` to
``+seed=39`` in odd steps, because the bench's generator starts from
seed | 1. The model ran ``python3 model/throughput/attempts.py --attempt
all`` (296 s on two workers), which draws fill latencies from
seed 11 as in table 5.1 and from 20 more seeds for the spread. It writes
build/throughput/attempts.txt and every line to
build/throughput/attempts.csv. Without --attempt it runs the present
design alone.

==============================  =======  ========  ========  ========  ========
Source                          Line 40  Line 180  Line 360  Line 540  Line 810
==============================  =======  ========  ========  ========  ========
bench, default seed             0.9280   0.9104    1.0000    0.9510    0.6160
bench, 20 seeds, mean           0.9328   0.9099    0.9998    0.9552    0.6027
bench, 20 seeds, lowest         0.9249   0.9078    0.9990    0.9472    0.5827
model, seed 11                  0.9398   0.9052    1.0000    0.9668    0.6134
model, 20 seeds, mean           0.9402   0.9048    1.0000    0.9646    0.6101
model, 20 seeds, lowest         0.9357   0.9006    1.0000    0.9595    0.5897
==============================  =======  ========  ========  ========  ========

The means of the model lie within 0.010 of the bench's on every line (1.2%
of the rate at most, on line 810), and seed 11 lies within 0.016 of the
bench's default run, so the model is taken as accurate to about 0.01 per
line on this case. Line 180 is below 0.92 in the bench as well as in the
model, so two lines of the case miss the specification's rate and not one.

11.2 Cause on line 810
----------------------

Table 11.2 gives the texel step along line 810, taken over 8 pixels to
average out the CORDIC error. The first 480 pixels read rows 896 to 973
of the 1024-row source, up to 81 degrees of latitude, where a latitude
circle is short and the step along u reaches 1.7 texels per pixel.

=========  ======  ======  =======
Pixels     u step  v step  Rows
=========  ======  ======  =======
0-239      1.70    0.31    896-973
240-479    1.46    0.20    925-973
480-719    0.36    0.28    857-925
720-959    0.18    0.28    791-857
960-1199   0.13    0.28    721-789
1200-1439  0.12    0.30    651-721
1440-1679  0.13    0.34    568-649
1680-1919  0.20    0.45    460-568
=========  ======  ======  =======

At a step of 1.7 a pixel needs more than one new line on average, and the
tag port, the fill request port and the fill response port each take one
line per cycle, so no protection rule keeps that part of the line at one
pixel per clock. Under the exact bound line 810 still loses 301 cycles to
no-way and tag write queue stalls. Line 180 has no such region. Its loss
is no-way stall under 64-pixel epochs (201 cycles), which the exact bound
cuts to 87.

11.3 Attempts
-------------

Each attempt is an option of the model. Table 11.3 lists them. The limit
is the largest texel step per pixel that a pixel reads at, and levels go
from 0 (the source) to 3.

=========  ==============================================================
Attempt    Change against the present cache
=========  ==============================================================
a          Level of detail per pixel. The address stage measures the
           step over spans of 8 pixels, the larger of abs(du) and abs(dv)
           divided by 8, and keeps one level for each span, taken from the
           span before it. The level rises when the step exceeds the limit
           (1.0) at the current level and falls when it drops below 0.8
           times the limit of the level below. The pixel reads the quad at
           that level of a mip chain that the frame-store controller
           supplies, and a line is named by its level and block.
b          Protection nearer the exact bound. The epoch leaves the tag word
           and is kept in flip-flops, 5 bits per set and way, with epochs
           of 16 pixels. Every use marks it, as the vector bits are marked,
           so hits write no tag. The two vectors stay as the guard against
           aliasing. The tag write queue grows to 16 entries and a write to
           a set already queued joins that entry.
b-epochs   b without the deeper queue and the merged writes.
b-64       b-epochs with the 3-bit epoch of 64 pixels, as in the tag word
           now, but kept in flip-flops without refresh writes.
c          Latitude bands. Every block row of the source is decimated
           along u alone by 2^L, where L keeps centre step / cos(latitude)
           within the limit (1.0). The level follows from the block row,
           so a line needs no level in its tag, and each row of a quad is
           read at its own level.
a+b, c+b   a or c with the protection of b-epochs.
=========  ==============================================================

Table 11.4 gives the five lines of the workload case at fill latency seed
11. The fills are the sum over the five lines, and the stalls are line
810's, in cycles.

========  =======  ========  ========  ========  ========  ======  =====  ======  =====  ======
Attempt   Line 40  Line 180  Line 360  Line 540  Line 810  Worst   Fills  No way  Tag q  Fill q
========  =======  ========  ========  ========  ========  ======  =====  ======  =====  ======
present   0.9398   0.9052    1.0000    0.9668    0.6134    0.6134  4525   1071    139    0
exact     0.9938   0.9619    1.0000    1.0000    0.8645    0.8645  4522   160     141    0
a         0.9421   0.9087    1.0000    0.9668    0.9629    0.9087  4195   74      0      0
b         0.9836   0.9533    1.0000    0.9938    0.8511    0.8511  4525   191     0      145
b-epochs  0.9836   0.9533    1.0000    0.9938    0.8511    0.8511  4525   191     145    0
b-64      0.9398   0.9052    1.0000    0.9668    0.6130    0.6130  4525   1078    134    0
c         0.9398   0.9052    1.0000    0.9668    0.9412    0.9052  4261   120     0      0
a+b       0.9861   0.9538    1.0000    0.9938    0.9938    0.9538  4195   12      0      0
c+b       0.9836   0.9533    1.0000    0.9938    0.9811    0.9533  4261   37      0      0
========  =======  ========  ========  ========  ========  ======  =====  ======  =====  ======

Table 11.5 gives the spread of the two combinations over the 20 fill
latency seeds of table 11.1, as mean and lowest rate.

=======  ===============  ===============  ===============  ===============  ===============
Attempt  Line 40          Line 180         Line 360         Line 540         Line 810
=======  ===============  ===============  ===============  ===============  ===============
present  0.9402 / 0.9357  0.9048 / 0.9006  1.0000 / 1.0000  0.9646 / 0.9595  0.6101 / 0.5897
a+b      0.9850 / 0.9816  0.9508 / 0.9486  1.0000 / 1.0000  0.9924 / 0.9912  0.9932 / 0.9917
c+b      0.9847 / 0.9816  0.9519 / 0.9463  1.0000 / 1.0000  0.9924 / 0.9912  0.9802 / 0.9786
=======  ===============  ===============  ===============  ===============  ===============

Table 11.6 gives the worst rate of each orientation frame of table 1.1,
with its line in parentheses, and below it the count of the frame's 1080
lines at 0.92 or more.

========  ==============  ==============  ==============  ==============
Attempt   Upright         Tilted          Oblique         Sideways
========  ==============  ==============  ==============  ==============
present   0.9639 (1078)   0.8451 (3)      0.6152 (107)    0.5797 (737)
          1080            1003            865             420
exact     0.9658 (1078)   0.9348 (10)     0.8044 (8)      0.8081 (737)
          1080            1080            986             686
a         0.9567 (1000)   0.8230 (38)     0.8499 (17)     0.5877 (737)
          1080            998             1036            437
b         0.9821 (0)      0.9231 (5)      0.7808 (8)      0.7640 (738)
          1080            1080            974             615
b-epochs  0.9821 (0)      0.9231 (5)      0.7808 (8)      0.7640 (738)
          1080            1080            974             615
b-64      0.9821 (0)      0.8462 (3)      0.6160 (107)    0.5797 (737)
          1080            1003            866             420
c         0.9639 (1078)   0.8451 (3)      0.6258 (107)    0.5797 (737)
          1080            1003            870             420
a+b       0.9629 (1000)   0.9091 (38)     0.9125 (1055)   0.7656 (738)
          1080            1077            1076            626
c+b       0.9821 (0)      0.9231 (5)      0.8549 (8)      0.7640 (738)
          1080            1080            1032            615
========  ==============  ==============  ==============  ==============

Table 11.7 gives the workload case against the limit of the reduced
source, at seed 11.

=============  =======  ========  ========  ========  ========  =====
Attempt limit  Line 40  Line 180  Line 360  Line 540  Line 810  Fills
=============  =======  ========  ========  ========  ========  =====
a 0.50         0.9421   0.9943    1.0000    0.9712    0.9917    3498
a 0.75         0.9435   0.9289    1.0000    0.9856    1.0000    3948
a 1.00         0.9421   0.9087    1.0000    0.9668    0.9629    4195
a 1.25         0.9398   0.9052    1.0000    0.9668    0.9298    4259
a 1.50         0.9398   0.9052    1.0000    0.9668    0.8735    4309
c 0.50         0.9398   0.9052    1.0000    0.9948    0.9948    3753
c 0.75         0.9398   0.9052    1.0000    0.9639    0.9496    4109
c 1.00         0.9398   0.9052    1.0000    0.9668    0.9412    4261
c 1.25         0.9398   0.9052    1.0000    0.9668    0.9040    4315
c 1.50         0.9398   0.9052    1.0000    0.9668    0.9339    4358
a+b 0.50       0.9938   0.9969    1.0000    0.9791    0.9917    3498
a+b 0.75       0.9938   0.9861    1.0000    0.9938    1.0000    3948
a+b 1.00       0.9861   0.9538    1.0000    0.9938    0.9938    4195
a+b 1.25       0.9836   0.9533    1.0000    0.9938    0.9653    4259
a+b 1.50       0.9836   0.9533    1.0000    0.9938    0.9117    4309
c+b 0.50       0.9836   0.9533    1.0000    1.0000    0.9948    3753
c+b 0.75       0.9836   0.9533    1.0000    0.9928    0.9969    4109
c+b 1.00       0.9836   0.9533    1.0000    0.9938    0.9811    4261
c+b 1.25       0.9836   0.9533    1.0000    0.9938    0.9643    4315
c+b 1.50       0.9836   0.9533    1.0000    0.9938    0.9801    4358
=============  =======  ========  ========  ========  ========  =====

Every replacement of a valid line in these runs was checked against the
window (section 3) and none was a line in use. The largest window was 149
pixels, under the exact bound.

11.4 Findings
-------------

A reduced source is what lifts line 810. Levels per pixel (a) take its
fills from 1120 to 804 and its no-way stall from 1071 to 74 cycles, and
latitude bands (c) do nearly as well on this line because its large steps
are all at the pole. Neither moves line 180, whose steps stay below the
limit, so each misses 0.92 there alone. At a limit of 0.5 levels per pixel
reach every line of the case, with 0.9421 on line 40, but only by reading
at half the source's resolution wherever the step exceeds half a texel.

Epochs of 16 pixels in flip-flops (b) recover most of what the exact bound
gains on lines 40 to 540 and on the tilted frame. They cannot help line
810, where the three one-per-cycle ports already set the rate. The deeper
and merged tag write queue adds nothing. The 145 cycles of tag write queue
stall on line 810 reappear as fill request queue stall, because the
controller takes one request per cycle, and b and b-epochs give the same
rate on every line of the case and of the frames, so merging gained
nothing. The 3-bit epoch of 64 pixels without refresh writes (b-64) gives
the present rules' rates within 0.001 on the case and its worst lines
within 0.002 on the frames, so the gain of b comes
from the finer epoch and not from the writes it saves.

The sideways frame stays near 0.77 under every attempt and at 0.808 under
the exact bound, so its worst lines are short of ways and not of
bandwidth. A count from a scratch script found them moving about one block
column for every four block rows near their ends, a slope along which
bu[4:1] and bv[6:3] of the set function advance together, with up to five
lines of one set within 160 pixels. Two set functions with the partner
bits of x3u5 reordered were tried in the same way and lost more on the
tilted and oblique frames than they gained. Levels per pixel also cost a
little on the tilted frame, whose worst line falls from 0.9231 (b, line
5) to 0.9091 (a+b, line 38). Lines of both levels are fetched around a
level change, which is the likely cause, but it was not traced.

11.5 Choice
-----------

No attempt alone reaches 0.92 on every line of the workload case at the
limit of 1.0 texel per pixel. The combination a+b does, with 0.9538 at
seed 11 and 0.9486 at the worst of 20 seeds, a margin of 0.029 over the
specification's rate, and it also holds the upright, tilted and oblique
frames at 0.909 or more. c+b is cheaper and reaches the same worst line on
the case (0.9533, 0.9463 at the worst seed), but it covers only the pole.
It does nothing at the silhouette or for a small sphere over a large
source, and the oblique frame stays at 0.855. a+b is the proposal, with
the limit at 1.0.

Table 11.8 gives the cost of a+b. Flip-flop area is taken at 63.504 um2 as
in table 8.1, against the 0.60 mm2 of placed cells and the 3.68 mm2 core
of that table.

======================  ======================================================
Item                    Cost
======================  ======================================================
Epoch flip-flops        2560 (512 ways x 5 bits), 0.163 mm2, +27% cell area,
                        +4.4 pt utilization, beside the 1024 vector bits
Epoch reads             per quarter one 64-to-1 select of 10 bits, as the
                        vector bits are read
Level logic             about 70 flip-flops (span start u and v, level, span
                        count), three compares, a shift of u and v by the
                        level and the wrap at W >> L and H >> L
Tag word                epoch bits 15:13 freed, level in 14:13, bit 15 spare
Sets, tags, macros      unchanged, 256 sets of two ways in the fourteen
                        macros, with the set function applied to level
                        coordinates
Record                  the level in bits 31 and 63, which are unused
Fill request port       fill_req_level, 2 bits, so 34 request pins
Frame store             levels 1 to 3 of every source, 33% more source memory
All-hit latency         43 cycles if the level shift fits the address stage,
                        else 44, which is the specification's limit
======================  ======================================================

Without b, the level still fits a 12-bit tag. Levels 0 to 3 need 3072,
768, 192 and 48 tags per set, 4080 codes in all, when each level takes
the codes with tag[11:10] = 3 left free by the level above, and the
invalid code moves to 0xFFF.

Latitude bands (c) would need no tag bits and no port change if the
frame-store controller applied the same band table to bv. They need a band
table of six block-row thresholds, a level for each row of the quad, and a
second horizontal fraction in the filter for a quad that straddles two
bands.

11.6 Changes for a+b
--------------------

None of these changes has been made. The RTL, the bench and the
specification are as before.

* RTL, address generation: keep ub and vb at each span start, form the
  span step, hold the level with its hysteresis, shift ub and vb by the
  level and wrap them at the level's width and height.
* RTL, cache package: tag word {spare, level, stamp, tag}, record level in
  bits 31 and 63, set_of, tag_of and block_of on level coordinates, and
  a 2-bit level in the fill request entry.
* RTL, probe: epochs of 16 pixels in four quarters of flip-flops, read in
  the lookup with the vector bits and marked by every hit and allocation,
  the refresh writes removed, the level compared with the tag, and the
  window held as a mask of 32 epochs.
* RTL, store and texel read: the record buffer recomputes the sets from
  the level coordinates.
* RTL, top level: the fill_req_level output.
* Interface description: fill_req_level in table 1.1, and a fill request
  that names block {bv, bu} of level L, a copy of the source decimated by
  2^L in both directions.
* Integration notes: section 6 becomes the supply of levels 1 to 3 of
  every source by the frame-store controller, its centre-line limit is
  derived again under a+b with the sweep of section 7, and the pin order
  gains two request pins.
* Bench: the frame store returns the texels of the requested level, the
  reference model computes the level and the decimated texels bit-exactly,
  the workload case is generated again, and directed cases cover a level
  change inside a line and the hysteresis.
* Specification: the level in section 3.6, the tag word and the protection
  in sections 4.1 and 4.5, and the refresh step of section 4.3 removed.

11.7 Unchecked
--------------

* The level logic, the epoch flip-flops and their reads were not written
  in RTL or synthesized. The latency, area and timing in table 11.8 are
  estimates.
* The frame store's decimated copies and their fill latency are taken to
  be those of the source. A mip chain in the frame store and the read
  bandwidth for it were not studied.
* The small sphere of section 7 and the step sweep were not run under the
  attempts.
* The levels are chosen along the raster line alone, so a pixel whose
  step is large only between lines reads too fine a level. Picture
  quality at the level changes was not judged.
* The conflict count on the sideways frame and the two reordered set
  functions come from scratch scripts that were not kept, and their
  figures are not tabled.
* The sideways frame and the oblique frame's worst lines stay below 0.92.
  Two ways of 256 sets under x3u5 hold too few lines along the meridian
  slope of section 11.4, and no attempt here changes that.
