.. ==========================================================================
.. interface.rst : ports, registers and results of the range processor
.. ==========================================================================

==========================================
Diskora-RP Range Processor: Interface
==========================================

1. Overview
===========

The range processor (``range_top``) takes the beat samples of an 8-channel
FMCW receiver, one chirp of 8 pixels x 256 complex samples at a time, and
returns for every pixel of every chirp one 64-bit result with up to two
range and Doppler targets. The core runs on ``clk`` (160 MHz in release 2.0, 137.5 MHz in release
1.1). A 32-bit
AHB-Lite slave on ``hclk`` (50 MHz, asynchronous to ``clk``) holds the
configuration and the window coefficients. Four copies of the FFT partition
``fft_engine`` (``u_engine_0`` to ``u_engine_3``) do the transforms.

The crossing figures of sections 5 and 6 (copy delays, waits and hand-over
outcomes) hold for ``hclk`` at 50 MHz and ``clk`` at 137.5 or 160 MHz, at any
phase relation.

Throughout this document ``W`` is the FFT word width per component (12, set
from the first synthesis) and ``M = 2W`` the magnitude width (24). Numbers are decimal unless prefixed
``0x``. A signed field is two's complement.

2. Top-level ports
==================

2.1 Port list
-------------

The top level has the following ports. All data ports are sampled or
launched on the rising edge of their clock.

============== ====== ======= ===================================================
Port           Dir    Clock   Function
============== ====== ======= ===================================================
clk            in     --      Core clock, 160 MHz (release 1.1: 137.5 MHz)
rst_n          in     async   Core reset, active low (section 6)
smp_valid      in     clk     Beat valid
smp_ready      out    clk     Beat accepted when both are high
smp_data[95:0] in     clk     Four complex samples (section 3.1)
chirp_first    in     clk     Beat is the first of a chirp
chirp_down     in     clk     Chirp direction, 1 for a down-chirp, read with chirp_first
chirp_new      in     clk     First chirp after an array switch, read with chirp_first
res_valid      out    clk     Result valid
res_ready      in     clk     Result taken when both are high
res_data[63:0] out    clk     Result word (section 4)
hclk           in     --      Fabric clock, 50 MHz
hresetn        in     async   Fabric reset, active low, released synchronously to hclk
hsel           in     hclk    AHB-Lite slave select
haddr[11:0]    in     hclk    Byte address
htrans[1:0]    in     hclk    Transfer type
hwrite         in     hclk    Write
hsize[2:0]     in     hclk    Transfer size
hwdata[31:0]   in     hclk    Write data
hready         in     hclk    Bus ready (previous transfer done)
hreadyout      out    hclk    Slave ready
hrdata[31:0]   out    hclk    Read data
hresp          out    hclk    Response, 1 for ERROR
scan_en        in     --      Scan shift enable, 0 in functional mode
test_mode      in     --      Test mode, 0 in functional mode
scan_in[21:0]  in     --      Scan chain inputs
scan_out[21:0] out    --      Scan chain outputs
============== ====== ======= ===================================================

Scan chains 4e to 4e+3 belong to engine e, chains 16 to 20 to the top's
``clk`` domain and chain 21 to the ``hclk`` domain.

2.2 Handshakes
--------------

``smp_`` and ``res_`` follow valid/ready: a beat or result moves in each
cycle in which valid and ready are both high. ``res_valid`` never falls and
``res_data`` never changes while ``res_valid`` is high and ``res_ready`` is
low. ``smp_ready`` may change in any cycle, and ``smp_valid`` may fall
before its beat moves. ``chirp_first``, ``chirp_down`` and ``chirp_new``
belong to the beat and are read only when it moves.

3. Samples and corner turn
==========================

3.1 Beat format
---------------

Beat k of a chirp (k = 0 to 511) carries time index t = k div 2 of the pixels
p = 4 (k mod 2) + j, for lanes j = 0 to 3. The lanes are laid out as follows.

============================ ==================================
Bits                         Content
============================ ==================================
smp_data[24j+23 : 24j+12]    I of pixel 4 (k mod 2) + j, signed
smp_data[24j+11 : 24j]       Q of pixel 4 (k mod 2) + j, signed
============================ ==================================

The sample of pixel p at time t is x_p(t) = I + jQ. ``chirp_first`` is set on
beat 0 and on no other beat of the chirp. A chirp is complete after its 512th
beat.

3.2 Bank mapping
----------------

The corner-turn buffer has two sets (A and B) of four 256x48 banks. Pixel p
is stored in bank p mod 4 of the set at address 128 (p div 4) + t/2 for even
t. Each word holds samples t and t+1, with I and Q of time t in bits 47:24
(I in 47:36) and time t+1 in bits 23:0. The writer fills one set while the
reader empties the other, so no bank is read and written in one cycle.

The reader makes two passes over a full set: pixels 0 to 3, then 4 to 7. Bank
e feeds engine e, so engine e receives pixel e (frame 0) and then pixel e+4
(frame 1), 256 samples each in time order, one sample per cycle, with no gap
between the frames.

3.3 Input flow control
----------------------

The input is ready whenever a set is free to be written or a chirp is being
written. When the writer completes a chirp and no set is free, ``smp_ready``
is low until the reader releases a set. While the core is disabled (section
5.3) the input is ready and every beat is discarded.

3.4 Framing errors
------------------

A ``chirp_first`` beat that arrives while a chirp is partly written drops the
partial chirp and starts a new chirp with the beat. A beat without
``chirp_first`` that arrives when no chirp is being written is discarded, and
so are the beats after it up to the next ``chirp_first``. Each dropped
partial chirp and each such run of discarded beats adds one to ERROR_COUNT.
A dropped chirp produces no results and clears the pairing history of every
pixel (section 4.3). The block never hangs on a framing error.

4. Results
==========

4.1 Result word
---------------

Every chirp that is read returns eight results, one per pixel, in pixel
order 0 to 7. The result word is laid out as follows.

=========== ========= ==========================================================
Bits        Field     Content
=========== ========= ==========================================================
63:61       pixel     Pixel number
60          down      Direction of this chirp, 1 for down
59:58       count     Peaks of this chirp above the threshold and not blanked (0, 1 or 2)
57:54       sequence  Chirps read before this one since the core reset, modulo 16
53:46       bin0      Mirrored bin of this chirp's strongest peak, 0 if count < 1
45:38       bin1      Mirrored bin of this chirp's second peak, 0 if count < 2
37          valid0    Target 0 is valid
36:28       range0    Target 0 range, signed, half-bin units
27:19       doppler0  Target 0 Doppler, signed, half-bin units
18          valid1    Target 1 is valid
17:9        range1    Target 1 range, signed, half-bin units
8:0         doppler1  Target 1 Doppler, signed, half-bin units
=========== ========= ==========================================================

The range and Doppler fields of an invalid target are 0.

4.2 Peaks and mirrored bins
---------------------------

The FFT (section 7) gives bins k = 0 to 255 of each pixel. With an I/Q mixer
the range term of the beat frequency has opposite signs on up-chirps and
down-chirps, while the Doppler term does not: a target at range bin R and
Doppler bin D appears at k = -R + D on an up-chirp and k = R + D on a
down-chirp (modulo 256). The engine therefore reports the bins of one
direction mirrored, as m = (256 - k) mod 256, and the bins of the other
direction as m = k. With ``mirror`` = 0 (CTRL) up-chirps are mirrored, which
is the convention of a mixer that gives I = cos and Q = sin of the beat
phase. With ``mirror`` = 1 down-chirps are mirrored.

The magnitude of bin k is I^2 + Q^2 of the FFT output, at full precision
(M bits, unsigned). A bin is a candidate when its magnitude is strictly
greater than the threshold (THRESHOLD, M bits) and its mirrored bin is not
blanked (section 4.4). Of the candidates the two largest are reported,
ranked by magnitude. Of two candidates with equal magnitude, the one with
the lower mirrored bin ranks higher. These are the
two strongest bins, so one target that falls between two bins can fill both
places and hide a weaker second target.

4.3 Pairing
-----------

For each pixel the top keeps the peaks and direction of the chirp before. A
chirp is paired with that chirp when all of the following hold:

* the chirp before exists since the last core reset, disable or dropped chirp,
* it had the other direction,
* the chirp being paired does not have ``chirp_new`` set.

Peak i of the up-chirp is paired with peak i of the down-chirp (strongest
with strongest, second with second), for i below the count of both chirps.
With u the mirrored up-chirp bin and d the mirrored down-chirp bin, each taken
as a signed 8-bit number (128 to 255 stand for -128 to -1):

* range = u + d,
* Doppler = d - u,

both in half-bin units, and target i is valid. Every other target of the
result is invalid. After the chirp is paired, its own peaks and direction
replace the history of the pixel, also when ``chirp_new`` is set. A core
reset, a disable and a dropped chirp clear the history of every pixel: the
next chirp stored after any of them is never paired, while a chirp stored
before them (waiting or being read) is paired as usual. A run of discarded
stray beats does not clear the history.

``chirp_new`` marks the first chirp after the optical array has switched to
other scene points, so that it is never paired with a chirp of the old
points.

4.4 Leakage blanking
--------------------

Leakage inside the sensor appears as strong peaks at the shortest ranges,
where it can take both places of a pixel's report. The peak search
therefore ignores the mirrored bins 0 to K-1, with the blanking count K (0
to 15) written in CTRL.SPARE. The mirrored bin m of section 4.2 is compared
as an unsigned 8-bit number, and a bin with m < K is no candidate, whatever
its magnitude. The same mirrored bins 0 to K-1 are blanked on up-chirps and
down-chirps and with either value of MIRROR. The mirrored bins 128 to 255,
which pairing reads as -128 to -1, are never blanked. K = 0 blanks nothing.

A blanked bin counts as a bin that is not above the threshold. When blanking
leaves fewer than two bins above the threshold, the pixel reports by the
same rule as a pixel without blanking that has fewer than two bins above
the threshold, as shown below.

=============== ======= ================================ ================================
Candidates left count   bin0 (``pk_bin0``, ``pk_mag0``)  bin1 (``pk_bin1``, ``pk_mag1``)
=============== ======= ================================ ================================
two or more     2       strongest candidate              second candidate
one             1       that candidate                   0
none            0       0                                0
=============== ======= ================================ ================================

Pairing (section 4.3) uses these counts, so target i of a result is valid
only when both chirps of the pair have a count above i. A chirp whose peaks
are all blanked has no valid target, and neither has the chirp paired with
it.

K is part of the configuration set and takes effect by the rule of
section 5.3, like THRESHOLD and MIRROR. It travels through the per-frame
configuration queue of each engine (section 7.5). The set that the core
holds when the read of chirp n starts applies to both frames of every
engine in chirp n, that is to all eight pixels, and to every later chirp
until another set arrives. The frames of chirp n keep their K until their
last bin, while the frames of chirp n+1 may already enter the engines with
another K.

Blanking acts on the mirrored bin and not on range. A target at range bin
R and Doppler bin D lies at mirrored bin R - D on one chirp direction and at
R + D on the other (section 4.2). A static target below K is blanked in both
directions, but a moving target near the blanked bins can be blanked in one
direction only, also when R is K or more. Its pixel then reports it on one
chirp and not on the other, and pairing by rank (section 4.3) can join its
remaining peak with a peak of another target into one valid target that
does not exist, while the true results of both targets are lost. For
example, with K = 6, target A at R = 8 and D = 4 lies at mirrored bins 4
and 12, and a weaker target B at R = 40 and D = 0 at bins 40 and 40. The
up-chirp reports bin 40 alone and the down-chirp bins 12 and 40, so target
0 of the pair is valid with range 52 and Doppler -28 (half-bin units), and
target 1 is invalid. This is the specified behaviour, and the partition
cannot prevent it.

Leakage at zero range is not removed completely. The main lobe of a window
wider than rectangular spreads a leakage tone at or near range 0 into the
mirrored bins 255 and 254 (-1 and -2), which are never blanked. Such
leakage can still take both places of a report and hide a weaker target,
and pairing can report it as valid targets at negative range.

5. Configuration
================

5.1 Register map
----------------

The slave decodes ``haddr[11:0]``. Only word accesses (``hsize`` = 2, address
a multiple of 4) are accepted. Reset values apply after ``hresetn``.

========== ============ ===== ============= ==============================================
Address    Name         Type  Reset         Content
========== ============ ===== ============= ==============================================
0x000      ID           RO    0x5250_0001   Block identifier and revision
0x004      CTRL         RW    0x0000_0000   [0] enable, [1] mirror, [11:8] spare (blanking count K)
0x008      THRESHOLD    RW    0x0000_0000   [M-1:0] magnitude threshold
0x00C      STATUS       RO    see below     [0] core_reset, [1] cfg_busy, [2] window_busy
0x010      CHIRP_COUNT  RO    0x0000_0000   [15:0] chirps read since core reset, modulo 2^16
0x014      ERROR_COUNT  RO    0x0000_0000   [15:0] framing errors since core reset, saturating
0x400      WINDOW[t]    RW    undefined     [15:0] window coefficient of time t = haddr[9:2]
========== ============ ===== ============= ==============================================

Unused bits read 0 and are ignored on writes. STATUS bits:

* ``core_reset``: the core is in reset, as seen in the ``hclk`` domain.
* ``cfg_busy``: a configuration set is waiting for or in its hand-over to
  the core. When it reads 0 after a write to CTRL or THRESHOLD, the core has
  received that write. It reads 0 within 10 ``hclk`` cycles of the write,
  after any window access posted before it. During a core reset it stays 1
  until a set has reached the core after the release.
* ``window_busy``: a posted window write or a window read is not yet done.

CHIRP_COUNT and ERROR_COUNT are copies that the core sends continuously.
They reach the ``hclk`` domain within 20 ``clk`` plus 4 ``hclk`` cycles of a
change, and read 0 after ``hresetn`` until the first copy arrives. During a
core reset they keep their last copies, and the first copy after the
release reads 0. The
window contents are not defined after power-up and are kept through both
resets (sections 6.1 and 6.2).

5.2 AHB-Lite responses
----------------------

A transfer is taken in its address phase when ``hsel``, ``htrans[1]`` and
``hready`` are high. IDLE and BUSY transfers get a zero-wait OKAY. The
responses of a transfer are the following.

================================================= ============================================
Transfer                                          Response
================================================= ============================================
``hsize`` not 2, or ``haddr[1:0]`` not 0          ERROR
Address 0x018 to 0x3FC or 0x800 to 0xFFC          ERROR
Write to ID, STATUS, CHIRP_COUNT or ERROR_COUNT   ERROR, no effect
Register read or write                            OKAY, no wait state
Window write, posted buffer empty                 OKAY, no wait state (posted)
Window write, posted buffer full                  wait states until it empties, then OKAY
Window read                                       wait states until the word arrives, then OKAY
Window access while STATUS.core_reset is 1        ERROR, no effect
================================================= ============================================

An ERROR takes two cycles: ``hreadyout`` low with ``hresp`` high, then both
high. The posted buffer holds one window write. A window write that waits
for it, and a window read that is waiting, when STATUS.core_reset rises end
with ERROR and have no effect. A window read first waits for any posted write, so it returns the
value last written.

The core serves a window access only in a cycle in which the reader does not
read the window, and it starts no chirp read while an access is waiting.
The reader reads the window in every cycle of a chirp read (512 cycles), so
at the highest rate a window write waits at most 200 ``hclk`` cycles and a
window read at most 400.

5.3 Configuration hand-over and enable
--------------------------------------

ENABLE, MIRROR, SPARE and THRESHOLD form one configuration set, which is
sent to the core as a whole after each write to CTRL or THRESHOLD, after a
fabric reset and when the core asks for it after a core reset. The core
keeps the last set it received. At the start of each chirp read the reader
copies it to the engines, so every chirp is processed with one set: a set
received before a chirp's read starts applies to that chirp and to later
ones. A set received during a chirp's read, or on the clock edge at which
the read starts, applies from the next chirp. A set applies from chirp n
on, and not to chirp n-1, when the core receives it after the read of chirp
n-1 has started and before the read of chirp n starts, and only then.

Without back-pressure the read of a chirp starts within a few cycles of
its last beat, and software can meet this window by writing after the read
of chirp n-1 has started and waiting until STATUS.cfg_busy reads 0 before
the last beat of chirp n. Under back-pressure both sets can hold complete
chirps, and the read of chirp n then follows that of chirp n-1 directly,
512 cycles after it starts. CHIRP_COUNT shows the window. It counts each
chirp in the cycle after its read starts, so it has counted chirp n-1 once
that read has begun. Software that must apply a set from chirp n on in any
case takes the following steps:

#. wait until CHIRP_COUNT has counted chirp n-1,
#. write CTRL or THRESHOLD and wait until STATUS.cfg_busy reads 0,
#. read CHIRP_COUNT at least 12 ``hclk`` cycles later, which covers the copy
   delay of section 5.1 (20 ``clk`` plus 4 ``hclk`` cycles). If it has not
   counted chirp n, the set applies from chirp n on. If it has, the set
   applies from chirp n or from chirp n+1, and these steps cannot tell
   which.

The core is disabled while the last set received has ENABLE = 0 and from a
core reset until the first set arrives. When the core becomes disabled it
finishes the chirp being read, whose eight results are sent, discards the
partial chirp being written and every full set not yet being read, and
clears the pairing history. The discarded partial chirp is no framing
error. While disabled, the input stays ready and
discards every beat, and no framing errors are counted. After ENABLE is set,
storage starts with the next ``chirp_first`` beat, and beats before it form
a run of discarded beats (section 3.4).

SPARE is the blanking count K of section 4.4. It is carried to every engine
with the set and takes effect on the same chirp as a THRESHOLD written with
it.

5.4 Requests that meet
----------------------

The following requests can meet on one address or resource.

============================================== =============================================================
Case                                           Outcome
============================================== =============================================================
Window write against the reader's window read  The write waits for the end of the chirp read. Each chirp uses, for each coefficient, the value written before its read started. Writes spread over a chirp boundary can give one chirp a mix of old and new coefficients, and software that needs the whole window to change at once clears ENABLE first.
Window read against a posted window write      The read waits for the write and returns the new value.
Configuration change against a chirp in flight The chirp keeps the set copied at its read start, through all its frames (section 7.5).
Configuration set against a read start         The core receives a set on the clock edge at which a chirp read starts. That chirp takes the set held before, and the new set applies from the next chirp (section 5.3).
FIFO full against a new chirp                  The reader starts a chirp only when the result FIFO has room for its eight results and all results still in flight. No result is ever dropped. Back-pressure on ``res_ready`` stops reading at a chirp boundary, fills both sets and then lowers ``smp_ready``.
Two chirps complete in one cycle               Cannot happen: one beat completes a chirp.
Reset against a transfer                       Section 6.
============================================== =============================================================

6. Resets
=========

6.1 Core reset
--------------

``rst_n`` is sampled by a two-stage synchronizer in the ``clk`` domain, so
both its assertion and its release take effect on a ``clk`` edge, two cycles
after the input changes, and no SRAM pin changes between clock edges. ``clk``
must run during the reset. The core reset clears the writer, the reader,
every engine, the pairing history, the result FIFO, the counters and the
core's copy of the configuration. While it is asserted ``smp_ready`` and
``res_valid`` are low. It does not change the fabric registers, the window
contents or a posted window write.

After the release the core asks the fabric for the configuration set. The
fabric first completes a window write that was posted before or during the
reset, then sends the set. No set is sent while STATUS.core_reset is 1, and
the core takes no set whose hand-over began before its release, so the
first set it takes holds the registers at or after the release. The core is
disabled (section 5.3) until that set arrives, so the first chirp stored
after a core reset uses the complete window and the current configuration.

6.2 Fabric reset
----------------

``hresetn`` resets the ``hclk`` domain directly, and is released
synchronously to ``hclk`` by the bus. During the reset ``hreadyout`` is high
and ``hresp`` is OKAY. The registers return to their reset values and a
waiting window read is abandoned. A posted window write is discarded unless
its hand-over to the core has begun, in which case the write may still be
performed. The
window contents are kept. After the release the reset configuration set
(ENABLE = 0) is sent to the core, which then becomes disabled as in section
5.3. A transfer in the first cycle after the release is served normally.
The core keeps running during a fabric reset alone. ``hclk`` may stand
still while ``hresetn`` is low. The core then keeps its last set, and after
a core reset in that time it stays disabled until ``hclk`` runs again and
the set arrives.

6.3 Transfers between the clocks
--------------------------------

The configuration set, the window accesses and the counter copies cross
between the clocks through request/acknowledge hand-overs. Their data
registers have no reset and change only while no request is pending, and
each reset clears only its own side's request or acknowledge flops. A reset
of either side in any cycle of a hand-over therefore leaves the other side
with either the complete old data or the complete new data, and a hand-over
that a reset cut short is repeated. A repeated window write or read is
harmless.

6.4 Minimum lengths
-------------------

Each reset must be held for the following minimum time. The resets may be
asserted in any order and may overlap.

================ ==================== ==============================================
Reset            Minimum low time     Reason
================ ==================== ==============================================
rst_n            8 ``clk`` cycles     Synchronizer (2), engine reset synchronizer (2), margin for the input's setup and hold
hresetn          2 ``hclk`` cycles    Bus convention, clears the fabric's hand-over flops at once
engine ``rst_n`` 8 ``clk`` cycles     Driven by the top's synchronized core reset
================ ==================== ==============================================

STATUS.core_reset follows a change at the ``rst_n`` pin within 2 ``clk``
plus 3 ``hclk`` cycles. A window access in the cycles before it rises is held in the posted
buffer and performed after the core's release.

7. Signal processing
====================

This section fixes the arithmetic, so that a reference model can match the
engines bit for bit. ``>>>`` is an arithmetic shift right of a signed number,
which rounds towards minus infinity.

7.1 Window
----------

Each sample of time t is multiplied by the window coefficient c(t) (unsigned
16 bits, WINDOW[t]). For each component a (I or Q, 12 bits signed):

    y = (a * c + 2^(28 - W)) >>> (29 - W)

which gives W bits with one bit of headroom. For W = 12 this is
(a * c + 65536) >>> 17.

7.2 Butterflies
---------------

The FFT is a 256-point radix-2^2 decimation-in-frequency transform of
y(0) .. y(255), computed in four stage pairs p = 0 to 3 on sub-transforms of
length L = 256 / 4^p. Each stage pair holds two butterflies and, for p < 3, a
twiddle multiplication. The data are an array of 256 complex values, and the
array index of a value is also its position in the engine's output stream.

For every block of L consecutive entries starting at b, and n = 0 to L/2 - 1,
the first butterfly (BF2I) computes

    x'(b + n)       = (x(b + n) + x(b + n + L/2) + 1) >>> 1
    x'(b + n + L/2) = (x(b + n) - x(b + n + L/2) + 1) >>> 1

for the real and the imaginary part separately. For every block of L/2
consecutive entries starting at b', and n = 0 to L/4 - 1, the second
butterfly (BF2II) first multiplies the later operand s = x(b' + n + L/4) by
-j when the block is the second half of its length-L block, that is
s = (Im s, -Re s), exactly, and then computes

    x'(b' + n)       = (x(b' + n) + s + 1) >>> 1
    x'(b' + n + L/4) = (x(b' + n) - s + 1) >>> 1

7.3 Twiddles
------------

After the butterflies of stage pair p < 3, the entry at offset i within its
length-L block, with i = (L/2) k1 + (L/4) k2 + n3 (k1 and k2 are 0 or 1,
n3 = 0 to L/4 - 1), is multiplied by the twiddle T(e) with
e = 4^p n3 (k1 + 2 k2):

    T(e) = cr + j ci,
    cr = floor(16384 cos(2 pi e / 256) + 0.5),
    ci = floor(-16384 sin(2 pi e / 256) + 0.5),
    Re = (Re x * cr - Im x * ci + 8192) >>> 14,
    Im = (Re x * ci + Im x * cr + 8192) >>> 14.

Twiddle constants are 16-bit signed (16384 stands for 1.0). T(0) leaves the
value unchanged.

7.4 Output, bins and magnitude
------------------------------

After stage pair 3 the entry at index i holds bin k = bitreverse8(i) of the
transform, scaled by 1/256. The engine emits the entries in index order, one
per cycle, so bins come out in bit-reversed order. Each component of an
entry fits W bits signed without overflow. The magnitude is
Re^2 + Im^2 at M bits unsigned. Mirroring, the threshold and the ranking of
section 4.2 are applied to these bins.

7.5 Frames and configuration
----------------------------

Each frame (256 samples of one pixel) captures the configuration on the
engine's ``cfg_`` port with its first sample and keeps it for all its bins,
although its bins leave the FFT while the next chirp's set may already be on
the port. This holds for K as for the threshold, so the last bin of a frame is blanked by the frame's own K also
when the next frame follows without a gap. The pipeline advances in every
cycle in which a frame is in flight, including the flush after the last
frame, so a frame's report comes a fixed number of cycles after its last
sample.

8. Partition ports
==================

Each engine has the ports below, all registered next to the pin on the edge
that faces the spine.

==================== ====== ===============================================================
Port                 Dir    Function
==================== ====== ===============================================================
clk                  in     Core clock
rst_n                in     Reset, active low, synchronized again inside
in_valid             in     Sample valid
in_first             in     First sample of a frame
in_last              in     Last sample of a frame
in_pixel[2:0]        in     Pixel of the frame
in_down              in     Direction of the frame's chirp
in_re[11:0]          in     I, signed
in_im[11:0]          in     Q, signed
in_coef[15:0]        in     Window coefficient of the sample
cfg_threshold[M-1:0] in     Threshold, read with in_first
cfg_mirror           in     Mirrored direction, read with in_first
cfg_spare[3:0]       in     Blanking count K (section 4.4), read with in_first
pk_valid             out    Report valid, one cycle per frame
pk_pixel[2:0]        out    Pixel of the frame
pk_down              out    Direction of the frame
pk_count[1:0]        out    Peaks above the threshold and not blanked (0 to 2)
pk_bin0[7:0]         out    Mirrored bin of the strongest peak, 0 if none
pk_mag0[M-1:0]       out    Its magnitude, 0 if none
pk_bin1[7:0]         out    Mirrored bin of the second peak, 0 if none
pk_mag1[M-1:0]       out    Its magnitude, 0 if none
scan_en              in     Scan shift enable
test_mode            in     Test mode
scan_in[3:0]         in     Scan chain inputs
scan_out[3:0]        out    Scan chain outputs
==================== ====== ===============================================================

A report has no ready signal; the top always has room for it. From a frame's
``in_last`` to its ``pk_valid`` the engine takes at most 310 cycles. The
report fields keep their values from one report to the next.

The engine samples ``rst_n`` with a two-stage synchronizer on ``clk``, so
both its assertion and its release take effect on the second rising
``clk`` edge after the pin changes. Until that edge the engine runs on, and
a report can still be given. From it on ``pk_valid`` is low and the report
fields are 0 while ``rst_n`` stays low. In ``test_mode`` the synchronizer is
bypassed and ``rst_n`` acts at once.

A frame is 256 samples in consecutive cycles, from the sample with
``in_first`` to the one with ``in_last``, with ``in_pixel`` and ``in_down``
held for the whole frame. A frame may follow the previous one directly or
after any gap, including while the previous chirp's frames are still in
the pipeline. The engine reads ``cfg_threshold``, ``cfg_mirror`` and
``cfg_spare`` only with ``in_first``, and ``in_first`` and ``in_last`` only
while ``in_valid`` is high. After ``rst_n`` rises the engine takes samples
from the third rising ``clk`` edge on.
