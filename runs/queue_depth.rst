Queue depth
===========

``QUEUE_DEPTH`` sets the request queue of every data bank, and with it the credits that the
address/tag partition holds for each bank. We keep the default of 8. This record gives the cell
counts and the bench figures behind that choice.

Lower bound
-----------

An entry is held from the credit reservation in stage 3 (edge n+3) until the credit returns
after its quad's last lane is collected (edge n+8 at the soonest), so a conflict-free stream at
one quad a cycle needs about six or seven entries a bank, and the specification puts the bound
at 7. Both 7 and 8 give ``FIGURE quads_per_cycle 1.000`` in the ``workload`` run.

Cells
-----

Quadrant synthesized by the project's script (``tools/synth.tcl``, SS corner) at commit b3e570b,
with only the default of ``QUEUE_DEPTH`` changed in a scratch copy:

.. list-table::
   :header-rows: 1

   * - depth
     - quadrant cells
     - registers
     - four quadrants
   * - 7
     - 13,172
     - 4,263
     - 52,688
   * - 8
     - 14,353
     - 4,695
     - 57,412
   * - 12
     - 20,017
     - 6,463
     - 80,068

The address/tag partition changes only by its credit counters. As placed, at depth 8, the trial
placements give about 125,000 cells: 4 x 16,214 for the quadrants, 27,035 for the address/tag
partition and 32,982 for the top, whose figure holds some 15,000 repair buffers of a first
placement on abstracts. Depth 7 would give about 120,000. Both lie above the plan's 111,000,
and depth 7 lies nearer by about 5,000 cells (4%).

Throughput with conflicts
-------------------------

The ``layout`` run's conflict streams (40 quads on present lines, cycles from the first to the
last return), built with Verilator at ``-O0`` from the RTL at b3e570b:

.. list-table::
   :header-rows: 1

   * - stream
     - interface specification
     - depth 8
     - depth 7
   * - two words in every data bank
     - 79
     - 88
     - 118
   * - four words in every data bank
     - 157
     - 252
     - 508

At depth 7 the entries of one quad fill most of a bank's queue, and the next quad cannot
reserve its credits until the last lane of the one before is collected, so the rate halves.

Decision
--------

We keep 8. The size rule alone would pick 7, by an estimate that still moves with the top's
repair buffers, but 7 sits on the edge of the conflict-free bound and halves the throughput of
conflicting streams, which already miss the interface specification at 8. The choice is open
to review once the routed cell counts are known.
