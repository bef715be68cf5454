Figures of the interface guide and the specification (run probe-1)
===================================================================

A few figures that the documents give against the ports were taken from the
RTL and confirmed in run probe-1: the simulator on a scratch copy of
release 2.1's patched RTL with printing probes added (not committed), the
bench unchanged. The probes printed the core edges at which
``burst_window`` was first sampled high or low, at which the STATUS
registers and ``idle`` changed, at which the tap port took word 255, and the
state changes of the estimate store and the tap buffer.

======================================================  =========================  ===========================
Figure                                                  Run                        Result
======================================================  =========================  ===========================
STATUS bank field and idle after a rise or short fall   test=status_snapshot       2 core edges after the
                                                                                   first edge that samples it
idle after word 255 is taken                            test=taps                  2 core edges after the
                                                                                   ``tap_clk`` edge
Forward pass start after the 256th beat                 test=taps                  2 core edges after the
                                                                                   edge that samples the beat
Inverter's writes into the tap buffer, B = 1            test=workload              1,060 core cycles
Inverter's writes into the tap buffer, B = 2            test=workload, package     548 core cycles
                                                        copied with 2 lanes
Tap buffer free after word 255 is taken                 test=workload              1 core edge after the
                                                                                   ``tap_clk`` edge
======================================================  =========================  ===========================

The bench runs the core clock at 740 ps, its period rounded to whole
picoseconds of half period, and the cycle counts above divide the printed
times by it. A read sees a register updated at least one core edge before it
samples, so STATUS.idle reads 1 from the third core edge after either event.

The slowest equalizer that the specification gives follows from the tap
buffer's cycle. The buffer is written from the inverter's start (1,060 or
548 core cycles), the tap port offers the first word on the first quarter
edge after the buffer is full (1 to 4 core cycles), the buffer is free one
core edge after word 255 is taken, and the next inverter pass starts on a
half edge (up to 2 core cycles). With one preamble every 12,800 / B core
cycles, the equalizer may therefore take up to 12,800 - 1,060 - 7 = 11,733
core cycles for a burst's 256 words at B = 1, and 6,400 - 548 - 7 = 5,845 at
B = 2. The specification rounds these down to 11,730 and 5,840. They were
derived, not simulated at that rate.
