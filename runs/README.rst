.. ==========================================================================
.. README.rst : table of runs
.. ==========================================================================

==================
Diskora-RP Runs
==================

Each run that decided something has a record in this folder. The table
gives the stage reached and the main figures; timing is at the slow corner
for setup and the fast corner for hold, with 5% derates and the specified
uncertainty, and a blank means not reached. Overflow counts global-route
tracks over the adjusted capacity; DRC counts the router's markers, or the
kit's deck where the run says so.

=====  ==========  =============  ==================  ========  =======  ===========  ========  =====  ==================================
Run    Commit      Level          Stage               WNS (ns)  TNS      Hold (ns)    Overflow  DRC    Area
=====  ==========  =============  ==================  ========  =======  ===========  ========  =====  ==================================
r01    05c4073     fft_engine     synthesis                                                            20,673 cells at W = 12
r01    05c4073     range_top      synthesis                                                            6,587 cells
r02    05c4073     fft_engine     placement           +1.200    0.000    -0.677 (a)                      core 1,305 x 707 um, 54.0%
r03    7302ddb     range_top      placement           +0.861    0.000    -0.521 (a)                      die 2,752 x 1,864 um, 56.9%
r04    e890362     range_top      RTL testbench                                                        10 of 10 runs pass
r05    f04ebd4     fft_engine     routed, sign-off    +1.041    0.000    +0.056       0         0      cell area 394,452 um2, 63.6%
r06    35cad09     both           scan, four-state                                                     22 chains, 7 targets pass
r07    f988736     range_top      routed              +0.174    0.000    +0.047       1,337     0      die 5,129,060 um2, 57.2%
r07    f988736     both           flat timing         +0.003    0.000    +0.072                          insertion 2.11-2.66 ns, skew 0.55
r08    f988736     fft_engine     sign-off            +1.041    0.000    +0.056       0         0 (b)  SIGNOFF PASS
r09    0bf8c84     range_top      sign-off            +0.203    0.000    +0.005       1,299     0 (b)  SIGNOFF PASS, die 5,139,460 um2
r09    0bf8c84     both           flat timing         +0.182    0.000    +0.073                          insertion 2.02-2.55 ns, skew 0.53
r10    8ce3bb9     range_top      RTL testbench                                                        11 of 11 runs, mutants 27 of 30, 18 of 20
r11    1748f97     range_top      routed              -0.386    -1.935   +0.077       1,228     0      vias at the LEF's resistance; setup missed
r11    5f6e628     range_top      routed              +0.049    0.000    +0.077       1,228     0      routed repair aims for 0.5 ns
r11    5f6e628     fft_engine     routed              +1.080    0.000    +0.086       0         0      rebuilt with the LEF's vias
r11    5f6e628     both           sign-off timing     +0.177    0.000    +0.072                          top; partition +1.144 / +0.046
r12    1748f97     both           antenna, strict                                               0 (c)  0 and 0 violations, self-test fails
r14    8ea77e8     fft_engine     release sign-off    +1.144    0.000    +0.046       0         0 (b)  SIGNOFF PASS, 30 checks
r14    8ea77e8     range_top      release sign-off    +0.177    0.000    +0.072       1,228     0 (b)  SIGNOFF PASS, 31 checks
r14    53514d2     fft_engine     ECO, release run    +1.144    0.000    +0.046       0         0 (b)  30 pass, record had no row
r14    3c92be0     fft_engine     ECO, release run    +1.144    0.000    +0.046       0         0 (b)  SIGNOFF PASS, 31 checks
r14    3c92be0     range_top      ECO, release run    +0.177    0.000    +0.072       1,228     0 (b)  SIGNOFF PASS, 32 checks
r13    975563a     fft_engine     RTL testbench                                                        own bench, 8 runs, mutants 29 of 30, 17 of 20
r15    0a619b9     both           mutant survivors                                                     9 survivors traced, none reachable from the ports
r16    0a619b9     fft_engine     clean make signoff  +1.144    0.000    +0.046       0         0 (b)  SIGNOFF PASS, 30 checks; ECO 31 checks
r16    0a619b9     range_top      clean make signoff  +0.177    0.000    +0.072       1,228     0 (b)  SIGNOFF PASS, 31 checks; ECO 32 checks
r16    0a619b9     both           flat timing         +0.049    0.000    +0.053                          ECO +0.049 / +0.055, skew 0.584 / 0.580
r17    0a619b9     both           density deck                                                  111    unfilled, Activ and metal minima missed, 8 and 103 markers (d)
r18    efd63b2     fft_engine     sign-off            +1.062    0.000    +0.067       0         0 (b)  lanes: 44.87 mW against 52.40, start 52.22%
r19    880ca70     both           hand-off SDC                                                         24 SDC files equal in plain sta, self-test fails
r20    53537cd     both           density, sign-off                                             111    release 1.0 GDS, 8 and 103 markers as in r17 (d)
r21    0a619b9     both           sign-off, rebuild   +0.177    0.000    +0.046       1,228     0 (b)  release 1.0 rebuilt: SIGNOFF PASS, record equal
r22    42d6f69     range_top      sign-off, working   +0.235    0.000    +0.069                 0 (b)  root delay: 1,136 clock buffers, own 26.16 mW
r23    34dff7e     fft_engine     clean make signoff  +1.062    0.000    +0.067       0         0 (b)  SIGNOFF PASS, 30 checks; ECO 31 checks
r23    34dff7e     range_top      clean make signoff  +0.289    0.000    +0.076                 0 (b)  SIGNOFF PASS, 31; ECO fails mutants 25/30
r23    34dff7e     both           flat timing         +0.235    0.000    +0.069                          insertion 2.22-2.76 ns, skew 0.541
r24    eb27196     range_top      sign-off, working   +0.162    0.000    +0.051                 0 (b)  gated data registers: own 22.12 mW, start 51.65%
r24    eb27196     both           flat timing         +0.064    0.000    +0.059                          insertion 2.26-2.74 ns, skew 0.486
r25    eb27196     both           density, sign-off                                             109    1.1 GDS, 7 and 102 markers, no fill (d)
r26    c70e2d3     fft_engine     clean make signoff  +1.062    0.000    +0.067       0         0 (b)  SIGNOFF PASS, 30 checks; ECO 31 checks
r26    c70e2d3     range_top      clean make signoff  +0.162    0.000    +0.051                 0 (b)  SIGNOFF PASS, 31; ECO 32; own 22.12 mW
r26    c70e2d3     both           flat timing         +0.064    0.000    +0.059                          insertion 2.26-2.74 ns, skew 0.486
r27    ba1a526     both           flat, 6.25 ns       -0.285    -1.544   +0.052                          1.1 RTL at 160 MHz: queue and feeds miss
r28    c16a9f9     both           flat, 6.25 ns       -0.210    -2.923   +0.055                          feed copies, one-hot queue, macro clocks lifted
r29    c16a9f9     both           flat, 6.25 ns       -0.445    -3.575   +0.042                          placement repair margin 0.3 ns: worse
r30    c16a9f9     both           flat, 6.25 ns       -0.209    -2.302   +0.046                          r28 again; top die one row pair taller
r31    c16a9f9     both           flat, 6.25 ns       -0.228    -1.962   +0.050                          strips held: top 52.34%, partition 52.52%
r32    08fb1e4     both           flat, 6.25 ns       -0.160    -1.007   +0.052                          repair's buffer chains taken out: 8 endpoints
r33    7ad8c9c     range_top      RTL checks                                                           new RTL: bench 704/807 cycles, mutants pass, 1 survivor listed
r33    f096656     both           make ci, clean                                                       13 min 18 s, stage-proof 12 of 12, all pass
r34    25131aa     both           flat, 6.25 ns       +0.077    0.000    +0.044                          routed repair at the slow corner's capacitance
r35    (e)         fft_engine     routed              +0.073    0.000    +0.121                          high-effort synthesis: start 52.07%
r35    (e)         both           flat, 6.25 ns       -1.449    -16.273  +0.066                          new partition views: strip nets at 2.7 ns slew
r36    681280b     both           flat, 6.25 ns       +0.073    0.000    +0.028                          top nets held to 0.8 ns slew; skew 0.673
r36    681280b     both           sign-off timing     +0.098    0.000    +0.031                          top; partition +0.131 / +0.053
r37    418f0d9     fft_engine     clean make signoff  +0.131    0.000    +0.053       0         0 (b)  SIGNOFF PASS, 30; ECO 31; 51.54 mW
r37    418f0d9     range_top      clean make signoff  +0.098    0.000    +0.031                 0 (b)  SIGNOFF PASS, 31; ECO 32; own 25.25 mW
r37    418f0d9     both           flat timing         +0.073    0.000    +0.028                          insertion 2.04-2.71 ns, skew 0.673
r37    49bd3a2     both           make ci, clean                                                       12 min 55 s, stage-proof 12 of 12, all pass
r38    d67ee28     fft_engine     ECO stage, routed   +1.126    0.000                 0         0      second ECO, 13 spares, 35 nets; path at global route
r38    (f)         fft_engine     ECO sign-off        +0.131    0.000    +0.053       0         0 (b)  SIGNOFF PASS, 30; 51.58 mW; new path +0.659
r38    (f)         range_top      ECO sign-off        +0.098    0.000    +0.031                 0 (b)  30 of 31, gatesim (bench fixed); 231.6 mW
r38    (f)         both           flat timing         +0.073    0.000    +0.028                        insertion 2.04-2.71 ns, skew 0.671
r38    (f)         both           density                                                       109    7 and 102 markers, no fill (d)
r39    ec599e0     fft_engine     clean make signoff  +0.131    0.000    +0.053       0         0 (b)  SIGNOFF PASS, 30; ECO 31; ECO2 31, 35 nets
r39    ec599e0     range_top      clean make signoff  +0.098    0.000    +0.031                 0 (b)  SIGNOFF PASS, 31; ECO 32; ECO2 32, 231.6 mW
r39    ec599e0     both           flat timing         +0.073    0.000    +0.028                          ECO2: insertion 2.04-2.71 ns, skew 0.671
r39    418f0d9     both           rebuild, DEF                                                         4 DEF files equal to the clean run's
r39    ec599e0     both           density                                                       109    2.1 GDS, 7 and 102 markers, no fill (d)
r39    ec599e0     both           make ci, clean                                                       18 min 2 s, eco2-bench 20 of 20, all pass
r39    e12db0a     both           make ci, clean                                                       14 min 33 s, idle machine, all pass
r40    f7b0ee8     both           flat timing         +0.022    0.000    +0.065                          reset to SRAM pins -2.483 ns, async engine sync
r40    a1ce76e     both           flat timing         +0.067    0.000    +0.069                          reset to SRAM pins +1.616 / +0.606 ns
r40    f349b07     fft_engine     sign-off            +0.177    0.000    +0.064       0         0 (b)  SIGNOFF PASS, 29, recorded
r40    f349b07     range_top      sign-off            +0.078    0.000    +0.075                 0 (b)  SIGNOFF PASS, 31, recorded
r41    f349b07     both           clean make signoff                                                   stopped: top bench C++ build 16 min per check
r41    1939b8e     both           make ci, clean                                                       stopped at fft_engine 10_report shift
r41    2576a25     fft_engine     clean make signoff  +0.177    0.000    +0.064       0         0 (b)  SIGNOFF PASS, 30, 51.75 mW
r41    2576a25     range_top      clean make signoff  +0.062    0.000    +0.059                 0 (b)  SIGNOFF PASS, 31, 232.0 mW
r41    2576a25     both           flat timing         +0.029    0.000    +0.060                          reset to SRAM pins +1.500 / +0.575 ns
r41    2576a25     both           antenna, strict                                               0 (c)  0 and 0 violations
r41    2576a25     both           density                                                       109    7 and 102 markers, no fill (d)
r41    2576a25     both           make ci, clean                                                       10 min 41 s beside the release run
r41    2576a25     both           make ci, clean                                                       8 min 29 s beside the density runs
r41    aaeec50     both           make ci, clean                                                       7 min 56 s, idle machine, all pass
=====  ==========  =============  ==================  ========  =======  ===========  ========  =====  ==================================

(a) Ideal clocks, before the clock tree and hold repair.
(b) The kit's DRC deck in the sign-off command's drc check.
(c) The kit's antenna deck with the diode term only where a diode is drawn.
(d) The kit's density deck; neither level carries fill.
(e) The flow of 681280b without the top's slew limit of 53ace03.
(f) The working build of the commits from d67ee28 to the record commit of
    run r38; its layouts do not change after d67ee28.
