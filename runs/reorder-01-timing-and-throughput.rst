reorder 01: timing and throughput of the reorder window
=======================================================

The reorder window (rtl/top/rmp_reorder*) was timed with a script of its own: synthesis
of the window alone, OpenROAD placement and buffering at SS with 30 ps uncertainty and
5% derate, no gate sizing. Its first estimate was a worst slack of -1,479 ps. The worst
paths ran from the list head through the walker into the egress record, and from the
payload read grant into the tag free.

Each round moved a deep select behind a register or precomputed it a cycle ahead: the
port's exit state, the picked peer, the forwarding compares, one-hot channel copies,
split round-robin and first-free searches, and the tag purge of an aborted peer. The
bench stayed at 11 of 12 runs after every commit.

The estimate moves about 130 ps from one placement to the next on the wide payload
paths, so the last two rows should be read together.

=========  ===========  ==============  ========  ===================  ==================
commit     worst slack  total slack     cells     workload frames      skew store_cycles
=========  ===========  ==============  ========  ===================  ==================
12509e3    -1,479 ps    -3.75e6 ps      78,136    55.1 cycles          3.080 (phase 1)
b2e4dbc    -1,228 ps    -3.64e6 ps      75,230    35.2 cycles          3.016 (phase 2)
9cffec2    -959 ps      -2.02e6 ps      78,177    not recorded         3.016 (phase 2)
8a691b0    -776 ps      -1.33e6 ps      78,498    27.9 cycles          3.016 (phase 2)
0b5aa24    -763 ps      -1.23e6 ps      78,291    27.9 cycles          3.016 (phase 2)
43660b9    -899 ps      -1.50e6 ps      78,440    27.9 cycles          3.016 (phase 2)
=========  ===========  ==============  ========  ===================  ==================

What is left, worst first: the payload write into the macros through the exit and write
selects (-899 ps at 43660b9, 256 endpoints), the exit register to the walker's next-copy
flags (about -720 ps), the macro write choice (about -690 ps), payload capture in the
walker and the tag lookup. The payload write needs a registered write-data stage, which
adds a cycle to every hold and spill and must be benched for throughput.

Throughput misses the specification's frame_cycles goal of 6.0 by far (27.9). Read
responses arrive at exactly the egress's rate, ports still drop 11 to 26 frames each at
full frame registers, and each drop waits for the peer's retry timeout while everything
behind it is held. A decision lane per channel, or a third frame register per port, is
the structural change this needs; neither has been started. The skew run misses on the
transmit side, not in the window, by the trace of 0ba9254.
