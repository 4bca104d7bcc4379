Coverage
========

The twelve runs of the top-level bench reach every line and every branch of the RTL, with one
exclusion for an arm that no input can reach. The figures come from the sign-off command's
coverage check, which counts the instances of a module as one::

   signoff run signoff/tl1_top.toml -j 3 --only lock,design,bench,coverage,mutants --out build/signoff/hT_tl1_top

It ran on the working tree of commit 1a4fe63 with the bench case of three woken entries (run
record *Mutants*) not yet committed, and took 705 s on a machine shared with other jobs. At
commit f5bd3f3 the same check counted 791 lines and 340 branches, all covered, in 189 s.

.. list-table::
   :header-rows: 1

   * - measure
     - covered
     - share
     - bar
   * - lines
     - 803 of 803
     - 100%
     - 90%
   * - branches
     - 346 of 346
     - 100%
     - 90%

Six points in constant functions, or in code that parameters switch off, are not counted.

Tests added
-----------

A first run, before the tests below, reached 786 of 790 lines (99.5%) and 339 of 342 branches
(99.1%). Three places were missing:

- ``tl1_apb``, the wait of a counter read for the previous read's acknowledge to fall. The
  ``apb`` run now reads ``QUADS`` and ``LINE_MISSES`` back to back with ``apb_psel`` held high
  between them, so that the second read starts while the first one's acknowledge is still
  crossing back.
- ``tl1_apb``, a ``CTRL`` write during a core reset. The ``apb`` run now writes ``CTRL`` inside
  its 500-cycle core reset and reads it back.
- ``tl1_counters``, the zero arm of the counter select. It is excluded, see below.

Exclusion
---------

.. list-table::
   :header-rows: 1

   * - module
     - text
     - reason
   * - ``tl1_counters``
     - ``read_select < 4'(COUNTERS)``
     - the APB side loads ``read_select`` only from the nine counter addresses, as 0 to 8,
       so the select is always below ``COUNTERS`` and the zero arm is never taken

Not reached
-----------

Line and branch coverage does not show that the fill word buffers of the data banks never hold
a word. In a scratch build of the bench with monitors on all sixteen banks, no run had a bank
with a held fill word that was not written in the same cycle, and no request arrived while its
slot's word was held. The cover property in ``tl1_bank`` (fill word held by a ready reader of
the old line) is therefore never hit, and the ``TL1-MISS`` cases of the ``miss_cases`` run pass
without reaching the hold they were written for.

No input reaches the hold at these timings. A ready reader of a victim line arrives two cycles
after its lookup, while the fill that replaces the line comes eight or more cycles after the
miss's lookup, so the reader would have to stay ready and unserved for nine cycles. The pick
defers it only to grant an older entry of its queue or in a fill-write cycle, which gives eight
cycles at most (run record *Mutants*, Held fill words). In the same scratch build no ready
entry waited longer than three cycles in any run, although up to eight entries were ready at
once in the ``misses`` run. The mutants that live in this logic survive for the same reason.
