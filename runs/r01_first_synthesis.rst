.. ==========================================================================
.. r01_first_synthesis.rst : first synthesis and the word width
.. ==========================================================================

==========================================
Run r01: First Synthesis and Word Width W
==========================================

1. Purpose
==========

The partition's size depends mostly on the FFT word width W. The
specification plans 14 bits and accepts 12 to 16, chosen so that
``fft_engine`` comes nearest 19,000 cells at its first synthesis.

2. Result
=========

The partition was synthesized at the slow corner with the technology LEF,
kept registers and instantiated clock gates, before scan, once per word
width (``make synth-fft_engine W=...``, commit 05c4073). The top was
synthesized with the four engines as black boxes.

===========  ===  ======  =========  ========================
Level        W    Cells   Registers  Area (um2, with macros)
===========  ===  ======  =========  ========================
fft_engine   12   20,673  3,225      515,007
fft_engine   14   23,509  3,639      558,377
fft_engine   16   26,455  4,053      602,279
range_top    12    6,587  3,651      801,808
===========  ===  ======  =========  ========================

W = 12 comes nearest 19,000 and was set in the package. The partition is
still 9% over the estimate and the top 45% under its 12,000. Neither count
was padded or cut. Most of the partition is the register delay lines and
the twiddle and square multipliers, which scale with W. The top's estimate
assumed more logic in the pairing unit and the FIFO than the design needs.

3. Open
=======

The counts are before scan, clock tree and repair. The locked cell limits
(38,000 and 24,000) are twice the requirements' estimates and are listed
in the pending list.
