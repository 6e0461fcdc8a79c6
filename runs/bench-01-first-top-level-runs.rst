bench 01: the top-level testbench on the integrated RTL
========================================================

The first sign-off bench run on the whole top (``signoff run signoff/vettore_rmp.toml
--only lock,design,bench``, RTL of 1d5134e and later working trees) failed all twelve
runs. Ten of them stopped on the same scoreboard error, a read returning data that no
store wrote:

.. code-block:: text

   ERROR cycle 10532: channel 1 peer 1: read of 0000100040, sequence_number 65532,
         returned data that no store wrote
   DEBUG got d647e16fb3ad4c09f6d26e0ff9e5a605d647e16fb3ad4c09f6d26e0ff9e5a605...

The data read back was one 128-bit quarter of a store, four times. A trace of the
down-frame beats showed port 6 sending beat 0 of a store four times. The sequencer's
store pool kept the west port's pool index after that port finished its frame, and the
stale index chose the beat for the east port whenever both pointed at one pool entry.
The west index now counts only while its port sends (2a10c54).

The remaining failures were drops in the reorder window: 3-beat responses arrive every
four cycles on every port, and a port could have only one frame picked at a time. The
window's arbiters, spills and walkers were reworked over five commits (a174e15 to
b2e4dbc), and the sequencer's ack queue now merges a peer's records into one entry
(0450126).

================================  ==============  ==============  ==============
figure                            1d5134e         8e9567e         b2e4dbc
================================  ==============  ==============  ==============
runs passed                       0 of 12         2 of 12         11 of 12
bench_store_cycles (workload)     not reached     not reached     3.007
bench_frame_cycles (workload)     not reached     not reached     35.2
DROP_COUNT in the workload run    not reached     not reached     1,502
total run time                    155 s           102 s           about 32 s
================================  ==============  ==============  ==============

The middle column is the tree just before the store-pool fix, with the bench of that
time. The bench's own speed-up (one shared receive-clock phase per run, 5cb69cb) accounts for
most of the time saved. Still failing at b2e4dbc: +test=skew, phase 2, store_cycles 3.016
against 3.0 (listed in signoff/pending). The workload run passes its own checks but
misses both goals of the specification (store_cycles at most 3.0, frame_cycles at most
6.0), which only a whole sign-off run judges. Mutants, coverage and gate-level runs
have not been run.
